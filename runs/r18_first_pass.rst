r18: first full pass
====================

The frozen RTL at ``N_TAPS`` 6 was built from a clean build folder with ``make finish`` at commit
``44eda0e``: synthesis, floorplan, power grid and placement at 8 threads, the clock trees and
routing at 12. The floorplan and placement are those of run r10 (runs/r07_floorplan.rst), and the
placed database is the same as r10's.

Placement and clock trees
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, die
     - 2045.28 x 1277.64 um, 2065.44 x 1300.32 um
   * - setup after placement, slow corner, ideal clocks
     - WNS -0.05 ns, TNS -0.10 ns
   * - standard-cell area after the tree and repair
     - 886,665 um2, 56.3% of the core less the macros
   * - macro clock offset, slow corner
     - registers 2.636 ns, macros 1.754 ns, offset 0.883 ns (plan 0.9 ns)
   * - macro clock offset, fast corner
     - registers 1.264 ns, macros 0.920 ns, offset 0.344 ns
   * - hold delay cells added by repair
     - 398
   * - slack after the tree at placement parasitics (setup slow, hold slow, hold fast)
     - -0.003 ns, +0.117 ns, +0.038 ns

The tree was built for the registers alone, with the 26 clock pins of the macros on a branch of
their own from the root. Before repair the macro branch was short by 0.29 ns (three cells added) and
``clk_axi`` by 1.31 ns against ``clk_core`` (four cells), and hold missed by 1.05 ns at the fast
corner on the macro data pins::

    == after the tree
    slow setup: worst -0.385 ns, total -2.954 ns
    fast hold: worst -1.048 ns, total -55.160 ns
    == after repair
    slow setup: worst -0.003 ns, total -0.005 ns
    fast hold: worst 0.038 ns, total 0.000 ns

Routing
-------

Global routing with the clock nets left 9,950 overflowing tracks, against 6,638 before the tree
without them (r10). The flow goes on to detailed routing in this pass and records what it leaves.

The route stage then repaired timing on global-route parasitics with the router following
incrementally. That step ran single-threaded for more than 80 minutes and had not ended when this
record was written, so the flow's own detailed routing, fill, GDS and ``make signoff`` did not run in
this pass.

To see how far detailed routing gets, the globally routed database, before that repair, was routed
in detail in a session of its own (r18b, 10 threads, at most 30 rounds, not part of the flow). Pin
access warned that many macro pins have no access point on the routing grid (DRT-0418). The router's
violation count fell quickly after the first round and then stalled::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 47083.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 15005.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 14273.

With about 14,000 markers after three rounds of seven minutes each, the placement cannot route
clean. The global-route overflow must come down first, by keeping the reassembly logic in its bank
channels and at their mouths (runs/r07_floorplan.rst), and the macro pins need access points on the
track grid.

Checks on the clock-tree database
---------------------------------

The project's scan shift simulation first failed on the netlist of this database: the clock-tree
script had given each buffer of the macro clock branch a net of the same name, which Verilog cannot
hold (Verilator: ``Found definition of 'clk_core_macro_leaf_1' as a CELL but expected a variable``).
The tree script now names those nets apart, and the finishing script renames such nets in a
database built before the change. With the 15 nets renamed, the simulation shifts a pattern
through all eight chains (930, 931, 930, 931, 930, 931, 239 and 416 flops), and the supply-tap
check finds three pins north and two south on TopMetal2 for each net, at the places that
``power.sources`` gives.
