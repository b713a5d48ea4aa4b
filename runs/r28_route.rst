r28: channel mouths with room to route
=====================================

Run r28 is the second routed pass. Its placement and trees are those of trial r27, and it differs
from r20 in three ways: the macros stand 4.8 um apart in each row, global routing keeps far less of
the lower layers in reserve, and antennas are repaired after detailed routing. It was built with the flow of
commit ``8d44008`` and its thread counts (8 through global routing, 12 for detailed routing and the
stream). The stages ran in a trial copy whose flow also held procedures for placement regions that no
stage called, and another version of ``join_regions``, which like the committed one does nothing
while the design has no region. The build's content stamps were then renewed for ``8d44008``,
whose flow differs from that copy by nothing else. Synthesis is the same as r20's.

Why r20 did not route
---------------------

No signal layer crosses a bank row north-south: Metal2 and Metal4 are blocked over the macros, and
Metal5 runs east-west. Each bank channel opens only at its east end. In r20 global routing left 8,741
tracks of overflow, 7,836 of them over macros, and detailed routing left those nets as Metal4 shorts
on the macros' supply pins. Reading the global routes of r20 net by net gave two causes:

- The placer puts connected cells on both sides of an inner bank row, because it does not see the
  row as a wall: capture registers of the read data south of the H row with their multiplexers in
  the channel, bank address registers above the V row with their pins below it, sync and canceller
  cells in the V channel, and cells on both sides of the egress pair.
- The nets that must go round a row through the channel mouth found no room there. With the
  reserve of r20 (Metal1 0.8, Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) global routing sent
  them across the macros instead.

Trials
------

Each trial was taken to global routing and judged by the overflow over macros and, where it got
that far, by the slack at global-route parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed / after tree (setup, ns)
     - overflow (over macros)
     - nets across macros
   * - r24
     - egress pair hung under the inner H row, V deframe buffer on the inner V row, each channel a
       region for the cells that serve its macros only
     - -1.16 / -1.22
     - 17,575 (14,765)
     - 459
   * - r25
     - r20 arrangement, 4.8 um gaps, the same channel regions
     - -0.10 / -1.40
     - 10,327 (9,133)
     - 330
   * - r26
     - cells sorted by their connections into a channel region and a region at its mouth
     - -3.47 / -1.08
     - 68,255
     - not read
   * - r20a
     - r20's tree database, reserve Metal1 0.8, Metal2 0.4, Metal3 0.3, above 0.05
     - -0.01 / -0.31
     - 3,002 (2,712)
     - 32
   * - r20c
     - r20's tree database, reserve Metal1 0.7, Metal2 0.3, Metal3 0.2, above 0
     - -0.01 / -0.31
     - 1,709 (1,622)
     - 30
   * - r27
     - r20 arrangement with 4.8 um gaps, no regions, reserve as r20a
     - -0.04 / +0.02
     - 2,167 (1,936)
     - not read
   * - r28
     - the tree database of r27, reserve as r20c
     - -0.04 / +0.02
     - 985 (932)
     - 29

Regions made it worse. A region keeps every other cell out, so the cells outside that connect into a
channel settle against the far side of its inner row, and their nets cross it as before (r24, r25).
Sorting the cells into the channel and its mouth (r26) crowded the mouths. A further trial moved every
cell with connections both in and out of a channel to its mouth after placement: placed setup fell to
-11.35 ns, because the moved cells pull long nets along the channel, and it was stopped after
placement. The reserve, not the regions, decided the routing: with room at the mouths, global routing
takes nearly every net round the rows.

The nets still across macros in r28 are 25 data nets and 4 clock nets. Most of them cut the corner
at the east end of an inner row, between cells just east of the row and cells just beyond its far
edge (configuration, sync and deframer nets, a bank write enable). The others join cells on opposite
sides of a row: four capture registers of V read data above the V row with their multiplexers in the
channel, fanout trees of the reset and scan enable, and clock branches whose loads lie on both sides.
At global-route parasitics setup reads -11.95 ns and hold -4.24 ns at the fast corner. In r27 the
worst setup path ran from the read-bank register through the read multiplexer in the V channel to a
capture register above the V row, whose net of 0.95 pF goes round through the mouth. Such nets are
long because the cells at their ends stand on opposite sides of a row, and the placement estimate
sees only the straight distance, so repair before global routing leaves them unbuffered.

Placement, trees and routing
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r28
   * - setup after placement, slow corner, ideal clocks
     - -0.01 ns
     - -0.04 ns
   * - macro clock offset, slow corner
     - 0.804 ns
     - 0.864 ns (registers 2.908 ns, macros 2.044 ns)
   * - hold delay cells added after the tree
     - 670
     - 676
   * - slack after the tree and repair (setup slow, hold slow, hold fast)
     - -0.311, +0.058, +0.042 ns
     - +0.020, +0.049, +0.028 ns
   * - global-route overflow (over macros)
     - 8,741 (7,836)
     - 985 (932)
   * - router markers after eight rounds
     - 7,492
     - 1,148
   * - antenna violations after routing
     - 101 (not repaired)
     - 204, then 12 after repair
   * - router markers at the end
     - 7,369
     - 2,153

Detailed routing, eight rounds on 12 threads, 50 minutes (r20: 82)::

    [INFO DRT-0199]   Number of violations = 34877.
    [INFO DRT-0199]   Number of violations = 14027.
    [INFO DRT-0199]   Number of violations = 12487.
    [INFO DRT-0199]   Number of violations = 1707.
    ...
    [INFO DRT-0199]   Number of violations = 1148.
    route: 204 antenna violations after the first routing
    [INFO GRT-0015] Inserted 490 diodes.

Antenna repair placed 490 diodes on the 204 nets, and the router then ran its eight rounds again,
which took 21 minutes and ended with more markers than before the repair::

    [INFO DRT-0199]   Number of violations = 16949.
    [INFO DRT-0199]   Number of violations = 3688.
    ...
    [INFO DRT-0199]   Number of violations = 2153.
    route: 2153 DRC markers, 12 antenna violations

Of the 2,153 markers, 1,950 are shorts, 190 metal spacing and 13 cut spacing, and 2,029 lie on
Metal4, over the macros. They involve 58 signal nets, among them three branches of the core
register tree and the read data of the V deframe buffer, whose memory-test compare was placed in the
V channel. The flow's own extraction reads setup +0.728 ns and hold -0.700 ns (slow) and
-0.174 ns (fast); sign-off's figures follow.

Sign-off
--------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` on r28 (53 minutes, drc 49 of them) gives
``SIGNOFF OPEN octans_xpf (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack,
clocks, electrical``. Every failing check is one that ``signoff/pending`` lists, so the verdict is
open rather than fail; none of them is met.

.. list-table::
   :header-rows: 1

   * - check
     - r20
     - r28
   * - routing
     - 821 shorts, 6,804 Metal4 shorts
     - 112 shorts, 1,044 Metal4 shorts (1,155 violations)
   * - antenna
     - 101 nets, worst ratio 324.9
     - 12 nets, worst ratio 264.3
   * - drc
     - 11 rules fail, M4.b 285, M5.b 138, NBL.c 16
     - 6 rules fail, 42 markers, M4.b 20
   * - lvs
     - 2 shorts
     - 1 short (VDD and VSS with a reset fanout net across the V row)
   * - slack, setup (slow)
     - -14.166 ns
     - -15.287 ns, 1,411 of 14,055 endpoints
   * - slack, recovery (slow)
     - -6.224 ns
     - -1.275 ns
   * - slack, hold (slow, fast)
     - -1.511, -1.139 ns
     - -1.111, -0.863 ns
   * - clocks
     - port skew 1.33 ns, pin slew 2.50 ns
     - port skew met, pin slew 965 ps on 26 clk_axi pins
   * - electrical (slow)
     - slew 13.46 ns on 1,136 pins, 945 fF on 205 pins
     - slew 13.99 ns on 1,290 pins, 1,152 fF on 292 pins
   * - mutants
     - 24 of 30 (open)
     - 26 of 30, pass
   * - power, IR drop (1 times)
     - 75.61 mW, 0.51% and 0.46%
     - 77.05 mW, 0.47% and 0.44%

The worst setup path is the one that global routing showed: ``u_reasm.read_bank_stage[2][0]``
through the read multiplexer in the V channel to ``u_reasm.side_word[1][25]`` above the V row,
whose net goes round through the mouth (slew 13.99 ns at the capture pin). The worst paths per mode
and corner are in ``r28_paths.rst``.

The project's own checks in ``make signoff``: the scan shift simulation passes through all eight
chains of the final netlist, the four-state simulation passes, utilization is 56.69% (893,541 um2 of
cells), and the supply taps pass. ``scripts/check_power_grid.py`` fails: the drop at 1.25 times the
workload is 7.09 mV on VDD and 6.67 mV on VSS (0.59% and 0.56%), and every layer and via except
Metal1 stays at or below 15.0% of its limit, but Metal1 reaches 87.7% (VDD, at 825.88, 347.76 um) and
79.4% (VSS) against 70%. The check takes the Metal1 pieces inside cell pins at the minimum width of
0.16 um, which overstates them (r20 read 59.4% the same way); whether the rails themselves break the
limit has not been read. It stands as a miss in ``signoff/pending``.

Next
----

The routing now fails only on nets whose cells stand on opposite sides of a bank row, and on clock
branches that span a row. Two changes follow from the reports:

- The clock trees must not span a row. The tree builder clusters sinks by distance, so branch nets
  from the middle band feed leaves in a channel. The sinks of each channel need a branch of their
  own that enters at its mouth, and the macro clock groups must be formed per channel, not by x.
- The few cells placed on the wrong side of a row (V read-data capture registers, the memory test's
  compare of the V deframe buffer's read data, placed in the V channel, bank enables) must be moved
  to the mouth or into the channel, and
  the nets that go round must be repaired on global-route parasitics before detailed routing, since
  the placement estimate sees them at their straight length. Moving every straddling cell to the
  mouth after placement overshoots (placed setup -11.35 ns).

The first of these was taken to global routing on r28's placement (trial r32). Grouping the macro
clock leaves by channel, with each channel's group buffer at the channel's east end, in place of
groups of eight by x that mixed leaves of both bank bands, left 525 hold cells after the tree against
676, and at global-route parasitics hold reads -1.005 ns slow and -1.174 ns fast against -4.366 and
-4.238 ns; setup reads -11.41 ns and overflow 1,028. The grouping is now in ``flow/cts.tcl``. r28 was
built without it, so ``make`` from here on builds r32's tree, which has not been routed in detail.

Antenna repair after detailed routing made the router start again, and it ended with 2,153 markers
against 1,148 before the repair; diodes placed before detailed routing, or more rounds after the
repair, are to be tried. The ECO on sign-off's parasitics (``make eco-parasitics``, then
``FLOW_ECO_PARASITICS``) was not run on r28.
