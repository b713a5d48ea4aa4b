r52: the flow with full global routes, and two faults of the ECO stage
======================================================================

Run r52 builds the RTL of r47 from an empty build folder to GDS (``make finish THREADS=8``, 8 threads
to the tree and global route, 12 after) on the flow of commit ``e30f64d``, whose global-route repair
rounds each end with a full global route of every net (``runs/r52_correlation.rst``). Its ECO stage
rejected its change twice, for two faults of the stage, which were fixed in commit ``6d9ed1e``; the
stages from the ECO on then ran again in the same build folder, and ``make signoff THREADS=8`` ran
on the result. Up to the clock tree every figure is r49's.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - TNS slow (ns)
     - hold WNS (ns)
     - notes
   * - clock tree, repaired
     - +0.032
     - 0
     - as r49
     - as r49
   * - global route, before repair
     - -4.509
     - -275.959
     - -0.656 slow, -1.089 fast
     - overflow 0 (r49: the same)
   * - global route, repair round 2
     - -0.018
     - -0.025
     - +0.030 slow, +0.031 fast
     - overflow 0 after each round's full route (r49: +0.001)
   * - detailed route, extracted
     - -0.082
     - -0.150
     - +0.010 fast (one-corner session)
     - 0 markers; 2 register clock pins over 0.20 ns slow
   * - ECO stage, flow ``e30f64d``
     - -0.082
     - -0.150
     - +0.010 fast
     - change rejected (EST-0104), routed database kept
   * - ECO stage, resizes after the buffers
     - +0.037
     - 0
     - +0.009 fast
     - change rejected (fast hold worse), routed database kept
   * - ECO stage, flow ``6d9ed1e``
     - +0.037
     - 0
     - +0.051 fast, +0.150 slow
     - accepted: 7 drivers resized, 1 buffer on a driver, 2 clock-pin buffers, 32 hold delay cells,
       5 scan input delay cells; 0 markers, 0 antennas
   * - tie stage
     - +0.036
     - 0
     - +0.046 fast, +0.146 slow
     - accepted: 3,747 tie cells to 706 (27,194 to 5,124 um2)

The two faults of the ECO stage
-------------------------------

The first run of the stage stopped in its change::

    eco drivers: u_reasm.g2019_ sg13g2_nand2_1 -> sg13g2_nand2_2 (1.43 ns, net 540 um)
    eco drivers: u_reasm.g2013_ sg13g2_nand2_1 -> sg13g2_nand2_2 (1.59 ns, net 605 um)
    [ERROR EST-0104] inconsistent parasitics state
    eco: change rejected (EST-0104), routed database kept

The third driver on the list, ``u_xpic_h.g8607_`` (an ``sg13g2_nor2_2``, the largest nor2 of the
kit), was to get an ``sg13g2_buf_8`` beside it, and ``insert_buffer`` stopped. Three sessions on
r52's routed database, each reading the route stage's SPEF per corner as the stage does, separated the
cause: the buffer went in on a fresh session; after the two ``replace_cell`` calls it stopped with
EST-0104, in either of ``insert_buffer``'s forms (after the driver, or before a list of load pins);
made before the two resizes it went in, and so did a second one after ``repair_timing``. On r49 the
one buffer of the stage happened to come before the resizes. The stage now collects the resizes,
makes every buffer first and the resizes after them.

The second run made its change and the table rejected it on one figure::

    hold WNS fast (ns)                    0.010        0.009
    change rejected (worse: hold WNS fast (ns); 0 DRC markers, 0 antenna nets), routed database kept

The only endpoint under the 0.05 ns margin after the change was ``u_egress.a_din[58]`` at its scan
data pin (+0.0088 ns). Its clock pin was one of the two over 0.20 ns (0.202 ns) and got a buffer of
its own in the same change, which delays its capture clock, and its data pins lose that much hold
slack. The list of hold endpoints comes from the fast corner's session before the change, where that
pin was over the margin and so not listed. The stage now lists the data and scan data pins of every
register that it gives a clock-pin buffer as short by 0.10 ns, the fast delay of
``sg13g2_dlygate4sd1_1``, and that cell goes in where the pin's setup slack covers its slow delay
with 0.15 ns to spare, as for the other hold endpoints. The third run's table::

    figure                               before        after
    setup WNS slow (ns)                  -0.082        0.037
    setup TNS slow (ns)                  -0.150        0.000
    setup endpoints missed                    2            0
    recovery/hold WNS slow (ns)           0.150        0.150
    slew pins over                            1            1
    capacitance pins over                     0            0
    fanout pins over                         10           10
    clock pins over 0.20 ns slew              2            0
    hold WNS fast (ns)                    0.010        0.051
    hold TNS fast (ns)                    0.000        0.000
    hold endpoints missed                     0            0
    DRC markers                               -            0
    antenna nets                              -            0
    change accepted

Sign-off
--------

``make signoff THREADS=8`` on this database (flow of commit ``6d9ed1e``)::

    FAIL  electrical   19 of 28 items passed, 502 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_reasm.u_bank_v3.u_macro/A_ADDR[0] 0.7829 ns (at most 0.5952)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_reasm.u_bank_v3.u_macro/A_ADDR[0] 0.5468 ns (at most 0.476)
            fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_reasm.u_bank_v3.u_macro/A_ADDR[0] 0.4091 ns (at most 0.38)
    OPEN  mutants      1 of 2 items passed, 1632 s
    SIGNOFF FAIL octans_xpf (not signed off): 29 passed; failed: electrical; open: mutants; not applicable: frozen, rebuilt, levels

The slew misses repeat in ``bist`` and ``shift``. Setup slack +0.036 ns and hold +0.046 ns at their
worst, 76.56 mW, 918,020 um2 of cells; DRC, LVS, antennas, IR drop and every timing check pass.
Of the project's own checks, the scan shift through all eight chains, the four-state simulation,
``make slip``, the supply taps and the grid check (IR drop 0.59% VDD and 0.55% VSS, current density
41.3% at worst, at 1.25 times the workload power) pass, and utilization fails at 58.24% (918,016
um2 of cells).

The one pin over its limit is the address pin ``A_ADDR[0]`` of bank v3. It is driven by
``wire9119``, an ``sg13g2_buf_4`` that the global-route repair placed at (748, 338), over 634 um to
the macro at (1255, 212), 294 fF extracted; at the slow corner the buffer's output slews 0.47 ns and
the pin 0.78 ns. The ECO stage's table had it before and after its change (``slew pins over 1``),
but the stage changed only drivers on failing paths, and the path through that pin had slack. The
stage now also lists every driver of a net with a pin over its slew limit for the next size or a
buffer (commit ``f107d70``); run r53 is that flow on r52's routed database.

r53: the ECO stage with slew repair
-----------------------------------

Run r53 is a clean clone of commit ``f107d70`` whose build folder is a copy of r52's, so ``make
finish THREADS=8`` ran the ECO stage and those after it, then ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` (its ``runs/signoff.csv`` stayed in that clone and was not taken). The
stage listed the one driver over its slew limit with the seven of failing paths::

    eco drivers: u_reasm.u_bank_v3.u_macro/A_ADDR[0] over its slew limit (0.82 ns), driver wire9119
    eco drivers: 9 drivers to strengthen, 1 of them by a buffer

and its table read as in r52 but for ``slew pins over`` (1 before, 0 after); the tie stage was
accepted as in r52. Sign-off::

    PASS  electrical   28 of 28 items passed, 338 s
    PASS  slack        57 of 57 items passed, 342 s
    OPEN  mutants      1 of 2 items passed, 1513 s
    PASS  drc          3 of 3 items passed, 2864 s
    SIGNOFF OPEN octans_xpf (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, record

Setup slack +0.036 ns and hold +0.046 ns at their worst, 76.56 mW. ``lock`` reads not applicable
because the clone lay outside the project's folder, where the specification's lock is not found;
on r52, run in the project's folder, it passed. Of the project's own checks, the scan shift through
all eight chains, the four-state simulation, ``make slip``, the supply taps and the grid check (IR
drop 0.59% VDD and 0.55% VSS, current density 41.3% at worst) pass, and utilization fails at 58.24%
(918,025 um2 of cells).

Not checked
-----------

The pins listed for a clock-pin buffer are each given a delay cell whether or not the buffer took
them under the margin; their own slack before the change was not read. Scan enable pins of those
registers were not listed.
