r65: the lost-symbol mend, laid out from an empty build folder
===============================================================

Run r65 builds main from an empty build folder to GDS with ``make finish`` (8 threads to the tree
and global route, 12 after) on the RTL of commit ``3ff7c83``: in lock, a polarization whose unique
word passes one pair off position 31 at two successive frames, while the other is seen there, gives
up the lock and slips the later polarization (design review row D-9), and the ``CMD`` bits, the
egress length entries and the read index lose their asynchronous clear (row D-10). Sign-off's count of
the synthesized netlist is 43,283 cells against 43,290 for r63. Every stage up to detailed
routing ran once. The ECO stage ran four times, each time after a flow change:

1. ``3ff7c83``: the clock fanout step made its ten buffer copies before it started the incremental
   global route, which routes only the nets whose connections change after it starts. Two copies'
   nets were left with neither guides nor wires, and the ECO stage stopped on EST-0005 when it
   estimated parasitics from the global route. ``43f4722`` starts the route first and makes the step
   fail on any net without wires; that check fails on the first routed fanout database of r65
   (``eco_clock_copy_net_6`` and ``_7``) and passes on the routed database.
2. ``43f4722``: the change took setup from -0.272 ns on 63 endpoints to -0.086 ns on one, fast hold
   from -0.007 ns to +0.019 ns and the clock pins over 0.18 ns from 9 to 0, and was turned down for
   one antenna net. The scan data pin ``SCD`` of ``u_deframe_v.u_buffer.rdata[0]`` sits 28 um from
   its driver on ``u_deframe_v.mem_rdata[1]``, whose other loads stand 260 um away, and a Metal2 run
   of about 258 um fed that pin alone (ratio 227 against 200). The diodes that three rounds placed
   beside the pin joined the net above it. ``6a6a222`` added a fourth round that may also insert
   jumpers.
3. ``6a6a222``: the same figures. The fourth round inserted another diode and no jumper, and the
   change was turned down again, now also for fanout pins over (8 to 9): the five diodes on
   ``u_deframe_v.mem_rdata[1]`` took its fanout to 9 in the flow's count, which counts diodes, while
   sign-off leaves them aside. ``6b30971`` leaves diodes out of the ECO stage's fanout count (each of
   the pins over then falls to 8 or fewer, so the count before the change is 0) and lets the fourth
   round route the nets still in violation afresh with their diodes in place.
4. ``6b30971``: the fresh route gave the same run (ratio 228) and the change was turned down for that
   antenna net alone. ``36d3378`` puts an ``sg13g2_buf_8``, whose input has 3.2 times the gate area of
   the flop's scan data pin, in front of each pin still in violation in the fourth round, and places
   diodes again in a fifth.

Stages
------

Figures up to global route are the flow's own two-corner sessions; from the detailed route on they
are the ECO stage's one-corner measures on its own extraction (``flow/eco_measure.tcl``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - TNS slow (ns)
     - hold WNS (ns)
     - notes
   * - placement
     - -0.12
     - -0.30
     -
     - 53,717 cells placed, 670 reset buffers
   * - clock tree, repaired
     - +0.018
     - 0
     - +0.043 slow, +0.042 fast
     - 264 hold delay cells (r62: 235); ``clk_core`` registers at a mean of 2.665 ns slow
   * - global route, repair rounds 1, 2, 3
     - -0.588, -0.047, -0.029
     - -4.348, -0.131, -0.036
     - +0.051 fast after round 3
     - overflow 0 in each
   * - global route, with diodes and fill
     - -0.040
     - -0.046
     - +0.081 slow, +0.051 fast
     -
   * - detailed route, extracted (one corner a session)
     - -0.272
     - -4.862
     - -0.007 fast
     - 0 DRC markers, 0 antenna violations after three rounds (37, 3, 0); 63 setup endpoints missed
   * - clock fanout step
     - -0.272
     - -4.869
     - +0.070 slow, -0.007 fast
     - four roots split into 14 buffers in parallel (10 copies), 18 nets routed again
   * - ECO round 1
     - -0.086
     - -0.086
     - +0.077 slow, +0.018 fast
     - 9 register clock pins and 13 drivers given a buffer, 58 delay cells; 0 DRC markers, 0 antenna nets
   * - ECO round 2
     - +0.027
     - 0
     - +0.077 slow, +0.032 fast
     - 2 drivers given a buffer, 3 delay cells; 0 DRC markers, 0 antenna nets
   * - shared ties
     - +0.027
     - 0
     - +0.077 slow, +0.033 fast
     - 3,841 tie cells to 707 (27,876 to 5,131 um2)
   * - sign-off
     - +0.027
     - 0
     - +0.077 slow, +0.096 typical, +0.033 fast
     - SIGNOFF PASS, 30 checks passed

ECO stage
---------

The accepted first round gave nine register clock pins a buffer, all on the leaf nets of
``u_reasm``'s event registers, strengthened 25 drivers (13 by a buffer) and placed 58 delay cells for
78 endpoints. Its antenna loop met six violations, and the last, the scan data pin of
``u_deframe_v.u_buffer.rdata[0]``, went behind a buffer of its own in the fourth round::

    eco: 6 antenna violations before repair round 1
    eco: 1 antenna violations before repair round 4
    eco: u_deframe_v.u_buffer.rdata\[0\]$_DFF_P_/SCD behind a buffer of its own
    eco: 0 antenna violations before repair round 5

The second round strengthened two drivers and placed three delay cells, and the tie stage shared
the tie cells. ``eco_table_round1.txt``, ``eco_table.txt`` and ``ties_table.txt``:

.. list-table::
   :header-rows: 1

   * - figure
     - before round 1
     - after round 1
     - after round 2
     - after the tie stage
   * - setup WNS slow (ns)
     - -0.272
     - -0.086
     - +0.027
     - +0.027
   * - setup TNS slow (ns), endpoints missed
     - -4.869, 63
     - -0.086, 1
     - 0, 0
     - 0, 0
   * - recovery and hold WNS slow (ns)
     - +0.070
     - +0.077
     - +0.077
     - +0.077
   * - hold WNS fast (ns), endpoints missed
     - -0.007, 2
     - +0.018, 0
     - +0.032, 0
     - +0.033, 0
   * - clock pins over 0.18 ns slew
     - 9
     - 0
     - 0
     - 0
   * - DRC markers, antenna nets
     -
     - 0, 0
     - 0, 0
     - 0, 0

Both rounds and the tie stage were accepted.

Area
----

``scripts/check_utilization.tcl`` on ``7_final.odb``::

    PASS utilization 55.53%, target 56 +-1 (875227 um2 of cells over 2613132 um2 of core less 1036955 um2 of macros, build/flow/7_final.odb)

``scripts/area_by_kind.tcl`` on the same database (cells, um2)::

    area_by_kind: antenna     207       1127
    area_by_kind: flop       6514     413674
    area_by_kind: gate        144       4442
    area_by_kind: hold        451       7365
    area_by_kind: logic     41947     368399
    area_by_kind: repair     2196      37487
    area_by_kind: tie         707       5131
    area_by_kind: tree       1626      37602
    area_by_kind: total               875227

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=12`` on commit ``36d3378`` ended::

    SIGNOFF PASS octans_xpf: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... synth_cells=43283 ... cell_area_um2=8.7523e+05 ... power_mw=56.708 period_ns=7.353 setup_slack_ns=0.026621 hold_slack_ns=0.033288 ...

``slack`` passes 57 of 57 items: setup +0.027 ns at the slow corner
(``u_xpic_v.g_mac[0].u_mac.carry_re[13]`` to ``u_xpic_v.y_i[10]``), recovery +1.415 ns, hold
+0.077 ns slow, +0.096 ns typical and +0.033 ns fast (``u_deframe_v.u_buffer.op_addr[1]`` to the
buffer macro's ``A_BIST_ADDR[1]``). ``clocks`` passes 33 of 33: the clock-pin slew is 115.85 ps at
worst at the typical corner, 0 of 6,514 pins over (``u_reasm.bank_addr[0][21]``), and the port
registers of every clock lie within 0.21 ns of their mean. ``electrical`` passes (slew 2.299 ns
against 2.507 ns on a release register's input, capacitance 59.31 fF against 64 fF on a bank's data
output, fanout 7 against 8). Power is 56.71 mW on the workload at the typical corner, and the static
drop at that power 5.10 mV on VDD and 4.18 mV on VSS. Equivalence, RTL match, the bench runs on both
netlists (24 of 24), crossings, DRC, LVS, antennas, routing, IR and mutants pass.

The project's checks in the same ``make signoff`` all pass: scan shift through all eight chains (973
and 974 flops in the six ``clk_core`` chains, 239 and 420 in the others), the four-state simulation,
``make slip``, utilization 55.53%, the supply taps, the grid at 1.25 times the workload power (6.37 mV
VDD and 5.22 mV VSS, 0.59% and 0.48% of 1.08 V; current density 44.1% of the LEF's limit at worst,
Metal1 of VDD), the enable timing at 144 clock gates (setup +0.196 ns slow, hold +0.081 ns fast,
``func`` and ``bist``) and the reset read-back (171 of 171)::

    make signoff: every step passed

Clock tree
----------

``make clock-report`` on sign-off's parasitics of r65 (arrivals without OCV;
``build/clock_report/clock_arrival.csv``), set against r63 and the targets of the plan:

.. list-table::
   :header-rows: 1

   * - figure
     - r63
     - r65
     - target
   * - tree cells, area (``scripts/area_by_kind.tcl``)
     - not counted
     - 1,626, 37,602 um2
     - no more than release 1.0 (1,933, 42,945 um2): met
   * - ``clk_core`` register insertion, slow, min to max (mean)
     - 2.633 to 3.687 ns (3.034)
     - 2.660 to 3.380 ns (3.046)
     - mean at most 2.5 ns: missed
   * - ``clk_core`` register skew, slow and fast
     - 1.054 ns, 0.497 ns
     - 0.720 ns, 0.375 ns
     - at most 0.5 ns at the slow corner: missed
   * - ``clk_axi`` and ``clk_egr`` register skew, slow
     - 0.060 ns, 0.232 ns
     - 0.081 ns, 0.237 ns
     - at most 0.5 ns: met
   * - hold delay cells
     - 644 (511 from repair, 133 from the ECO stage)
     - 512 (451 from repair, 61 from the ECO stage)
     - fewer than 464: missed

The hold delay cells are counted by name on ``7_final.odb`` (``hold*`` from repair, ``eco_hold_*``
from the ECO stage). The tree stage estimated the ``clk_core`` mean at 2.665 ns on the placement;
the routed extraction puts it 0.38 ns later. The tree stage is the one of r62 and r63, so the
causes read there stand (``runs/r63_route.rst``, Clock tree).

Memory test on the final netlist
--------------------------------

``make mbist-gatesim`` on r65's ``final.v`` passed from both entry paths::

      38288.6 ns mbist: port-started test done after 2565 clk_axi cycles
     330235.2 ns mbist: register-started test ran from slot 9 to slot 10, MBIST 00000001
    mbist_gatesim: MBIST 00000001: done 1, busy 0, fail 0, macros failing none of 12
    mbist_gatesim: PASS on build/flow/final.v

Hand-off views and integration tables
-------------------------------------

``make views`` built every hand-off view from sign-off's extraction of r65, each corner and each mode
in a session of its own, and its view check passed (``views: PASS``). ``make integration-tables
RUN=r65`` wrote the five tables of ``doc/integration.rst`` from ``7_final.odb``, the clock report and
sign-off's report. The release run is recorded in ``runs/r65_release.rst``.

Not checked
-----------

The wire-estimate correlation was not run on r65. The stand-in of 0.18 ns for the clock-pin slew
rests on the slow-to-typical ratio of r62's leaf nets, and the ECO stage does not time the typical
corner itself. The cell depth of the tree below the port was not counted again on r65. ``make
release-tables`` was not run for release 1.3.
