r50: worst paths per mode
=========================

Worst setup and hold path of the two worst path groups in each mode and at each corner, from the
sign-off command's timing reports of run r50 (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``,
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
     - +0.096
     - ``u_reasm.read_bank_stage[2][0]$_DFF_P_``
     - ``u_reasm.side_word[1][46]$_DFF_P_``
   * - func
     - slow
     - setup
     - asynchronous
     - +0.142
     - ``u_release_reasm.released$_DFF_PN0_``
     - ``u_reasm.u_bank_h2.op_addr[2]$_DFF_PN0_``
   * - func
     - slow
     - hold
     - clk_egr_b_lo
     - +0.197
     - ``u_egress.skid_data[27]$_DFFE_PN0P_``
     - ``u_egress.u_fifo_lo.b_rdata[29]$_DFF_P_``
   * - func
     - slow
     - hold
     - clk_core
     - +0.210
     - ``u_reasm.wr_data[46]$_DFF_P_``
     - ``u_egress.a_din[46]$_DFFE_PP_``
   * - func
     - fast
     - setup
     - clk_egr
     - +2.637
     - ``egr_ready``
     - ``u_egress.egr_data[25]$_DFFE_PN0P_``
   * - func
     - fast
     - setup
     - clk_core
     - +3.470
     - ``sym_h_q[5]``
     - ``u_input.port_h_q[5]$_DFF_PN0_``
   * - func
     - fast
     - hold
     - clk_core
     - +0.046
     - ``u_xpic_v.sample_i[31]$_DFF_PN0_``
     - ``u_xpic_v.g_mac[0].u_mac.op_digit_i[13]$_DFF_PN0_``
   * - func
     - fast
     - hold
     - clk_egr
     - +0.060
     - ``u_egress.u_fifo_hi.b_rdata[22]$_DFF_P_``
     - ``u_egress.landing_data[11]$_DFFE_PN0P_``
   * - bist
     - slow
     - setup
     - clk_core
     - +0.096
     - ``u_reasm.read_bank_stage[2][0]$_DFF_P_``
     - ``u_reasm.side_word[1][46]$_DFF_P_``
   * - bist
     - slow
     - setup
     - asynchronous
     - +0.142
     - ``u_release_reasm.released$_DFF_PN0_``
     - ``u_reasm.u_bank_h2.op_addr[2]$_DFF_PN0_``
   * - bist
     - slow
     - hold
     - clk_core
     - +0.210
     - ``u_reasm.wr_data[46]$_DFF_P_``
     - ``u_egress.a_din[46]$_DFFE_PP_``
   * - bist
     - slow
     - hold
     - clk_axi
     - +0.236
     - ``axi_wdata[22]``
     - ``u_regs.cfg_uw_q[22]$_SDFFE_PP0P_``
   * - bist
     - fast
     - setup
     - clk_egr
     - +2.637
     - ``egr_ready``
     - ``u_egress.egr_data[25]$_DFFE_PN0P_``
   * - bist
     - fast
     - setup
     - clk_core
     - +3.470
     - ``sym_h_q[5]``
     - ``u_input.port_h_q[5]$_DFF_PN0_``
   * - bist
     - fast
     - hold
     - clk_core
     - +0.046
     - ``u_xpic_v.sample_i[31]$_DFF_PN0_``
     - ``u_xpic_v.g_mac[0].u_mac.op_digit_i[13]$_DFF_PN0_``
   * - bist
     - fast
     - hold
     - clk_axi
     - +0.066
     - ``axi_wdata[27]``
     - ``u_regs.cfg_uw_q[27]$_SDFFE_PP0P_``
   * - shift
     - slow
     - setup
     - clk_axi
     - +25.977
     - ``axi_wvalid``
     - ``u_regs.cfg_uw_i[0]$_SDFFE_PP1P_``
   * - shift
     - slow
     - setup
     - clk_core
     - +28.558
     - ``u_xpic_h.stage[4]$_DFF_PN0_``
     - ``test_scan_out[3]``
   * - shift
     - slow
     - hold
     - clk_egr
     - +0.197
     - ``u_egress.skid_data[27]$_DFFE_PN0P_``
     - ``u_egress.u_fifo_lo.b_rdata[29]$_DFF_P_``
   * - shift
     - slow
     - hold
     - clk_core
     - +0.210
     - ``u_reasm.wr_data[46]$_DFF_P_``
     - ``u_egress.a_din[46]$_DFFE_PP_``
   * - shift
     - fast
     - setup
     - clk_axi
     - +29.522
     - ``axi_wvalid``
     - ``u_regs.cfg_uw_i[0]$_SDFFE_PP1P_``
   * - shift
     - fast
     - setup
     - clk_core
     - +30.380
     - ``u_xpic_h.stage[4]$_DFF_PN0_``
     - ``test_scan_out[3]``
   * - shift
     - fast
     - hold
     - clk_core
     - +0.046
     - ``u_xpic_v.sample_i[31]$_DFF_PN0_``
     - ``u_xpic_v.g_mac[0].u_mac.op_digit_i[13]$_DFF_PN0_``
   * - shift
     - fast
     - hold
     - clk_egr
     - +0.060
     - ``u_egress.u_fifo_hi.b_rdata[22]$_DFF_P_``
     - ``u_egress.landing_data[11]$_DFFE_PN0P_``
