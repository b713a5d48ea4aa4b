r20: routed first pass and sign-off
===================================

Run r20 is the first pass that reaches a routed database, a GDS and ``make signoff``. It was built
with ``make finish`` at commit ``0fcd268`` on the frozen RTL (``N_TAPS`` 6): synthesis, floorplan,
power grid and placement at 8 threads, the clock trees, routing and the stream at 12. Synthesis is
the same as r18's.

Changes against r18
-------------------

- The mirrored macros (H banks 2 and 3, V banks 0 and 1, the V deframe buffer and the lower egress
  macro) had their pins between two horizontal tracks, and the router found no on-grid access for
  714 of their pins (DRT-0418 in r18b). Each mirrored macro is now raised by the amount that centres
  a track in its pins (0.21 um for the single-port macros, 0.08 um for the two-port one). Pin access
  then reports no such pin.
- The route stage no longer repairs timing at global-route parasitics (it ran for over 80 minutes in
  r18 without ending), and no longer repairs antennas ahead of detailed routing (over 35 minutes of
  single-threaded incremental global routing in a first attempt of this run, stopped by hand).
- Global routing is a stage of its own (``flow/grt.tcl``, ``6_grt.odb``), and detailed routing is
  bounded at eight rounds.

Placement and clock trees
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r20
   * - setup after placement, slow corner, ideal clocks
     - -0.05 ns
     - -0.01 ns
   * - macro clock offset, slow corner
     - 0.883 ns
     - 0.804 ns (registers 2.846 ns, macros 2.042 ns)
   * - hold delay cells added after the tree
     - 398
     - 670
   * - slack after the tree and repair (setup slow, hold slow, hold fast)
     - -0.003, +0.117, +0.038 ns
     - -0.311, +0.058, +0.042 ns

The setup miss after the tree is a recovery check on the core reset tree, from
``u_reset_core.released`` through the test-mode bypass and nine ``sg13g2_buf_1`` fanout buffers of up
to 1.1 ns each to ``u_xpic_h.own_line_pos[5]``. It is met after routing (below).

Routing
-------

Global routing leaves 8,741 overflowing tracks (r18: 9,950). Of these, 7,836 lie on global-routing
cells of zero capacity, nearly all over macros, on 363 nets that global routing could not take round
the inner bank rows. At global-route parasitics setup reads -11.11 ns (TNS -3,279 ns) and hold
-2.86 ns at the slow corner, because those nets are estimated along their detours.

Detailed routing, eight rounds on 12 threads, 82 minutes::

    [INFO DRT-0199]   Number of violations = 44451.
    [INFO DRT-0199]   Number of violations = 13972.
    [INFO DRT-0199]   Number of violations = 13198.
    [INFO DRT-0199]   Number of violations = 8624.
    [INFO DRT-0199]   Number of violations = 8080.
    [INFO DRT-0199]   Number of violations = 7804.
    [INFO DRT-0199]   Number of violations = 7690.
    [INFO DRT-0199]   Number of violations = 7492.
    route: 7369 DRC markers, 101 antenna violations

Of the 7,369 markers, 6,591 are on Metal4, 664 on Metal5 and 92 on Via4, and 6,337 are shorts. All
but 48 lie over a macro: V banks 3 and 2 (1,783 and 1,602), H bank 2 (1,200), the lower egress
macro (1,122), H bank 3 (753), the V deframe buffer (272), the upper egress macro (243). 6,468 of
them name a supply net, so they are signal wires on Metal4 across a macro's upright supply pins. The
markers come from the nets that global routing sent across the macros: Metal1 to Metal3 are blocked
there, Metal2 and Metal4 by the macro's own obstructions and supply pins, and a vertical crossing has
no free track. The remedy lies in the floorplan (see r21 below), not in more rounds.

Timing on the routed database, extracted by OpenROAD (estimates; the sign-off figures follow)::

    == detailed route, extracted
    slow setup: worst 0.724 ns, total 0.000 ns
    slow hold: worst -0.706 ns, total -71.786 ns
    fast setup: worst 2.828 ns, total 0.000 ns
    fast hold: worst -0.187 ns, total -18.109 ns

r21: an opening in the inner bank rows (trial)
----------------------------------------------

A trial build (not committed, front end at 4 threads, so its placement is not r20's) moved H bank 3
and V bank 3 east by 80 um, which opens the inner rows in the middle. It was taken through the
clock tree and global routing only:

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r21
   * - setup after the tree and repair, slow
     - -0.311 ns
     - -0.020 ns
   * - global-route overflow
     - 8,741
     - 9,153
   * - of it on Metal4
     - 4,144
     - 3,105
   * - on zero-capacity cells, nets
     - 7,836, 363 nets
     - 7,761, 324 nets
   * - setup at global-route parasitics, slow
     - -11.11 ns (TNS -3,279)
     - -3.56 ns (TNS -365)
   * - hold at global-route parasitics, slow and fast
     - -2.86, -2.83 ns
     - -0.48, -0.67 ns

The opening shortens the worst detours, but global routing still sends about 320 nets across the
macros. Each channel is about 81 um high, which gives 193 tracks on each horizontal layer, while
the four banks that face it have 868 signal pins in use (217 a bank, the other 129 tied). So most
bank nets cannot leave a channel along it, whatever opens the inner row. This run was not routed in
detail.

r22 and r23: inner rows turned to face the middle band (trials)
---------------------------------------------------------------

Two more trial builds (not committed, front end at 6 threads) turned the inner bank rows round, so
that their pins face the middle band and only the outer rows' pins face the channels, moved the V
deframe buffer 60 um north of the V inner row with its pins facing south, and left 4.8 um between the
banks of each row (against the 0.8 um that breaks NBL.c). r22 also widened both channels from 80 to
120 um. Both were taken through the clock tree and global routing only:

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r22 (channel 120 um)
     - r23 (channel 80 um)
   * - setup after the tree and repair, slow
     - -0.311 ns
     - -0.255 ns
     - -0.013 ns
   * - global-route overflow
     - 8,741
     - 26,422
     - 22,150
   * - of it on Metal4
     - 4,144
     - 9,770
     - 8,966
   * - on zero-capacity cells, nets
     - 7,836, 363 nets
     - 22,597, 1,039 nets
     - 19,738, 924 nets

Both are far worse. The logic of the outer banks is placed in their channel and must now cross the
inner row to reach the middle band, and the wider channel of r22 draws in more such logic. Facing
both rows of a polarization into one channel, as in r20, stays the better arrangement. The next step
is to keep logic that talks to the middle band out of the channels and to give the channels' bank
nets their own way out, not to turn the rows.

Sign-off
--------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran to its end on r20's GDS and databases (about
55 minutes, DRC the longest at 54 minutes) and wrote ``runs/signoff.csv``::

    SIGNOFF FAIL octans_xpf (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack,
    clocks, electrical; open: mutants; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, structure, grid, macros, corners, parasitics, sdc, constrained, exceptions, goals, faults
     - pass
   * - bench, coverage, gatesim
     - pass: 12 runs on the RTL, 98.6% of lines and 96.6% of branches, 24 of 24 gate-level items
   * - equiv, rtl, crossings
     - pass (crossings with the entries of this pass: ``clk_axi`` and ``clk_core`` related, port B
       commands static, port B read data other)
   * - power, ir
     - pass: 75.61 mW at the typical corner; static drop 0.51% (VDD) and 0.46% (VSS) at the
       workload's power
   * - mutants
     - open: 24 of 30 over all modules (bar 26), 16 of 20 in control logic
   * - routing
     - fail: 821 shorts; Metal4 shorts 6,804, Metal4 spacing 736, Metal5 shorts 389 and spacing 272,
       Via4 spacing 64
   * - antenna
     - fail: 101 nets, worst ratio 324.87 against 200 on Metal4 (``u_reasm.side_word[1][14]``)
   * - drc
     - fail: M4.b 285, M5.b 138, M4.e 96, V4.b 42, NBL.c 16, NBL.d 16, NW.b1 8, M3.b 5, M2.b 4,
       M1.e 3, M5.e 9
   * - lvs
     - fail: 2 shorts (VDD and VSS with ``df_h_seq[3]``; ``u_egress.a_addr[6]`` with a data pin of
       the lower egress macro)
   * - slack
     - fail: setup -14.166 ns (``u_mbist.odd_pipe[2]`` to ``u_mbist.mismatch[6]``, func and bist,
       slow), recovery -6.224 ns (core reset tree, 2,802 of 4,066 endpoints), hold -1.511 ns slow
       and -1.139 ns fast (``u_regs.axi_rdata[29]`` to the scan input of ``axi_rdata[28]``)
   * - clocks
     - fail: ``clk_axi`` port registers up to 1.334 ns from the mean (limit 0.5 ns), clock-pin slew
       2.50 ns at the typical corner on 78 pins
   * - electrical
     - fail: slew up to 13.46 ns (``u_reasm.g4190_/A2``) on 1,136 pins and capacitance up to
       945.5 fF on 205 pins at the slow corner

The flow's own extraction after detailed routing read setup +0.724 ns and hold -0.706 ns at the slow
corner, against sign-off's -14.166 and -1.511 ns on the same database. The flow's figures are
estimates, and the nets that decide sign-off's figures are the ones that cross the macros with
shorts, so they are not taken as a measure of the design.

The project's own checks in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift_sim.sh`` on ``final.v``
     - pass, all eight chains (930, 931, 930, 931, 930, 931, 239 and 416 flops)
   * - ``scripts/fourstate.sh``
     - pass
   * - ``scripts/check_utilization.tcl``
     - pass, 56.52% (890,812 um2 over 2,613,132 um2 of core less 1,036,955 um2 of macros)
   * - ``scripts/check_supply_taps.tcl``
     - pass, five pins a net on TopMetal2, three north and two south, at ``power.sources``
   * - ``scripts/check_power_grid.py``
     - failed in the run (it expected another layout of ``ir/NET.current.csv``); rewritten for the
       ir check's resistor rows and run again on the same results: pass, see below

At 1.25 times the workload's power, the drop is 7.70 mV on VDD (0.64%) and 6.84 mV on VSS (0.57%)
against 21.6 mV. The highest current density is on Metal1 (0.594 mA/um, 59.4% of the LEF's
1 mA/um, limit 70%). That figure takes the 33,379 Metal1 pieces of the ir model that lie inside cell
supply pins at the layer's minimum width of 0.16 um, so it overstates them. The taps carry the most
current: TopMetal2 1.95 (VDD) and 2.35 mA/um (VSS), 12.2% and 14.7% of 16 mA/um, and TopVia2
1.17 mA a cut, 11.7% of 10. The same check fails when the VDD currents are tripled (Metal1 178.2%).

Hold at the macro inputs
------------------------

Read on sign-off's parasitics with its Liberty views in OpenROAD sessions of one corner each (func
mode): the worst hold at the 1,580 timed macro input pins is -0.238 ns at the slow corner (15 pins
miss) and -0.295 ns at the fast corner (118 pins miss), at ``u_reasm.u_bank_v1.u_macro`` address
pins. The tree and its repair added 670 hold delay cells.

Port B of the egress macros in bist mode
----------------------------------------

Read the same way with ``constraints/bist.sdc``: into port B, setup -3.359 ns at the slow corner on
4 of 40 endpoints (``u_mbist.read_pipe[0]`` to ``B_BIST_MEN`` of the upper macro) and +3.203 ns at
the fast corner, hold +1.908 and +0.813 ns. From port B to the read registers, setup +0.580 and
+4.704 ns, hold +5.289 and +1.924 ns.

Next
----

The floorplan must give the bank nets room to leave their channels: each channel is 81 um high (193
tracks a horizontal layer), 868 bank pins in use face it, and it opens only to the east. Turning
the inner rows (r22, r23) made it worse, because the logic placed in a channel then has to cross a
row. The changes to judge next at global route, by the nets on zero-capacity cells and the timing at
global-route parasitics, are a placement rule that keeps logic serving the middle band out of the
channels, a wider Metal5 pitch over the bank rows (the drop leaves room for it), and 3.2 um between
the banks of a row (NBL.c). Antenna repair comes back once global routing leaves no such nets.
