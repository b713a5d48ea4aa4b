r20: worst paths per mode
=========================

Worst setup and hold path of the two worst path groups in each mode and at each corner, from the
sign-off command's timing reports of run r20 (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``,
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
     - -14.166
     - ``u_mbist.odd_pipe[2]$_DFF_PN0_``
     - ``u_mbist.mismatch[6]$_DFF_PN0_``
   * - func
     - slow
     - setup
     - asynchronous
     - -6.224
     - ``u_reset_core.released$_DFF_PN0_``
     - ``u_sync.u_corr_v.history_i[8]$_DFFE_PN0P_``
   * - func
     - slow
     - hold
     - clk_axi
     - -1.511
     - ``u_regs.axi_rdata[29]$_DFFE_PN0P_``
     - ``u_regs.axi_rdata[28]$_DFFE_PN0P_``
   * - func
     - slow
     - hold
     - clk_core
     - -0.489
     - ``u_xpic_h.sample_i[13]$_DFF_PN0_``
     - ``u_xpic_h.g_mac[0].u_mac.op_digit_q[9]$_DFF_PN0_``
   * - func
     - fast
     - setup
     - clk_core
     - -2.483
     - ``u_mbist.odd_pipe[2]$_DFF_PN0_``
     - ``u_mbist.mismatch[0]$_DFF_PN0_``
   * - func
     - fast
     - setup
     - asynchronous
     - +2.283
     - ``u_reset_core.released$_DFF_PN0_``
     - ``u_deframe_v.df_data[0]$_DFFE_PN0P_``
   * - func
     - fast
     - hold
     - clk_axi
     - -1.139
     - ``u_regs.axi_rdata[29]$_DFFE_PN0P_``
     - ``u_regs.axi_rdata[28]$_DFFE_PN0P_``
   * - func
     - fast
     - hold
     - clk_core
     - -0.295
     - ``u_reasm.bank_addr[1][15]$_DFFE_PP_``
     - ``u_reasm.u_bank_v1.u_macro``
   * - bist
     - slow
     - setup
     - clk_core
     - -14.166
     - ``u_mbist.odd_pipe[2]$_DFF_PN0_``
     - ``u_mbist.mismatch[6]$_DFF_PN0_``
   * - bist
     - slow
     - setup
     - asynchronous
     - -6.224
     - ``u_reset_core.released$_DFF_PN0_``
     - ``u_sync.u_corr_v.history_i[8]$_DFFE_PN0P_``
   * - bist
     - slow
     - hold
     - clk_axi
     - -1.511
     - ``u_regs.axi_rdata[29]$_DFFE_PN0P_``
     - ``u_regs.axi_rdata[28]$_DFFE_PN0P_``
   * - bist
     - slow
     - hold
     - clk_core
     - -0.489
     - ``u_xpic_h.sample_i[13]$_DFF_PN0_``
     - ``u_xpic_h.g_mac[0].u_mac.op_digit_q[9]$_DFF_PN0_``
   * - bist
     - fast
     - setup
     - clk_core
     - -2.483
     - ``u_mbist.odd_pipe[2]$_DFF_PN0_``
     - ``u_mbist.mismatch[0]$_DFF_PN0_``
   * - bist
     - fast
     - setup
     - asynchronous
     - +2.283
     - ``u_reset_core.released$_DFF_PN0_``
     - ``u_deframe_v.df_data[0]$_DFFE_PN0P_``
   * - bist
     - fast
     - hold
     - clk_axi
     - -1.139
     - ``u_regs.axi_rdata[29]$_DFFE_PN0P_``
     - ``u_regs.axi_rdata[28]$_DFFE_PN0P_``
   * - bist
     - fast
     - hold
     - clk_core
     - -0.295
     - ``u_reasm.bank_addr[1][15]$_DFFE_PP_``
     - ``u_reasm.u_bank_v1.u_macro``
   * - shift
     - slow
     - setup
     - clk_core
     - +17.502
     - ``u_mbist.odd_pipe[2]$_DFF_PN0_``
     - ``u_mbist.mismatch[6]$_DFF_PN0_``
   * - shift
     - slow
     - setup
     - clk_axi
     - +20.968
     - ``axi_awaddr[7]``
     - ``u_regs.cfg_acq_thr[1]$_SDFFE_PP0P_``
   * - shift
     - slow
     - hold
     - clk_axi
     - -1.511
     - ``u_regs.axi_rdata[29]$_DFFE_PN0P_``
     - ``u_regs.axi_rdata[28]$_DFFE_PN0P_``
   * - shift
     - slow
     - hold
     - clk_core
     - -0.489
     - ``u_xpic_h.sample_i[13]$_DFF_PN0_``
     - ``u_xpic_h.g_mac[0].u_mac.op_digit_q[9]$_DFF_PN0_``
   * - shift
     - fast
     - setup
     - clk_axi
     - +27.862
     - ``axi_awaddr[9]``
     - ``u_regs.u_config_gate.u_cell``
   * - shift
     - fast
     - setup
     - clk_core
     - +29.185
     - ``u_mbist.odd_pipe[2]$_DFF_PN0_``
     - ``u_mbist.mismatch[0]$_DFF_PN0_``
   * - shift
     - fast
     - hold
     - clk_axi
     - -1.139
     - ``u_regs.axi_rdata[29]$_DFFE_PN0P_``
     - ``u_regs.axi_rdata[28]$_DFFE_PN0P_``
   * - shift
     - fast
     - hold
     - clk_core
     - -0.295
     - ``u_reasm.bank_addr[1][15]$_DFFE_PP_``
     - ``u_reasm.u_bank_v1.u_macro``
