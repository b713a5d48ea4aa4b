r49: wire estimate against extraction
=====================================

The 20 worst setup paths of r49's sign-off (``func``, slow corner) were timed again on the
global-route database of the same run (``6_grt.odb``, the flow's fitted wire values on the global
routes) and on sign-off's layout and slow SPEF. As for r47, they were compared by their path delay
(data arrival less the launch clock arrival) and by the capacitance of the largest net on the
sign-off path, and the bar is 10% in capacitance and 5% in delay. The endpoints are the 20 of least
slack among the 45 paths of sign-off's setup report for ``func`` at the slow corner, which lists
five paths per path group. Recovery checks are included, as they were in r47's list. On all 20 paths
the session on sign-off's layout gives the same slack as sign-off's report.

Commands
--------

The flow's setup runs eight threads unless ``FLOW_THREADS`` is set, so both sessions set it to 4.
The session on sign-off's layout reads no flow database, and its ``FLOW_BUILD`` names an empty
scratch folder.

::

    awk '/data arrival time/ && pin == "" {split(previous, f); pin = f[length(f) - 1]}
         /slack \(/ {print $1, pin; pin = ""} {previous = $0}' \
        /var/cache/octans/r49/signoff/octans_xpf/timing/func/slow_1p08V_125C/setup.rpt \
        | sort -g | awk '!seen[$2]++ {print $2}' | head -20 > /tmp/corr49/endpoints.txt
    FLOW_BUILD=/var/cache/octans/r49/flow FLOW_THREADS=4 CORR_MODE=func \
        CORR_ENDPOINTS=/tmp/corr49/endpoints.txt CORR_OUT=/tmp/corr49/grt.txt CORR_STAGE=6_grt.odb \
        openroad -no_init -exit -threads 4 scripts/correlation.tcl
    FLOW_BUILD=/tmp/corr49/flow FLOW_THREADS=4 CORR_MODE=func \
        CORR_ENDPOINTS=/tmp/corr49/endpoints.txt CORR_OUT=/tmp/corr49/signoff.txt \
        CORR_ODB=/var/cache/octans/r49/signoff/octans_xpf/layout/final.odb \
        CORR_SPEF=/var/cache/octans/r49/signoff/octans_xpf/parasitics/slow_1p08V_125C.spef \
        openroad -no_init -exit -threads 4 scripts/correlation.tcl
    python3 scripts/correlation.py /tmp/corr49/grt.txt /tmp/corr49/signoff.txt

Results
-------

::

    endpoint                                                                          net   C est    C so  ratio   D est    D so  ratio
    u_reasm.side_word[1][46]$_DFF_P_                                             net21133   496.3   288.1   1.72   6.398   6.667   0.96 *
    u_reasm.side_word[0][10]$_DFF_P_                                             net21133   496.3   288.1   1.72   6.285   6.356   0.99 *
    u_xpic_h.g_mac[1].u_mac.sum_re[16]$_DFF_PN0_                                  net8228     nan   196.1    nan   6.497   6.444   1.01 *
    u_reasm.u_bank_h2.op_addr[2]$_DFF_PN0_                                        net5524   223.4   245.5   0.91   5.859   5.688   1.03
    u_reasm.side_word[0][30]$_DFF_P_                                             net21133   496.3   288.1   1.72   6.105   6.202   0.98 *
    u_reasm.u_bank_h2.op_addr[3]$_DFF_PN0_                                        net5524   223.4   245.5   0.91   5.858   5.688   1.03
    u_reasm.u_bank_h2.op_addr[4]$_DFF_PN0_                                        net5524   223.4   245.5   0.91   5.858   5.687   1.03
    u_reasm.u_bank_h2.op_addr[5]$_DFF_PN0_                                        net5524   223.4   245.5   0.91   5.857   5.686   1.03
    u_reasm.side_word[0][46]$_DFF_P_                                             net21133   496.3   288.1   1.72   6.740   6.660   1.01 *
    u_regs.read_core_data[1]$_DFFE_PN0P_                                          _14634_   134.7   150.5   0.90   5.095   5.363   0.95 *
    u_reasm.u_bank_h2.op_en$_DFF_PN0_                                             net5524   223.4   245.5   0.91   5.817   5.627   1.03
    u_egress.egr_data[25]$_DFFE_PN0P_                                             net6271    84.6    74.5   1.14   2.645   2.365   1.12 *
    u_egress.egr_data[11]$_DFFE_PN0P_                                             net6271    84.6    74.5   1.14   2.630   2.372   1.11 *
    u_egress.egr_data[27]$_DFFE_PN0P_                                             net6271    84.6    74.5   1.14   2.656   2.372   1.12 *
    u_egress.egr_data[9]$_DFFE_PN0P_                                              net6271    84.6    74.5   1.14   2.674   2.363   1.13 *
    u_egress.egr_data[26]$_DFFE_PN0P_                                             net6271    84.6    74.5   1.14   2.662   2.352   1.13 *
    u_regs.read_core_data[2]$_DFFE_PN0P_                                          _14610_   147.4   118.3   1.25   4.921   4.588   1.07 *
    u_regs.cfg_uw_i[0]$_SDFFE_PP1P_                                               _12863_    70.9    68.2   1.04   5.125   4.902   1.05
    u_regs.cfg_mu_shift[2]$_SDFFE_PP1P_                                           _12863_    70.9    68.2   1.04   5.114   4.913   1.04
    u_regs.cfg_uw_i[1]$_SDFFE_PP1P_                                               _12863_    70.9    68.2   1.04   5.049   4.846   1.04
    12 of 20 paths outside 10% in capacitance or 5% in delay

Path delay is within 5% on 14 of the 20 paths and capacitance within 10% on 8, so 12 paths miss the
bar against 9 on r47. The reassembly's read-select net, driven by ``wire21208`` from
``read_bank_stage[2][0]`` and listed as ``net21101`` on r47, is still estimated at 1.72 times its
extraction, which fails the four ``side_word`` paths although their delay stays within 0.96 to 1.01.
On the five ``egr_data`` paths from ``egr_ready``, every net but one is estimated at 1.11 to 2.06
times its extraction, and the path delay reads 11% to 13% slow. The register read of ``u_regs`` misses at 0.895 on ``_14634_``
and at 1.25 on ``_14610_``.

The ten endpoints that both lists share keep r47's verdicts, and no ratio of theirs moved by more
than 0.05. The rise from 9 to 12 comes from the list. The eight port B read-data paths of the egress
macros in r47's list, six of them within the bar, now have 1.76 ns of slack or more and are not among
the 20. Of the ten endpoints that took their places, seven miss: four more ``egr_data`` paths,
``side_word[1][46]``, ``read_core_data[2]`` and ``sum_re[16]``.

.. list-table::
   :header-rows: 1

   * - figure
     - r47
     - r49
   * - paths outside the bar
     - 9 of 20
     - 12 of 20
   * - delay within 5%
     - 19 of 20
     - 14 of 20
   * - capacitance within 10%
     - 11 of 20
     - 8 of 20
   * - read-select net of ``u_reasm``, estimate / extraction
     - 493.5 / 278.6 fF (1.77)
     - 496.3 / 288.1 fF (1.72)
   * - ``net5524``, ``op_addr`` and ``op_en`` recovery paths
     - 223.8 / 242.1 fF (0.92)
     - 223.4 / 245.5 fF (0.91)
   * - ``_14634_``, ``read_core_data[1]``
     - 134.8 / 154.0 fF (0.88)
     - 134.7 / 150.5 fF (0.90)
   * - ``net6271``, ``egr_data[25]``
     - 84.8 / 74.8 fF (1.13), delay 1.12
     - 84.6 / 74.5 fF (1.14), delay 1.12

Paths changed after global route
--------------------------------

``6_grt.odb`` is written after the repair on the global routes, the antenna diodes and the fill, so
it holds the netlist that detailed routing started from. The ECO stage then changed that netlist
(seven drivers strengthened, one clock-pin buffer, 100 hold delay cells and five scan input delay
cells), so a sign-off path can pass through a cell that the estimate's database does not have, or
has at another size. ``scripts/correlation.tcl`` asks each database for its own worst path to each
endpoint and stops when an endpoint is missing from either, so the two paths to one endpoint need
not take the same cells. ``scripts/correlation.py`` compares the delay of the two paths as they are
and looks up the largest net of the sign-off path by name on the estimate's path. When that net is
not on it, as for a net that only the ECO made, the capacitance ratio reads ``nan`` and the path
counts as outside the bar. No path was left out or corrected by hand.

Each of the 148 cells on the 20 sign-off paths was looked up in ``6_grt.odb`` and found there with
the same master, so no path in this list runs through an ECO cell or a resized one. The ECO still
moved one path. On the estimate the worst path to ``side_word[0][46]`` runs through
``u_reasm.g2264_``, which the ECO log reports as follows::

    eco drivers: u_reasm.g2264_ sg13g2_nand2_2 gets a buffer on _09381_ (1.27 ns, net 952 um)

On the sign-off layout the worst path to that endpoint runs through ``u_reasm.g2263_`` instead.
Both paths carry the read-select net, so the capacitance of that row compares one net, while its
delay compares two paths. For ``sum_re[16]`` the two databases start the worst path at different
registers (``op_coef_re[8]`` on the estimate, ``op_coef_im[11]`` on sign-off). The ECO did not touch
either path, but ``net8228`` is not on the estimate's path, so the row has no capacitance ratio and
counts as a miss.

The 20 endpoints of least slack
-------------------------------

The same two sessions were run on the 20 endpoints of least setup or recovery slack in sign-off's
full slack list for ``func`` at the slow corner, which is the list that the correlation bar names::

    awk -F'\t' '$1 == "slack" && $2 == "max" {print $5, $6}' \
        /var/cache/octans/r49/signoff/octans_xpf/timing/func/slow_1p08V_125C/sta.tsv \
        | sort -g | awk '!seen[$2]++ {print $2}' | head -20 > /tmp/corr49/endpoints_all.txt

::

    endpoint                                                                          net   C est    C so  ratio   D est    D so  ratio
    u_reasm.side_word[1][46]$_DFF_P_                                             net21133   496.3   288.1   1.72   6.398   6.667   0.96 *
    u_reasm.side_word[0][10]$_DFF_P_                                             net21133   496.3   288.1   1.72   6.285   6.356   0.99 *
    u_xpic_h.g_mac[1].u_mac.sum_re[16]$_DFF_PN0_                                  net8228     nan   196.1    nan   6.497   6.444   1.01 *
    u_reasm.u_bank_h2.op_addr[2]$_DFF_PN0_                                        net5524   223.4   245.5   0.91   5.859   5.688   1.03
    u_reasm.side_word[0][30]$_DFF_P_                                             net21133   496.3   288.1   1.72   6.105   6.202   0.98 *
    u_reasm.u_bank_h2.op_addr[3]$_DFF_PN0_                                        net5524   223.4   245.5   0.91   5.858   5.688   1.03
    u_reasm.u_bank_h2.op_addr[4]$_DFF_PN0_                                        net5524   223.4   245.5   0.91   5.858   5.687   1.03
    u_reasm.u_bank_h2.op_addr[5]$_DFF_PN0_                                        net5524   223.4   245.5   0.91   5.857   5.686   1.03
    u_reasm.side_word[0][46]$_DFF_P_                                             net21133   496.3   288.1   1.72   6.740   6.660   1.01 *
    u_reasm.side_word[0][15]$_DFF_P_                                             net21133   496.3   288.1   1.72   6.586   6.495   1.01 *
    u_reasm.side_word[0][17]$_DFF_P_                                             net21133   496.3   288.1   1.72   5.936   6.279   0.95 *
    u_reasm.side_word[1][42]$_DFF_P_                                             net21133   496.3   288.1   1.72   5.942   6.264   0.95 *
    u_reasm.side_word[0][32]$_DFF_P_                                             net21133   496.3   288.1   1.72   6.440   6.660   0.97 *
    u_reasm.side_word[1][54]$_DFF_P_                                             net21133   496.3   288.1   1.72   6.620   6.602   1.00 *
    u_xpic_h.g_mac[0].u_mac.sum_im[12]$_DFF_PN0_                 c[0].u_mac.op_digit_i[3]   234.5   269.6   0.87   6.488   6.478   1.00 *
    u_reasm.side_word[0][42]$_DFF_P_                                             net21133   496.3   288.1   1.72   6.351   6.591   0.96 *
    u_reasm.side_word[1][34]$_DFF_P_                                             net21133   496.3   288.1   1.72   6.413   6.651   0.96 *
    u_reasm.side_word[0][16]$_DFF_P_                                              _09502_   217.4   261.9   0.83   6.319   6.470   0.98 *
    u_xpic_h.tap_re[11]$_DFF_PN0_                                                 net3986    63.4    65.7   0.96   6.126   5.927   1.03
    u_xpic_h.tap_re[10]$_DFF_PN0_                                                 net3986    63.4    65.7   0.96   6.127   5.925   1.03
    14 of 20 paths outside 10% in capacitance or 5% in delay

Path delay is within 5% on all 20 paths (0.95 to 1.03). Capacitance is within 10% on 6. Eleven of
the 14 misses are ``side_word`` paths on the read-select net (1.72 times), two are nets of a
reassembly and a canceller path at 0.83 and 0.87, and ``sum_re[16]`` has no ratio, as above. On the
least-slack list the bar is therefore missed on capacitance alone, and mostly on one net.

Not checked
-----------

Only ``func`` at the slow corner was compared, on the largest net of each path, and hold paths were
not. The cell lookup above was made for the report's list only. The fitted wire values are still
those of r43 and were not fitted again on r49. The correlation bar is not met.
