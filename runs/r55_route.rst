r55: the clock-gated design, routed
===================================

Run r55 builds the RTL of release 1.0 with clock gating in synthesis from an empty build folder to
GDS (``make finish THREADS=8``: 8 threads to the tree and global route, 12 after) on the flow of
commit ``9721f98``. Its global-route stage crashed twice in the second repair round, inside the
router's pin access (signal 11 in ``drt::FlexPA``, once in the flow and once in a copy of the stage);
the stage now takes pin access again before each round after the first (commit ``d598a96``), and
``make finish`` went on from the tree stage's database. Then ``make signoff THREADS=14`` ran on the
result, without ``--record``.

Synthesis gates 2,511 enable registers with 135 new clock gates in groups of four or more, and the
tree stage gives 132 gates with more than four clock pins a buffer beside them. The core release
registers stand at the median of their units' reset sinks. The tree stage of r55 also passed
``-obstruction_aware`` and ``-balance_levels`` to the tree builder, which this OpenROAD reports as
obsolete (CTS-0128, CTS-0132) and ignores, so nothing balanced levels across the gates; both flags
were taken out after the run, which changes no cell of the tree. The area of each kind of cell at each
stage is in ``runs/r55_area.rst``.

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
     - -0.05
     - -0.18
     -
     - release registers 5 to 223 um from the median of their sinks (base: 200 to 1,494 um)
   * - clock tree, repaired
     - -0.069
     - -0.434
     - +0.017 slow, +0.043 fast
     - 843 hold delay cells (base: 117); ``clk_core`` registers at a mean of 3.40 ns slow
   * - global route, before repair
     - -2.765
     - -89.581
     - -1.031 slow, -1.511 fast
     - overflow 0
   * - global route, repair round 1
     - -0.694
     - -5.285
     - +0.052 slow, -0.028 fast
     - overflow 0
   * - global route, repair round 2
     - +0.014
     - 0
     - 0.000 slow, -0.005 fast
     - overflow 0; pin access taken again before the round
   * - global route, with diodes and fill
     - +0.018
     - 0
     - +0.014 slow, +0.001 fast
     - the database that detailed routing starts from
   * - detailed route, extracted
     - -0.272
     - -1.520
     - -0.049 fast (one-corner session)
     - 13 setup and 48 hold endpoints missed; 0 markers, 0 antennas after three diode rounds
   * - ECO stage
     - -0.053
     - -0.105
     - -0.052 fast
     - change rejected (hold WNS fast worse by 3 ps), routed database kept
   * - tie stage
     - -0.275
     - -1.484
     -
     - change rejected (setup WNS slow worse), 3,747 tie cells kept; final = routed database

The ECO stage took setup from -0.272 to -0.053 ns and the hold misses from 48 endpoints to 6, but
its acceptance table rejects a change that makes any figure worse, and fast hold was 3 ps worse.
The design was signed off as routed. The gap between global route (+0.018 ns) and extraction
(-0.272 ns) is 0.29 ns, wider than r54's 0.18 ns.

Utilization on the final database is 60.32% (950,767 um\ :sup:`2` of cells), against 58.08% on r54.
Gating returned 42,627 um\ :sup:`2` of logic; the tree took 30,971 um\ :sup:`2` more than the base
tree and hold repair 26,372 um\ :sup:`2` more, and the tie cells were not shared.

Sign-off
--------

``make signoff THREADS=14`` on the final database gives::

    FAIL  electrical   25 of 28 items passed, 116 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_reasm.u_bank_v1.u_macro/A_DOUT[23] 69.29 fF (at most 64)
    FAIL  slack        49 of 57 items passed, 120 s
            fail setup/func/slow_1p08V_125C: -0.27157 ns (at least 0), u_reasm.read_bank_stage[2][0]$_DFF_P_/Q to u_reasm.side_word[0][47]$_DFF_P_/D; 13 of 14730 endpoints miss, by 1.519 ns in all
            fail hold/func/fast_1p32V_m40C: -0.14563 ns (at least 0), test_scan_in[3] to u_egress.length_entry[46]$_DFFE_PN0P_/SCD; 50 of 14691 endpoints miss, by 0.7532 ns in all
    FAIL  clocks       28 of 33 items passed, 242 s
            fail port_skew/func/slow_1p08V_125C/clk_egr: 0.61604 ns (at most 0.5), u_egress.egr_data[0]$_DFFE_PN0P_/CLK at 1.554, mean 2.17; 36 of 37 port registers over
            fail slew/func/typ_1p20V_25C: 208.19 ps (at most 150), u_reasm.u_bank_v2.rdata[40]$_DFF_P_/CLK; 9 of 6510 pins over
    OPEN  mutants      1 of 2 items passed, 571 s
    FAIL  record       13 of 19 items passed, 0 s
    SIGNOFF FAIL octans_xpf (not signed off): 26 passed; failed: slack, clocks, electrical, record; open: mutants; not applicable: frozen, rebuilt, levels

The checks of the gating itself pass: ``equiv`` and ``rtl`` prove the final netlist against the RTL,
``gatesim`` runs all 24 bench items on both netlists, ``crossings`` passes with the gated clocks
taken as their masters, and DRC (all rules), LVS, antenna and routing are clean. ``record`` fails
because the figures differ from release 1.0's recorded ones, and the run was not recorded. The
misses follow from the tree: the egress output registers are gated and arrive 0.62 ns before the
mean of ``clk_egr``'s port registers, hold at the fast corner misses on scan inputs of gated
registers, and the routed setup miss is the one that the ECO stage's rejected change had brought to
-0.053 ns.

The project's own checks in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - r55
     - release 1.0 (r50)
   * - scan shift, eight chains of the final netlist
     - pass (973, 973, 973, 973, 973, 974, 239 and 420 flops)
     - pass
   * - four-state simulation, ``make slip``
     - pass, pass
     - pass, pass
   * - utilization
     - 60.32%, fail
     - 58.30%, fail
   * - supply taps
     - pass
     - pass
   * - workload power, typical corner
     - 65.75 mW
     - 76.71 mW
   * - IR drop at 1.25 times, VDD and VSS
     - 6.40 and 6.55 mV, 0.59% and 0.61% of 1.08 V
     - 7.04 and 6.63 mV, 0.65% and 0.61% of 1.08 V
   * - current density at 1.25 times, worst
     - 45.8% (Metal1, VDD)
     - 41.6% (Metal1, VSS)
   * - gate enable setup, slow corner, ``func`` and ``bist``
     - +0.906 ns worst over 144 gates
     - no inserted gates
   * - gate enable hold, fast corner, ``func`` and ``bist``
     - -0.033 ns at ``u_input.clock_gate_held_h_i``, fail; two more gates at -0.003 ns
     - no inserted gates
   * - memory test on the final netlist, both entry paths (``make mbist-gatesim``)
     - pass, done with no fail on all 12 macros
     - pass
   * - reset values read back on the final netlist (``make reset-readback``)
     - 171 passed, 0 failed
     - not run

Gating took the workload power down by 14%. The gate enable check fails at the fast corner on one
gate of the input at -0.033 ns, with two more at -0.003 ns, in the same run where sign-off's hold at
the fast corner misses on 50 endpoints; whether sign-off's list holds these gate pins was not read.
Its setup side passes on every gate.

Clock tree
----------

``make clock-report`` on sign-off's parasitics, set against release 1.0 and the targets of the plan
(slow corner, arrivals without OCV):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r50)
     - r55
     - target
   * - tree cells, area
     - 1,933, 42,945 um2
     - 2,790, 74,096 um2 (132 gate buffers, 160 delay buffers)
     - no more than release 1.0
   * - ``clk_core`` register insertion, min to max (mean)
     - 2.67 to 3.53 ns
     - 3.46 to 4.43 ns (3.89)
     - mean at most 2.5 ns
   * - ``clk_core`` register skew
     - 0.86 ns
     - 0.97 ns
     - at most 0.5 ns
   * - ``clk_egr`` register skew
     -
     - 1.02 ns
     - at most 0.5 ns
   * - hold delay cells
     - 464
     - 1,732
     - fewer than 464

No target is met. The report finds one ``clk_egr`` port register where sign-off's ``clocks`` check
counts 37, which was not traced.

Wire estimate against extraction
--------------------------------

The model of ``scripts/wire_density.py`` was fitted on r52 and met the correlation bar on r54. On
r55 (commands of ``runs/r54_correlation.rst`` with r55's sign-off folder, ``6_grt.odb`` and its
``6_grt_density_slow.spef``) it leaves 4 of sign-off's 20 least-slack paths of ``func`` outside the
bar::

    endpoint                                                                          net   C est    C so  ratio   D est    D so  ratio
    u_reasm.side_word[0][47]$_DFF_P_                                              _06681_   272.4   271.7   1.00   6.698   7.081   0.95 *
    u_slicer_h.dec_bits[4]$_DFF_PN0_                                              _10718_   215.3   266.9   0.81   6.094   6.559   0.93 *
    u_slicer_h.dec_bits[9]$_DFF_PN0_                                             net19873   248.4   265.0   0.94   6.014   6.487   0.93 *
    u_xpic_v.y_q[4]$_DFF_PN0_                                                     net3896     nan    42.2    nan   6.266   6.374   0.98 *

Capacitance is within 10% on 18 of the 19 nets that both databases hold (``_10718_`` at 0.81), and
``net3896`` is a net that the route stage made after global routing. The delays of 17 paths lie at
0.93 to 0.99 of sign-off's, all on the short side, which is the 0.29 ns that setup lost from global
route to extraction. The bar holds on one run of two since the model was fitted.
