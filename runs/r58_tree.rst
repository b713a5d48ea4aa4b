r58 to r61: a clock tree for the gated design
=============================================

r55 gated 2,511 enable registers behind 135 clock gates and returned 42,627 um\ :sup:`2` of logic,
but its tree grew from 43,125 to 74,096 um\ :sup:`2` and hold repair from 1,911 to 28,283
um\ :sup:`2` (``runs/r55_area.rst``). This record finds the two causes and the tree stage that
removes them.

Where r55's tree and hold cells went
------------------------------------

On r55's tree database every clock gate's net had a tree of its own below the buffer that the tree
stage put after the gate: 616 ``sg13g2_buf_16`` and 440 ``sg13g2_buf_8`` over 3,509 gated clock
pins, 40,380 um\ :sup:`2`. A gate with four registers had three ``sg13g2_buf_16``, one with eight a
``sg13g2_buf_4`` and three ``sg13g2_buf_16``. The tree builder uses its root buffer on the top levels
of every tree, and with 100 um between buffers a gated group spread over its unit had three to nine
of them. Each level made the gated registers later, and the builder's latency balancing then put 130
delay buffers (of the root's size) ahead of the rest of ``clk_core``, which took the mean register
insertion delay to 3.40 ns.

Of the 843 hold cells that the tree stage added on r55, 526 stood on scan inputs (``SCD``), 66 on
data inputs and the rest ahead of buffers and macro pins. The chains were stitched in placement order,
so a chain passed between a gated branch and a free one at almost every flop, and two neighbours on
different branches differ by the unshared part of their tree paths.

Tree trials
-----------

``scripts/tree_trial.tcl`` runs the tree stage of ``63b2d31`` up to the tree builder on a placement,
runs the builder with the arguments given, and measures the tree before any balancing of the macros,
``clk_axi`` or the port B switch and before any repair. The hold counts are endpoints with negative
hold slack at the fast corner with the scan enable free, so they include ``clk_axi`` against
``clk_core`` paths that the later balancing closes; they compare trials, not stages. Every trial ran
on 3 threads. Common arguments: ``-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}``, clusters of
8, ``-apply_ndr none``, ``-repair_clock_nets``.

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - arguments beyond the common ones
     - tree um\ :sup:`2`
     - ``clk_core`` slow, ns (min, mean, max)
     - fast hold endpoints (on ``SCD``)
   * - A
     - r55
     - root ``buf_16``, 100 um, 50 um clusters, dummy loads (r55's tree)
     - 73,177
     - 2.97, 3.18, 3.39
     - 569 (129)
   * - B
     - r55
     - A with root ``buf_8``
     - 55,934
     - 2.92, 3.20, 3.48
     - 696 (216)
   * - C
     - r55
     - B with ``-tree_buf sg13g2_buf_4``
     - 51,618
     - 3.81, 4.21, 4.44
     - 1,137 (508)
   * - D
     - r55
     - B without dummy loads
     - 50,576
     - 2.92, 3.20, 3.56
     - 727 (222)
   * - E
     - r55
     - B with 200 um between buffers
     - 52,286
     - 2.47, 2.74, 2.94
     - 389 (80)
   * - F
     - r55
     - E with 100 um clusters
     - 42,836
     - 2.48, 2.75, 2.99
     - 375 (66)
   * - G
     - r55
     - D with 300 um
     - 43,948
     - 2.29, 2.59, 2.75
     - 321 (43)
   * - H
     - r55
     - D with 200 um and 80 um clusters
     - 40,953
     - 2.48, 2.72, 2.87
     - 342 (43)
   * - I
     - r55
     - D with 300 um and 80 um clusters
     - 39,514
     - 2.27, 2.54, 2.77
     - 294 (34)
   * - J
     - r55
     - D with 400 um and 80 um clusters
     - 39,703
     - 2.14, 2.54, 2.83
     - 552 (261)
   * - K
     - r55
     - D with 600 um and 80 um clusters
     - 38,877
     - 2.27, 2.55, 2.75
     - 346 (57)
   * - L
     - r55
     - D with 400 um and 120 um clusters
     - 38,948
     - 2.16, 2.54, 2.83
     - 522 (235)
   * - M
     - r55
     - I with ``-sink_clustering_buffer sg13g2_buf_4``
     - 34,869
     - 2.35, 2.74, 3.05
     - 472 (154)
   * - N
     - r55
     - I without the buffer after each gate
     - 37,055
     - 2.08, 2.41, 2.67
     - 332 (74)
   * - O
     - r55
     - M without the buffer after each gate
     - 32,529
     - 2.14, 2.62, 3.02
     - 542 (228)
   * - P
     - r55
     - D with 300 um and 60 um clusters
     - 42,227
     - 2.29, 2.54, 2.86
     - 298 (41)
   * - I2
     - r58
     - as I
     - 39,726
     - 2.47, 2.81, 3.05
     - 352 (18)
   * - N2
     - r58
     - as N
     - 36,537
     - 2.08, 2.43, 2.73
     - 256 (10)
   * - Q2
     - r58
     - N2 with 60 um clusters
     - 39,320
     - 2.10, 2.49, 2.82
     - 284 (9)
   * - R2
     - r58
     - N2 with 250 um
     - 37,763
     - 2.09, 2.53, 2.75
     - 305 (12)

From E on, every trial kept the worst register clock-pin slew at the slow corner under 0.21 ns (0.18
ns on the r58 placement), and from M on no gate drove more than four clock pins: without the buffer
after the gate, the tree builder's root buffer of each gated net stands beside the gate (59 um away
at most in N2) and is the gate's only load. The distance between buffers set the depth of every
trunk, and so both the insertion delay and the number of trunk buffers; leaf buffers of
``sg13g2_buf_4`` (M, O) saved area but lengthened the tree and doubled the hold endpoints. N2 was
taken: 300 um, clusters of 80 um, no dummy loads, root ``sg13g2_buf_8``, no buffer after the gates.

Scan chains by gate
-------------------

r58 stitches the chains with the flops behind one clock gate following each other, at the place of
their mean in the serpentine (``flow/scan_stitch.tcl``). The trials on r58's placement show the
effect: hold endpoints on scan inputs fell from 34 to 74 on r55's placement to 9 to 18.

Tree stages
-----------

Each stage below ran ``flow/cts.tcl`` on r58's placement (``make place`` at 8 threads on the flow of
this change) on 8 threads, except r59 on 7. Figures are the stage's own log and
``scripts/area_by_kind.tcl`` on its database.

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - tree um\ :sup:`2`
     - hold cells
     - ``clk_core`` mean, slow
     - result
   * - r55
     - (r55's tree, r55's chains)
     - 73,922
     - 843
     - 3.40 ns
     - cell area 919,101 um\ :sup:`2` after the tree
   * - r58
     - N2's tree, chains by gate
     - not written
     - 298
     - 2.63 ns
     - the stage stopped after repair (STA-0341): its script was edited while it ran, and the
       database was not written
   * - r59
     - r58, and the port B gates' ``clk_egr`` input on a buffer of its own, taken off before the
       tree
     - 36,457
     - 223
     - 2.59 ns
     - 869,753 um\ :sup:`2`; taken off before the tree, the gate hid the read registers from the
       tree builder, and 32 of them hung on the switch unbuffered, behind a delay cell (1.5 ns
       clock-pin slew at the slow corner)
   * - r60
     - r59 with the gate taken off after the tree, and the first delay cell of a branch of more
       than four pins a buffer
     - (not measured)
     - 233
     - 2.62 ns
     - the high half's read registers 0.49 ns before the egress registers: the low half moved
       the egress registers after the high half had been balanced
   * - r61
     - r60 with the egress registers set once for both halves, and delay cells only where more
       than 1 ns is missing
     - 37,344
     - 235
     - 2.62 ns
     - 870,819 um\ :sup:`2`; taken

r61 at the slow corner before routing: egress registers 1.923 ns, read registers 1.897 and 1.883 ns
behind B_CLK at 1.028 and 1.008 ns, core registers 2.633 ns; ``clk_egr``'s gated registers at 1.75
to 1.90 ns (mean 1.81), its free ones at 1.82 to 1.97 ns (mean 1.95), where r55 left the gated
egress outputs 0.6 ns early; the worst register clock-pin slew 0.178 ns.

r59's tree database went on through global route (``flow/grt.tcl`` on 7 threads): one repair round,
overflow 0, setup -0.150 ns at the slow corner and hold -0.053 ns at the fast one on the estimate
with diodes and fill, and 887,877 um\ :sup:`2` of cells (r55: 950,767 after routing), of which the tree is 36,653 and the hold cells 7,267 (445).
