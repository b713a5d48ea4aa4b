# made by scripts/area_account.py enables, the synthesis of commit 56495a7
clock,clock net,enable,polarity,group,registers,unit,types,multiplexer um2
clk_core,clk_core,,high,"pack_acc, pack_fill",36,u_deframe_h,$_DFFE_PN0P_,510.4
clk_core,clk_core,,high,df_data,32,u_deframe_h,$_DFFE_PN0P_,453.7
clk_core,clk_core,,high,df_data,32,u_deframe_h,$_DFFE_PN0P_,453.7
clk_core,clk_core,,high,mem_din,32,u_deframe_h,$_DFFE_PP_,453.7
clk_core,clk_core,,high,"marker_seq, marker_tag and 1 more",22,u_deframe_h,$_DFFE_PP_,311.9
clk_core,clk_core,,high,"marker_seq, marker_tag and 1 more",22,u_deframe_h,$_DFFE_PP_,311.9
clk_core,clk_core,,high,"marker_seq, marker_tag and 1 more",22,u_deframe_h,$_DFFE_PP_,311.9
clk_core,clk_core,,high,"marker_seq, marker_tag and 1 more",22,u_deframe_h,$_DFFE_PP_,311.9
clk_core,clk_core,,high,"seq_expected, frames_since",19,u_deframe_h,$_DFFE_PN0P_,269.4
clk_core,clk_core,,high,header_fields,16,u_deframe_h,$_DFFE_PN0P_,226.8
clk_core,clk_core,,high,"df_seq, marker_rd",15,u_deframe_h,$_DFFE_PN0P_,212.7
clk_core,clk_core,,high,candidate_next,12,u_deframe_h,$_DFFE_PN0P_,170.1
clk_core,clk_core,,high,"position_next, position_valid",12,u_deframe_h,$_DFFE_PN0P_,170.1
clk_core,clk_core,,high,entry_ptr,8,u_deframe_h,$_DFFE_PN0P_,113.4
clk_core,clk_core,,high,header_crc,8,u_deframe_h,$_DFFE_PN0P_,113.4
clk_core,clk_core,,high,mem_addr,8,u_deframe_h,$_DFFE_PN0P_,113.4
clk_core,clk_core,,high,read_ptr,8,u_deframe_h,$_DFFE_PN0P_,113.4
clk_core,clk_core,,high,"profile, frame_ok",4,u_deframe_h,$_DFFE_PN0P_,56.7
clk_core,clk_core,,high,marker_wr,3,u_deframe_h,$_DFFE_PN0P_,42.5
clk_core,clk_core,,high,pack_width,3,u_deframe_h,$_DFFE_PN0P_,42.5
clk_core,clk_core,,high,df_kind,2,u_deframe_h,$_DFFE_PN0P_,28.4
clk_core,clk_core,,high,candidate_valid,1,u_deframe_h,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,close_kind,1,u_deframe_h,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,close_pending,1,u_deframe_h,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,crc_mismatch,1,u_deframe_h,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,df_valid,1,u_deframe_h,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,entry_ptr,1,u_deframe_h,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,entry_valid,1,u_deframe_h,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,frame_open,1,u_deframe_h,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,history_valid,1,u_deframe_h,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,"pack_acc, pack_fill",36,u_deframe_v,$_DFFE_PN0P_,510.4
clk_core,clk_core,,high,df_data,32,u_deframe_v,$_DFFE_PN0P_,453.7
clk_core,clk_core,,high,df_data,32,u_deframe_v,$_DFFE_PN0P_,453.7
clk_core,clk_core,,high,mem_din,32,u_deframe_v,$_DFFE_PP_,453.7
clk_core,clk_core,,high,"marker_seq, marker_tag and 1 more",22,u_deframe_v,$_DFFE_PP_,311.9
clk_core,clk_core,,high,"marker_seq, marker_tag and 1 more",22,u_deframe_v,$_DFFE_PP_,311.9
clk_core,clk_core,,high,"marker_seq, marker_tag and 1 more",22,u_deframe_v,$_DFFE_PP_,311.9
clk_core,clk_core,,high,"marker_seq, marker_tag and 1 more",22,u_deframe_v,$_DFFE_PP_,311.9
clk_core,clk_core,,high,"seq_expected, frames_since",19,u_deframe_v,$_DFFE_PN0P_,269.4
clk_core,clk_core,,high,header_fields,16,u_deframe_v,$_DFFE_PN0P_,226.8
clk_core,clk_core,,high,"df_seq, marker_rd",15,u_deframe_v,$_DFFE_PN0P_,212.7
clk_core,clk_core,,high,candidate_next,12,u_deframe_v,$_DFFE_PN0P_,170.1
clk_core,clk_core,,high,"position_next, position_valid",12,u_deframe_v,$_DFFE_PN0P_,170.1
clk_core,clk_core,,high,entry_ptr,8,u_deframe_v,$_DFFE_PN0P_,113.4
clk_core,clk_core,,high,header_crc,8,u_deframe_v,$_DFFE_PN0P_,113.4
clk_core,clk_core,,high,mem_addr,8,u_deframe_v,$_DFFE_PN0P_,113.4
clk_core,clk_core,,high,read_ptr,8,u_deframe_v,$_DFFE_PN0P_,113.4
clk_core,clk_core,,high,"profile, frame_ok",4,u_deframe_v,$_DFFE_PN0P_,56.7
clk_core,clk_core,,high,marker_wr,3,u_deframe_v,$_DFFE_PN0P_,42.5
clk_core,clk_core,,high,pack_width,3,u_deframe_v,$_DFFE_PN0P_,42.5
clk_core,clk_core,,high,df_kind,2,u_deframe_v,$_DFFE_PN0P_,28.4
clk_core,clk_core,,high,candidate_valid,1,u_deframe_v,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,close_kind,1,u_deframe_v,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,close_pending,1,u_deframe_v,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,crc_mismatch,1,u_deframe_v,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,df_valid,1,u_deframe_v,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,entry_ptr,1,u_deframe_v,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,entry_valid,1,u_deframe_v,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,frame_open,1,u_deframe_v,$_DFFE_PN0P_,14.2
clk_core,clk_core,,high,history_valid,1,u_deframe_v,$_DFFE_PN0P_,14.2
clk_core,clk_core,wr_valid,high,a_din,64,u_egress,$_DFFE_PP_,1038.2
clk_egr,clk_egr,u_egress.in_valid,high,"skid_data, skid_flags and 1 more",37,u_egress,$_DFFE_PN0P_,600.2
clk_egr,clk_egr,u_egress.output_load,high,"egr_data, egr_eof and 3 more",36,u_egress,$_DFFE_PN0P_,584.0
clk_egr,clk_egr,,high,"landing_data, landing_flags",35,u_egress,$_DFFE_PN0P_,567.7
clk_egr,clk_egr,,high,"landing_data, landing_flags",35,u_egress,$_DFFE_PN0P_,567.7
clk_egr,clk_egr,,high,"landing_data, landing_flags",35,u_egress,$_DFFE_PN0P_,567.7
clk_egr,clk_egr,,high,"landing_data, landing_flags",35,u_egress,$_DFFE_PN0P_,567.7
clk_egr,clk_egr,,high,"read_ptr, read_gray",17,u_egress,$_DFFE_PN0P_,275.8
clk_core,clk_core,,high,"write_ptr, a_addr",17,u_egress,$_DFFE_PN0P_,275.8
clk_egr,clk_egr,,high,"beats_left, beat_high and 1 more",13,u_egress,$_DFFE_PN0P_,210.9
clk_core,clk_core,,high,length_entry,10,u_egress,$_DFFE_PN0P_,162.2
clk_core,clk_core,,high,length_entry,10,u_egress,$_DFFE_PN0P_,162.2
clk_core,clk_core,,high,length_entry,10,u_egress,$_DFFE_PN0P_,162.2
clk_core,clk_core,,high,length_entry,10,u_egress,$_DFFE_PN0P_,162.2
clk_core,clk_core,,high,length_entry,10,u_egress,$_DFFE_PN0P_,162.2
clk_core,clk_core,,high,length_entry,10,u_egress,$_DFFE_PN0P_,162.2
clk_core,clk_core,,high,length_entry,10,u_egress,$_DFFE_PN0P_,162.2
clk_core,clk_core,,high,length_entry,10,u_egress,$_DFFE_PN0P_,162.2
clk_egr,clk_egr,u_egress.issue,high,b_addr,8,u_egress,$_DFFE_PN0P_,129.8
clk_egr,clk_egr,,high,"length_rd_gray, length_rd",7,u_egress,$_DFFE_PN0P_,113.5
clk_core,clk_core,,high,length_wr,4,u_egress,$_DFFE_PN0P_,64.9
clk_core,clk_core,,high,release_count,4,u_egress,$_DFFE_PN0P_,64.9
clk_core,clk_core,,high,u_fifo_hi.alt_idle_count,4,u_egress,$_DFFE_PN0P_,64.9
clk_core,clk_core,,high,u_fifo_lo.alt_idle_count,4,u_egress,$_DFFE_PN0P_,64.9
clk_egr,clk_egr,u_egress.landing_push,high,landing_wr,2,u_egress,$_DFFE_PN0P_,32.4
clk_egr,clk_egr,,high,err_pending,1,u_egress,$_DFFE_PN0P_,16.2
clk_egr,clk_egr,,high,frame_active,1,u_egress,$_DFFE_PN0P_,16.2
clk_egr,clk_egr,,high,skid_valid,1,u_egress,$_DFFE_PN0P_,16.2
clk_core,clk_core,,high,stop_request,1,u_egress,$_DFFE_PN0P_,16.2
clk_core,clk_core,,high,u_fifo_hi.alt_request,1,u_egress,$_DFFE_PN0P_,16.2
clk_core,clk_core,,high,u_fifo_lo.alt_request,1,u_egress,$_DFFE_PN0P_,16.2
clk_core,clk_core,u_input.pair_ready,high,"pair_h_i, pair_h_q and 6 more",44,u_input,$_DFFE_PN0P_,906.5
clk_core,clk_core,u_input.arrive_h,high,"held_h_i, held_h_q",20,u_input,$_DFFE_PN0P_,412.1
clk_core,clk_core,u_input.arrive_v,high,"held_v_i, held_v_q",20,u_input,$_DFFE_PN0P_,412.1
clk_core,clk_core,,high,address,8,u_mbist,$_DFFE_PN0P_,112.6
clk_core,clk_core,,high,element,3,u_mbist,$_DFFE_PN0P_,42.2
clk_core,clk_core,,high,state,3,u_mbist,$_DFFE_PN0P_,42.2
clk_core,clk_core,,high,wait_count,3,u_mbist,$_DFFE_PN0P_,42.2
clk_core,clk_core,,high,"done, register_run",2,u_mbist,$_DFFE_PN0P_,28.1
clk_core,clk_core,,high,checkerboard,1,u_mbist,$_DFFE_PN0P_,14.1
clk_core,clk_core,,high,second_op,1,u_mbist,$_DFFE_PN0P_,14.1
clk_core,clk_core,u_reasm.u_side_h.transfer,high,"u_side_h.event_data, u_side_h.event_seq and 1 more",78,u_reasm,$_DFFE_PP_,1231.6
clk_core,clk_core,u_reasm.u_side_v.transfer,high,"u_side_v.event_data, u_side_v.event_seq and 1 more",78,u_reasm,$_DFFE_PP_,1231.6
clk_core,clk_core,,high,"u_side_h.desc_seq, u_side_h.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_h.desc_seq, u_side_h.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_h.desc_seq, u_side_h.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_h.desc_seq, u_side_h.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_h.desc_seq, u_side_h.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_h.desc_seq, u_side_h.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_h.desc_seq, u_side_h.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_h.desc_seq, u_side_h.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_v.desc_seq, u_side_v.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_v.desc_seq, u_side_v.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_v.desc_seq, u_side_v.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_v.desc_seq, u_side_v.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_v.desc_seq, u_side_v.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_v.desc_seq, u_side_v.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_v.desc_seq, u_side_v.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"u_side_v.desc_seq, u_side_v.desc_start and 1 more",28,u_reasm,$_DFFE_PP_,442.1
clk_core,clk_core,,high,"read_addr, read_left",19,u_reasm,$_DFFE_PN0P_,300.0
clk_core,clk_core,,high,expected,12,u_reasm,$_DFFE_PN0P_,189.5
clk_core,clk_core,,high,u_side_h.frame_start,10,u_reasm,$_DFFE_PN0P_,157.9
clk_core,clk_core,,high,u_side_h.write_pointer,10,u_reasm,$_DFFE_PN0P_,157.9
clk_core,clk_core,,high,u_side_v.frame_start,10,u_reasm,$_DFFE_PN0P_,157.9
clk_core,clk_core,,high,u_side_v.write_pointer,10,u_reasm,$_DFFE_PN0P_,157.9
clk_core,clk_core,,high,u_side_h.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_h.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_h.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_h.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_h.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_h.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_h.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_h.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_h.frame_words,9,u_reasm,$_DFFE_PN0P_,142.1
clk_core,clk_core,,high,u_side_v.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_v.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_v.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_v.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_v.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_v.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_v.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_v.desc_len,9,u_reasm,$_DFFE_PP_,142.1
clk_core,clk_core,,high,u_side_v.frame_words,9,u_reasm,$_DFFE_PN0P_,142.1
clk_core,clk_core,,high,bank_addr,8,u_reasm,$_DFFE_PP_,126.3
clk_core,clk_core,,high,bank_addr,8,u_reasm,$_DFFE_PP_,126.3
clk_core,clk_core,,high,bank_addr,8,u_reasm,$_DFFE_PP_,126.3
clk_core,clk_core,,high,bank_addr,8,u_reasm,$_DFFE_PP_,126.3
clk_core,clk_core,,high,bank_addr,8,u_reasm,$_DFFE_PP_,126.3
clk_core,clk_core,,high,bank_addr,8,u_reasm,$_DFFE_PP_,126.3
clk_core,clk_core,,high,bank_addr,8,u_reasm,$_DFFE_PP_,126.3
clk_core,clk_core,,high,bank_addr,8,u_reasm,$_DFFE_PP_,126.3
clk_core,clk_core,,high,u_side_h.desc_flushed,8,u_reasm,$_DFFE_PN0P_,126.3
clk_core,clk_core,,high,u_side_v.desc_flushed,8,u_reasm,$_DFFE_PN0P_,126.3
clk_core,clk_core,,high,epoch,6,u_reasm,$_DFFE_PN0P_,94.7
clk_core,clk_core,,high,u_side_h.tail_index,3,u_reasm,$_DFFE_PN0P_,47.4
clk_core,clk_core,,high,u_side_v.tail_index,3,u_reasm,$_DFFE_PN0P_,47.4
clk_core,clk_core,,high,state,2,u_reasm,$_DFFE_PN0P_,31.6
clk_core,clk_core,,high,pair_dropped,1,u_reasm,$_DFFE_PN0P_,15.8
clk_core,clk_core,,high,read_side,1,u_reasm,$_DFFE_PN0P_,15.8
clk_core,clk_core,,high,u_side_h.receiving,1,u_reasm,$_DFFE_PN0P_,15.8
clk_core,clk_core,,high,u_side_v.receiving,1,u_reasm,$_DFFE_PN0P_,15.8
clk_axi,clk_axi,,high,"read_local_data, read_index and 2 more",44,u_regs,$_DFFE_PN0P_,820.1
clk_axi,clk_axi,u_regs.read_load,high,"axi_rdata, axi_rresp and 1 more",34,u_regs,$_DFFE_PN0P_,633.7
clk_axi,clk_axi,,high,read_core_data,30,u_regs,$_DFFE_PN0P_,559.2
clk_core,clk_core,,high,counter,16,u_regs,$_DFFE_PN0P_,298.2
clk_core,clk_core,,high,counter,16,u_regs,$_DFFE_PN0P_,298.2
clk_core,clk_core,,high,counter,16,u_regs,$_DFFE_PN0P_,298.2
clk_core,clk_core,,high,counter,16,u_regs,$_DFFE_PN0P_,298.2
clk_core,clk_core,,high,counter,16,u_regs,$_DFFE_PN0P_,298.2
clk_core,clk_core,,high,counter,16,u_regs,$_DFFE_PN0P_,298.2
clk_core,clk_core,,high,counter,16,u_regs,$_DFFE_PN0P_,298.2
clk_core,clk_core,,high,counter,16,u_regs,$_DFFE_PN0P_,298.2
clk_core,clk_core,,high,counter,16,u_regs,$_DFFE_PN0P_,298.2
clk_core,clk_core,,high,counter,16,u_regs,$_DFFE_PN0P_,298.2
clk_core,clk_core,,high,counter,16,u_regs,$_DFFE_PN0P_,298.2
clk_core,clk_core,,high,counter,16,u_regs,$_DFFE_PN0P_,298.2
clk_core,clk_core,,high,counter,16,u_regs,$_DFFE_PN0P_,298.2
clk_axi,u_regs.config_clock,,high,cfg_uw_i,8,u_regs,$_SDFFE_PP0P_ $_SDFFE_PP1P_,149.1
clk_axi,u_regs.config_clock,,high,cfg_uw_i,8,u_regs,$_SDFFE_PP0P_ $_SDFFE_PP1P_,149.1
clk_axi,u_regs.config_clock,,high,cfg_uw_i,8,u_regs,$_SDFFE_PP0P_ $_SDFFE_PP1P_,149.1
clk_axi,u_regs.config_clock,,high,cfg_uw_i,8,u_regs,$_SDFFE_PP0P_ $_SDFFE_PP1P_,149.1
clk_axi,u_regs.config_clock,,high,cfg_uw_q,8,u_regs,$_SDFFE_PP0P_ $_SDFFE_PP1P_,149.1
clk_axi,u_regs.config_clock,,high,cfg_uw_q,8,u_regs,$_SDFFE_PP0P_ $_SDFFE_PP1P_,149.1
clk_axi,u_regs.config_clock,,high,cfg_uw_q,8,u_regs,$_SDFFE_PP0P_ $_SDFFE_PP1P_,149.1
clk_axi,u_regs.config_clock,,high,cfg_uw_q,8,u_regs,$_SDFFE_PP0P_ $_SDFFE_PP1P_,149.1
clk_axi,u_regs.config_clock,,high,cfg_acq_thr,7,u_regs,$_SDFFE_PP0P_ $_SDFFE_PP1P_,130.5
clk_axi,u_regs.config_clock,,high,cfg_trk_thr,7,u_regs,$_SDFFE_PP0P_ $_SDFFE_PP1P_,130.5
clk_axi,u_regs.config_clock,,high,"cfg_mu_shift, cfg_adapt and 1 more",6,u_regs,$_SDFFE_PP0P_ $_SDFFE_PP1P_,111.8
clk_axi,clk_axi,,high,"cmd_bits, cmd_toggle",5,u_regs,$_DFFE_PN0P_,93.2
clk_axi,u_regs.config_clock,,high,cfg_miss_limit,4,u_regs,$_SDFFE_PP0P_ $_SDFFE_PP1P_,74.6
clk_axi,clk_axi,,high,"read_count, read_error",4,u_regs,$_DFFE_PN0P_,74.6
clk_axi,clk_axi,,high,"write_count, write_error",4,u_regs,$_DFFE_PN0P_,74.6
clk_axi,clk_axi,,high,settle_count,3,u_regs,$_DFFE_PN0P_,55.9
clk_axi,clk_axi,u_regs.response_load,high,"axi_bresp, axi_bvalid",2,u_regs,$_DFFE_PN0P_,37.3
clk_axi,clk_axi,,high,test_toggle,1,u_regs,$_DFFE_PN0P_,18.6
clk_axi,clk_axi,,high,write_cmd,1,u_regs,$_DFFE_PN0P_,18.6
clk_axi,clk_axi,,high,write_resp,1,u_regs,$_DFFE_PN0P_,18.6
clk_core,clk_core,,high,"u_corr_h.history_i, u_corr_h.history_q and 2 more",124,u_sync,$_DFFE_PN0P_,1197.7
clk_core,clk_core,,high,position,11,u_sync,$_DFFE_PN0P_,106.2
clk_core,clk_core,,high,"last_pass_h, last_pass_v",8,u_sync,$_DFFE_PN0P_,77.3
clk_core,clk_core,,high,"candidate_h, candidate_v",4,u_sync,$_DFFE_PN0P_,38.6
clk_core,clk_core,,high,miss_count,4,u_sync,$_DFFE_PN0P_,38.6
clk_core,clk_core,,high,"before_h, before_v",2,u_sync,$_DFFE_PN0P_,19.3
clk_core,clk_core,,high,"hold_h, hold_v",2,u_sync,$_DFFE_PN0P_,19.3
clk_core,clk_core,,high,rot_h,2,u_sync,$_DFFE_PN0P_,19.3
clk_core,clk_core,,high,rot_v,2,u_sync,$_DFFE_PN0P_,19.3
clk_core,clk_core,,high,watch_v_later,1,u_sync,$_DFFE_PN0P_,9.7
clk_core,clk_core,u_xpic_h.stage[4],high,"tag_hold_pos, tag_hold_class",13,u_xpic_h,$_DFFE_PN0P_,202.3
clk_core,clk_core,u_xpic_v.stage[4],high,"tag_hold_pos, tag_hold_class",13,u_xpic_v,$_DFFE_PN0P_,202.3
