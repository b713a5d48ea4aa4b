r18: worst paths after the clock tree
======================================

The clock-tree database of r18 was timed in one session per mode (``func``, ``bist`` and ``shift``
SDC), with propagated clocks and placement parasitics, setup at the slow corner and hold at the fast
corner. These are estimates: the sign-off timing on extracted parasitics has not run. Each row is the
worst path of one path group.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - group
     - startpoint
     - endpoint
     - slack (ns)
   * - func
     - setup, slow
     - asynchronous
     - ``u_reset_core.released$_DFF_PN0_``
     - ``u_xpic_v.own_line_q[2]$_DFF_PN0_``
     - 1.257
   * - func
     - setup, slow
     - path delay
     - ``u_egress.b_ren_lo$_DFF_PN0_``
     - ``u_egress.u_fifo_lo.u_macro``
     - 3.062
   * - func
     - setup, slow
     - clk_axi
     - ``axi_awaddr[8]``
     - ``u_regs.cfg_uw_q[1]$_SDFFE_PP0P_``
     - 0.556
   * - func
     - setup, slow
     - clk_core
     - ``u_mbist.odd_pipe[2]$_DFF_PN0_``
     - ``u_mbist.mismatch[0]$_DFF_PN0_``
     - -0.003
   * - func
     - setup, slow
     - clk_core_b_hi
     - ``u_egress.u_fifo_hi.u_macro``
     - ``u_egress.u_fifo_hi.b_rdata[3]$_DFF_P_``
     - 0.621
   * - func
     - setup, slow
     - clk_core_b_lo
     - ``u_egress.u_fifo_lo.u_macro``
     - ``u_egress.u_fifo_lo.b_rdata[1]$_DFF_P_``
     - 0.530
   * - func
     - setup, slow
     - clk_egr
     - ``egr_ready``
     - ``u_egress.egr_data[5]$_DFFE_PN0P_``
     - 0.082
   * - func
     - setup, slow
     - clk_egr_b_hi
     - ``u_egress.u_fifo_hi.u_macro``
     - ``u_egress.u_fifo_hi.b_rdata[3]$_DFF_P_``
     - 1.249
   * - func
     - setup, slow
     - clk_egr_b_lo
     - ``u_egress.u_fifo_lo.u_macro``
     - ``u_egress.u_fifo_lo.b_rdata[1]$_DFF_P_``
     - 1.158
   * - func
     - hold, fast
     - asynchronous
     - ``u_reset_axi.released$_DFF_PN0_``
     - ``u_regs.u_echo_sync.q$_DFF_PN0_``
     - 0.489
   * - func
     - hold, fast
     - clk_axi
     - ``test_mbist_start``
     - ``u_regs.test_start_port$_DFF_PN0_``
     - 0.093
   * - func
     - hold, fast
     - clk_core
     - ``u_deframe_v.mem_din[21]$_DFFE_PP_``
     - ``u_deframe_v.u_buffer.u_macro``
     - 0.038
   * - func
     - hold, fast
     - clk_core_b_hi
     - ``u_egress.u_fifo_hi.b_rdata[18]$_DFF_P_``
     - ``u_egress.u_fifo_hi.b_rdata[20]$_DFF_P_``
     - 0.190
   * - func
     - hold, fast
     - clk_core_b_lo
     - ``u_egress.u_fifo_lo.b_rdata[15]$_DFF_P_``
     - ``u_egress.u_fifo_lo.b_rdata[3]$_DFF_P_``
     - 0.191
   * - func
     - hold, fast
     - clk_egr
     - ``test_scan_in[7]``
     - ``u_egress.u_core_reset_egr.meta$_DFF_PN0_``
     - 0.099
   * - func
     - hold, fast
     - clk_egr_b_hi
     - ``u_egress.b_ren_hi$_DFF_PN0_``
     - ``u_egress.u_fifo_hi.u_macro``
     - 0.080
   * - func
     - hold, fast
     - clk_egr_b_lo
     - ``u_egress.b_addr[7]$_DFFE_PN0P_``
     - ``u_egress.u_fifo_lo.u_macro``
     - 0.078
   * - bist
     - setup, slow
     - asynchronous
     - ``u_reset_core.released$_DFF_PN0_``
     - ``u_xpic_v.own_line_q[2]$_DFF_PN0_``
     - 1.257
   * - bist
     - setup, slow
     - path delay
     - ``u_egress.b_ren_lo$_DFF_PN0_``
     - ``u_egress.u_fifo_lo.u_macro``
     - 3.062
   * - bist
     - setup, slow
     - clk_axi
     - ``axi_awaddr[8]``
     - ``u_regs.cfg_uw_q[1]$_SDFFE_PP0P_``
     - 0.556
   * - bist
     - setup, slow
     - clk_core
     - ``u_mbist.odd_pipe[2]$_DFF_PN0_``
     - ``u_mbist.mismatch[0]$_DFF_PN0_``
     - -0.003
   * - bist
     - setup, slow
     - clk_egr
     - ``egr_ready``
     - ``u_egress.egr_data[5]$_DFFE_PN0P_``
     - 0.082
   * - bist
     - hold, fast
     - asynchronous
     - ``u_reset_axi.released$_DFF_PN0_``
     - ``u_regs.u_echo_sync.q$_DFF_PN0_``
     - 0.489
   * - bist
     - hold, fast
     - clk_axi
     - ``test_mbist_start``
     - ``u_regs.test_start_port$_DFF_PN0_``
     - 0.093
   * - bist
     - hold, fast
     - clk_core
     - ``u_deframe_v.mem_din[21]$_DFFE_PP_``
     - ``u_deframe_v.u_buffer.u_macro``
     - 0.038
   * - bist
     - hold, fast
     - clk_egr
     - ``test_scan_in[7]``
     - ``u_egress.u_core_reset_egr.meta$_DFF_PN0_``
     - 0.099
   * - shift
     - setup, slow
     - path delay
     - ``u_egress.u_fifo_hi.b_rdata[26]$_DFF_P_``
     - ``u_mbist.mismatch[11]$_DFF_PN0_``
     - 36.547
   * - shift
     - setup, slow
     - clk_axi
     - ``axi_awaddr[8]``
     - ``u_regs.cfg_uw_q[1]$_SDFFE_PP0P_``
     - 25.092
   * - shift
     - setup, slow
     - clk_core
     - ``test_scan_in[5]``
     - ``u_reasm.u_side_h.desc_start[2][6]$_DFFE_PP_``
     - 28.804
   * - shift
     - setup, slow
     - clk_egr
     - ``u_egress.beats_left[3]$_DFFE_PN0P_``
     - ``test_scan_out[7]``
     - 30.114
   * - shift
     - hold, fast
     - clk_axi
     - ``test_mbist_start``
     - ``u_regs.test_start_port$_DFF_PN0_``
     - 0.093
   * - shift
     - hold, fast
     - clk_core
     - ``u_deframe_v.mem_din[21]$_DFFE_PP_``
     - ``u_deframe_v.u_buffer.u_macro``
     - 0.038
   * - shift
     - hold, fast
     - clk_egr
     - ``test_scan_in[7]``
     - ``u_egress.u_core_reset_egr.meta$_DFF_PN0_``
     - 0.071

The one setup miss is in the memory test's compare pipeline (-0.003 ns). In every mode the first flop
of scan chain 7 is the first stage of a reset synchronizer of the egress domain
(``u_egress.u_core_reset_egr.meta``), fed from ``test_scan_in[7]``. Its hold slack is positive, but
the crossings check of the sign-off command, which has not run, may object to a chain that touches
a synchronizer's first stage; that is listed as open.
