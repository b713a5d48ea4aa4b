r06: global routing of the first placement
==========================================

The clock tree was built on a placement of the same floorplan as r05 (an earlier RTL of the same
day, 5,949 scan flops) with ``flow/cts.tcl``, and ``flow/route.tcl`` stopped at global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          130218         98285           75.48%             1 /  7 / 9752
    Metal4          321265        152155           47.36%             1 / 11 / 10803
    Total          1132425        652191           57.59%            20 / 23 / 28774
    [ERROR GRT-0116] Global routing finished with congestion.

After the tree the macro clock pins arrived 0.864 ns ahead of the mean register arrival at the
slow corner (plan 0.9 ns), with 446 hold cells, hold +0.052 ns slow and +0.031 ns fast, and setup
-0.274 ns at placement parasitics.

Diagnosis
---------

About 90% of the overflow lies in global-routing cells with no capacity, inside the macros and
mostly vertical. Only Metal5 crosses a macro, and it runs east-west, so Metal2 and Metal4 are the
only north-south layers and they are blocked over 40% of the core. In the north band the bank rows
stand back to back in pairs, so a north-south route between the two channels of a column, or
between the channels and the south band, can only use the 40 um gap between the H and V columns or
the east strip.

Three placements were globally routed without the tree (``global_route -allow_congestion``), with
the flow's layer adjustments (A: Metal1 0.8, Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) and
with lighter ones (B: 0.5, 0.3, 0.25, 0.15):

.. list-table::
   :header-rows: 1

   * - placement
     - column gap
     - pin edges aligned to the routing grid
     - overflow, A
     - overflow, B
   * - r05
     - 40 um
     - no
     - 16,586
     - 10,111
   * - trial 1
     - 120 um
     - no
     - 16,430
     - 8,643
   * - trial 2
     - 120 um
     - where two rows of travel allow
     - 15,731
     - 7,842

A wider gap and aligned pin edges each took off less than a quarter, and the lighter adjustments
about 40%; none comes near zero. The cause is the stacked bank rows themselves, not the gap or the
derating. The next floorplan gives every bank row its own channel and leaves north-south channels
through the bank band, which changes the plan's floorplan and so goes through review first. The
trial floorplans were not committed.

A false path to the scan flops' SCD pins outside shift mode was also tried, since the Liberty keeps
a setup check there whatever SCE is. It overrode the bounds of the egress crossings whose scan
flops sit on the switched port B clock, and ``signoff --early`` failed ``constrained``, so it was
dropped. The flow's own repair still leaves those setup checks out.

Not run: detailed routing, antenna repair, fill, GDS and every sign-off check after placement.
