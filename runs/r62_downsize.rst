r62: a trial of slack-driven downsizing
=======================================

Release 1.1 (run r62) is routed at 871,382 um\ :sup:`2` of cells, 55.28% of the core less the
macros, with setup +0.006 ns at the slow corner and hold +0.012 ns at the fast corner. The area plan
leaves one step to the ECO stage, slack-driven downsizing on the routed database. This trial measures
what that step would give on r62 without routing: ``scripts/downsize_trial.tcl`` resizes cells one
size down on r62's tie-stage database (``6_ties.odb``, the cells of the final layout) and re-times
them on the flow's extraction of that database (``ties_after_*.spef``).

The trial runs in five steps, each selected by ``DOWNSIZE_STEP``, with ``FLOW_BUILD`` set to a folder
that holds r62's ``6_ties.odb`` and ``ties_after_slow.spef``, ``ties_after_fast.spef`` and
``ties_after_nominal.spef``::

    export FLOW_BUILD=<folder> FLOW_THREADS=3
    for step in change slow fast typical; do
        DOWNSIZE_STEP=$step openroad -no_init -exit -threads 3 scripts/downsize_trial.tcl
    done
    DOWNSIZE_STEP=table tclsh scripts/downsize_trial.tcl

The ``change`` session loads both corners as the ECO stage's change session does (free scan enable,
the switched port B clocks out of hold), picks the candidates, resizes them in batches of 250 and
writes the kept resizes to ``reports/downsize_list.txt``. The ``slow`` and ``fast`` sessions load one
corner each, as ``flow/eco_measure.tcl`` does, and measure the same figures before and after applying
the list. The ``typical`` session reads the typical Liberty of the cells and the three macros, the
nominal extraction and ``func.sdc``, and runs ``report_power`` before and after the list with the tool's
default activity. The ``table`` step prints the table and judges it. The whole trial took 5 min 20 s
on 3 threads (the change session 3 min 36 s).

Candidates
----------

A cell is a candidate when the kit has a smaller cell of the same family with the same pins and
function (``sta::equiv_cells``), smaller in area and not on the flow's ``set_dont_use`` list. Each
cell goes down one size (``sg13g2_buf_8`` to ``sg13g2_buf_4``, ``sg13g2_nand2_2`` to
``sg13g2_nand2_1``). Fill, decap, tie, antenna and delay cells and the macros are never resized, and neither is
``sg13g2_and3_2``, which has the same area as ``sg13g2_and3_1``. Cells with a pin on the clock
network are left out, which takes the tree, the clock gates, the flops and the port B switches, and
so are the ECO stage's clock pin buffers (``eco_clock_*``).

The remaining cells must pass three screens. The setup slack of every pin at the slow corner must be
above 0.3 ns. That is one to two gate stages at the slow corner and keeps the resizes off the paths
that the ECO stage repaired, where a real ECO's rerouting, which the trial does not see, would fall.
The hold slack on the cell's own pins, and on the drivers of its input nets, which speed up when the
input capacitance falls, must be at least 0.05 ns, the ECO stage's hold margin. Because the change
session loads both corners, this covers hold at the slow corner as well as the fast one. Every pin of
the cell's output net must slew under 0.3 ns at the slow corner, since one size down about doubles
the slew and the macro inputs allow 0.595 ns. Without that screen the first attempt bisected a batch
down to single ``wire*`` buffers that drive long nets to macro pins.

.. list-table::
   :header-rows: 1

   * - cells with a smaller size
     - count
   * - candidates
     - 2,376
   * - on the clock network
     - 1,726
   * - net slew over 0.3 ns
     - 323
   * - setup slack at most 0.3 ns
     - 356
   * - hold under 0.05 ns on own pins
     - 7
   * - hold under 0.05 ns at an input driver
     - 4
   * - ECO clock pin buffers
     - 14

Candidates are sorted by setup slack, largest first. After each batch the session re-times and
compares every figure with those before the first resize, by the ECO stage's rule: a worst slack may
lose up to 10 ps on the same side of zero, and no total of negative slack and no count of misses or
violators may grow. A batch that fails is reverted and tried again in halves down to single cells.

Results
-------

Of the 2,376 candidates, 2,365 were kept and 11 reverted, all among the last batches (setup slack
0.30 to 0.48 ns before), each for taking setup below zero after the earlier resizes::

    downsize: 2376 candidates above 0.3 ns of setup slack; left out: {output slew} 323 {clock network} 1726 {setup margin} 356 {hold at the input driver} 4 {hold on own pins} 7 {clock pin buffer} 14
    downsize: u_xpic_v.g1158_ sg13g2_inv_2 -> sg13g2_inv_1 reverted (0.369 ns setup slack before; worse: setup WNS slow (ns) -0.020, setup TNS slow (ns) -0.020, setup endpoints missed 1)
    downsize: 2376 of 2376 candidates tried, 2365 kept, 11 reverted, 168 s
    downsize: largest setup loss on the paths through a kept cell 1.105 ns (fanout8700 sg13g2_buf_2 -> sg13g2_buf_1, 3.048 to 1.943 ns)
    downsize: 2365 cells resized, 11 reverted, cell area 871382 -> 857847 um2, utilization 55.28% -> 54.43%
    downsize: no timing or violator figure worse, the ECO stage's rule accepts the table
    downsize: utilization 54.43% after the change, outside the band of 56 +-1%

The timing figures are those of the one-corner sessions, the area is counted as
``scripts/check_utilization.tcl`` counts it, and the power is an estimate at the typical corner with
the tool's default activity, for comparing the two netlists only. It is not the workload power (56.3
mW on r62).

.. list-table::
   :header-rows: 1

   * - figure
     - r62
     - after downsizing
   * - cell area (um\ :sup:`2`)
     - 871,382
     - 857,847
   * - utilization
     - 55.28%
     - 54.43%
   * - setup WNS, TNS slow (ns)
     - +0.006, 0
     - +0.002, 0
   * - setup endpoints missed
     - 0
     - 0
   * - recovery and hold WNS slow (ns)
     - +0.027
     - +0.027
   * - hold WNS, TNS fast (ns)
     - +0.012, 0
     - +0.012, 0
   * - hold endpoints missed
     - 0
     - 0
   * - slew, capacitance, fanout pins over
     - 0, 0, 10
     - 0, 0, 10
   * - clock pins over 0.20 ns slew
     - 0
     - 0
   * - internal, switching power, default activity (mW)
     - 181.964, 122.956
     - 180.065, 122.335
   * - leakage power, default activity (uW)
     - 13.958
     - 13.469
   * - total power, default activity (mW)
     - 304.934
     - 302.413

Ten fanout pins are over the limit both before and after, as in the ECO stage's own figures for r62.
Sign-off's electrical check passes on r62.

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - ``sg13g2_buf_8`` to ``sg13g2_buf_4``
     - 836
   * - ``sg13g2_buf_4`` to ``sg13g2_buf_2``
     - 450
   * - ``sg13g2_nand2_2`` to ``sg13g2_nand2_1``
     - 374
   * - ``sg13g2_buf_2`` to ``sg13g2_buf_1``
     - 279
   * - ``sg13g2_nor2_2`` to ``sg13g2_nor2_1``
     - 201
   * - ``sg13g2_inv_2`` to ``sg13g2_inv_1``
     - 65
   * - ``sg13g2_mux2_2`` to ``sg13g2_mux2_1``
     - 35
   * - ``sg13g2_inv_4`` to ``sg13g2_inv_2``
     - 33
   * - ``sg13g2_a21oi_2`` to ``sg13g2_a21oi_1``
     - 22
   * - ``sg13g2_nor3_2`` to ``sg13g2_nor3_1``
     - 20

Most of the area comes from repair buffers, sized for slack that the paths no longer need: 1,318
``wire*``, 142 ``load_slew*``, 56 ``max_length*``, 25 ``fanout*`` and 16 ``rebuffer*`` among the
1,567 buffers resized. Four of them are the ECO stage's own ``eco_drive_*`` buffers, which it added
as ``sg13g2_buf_8`` for long nets on failing paths.

Verdict under the ECO stage's rule
----------------------------------

The table passes the ECO stage's rule: no figure is worse, and setup WNS gives up 4 ps of its 10 ps
allowance on the same side of zero. The gain is 13,535 um\ :sup:`2` (1.55% of the cell area) and
about 0.8% of the default-activity power. The cost is the slack of the new worst path. The per-cell
margin does not bound the loss of a path that holds several resized cells in series. The new worst
endpoint, ``u_xpic_v.tap_re[82]`` from ``u_xpic_v.update_sign_q[0]``, went from +0.343 ns to +0.002
ns, with five of its cells resized (``g801_`` and ``g896_`` to ``sg13g2_nand2_1``, ``g822_``,
``g835_`` and ``g844_`` to ``sg13g2_a21oi_1``), as a slow-corner session showed with
``report_checks -to`` before and after the list. A real ECO reroutes the wires to every resized
cell, so that path would be timed again with no margin. The largest net slew on a resized cell's net
after the change is 0.557 ns (``u_reasm.u_bank_v0.rdata[11]``), inside its limit.

Utilization's lower bound is 55%. r62 stands 4,485 um\ :sup:`2` above it (55.28% of 1,576,177
um\ :sup:`2`), and the trial recovers 13,535 um\ :sup:`2`, three times that, which takes the design to
54.43%, below the band of 56 +-1% in the specification. Accepting the change would therefore call for
a smaller outline derived again from the new cell area, that is, a full rerun from the floorplan.
The step is therefore left out of the ECO stage for release 1.2. Taken together with a new outline,
it would return about 1.5% of the cell area and under 1% of the estimated power, and the worst path
would stand at +0.002 ns before its wires are routed again. It stays an open item for the next
outline.

Check of the acceptance
-----------------------

A second change session, with ``DOWNSIZE_FORCE=u_xpic_h.g1620_``, forced one resize on r62's worst
setup path (``u_xpic_h.update_sign_q[4]`` to ``u_xpic_h.tap_re[26]``, +0.006 ns) ahead of the
candidates. The check reverted it, and the rest of the session kept the same 2,365 resizes::

    downsize: u_xpic_h.g1620_ sg13g2_nand2_2 forced at 0.006 ns of setup slack
    downsize: u_xpic_h.g1620_ sg13g2_nand2_2 -> sg13g2_nand2_1 reverted (0.006 ns setup slack before; worse: setup WNS slow (ns) -0.006, setup TNS slow (ns) -0.006, setup endpoints missed 1)

Not checked
-----------

The trial does not place or route. The resized cells keep their places, their changed pin shapes are
not seen, and the wires that a real ECO would route again to them are not extracted, so every slack
and slew above is on the extraction before the change. Only ``func.sdc`` was timed, as in the ECO
stage, and neither ``bist`` nor ``shift`` was. The clock-pin slew at the typical corner, which
sign-off limits to 150 ps, was not measured, although no clock cell was resized. Sign-off was not run
on the result, and the power figures rest on default activity, not on the workload.
