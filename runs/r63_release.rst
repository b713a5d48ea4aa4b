r63: release run (release 1.2)
==============================

Release 1.2 of ``octans_xpf`` is commit ``b3885e5``: the flow of commit ``ec511de`` with the
figures of r63's ``make signoff SIGNOFF_ARGS=--record`` recorded and the ``clocks`` row taken out of
``signoff/pending``. ``signoff run signoff/octans_xpf.toml --release`` (``make release THREADS=12``)
ran on r63's final database at that commit and gave SIGNOFF FAIL with 30 checks passed, failing only
``mutants``, the one item of ``signoff/pending``, which a release does not allow open. The block is
not signed off. ``clocks`` passes every item, and ``record`` passes: every figure matches the
recorded one.

::

    PASS  slack        57 of 57 items passed, 192 s
    PASS  clocks       33 of 33 items passed, 355 s
    PASS  ir           2 of 2 items passed, 586 s
    FAIL  mutants      1 of 2 items passed, 606 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/octans/r63/signoff/release/mutants/mutants.csv [open: ...]
    PASS  lvs          12 of 12 items passed, 634 s
    PASS  drc          3 of 3 items passed, 661 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL octans_xpf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The ``[open: ...]`` tail, which quotes ``signoff/pending``, is cut here.

The tables below are written by ``make release-tables RUN=r63 COMMIT=b3885e5``
(``scripts/check_power_grid.py`` on the release run's ``ir`` folder, then
``scripts/release_tables.py`` and ``scripts/drop_map.py``). Slack comes from the release run's slack
list of every mode and corner, with parasitics extracted from the routed layout and 5% OCV. TNS is
the sum of the negative slacks of all timed checks, and every one is 0. The shift mode times every
clock at 40 ns.

.. list-table:: Slack per mode and corner (ns), run r63, commit b3885e5
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - recovery WNS
     - hold WNS
     - hold TNS
     - removal WNS
     - timed checks
   * - func
     - slow_1p08V_125C
     - +0.007
     - 0.000
     - +1.988
     - +0.027
     - 0.000
     - +0.744
     - 38649
   * - func
     - typ_1p20V_25C
     - +2.682
     - 0.000
     - +4.139
     - +0.036
     - 0.000
     - +0.336
     - 38649
   * - func
     - fast_1p32V_m40C
     - +3.087
     - 0.000
     - +5.316
     - +0.011
     - 0.000
     - +0.135
     - 38649
   * - bist
     - slow_1p08V_125C
     - +0.007
     - 0.000
     - +1.988
     - +0.027
     - 0.000
     - +0.744
     - 38333
   * - bist
     - typ_1p20V_25C
     - +2.682
     - 0.000
     - +4.139
     - +0.036
     - 0.000
     - +0.336
     - 38333
   * - bist
     - fast_1p32V_m40C
     - +3.087
     - 0.000
     - +5.316
     - +0.011
     - 0.000
     - +0.135
     - 38333
   * - shift
     - slow_1p08V_125C
     - +26.257
     - 0.000
     - none timed
     - +0.027
     - 0.000
     - none timed
     - 29556
   * - shift
     - typ_1p20V_25C
     - +28.359
     - 0.000
     - none timed
     - +0.036
     - 0.000
     - none timed
     - 29556
   * - shift
     - fast_1p32V_m40C
     - +29.561
     - 0.000
     - none timed
     - +0.011
     - 0.000
     - none timed
     - 29556

.. list-table:: Slew (ns), capacitance (fF) and fanout, run r63, commit b3885e5
   :header-rows: 1

   * - mode
     - corner
     - slew
     - capacitance
     - fanout
   * - func
     - slow_1p08V_125C
     - 0 over, worst 2.392 of 2.507 ns (``u_release_deframe_v.g0_/A``)
     - 0 over, worst 60.2 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[28]``)
     - 0 over, worst 5 of 8 (``wire7867/X``)
   * - func
     - typ_1p20V_25C
     - 0 over, worst 0.2279 of 0.476 ns (``u_egress.u_fifo_hi.u_macro/B_ADDR[2]``)
     - 0 over, worst 54.21 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[28]``)
     - 0 over, worst 5 of 8 (``wire7867/X``)
   * - func
     - fast_1p32V_m40C
     - 0 over, worst 0.1602 of 0.38 ns (``u_reasm.u_bank_v3.u_macro/A_DIN[32]``)
     - 0 over, worst 48.25 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[28]``)
     - 0 over, worst 5 of 8 (``wire7867/X``)
   * - bist
     - slow_1p08V_125C
     - 0 over, worst 2.392 of 2.507 ns (``u_release_deframe_v.g0_/A``)
     - 0 over, worst 60.2 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[28]``)
     - 0 over, worst 5 of 8 (``wire7867/X``)
   * - bist
     - typ_1p20V_25C
     - 0 over, worst 0.2279 of 0.476 ns (``u_egress.u_fifo_hi.u_macro/B_ADDR[2]``)
     - 0 over, worst 54.21 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[28]``)
     - 0 over, worst 5 of 8 (``wire7867/X``)
   * - bist
     - fast_1p32V_m40C
     - 0 over, worst 0.1602 of 0.38 ns (``u_reasm.u_bank_v3.u_macro/A_DIN[32]``)
     - 0 over, worst 48.25 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[28]``)
     - 0 over, worst 5 of 8 (``wire7867/X``)
   * - shift
     - slow_1p08V_125C
     - 0 over, worst 2.392 of 2.507 ns (``u_release_deframe_v.g0_/A``)
     - 0 over, worst 60.2 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[28]``)
     - 0 over, worst 5 of 8 (``wire7867/X``)
   * - shift
     - typ_1p20V_25C
     - 0 over, worst 0.2279 of 0.476 ns (``u_egress.u_fifo_hi.u_macro/B_ADDR[2]``)
     - 0 over, worst 54.21 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[28]``)
     - 0 over, worst 5 of 8 (``wire7867/X``)
   * - shift
     - fast_1p32V_m40C
     - 0 over, worst 0.1602 of 0.38 ns (``u_reasm.u_bank_v3.u_macro/A_DIN[32]``)
     - 0 over, worst 48.25 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[28]``)
     - 0 over, worst 5 of 8 (``wire7867/X``)

.. list-table:: Supply grid at 1.25 times the workload power, run r63, commit b3885e5 (grid check PASS)
   :header-rows: 1

   * - rail
     - layer or via
     - worst
     - share
     - at (um)
     - verdict
   * - VDD
     - Metal1
     - 0.342 mA/um
     - 34.2% of 1
     - (1219.47, 960.12)
     - PASS
   * - VDD
     - TopMetal2
     - 1.473 mA/um
     - 9.2% of 16
     - (510.08, 13.34)
     - PASS
   * - VDD
     - TopVia2
     - 0.871 mA/cut
     - 8.7% of 10
     - (1550.08, 13.34)
     - PASS
   * - VDD
     - TopVia1
     - 0.118 mA/cut
     - 8.4% of 1.4
     - (1550.08, 21.55)
     - PASS
   * - VDD
     - Metal5
     - 0.158 mA/um
     - 7.9% of 2
     - (1544.78, 21.55)
     - PASS
   * - VDD
     - TopMetal1
     - 0.697 mA/um
     - 4.6% of 15
     - (1550.08, 13.34)
     - PASS
   * - VDD
     - Metal4
     - 0.088 mA/um
     - 4.4% of 2
     - (1544.78, 41.55)
     - PASS
   * - VDD
     - Via2
     - 0.012 mA/cut
     - 2.9% of 0.4
     - (1550.08, 672.84)
     - PASS
   * - VDD
     - Via4
     - 0.012 mA/cut
     - 2.9% of 0.4
     - (1550.08, 672.84)
     - PASS
   * - VDD
     - Via1
     - 0.012 mA/cut
     - 2.9% of 0.4
     - (1550.08, 672.84)
     - PASS
   * - VDD
     - Via3
     - 0.012 mA/cut
     - 2.9% of 0.4
     - (1550.08, 672.84)
     - PASS
   * - VDD
     - Metal2
     - 0.022 mA/um
     - 1.1% of 2
     - (587.83, 355.32)
     - PASS
   * - VDD
     - Metal3
     - 0.003 mA/um
     - 0.1% of 2
     - (587.83, 355.32)
     - PASS
   * - VDD
     - static drop
     - 5.41 mV
     - 0.50% of 1.08 V (limit 21.6 mV)
     - 
     - PASS
   * - VSS
     - Metal1
     - 0.427 mA/um
     - 42.7% of 1
     - (1615.72, 19.39)
     - PASS
   * - VSS
     - TopMetal2
     - 1.686 mA/um
     - 10.5% of 16
     - (1549.08, 23.34)
     - PASS
   * - VSS
     - TopVia2
     - 0.819 mA/cut
     - 8.2% of 10
     - (1560.08, 23.34)
     - PASS
   * - VSS
     - TopVia1
     - 0.095 mA/cut
     - 6.8% of 1.4
     - (520.08, 17.55)
     - PASS
   * - VSS
     - Metal5
     - 0.125 mA/um
     - 6.3% of 2
     - (1550.39, 17.55)
     - PASS
   * - VSS
     - Metal4
     - 0.103 mA/um
     - 5.2% of 2
     - (1561.63, 57.55)
     - PASS
   * - VSS
     - TopMetal1
     - 0.564 mA/um
     - 3.8% of 15
     - (1560.08, 23.34)
     - PASS
   * - VSS
     - Via3
     - 0.012 mA/cut
     - 2.9% of 0.4
     - (1560.08, 676.62)
     - PASS
   * - VSS
     - Via2
     - 0.012 mA/cut
     - 2.9% of 0.4
     - (1560.08, 676.62)
     - PASS
   * - VSS
     - Via1
     - 0.012 mA/cut
     - 2.9% of 0.4
     - (1560.08, 676.62)
     - PASS
   * - VSS
     - Via4
     - 0.012 mA/cut
     - 2.9% of 0.4
     - (1560.08, 676.62)
     - PASS
   * - VSS
     - Metal2
     - 0.025 mA/um
     - 1.3% of 2
     - (357.82, 525.42)
     - PASS
   * - VSS
     - Metal3
     - 0.004 mA/um
     - 0.2% of 2
     - (357.82, 525.42)
     - PASS
   * - VSS
     - static drop
     - 6.03 mV
     - 0.56% of 1.08 V (limit 21.6 mV)
     - 
     - PASS


Drop map
--------

.. image:: r63_drop_vdd.png
   :alt: static drop of VDD at 1.25 times the workload power, 10 um tiles

Static drop of VDD at 1.25 times the workload power, each 10 um tile at the largest drop of its
nodes, from 2.16 mV (blue) to 5.41 mV (red). Tiles over the macros are white.

Not checked
-----------

The grid figures are static. The drop map shows VDD alone; VSS reads 6.03 mV at worst.
