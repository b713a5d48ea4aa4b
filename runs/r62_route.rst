r62: the gated design with the tree of r58, routed
==================================================

Run r62 builds main from an empty build folder in a clean checkout to GDS with ``make finish`` (8
threads to the tree and global route, 12 after). It started on commit ``271cb5b`` (the tree and the
scan chains of ``runs/r58_tree.rst``). Flow changes went in while it ran, each a stage that
the run then did again from the stage before it, since every stage is redone when the content of
its inputs changes:

- ``759cb98``: global-route repair rounds repeat while setup is negative (up to three). The first
  pass of r62 stopped after one round at -0.347 ns, inside the route gate of -0.368 ns, and its
  detailed routing was stopped; the global-route stage ran again from the tree's database.
- ECO stage, in four passes on the routed database of r62:

  1. ``5d0d176`` and ``297ce72``: a worst slack may lose up to 10 ps on the same side of zero when
     no total or count of misses grows; a second round starts from an accepted first round that
     still misses; a macro output over its capacitance limit gets a buffer. The change took setup
     from -0.393 to -0.018 ns and the fast hold misses from 3 to 0, and was turned down because the
     unbuffered ``test_mode`` net had 14 pins over the slew limit after it against 6 before.
  2. ``8f30f80``: an input port whose net has a pin over the slew limit gets a buffer at the port.
     Setup -0.014 ns, slew 0 pins over: accepted, and stopped during its second round once the
     fanout of clock roots was seen (below).
  3. ``2d61288``: clock buffers and ports over the fanout limit of 8 split their loads. With 300 um
     between tree buffers the tree builder put no buffer at the short branches of small H-trees, so
     the roots of five gated nets drove 16 to 32 leaf buffers, which sign-off's electrical check
     counts on clocks too. Setup +0.025 ns with no endpoint missed, but hold got worse (slow -0.088
     ns on the cancellers' coefficient registers below the split roots, fast -0.038 ns at a deframer
     macro's inputs after the port's split), and the change was turned down.
  4. ``4335c59``: ports are left (``clk_core``'s loads beyond five are antenna diodes, which the
     limit leaves aside), and the data pins of the registers below a split root within 0.15 ns of
     the hold margin are listed for delay cells (130 pins). Setup -0.025 ns on 16 endpoints, fast
     hold clean, but the coefficient registers of ``u_xpic_h``, which the list had not reached,
     missed hold at the slow corner by 0.081 ns, as the added stage had moved them 0.2 ns later;
     turned down.
  5. ``8afd34c``: a clock buffer over the fanout limit is copied beside itself on its own input net
     instead, each copy driving up to eight of its loads, so that no stage is added. Setup -0.007
     ns on 2 endpoints, fast hold clean, but hold at the slow corner -0.066 ns on the same
     coefficient registers, whose launching tap registers the copies had made earlier; turned down.
  6. ``026e4b1`` and ``d63b929``: the clock fanout repair becomes the first step of the ECO stage
     (``flow/clock_fanout.tcl``), routed and extracted before the ECO stage measures, so that the
     misses it moves are in the ECO's lists. After it: setup -0.394 ns on 127 endpoints, hold -0.035
     ns at the slow corner and -0.015 ns at the fast one.
  7. ``9841d35``: the hold list of the ECO stage takes the data and scan data pins under the margin at the slow
     corner too, since the fast corner's list did not hold the slow corner's misses.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - TNS slow (ns)
     - hold WNS (ns)
     - notes
   * - placement
     - -0.11
     - -0.67
     -
     - scan chains by clock gate
   * - clock tree, repaired
     - +0.001
     - 0
     - +0.039 slow, +0.041 fast
     - 235 hold delay cells; ``clk_core`` registers at a mean of 2.62 ns slow (r55: 843 and 3.40 ns)
   * - global route, before repair
     - -2.789
     - -59.154
     - -0.626 slow, -1.118 fast
     - overflow 0
   * - global route, repair rounds 1, 2, 3
     - -0.347, -0.105, -0.164
     - -3.675, -0.242, -0.376
     - +0.039 fast after rounds 2 and 3
     - overflow 0 in each
   * - global route, with diodes and fill
     - -0.185
     - -0.409
     - +0.115 slow, -0.009 fast
     - 891,667 um\ :sup:`2` of cells, 56.57% (r55 at this point: 950,767 um\ :sup:`2` after routing)
   * - detailed route, extracted (one corner a session)
     - -0.393
     - -12.702
     - -0.015 fast
     - 0 DRC markers, 0 antenna violations; 93 setup endpoints missed, in the cancellers' MAC
       adders and the reassembly read select
   * - clock fanout step (``flow/clock_fanout.tcl``)
     - -0.394
     - -16.150
     - -0.035 slow, -0.015 fast
     - five roots split into 16 buffers in parallel (11 copies), 21 nets routed again, 0 markers
   * - ECO, round 1 (accepted)
     - -0.008
     - -0.013
     - +0.029 slow, +0.013 fast
     - 127 setup endpoints missed before, 2 after; ``test_mode`` buffered at its port (slew pins
       over 6 to 0); 13 pins from the slow corner's hold list
   * - ECO, round 2 (accepted)
     - +0.006
     - 0
     - +0.029 slow, +0.013 fast
     - no endpoint missed; clock pins over 0.20 ns at the slow corner 2 to 0
   * - shared ties (accepted)
     - +0.006
     - 0
     - +0.027 slow, +0.012 fast
     - 3,747 tie cells (27,194 um\ :sup:`2`) to 676 (4,906 um\ :sup:`2`)

The ECO stage's figures are its own one-corner measures on its own extraction (``flow/eco_measure.tcl``).
The first round's table and figures are kept as ``eco_*_round1.txt`` in the build's reports.

Area
----

``scripts/check_utilization.tcl`` on ``7_final.odb``::

    PASS utilization 55.28%, target 56 +-1 (871382 um2 of cells over 2613132 um2 of core less 1036955 um2 of macros, build/flow/7_final.odb)

``scripts/area_by_kind.tcl`` on the same database, against r55 (routed, ``runs/r55_area.rst``):

.. list-table::
   :header-rows: 1

   * - kind
     - r55 um\ :sup:`2`
     - r62 cells
     - r62 um\ :sup:`2`
   * - flops
     - 413,259 (tree stage)
     - 6,510
     - 413,438
   * - logic
     - 366,453
     - 41,934
     - 367,957
   * - clock tree
     - 74,096
     - 1,616
     - 37,583
   * - hold delay cells (named by repair)
     - 28,283
     - 511
     - 8,344
   * - repair buffers
     -
     - 2,021
     - 33,639
   * - tie cells
     - 27,194 (tie change rejected)
     - 676
     - 4,906
   * - clock gates
     - 4,442
     - 144
     - 4,442
   * - antenna diodes
     -
     - 197
     - 1,072
   * - total
     - 950,767
     -
     - 871,382

The ECO stage's delay cells (``eco_hold_*``), its clock buffer copies (``eco_clock_copy_*``) and its
port buffer fall under logic in this script's kinds, which it tells from instance names.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=14`` in the same checkout (commit ``9841d35``) ended::

    SIGNOFF FAIL octans_xpf (not signed off): 28 passed; failed: clocks; open: mutants; not applicable: frozen, rebuilt, levels, record
    figures: ... cell_area_um2=8.7138e+05 ... power_mw=56.304 ... setup_slack_ns=0.006 hold_slack_ns=0.011655 ...

``clocks`` failed on one item in each mode::

    fail slew/func/typ_1p20V_25C: 152.55 ps (at most 150), u_reasm.u_side_v.event_data[56]$_DFFE_PP_/CLK; 6 of 6510 pins over

The flow's stand-in for this limit is 0.20 ns at the slow corner, which the ECO stage measures and
repairs with a buffer per pin; it counted none over. On sign-off's layout and slow extraction
(``layout/final.odb``, ``parasitics/slow_1p08V_125C.spef``, ``func.sdc``) the failing pin reads 0.193
ns and the worst register clock pin 0.198 ns, all in the event registers of ``u_reasm``'s sides and
one bank's read registers; a stand-in of 0.18 ns would take every failing pin. That ECO run was not
made.

Port skew of every clock passes in every mode and corner, where r55 failed ``clk_egr``. ``slack``
passes 57 of 57 items: setup +0.006 ns at the slow corner (``u_xpic_h.update_sign_q[4]`` to
``u_xpic_h.tap_re[26]``), recovery +1.974 ns, hold +0.027 ns slow, +0.046 ns typical and +0.012 ns
fast (``u_deframe_v.u_buffer.op_men`` to its macro's ``A_BIST_MEN``), the same in ``bist`` and
``shift``. ``electrical`` passes: the worst slew is the ``test_mode`` net at 2.381 ns against 2.507
ns, the worst capacitance a bank output at 60.2 fF against 64 fF. Equivalence, RTL match, the bench
runs on both netlists (24 of 24), crossings, DRC, LVS, antennas, routing, power (56.3 mW on the
workload at the typical corner) and IR pass.

The project's checks in the same ``make signoff`` all pass: scan shift through all eight chains, the
four-state simulation, ``make slip``, utilization 55.28%, the supply taps, the grid (5.41 mV VDD and
6.03 mV VSS at 1.25 times the workload power, 0.50% and 0.56% of 1.08 V; current density 42.7% of the
LEF's limit at worst, Metal1 of VSS), the enable timing at 144 clock gates (setup +0.824 ns slow,
hold +0.060 ns fast, ``func`` and ``bist``) and the reset read-back (171 of 171); ``make signoff``
fails on the sign-off command's verdict alone.

Clock tree
----------

``make clock-report`` on sign-off's parasitics of r62, set against release 1.0, r55 and the targets of
the plan (slow corner, arrivals without OCV; ``build/clock_report/clock_arrival.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r50)
     - r55
     - r62
     - target
   * - tree cells, area
     - 1,933, 42,945 um2
     - 2,790, 74,096 um2
     - 1,627, 37,842 um2 (with the 11 root copies of the clock fanout step)
     - no more than release 1.0: met
   * - ``clk_core`` register insertion, min to max (mean)
     - 2.67 to 3.53 ns
     - 3.46 to 4.43 ns (3.89)
     - 2.63 to 3.69 ns (3.03)
     - mean at most 2.5 ns: missed
   * - ``clk_core`` register skew
     - 0.86 ns
     - 0.97 ns
     - 1.05 ns
     - at most 0.5 ns: missed
   * - ``clk_egr`` register skew
     -
     - 1.02 ns
     - 0.23 ns
     - at most 0.5 ns: met
   * - hold delay cells
     - 464
     - 1,732
     - 584 (511 from repair, 73 from the ECO stage)
     - fewer than 464: missed

The tree stage's own estimate put ``clk_core``'s registers at 1.75 to 2.81 ns (mean 2.45 ns for the
gated, 2.51 ns for the free ones; ``runs/r58_tree.rst``), inside the insertion target; the routed
extraction puts them 0.4 to 0.9 ns later and spreads them to 1.05 ns. The tree's trunks of 300 um
between ``sg13g2_buf_8`` are where the estimate and the extraction part most, and the fast corner's
spread is 0.50 ns. The tree targets therefore stand missed on the sign-off extraction; the planned
tree meets them only on the estimate it was built on.

Wire estimate against extraction
--------------------------------

The commands of ``runs/r52_correlation.rst`` on r62's sign-off folder, ``6_grt.odb`` and its
``6_grt_density_slow.spef`` (endpoints in ``/tmp/corr62``), give 8 of 20 paths outside the bar
(``scripts/correlation.py`` exits 1)::

    endpoint                                  net       C est    C so  ratio   D est    D so  ratio
    u_xpic_h.y_q[4]$_DFF_PN0_                 _20648_   140.8   208.7   0.67   6.388   6.355   1.01 *
    u_xpic_h.y_q[3]$_DFF_PN0_                 _20648_   140.8   208.7   0.67   6.354   6.355   1.00 *
    u_xpic_v.tap_re[43]$_DFF_PN0_             net3969    80.0    89.3   0.90   6.118   6.260   0.98 *
    u_xpic_h.tap_re[61]$_DFF_PN0_             net3939    86.6    98.0   0.88   5.975   5.977   1.00 *
    u_deframe_v.pack_acc[29]$_DFFE_PN0P_      net17974  158.7   182.6   0.87   6.121   6.203   0.99 *
    u_deframe_v.pack_acc[23]$_DFFE_PN0P_      net17974  158.7   182.6   0.87   6.129   6.200   0.99 *
    u_xpic_h.y_q[9]$_DFF_PN0_                 _20648_   140.8   208.7   0.67   6.352   6.339   1.00 *
    u_xpic_h.tap_re[60]$_DFF_PN0_             net3939    86.6    98.0   0.88   5.981   5.973   1.00 *

Every path's delay is within 3% of sign-off's (0.97 to 1.01); the misses are on the capacitance of
four nets, one of which (``_20648_``) is estimated at 0.67 of its extraction. The model, fitted on
r52, met the bar on r54 only; on r55 and r62 it holds for delay and misses for the capacitance of a
few nets. It was not fitted again.

Memory test on the final netlist
--------------------------------

``make mbist-gatesim`` on r62's ``final.v``::

      38288.6 ns mbist: port-started test done after 2565 clk_axi cycles
     330235.2 ns mbist: register-started test ran from slot 9 to slot 10, MBIST 00000001
    mbist_gatesim: MBIST 00000001: done 1, busy 0, fail 0, macros failing none of 12
    mbist_gatesim: PASS on build/flow/final.v
