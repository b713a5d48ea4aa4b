r47: wire estimate against extraction
=====================================

The 20 worst setup paths of r47's sign-off (``func``, slow corner) were timed again on the
global-route database of the same run (``6_grt.odb``, the flow's fitted wire values on the global
routes) and on sign-off's layout and slow SPEF, and compared by their path delay (data arrival less
the launch clock arrival) and by the capacitance of the largest net on the sign-off path. The bar is
10% in capacitance and 5% in delay.

::

    CORR_MODE=func CORR_ENDPOINTS=build/corr_endpoints.txt CORR_OUT=build/corr_grt.txt \
        CORR_STAGE=6_grt.odb openroad -no_init -exit scripts/correlation.tcl
    CORR_MODE=func CORR_ENDPOINTS=build/corr_endpoints.txt CORR_OUT=build/corr_signoff.txt \
        CORR_ODB=build/signoff/octans_xpf/layout/final.odb \
        CORR_SPEF=build/signoff/octans_xpf/parasitics/slow_1p08V_125C.spef \
        openroad -no_init -exit scripts/correlation.tcl
    python3 scripts/correlation.py build/corr_grt.txt build/corr_signoff.txt

::

    endpoint                                                                          net   C est    C so  ratio   D est    D so  ratio
    u_reasm.side_word[0][46]$_DFF_P_                                             net21101   493.5   278.6   1.77   6.816   7.081   0.96 *
    u_reasm.side_word[0][10]$_DFF_P_                                             net21101   493.5   278.6   1.77   6.440   6.640   0.97 *
    u_reasm.side_word[0][19]$_DFF_P_                                             net21101   493.5   278.6   1.77   6.352   6.626   0.96 *
    u_reasm.side_word[0][28]$_DFF_P_                                             net21101   493.5   278.6   1.77   6.369   6.680   0.95 *
    u_reasm.side_word[0][30]$_DFF_P_                                             net21101   493.5   278.6   1.77   6.249   6.502   0.96 *
    u_reasm.u_bank_h2.op_addr[2]$_DFF_PN0_                                        net5524   223.8   242.1   0.92   5.843   5.711   1.02
    u_reasm.u_bank_h2.op_addr[3]$_DFF_PN0_                                        net5524   223.8   242.1   0.92   5.843   5.711   1.02
    u_reasm.u_bank_h2.op_addr[4]$_DFF_PN0_                                        net5524   223.8   242.1   0.92   5.843   5.711   1.02
    u_reasm.u_bank_h2.op_addr[5]$_DFF_PN0_                                        net5524   223.8   242.1   0.92   5.842   5.710   1.02
    u_reasm.u_bank_h2.op_en$_DFF_PN0_                                             net5524   223.8   242.1   0.92   5.802   5.611   1.03
    u_regs.read_core_data[1]$_DFFE_PN0P_                                          _14634_   134.8   154.0   0.88   5.061   5.200   0.97 *
    u_egress.u_fifo_lo.b_rdata[1]$_DFF_P_                                        net19686    64.9    71.6   0.91   5.811   5.811   1.00
    u_egress.u_fifo_lo.b_rdata[15]$_DFF_P_                                       net19687    63.3    62.1   1.02   5.806   5.801   1.00
    u_egress.u_fifo_hi.b_rdata[15]$_DFF_P_                                       net19690    66.0    70.4   0.94   5.838   5.827   1.00
    u_egress.u_fifo_lo.b_rdata[5]$_DFF_P_                        ress.u_fifo_lo.b_dout[5]    61.8    67.3   0.92   5.679   5.690   1.00
    u_egress.u_fifo_hi.b_rdata[5]$_DFF_P_                                        net19688    65.5    65.5   1.00   5.814   5.814   1.00
    u_egress.u_fifo_hi.b_rdata[1]$_DFF_P_                                        net19689    67.1    35.1   1.91   5.846   5.798   1.01 *
    u_egress.u_fifo_lo.b_rdata[24]$_DFF_P_                       ess.u_fifo_lo.b_dout[24]    42.7    50.4   0.85   5.640   5.655   1.00 *
    u_egress.u_fifo_lo.b_rdata[17]$_DFF_P_                       ess.u_fifo_lo.b_dout[17]    44.0    47.3   0.93   5.642   5.648   1.00
    u_egress.egr_data[25]$_DFFE_PN0P_                                             net6271    84.8    74.8   1.13   2.651   2.370   1.12 *
    9 of 20 paths outside 10% in capacitance or 5% in delay

Path delay is within 5% on 19 of the 20 paths (0.95 to 1.03); the egress data output is 12% slower
on the estimate. Capacitance misses the bar on 9 paths: five share the reassembly's read-select net
``net21101``, which global routing estimates at 493.5 fF and the extraction at 278.6 fF (1.77 times,
so the estimate is now pessimistic there), one egress read net reads 67.1 against 35.1 fF, and three
nets read 0.85 to 0.88 or 1.13 times. The fitted values per layer hold on average (0.99 on the nets
over 500 um of r43), but the global route of a single net can still differ from its detailed route.
The correlation target is not met and stays listed.
