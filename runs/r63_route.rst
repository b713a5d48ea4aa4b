r63: the clock-pin slew repaired on r62's routed database
=========================================================

Release 1.1 (run r62) failed sign-off's ``clocks`` check on six register clock pins of
``u_reasm.u_side_v``'s event registers, at 150.0 to 152.6 ps at the typical corner against 150 ps.
The ECO stage stands in for that limit with the slow corner, which its sessions load, and gave every
register clock pin over 0.20 ns there a buffer of its own. That figure came from the tree buffers'
tables (1.54 times as slow at the slow corner). The failing pins hang on the long leaf nets of one
gated branch (``clknet_4_*__leaf__07761_``), where the slew is mostly wire and slows less with the
corner. On r62's sign-off extraction the clock pins over 125 ps typical slewed 1.248 to 1.47 times as
slowly at the slow corner, and the six failing pins stood at 0.190 to 0.193 ns slow, under the
stand-in. The flow's own extraction of the same database read the same slews as sign-off's to the
picosecond.

The stand-in is now 0.18 ns in both the change and the measure of the ECO stage (commit
``ec511de``; ``doc/plan.rst``, Timing closure). Run r63 is r62's build folder with that change: every
stage up to detailed routing kept its database, since none of its inputs changed, and the clock
fanout step, both ECO rounds, the tie stage and the final stage ran again (``make finish``, 12
threads, 25 minutes).

ECO stage
---------

The first round gave 28 register clock pins a buffer, the second round five more, all on the leaf
nets of ``u_reasm.u_side_v``'s event registers and one bank's read registers. The data and scan data
pins of each isolated register join the hold list, so the first round placed 120 delay cells for 128
endpoints (r62: 68 for 76) and the second 13 (r62: 5). ``eco_table_round1.txt`` and ``eco_table.txt``:

.. list-table::
   :header-rows: 1

   * - figure
     - before round 1
     - after round 1
     - after round 2
     - after the tie stage
   * - setup WNS slow (ns)
     - -0.394
     - -0.006
     - +0.006
     - +0.007
   * - setup TNS slow (ns), endpoints missed
     - -16.150, 127
     - -0.010, 2
     - 0, 0
     - 0, 0
   * - recovery and hold WNS slow (ns)
     - -0.035
     - +0.029
     - +0.029
     - +0.027
   * - hold WNS fast (ns), endpoints missed
     - -0.015, 3
     - +0.013, 0
     - +0.013, 0
     - +0.011, 0
   * - clock pins over 0.18 ns slew
     - 29
     - 4
     - 0
     - 0
   * - DRC markers, antenna nets
     -
     - 0, 0
     - 0, 0
     - 0, 0

Both rounds and the tie stage were accepted. The setup and hold figures match r62's to within 2 ps.

Area
----

``scripts/check_utilization.tcl`` on ``7_final.odb``::

    PASS utilization 55.36%, target 56 +-1 (872569 um2 of cells over 2613132 um2 of core less 1036955 um2 of macros, build/flow/7_final.odb)

``scripts/area_by_kind.tcl`` puts the 33 clock pin buffers and the 60 further delay cells of the ECO
stage under logic (42,024 cells, 369,100 um2, against 41,934 and 367,957 on r62); every other kind is
as on r62 (``runs/r62_route.rst``), with 205 antenna diodes against 197.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=12`` on commit ``8f39673`` (the flow of ``ec511de``)
ended::

    SIGNOFF FAIL octans_xpf (not signed off): 28 passed; failed: clocks; open: mutants; not applicable: frozen, rebuilt, levels, record
    figures: ... cell_area_um2=8.7257e+05 ... power_mw=56.31 period_ns=7.353 setup_slack_ns=0.006663 hold_slack_ns=0.011161 ...

``clocks`` failed on its pending row alone, which nothing failed under any more::

    fail pending/*: nothing fails under the pending row octans_xpf:clocks: remove the row

and its items all passed, the clock-pin slew in every mode at 134.3 ps at worst, 0 of 6,510 pins
over (``u_reasm.side_word[1][12]``). The row is removed in the record commit. ``slack`` passes 57 of
57 items: setup +0.007 ns at the slow corner (``u_xpic_h.update_sign_q[4]`` to
``u_xpic_h.tap_re[26]``), recovery +1.988 ns, hold +0.027 ns slow, +0.036 ns typical and +0.011 ns
fast, the same in ``bist`` and ``shift``. Port skew of every clock passes. ``electrical`` passes (slew
2.392 ns against 2.507 ns on a release register's input, capacitance 60.2 fF against 64 fF, fanout 5
against 8). Power is 56.31 mW on the workload at the typical corner. Equivalence, RTL match, the bench
runs on both netlists (24 of 24), crossings, DRC, LVS, antennas, routing and IR pass; ``mutants``
stays open as listed.

The project's checks in the same ``make signoff`` all pass: scan shift through all eight chains, the
four-state simulation, ``make slip``, utilization 55.36%, the supply taps, the grid (5.41 mV VDD and
6.03 mV VSS at 1.25 times the workload power, 0.50% and 0.56% of 1.08 V; current density 42.7% of the
LEF's limit at worst, Metal1 of VSS), the enable timing at 144 clock gates (setup +0.818 ns slow,
hold +0.061 ns fast, ``func`` and ``bist``) and the reset read-back (171 of 171).
