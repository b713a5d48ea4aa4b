r43: worst paths per mode
=========================

Worst setup and hold path of the two worst path groups in each mode and at each corner, from the
sign-off command's timing reports of run r43 (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``,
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
     - -2.727
     - ``u_mbist.odd_pipe[2]$_DFF_PN0_``
     - ``u_mbist.mismatch[4]$_DFF_PN0_``
   * - func
     - slow
     - setup
     - asynchronous
     - -0.970
     - ``u_reset_core.released$_DFF_PN0_``
     - ``u_xpic_h.g_mac[0].u_mac.carry_re[26]$_DFF_PN0_``
   * - func
     - slow
     - hold
     - clk_core
     - +0.059
     - ``test_scan_in[0]``
     - ``u_sync.u_corr_h.part_swapped[2]$_DFF_PN0_``
   * - func
     - slow
     - hold
     - clk_axi
     - +0.217
     - ``axi_wdata[30]``
     - ``u_regs.cfg_uw_i[30]$_SDFFE_PP0P_``
   * - func
     - fast
     - setup
     - clk_egr
     - +2.563
     - ``egr_ready``
     - ``u_egress.egr_data[25]$_DFFE_PN0P_``
   * - func
     - fast
     - setup
     - clk_core
     - +3.535
     - ``u_mbist.odd_pipe[2]$_DFF_PN0_``
     - ``u_mbist.mismatch[4]$_DFF_PN0_``
   * - func
     - fast
     - hold
     - clk_core
     - -0.032
     - ``test_scan_in[0]``
     - ``u_sync.u_corr_h.part_swapped[2]$_DFF_PN0_``
   * - func
     - fast
     - hold
     - clk_axi
     - +0.062
     - ``axi_wdata[30]``
     - ``u_regs.cfg_uw_i[30]$_SDFFE_PP0P_``
   * - bist
     - slow
     - setup
     - clk_core
     - -2.727
     - ``u_mbist.odd_pipe[2]$_DFF_PN0_``
     - ``u_mbist.mismatch[4]$_DFF_PN0_``
   * - bist
     - slow
     - setup
     - asynchronous
     - -0.970
     - ``u_reset_core.released$_DFF_PN0_``
     - ``u_xpic_h.g_mac[0].u_mac.carry_re[26]$_DFF_PN0_``
   * - bist
     - slow
     - hold
     - clk_core
     - +0.049
     - ``test_scan_in[0]``
     - ``u_sync.u_corr_h.part_swapped[2]$_DFF_PN0_``
   * - bist
     - slow
     - hold
     - clk_axi
     - +0.217
     - ``axi_wdata[30]``
     - ``u_regs.cfg_uw_i[30]$_SDFFE_PP0P_``
   * - bist
     - fast
     - setup
     - clk_egr
     - +2.563
     - ``egr_ready``
     - ``u_egress.egr_data[25]$_DFFE_PN0P_``
   * - bist
     - fast
     - setup
     - clk_core
     - +3.535
     - ``u_mbist.odd_pipe[2]$_DFF_PN0_``
     - ``u_mbist.mismatch[4]$_DFF_PN0_``
   * - bist
     - fast
     - hold
     - clk_core
     - -0.036
     - ``test_scan_in[0]``
     - ``u_sync.u_corr_h.part_swapped[2]$_DFF_PN0_``
   * - bist
     - fast
     - hold
     - clk_axi
     - +0.062
     - ``axi_wdata[30]``
     - ``u_regs.cfg_uw_i[30]$_SDFFE_PP0P_``
   * - shift
     - slow
     - setup
     - clk_axi
     - +26.087
     - ``axi_arvalid``
     - ``u_regs.read_index[3]$_DFFE_PN0P_``
   * - shift
     - slow
     - setup
     - clk_core
     - +28.941
     - ``u_mbist.odd_pipe[2]$_DFF_PN0_``
     - ``u_mbist.mismatch[4]$_DFF_PN0_``
   * - shift
     - slow
     - hold
     - clk_core
     - +0.059
     - ``test_scan_in[0]``
     - ``u_sync.u_corr_h.part_swapped[2]$_DFF_PN0_``
   * - shift
     - slow
     - hold
     - clk_axi
     - +0.217
     - ``axi_wdata[30]``
     - ``u_regs.cfg_uw_i[30]$_SDFFE_PP0P_``
   * - shift
     - fast
     - setup
     - clk_axi
     - +29.519
     - ``axi_arvalid``
     - ``u_regs.read_index[7]$_DFFE_PN0P_``
   * - shift
     - fast
     - setup
     - clk_core
     - +30.655
     - ``test_scan_in[5]``
     - ``u_reasm.u_side_h.desc_seq[1][6]$_DFFE_PP_``
   * - shift
     - fast
     - hold
     - clk_core
     - -0.032
     - ``test_scan_in[0]``
     - ``u_sync.u_corr_h.part_swapped[2]$_DFF_PN0_``
   * - shift
     - fast
     - hold
     - clk_axi
     - +0.062
     - ``axi_wdata[30]``
     - ``u_regs.cfg_uw_i[30]$_SDFFE_PP0P_``
