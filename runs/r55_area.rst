r55: clock gating and the area account
======================================

Before gating
-------------

The area account of r50 sorted the cells of the routed database by what put them there. This run
takes the account apart for the three items that clock gating changes (the hold multiplexers of the
enable registers, the buffers on their enable nets, and the clock tree), on the design as it stands
before gating. The section Clock gating and area recovery of the Octans-XPF architecture estimates
these items from release 1.0, and the figures below replace the estimates with measurements.

All figures come from commit ``56495a7``. Its synthesis was built into a build folder of its own,
then placed with ``make place FLOW_THREADS=4`` (the r55 base placement) and given its clock tree with
``make cts TREE_THREADS=4 BACKEND_THREADS=4`` (the r55 base tree). Both stages ended with status 0.
The placement repeats r49's figures at that stage::

    worst slack max -0.04
    tns max -0.24

and the tree stage ends with::

    slow setup: worst 0.032 ns, total 0.000 ns
    fast hold: worst 0.038 ns, total 0.000 ns
    cts: 117 hold delay cells

Three new scripts make the tables. ``scripts/enable_groups.tcl`` runs a checkout's synthesis script up
to its ``dfflibmap``, writes the flattened registers with their Yosys cell types, and then maps the
design twice, once as the flow does and once with every enable held active.
``scripts/area_account.tcl`` writes the cells and nets of a placed database, with each net's
capacitance from the placement estimate at the slow corner. ``scripts/area_account.py`` reads both
and prints the tables::

    FLOW_BUILD=<scratch> FLOW_RTL="<files of design.json>" yosys -q -c scripts/enable_groups.tcl
    python3 scripts/area_account.py enables <scratch>/account <build>/1_synth.v runs/r55_enable_groups.csv
    ACCOUNT_STAGE=4_place.odb ACCOUNT_DUMP=place.tsv openroad -no_init -exit -threads 2 scripts/area_account.tcl
    python3 scripts/area_account.py buffers place.tsv <build>/1_synth.v
    ACCOUNT_STAGE=5_cts.odb ACCOUNT_DUMP=tree.tsv openroad -no_init -exit -threads 2 scripts/area_account.tcl
    python3 scripts/area_account.py tree tree.tsv

The synthesis scripts were run from a checkout of ``56495a7``, because the synthesis script on the
main line now holds the gating and its first part would include it.

Enable registers
~~~~~~~~~~~~~~~~

The first mapping in the scratch folder reproduces the flow's synthesis of ``56495a7``. It maps to
1,721,732.9 um\ :sup:`2`, and the flow's report, which adds one ``sg13g2_tiehi`` and one
``sg13g2_tielo`` of 7.258 um\ :sup:`2` each, reads::

    Chip area for module '\octans_xpf': 1721747.450800

A group is every register that shares a clock net and an enable net before ``dfflibmap``. The
synthesis has 2,788 such registers in 209 groups, after 66 registers that the flattened design no
longer uses are left out. With every enable held active the design maps to 1,678,349.5 um\ :sup:`2`,
so the hold multiplexers cost 43,383.5 um\ :sup:`2`, or 15.56 um\ :sup:`2` per register. In the
second mapping the enable nets are marked to be kept, so the logic that makes them stays, as it will
when it drives the gates.

A group's multiplexer area is its registers times the figure of its unit, which is the difference of
the unit's two mappings divided by its enable registers. ABC maps the two cancellers, one module,
147 um\ :sup:`2` apart with their enables unchanged, which is close to the 202 um\ :sup:`2` that the
13 enable registers of each are expected to pay. A unit whose difference is under 0.2% of its area
therefore takes the figure of the whole design. The units' figures add up to 43,687 um\ :sup:`2`,
0.7% above the difference of the flattened design. The full list of groups is in
``runs/r55_enable_groups.csv``.

.. list-table:: Enable registers by unit, synthesis of commit 56495a7
   :header-rows: 1

   * - unit
     - clocks
     - groups
     - registers
     - um2 per register
     - multiplexers (um2)
   * - ``u_reasm``
     - clk_core
     - 60
     - 935
     - 15.8
     - 14,763
   * - ``u_egress``
     - clk_core, clk_egr
     - 31
     - 443
     - 16.2
     - 7,186
   * - ``u_regs``
     - clk_axi, clk_core
     - 36
     - 425
     - 18.6
     - 7,922
   * - ``u_deframe_h``
     - clk_core
     - 30
     - 347
     - 14.2
     - 4,920
   * - ``u_deframe_v``
     - clk_core
     - 30
     - 347
     - 14.2
     - 4,920
   * - ``u_sync``
     - clk_core
     - 10
     - 160
     - 9.7
     - 1,545
   * - ``u_input``
     - clk_core
     - 3
     - 84
     - 20.6
     - 1,731
   * - ``u_mbist``
     - clk_core
     - 7
     - 21
     - 14.1
     - 296
   * - ``u_xpic_h``
     - clk_core
     - 1
     - 13
     - 15.6 (design)
     - 202
   * - ``u_xpic_v``
     - clk_core
     - 1
     - 13
     - 15.6 (design)
     - 202
   * - total
     -
     - 209
     - 2,788
     - 15.7
     - 43,687

.. list-table:: Enable groups by size, synthesis of commit 56495a7
   :header-rows: 1

   * - registers in the group
     - groups
     - registers
     - multiplexers (um2)
   * - 1
     - 34
     - 34
     - 509
   * - 2 to 3
     - 20
     - 50
     - 711
   * - 4 to 7
     - 17
     - 82
     - 1,348
   * - 8 to 15
     - 70
     - 654
     - 10,187
   * - 16 to 31
     - 47
     - 1,025
     - 16,673
   * - 32 to 63
     - 17
     - 599
     - 9,558
   * - 64 or more
     - 4
     - 344
     - 4,699
   * - total
     - 209
     - 2,788
     - 43,687

Of the registers, 1,584 are ``$_DFFE_PN0P_``, 1,116 ``$_DFFE_PP_`` and 88 ``$_SDFFE_``, all enables
active high. The 88 ``$_SDFFE_`` registers are the 12 groups of configuration registers in
``u_regs`` on the clock ``u_regs.config_clock``, which the RTL's own gate ``u_config_gate`` makes
from ``clk_axi``. They pay 1,640 um\ :sup:`2` of multiplexers behind that gate. Groups of one
register pay 509 um\ :sup:`2`, and groups of at least two 43,176 um\ :sup:`2`. Only 14 groups have
an enable net with a name from the RTL, so the others are named by their registers. The largest
groups are:

.. list-table:: Largest enable groups, synthesis of commit 56495a7
   :header-rows: 1

   * - unit
     - clock
     - enable
     - group
     - registers
     - multiplexers (um2)
   * - ``u_sync``
     - clk_core
     -
     - u_corr_h.history_i, u_corr_h.history_q and 2 more
     - 124
     - 1,198
   * - ``u_reasm``
     - clk_core
     - ``u_reasm.u_side_h.transfer``
     - u_side_h.event_data, u_side_h.event_seq and 1 more
     - 78
     - 1,232
   * - ``u_reasm``
     - clk_core
     - ``u_reasm.u_side_v.transfer``
     - u_side_v.event_data, u_side_v.event_seq and 1 more
     - 78
     - 1,232
   * - ``u_egress``
     - clk_core
     - ``wr_valid``
     - a_din
     - 64
     - 1,038
   * - ``u_input``
     - clk_core
     - ``u_input.pair_ready``
     - pair_h_i, pair_h_q and 6 more
     - 44
     - 907
   * - ``u_regs``
     - clk_axi
     -
     - read_local_data, read_index and 2 more
     - 44
     - 820
   * - ``u_egress``
     - clk_egr
     - ``u_egress.in_valid``
     - skid_data, skid_flags and 1 more
     - 37
     - 600
   * - ``u_deframe_h``
     - clk_core
     -
     - pack_acc, pack_fill
     - 36
     - 510
   * - ``u_deframe_v``
     - clk_core
     -
     - pack_acc, pack_fill
     - 36
     - 510
   * - ``u_egress``
     - clk_egr
     - ``u_egress.output_load``
     - egr_data, egr_eof and 3 more
     - 36
     - 584

Fanout buffers
~~~~~~~~~~~~~~

The r55 base placement holds 7,226 buffers and inverters that are not in the synthesized netlist. Each
one belongs to the tree of the first cell above it that synthesis made, or of the port. A tree
counts as a reset tree when at least half of its loads are ``RESET_B`` pins, and as a register
enable tree when at least half of its loads feed the D pin of an enable register within three cells,
one of which takes that register's output (the hold multiplexer after ABC).

.. list-table:: Buffers and inverters added after synthesis, r55 base placement
   :header-rows: 1

   * - tree drives
     - trees
     - buffers
     - um2
     - loads
   * - other logic
     - 1,633
     - 4,812
     - 45,188
     - 25,249
   * - scan enable
     - 1
     - 1,157
     - 8,430
     - 6,507
   * - rst_core_n, release registers
     - 12
     - 681
     - 5,075
     - 3,813
   * - register enables
     - 64
     - 356
     - 2,702
     - 2,102
   * - input ports
     - 113
     - 122
     - 1,034
     - 201
   * - rst_egr_n, synchronizer
     - 1
     - 62
     - 450
     - 352
   * - rst_axi_n, synchronizer
     - 1
     - 28
     - 203
     - 147
   * - rst_core_n, port
     - 1
     - 6
     - 44
     - 33
   * - rst_axi_n, port
     - 1
     - 1
     - 7
     - 6
   * - rst_egr_n, port
     - 1
     - 1
     - 7
     - 6
   * - total
     - 1,828
     - 7,226
     - 63,139
     - 38,416

The scan enable alone takes 1,157 buffers (8,430 um\ :sup:`2`) to its 6,507 loads, and the release
trees of ``rst_core_n`` take 681 (5,075 um\ :sup:`2`). Enable trees hold only 356 buffers
(2,702 um\ :sup:`2`) in 64 trees, far fewer than the architecture's estimate, which had every enable
net of 32 or 64 loads buffered. Why so few enable nets stand over the fanout limit after ABC's
mapping was not examined. Other logic is every tree of data and control nets, the output port
buffers among them. The tree stage adds the clock tree to these classes and 32 buffers to the
others.

Clock tree
~~~~~~~~~~

The cells of each clock network are counted from the port through every cell with an output, the
RTL's clock gates, OR gates and multiplexers included. Dummy loads are the inverters and buffers
that the tree builder hangs on a net to balance it, with their outputs left open. The 34 cells
behind the two port B switches carry both ``clk_core`` and ``clk_egr`` and are counted under
``clk_core``.

.. list-table:: Clock networks, r55 base tree
   :header-rows: 1

   * - clock
     - cells
     - dummy loads
     - um2
     - register and macro pins
     - cells also on another clock
   * - clk_core
     - 1,304
     - 428
     - 36,747
     - 5,943
     - 34
   * - clk_axi
     - 95
     - 17
     - 3,473
     - 239
     - 0
   * - clk_egr
     - 98
     - 35
     - 3,237
     - 356
     - 0

In all, the r55 base tree has 1,977 cells and 43,457 um\ :sup:`2`, with 480 dummy loads. Release
1.0 had 1,933 cells (42,945 um\ :sup:`2`) on its routed database. The levels count cells from the
port, so the delay branches of ``flow/cts.tcl`` and the macro branch deepen ``clk_core``.

.. list-table:: Clock network cells by level from the port, r55 base tree
   :header-rows: 1

   * - clock
     - level
     - cells
     - cells by size
     - um2
   * - clk_core
     - 1
     - 5
     - 2 buf_16, 1 buf_2, 2 buf_8
     - 147
   * - clk_core
     - 2
     - 5
     - 2 buf_16, 3 buf_2
     - 118
   * - clk_core
     - 3
     - 8
     - 1 buf_16, 2 buf_2, 3 buf_8, 2 slgcp_1
     - 196
   * - clk_core
     - 4
     - 10
     - 1 buf_16, 2 buf_2, 5 buf_8, 2 or2_1
     - 200
   * - clk_core
     - 5
     - 19
     - 1 buf_16, 2 buf_2, 12 buf_4, 2 buf_8, 2 mux2_1
     - 321
   * - clk_core
     - 6
     - 9
     - 1 buf_16, 2 buf_2, 2 buf_4, 2 buf_8, 2 dlygate4sd3_1
     - 172
   * - clk_core
     - 7
     - 9
     - 2 buf_16, 1 buf_2, 6 buf_8
     - 241
   * - clk_core
     - 8
     - 12
     - 2 buf_16, 8 buf_8, 2 slgcp_1
     - 341
   * - clk_core
     - 9
     - 24
     - 4 buf_16, 20 buf_8
     - 653
   * - clk_core
     - 10
     - 22
     - 2 buf_16, 20 buf_8
     - 562
   * - clk_core
     - 11
     - 22
     - 20 buf_8, 2 slgcp_1
     - 533
   * - clk_core
     - 12
     - 42
     - 2 buf_16, 40 buf_8
     - 1,034
   * - clk_core
     - 13
     - 84
     - 84 buf_8
     - 1,981
   * - clk_core
     - 14
     - 223
     - 220 buf_8, 1 inv_1, 2 inv_2
     - 5,209
   * - clk_core
     - 15
     - 868
     - 64 buf_16, 758 buf_8, 6 inv_1, 27 inv_2, 13 inv_4
     - 21,152
   * - clk_core
     - 16
     - 370
     - 60 buf_8, 115 inv_1, 77 inv_2, 118 inv_4
     - 3,885
   * - clk_axi
     - 1
     - 1
     - 1 buf_2
     - 9
   * - clk_axi
     - 2
     - 1
     - 1 buf_2
     - 9
   * - clk_axi
     - 3
     - 1
     - 1 buf_2
     - 9
   * - clk_axi
     - 4
     - 1
     - 1 buf_2
     - 9
   * - clk_axi
     - 5
     - 1
     - 1 dlygate4sd3_1
     - 16
   * - clk_axi
     - 6
     - 2
     - 2 buf_16
     - 91
   * - clk_axi
     - 7
     - 2
     - 2 buf_16
     - 91
   * - clk_axi
     - 8
     - 2
     - 1 buf_16, 1 slgcp_1
     - 76
   * - clk_axi
     - 9
     - 2
     - 2 buf_16
     - 91
   * - clk_axi
     - 10
     - 6
     - 6 buf_8
     - 142
   * - clk_axi
     - 11
     - 12
     - 12 buf_8
     - 283
   * - clk_axi
     - 12
     - 32
     - 16 buf_16, 16 buf_8
     - 1,103
   * - clk_axi
     - 13
     - 40
     - 32 buf_16, 8 inv_1
     - 1,495
   * - clk_axi
     - 14
     - 9
     - 9 inv_1
     - 49
   * - clk_egr
     - 1
     - 2
     - 1 buf_16, 1 dlygate4sd3_1
     - 62
   * - clk_egr
     - 2
     - 3
     - 3 buf_16
     - 136
   * - clk_egr
     - 3
     - 3
     - 1 buf_16, 1 buf_2, 1 slgcp_1
     - 85
   * - clk_egr
     - 4
     - 2
     - 1 buf_16, 1 slgcp_1
     - 76
   * - clk_egr
     - 5
     - 1
     - 1 buf_16
     - 45
   * - clk_egr
     - 6
     - 1
     - 1 buf_16
     - 45
   * - clk_egr
     - 7
     - 1
     - 1 buf_16
     - 45
   * - clk_egr
     - 8
     - 1
     - 1 buf_16
     - 45
   * - clk_egr
     - 9
     - 2
     - 2 buf_8
     - 47
   * - clk_egr
     - 10
     - 4
     - 4 buf_8
     - 94
   * - clk_egr
     - 11
     - 8
     - 8 buf_8
     - 189
   * - clk_egr
     - 12
     - 16
     - 16 buf_16
     - 726
   * - clk_egr
     - 13
     - 60
     - 57 buf_8, 1 inv_1, 1 inv_2, 1 inv_4
     - 1,368
   * - clk_egr
     - 14
     - 29
     - 3 buf_8, 13 inv_1, 3 inv_2, 10 inv_4
     - 272

Leaf cells are those that drive register or macro clock pins. The capacitance is that of the net
each drives, from the placement estimate at the slow corner. The clocks are propagated first,
because the estimate leaves out the wire of an ideal clock net. All but 14 leaves are
``sg13g2_buf_8`` or ``sg13g2_buf_16``, on nets of about 40 fF and six loads on average.

.. list-table:: Leaf cells and their loads, r55 base tree
   :header-rows: 1

   * - clock
     - cell with register or macro loads
     - cells
     - loads
     - loads min / mean / max
     - net fF min / mean / max
   * - clk_core
     - buf_16
     - 64
     - 336
     - 5 / 5.2 / 6
     - 26.2 / 37.0 / 59.8
   * - clk_core
     - buf_4
     - 14
     - 28
     - 1 / 2.0 / 3
     - 9.3 / 15.3 / 39.1
   * - clk_core
     - buf_8
     - 867
     - 5,579
     - 1 / 6.4 / 8
     - 18.7 / 40.0 / 171.9
   * - clk_axi
     - buf_16
     - 48
     - 239
     - 4 / 5.0 / 6
     - 21.3 / 36.2 / 82.4
   * - clk_egr
     - buf_16
     - 4
     - 6
     - 1 / 1.5 / 2
     - 49.4 / 71.0 / 90.4
   * - clk_egr
     - buf_8
     - 54
     - 350
     - 2 / 6.5 / 8
     - 19.5 / 35.1 / 43.7

Not checked
~~~~~~~~~~~

The multiplexer area of a group is an estimate from its unit's mean. No group was mapped alone. The
per-unit figures carry ABC's spread of about 0.1% of a unit's area. The classification of buffer
trees goes by the majority of their loads, so a tree whose loads are mixed is counted whole in one
class. Enable detection looks at most three cells deep and may miss an enable that ABC spread
further. Net capacitances are estimates from placement, not extraction, and the tree was not routed.

After gating
------------

Run r55 builds the gated design from an empty build folder (``make finish THREADS=8`` on the flow of
commit ``9721f98`` with the pin-access fix of the global-route stage). Synthesis gates 2,511
registers with 135 new gates and takes 34,125 um\ :sup:`2` off the synthesized area. The cells of
each database, sorted by ``scripts/area_by_kind.tcl`` (``AREA_DB=<database> openroad -no_init -exit
scripts/area_by_kind.tcl``), in um\ :sup:`2`:

.. list-table::
   :header-rows: 1

   * - kind
     - base tree (``56495a7``)
     - r55 tree
     - r56 tree
     - r55 detailed route
   * - flip-flops
     - 413,255
     - 413,259
     - 413,257
     - 413,438
   * - clock gates
     - 278
     - 4,442
     - 4,442
     - 4,442
   * - logic and placement buffers
     - 408,316
     - 365,689
     - 365,700
     - 366,453
   * - repair buffers
     - 21,263
     - 20,829
     - 20,791
     - 36,061
   * - clock tree
     - 43,125
     - 73,922
     - 45,821
     - 74,096
   * - hold delay cells
     - 1,911
     - 13,766
     - 23,979
     - 28,283
   * - tie cells
     - 27,194
     - 27,194
     - 27,194
     - 27,194
   * - antenna diodes
     -
     -
     -
     - 800
   * - total
     - 915,341
     - 919,101
     - 901,183
     - 950,767
   * - utilization
     - 58.07%
     - 58.31%
     - 57.17%
     - 60.32%

Gating returned 42,627 um\ :sup:`2` of logic, as the account above expected. The clock tree and the hold
repair took more than that back. The tree builder gave each of the 140 gated nets a tree of its own
from an ``sg13g2_buf_16`` root and balanced their insertion delay against the free registers with
160 delay buffers of the same size: 633 trunk ``sg13g2_buf_16`` against 147 before, and 30,797
um\ :sup:`2` more tree. The gated registers of ``clk_core`` then arrived at 3.18 to 3.63 ns at the slow
corner against 3.21 to 3.48 ns for the free ones, but those of ``clk_egr`` at 1.44 to 1.61 ns against
2.17 to 2.35 ns, 0.8 ns early. The cause of that gap was not traced; the tree stage's delay at the
``clk_egr`` root (0.53 ns, for the port B switch) may reach only the free registers. Hold repair added 843 delay cells in the
tree stage (117 before) and 889 more on the global routes, many on scan data inputs between gated
and free registers.

Run r56 (tree stage only, on the same placement) built each gated group of up to 64 registers by
hand, a buffer beside the gate and a leaf buffer for every cluster of up to eight registers, and gave
the tree builder only the other 17 nets of the clock network. The tree came to 45,821 um\ :sup:`2`,
about the size of the tree without gates, but the builder then balanced nothing across the gates:
the gated registers of ``clk_core`` arrived at 2.30 to 4.12 ns (the free ones at 2.71 to 2.98 ns),
with the large canceller groups late and the hand-built groups early, and hold repair added 1,469
delay cells.

Run r57 (tree stage only, on the same placement, with r55's tree stage but ``-root_buf
sg13g2_buf_8`` in place of ``sg13g2_buf_16``) kept the builder's balancing and took the tree to
56,687 um\ :sup:`2` (r55: 73,922), with 991 hold delay cells (16,183 um\ :sup:`2`) and ``clk_core``'s
registers at a mean of 3.42 ns: 904,250 um\ :sup:`2` of cells, 57.38%, after the tree. Its global-route
stage (``make grt THREADS=8``, two repair rounds, overflow 0) ended at 937,470 um\ :sup:`2`, 59.48%
(r55: 950,463 um\ :sup:`2`, 60.30%), with the tree at 56,840 um\ :sup:`2`, hold delay cells at 32,095
um\ :sup:`2` (r55: 28,283) and setup at -0.042 ns, fast hold at -0.021 ns. Neither r56 nor r57 was
routed in detail, and none of the three trees meets the targets of the plan. The area that gating
returns is only kept with a tree that balances the gated groups without trunks of their own and
without leaving the gated ``clk_egr`` registers early.
