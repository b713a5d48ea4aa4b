r47: worst paths per mode
=========================

Worst setup and hold path of the two worst path groups in each mode and at each corner, from the
sign-off command's timing reports of run r47 (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``,
parasitics extracted from the routed layout, 5% OCV). Setup rows of the group ``asynchronous`` are
recovery checks and its hold rows removal checks. The shift mode times every clock at 40 ns. Slack
is in ns. This file is written by ``scripts/worst_paths.py``.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - group
     - slack
     - from
     - to
   * - func
     - slow
     - setup
     - clk_core
     - -0.206
     - ``u_reasm.read_bank_stage[2][0]$_DFF_P_``
     - ``u_reasm.side_word[0][46]$_DFF_P_``
   * - func
     - slow
     - setup
     - asynchronous
     - +0.149
     - ``u_release_reasm.released$_DFF_PN0_``
     - ``u_reasm.u_bank_h2.op_addr[2]$_DFF_PN0_``
   * - func
     - slow
     - hold
     - clk_egr_b_hi
     - -1.021
     - ``u_egress.b_addr[4]$_DFFE_PN0P_``
     - ``u_egress.u_fifo_hi.u_macro``
   * - func
     - slow
     - hold
     - clk_egr_b_lo
     - -0.967
     - ``u_egress.b_addr[4]$_DFFE_PN0P_``
     - ``u_egress.u_fifo_lo.u_macro``
   * - func
     - fast
     - setup
     - clk_egr
     - +2.632
     - ``egr_ready``
     - ``u_egress.egr_data[25]$_DFFE_PN0P_``
   * - func
     - fast
     - setup
     - clk_core
     - +3.450
     - ``sym_h_q[5]``
     - ``u_input.port_h_q[5]$_DFF_PN0_``
   * - func
     - fast
     - hold
     - clk_egr_b_hi
     - -0.315
     - ``u_egress.b_ren_hi$_DFF_PN0_``
     - ``u_egress.u_fifo_hi.u_macro``
   * - func
     - fast
     - hold
     - clk_egr_b_lo
     - -0.289
     - ``u_egress.b_addr[4]$_DFFE_PN0P_``
     - ``u_egress.u_fifo_lo.u_macro``
   * - bist
     - slow
     - setup
     - clk_core
     - -0.206
     - ``u_reasm.read_bank_stage[2][0]$_DFF_P_``
     - ``u_reasm.side_word[0][46]$_DFF_P_``
   * - bist
     - slow
     - setup
     - asynchronous
     - +0.149
     - ``u_release_reasm.released$_DFF_PN0_``
     - ``u_reasm.u_bank_h2.op_addr[2]$_DFF_PN0_``
   * - bist
     - slow
     - hold
     - clk_core
     - -0.133
     - ``u_egress.u_fifo_hi.b_rdata[8]$_DFF_P_``
     - ``u_egress.u_fifo_hi.bist_fail$_DFF_PN0_``
   * - bist
     - slow
     - hold
     - clk_axi
     - +0.209
     - ``axi_wdata[22]``
     - ``u_regs.cfg_uw_q[22]$_SDFFE_PP0P_``
   * - bist
     - fast
     - setup
     - clk_egr
     - +2.632
     - ``egr_ready``
     - ``u_egress.egr_data[25]$_DFFE_PN0P_``
   * - bist
     - fast
     - setup
     - clk_core
     - +3.453
     - ``sym_h_q[5]``
     - ``u_input.port_h_q[5]$_DFF_PN0_``
   * - bist
     - fast
     - hold
     - clk_core
     - -0.150
     - ``u_egress.u_fifo_hi.b_rdata[8]$_DFF_P_``
     - ``u_egress.u_fifo_hi.bist_fail$_DFF_PN0_``
   * - bist
     - fast
     - hold
     - clk_egr
     - +0.051
     - ``test_scan_in[7]``
     - ``u_egress.u_fifo_lo.b_grant$_DFF_PN0_``
   * - shift
     - slow
     - setup
     - clk_axi
     - +25.951
     - ``axi_wvalid``
     - ``u_regs.cfg_uw_i[0]$_SDFFE_PP1P_``
   * - shift
     - slow
     - setup
     - clk_core
     - +28.567
     - ``u_xpic_h.stage[4]$_DFF_PN0_``
     - ``test_scan_out[3]``
   * - shift
     - slow
     - hold
     - clk_egr
     - -1.021
     - ``u_egress.b_addr[4]$_DFFE_PN0P_``
     - ``u_egress.u_fifo_hi.u_macro``
   * - shift
     - slow
     - hold
     - clk_core
     - +0.062
     - ``u_xpic_h.tap_im[12]$_DFF_PN0_``
     - ``u_xpic_h.g_mac[0].u_mac.op_coef_re[6]$_DFF_PN0_``
   * - shift
     - fast
     - setup
     - clk_axi
     - +29.512
     - ``axi_wvalid``
     - ``u_regs.cfg_uw_i[0]$_SDFFE_PP1P_``
   * - shift
     - fast
     - setup
     - clk_core
     - +30.391
     - ``u_xpic_h.stage[4]$_DFF_PN0_``
     - ``test_scan_out[3]``
   * - shift
     - fast
     - hold
     - clk_egr
     - -0.315
     - ``u_egress.b_ren_hi$_DFF_PN0_``
     - ``u_egress.u_fifo_hi.u_macro``
   * - shift
     - fast
     - hold
     - clk_core
     - +0.018
     - ``u_xpic_h.tap_im[12]$_DFF_PN0_``
     - ``u_xpic_h.g_mac[0].u_mac.op_coef_re[6]$_DFF_PN0_``
