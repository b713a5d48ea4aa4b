r50: shared tie cells and the utilization miss
==============================================

Run r50 continues r49's database with a tie stage added after the ECO stage (flow of commit
``5001356``). r49's build folder was copied with its content stamps, so ``make finish`` ran only the
new stage and the finish. Then ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran, and after it
``signoff run signoff/octans_xpf.toml --release`` on the commit that holds the renewed figures.
Up to the ECO stage every figure is r49's.

Where the area is
-----------------

Utilization on r49 was 59.70% against 56 +-1%. The cells of the two final databases, sorted by what
put them there:

.. list-table::
   :header-rows: 1

   * - cells
     - r49 count
     - r49 um2
     - r50 count
     - r50 um2
   * - flip-flops (scan, after synthesis)
     - 6,510
     - 413,378
     - 6,510
     - 413,378
   * - logic from synthesis
     - 41,168
     - 367,213
     - 41,168
     - 367,213
   * - fanout buffers of repair
     - 5,786
     - 42,408
     - 5,786
     - 42,408
   * - wire, slew and timing buffers of repair and ECO
     - 2,149
     - 37,587
     - 2,149
     - 37,587
   * - clock tree
     - 1,933
     - 42,945
     - 1,933
     - 42,945
   * - hold delay cells
     - 464
     - 7,395
     - 464
     - 7,395
   * - tie cells
     - 3,747
     - 27,194
     - 706
     - 5,124
   * - port buffers and antenna diodes
     - 457
     - 2,843
     - 457
     - 2,843
   * - total
     - 62,214
     - 940,964
     - 59,173
     - 918,894

The floorplan stage ran ``repair_tie_fanout``, which gives every tied pin a tie cell of its own: the
reset pins of about 2,200 registers that have no reset, and the macros' bit masks and delay pins. These
3,747 cells were 2.9% of the cell area, and nothing needs them one to a pin.

The tie stage
-------------

``flow/ties.tcl`` takes the ECO stage's database, bins the pins of every tie net into 50 um squares,
deals each square's pins into as few groups of at most eight (the kit's fanout limit) as hold them,
keeps the tie cell nearest each group's centre, removes the rest with their nets, and routes the
joined nets again. Nets that drive a port keep their tie cell. As in the ECO stage, each corner is
then measured in a session of its own, and ``flow/ties_accept.tcl`` keeps the result only when the
router left no marker and no antenna and no figure is worse, a slack that stays met aside::

    ties: 3747 tie cells (27194 um2) before, 706 (5124 um2) after; 3041 removed, 668 nets joined, 2 driving a port kept
    [INFO DRT-0199]   Number of violations = 0.
    ties: 0 antenna violations before repair round 1

.. list-table::
   :header-rows: 1

   * - figure
     - ECO stage
     - shared ties
   * - setup WNS slow (ns)
     - 0.094
     - 0.096
   * - recovery and hold WNS slow (ns)
     - 0.190
     - 0.197
   * - hold WNS fast (ns)
     - 0.046
     - 0.046
   * - slew, capacitance pins over
     - 0, 0
     - 0, 0
   * - fanout pins over (flow session)
     - 9
     - 9
   * - clock pins over 0.20 ns slew
     - 0
     - 0
   * - router markers, antenna nets
     - 0, 0
     - 0, 0

The first trial used 30 um squares and left 937 tie cells (920,570 um2, 58.41%, setup +0.097 ns);
the larger square saved another 1,676 um2 with no figure worse. To see the acceptance fail once, it
was run on a copy of the reports with the slow setup WNS after the change set to -0.012 ns, and it
answered ``change rejected (worse: setup WNS slow (ns); 0 DRC markers, 0 antenna nets)``.

The nine fanout pins over the limit in the flow's own sessions were there on r49 already; sign-off
counts fanout without the constant scan enable and finds none over (worst 5 of 8).

Three attempts on utilization
-----------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - judged on
     - cell area (um2)
     - utilization
     - timing
     - verdict
   * - shared tie cells after routing
     - routed, sign-off
     - 918,894
     - 58.30%
     - setup +0.096 ns, hold +0.046 ns
     - kept
   * - downsizing by slack (``repair_timing -recover_power 100``) on the shared-tie database
     - routed, the flow's session on the extraction
     - 915,581
     - 58.09%
     - setup -0.007 ns slow; 263 wire buffers became delay cells
     - not kept
   * - area-oriented logic mapping (ABC ``map -a`` in place of the delay script)
     - placement, against r49's placement
     - 846,771 against 869,763
     - 53.72% against 55.18% at placement
     - setup -0.36 ns, TNS -2.36 ns after repair, against -0.04 and -0.24 ns
     - not kept

The second attempt ran in a scratch session on the database of the first trial (920,570 um2); it
was not routed. The third was synthesized and placed in a scratch build from the committed scripts
with the one ABC line changed: 43,509 cells and 659,618 um2 after synthesis, against 47,657 and
684,792. At placement it gives back 0.32 ns of the setup slack, while r49 lost about 0.6 ns more
between the tree and the routed database and closed only through the ECO stage at +0.094 ns, so it
was not taken further.

Utilization of 57% at 918,894 um2 needs a core of 2.649 mm2, which at 1.6:1 and the present margins
gives a die of about 2.72 mm2. The specification's goal on the die is at most 2.69 mm2, met by the
frozen outline at 2.686 mm2. The miss stays in ``signoff/pending`` at 58.30%.

Sign-off
--------

``make signoff`` gives SIGNOFF OPEN with 29 checks passed and ``mutants`` open, as on r49::

    PASS  slack        57 of 57 items passed, 454 s
    PASS  electrical   28 of 28 items passed, 447 s
    PASS  drc          3 of 3 items passed, 2677 s
    OPEN  mutants      1 of 2 items passed, 1365 s
    SIGNOFF OPEN octans_xpf (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - r49
     - r50
   * - setup, slow (ns)
     - +0.094
     - +0.096
   * - recovery, slow (ns)
     - +0.148
     - +0.142
   * - hold, slow, typical, fast (ns)
     - +0.190, +0.116, +0.046
     - +0.197, +0.118, +0.046
   * - workload power (mW)
     - 76.72
     - 76.71
   * - IR drop VDD, VSS (sign-off)
     - 0.47%, 0.44%
     - 0.47%, 0.44%
   * - IR drop at 1.25 times (own check)
     - 0.59%, 0.55%
     - 0.59%, 0.55%
   * - worst current density at 1.25 times
     - 34.0% (VSS Metal1)
     - 41.6% (VSS Metal1)
   * - wire length (um)
     - 3,829,820
     - 3,808,050
   * - utilization
     - 59.70%
     - 58.30%

Of the project's own checks, the scan shift through all eight chains of the final netlist, the
four-state simulation, ``make slip``, the supply taps and the grid check pass, and utilization fails.
The worst current density rose from 34.0% to 41.6% of the LEF limit at the same place (VSS Metal1 at
357.40, 465.25). Its cause was read afterwards in the two sign-off runs' ``ir/VSS.current.csv`` and
``ir/VSS.tcl`` and in both final databases. The piece is a resistor of sign-off's grid model inside
the 0.26 um VSS pin of ``hold21049`` (``sg13g2_dlygate4sd3_1``), and the grid check reads it at that
pin's width. Its current rose from 70.7 to 86.5 uA, and the other pin pieces on that rail rose by 22
to 50%. The powers that sign-off gave the cells in the window x 330 to 385 um, y 455 to 475 um (the
memory macro left out) moved by at most 3.3% each and by 0.03% in total. The cells themselves did
change: the tie stage removed eight ``sg13g2_tiehi`` cells of the deframer's buffer from the row
under this rail (x 346 to 384 um), and fill cells took their places. In the window x 340 to 390 um,
y 463 to 467 um the model has 102 Metal1 pieces on r49 and 86 on r50, and the missing ones sat at the
tie cells' pin stubs. This reads as the model counting each cell's supply pin shapes as paths beside
the rail, so that the same current now runs through fewer pieces and the narrowest of them carries
more. That reading comes from the current table alone, not from the model's source. The earlier
statement that the cells there are unchanged was wrong.

The first release run started beside ``make signoff`` and read the figures recorded for r49, so
``record`` failed on the cell area (918,894 against 940,964 um2, outside 2%). The release run was
repeated after the figures were renewed; its verdict is in the README and in ``runs/runs.rst``.

The ECO stage's hold list
-------------------------

r49's record left open whether the ECO stage's list of fast hold endpoints, which held exactly 100,
stops at 100. On r49's routed database with its fast extraction, ``find_timing_paths`` under 0.05 ns
returns 100 paths at path counts of 100, 1,000 and 100,000, and no register input or output with a
hold slack under 0.05 ns is missing from them. Under 0.15 ns it returns 687. The list is complete.

Rebuild
-------

Run r51 built commit ``ac9b2a3`` with ``make finish THREADS=8`` from a clean clone into an empty
build folder. The ECO stage's and the tie stage's tables came out the same as r49's and r50's, and
the final database holds the same 918,894 um2 of cells (58.30%). r51 was not signed off.

Not checked
-----------

The tie stage's nets were not timed, since tied pins carry no timing arc; its electrical figures
come from the flow's sessions and from sign-off. The downsizing and mapping attempts were not routed
or signed off.
