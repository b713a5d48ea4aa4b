Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Slack is setup
at the slow corner with 5% OCV, hold at the fast corner, in ns. Overflow is the global-route
estimate in overflowing tracks. Area is the standard-cell area in um2 (macros aside).

RTL freeze: the RTL is frozen since commit ``7ddc8b1`` with ``N_TAPS`` 6. The routed design of run
r43 has 892,799 um2 of standard cells, 56.6% of the core less the macros; the core of 2045.28 x
1277.64 um and the die of 2065.44 x 1300.32 um (1.60:1) are the outline that 56% gives at about
1.6:1. One RTL change came after the freeze, for design review row D-7 and the failing bench test
``slip`` (commits ``f526719`` and ``311841b``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - c000a91
     - synthesis, N_TAPS 8
     -
     -
     -
     -
     -
     - 665,703
     - trial_synthesis.rst
   * - r02
     - c000a91
     - synthesis, N_TAPS 9
     -
     -
     -
     -
     -
     - 763,214
     - trial_synthesis.rst
   * - r03
     - c000a91
     - synthesis, N_TAPS 6
     -
     -
     -
     -
     -
     - 637,227
     - trial_synthesis.rst
   * - r04
     - c000a91
     - synthesis, N_TAPS 7
     -
     -
     -
     -
     -
     - 649,408
     - trial_synthesis.rst
   * - r05
     - ccd8f31
     - detailed placement, N_TAPS 6
     - +0.067
     - 0.000
     - not timed
     - 32,198
     - not routed
     - 832,371
     - r05_placement.rst
   * - r06
     - (earlier RTL)
     - clock tree, global route
     - -0.274
     - -5.10
     - +0.052 slow, +0.031 fast
     - 28,774
     - not routed
     -
     - r06_global_route.rst
   * - r07
     - scripts before 8f23ba2
     - global route, bank rows along the edges
     - +0.10
     -
     -
     - stopped (GRT-0229)
     - not routed
     -
     - r07_floorplan.rst
   * - r08
     - scripts before 8f23ba2
     - global route, V deframe buffer at the west end
     - -0.22
     - -2.23
     -
     - 18,595
     - not routed
     -
     - r07_floorplan.rst
   * - r09
     - scripts before 8f23ba2
     - global placement, canceller region clear of the ports
     -
     -
     -
     -
     - not routed
     -
     - r07_floorplan.rst
   * - r10
     - scripts before 8f23ba2
     - global route, no canceller region
     - -0.05
     - -0.10
     -
     - 6,638
     - not routed
     -
     - r07_floorplan.rst
   * - r11
     - scripts before 8f23ba2
     - global route, target density 0.74
     - -0.42
     - -0.45
     -
     - 10,951
     - not routed
     -
     - r07_floorplan.rst
   * - r12
     - scripts before 8f23ba2
     - global route, pin edges aligned
     - -0.04
     - -0.06
     -
     - 8,309
     - not routed
     -
     - r07_floorplan.rst
   * - r14
     - scripts before 8f23ba2
     - global route, bank channel middles kept free
     - -0.35
     - -0.38
     -
     - 14,364
     - not routed
     -
     - r07_floorplan.rst
   * - r15
     - scripts before 8f23ba2
     - global placement, region on the row grid and channel middles kept free
     -
     -
     -
     -
     - not routed
     -
     - r07_floorplan.rst
   * - r16
     - scripts before 8f23ba2
     - detailed placement, region on the row grid
     -
     -
     -
     -
     - not routed
     -
     - r07_floorplan.rst
   * - r17
     - 8f23ba2
     - detailed placement, canceller region with a 1500 um legalizer reach
     - -9.93
     - -4259.77
     -
     -
     - not routed
     -
     - r07_floorplan.rst
   * - r18
     - 44eda0e
     - first full pass: clock tree, global route
     - -0.003
     - -0.005
     - +0.117 slow, +0.038 fast
     - 9,950
     - not routed
     - 886,665
     - r18_first_pass.rst, r18_paths.rst
   * - r19
     - 01a8ccb (trial script)
     - global placement, reassembly region along the channels
     -
     -
     -
     -
     - not routed
     -
     - r07_floorplan.rst
   * - r18b
     - 01a8ccb (trial script)
     - detailed route of r18's global route, stopped by hand
     -
     -
     -
     - 9,950
     - 14,273 after 3 rounds
     -
     - r18_first_pass.rst
   * - r20
     - 0fcd268
     - routed first pass, GDS, ``make signoff`` (SIGNOFF FAIL)
     - -14.166 (sign-off)
     - -1,966 (sign-off)
     - -1.511 slow, -1.139 fast (sign-off)
     - 8,741
     - 7,369 after 8 rounds
     - 890,812
     - r20_route.rst, r20_paths.rst, signoff.csv
   * - r21
     - 0fcd268 (trial floorplan)
     - global route, inner bank rows opened by 80 um
     - -0.020 (after the tree)
     - -0.020
     - +0.037 slow, +0.041 fast (after the tree)
     - 9,153
     - not routed
     -
     - r20_route.rst
   * - r22
     - 306d7af (trial floorplan)
     - global route, inner rows facing the middle band, channels 120 um
     - -0.255 (after the tree)
     - -0.788
     - +0.047 slow, +0.043 fast (after the tree)
     - 26,422
     - not routed
     -
     - r20_route.rst
   * - r23
     - 306d7af (trial floorplan)
     - global route, inner rows facing the middle band, channels 80 um
     - -0.013 (after the tree)
     - -0.013
     - +0.036 slow, +0.023 fast (after the tree)
     - 22,150
     - not routed
     -
     - r20_route.rst
   * - r24
     - 170e30b (trial floorplan)
     - global route, egress pair under the inner H row, channel regions
     - -1.219 (after the tree)
     - -2.406
     - +0.157 slow, +0.041 fast (after the tree)
     - 17,575
     - not routed
     -
     - r28_route.rst
   * - r25
     - 170e30b (trial placement)
     - global route, r20 arrangement with 4.8 um gaps, channel regions
     - -1.395 (after the tree)
     - -19.848
     - +0.109 slow, +0.022 fast (after the tree)
     - 10,327
     - not routed
     -
     - r28_route.rst
   * - r26
     - 170e30b (trial placement)
     - global route, channel and mouth regions sorted by connections
     - -1.076 (after the tree)
     - -5.831
     - -0.006 slow, +0.043 fast (after the tree)
     - 68,255
     - not routed
     -
     - r28_route.rst
   * - r20a
     - 0fcd268 (r20's tree database)
     - global route only, reserve 0.8, 0.4, 0.3, 0.05
     -
     -
     -
     - 3,002
     - not routed
     -
     - r28_route.rst
   * - r20c
     - 0fcd268 (r20's tree database)
     - global route only, reserve 0.7, 0.3, 0.2, 0
     -
     -
     -
     - 1,709
     - not routed
     -
     - r28_route.rst
   * - r27
     - 8d44008 (reserve of r20a)
     - global route
     - -15.530 (global route)
     - -1,511.7
     - -3.820 fast (global route)
     - 2,167
     - not routed
     -
     - r28_route.rst
   * - r28
     - 8d44008
     - routed second pass, GDS, ``make signoff`` (SIGNOFF OPEN, every miss pending)
     - -15.287 (sign-off)
     - -2,554 (sign-off)
     - -1.111 slow, -0.863 fast (sign-off)
     - 985
     - 2,153 after repair and 8 more rounds
     - 893,541
     - r28_route.rst, r28_paths.rst, signoff.csv
   * - r32
     - 3e7855a (trial tree)
     - global route from r28's placement, macro clock groups per channel
     - -11.410 (global route)
     - -1,395.1
     - -1.005 slow, -1.174 fast (global route)
     - 1,028
     - not routed
     -
     - r28_route.rst
   * - r40
     - 9913292 with 40 um crossings at both places (trial, 6 threads)
     - global route, then repair on the global routes in a second session
     - -1.646 (global route), -0.013 after repair
     - -48.4, -0.03 after repair
     - -0.308 fast (global route), -0.198 after repair
     - 0
     - not routed
     -
     - r43_route.rst
   * - r41
     - 9913292 with a 40 um crossing between the banks only (trial, 6 threads)
     - global route
     - -3.703 (global route)
     - -58.9
     - -1.880 fast (global route)
     - 0
     - not routed
     -
     - r43_route.rst
   * - r42
     - 85ef504 (flow of d873abf)
     - routed, GDS; its sign-off stopped when the machine was shut down, and its build is lost
     - -1.648 (global route), -0.759 after repair there
     - -81.5 (global route)
     - -0.370 fast (global route, repaired)
     - 0
     - 0 after the antenna rerun
     -
     - r43_route.rst
   * - r43
     - 311841b
     - routed third pass, GDS, ``make signoff`` (SIGNOFF OPEN, every miss pending)
     - -2.727 (sign-off)
     - -149.3 (sign-off)
     - met slow, -0.036 fast (sign-off, one scan input)
     - 0
     - 0 (router); 17 M1.e markers in the deck
     - 892,799
     - r43_route.rst, r43_paths.rst, signoff.csv
   * - r43e1
     - r43 with a trial ECO stage on sign-off's SPEF
     - ECO, routed, not signed off
     - -2.858 (flow's extraction through SPEF)
     - -52.6
     - +0.037 fast (both corners in one session)
     -
     - 0 (router)
     -
     - r43_route.rst
   * - r43e2
     - r43 with a trial ECO stage (with a doubled wire estimate)
     - ECO, routed, not signed off
     - -2.984 (flow's extraction through SPEF)
     - -370.8
     - +0.062 fast (both corners in one session)
     -
     - 0 (router)
     -
     - r43_route.rst
   * - r44
     - c29dd99 with a doubled wire estimate (a wrong fit) in placement and every later stage (trial)
     - global route; the flow's gate stopped it before detailed routing (setup after the tree below -0.4 ns)
     - -2.483 (after the tree and its repair)
     - -19.3
     - +0.031 fast (after the tree)
     - 0
     - not routed
     -
     - r43_route.rst
   * - r45
     - 0effd88 with the fitted capacitance per layer in placement and every later stage, and hold
       repair in the tree and global-route stages without the switched port B clocks (trial)
     - global route, then repaired there
     - -2.113 (global route), -0.162 after repair there
     - -112.0, -0.66 after repair
     - +0.038 fast (global route, repaired)
     - 0
     - not routed
     -
     - r43_route.rst
   * - r46
     - 3a1e3f1 (the RTL of r43 with the flow of this pass: fitted wire values, 1 mm wire limit, Metal1
       keep-out, switched clocks out of hold repair, clock slew repair, route gate at 5% of the period)
     - global route, repaired there; detailed routing stopped by hand in its second round (10,818
       markers after the first) to give the cores to r47
     - -3.429 (global route), -0.168 after repair there
     - -231.8, -2.11 after repair
     - +0.023 fast (global route, repaired)
     - 0
     - not routed
     -
     - r47_route.rst
   * - r47a
     - b1bf8cd (distributed memory test and core release tree in the RTL, with the flow of r46)
     - global route; the route gate held detailed routing
     - -4.579 (global route), -0.569 after repair there (one slicer path; the rest -0.23 or better)
     - -240.8, -3.72 after repair
     - +0.030 fast (global route, repaired)
     - 0
     - not routed
     -
     - r47_route.rst
   * - r47b
     - 6aa3649 (r47a's database from the tree on, global-route repair with 200 passes and the rebuffer
       runs removed)
     - global route; remove_buffers crashed inside the incremental global route (signal 11 in
       grt::GlobalRouter::removeNet)
     -
     -
     -
     -
     - not routed
     -
     - r47_route.rst
   * - r47c
     - 6aa3649 with the removal taken out again (one setup round of 200 passes and a sizing pass)
     - global route; the route gate held detailed routing
     - -0.560 after repair there (the same slicer path, behind a 2.33 ns slew that the Liberty
       limit allows)
     - -3.71 after repair
     - +0.030 fast
     - 0
     - not routed
     -
     - r47_route.rst
   * - r47d
     - r47c with electrical repair to 60% of the slew limit on the global routes
     - global route; the route gate held detailed routing
     - -0.466 after repair there (the slicer path met; the bank read select of the reassembly next)
     - -3.47 after repair
     - +0.004 fast
     - 0
     - not routed
     -
     - r47_route.rst
   * - r47
     - 3947ab6 (r47d's database from the tree on, the repair round on the global routes repeated;
       ECO stage as committed, after four tries on this database, each recorded in
       ``runs/r47_route.rst``)
     - GDS and make signoff: SIGNOFF OPEN, 26 checks passed; ECO change rejected (DRT-0352)
     - -0.206 (sign-off; global route -0.008 after repair)
     - -1.12 (sign-off)
     - -0.315 fast, -1.021 slow (sign-off, port B inputs of the egress macros)
     - 0
     - 0 (router); DRC and LVS clean
     - 939,761
     - r47_route.rst, r47_paths.rst, r47_correlation.rst, signoff.csv
   * - r48
     - 82efc3d flow (switched port B clocks hand-balanced at one corner), make signoff and
       signoff run --release on f9ef696
     - GDS; make signoff SIGNOFF FAIL (electrical's pending row stale), 26 passed; release FAIL;
       ECO change rejected (DRT-0206)
     - -0.108 (sign-off, 4 endpoints)
     - -0.250 (sign-off)
     - -0.026 fast (10 endpoints in u_xpic_h); +0.180 slow
     - 0
     - 0 (router); DRC and LVS clean
     - 939,328
     - r48_route.rst, signoff.csv
   * - r49
     - 5e5d1d6 flow (r48's to the routed database; ECO stage measured a corner a session, with
       delay cells from the fast corner, a clock-pin buffer and strengthened long-net drivers),
       make signoff and signoff run --release on the same database
     - GDS; make signoff SIGNOFF OPEN with 29 checks passed; release SIGNOFF FAIL (30 passed; mutants failed, since a release allows nothing open); ECO change accepted (trial e4 of four)
     - +0.094 (sign-off)
     - 0 (sign-off)
     - +0.046 fast, +0.190 slow (sign-off)
     - 0
     - 0 (router); DRC clean, LVS clean
     - 940,964
     - r49_route.rst, r49_paths.rst, r49_mbist_gatesim.rst, r49_correlation.rst
   * - r50
     - 5001356 flow (r49's database and a tie stage after the ECO stage), make signoff on the same
       commit, signoff run --release on 4a9b4a1
     - GDS; make signoff SIGNOFF OPEN with 29 checks passed; release 1.0 on 4a9b4a1 SIGNOFF FAIL (30 passed; mutants failed); tie change accepted
       (3,747 tie cells to 706)
     - +0.096 (sign-off)
     - 0 (sign-off)
     - +0.046 fast, +0.197 slow (sign-off)
     - 0
     - 0 (router); DRC clean, LVS clean
     - 918,894
     - r50_area.rst, r50_release.rst, r50_paths.rst, r50_mbist_gatesim.rst, signoff.csv
   * - r51
     - ac9b2a3, make finish from a clean clone into an empty build
     - GDS; repeats r50 (ECO stage's and tie stage's tables the same, 918,894 um2); not signed off
       again
     - +0.096 (flow session)
     -
     - +0.046 fast (flow session)
     - 0
     - 0 (router)
     - 918,894
     - r50_area.rst
   * - r52
     - e30f64d flow from an empty build (full global route after each repair round); the ECO stage
       and those after it again on 6d9ed1e; make signoff on the same
     - GDS; make signoff SIGNOFF FAIL with 29 checks passed: electrical failed on one macro address
       pin (0.78 ns against 0.595 ns, slow), mutants open; ECO stage's two faults found and fixed;
       correlation 18 of 20 paths outside the bar
     - +0.036 (sign-off)
     - 0 (sign-off)
     - +0.046 (sign-off)
     - 0
     - 0 (router); DRC clean, LVS clean
     - 918,016
     - r52_route.rst, r52_correlation.rst
   * - r53
     - f107d70 (ECO stage repairs drivers over their slew limit), clean clone on a copy of r52's build:
       the ECO stage and those after it, make signoff on the same
     - GDS; make signoff SIGNOFF OPEN with 28 checks passed (lock not applicable outside the project's
       folder), only mutants open; electrical passes
     - +0.036 (sign-off)
     - 0 (sign-off)
     - +0.046 (sign-off)
     - 0
     - 0 (router); DRC clean, LVS clean
     - 918,025
     - r52_route.rst
   * - r54
     - 529433b (global-route estimate scaled by the routing-density model) from r52's tree; make
       signoff on the same
     - GDS; make signoff SIGNOFF OPEN with 30 checks passed, only mutants open; correlation bar met,
       0 of 20 paths outside it (estimate after antenna repair, in a session of its own);
       utilization 58.08%
     - +0.035 (sign-off)
     - 0 (sign-off)
     - +0.048 (sign-off)
     - 0
     - 0 (router); DRC clean, LVS clean
     - 915,372
     - r54_correlation.rst
   * - r55
     - 9721f98 (clock gating in synthesis, gate buffers, release registers at their units' sinks) and
       d598a96 (pin access before each repair round), from empty; make signoff on the same
     - GDS; ECO and tie changes rejected, final = routed database; make signoff fails on slack,
       clocks and electrical besides the open mutants; equiv, gatesim, crossings, DRC and LVS pass;
       utilization 60.32%
     - -0.272 (sign-off)
     - -1.519 (sign-off)
     - -0.146 (sign-off)
     - 0
     - 0 (router)
     - 950,767
     - r55_route.rst, r55_area.rst
   * - r56
     - r55's placement, gated subtrees up to 64 registers built by hand (trial, not on main)
     - clock tree; gated registers 2.30 to 4.12 ns slow, 1,469 hold delay cells
     -
     -
     -
     -
     -
     - 901,183
     - r55_area.rst
   * - r57
     - r55's placement, tree root buffer sg13g2_buf_8 (trial, not on main)
     - global route; tree 56,687 um2 and 991 hold delay cells after the tree, 59.48% repaired on the
       global routes
     - -0.042 (global route)
     - -0.042
     - -0.021 (global route)
     - 0
     -
     - 937,470
     - r55_area.rst
   * - r58
     - scan chains by clock gate (place from r55's synthesis), tree trials A to R2 and a tree stage
       with the N2 settings (trial)
     - clock tree; stage stopped after repair with 298 hold delay cells (its script was edited while
       it ran), database not written
     -
     -
     -
     -
     -
     -
     - r58_tree.rst
   * - r59
     - r58's placement, tree stage with the port B gates' clk_egr input taken off before the tree
       (trial, 7 threads)
     - global route; 223 hold delay cells after the tree; 32 read registers unbuffered behind a delay
       cell (1.5 ns clock-pin slew); 56.33% on the global routes
     - -0.150 (global route)
     - -0.499
     - -0.053 (global route)
     - 0
     -
     - 887,877
     - r58_tree.rst
   * - r60
     - r58's placement, the port B gate taken off after the tree (trial)
     - clock tree; high half's read registers 0.49 ns before the egress registers
     -
     -
     -
     -
     -
     -
     - r58_tree.rst
   * - r61
     - r58's placement, flow of 271cb5b (trial)
     - clock tree; 235 hold delay cells, tree 37,344 um2, clk_core 2.62 ns mean at the slow corner
     -
     -
     -
     -
     -
     - 870,819
     - r58_tree.rst
   * - r62
     - main from an empty build folder in a clean checkout: 271cb5b to the route stage, 759cb98 from
       global route, 9841d35 from the ECO stage; make signoff SIGNOFF_ARGS=--record on the same, and
       make release on 18a03a6 (release 1.1)
     - GDS; clock fanout step, two ECO rounds and shared ties accepted; make signoff fails on
       clocks (6 clock pins at 152.55 ps against 150 ps) besides the open mutants; every timing,
       electrical, layout and power check passes; utilization 55.28%, met; power 56.30 mW
     - +0.006 (sign-off)
     - 0 (sign-off)
     - +0.012 (sign-off)
     - 0
     - 0 (router); DRC clean, LVS clean
     - 871,382
     - r62_route.rst, r58_tree.rst
   * - r63
     - r62's build folder up to detailed routing; ec511de from the ECO stage (clock-pin stand-in
       0.18 ns); make signoff SIGNOFF_ARGS=--record on 8f39673, and make release on b3885e5
       (release 1.2: fails on the open mutants alone)
     - GDS; 33 register clock pins given a buffer in two ECO rounds; clock-pin slew 134.3 ps at worst,
       0 of 6,510 over; make signoff fails only on the stale clocks row, removed with the record,
       besides the open mutants; utilization 55.36%; power 56.31 mW
     - +0.007 (sign-off)
     - 0 (sign-off)
     - +0.011 (sign-off)
     - 0
     - 0 (router); DRC clean, LVS clean
     - 872,569
     - r63_route.rst, r63_release.rst
   * - r64
     - r62's placement, tree stage of 171b876 with an sg13g2_buf_16 at the clk_core pin ahead of
       the tree builder (trial)
     - clock tree; clk_core mean 3.296 ns at the slow corner against 2.616 ns, 343 hold delay cells
       against 235, as the latency balancing added delay buffers; not kept
     -
     -
     -
     -
     -
     -
     - r63_route.rst
   * - r65
     - 3ff7c83 (the lost-symbol mend) from an empty build folder; the ECO stage again on 43f4722,
       6a6a222, 6b30971 and 36d3378; make signoff SIGNOFF_ARGS=--record on 36d3378, and make release
       on cd8ebd0 (release 1.3: SIGNOFF PASS, 31 checks); make views, make integration-tables RUN=r65
       and make mbist-gatesim on its final database
     - GDS; ECO changes turned down three times for one scan data pin's antenna and once for a
       fanout count that held diodes, then two rounds and shared ties accepted; make signoff
       SIGNOFF PASS with 30 checks passed and every project check passed; utilization 55.53%;
       power 56.71 mW; views pass, memory test done from both entry paths with no macro failing
     - +0.027 (sign-off)
     - 0 (sign-off)
     - +0.033 (sign-off)
     - 0
     - 0 (router); DRC clean, LVS clean
     - 875,227
     - r65_route.rst, r65_release.rst
   * - r66
     - 794cf53 (r65's RTL and flow; bench run reset_axi checks every AXI output during rst_axi_n,
       and the planted fault of axi_bresp without reset) from an empty build folder; make signoff
     - GDS; SIGNOFF PASS with 31 checks passed, record 19 of 19 (r65's figures again), faults 2 of
       2, reset_axi passing on the RTL and on the synthesized and final netlists; every project
       check passed
     - +0.027 (sign-off)
     - 0 (sign-off)
     - +0.033 (sign-off)
     - 0
     - 0 (router); DRC clean, LVS clean
     - 875,227
     - r66_signoff.rst
