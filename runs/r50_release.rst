r50: release run
================

Release 1.0 of ``octans_xpf`` is commit ``4a9b4a1``: the flow of commit ``5001356`` with the figures
of r50's ``make signoff`` recorded. ``signoff run signoff/octans_xpf.toml --release`` (``make
release``) ran on r50's final database at that commit and gave SIGNOFF FAIL with 30 checks passed,
failing only ``mutants``, which a release does not allow open. The block is not signed off; the
release carries the two misses of ``signoff/pending`` (mutants 25 of 30 against 26, utilization
58.30% against 56 +-1%), each after three attempts.

::

    PASS  slack        57 of 57 items passed, 329 s
    PASS  drc          3 of 3 items passed, 1018 s
    PASS  lvs          12 of 12 items passed, 1018 s
    PASS  ir           2 of 2 items passed, 1091 s
    FAIL  mutants      1 of 2 items passed, 1192 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL octans_xpf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

A first release run, started beside ``make signoff`` before the figures were renewed, failed
``record`` as well (cell area 918,894 um2 against the 940,964 recorded for r49); it is not the
release run.

The tables below are written by ``make release-tables RUN=r50 COMMIT=4a9b4a1``
(``scripts/check_power_grid.py`` on the release run's ``ir`` folder, then
``scripts/release_tables.py`` and ``scripts/drop_map.py``). Slack comes from the release run's slack
list of every mode and corner, with parasitics extracted from the routed layout and 5% OCV. TNS is
the sum of the negative slacks of all timed checks, and every one is 0. The shift mode times every
clock at 40 ns.

.. list-table:: Slack per mode and corner (ns), run r50, commit 4a9b4a1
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
     - +0.096
     - 0.000
     - +0.142
     - +0.197
     - 0.000
     - +0.896
     - 38380
   * - func
     - typ_1p20V_25C
     - +1.969
     - 0.000
     - +2.956
     - +0.118
     - 0.000
     - +0.513
     - 38380
   * - func
     - fast_1p32V_m40C
     - +2.637
     - 0.000
     - +4.585
     - +0.046
     - 0.000
     - +0.304
     - 38380
   * - bist
     - slow_1p08V_125C
     - +0.096
     - 0.000
     - +0.142
     - +0.210
     - 0.000
     - +0.896
     - 38034
   * - bist
     - typ_1p20V_25C
     - +1.969
     - 0.000
     - +2.956
     - +0.118
     - 0.000
     - +0.513
     - 38034
   * - bist
     - fast_1p32V_m40C
     - +2.637
     - 0.000
     - +4.585
     - +0.046
     - 0.000
     - +0.304
     - 38034
   * - shift
     - slow_1p08V_125C
     - +25.977
     - 0.000
     - none timed
     - +0.197
     - 0.000
     - none timed
     - 29286
   * - shift
     - typ_1p20V_25C
     - +28.299
     - 0.000
     - none timed
     - +0.118
     - 0.000
     - none timed
     - 29286
   * - shift
     - fast_1p32V_m40C
     - +29.522
     - 0.000
     - none timed
     - +0.046
     - 0.000
     - none timed
     - 29286

.. list-table:: Slew (ns), capacitance (fF) and fanout, run r50, commit 4a9b4a1
   :header-rows: 1

   * - mode
     - corner
     - slew
     - capacitance
     - fanout
   * - func
     - slow_1p08V_125C
     - 0 over, worst 0.4181 of 0.5952 ns (``u_egress.u_fifo_lo.u_macro/A_DIN[24]``)
     - 0 over, worst 55.36 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[39]``)
     - 0 over, worst 5 of 8 (``fanout5500/X``)
   * - func
     - typ_1p20V_25C
     - 0 over, worst 0.2594 of 0.476 ns (``u_egress.u_fifo_lo.u_macro/A_DIN[24]``)
     - 0 over, worst 49.89 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[39]``)
     - 0 over, worst 5 of 8 (``fanout5500/X``)
   * - func
     - fast_1p32V_m40C
     - 0 over, worst 0.1703 of 0.38 ns (``u_egress.u_fifo_lo.u_macro/A_DIN[24]``)
     - 0 over, worst 44.45 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[39]``)
     - 0 over, worst 5 of 8 (``fanout5500/X``)
   * - bist
     - slow_1p08V_125C
     - 0 over, worst 0.4181 of 0.5952 ns (``u_egress.u_fifo_lo.u_macro/A_DIN[24]``)
     - 0 over, worst 55.36 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[39]``)
     - 0 over, worst 5 of 8 (``fanout5500/X``)
   * - bist
     - typ_1p20V_25C
     - 0 over, worst 0.2594 of 0.476 ns (``u_egress.u_fifo_lo.u_macro/A_DIN[24]``)
     - 0 over, worst 49.89 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[39]``)
     - 0 over, worst 5 of 8 (``fanout5500/X``)
   * - bist
     - fast_1p32V_m40C
     - 0 over, worst 0.1703 of 0.38 ns (``u_egress.u_fifo_lo.u_macro/A_DIN[24]``)
     - 0 over, worst 44.45 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[39]``)
     - 0 over, worst 5 of 8 (``fanout5500/X``)
   * - shift
     - slow_1p08V_125C
     - 0 over, worst 0.4181 of 0.5952 ns (``u_egress.u_fifo_lo.u_macro/A_DIN[24]``)
     - 0 over, worst 55.36 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[39]``)
     - 0 over, worst 8 of 8 (``fanout4589/X``)
   * - shift
     - typ_1p20V_25C
     - 0 over, worst 0.2594 of 0.476 ns (``u_egress.u_fifo_lo.u_macro/A_DIN[24]``)
     - 0 over, worst 49.89 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[39]``)
     - 0 over, worst 8 of 8 (``fanout4589/X``)
   * - shift
     - fast_1p32V_m40C
     - 0 over, worst 0.1703 of 0.38 ns (``u_egress.u_fifo_lo.u_macro/A_DIN[24]``)
     - 0 over, worst 44.45 of 64 fF (``u_reasm.u_bank_v1.u_macro/A_DOUT[39]``)
     - 0 over, worst 8 of 8 (``fanout4589/X``)

.. list-table:: Supply grid at 1.25 times the workload power, run r50, commit 4a9b4a1 (grid check PASS)
   :header-rows: 1

   * - rail
     - layer or via
     - worst
     - share
     - at (um)
     - verdict
   * - VDD
     - Metal1
     - 0.337 mA/um
     - 33.7% of 1
     - (1558.08, 672.38)
     - PASS
   * - VDD
     - TopMetal2
     - 2.012 mA/um
     - 12.6% of 16
     - (510.08, 13.34)
     - PASS
   * - VDD
     - TopVia2
     - 1.167 mA/cut
     - 11.7% of 10
     - (1550.08, 13.34)
     - PASS
   * - VDD
     - TopVia1
     - 0.157 mA/cut
     - 11.2% of 1.4
     - (1550.08, 21.55)
     - PASS
   * - VDD
     - Metal5
     - 0.210 mA/um
     - 10.5% of 2
     - (1544.78, 21.55)
     - PASS
   * - VDD
     - TopMetal1
     - 0.934 mA/um
     - 6.2% of 15
     - (1550.08, 13.34)
     - PASS
   * - VDD
     - Metal4
     - 0.117 mA/um
     - 5.9% of 2
     - (1544.78, 41.55)
     - PASS
   * - VDD
     - Via3
     - 0.010 mA/cut
     - 2.4% of 0.4
     - (1630.08, 22.68)
     - PASS
   * - VDD
     - Via2
     - 0.010 mA/cut
     - 2.4% of 0.4
     - (1630.08, 22.68)
     - PASS
   * - VDD
     - Via1
     - 0.010 mA/cut
     - 2.4% of 0.4
     - (1630.08, 22.68)
     - PASS
   * - VDD
     - Via4
     - 0.010 mA/cut
     - 2.4% of 0.4
     - (1630.08, 22.68)
     - PASS
   * - VDD
     - Metal2
     - 0.031 mA/um
     - 1.6% of 2
     - (507.82, 756.00)
     - PASS
   * - VDD
     - Metal3
     - 0.004 mA/um
     - 0.2% of 2
     - (507.82, 756.00)
     - PASS
   * - VDD
     - static drop
     - 7.04 mV
     - 0.59% of 1.20 V (limit 21.6 mV)
     - 
     - PASS
   * - VSS
     - Metal1
     - 0.416 mA/um
     - 41.6% of 1
     - (357.40, 465.25)
     - PASS
   * - VSS
     - TopMetal2
     - 2.305 mA/um
     - 14.4% of 16
     - (1549.08, 23.34)
     - PASS
   * - VSS
     - TopVia2
     - 1.093 mA/cut
     - 10.9% of 10
     - (1560.08, 23.34)
     - PASS
   * - VSS
     - TopVia1
     - 0.131 mA/cut
     - 9.4% of 1.4
     - (520.08, 17.55)
     - PASS
   * - VSS
     - Metal5
     - 0.166 mA/um
     - 8.3% of 2
     - (520.92, 17.55)
     - PASS
   * - VSS
     - Metal4
     - 0.136 mA/um
     - 6.8% of 2
     - (1561.63, 57.55)
     - PASS
   * - VSS
     - TopMetal1
     - 0.771 mA/um
     - 5.1% of 15
     - (1720.08, 1274.02)
     - PASS
   * - VSS
     - Via4
     - 0.009 mA/cut
     - 2.4% of 0.4
     - (1640.08, 18.90)
     - PASS
   * - VSS
     - Via1
     - 0.009 mA/cut
     - 2.4% of 0.4
     - (1640.08, 18.90)
     - PASS
   * - VSS
     - Via3
     - 0.009 mA/cut
     - 2.4% of 0.4
     - (1640.08, 18.90)
     - PASS
   * - VSS
     - Via2
     - 0.009 mA/cut
     - 2.4% of 0.4
     - (1640.08, 18.90)
     - PASS
   * - VSS
     - Metal2
     - 0.033 mA/um
     - 1.7% of 2
     - (117.83, 835.38)
     - PASS
   * - VSS
     - Metal3
     - 0.005 mA/um
     - 0.2% of 2
     - (117.83, 835.38)
     - PASS
   * - VSS
     - static drop
     - 6.63 mV
     - 0.55% of 1.20 V (limit 21.6 mV)
     - 
     - PASS


Drop map
--------

.. image:: r50_drop_vdd.png
   :alt: static drop of VDD at 1.25 times the workload power, 10 um tiles

Static drop of VDD at 1.25 times the workload power, each 10 um tile at the largest drop of its
nodes, from 3.01 mV (blue) to 7.04 mV (red). The five taps sit on the north and south edges, so the
drop peaks in the middle band, west of the egress macros. Tiles over the macros are white.

Not checked
-----------

The grid figures are static. The drop map shows VDD alone; VSS reads 6.63 mV at worst.
