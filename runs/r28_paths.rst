r28: worst paths per mode
=========================

Worst setup and hold path of the two worst path groups in each mode and at each corner, from the
sign-off command's timing reports of run r28 (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``,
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
     - -15.287
     - ``u_reasm.read_bank_stage[2][0]$_DFF_P_``
     - ``u_reasm.side_word[1][25]$_DFF_P_``
   * - func
     - slow
     - setup
     - clk_axi
     - -2.512
     - ``axi_awaddr[11]``
     - ``u_regs.cfg_miss_limit[3]$_SDFFE_PP0P_``
   * - func
     - slow
     - hold
     - clk_axi
     - -1.111
     - ``u_xpic_h.coef_re[10]$_DFF_PN0_``
     - ``u_regs.read_core_data[10]$_DFFE_PN0P_``
   * - func
     - slow
     - hold
     - clk_core
     - -0.984
     - ``u_reasm.u_bank_v3.rdata[12]$_DFF_P_``
     - ``u_reasm.u_bank_v3.rdata[8]$_DFF_P_``
   * - func
     - fast
     - setup
     - clk_core
     - -0.844
     - ``u_reasm.read_bank_stage[2][0]$_DFF_P_``
     - ``u_reasm.side_word[1][25]$_DFF_P_``
   * - func
     - fast
     - setup
     - clk_egr
     - +2.344
     - ``egr_ready``
     - ``u_egress.egr_data[25]$_DFFE_PN0P_``
   * - func
     - fast
     - hold
     - clk_core
     - -0.863
     - ``u_reasm.u_bank_v3.rdata[12]$_DFF_P_``
     - ``u_reasm.u_bank_v3.rdata[8]$_DFF_P_``
   * - func
     - fast
     - hold
     - clk_axi
     - -0.388
     - ``u_xpic_h.coef_re[10]$_DFF_PN0_``
     - ``u_regs.read_core_data[10]$_DFFE_PN0P_``
   * - bist
     - slow
     - setup
     - clk_core
     - -15.287
     - ``u_reasm.read_bank_stage[2][0]$_DFF_P_``
     - ``u_reasm.side_word[1][25]$_DFF_P_``
   * - bist
     - slow
     - setup
     - clk_axi
     - -2.512
     - ``axi_awaddr[11]``
     - ``u_regs.cfg_miss_limit[3]$_SDFFE_PP0P_``
   * - bist
     - slow
     - hold
     - clk_axi
     - -1.111
     - ``u_xpic_h.coef_re[10]$_DFF_PN0_``
     - ``u_regs.read_core_data[10]$_DFFE_PN0P_``
   * - bist
     - slow
     - hold
     - clk_core
     - -0.984
     - ``u_reasm.u_bank_v3.rdata[12]$_DFF_P_``
     - ``u_reasm.u_bank_v3.rdata[8]$_DFF_P_``
   * - bist
     - fast
     - setup
     - clk_core
     - -0.844
     - ``u_reasm.read_bank_stage[2][0]$_DFF_P_``
     - ``u_reasm.side_word[1][25]$_DFF_P_``
   * - bist
     - fast
     - setup
     - clk_egr
     - +2.344
     - ``egr_ready``
     - ``u_egress.egr_data[25]$_DFFE_PN0P_``
   * - bist
     - fast
     - hold
     - clk_core
     - -0.863
     - ``u_reasm.u_bank_v3.rdata[12]$_DFF_P_``
     - ``u_reasm.u_bank_v3.rdata[8]$_DFF_P_``
   * - bist
     - fast
     - hold
     - clk_axi
     - -0.388
     - ``u_xpic_h.coef_re[10]$_DFF_PN0_``
     - ``u_regs.read_core_data[10]$_DFFE_PN0P_``
   * - shift
     - slow
     - setup
     - clk_core
     - +16.381
     - ``u_reasm.read_bank_stage[2][0]$_DFF_P_``
     - ``u_reasm.side_word[1][25]$_DFF_P_``
   * - shift
     - slow
     - setup
     - clk_axi
     - +22.024
     - ``axi_awaddr[11]``
     - ``u_regs.cfg_miss_limit[3]$_SDFFE_PP0P_``
   * - shift
     - slow
     - hold
     - clk_axi
     - -1.111
     - ``u_xpic_h.coef_re[10]$_DFF_PN0_``
     - ``u_regs.read_core_data[10]$_DFFE_PN0P_``
   * - shift
     - slow
     - hold
     - clk_core
     - -0.984
     - ``u_reasm.u_bank_v3.rdata[12]$_DFF_P_``
     - ``u_reasm.u_bank_v3.rdata[8]$_DFF_P_``
   * - shift
     - fast
     - setup
     - clk_axi
     - +28.361
     - ``axi_awaddr[11]``
     - ``u_regs.cfg_miss_limit[3]$_SDFFE_PP0P_``
   * - shift
     - fast
     - setup
     - clk_core
     - +30.351
     - ``test_scan_in[3]``
     - ``u_xpic_h.own_line_q[30]$_DFF_PN0_``
   * - shift
     - fast
     - hold
     - clk_core
     - -0.863
     - ``u_reasm.u_bank_v3.rdata[12]$_DFF_P_``
     - ``u_reasm.u_bank_v3.rdata[8]$_DFF_P_``
   * - shift
     - fast
     - hold
     - clk_axi
     - -0.388
     - ``u_xpic_h.coef_re[10]$_DFF_PN0_``
     - ``u_regs.read_core_data[10]$_DFFE_PN0P_``
