r43: crossings in the inner bank rows
=====================================

Run r43 is the third routed pass and the first on the RTL with design review row D-7 fixed. It differs
from r28 in the floorplan and in global routing, and was built with the flow of commit ``311841b``
and its thread counts (8 through global routing, 12 for detailed routing and the stream), from an
empty build folder. A first start of the same run had stopped in detailed routing when its machine
was shut down; every figure that it had reached (placement, tree, global route and its repair)
came out the same in the second. Runs r43e1 and r43e2 are two rounds of a timing ECO on r43's routed
database after its sign-off. Run r42, the same floorplan on the RTL before the last D-7 change,
had been routed and streamed before, but its sign-off stopped when its machine was shut down, and
its build is lost; its figures in the run table were read from its logs while it ran.

Cause
-----

In r28 the nets between a bank channel and the middle band went round the inner bank row through
the channel's east mouth, since no signal layer crosses a macro north-south. Placement estimated
them at their straight length, so they were left unbuffered, and global routing either sent them
across the macros, where they shorted with the macros' supply pins on Metal4, or round at several
times that length. Those nets gave nearly every miss of r28: 1,155 routing violations, the setup
miss of -15.29 ns, the slew and capacitance misses and most of the hold miss.

Fix
---

Each inner bank row now leaves two crossings of bare routing 36 um wide, one at its west end and one
between its two banks. The rows are cut there, so no cell stands in them, and Metal2 and Metal4 cross
the row there with their full capacity. The east mouth of each channel stays 404 um wide. Global
routing then repairs slew, capacitance, setup and hold on its own routes, and puts antenna diodes in
before detailed routing.

Trials
------

Both trials started from r28's netlist and ran on 6 threads, and were judged at global route.

.. list-table::
   :header-rows: 1

   * - run
     - crossings
     - after the tree (setup, hold fast)
     - overflow
     - global route (setup, hold fast)
     - wire length
   * - r28
     - none
     - +0.020, +0.028
     - 985
     - -11.95, -4.24
     -
   * - r41
     - 40 um between the banks
     - +0.052, +0.039
     - 0
     - -3.70, -1.88
     - 4.91 m
   * - r40
     - 40 um at the west end and between the banks
     - -0.091, +0.019
     - 0
     - -1.65, -0.31
     - 4.73 m

In a second session on r40's global routes, repair of slew, capacitance, setup and hold took 162 s
and left setup at -0.013 ns and hold at -0.198 ns (one scan input of a read-data register), and
antenna repair on the global routes took 36 s and left no violation there::

    trial: repair_design 75 s
    trial: repair_timing setup 100 s
    trial: repair_timing hold 159 s
    == global route, repaired
    slow setup: worst -0.013 ns, total -0.030 ns

Stages of r43
-------------

Slack is setup at the slow corner and hold at the slow and the fast corner, in ns, as each stage's
log reports it with both corners loaded.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (total)
     - hold slow, fast
     - other figures
   * - placement
     - -0.03 (-0.06)
     -
     -
   * - after the tree and its repair
     - +0.005 (0)
     - +0.061, +0.036
     - 353 hold buffers; macro clock pins 0.826 ns before the registers at the slow corner
   * - global route
     - -2.153 (-95.7)
     - -0.269, -0.131
     - overflow 0, wire length 4.60 m
   * - global route, repaired
     - -0.346 (-1.0)
     - +0.067, +0.034
     - 27 buffers for slew and capacitance, 48 for setup, 46 cells resized, 281 hold buffers;
       antenna repair on the global routes placed 165 diodes and left no violation
   * - detailed route
     -
     -
     - 28,792 markers after the first round, none after the tenth; 49 antenna violations, 88 diodes,
       the router again (1,981 markers, none after five rounds); 2 antenna violations left
   * - detailed route, extracted (flow report)
     - +0.881 (0)
     - -0.706, -0.177
     - wrong: see below

Sign-off of r43
---------------

``make signoff`` ran to its end on r43 twice. The first run gave SIGNOFF FAIL only because the
pending rows for routing and LVS from r28 still stood with nothing failing under them; the pending
list was then set to r43's figures and the whole of ``make signoff`` ran again on the same build,
which gave SIGNOFF OPEN with 25 checks passed. LVS and routing pass for the first time: the router's report is clean, and the
layout's netlist matches the final netlist with the macros as black boxes. The crossings took every
net between a channel and the middle band off the macros. The project's own checks pass (scan shift
through all eight chains, four-state simulation, utilization 56.64%, supply taps, IR drop 0.60% and
0.55% and current density at most 31.2% at 1.25 times the workload). The misses are:

- slack: setup -2.727 ns at the slow corner in func and bist (235 of 14,062 endpoints, -149.3 ns
  in all), worst from ``u_mbist.odd_pipe[2]`` to ``u_mbist.mismatch[4]``; recovery -0.970 ns on
  123 endpoints of the core reset; hold misses at one endpoint only, ``test_scan_in[0]`` to a scan
  input, -0.036 ns at the fast corner (bist; -0.032 ns in func and shift) and -0.005 ns at the
  typical corner (bist).
- electrical: at the slow corner 220 pins over the slew limit (worst 4.583 ns against 2.507 ns at
  ``u_reasm.g3717_``) and 77 over the capacitance limit (worst 520 fF against 300 fF at
  ``fanout8720``); at the typical and fast corners the memory-test address pins of two H banks
  break the macros' own slew limit (0.662 ns against 0.476 ns, typical).
- clocks: 8 register clock pins at 180 ps of slew at the typical corner (limit 150 ps), behind
  sg13g2_buf_8 tree buffers that drive 219 fF.
- antenna: 2 nets over the ratio (216.5 and 240.9 against 200) on Metal3.
- drc: one rule of the deck, M1.e (Metal1 space next to a line wider than 0.15 um), with 17
  markers, the first three at (48.08, 130.44), (67.44, 1086.78) and (323.31, 1086.78). Not read
  further yet.

Why the flow did not see it
---------------------------

The paths that miss run through nets of 200 to 640 fF behind single-strength cells, for instance a
nand3_1 into 263 fF with 3.5 ns of slew at the slow corner. Two things hid them:

- Repair before routing left them so, because the wire estimate is low on long nets. The 367 nets
  over 200 fF (``scripts/long_nets.py`` on ``final.def`` and sign-off's nominal SPEF) are long,
  median span 1,045 um and routed length 1,278 um, with a normal 0.200 fF/um, and 55% of their wire
  is on Metal5 (22% over all nets). Fitted to the routed length on each layer
  (``scripts/fit_wire_rc.py``, 22,716 nets longer than 20 um), the extraction gives 0.140, 0.158,
  0.195, 0.162 and 0.202 fF/um on Metal1 to Metal5, where the platform's estimate takes 0.000,
  0.169, 0.183, 0.166 and 0.086. Over all nets that is 0.83 times the extraction, but on the 367
  long nets 0.64 times, so placement and global routing estimated them short of the capacitance
  limit and of their delay. The one net read in full, from ``u_slicer_v.g319_`` in the V channel
  to a buffer in the middle band, was 110 fF at placement and 228 fF extracted.
- The route stage reports timing on ``extract_parasitics`` run in a session with both corners
  loaded, and in such a session the timing gets no wire capacitance at all: the net above shows
  0 fF of wire there, and 228 fF once the same extraction is written as SPEF and read back.
  The route stage's +0.881 ns is therefore pin loads only. The extraction itself is the same as
  sign-off's (the kit's rules and the LEF's via resistances give the same net capacitances to the
  last digit); sign-off then takes the capacitance 1.12 times at the slow corner and 0.88 times
  at the fast one.

The hold misses that the route stage reported (-0.706 ns slow) come from the same session: read on
sign-off's parasitics one corner at a time, hold misses only at ``test_scan_in[0]``. The route
stage's report is left as it is in this run and listed as a fault of the flow; the ECO stage reads
its parasitics through SPEF (``flow/extracted.tcl``).

ECO rounds on r43 (r43e1, r43e2)
--------------------------------

Both rounds started from r43's routed database and sign-off's SPEF of it (the folder that ``make
eco-parasitics`` writes, copied from the sign-off run, whose content is the same), in a copy of the
build folder, and were judged on the flow's own extraction read through SPEF as sign-off reads it
(``flow/extracted.tcl``). Neither was signed off; the final layout stays r43's.

.. list-table::
   :header-rows: 1

   * - round
     - change
     - in the session (setup, slow)
     - after routing (setup, total)
     - hold slow, fast
     - routing
   * - before
     - r43 on sign-off's SPEF
     - -2.727
     - -2.727, -195.6
     -
     -
   * - r43e1
     - repair of slew and capacitance (60 buffers), 5 clock buffers to sg13g2_buf_16, setup repair
       (167 cells resized), hold repair (29 buffers)
     - -1.219
     - -2.858, -52.6
     - +0.082, +0.037
     - 857 nets again, 0 markers, 19 antenna violations
   * - r43e2
     - as r43e1 with a wire estimate of about twice the platform's capacitance per micron (a wrong
       fit, see below): 169 buffers for slew and capacitance, the same 5 clock buffers, 169 cells
       resized; hold repair without the switched port B clocks (9 buffers); antenna repair after
       routing
     - -0.974
     - -2.984, -370.8
     - +0.192, +0.062
     - 906 nets again, 0 markers; 41 antenna violations, diodes, 2 left

Both rounds fixed what they were given in the session, and both came out worse after routing at
the worst path, from ``u_mbist.odd_pipe[2]`` to ``u_mbist.mismatch[7]``: a fanout buffer that the
slew repair added, an sg13g2_buf_1, drives 610 fF (r43e1) and 625 fF (r43e2) once extracted. The
larger wire estimate of r43e2, which took Metal5 above the extraction, did not change that, so the
cells that the change makes seem to get no wire estimate at all in a session that has read SPEF;
that has not been proved. That estimate came from a first version of the fit that lost every other
routed segment of each net and so read twice the capacitance per micron; the corrected fit is the
one above, and the doubled estimate is out of the flow again. In r43e1 the hold repair also put
delay cells on the read data of the egress port B, where with both corners loaded the switched
clocks read -0.44 ns of hold that sign-off, one corner at a time, does not see; they broke the
max_delay path into the memory test by 0.90 ns. r43e2 leaves those clocks out of hold repair.
The setup repair could not rebuffer the worst nets of the V slicer (``makeBufferedNet failed`` on
``u_xpic_v.y_pos[0]`` and the cells after it, hundreds of times).

Next
----

- Placement, the tree and global routing take the fitted capacitance per layer, above all Metal5's
  0.202 fF/um, so that they buffer the long nets for what they will carry. Trial r45 made that
  change together with the hold rule below, on r43's synthesis: placement -0.03 ns, after the tree
  -0.019 ns (442 hold buffers), global route -2.113 ns and -0.162 ns after repair there (131 hold
  buffers; r43: -0.346 ns and 281), overflow 0, 4.64 m. It has not been routed in detail, so
  whether the extraction then agrees is still to be seen.
- Hold repair in the tree and global-routing stages leaves the switched port B clocks out, as the
  ECO stage now does. Trial r44 ran the doubled wire estimate in every stage on r43's synthesis;
  its tree's hold repair (799 buffers, r43: 353) put eleven delay cells on paths from the read data
  of the egress port B into the memory test's compare, which left setup at -2.48 ns after the tree,
  and the flow's own gate stopped it after global routing (overflow 0, 4.68 m). The doubled estimate
  makes that run no guide to the wire estimate, but the hold finding stands.
- The route stage reads its timing through SPEF, one file a corner, as the ECO stage now does.
- The ECO stage needs a wire estimate for the nets that it makes before it can help.
- The two antenna nets, the 17 M1.e markers and the clock tree's slew are to be read in the
  layout.
