r65: the lost-symbol mend, laid out from an empty build folder
===============================================================

Run r65 builds main from an empty build folder to GDS with ``make finish`` (8 threads to the tree
and global route, 12 after) on the RTL of commit ``3ff7c83``: in lock, a polarization whose unique
word passes one pair off position 31 at two successive frames, while the other is seen there, gives
up the lock and slips the later polarization (design review row D-9), and the ``CMD`` bits, the
egress length entries and the read index lose their asynchronous clear (row D-10). Sign-off's count of
the synthesized netlist is 43,283 cells against 43,290 for r63. Every stage up to detailed
routing ran once. The ECO stage ran four times, each time after a flow change:

1. ``3ff7c83``: the clock fanout step made its ten buffer copies before it started the incremental
   global route, which routes only the nets whose connections change after it starts. Two copies'
   nets were left with neither guides nor wires, and the ECO stage stopped on EST-0005 when it
   estimated parasitics from the global route. ``43f4722`` starts the route first and makes the step
   fail on any net without wires; that check fails on the first routed fanout database of r65
   (``eco_clock_copy_net_6`` and ``_7``) and passes on the routed database.
2. ``43f4722``: the change took setup from -0.272 ns on 63 endpoints to -0.086 ns on one, fast hold
   from -0.007 ns to +0.019 ns and the clock pins over 0.18 ns from 9 to 0, and was turned down for
   one antenna net. The scan data pin ``SCD`` of ``u_deframe_v.u_buffer.rdata[0]`` sits 28 um from
   its driver on ``u_deframe_v.mem_rdata[1]``, whose other loads stand 260 um away, and a Metal2 run
   of about 258 um fed that pin alone (ratio 227 against 200). The diodes that three rounds placed
   beside the pin joined the net above it. ``6a6a222`` added a fourth round that may also insert
   jumpers.
3. ``6a6a222``: the same figures. The fourth round inserted another diode and no jumper, and the
   change was turned down again, now also for fanout pins over (8 to 9): the five diodes on
   ``u_deframe_v.mem_rdata[1]`` took its fanout to 9 in the flow's count, which counts diodes, while
   sign-off leaves them aside. ``6b30971`` leaves diodes out of the ECO stage's fanout count (each of
   the pins over then falls to 8 or fewer, so the count before the change is 0) and lets the fourth
   round route the nets still in violation afresh with their diodes in place.
4. ``6b30971``: the fresh route gave the same run (ratio 228) and the change was turned down for that
   antenna net alone. ``36d3378`` puts an ``sg13g2_buf_8``, whose input has 3.2 times the gate area of
   the flop's scan data pin, in front of each pin still in violation in the fourth round, and places
   diodes again in a fifth.

Stages
------

Figures up to global route are the flow's own two-corner sessions; from the detailed route on they
are the ECO stage's one-corner measures on its own extraction (``flow/eco_measure.tcl``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - TNS slow (ns)
     - hold WNS (ns)
     - notes
   * - placement
     - -0.12
     - -0.30
     -
     - 53,717 cells placed, 670 reset buffers
   * - clock tree, repaired
     - +0.018
     - 0
     - +0.043 slow, +0.042 fast
     - 264 hold delay cells (r62: 235); ``clk_core`` registers at a mean of 2.665 ns slow
   * - global route, repair rounds 1, 2, 3
     - -0.588, -0.047, -0.029
     - -4.348, -0.131, -0.036
     - +0.051 fast after round 3
     - overflow 0 in each
   * - global route, with diodes and fill
     - -0.040
     - -0.046
     - +0.081 slow, +0.051 fast
     -
   * - detailed route, extracted (one corner a session)
     - -0.272
     - -4.862
     - -0.007 fast
     - 0 DRC markers, 0 antenna violations after three rounds (37, 3, 0); 63 setup endpoints missed
   * - clock fanout step
     - -0.272
     - -4.869
     - +0.070 slow, -0.007 fast
     - four roots split into 14 buffers in parallel (10 copies), 18 nets routed again
