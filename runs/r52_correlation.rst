r52: global routes without duplicated runs, and the correlation again
=====================================================================

Run r52 is ``make finish THREADS=8`` from an empty build folder on the flow whose global-route
repair rounds each end with a full global route of every net (commit ``e30f64d``), followed by
``make signoff THREADS=8``. It is the second attempt on the correlation bar of the wire estimate
(capacitance within 10% and delay within 5% on the 20 worst paths); the first was the per-layer
resistance and capacitance fitted on r43's extraction, used from placement on since r47.

What the estimate counted twice on r50
--------------------------------------

r50 shares r49's global routes. Its ``6_grt.odb`` was read with ``grt::write_segments``, and each
net's segments were compared with one another. The global routes hold 3,742,438 um of wire, of which
1,814 um lie twice on four nets:

.. list-table::
   :header-rows: 1

   * - net
     - global route, um
     - of it twice, um
   * - ``net21133`` (reassembly read select, driver ``wire21208``, ``sg13g2_buf_8``)
     - 2,160
     - 691
   * - ``u_xpic_h.g_mac[1].u_mac.op_coef_re[8]``
     - 994
     - 497
   * - ``net19760``
     - 1,138
     - 403
   * - ``net8057``
     - 641
     - 223

``6_grt_first.odb``, written before the first repair round, has no duplicated segment. The four
nets are nets that the repair rounds made or changed (``net21133`` was made by ``repair_design`` in
a round; ``op_coef_re[8]`` is an original net that a round changed), and the rounds ended with
``global_route -end_incremental``, which routes only the nets that were changed and had left the old
segments beside the new ones. The estimate counts every segment: ``net21133`` was estimated at 472.5
fF at the slow corner, which is what its segments give when the 691 um are counted twice.

Three sessions on r50's ``6_grt.odb`` separated the causes of that net's ratio of 1.72:

.. list-table::
   :header-rows: 1

   * - estimate of ``net21133`` (slow corner)
     - fF
     - ratio to sign-off's 264 fF
   * - as written by the flow
     - 472.5
     - 1.79
   * - duplicated segments removed (``grt::read_segments``)
     - 322
     - 1.22
   * - full global route of r50's repaired netlist (52 s, four threads)
     - 238
     - 0.90

With the duplicates removed the net still had a parallel branch beside its real route (1,469 um of
global route against 1,115 um of detailed route: 16 um on Metal2, 685 on Metal3, 210 on Metal4 and
205 on Metal5). The full route gave one tree. After it, the repaired setup slack of the slow corner
read -0.075 ns where the flow had read +0.001 ns, which is what the flow then repairs in its next
round.

Apart from ``net21133``, the lengths of global and detailed routes agree: on the nets over 300 um the
ratio of detailed to global length has a median of 0.99 and a 90th percentile of 1.007.

Why the rest of the scatter is not the layer values
---------------------------------------------------

The fitted values of r43 were applied to the detailed routes of r50, net by net, and compared with
sign-off's typical SPEF. On the nets over 90 fF the ratio has a median of 0.946, a 10th percentile
of 0.833 and a 90th of 1.141, and only 53% are within 10%. Fitting the layer values again on r50 (on
all nets, on nets of 500 um or more, by relative error, with a term per via, and with one set over
the macros and one elsewhere) gave 53% to 60% within 10% at best, with values within about 5% of
r43's (Metal5 2% higher on the long-net fit). The scatter is therefore in the nets themselves, the
coupling to their neighbours that one value per layer cannot carry, and a fit again is not a
different attempt. The scale is right: the slow SPEF is exactly 1.12 times the typical one, as the
flow assumes. The two other misses of r50 are long Metal5 runs under-estimated: ``_09502_`` (863 um
on Metal5, 215 fF estimated against 259 fF, 0.83) and ``op_digit_i[3]`` (678 um, 0.87).

The fix
-------

Each repair round of ``flow/grt.tcl`` now ends ``global_route -end_incremental`` and then routes
every net again with ``global_route -congestion_iterations 30 -allow_congestion``, writing the
congestion report from which the round reads its overflow.

r52, global route
-----------------

The stage's own lines (``6_grt.log`` of r52)::

    route: global route overflow 0
    == global route
    slow setup: worst -4.509 ns, total -275.959 ns
    route: repair round 1, overflow 0, setup WNS -0.440 ns
    route: repair round 2, overflow 0, setup WNS -0.018 ns
    == global route, repaired
    slow setup: worst -0.018 ns, total -0.025 ns
    slow hold: worst 0.030 ns, total 0.000 ns
    fast setup: worst 2.559 ns, total 0.000 ns
    fast hold: worst 0.031 ns, total 0.000 ns

On r49, whose global routes r50 kept, the same stage ended at +0.001 ns with two rounds. After round
1 and its full route the stage read -0.440 ns, and round 2 repaired it to -0.018 ns, within 5% of the period, with
no overflow, so detailed routing started. The stage took 26 minutes (r49: about 20). The segments of
r52's ``6_grt.odb``, read as for r50, hold 3,738,794 um with no run twice on any net.

r52, the correlation
--------------------

The endpoints are the 20 of least setup or recovery slack in sign-off's full slack list for ``func``
at the slow corner. The estimate is timed on the startpoint of sign-off's path to each endpoint
(``CORR_STARTS``), so that both sessions time one path.

::

    awk -F'\t' '$1 == "slack" && $2 == "max" {print $5, $6}' \
        /var/cache/octans/r52/signoff/octans_xpf/timing/func/slow_1p08V_125C/sta.tsv \
        | sort -g | awk '!seen[$2]++ {print $2}' | head -20 > /tmp/corr52/endpoints.txt
    FLOW_BUILD=/tmp/corr52/flow FLOW_THREADS=4 CORR_MODE=func \
        CORR_ENDPOINTS=/tmp/corr52/endpoints.txt CORR_OUT=/tmp/corr52/signoff.txt \
        CORR_ODB=/var/cache/octans/r52/signoff/octans_xpf/layout/final.odb \
        CORR_SPEF=/var/cache/octans/r52/signoff/octans_xpf/parasitics/slow_1p08V_125C.spef \
        openroad -no_init -exit -threads 4 scripts/correlation.tcl
    python3 scripts/correlation.py --starts /tmp/corr52/signoff.txt /tmp/corr52/endpoints.txt \
        > /tmp/corr52/starts.txt
    FLOW_BUILD=/var/cache/octans/r52/flow FLOW_THREADS=4 CORR_MODE=func \
        CORR_STARTS=/tmp/corr52/starts.txt CORR_ENDPOINTS=/tmp/corr52/endpoints.txt \
        CORR_OUT=/tmp/corr52/grt.txt CORR_STAGE=6_grt.odb \
        openroad -no_init -exit -threads 4 scripts/correlation.tcl
    python3 scripts/correlation.py /tmp/corr52/grt.txt /tmp/corr52/signoff.txt

::

    endpoint                                                                          net   C est    C so  ratio   D est    D so  ratio
    u_reasm.side_word[0][28]$_DFF_P_                                             net21149   263.8   290.2   0.91   6.062   6.523   0.93 *
    u_reasm.side_word[0][19]$_DFF_P_                                             net21149   263.8   290.2   0.91   5.964   6.443   0.93 *
    u_reasm.side_word[0][56]$_DFF_P_                                             net21149   263.8   290.2   0.91   6.316   6.713   0.94 *
    u_reasm.side_word[0][8]$_DFF_P_                                              net19856   190.9   223.4   0.85   6.392   6.675   0.96 *
    u_reasm.side_word[0][54]$_DFF_P_                                             net21149   263.8   290.2   0.91   6.508   6.682   0.97
    u_reasm.side_word[0][15]$_DFF_P_                                             net19856   190.9   223.4   0.85   6.518   6.490   1.00 *
    u_reasm.side_word[0][12]$_DFF_P_                                             net21149   263.8   290.2   0.91   5.688   6.225   0.91 *
    u_slicer_h.dec_bits[4]$_DFF_PN0_                                              _15019_   182.1   226.0   0.81   6.077   5.977   1.02 *
    u_xpic_h.g_mac[0].u_mac.carry_re[9]$_DFF_PN0_                c[0].u_mac.op_digit_i[3]   234.5   272.6   0.86   6.516   6.360   1.02 *
    u_xpic_h.g_mac[0].u_mac.sum_im[9]$_DFF_PN0_                  c[0].u_mac.op_digit_i[3]   234.5   272.6   0.86   6.601   6.400   1.03 *
    u_xpic_h.g_mac[0].u_mac.sum_re[8]$_DFF_PN0_                  c[0].u_mac.op_digit_i[3]   234.5   272.6   0.86   6.583   6.389   1.03 *
    u_xpic_h.g_mac[0].u_mac.sum_im[16]$_DFF_PN0_                 c[0].u_mac.op_digit_i[3]   234.5   272.0   0.86   6.634   6.540   1.01 *
    u_reasm.side_word[1][62]$_DFF_P_                                             net21149   263.8   290.2   0.91   6.321   6.547   0.97
    u_reasm.u_bank_h2.op_addr[2]$_DFF_PN0_                                        net5524   226.1   234.8   0.96   5.909   5.614   1.05 *
    u_slicer_h.dec_bits[1]$_DFF_PN0_                                             net19973   198.9   225.9   0.88   6.220   5.961   1.04 *
    u_reasm.side_word[1][34]$_DFF_P_                                             net21149   263.8   290.2   0.91   6.175   6.618   0.93 *
    u_xpic_h.g_mac[0].u_mac.sum_im[12]$_DFF_PN0_                 c[0].u_mac.op_digit_i[3]   234.5   272.6   0.86   6.497   6.434   1.01 *
    u_reasm.u_bank_h2.op_addr[3]$_DFF_PN0_                                        net5524   226.1   234.8   0.96   5.908   5.614   1.05 *
    u_reasm.u_bank_h2.op_addr[4]$_DFF_PN0_                                        net5524   226.1   234.8   0.96   5.907   5.613   1.05 *
    u_reasm.u_bank_h2.op_addr[5]$_DFF_PN0_                                        net5524   226.1   234.8   0.96   5.907   5.612   1.05 *
    18 of 20 paths outside 10% in capacitance or 5% in delay

The session on sign-off's layout read the sign-off database of r52 (``make signoff`` on the result
of the ECO stage of commit ``6d9ed1e``; see ``runs/r52_route.rst``).

The largest net of the ``side_word`` paths, the reassembly's read select on r49 and r50 (now
``net21149``), is estimated at 0.91 times its extraction, where r49 and r50 read 1.72. No
estimate in the table is now over its extraction: the ratios run from 0.81 to 0.96. Capacitance is
within 10% on 11 of the 20 paths and delay within 5% on 11. On r50, compared the same way (on sign-off's
own startpoints), capacitance was within 10% on 7 of 20 and delay within 5% on all 20. That r50's delays were within the bar
while its read select was over-estimated and its other large nets under-estimated suggests that
the two offset each other on those paths (not checked net by net); with that net counted once, the ``side_word`` paths read up to 9% fast (0.914 to 1.004) and the four ``op_addr`` recovery
paths 5.2% slow. 18 of 20 paths miss the bar (r50: 13 of 20).

Where the remaining gap is
--------------------------

The six nets of the table were read on both databases: length per layer on r52's global routes
(``grt::write_segments``) and detailed routes (sign-off's ``final.def``), and the split of their
extracted capacitance into ground and coupling parts (sign-off's slow SPEF, wire capacitance only,
without pins):

.. list-table::
   :header-rows: 1

   * - net
     - global route, um (Metal2/3/4/5)
     - detailed route, um (Metal2/3/4/5)
     - extracted wire fF, slow
     - coupling part
     - ratio in table
   * - ``_15019_``
     - 0 / 14 / 94 / 698
     - 0 / 28 / 92 / 686
     - 223.4
     - 79%
     - 0.81
   * - ``u_xpic_h.g_mac[0].u_mac.op_digit_i[3]``
     - 36 / 202 / 29 / 684
     - 39 / 199 / 25 / 686
     - 250.9
     - 75%
     - 0.86
   * - ``net19856``
     - 7 / 166 / 410 / 295
     - 11 / 167 / 405 / 297
     - 212.7
     - 64%
     - 0.85
   * - ``net19973``
     - 7 / 238 / 526 / 187
     - 7 / 257 / 543 / 162
     - 220.2
     - 60%
     - 0.88
   * - ``net21149``
     - 0 / 756 / 216 / 130
     - 30 / 759 / 209 / 120
     - 266.4
     - 63%
     - 0.91
   * - ``net5524`` (with 22 um on Metal1, 18 detailed)
     - 151 / 684 / 7 / 0
     - 159 / 695 / 11 / 0
     - 196.1
     - 63%
     - 0.96

The global routes hold the lengths and layers of the detailed routes within 2% on every one of
these nets, so the estimate now misses only in capacitance per micron. ``_15019_`` extracts 0.247
fF/um at the typical corner (223.4 / 806 / 1.12) where the fitted Metal5 value is 0.202 fF/um, 22%
more, and 79% of it is coupling to neighbouring wires. Against the layer values weighted by each
net's detailed lengths, the six nets extract 6% (``net5524``) to 22% (``_15019_``) more per micron. A value per layer is a mean over every net
on the layer, and with 60% to 79% of these nets' capacitance in coupling, their neighbours set it;
the fit on long nets alone (r50) moved Metal5 by 2% only. The routing density along these nets was
not measured. What would be different is an estimate per net that reads the routing density along
its global route (the global router's track usage per gcell and layer) and adds coupling for it;
that was not built or tried here.


Not checked
-----------

Only ``func`` at the slow corner was compared, on the largest net of each path; hold paths were not.
The segment reading of r50 was made on four nets found by an exact match of segment ends; a run
that overlaps another only in part was not counted.
