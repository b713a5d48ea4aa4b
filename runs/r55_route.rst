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
