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
``ec511de``; ``doc/plan.rst``, Wire estimate and repair limits). Run r63 is r62's build folder with that change: every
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

Clock tree
----------

``make clock-report`` on sign-off's parasitics of r63 (slow corner, arrivals without OCV) puts
``clk_core``'s 5,851 registers at 2.633 to 3.687 ns (mean 3.034 ns, skew 1.054 ns), 1 ps later than
on r62 at each figure, ``clk_egr``'s 356 at 1.967 to 2.199 ns (skew 0.232 ns) and ``clk_axi``'s 239
within 0.060 ns. The registers behind the 33 clock pin buffers set neither end of the spread. The plan's targets for
``clk_core`` (mean at most 2.5 ns, skew at most 0.5 ns) and for hold delay cells (fewer than 464)
stay missed: the hold delay cells are 644, 511 from repair and 133 from the ECO stage (``eco_hold_*``
on ``7_final.odb``), against 584 on r62.

A count of the cells between the ``clk_core`` port and each register clock pin on sign-off's layout
shows where the insertion delay goes. 2,766 free registers stand 14 cells deep, and the gated ones 8
to 17 deep (938 at 15, 466 at 16), because a trunk buffer follows every 300 um of the tree. The
latest registers are small gated groups of ``u_regs`` (``counter``), ``u_sync`` (``candidate_*``,
``last_pass_*``) and ``u_mbist`` (``address``), 14 to 15 cells deep; the earliest are the macros'
clock pins on their own branch (6 cells) and the gated groups of 8 to 9 cells. The tree stage's
estimate put the mean 0.5 to 0.6 ns earlier than this extraction.

Two causes of the insertion delay show on single paths, read stage by stage on the tree stage's
estimate (``5_cts.odb``, placement parasitics) and on sign-off's slow extraction:

.. list-table::
   :header-rows: 1

   * - point on the path
     - estimate (ns)
     - extraction (ns)
   * - output of the tree's root ``clkbuf_0_clk_core``, the first cell after the port
     - 0.740
     - 1.028
   * - output of ``delaybuf_70_clk_core``, the first cell toward the free registers
     - 0.647
     - 0.751
   * - output of ``clkbuf_regs_0_clk_core``, after six balancing buffers ``delaybuf_70`` to ``_75``
     - 1.454
     - 1.800
   * - ``u_input.port_v_i[8]``, a free port register, 14 cells deep
     - 2.749
     - 3.022
   * - ``u_regs.counter[150]``, gated, behind six balancing buffers
     - 3.068
     - 3.839

The port's net runs from the south edge to the tree's root near the middle of the core (a box of
about 590 by 670 um) behind the SDC's driving cell, ``sg13g2_buf_4``, so 0.65 to 1.03 ns pass
before the first tree buffer has switched. The tree builder's latency balancing then pads the free
registers' tree with six ``sg13g2_buf_8`` ahead of its root (the five after the first add 0.69 ns
on the estimate and 0.93 ns on the extraction) to match the deepest gated branches,
which themselves carry balancing buffers, and the spread of the gated branches is left at about 1
ns on the estimate already (1.75 to 2.81 ns, ``runs/r62_route.rst``). A buffer at the port and a
tree whose gated branches need no padding are the changes these paths point to; neither was built
in this run.

Trial r64: a buffer at the port
-------------------------------

Run r64 ran the tree stage alone (``flow/cts.tcl``, 8 threads) on r62's placement with one change:
before the tree builder, ``insert_buffer`` put an ``sg13g2_buf_16`` 8 um inside the core at the
``clk_core`` pin, driving every load of the port's net. The stage's own figures, against r62's tree
stage on the same placement:

.. list-table::
   :header-rows: 1

   * - figure (tree stage estimate)
     - r62
     - r64
   * - tree root's output after the port
     - 0.740 ns
     - 0.491 ns
   * - ``clk_core`` register mean, slow
     - 2.616 ns
     - 3.296 ns
   * - ``clk_axi`` register mean, slow (delayed to ``clk_core``)
     - 2.622 ns (9 delay cells)
     - 3.400 ns (12 delay cells)
   * - hold delay cells
     - 235
     - 343

The buffer took 0.25 ns off the root, but the tree builder's latency balancing then put 16
``delaybuf`` cells ahead of the free registers' tree (6 on r62) and 13 on the path to
``u_regs.clock_gate_counter_11`` (6 on r62), so every register came 0.68 ns later. The padding follows
the deepest gated branch, not the port, and a faster root only moved the balancing point. The change
was not kept, and the run stopped after the tree stage.

Memory test on the final netlist
--------------------------------

``make mbist-gatesim`` on r63's ``final.v`` passed from both entry paths::

      38288.6 ns mbist: port-started test done after 2565 clk_axi cycles
     330235.2 ns mbist: register-started test ran from slot 9 to slot 10, MBIST 00000001
    mbist_gatesim: MBIST 00000001: done 1, busy 0, fail 0, macros failing none of 12
    mbist_gatesim: PASS on build/flow/final.v

``make views`` built every hand-off view from sign-off's extraction of r63, each corner in a session
of its own, and its view check passed (``views: PASS``). The release run is recorded in
``runs/r63_release.rst``.

Not checked
-----------

The wire-estimate correlation was not run again, since r63 keeps r62's global routes
(``runs/r62_route.rst``). The stand-in of 0.18 ns rests on the slow-to-typical ratio of r62's leaf
nets; the ECO stage does not time the typical corner itself.
