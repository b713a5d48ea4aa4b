r54: a wire estimate from the routing density, the third attempt on the correlation bar
=====================================================================================

The correlation bar asks that, on the 20 paths of least slack, the capacitance of each path's largest
net at global route be within 10% of sign-off's extraction of the routed layout, and the path delay
within 5%. Two attempts missed it: the per-layer values fitted on r43's extraction (used from
placement on since r47) and the full global route at the end of each repair round (r52, 18 of 20
paths outside the bar; ``runs/r52_correlation.rst``). r52 showed that the global routes keep the
length and layers of the detailed routes within 2% on the nets of those paths, that 60% to 79% of
their extracted capacitance is coupling to neighbouring wires, and that they extract 6% to 22% more
per micron than the per-layer values. This third attempt estimates each net with its neighbours.

The model
---------

``scripts/wire_density.py`` reads the global routes (``grt::write_segments``), counts for each gcell
and layer the wire that every net puts there, and gives each net

    C = sum over Metal1 to Metal5 of (a * L + b * S + d * A) + p * N

with L the net's global-route length on the layer, S the same length weighted by the share of the
gcell's tracks that other nets use on that layer, A the length weighted by the fill of the layers
above and below, and N the number of pins. The 16 coefficients are fitted by least squares to
sign-off's slow-corner extraction of r52 (``make signoff`` on the ECO stage of commit ``6d9ed1e``),
on the 34,106 nets whose global routes in r52's ``6_grt.odb`` have wire and whose pins are the same
in the stage's estimate and in sign-off's SPEF (592 nets changed pins after the stage). The fit on
absolute error lets the large nets weigh most; one on relative error was tried first and put only
61% of the nets over 90 fF within 10% on the held-out half.

The fit's own output, first on one half of the nets (by a hash of the name) and checked on the other
half, then on all of them (``python3 scripts/wire_density.py fit``; the stage estimate is the flow's
per-layer estimate of the same database)::

    nets with wire on the global route: 53015; same pins in both SPEFs and over 2 fF: 34106; pins changed after the stage: 592
    stage estimate (layer values), test half   nets over  10 fF:   8041, within 10%  44.1%, ratio p10 0.905 median 1.086 p90 1.370
    stage estimate (layer values), test half   nets over  90 fF:    858, within 10%  50.9%, ratio p10 0.838 median 0.957 p90 1.190
    density model fitted on the other half     nets over  10 fF:   8041, within 10%  64.3%, ratio p10 0.859 median 0.993 p90 1.155
    density model fitted on the other half     nets over  90 fF:    858, within 10%  72.6%, ratio p10 0.875 median 0.983 p90 1.111
    stage estimate (layer values), all         nets over  10 fF:  16094, within 10%  43.7%, ratio p10 0.904 median 1.087 p90 1.369
    stage estimate (layer values), all         nets over  90 fF:   1734, within 10%  50.9%, ratio p10 0.837 median 0.955 p90 1.183
    density model fitted on all                nets over  10 fF:  16094, within 10%  64.6%, ratio p10 0.862 median 0.994 p90 1.157
    density model fitted on all                nets over  90 fF:   1734, within 10%  73.7%, ratio p10 0.880 median 0.988 p90 1.114

The coefficients (``flow/wire_density.json``, written by the same command), in fF per um of length
for L, and per um at full tracks for S and A:

.. list-table::
   :header-rows: 1

   * - layer
     - a (length)
     - b (other nets on the layer)
     - d (layers above and below)
   * - Metal1
     - 0.129
     - 0.027
     - 0.123
   * - Metal2
     - 0.137
     - 0.124
     - 0.010
   * - Metal3
     - 0.128
     - 0.180
     - 0.019
   * - Metal4
     - 0.112
     - 0.164
     - 0.029
   * - Metal5
     - 0.131
     - 0.191
     - 0.022

and 0.200 fF a pin. A Metal5 wire alone in its gcell takes 0.131 fF/um and one with every track
beside it used about 0.32; the per-layer value of r43 is 0.202 (0.226 slow). The per-layer estimate
is 1.3 to 1.5 times the extraction on nets under 10 fF, since a global route runs from gcell centre to
gcell centre; the model is within 12% there too, in the mean of each size class of r52's nets:

.. list-table::
   :header-rows: 1

   * - extracted, fF (slow)
     - nets
     - layer values / extraction
     - model / extraction
   * - 2 to 5
     - 12,104
     - 1.543
     - 1.118
   * - 5 to 10
     - 5,907
     - 1.292
     - 1.044
   * - 10 to 20
     - 6,302
     - 1.200
     - 1.017
   * - 20 to 40
     - 4,952
     - 1.101
     - 0.994
   * - 40 to 90
     - 3,107
     - 1.045
     - 0.997
   * - 90 and over
     - 1,734
     - 0.978
     - 0.990

How the flow uses it
--------------------

In the global-route stage (``flow/grt.tcl``), after the first global route and after the full
global route that ends each repair round, ``estimate_parasitics -global_routing -spef_file`` writes
the per-layer estimate of each corner, ``scripts/wire_density.py apply`` scales every capacitance of
each net by the model's total over the estimate's at the slow corner (kept within 0.5 to 2), and
``read_spef -corner`` reads the result back over the estimate. Repair then works on it; a net that
repair makes or changes within a round is estimated with the per-layer values until the round's full
route. The route gate (repaired setup within 5% of the period, no overflow) reads the same estimate.
The stage keeps the last scaled SPEF of each corner as ``6_grt_density_CORNER.spef``.
On r52's ``6_grt.odb`` the scaling took 34 s for both corners, and the same repair_design call in
a round found 49 slew misses where the per-layer estimate found 12; after it, setup read -0.931 ns
against -0.959 ns with the per-layer values, the same order as the drop that repair_timing then
makes up in every round.

On r52's own global routes
--------------------------

The estimate of r52's ``6_grt.odb`` scaled by the model (fitted on r52, so this is not a test on new
data), timed on the startpoints of sign-off's 20 least-slack paths of ``func`` at the slow corner,
as in ``runs/r52_correlation.rst`` (``CORR_STAGE_SPEF`` set to the scaled SPEF)::

    endpoint                                                                          net   C est    C so  ratio   D est    D so  ratio
    u_reasm.side_word[0][28]$_DFF_P_                                             net21149   282.1   290.2   0.97   6.468   6.523   0.99
    u_reasm.side_word[0][19]$_DFF_P_                                             net21149   282.1   290.2   0.97   6.215   6.443   0.96
    u_reasm.side_word[0][56]$_DFF_P_                                             net21149   282.1   290.2   0.97   6.329   6.713   0.94 *
    u_reasm.side_word[0][8]$_DFF_P_                                              net19856   204.4   223.4   0.91   6.269   6.675   0.94 *
    u_reasm.side_word[0][54]$_DFF_P_                                             net21149   282.1   290.2   0.97   6.637   6.682   0.99
    u_reasm.side_word[0][15]$_DFF_P_                                             net19856   204.0   223.4   0.91   6.302   6.490   0.97
    u_reasm.side_word[0][12]$_DFF_P_                                             net21149   282.1   290.2   0.97   5.728   6.225   0.92 *
    u_slicer_h.dec_bits[4]$_DFF_PN0_                                              _15019_   203.9   226.0   0.90   5.851   5.977   0.98
    u_xpic_h.g_mac[0].u_mac.carry_re[9]$_DFF_PN0_                c[0].u_mac.op_digit_i[3]   231.2   272.6   0.85   6.053   6.360   0.95 *
    u_xpic_h.g_mac[0].u_mac.sum_im[9]$_DFF_PN0_                  c[0].u_mac.op_digit_i[3]   231.8   272.6   0.85   6.079   6.400   0.95 *
    u_xpic_h.g_mac[0].u_mac.sum_re[8]$_DFF_PN0_                  c[0].u_mac.op_digit_i[3]   231.2   272.6   0.85   6.109   6.389   0.96 *
    u_xpic_h.g_mac[0].u_mac.sum_im[16]$_DFF_PN0_                 c[0].u_mac.op_digit_i[3]   231.2   272.0   0.85   6.271   6.540   0.96 *
    u_reasm.side_word[1][62]$_DFF_P_                                             net21149   282.1   290.2   0.97   6.569   6.547   1.00
    u_reasm.u_bank_h2.op_addr[2]$_DFF_PN0_                                        net5524   218.9   234.8   0.93   5.467   5.614   0.97
    u_slicer_h.dec_bits[1]$_DFF_PN0_                                             net19973   184.6   225.9   0.82   5.862   5.961   0.98 *
    u_reasm.side_word[1][34]$_DFF_P_                                             net21149   282.1   290.2   0.97   6.472   6.618   0.98
    u_xpic_h.g_mac[0].u_mac.sum_im[12]$_DFF_PN0_                 c[0].u_mac.op_digit_i[3]   231.2   272.6   0.85   6.098   6.434   0.95 *
    u_reasm.u_bank_h2.op_addr[3]$_DFF_PN0_                                        net5524   218.9   234.8   0.93   5.467   5.614   0.97
    u_reasm.u_bank_h2.op_addr[4]$_DFF_PN0_                                        net5524   218.9   234.8   0.93   5.466   5.613   0.97
    u_reasm.u_bank_h2.op_addr[5]$_DFF_PN0_                                        net5524   218.9   234.8   0.93   5.466   5.612   0.97
    9 of 20 paths outside 10% in capacitance or 5% in delay

With the per-layer values the same comparison missed on 18 of 20. Capacitance is now within 10% on
14 paths (11 before) and delay within 5% on 14 (11 before). Two nets stay outside 10%:
``op_digit_i[3]`` of canceller tap 0 (0.85; five paths) and ``net19973`` (0.82; one). The delays
now read short, 0.92 to 1.00, where they read 0.91 to 1.05: the model took away the excess that the
per-layer values gave the short nets, which had offset the large nets' shortfall. On the
``side_word[0][12]`` path the rest of the gap (0.50 ns) lies mostly in two single-strength gates
at the end of the path: ``u_reasm.g2434_`` (``sg13g2_nand2_1``) drives ``_09517_``, 540 um of
global route estimated at 130 fF against 153 fF, in 1.07 ns against 1.21 ns, and ``u_reasm.g2436_``
(``sg13g2_a22oi_1``) drives ``_06107_`` at 91 fF against 104 fF, in 1.58 ns against 1.83 ns.

The paths of least slack at sign-off are also the paths whose nets extracted over their estimate.
Of the 62 nets over 50 fF on the 20 paths (with the same pins in both SPEFs), the model's ratio has
a median of 0.965, against 0.988 on all 3,806 such nets of r52; the per-layer values give 0.934
against 0.984. Choosing the 20 worst paths after extraction selects nets that the estimate, any
estimate with a per-net scatter, under-rates. With 10% of r52's nets over 90 fF still estimated
under 0.88 of their extraction, the bar holds on the worst paths only where their nets happen to lie
within it.

r54, the flow with the model
----------------------------

Run r54 is ``make finish THREADS=8`` on commit ``529433b``, from r52's database after the clock tree
(``5_cts.odb`` and the stages before it copied from r52's build; their inputs are unchanged since
r52), followed by ``make signoff THREADS=8``. The global-route stage's own lines (``6_grt.log``)::

    == global route, layer values
    slow setup: worst -4.509 ns, total -275.959 ns
    == global route
    slow setup: worst -4.449 ns, total -171.014 ns
    route: repair round 1, overflow 0, setup WNS -0.606 ns
    route: repair round 2, overflow 0, setup WNS -0.119 ns
    == global route, repaired
    slow setup: worst -0.119 ns, total -0.271 ns
    slow hold: worst 0.100 ns, total 0.000 ns
    fast hold: worst 0.032 ns, total 0.000 ns

Before repair the model read the same worst path as the layer values within 0.06 ns, and 38% less
total negative slack, since it takes capacitance off the short nets. After two rounds the stage
stopped at -0.119 ns, within the route gate (-0.368 ns); r52 stopped at -0.018 ns on the layer
values. Detailed routing ended with 0 DRC markers and 0 antenna violations, and the route stage's
own extraction read setup -0.300 ns at the slow corner on 38 endpoints, where r52 read -0.082 ns on
2. The ECO stage took it to +0.030 ns (32 new cells, 131 nets routed again; hold at the fast corner
-0.005 to +0.050 ns) and the tie stage to +0.035 ns, each change accepted by its table.

So the routed slack came out 0.18 ns under the repaired estimate on r54, against 0.06 ns on r52.
The per-layer values over-rated the short nets by a third to a half, and that excess had served as a
margin for the long nets that they under-rated; the model takes the excess away, and the paths of
least slack after routing are still those whose nets extracted over their estimate (above). The
ECO stage, which works on the extraction, repaired the difference.

r54, sign-off
-------------

``make signoff THREADS=8`` on r54's final database (the flow of commit ``529433b``)::

    SIGNOFF OPEN octans_xpf (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

Every timing, electrical, clock, layout and power check passes: setup +0.035 ns (``func`` and
``bist``, slow corner), hold +0.048 ns (fast), +0.068 ns (typical) and +0.113 ns (slow), DRC clean
(3 of 3) and LVS clean, 76.49 mW of workload power, wire length 3,807,343 um. ``mutants`` stays open
at 25 of 30 (listed in ``signoff/pending``). The project's own checks: scan shift, four-state,
``slip``, supply taps and the grid check pass (IR drop 0.59% VDD and 0.55% VSS, worst current
density 37.0% of the LEF limit on Metal1, VSS, at 1.25 times the workload power); utilization fails
at 58.08% (915,372 um2 of cells), the lowest routed figure so far (r50 58.30%, r53 58.24%).

The model on new routes
-----------------------

The model, fitted on r52 and not fitted again, against sign-off's extraction of r54
(``python3 scripts/wire_density.py check`` on the segments and per-layer estimate of r54's
``6_grt.odb``)::

    nets compared: 33903
    stage estimate (layer values)              nets over  10 fF:  16062, within 10%  43.0%, ratio p10 0.900 median 1.088 p90 1.372
    stage estimate (layer values)              nets over  90 fF:   1733, within 10%  51.2%, ratio p10 0.837 median 0.955 p90 1.168
    density model                              nets over  10 fF:  16062, within 10%  63.5%, ratio p10 0.861 median 0.994 p90 1.156
    density model                              nets over  90 fF:   1733, within 10%  75.3%, ratio p10 0.885 median 0.992 p90 1.111

The correlation of r54
----------------------

The 20 endpoints of least setup or recovery slack in sign-off's list for ``func`` at the slow corner
of r54, each timed from sign-off's startpoint, with the commands of ``runs/r52_correlation.rst`` on
r54's build. The estimate is the model's on
r54's ``6_grt.odb``: ``estimate_with_density`` of ``flow/grt.tcl`` run on that database in a session
of its own, and its slow SPEF read with ``CORR_STAGE_SPEF``::

    endpoint                                                                          net   C est    C so  ratio   D est    D so  ratio
    u_deframe_h.pack_acc[18]$_DFFE_PN0P_                                         net20598   193.7   195.8   0.99   6.387   6.578   0.97
    u_xpic_h.y_i[10]$_DFF_PN0_                                   _mac[1].u_mac.sum_re[12]    58.4    57.8   1.01   6.492   6.583   0.99
    u_reasm.side_word[0][28]$_DFF_P_                                             net20569   298.8   298.2   1.00   6.143   6.413   0.96
    u_xpic_h.tap_re[15]$_DFF_PN0_                                                 _23297_    67.2    72.5   0.93   6.191   6.355   0.97
    u_deframe_h.pack_acc[5]$_DFFE_PN0P_                                          net20598   194.3   196.5   0.99   6.381   6.538   0.98
    u_xpic_h.y_i[0]$_DFF_PN0_                                    _mac[1].u_mac.sum_re[12]    58.4    57.8   1.01   6.192   6.316   0.98
    u_xpic_h.tap_re[18]$_DFF_PN0_                                                 _23297_    67.2    72.5   0.93   6.162   6.344   0.97
    u_xpic_h.tap_re[16]$_DFF_PN0_                                                 _23297_    67.2    72.5   0.93   6.176   6.344   0.97
    u_xpic_h.y_i[3]$_DFF_PN0_                                    _mac[1].u_mac.sum_re[12]    58.4    57.8   1.01   6.480   6.559   0.99
    u_xpic_h.tap_re[20]$_DFF_PN0_                                                 _23297_    67.2    72.5   0.93   6.124   6.302   0.97
    u_reasm.side_word[0][15]$_DFF_P_                                             net20362   340.5   323.7   1.05   6.586   6.571   1.00
    u_xpic_v.y_i[3]$_DFF_PN0_                                                     _36617_    39.4    42.3   0.93   6.184   6.225   0.99
    u_xpic_h.g_mac[0].u_mac.sum_re[15]$_DFF_PN0_                                  _22569_   195.3   203.7   0.96   6.514   6.545   1.00
    u_reasm.side_word[0][36]$_DFF_P_                                             net20569   298.8   298.2   1.00   6.402   6.693   0.96
    u_xpic_v.y_i[1]$_DFF_PN0_                                                     _36617_    39.4    42.3   0.93   6.179   6.224   0.99
    u_deframe_h.pack_acc[24]$_DFFE_PN0P_                                         net20598   194.3   195.8   0.99   6.337   6.491   0.98
    u_xpic_v.y_i[5]$_DFF_PN0_                                                     _36617_    39.4    42.3   0.93   6.207   6.219   1.00
    u_deframe_h.pack_acc[22]$_DFFE_PN0P_                                         net20598   194.3   195.8   0.99   6.337   6.491   0.98
    u_xpic_h.tap_re[17]$_DFF_PN0_                                                 _23297_    67.2    72.5   0.93   6.146   6.305   0.97
    u_xpic_h.tap_re[22]$_DFF_PN0_                                                 _23297_    67.2    72.5   0.93   6.100   6.288   0.97
    0 of 20 paths outside 10% in capacitance or 5% in delay

Every path is within the bar: capacitance 0.93 to 1.05, delay 0.96 to 1.00. On the same paths and
the same database the per-layer values miss on 19 of 20 (capacitance 0.92 to 1.08, delay 0.94 to
1.11; the same commands without ``CORR_STAGE_SPEF``). With the SPEF that the stage kept from
its last repair round, before antenna repair, the model missed on one path: ``net20362``
(``side_word[0][15]``) at 1.13 times, 364.2 fF against 323.7 fF; on the database as written it is
1.05. The stage therefore now estimates once more after antenna repair and fill, and keeps that SPEF
(``flow/grt.tcl``, after r54; this changes no cell or wire of ``6_grt.odb``, and was not run again as
part of a flow run).

The bar holds here where it did not on r52 with the same model (9 of 20 outside): on r52 the paths
of least slack had one net each, ``op_digit_i[3]`` of canceller tap 0 and ``net19973``, at 0.85 and
0.82, and one such net decides several paths. Whether the bar holds on a run depends on where the
paths of least slack fall against the model's spread; on r54 it held on the 20 paths.

Not checked
-----------

Only ``func`` at the slow corner was compared, on the largest net of each path; hold paths were not.
The model was fitted on one run (r52) and checked on one other (r54), with the same floorplan,
RTL and layer adjustments; a change to them calls for a new fit (``scripts/wire_density.py fit``).
Nets that repair makes within a round keep the per-layer estimate until the round's full global
route.
