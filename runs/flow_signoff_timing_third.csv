mode,corner,check,signoff_rank,endpoint,startpoint,signoff_ps,third_ps,third_minus_signoff_ps
func,SS,setup,1,fil_ready,u_reset_core.stages[1]$_DFF_PN0_/QN,37.93,37.93,0.00
func,SS,setup,2,u_buffer_b.field[126]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,38.00,38.00,0.00
func,SS,setup,3,u_buffer_b.field[98]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,43.95,43.95,0.00
func,SS,setup,4,u_buffer_b.field[30]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,47.14,47.14,0.00
func,SS,setup,5,cmp_valid,u_reset_core.stages[1]$_DFF_PN0_/QN,51.09,51.09,0.00
func,SS,setup,6,u_buffer_b.field[101]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,53.09,53.09,0.00
func,SS,setup,7,u_buffer_b.field[94]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,58.05,58.05,0.00
func,SS,setup,8,iss_ready[1],u_reset_core.stages[1]$_DFF_PN0_/QN,64.45,64.45,0.00
func,SS,setup,9,iss_ready[0],u_reset_core.stages[1]$_DFF_PN0_/QN,64.84,64.84,0.00
func,SS,setup,10,u_result_buffer.skid_data[0][116]$_DFFE_PP_/D,stq_ready,65.82,65.82,-0.00
func,SS,setup,11,u_result_buffer.skid_data[0][112]$_DFFE_PP_/D,stq_ready,65.85,65.85,-0.00
func,SS,setup,12,u_result_buffer.skid_data[0][115]$_DFFE_PP_/D,stq_ready,66.47,66.47,0.00
func,SS,setup,13,u_result_buffer.skid_data[0][113]$_DFFE_PP_/D,stq_ready,67.40,67.40,0.00
func,SS,setup,14,u_buffer_b.field[28]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,67.69,67.69,0.00
func,SS,setup,15,u_buffer_b.field[124]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,68.17,68.17,0.00
func,SS,setup,16,u_buffer_b.field[62]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,69.44,69.44,0.00
func,SS,setup,17,u_result_buffer.skid_data[0][38]$_DFFE_PP_/D,stq_ready,69.50,69.50,0.00
func,SS,setup,18,u_result_buffer.skid_data[0][50]$_DFFE_PP_/D,stq_ready,69.92,69.92,0.00
func,SS,setup,19,u_result_buffer.skid_data[0][39]$_DFFE_PP_/D,stq_ready,70.27,70.27,0.00
func,SS,setup,20,u_result_buffer.skid_data[0][111]$_DFFE_PP_/D,stq_ready,70.70,70.70,0.00
func,SS,hold,1,u_execute.add_rslot[3]$_DFF_P_/D,u_select.ex_rslot[3]$_DFFE_PP_/QN,23.07,23.07,0.00
func,SS,hold,2,u_execute.add_rslot[4]$_DFF_P_/D,u_select.ex_rslot[4]$_DFFE_PP_/QN,25.25,25.25,0.00
func,SS,hold,3,u_execute.add_rslot[1]$_DFF_P_/D,u_select.ex_rslot[1]$_DFFE_PP_/QN,25.87,25.87,0.00
func,SS,hold,4,u_execute.add_a[4]$_SDFF_PP0_/D,u_buffer_a.field[8]$_SDFFCE_PN0P_/QN,30.50,30.50,0.00
func,SS,hold,5,u_execute.add_a[60]$_SDFF_PP0_/D,u_buffer_a.field[64]$_SDFFCE_PN0P_/QN,32.08,32.08,0.00
func,SS,hold,6,u_execute.add_a[8]$_SDFF_PP0_/D,u_buffer_a.field[12]$_SDFFCE_PN0P_/QN,33.60,33.60,0.00
func,SS,hold,7,u_execute.add_a[40]$_SDFF_PP0_/D,u_buffer_a.field[44]$_SDFFCE_PN0P_/QN,34.35,34.35,-0.00
func,SS,hold,8,u_execute.add_a[67]$_SDFF_PP0_/D,u_buffer_a.field[71]$_SDFFCE_PN0P_/QN,35.42,35.42,0.00
func,SS,hold,9,u_execute.add_a[32]$_SDFF_PP0_/D,u_buffer_a.field[36]$_SDFFCE_PN0P_/QN,36.15,36.15,0.00
func,SS,hold,10,u_execute.add_len2[3]$_DFF_P_/D,u_select.ex_len2[3]$_DFFE_PP_/QN,37.39,37.38,-0.00
func,SS,hold,11,u_execute.add_a[61]$_SDFF_PP0_/D,u_buffer_a.field[65]$_SDFFCE_PN0P_/QN,37.97,37.97,0.00
func,SS,hold,12,u_execute.add_a[36]$_SDFF_PP0_/D,u_buffer_a.field[40]$_SDFFCE_PN0P_/QN,39.29,39.29,-0.00
func,SS,hold,13,u_execute.add_a[62]$_SDFF_PP0_/D,u_buffer_a.field[66]$_SDFFCE_PN0P_/QN,39.60,39.60,0.00
func,SS,hold,14,u_execute.add_a[63]$_SDFF_PP0_/D,u_buffer_a.field[67]$_SDFFCE_PN0P_/QN,39.88,39.88,0.00
func,SS,hold,15,u_execute.add_len1[3]$_DFF_P_/D,u_select.ex_len1[3]$_DFFE_PP_/QN,40.21,40.21,0.00
func,SS,hold,16,u_execute.add_a[37]$_SDFF_PP0_/D,u_buffer_a.field[41]$_SDFFCE_PN0P_/QN,40.44,40.44,0.00
func,SS,hold,17,u_execute.add_a[0]$_SDFF_PP0_/D,u_buffer_a.field[4]$_SDFFCE_PN0P_/QN,40.47,40.47,-0.00
func,SS,hold,18,u_execute.add_opcode[1]$_DFF_P_/D,u_select.ex_opcode[1]$_DFFE_PP_/QN,40.86,40.85,-0.00
func,SS,hold,19,u_execute.add_rslot[5]$_DFF_P_/D,u_select.ex_rslot[5]$_DFFE_PP_/QN,40.92,40.92,0.00
func,SS,hold,20,u_execute.add_a[80]$_SDFF_PP0_/D,u_buffer_a.field[84]$_SDFFCE_PN0P_/QN,41.54,41.54,0.00
func,FF,setup,1,cmp_valid,u_reset_core.stages[1]$_DFF_PN0_/QN,233.63,233.63,0.00
func,FF,setup,2,iss_ready[1],u_reset_core.stages[1]$_DFF_PN0_/QN,244.41,244.41,0.00
func,FF,setup,3,iss_ready[0],u_reset_core.stages[1]$_DFF_PN0_/QN,244.63,244.63,-0.00
func,FF,setup,4,fil_ready,u_reset_core.stages[1]$_DFF_PN0_/QN,300.11,300.11,0.00
func,FF,setup,5,u_result_buffer.stq_data[12]$_DFFE_PP_/D,stq_ready,356.93,356.93,0.00
func,FF,setup,6,u_result_buffer.stq_data[0]$_DFFE_PP_/D,stq_ready,357.00,357.00,-0.00
func,FF,setup,7,u_result_buffer.stq_data[2]$_DFFE_PP_/D,stq_ready,357.45,357.45,-0.00
func,FF,setup,8,u_result_buffer.stq_data[3]$_DFFE_PP_/D,stq_ready,357.65,357.65,-0.00
func,FF,setup,9,u_result_buffer.stq_data[4]$_DFFE_PP_/D,stq_ready,357.68,357.68,0.00
func,FF,setup,10,u_result_buffer.stq_data[5]$_DFFE_PP_/D,stq_ready,357.70,357.70,0.00
func,FF,setup,11,u_result_buffer.stq_data[6]$_DFFE_PP_/D,stq_ready,357.78,357.78,0.00
func,FF,setup,12,u_result_buffer.stq_data[1]$_DFFE_PP_/D,stq_ready,357.95,357.95,0.00
func,FF,setup,13,u_result_buffer.stq_data[16]$_DFFE_PP_/D,stq_ready,358.18,358.18,0.00
func,FF,setup,14,u_result_buffer.stq_data[7]$_DFFE_PP_/D,stq_ready,358.19,358.19,0.00
func,FF,setup,15,u_result_buffer.stq_data[8]$_DFFE_PP_/D,stq_ready,358.39,358.39,0.00
func,FF,setup,16,u_result_buffer.stq_data[11]$_DFFE_PP_/D,stq_ready,358.41,358.41,0.00
func,FF,setup,17,u_result_buffer.stq_data[13]$_DFFE_PP_/D,stq_ready,358.60,358.60,0.00
func,FF,setup,18,u_result_buffer.stq_data[9]$_DFFE_PP_/D,stq_ready,358.65,358.65,0.00
func,FF,setup,19,u_result_buffer.stq_data[14]$_DFFE_PP_/D,stq_ready,358.66,358.66,0.00
func,FF,setup,20,u_result_buffer.stq_data[10]$_DFFE_PP_/D,stq_ready,358.82,358.82,0.00
func,FF,hold,1,u_select.ex_opcode[2]$_DFFE_PP_/D,u_select.rd_opcode[2]$_DFFE_PP_/QN,11.46,11.46,0.00
func,FF,hold,2,u_execute.add_rslot[3]$_DFF_P_/D,u_select.ex_rslot[3]$_DFFE_PP_/QN,11.88,11.88,0.00
func,FF,hold,3,u_execute.wr_result[88]$_DFF_P_/D,u_execute.u_multiplier.product[84]$_DFF_P_/QN,12.96,12.96,0.00
func,FF,hold,4,u_execute.add_rslot[1]$_DFF_P_/D,u_select.ex_rslot[1]$_DFFE_PP_/QN,13.59,13.59,-0.00
func,FF,hold,5,u_execute.add_rslot[4]$_DFF_P_/D,u_select.ex_rslot[4]$_DFFE_PP_/QN,13.65,13.65,0.00
func,FF,hold,6,u_execute.add_a[4]$_SDFF_PP0_/D,u_buffer_a.field[8]$_SDFFCE_PN0P_/QN,15.38,15.38,0.00
func,FF,hold,7,g_thread[0].u_issue_queue.queue[1][29]$_DFFE_PP_/D,g_thread[0].u_issue_queue.capture[29]$_DFFE_PP_/QN,16.20,16.20,0.00
func,FF,hold,8,u_execute.add_a[60]$_SDFF_PP0_/D,u_buffer_a.field[64]$_SDFFCE_PN0P_/QN,16.42,16.42,0.00
func,FF,hold,9,u_execute.add_a[8]$_SDFF_PP0_/D,u_buffer_a.field[12]$_SDFFCE_PN0P_/QN,16.64,16.64,0.00
func,FF,hold,10,u_regs.exc_mask[1]$_SDFFE_PN1P_/SI,u_regs.error_count[22]$_SDFFE_PP0P_/QN,17.43,17.43,0.00
func,FF,hold,11,u_execute.add_a[67]$_SDFF_PP0_/D,u_buffer_a.field[71]$_SDFFCE_PN0P_/QN,17.94,17.94,0.00
func,FF,hold,12,u_completion.cmp_tag[2]$_DFF_P_/D,u_execute.wr_tag[2]$_DFF_P_/QN,18.49,18.49,0.00
func,FF,hold,13,u_execute.add_b[12]$_DFF_P_/SI,u_execute.add_b[0]$_DFF_P_/QN,18.92,18.92,0.00
func,FF,hold,14,u_execute.add_len2[3]$_DFF_P_/D,u_select.ex_len2[3]$_DFFE_PP_/QN,19.07,19.07,0.00
func,FF,hold,15,u_execute.add_a[61]$_SDFF_PP0_/D,u_buffer_a.field[65]$_SDFFCE_PN0P_/QN,19.15,19.15,0.00
func,FF,hold,16,u_execute.add_a[48]$_SDFF_PP0_/D,u_buffer_a.field[52]$_SDFFCE_PN0P_/QN,19.15,19.15,0.00
func,FF,hold,17,u_execute.add_a[104]$_SDFF_PP0_/D,u_buffer_a.field[108]$_SDFFCE_PN0P_/QN,19.20,19.20,0.00
func,FF,hold,18,u_execute.add_a[72]$_SDFF_PP0_/D,u_buffer_a.field[76]$_SDFFCE_PN0P_/QN,19.39,19.39,0.00
func,FF,hold,19,u_execute.add_a[38]$_SDFF_PP0_/D,u_buffer_a.field[42]$_SDFFCE_PN0P_/QN,19.54,19.54,-0.00
func,FF,hold,20,u_execute.add_a[63]$_SDFF_PP0_/D,u_buffer_a.field[67]$_SDFFCE_PN0P_/QN,19.61,19.61,0.00
shift,SS,setup,1,u_regs.address[4]$_DFFE_PP_/D,u_cfg_port.access_addr[4]$_DFFE_PP_/QN,966.04,966.04,0.00
shift,SS,setup,2,u_regs.address[0]$_DFFE_PP_/D,u_cfg_port.access_addr[0]$_DFFE_PP_/QN,975.63,975.63,0.00
shift,SS,setup,3,u_regs.address[1]$_DFFE_PP_/D,u_cfg_port.access_addr[1]$_DFFE_PP_/QN,976.17,976.17,0.00
shift,SS,setup,4,u_regs.address[5]$_DFFE_PP_/D,u_cfg_port.access_addr[5]$_DFFE_PP_/QN,976.39,976.39,0.00
shift,SS,setup,5,u_regs.address[3]$_DFFE_PP_/D,u_cfg_port.access_addr[3]$_DFFE_PP_/QN,982.16,982.16,0.00
shift,SS,setup,6,u_regs.address[2]$_DFFE_PP_/D,u_cfg_port.access_addr[2]$_DFFE_PP_/QN,989.27,989.27,0.00
shift,SS,setup,7,u_regs.wdata[2]$_DFFE_PP_/D,u_cfg_port.access_wdata[2]$_DFFE_PP_/QN,993.22,993.22,0.00
shift,SS,setup,8,u_regs.wdata[0]$_DFFE_PP_/D,u_cfg_port.access_wdata[0]$_DFFE_PP_/QN,999.18,999.18,0.00
shift,SS,setup,9,u_regs.wdata[3]$_DFFE_PP_/D,u_cfg_port.access_wdata[3]$_DFFE_PP_/QN,1003.01,1003.01,-0.00
shift,SS,setup,10,u_regs.wdata[1]$_DFFE_PP_/D,u_cfg_port.access_wdata[1]$_DFFE_PP_/QN,1003.05,1003.05,0.00
shift,SS,setup,11,u_regs.write$_DFFE_PP_/D,u_cfg_port.access_we$_DFFE_PP_/QN,1003.55,1003.55,0.00
shift,SS,setup,12,u_cfg_port.u_ack_sync.meta$_SDFF_PN0_/D,u_regs.access_ack$_SDFFE_PN0P_/QN,1012.95,1012.95,-0.00
shift,SS,setup,13,u_cfg_port.cfg_rdata[7]$_SDFFE_PN0P_/D,u_regs.access_rdata[7]$_SDFFCE_PP0P_/QN,1042.25,1042.25,0.00
shift,SS,setup,14,u_cfg_port.cfg_rdata[8]$_SDFFE_PN0P_/D,u_regs.access_rdata[8]$_SDFFCE_PP0P_/QN,1042.43,1042.43,0.00
shift,SS,setup,15,u_regs.u_req_sync.meta$_SDFF_PN0_/D,u_cfg_port.access_req$_SDFFE_PN0P_/QN,1042.51,1042.51,0.00
shift,SS,setup,16,u_cfg_port.cfg_rdata[10]$_SDFFE_PN0P_/D,u_regs.access_rdata[10]$_SDFFCE_PP0P_/QN,1042.87,1042.87,0.00
shift,SS,setup,17,u_cfg_port.cfg_rdata[2]$_SDFFE_PN0P_/D,u_regs.access_rdata[2]$_SDFFCE_PP0P_/QN,1043.23,1043.23,0.00
shift,SS,setup,18,u_cfg_port.cfg_rdata[5]$_SDFFE_PN0P_/D,u_regs.access_rdata[5]$_SDFFCE_PP0P_/QN,1043.69,1043.69,0.00
shift,SS,setup,19,u_cfg_port.cfg_rdata[6]$_SDFFE_PN0P_/D,u_regs.access_rdata[6]$_SDFFCE_PP0P_/QN,1044.40,1044.40,0.00
shift,SS,setup,20,u_cfg_port.cfg_rdata[11]$_SDFFE_PN0P_/D,u_regs.access_rdata[11]$_SDFFCE_PP0P_/QN,1044.48,1044.48,0.00
shift,SS,hold,1,u_execute.add_rslot[3]$_DFF_P_/D,u_select.ex_rslot[3]$_DFFE_PP_/QN,23.07,23.07,0.00
shift,SS,hold,2,u_execute.add_rslot[4]$_DFF_P_/D,u_select.ex_rslot[4]$_DFFE_PP_/QN,25.25,25.25,0.00
shift,SS,hold,3,u_execute.add_rslot[1]$_DFF_P_/D,u_select.ex_rslot[1]$_DFFE_PP_/QN,25.87,25.87,0.00
shift,SS,hold,4,u_execute.add_a[4]$_SDFF_PP0_/D,u_buffer_a.field[8]$_SDFFCE_PN0P_/QN,30.50,30.50,0.00
shift,SS,hold,5,u_execute.add_a[60]$_SDFF_PP0_/D,u_buffer_a.field[64]$_SDFFCE_PN0P_/QN,32.08,32.08,0.00
shift,SS,hold,6,u_execute.add_a[8]$_SDFF_PP0_/D,u_buffer_a.field[12]$_SDFFCE_PN0P_/QN,33.60,33.60,0.00
shift,SS,hold,7,u_execute.add_a[40]$_SDFF_PP0_/D,u_buffer_a.field[44]$_SDFFCE_PN0P_/QN,34.35,34.35,-0.00
shift,SS,hold,8,u_execute.add_a[67]$_SDFF_PP0_/D,u_buffer_a.field[71]$_SDFFCE_PN0P_/QN,35.42,35.42,0.00
shift,SS,hold,9,u_execute.add_a[32]$_SDFF_PP0_/D,u_buffer_a.field[36]$_SDFFCE_PN0P_/QN,36.15,36.15,0.00
shift,SS,hold,10,u_execute.add_len2[3]$_DFF_P_/D,u_select.ex_len2[3]$_DFFE_PP_/QN,37.39,37.38,-0.00
shift,SS,hold,11,u_execute.add_a[61]$_SDFF_PP0_/D,u_buffer_a.field[65]$_SDFFCE_PN0P_/QN,37.97,37.97,0.00
shift,SS,hold,12,u_execute.add_a[36]$_SDFF_PP0_/D,u_buffer_a.field[40]$_SDFFCE_PN0P_/QN,39.29,39.29,-0.00
shift,SS,hold,13,u_execute.add_a[62]$_SDFF_PP0_/D,u_buffer_a.field[66]$_SDFFCE_PN0P_/QN,39.60,39.60,0.00
shift,SS,hold,14,u_execute.add_a[63]$_SDFF_PP0_/D,u_buffer_a.field[67]$_SDFFCE_PN0P_/QN,39.88,39.88,0.00
shift,SS,hold,15,u_execute.add_len1[3]$_DFF_P_/D,u_select.ex_len1[3]$_DFFE_PP_/QN,40.21,40.21,0.00
shift,SS,hold,16,u_execute.add_a[37]$_SDFF_PP0_/D,u_buffer_a.field[41]$_SDFFCE_PN0P_/QN,40.44,40.44,0.00
shift,SS,hold,17,u_execute.add_a[0]$_SDFF_PP0_/D,u_buffer_a.field[4]$_SDFFCE_PN0P_/QN,40.47,40.47,-0.00
shift,SS,hold,18,u_execute.add_opcode[1]$_DFF_P_/D,u_select.ex_opcode[1]$_DFFE_PP_/QN,40.86,40.85,-0.00
shift,SS,hold,19,u_execute.add_rslot[5]$_DFF_P_/D,u_select.ex_rslot[5]$_DFFE_PP_/QN,40.92,40.92,0.00
shift,SS,hold,20,u_execute.add_a[80]$_SDFF_PP0_/D,u_buffer_a.field[84]$_SDFFCE_PN0P_/QN,41.54,41.54,0.00
shift,FF,setup,1,u_regs.address[4]$_DFFE_PP_/D,u_cfg_port.access_addr[4]$_DFFE_PP_/QN,1072.37,1072.37,0.00
shift,FF,setup,2,u_regs.address[5]$_DFFE_PP_/D,u_cfg_port.access_addr[5]$_DFFE_PP_/QN,1075.32,1075.32,0.00
shift,FF,setup,3,u_regs.address[0]$_DFFE_PP_/D,u_cfg_port.access_addr[0]$_DFFE_PP_/QN,1075.43,1075.43,0.00
shift,FF,setup,4,u_regs.address[1]$_DFFE_PP_/D,u_cfg_port.access_addr[1]$_DFFE_PP_/QN,1077.08,1077.08,0.00
shift,FF,setup,5,u_regs.address[3]$_DFFE_PP_/D,u_cfg_port.access_addr[3]$_DFFE_PP_/QN,1077.41,1077.41,0.00
shift,FF,setup,6,u_regs.address[2]$_DFFE_PP_/D,u_cfg_port.access_addr[2]$_DFFE_PP_/QN,1080.90,1080.90,0.00
shift,FF,setup,7,u_regs.wdata[2]$_DFFE_PP_/D,u_cfg_port.access_wdata[2]$_DFFE_PP_/QN,1084.73,1084.73,0.00
shift,FF,setup,8,u_regs.wdata[0]$_DFFE_PP_/D,u_cfg_port.access_wdata[0]$_DFFE_PP_/QN,1087.32,1087.32,0.00
shift,FF,setup,9,u_regs.wdata[3]$_DFFE_PP_/D,u_cfg_port.access_wdata[3]$_DFFE_PP_/QN,1089.13,1089.13,0.00
shift,FF,setup,10,u_regs.wdata[1]$_DFFE_PP_/D,u_cfg_port.access_wdata[1]$_DFFE_PP_/QN,1089.23,1089.23,0.00
shift,FF,setup,11,u_regs.write$_DFFE_PP_/D,u_cfg_port.access_we$_DFFE_PP_/QN,1089.40,1089.40,0.00
shift,FF,setup,12,u_cfg_port.u_ack_sync.meta$_SDFF_PN0_/D,u_regs.access_ack$_SDFFE_PN0P_/QN,1094.18,1094.18,0.00
shift,FF,setup,13,u_regs.u_req_sync.meta$_SDFF_PN0_/D,u_cfg_port.access_req$_SDFFE_PN0P_/QN,1108.06,1108.06,0.00
shift,FF,setup,14,u_cfg_port.cfg_rdata[7]$_SDFFE_PN0P_/D,u_regs.access_rdata[7]$_SDFFCE_PP0P_/QN,1109.79,1109.79,0.00
shift,FF,setup,15,u_cfg_port.cfg_rdata[10]$_SDFFE_PN0P_/D,u_regs.access_rdata[10]$_SDFFCE_PP0P_/QN,1110.24,1110.24,0.00
shift,FF,setup,16,u_cfg_port.cfg_rdata[8]$_SDFFE_PN0P_/D,u_regs.access_rdata[8]$_SDFFCE_PP0P_/QN,1110.34,1110.34,0.00
shift,FF,setup,17,u_cfg_port.cfg_rdata[2]$_SDFFE_PN0P_/D,u_regs.access_rdata[2]$_SDFFCE_PP0P_/QN,1110.39,1110.39,0.00
shift,FF,setup,18,u_cfg_port.cfg_rdata[5]$_SDFFE_PN0P_/D,u_regs.access_rdata[5]$_SDFFCE_PP0P_/QN,1110.72,1110.72,0.00
shift,FF,setup,19,u_cfg_port.cfg_rdata[6]$_SDFFE_PN0P_/D,u_regs.access_rdata[6]$_SDFFCE_PP0P_/QN,1110.81,1110.81,0.00
shift,FF,setup,20,u_cfg_port.cfg_rdata[11]$_SDFFE_PN0P_/D,u_regs.access_rdata[11]$_SDFFCE_PP0P_/QN,1110.82,1110.82,0.00
shift,FF,hold,1,u_select.ex_opcode[2]$_DFFE_PP_/D,u_select.rd_opcode[2]$_DFFE_PP_/QN,11.46,11.46,0.00
shift,FF,hold,2,u_execute.add_rslot[3]$_DFF_P_/D,u_select.ex_rslot[3]$_DFFE_PP_/QN,11.88,11.88,0.00
shift,FF,hold,3,u_execute.wr_result[88]$_DFF_P_/D,u_execute.u_multiplier.product[84]$_DFF_P_/QN,12.96,12.96,0.00
shift,FF,hold,4,u_execute.add_rslot[1]$_DFF_P_/D,u_select.ex_rslot[1]$_DFFE_PP_/QN,13.59,13.59,-0.00
shift,FF,hold,5,u_execute.add_rslot[4]$_DFF_P_/D,u_select.ex_rslot[4]$_DFFE_PP_/QN,13.65,13.65,0.00
shift,FF,hold,6,u_execute.add_a[4]$_SDFF_PP0_/D,u_buffer_a.field[8]$_SDFFCE_PN0P_/QN,15.38,15.38,0.00
shift,FF,hold,7,g_thread[0].u_issue_queue.queue[1][29]$_DFFE_PP_/D,g_thread[0].u_issue_queue.capture[29]$_DFFE_PP_/QN,16.20,16.20,0.00
shift,FF,hold,8,u_execute.add_a[60]$_SDFF_PP0_/D,u_buffer_a.field[64]$_SDFFCE_PN0P_/QN,16.42,16.42,0.00
shift,FF,hold,9,u_execute.add_a[8]$_SDFF_PP0_/D,u_buffer_a.field[12]$_SDFFCE_PN0P_/QN,16.64,16.64,0.00
shift,FF,hold,10,u_regs.exc_mask[1]$_SDFFE_PN1P_/SI,u_regs.error_count[22]$_SDFFE_PP0P_/QN,17.43,17.43,0.00
shift,FF,hold,11,u_execute.add_a[67]$_SDFF_PP0_/D,u_buffer_a.field[71]$_SDFFCE_PN0P_/QN,17.94,17.94,0.00
shift,FF,hold,12,u_completion.cmp_tag[2]$_DFF_P_/D,u_execute.wr_tag[2]$_DFF_P_/QN,18.49,18.49,0.00
shift,FF,hold,13,u_execute.add_b[12]$_DFF_P_/SI,u_execute.add_b[0]$_DFF_P_/QN,18.92,18.92,0.00
shift,FF,hold,14,u_execute.add_len2[3]$_DFF_P_/D,u_select.ex_len2[3]$_DFFE_PP_/QN,19.07,19.07,0.00
shift,FF,hold,15,u_execute.add_a[61]$_SDFF_PP0_/D,u_buffer_a.field[65]$_SDFFCE_PN0P_/QN,19.15,19.15,0.00
shift,FF,hold,16,u_execute.add_a[48]$_SDFF_PP0_/D,u_buffer_a.field[52]$_SDFFCE_PN0P_/QN,19.15,19.15,0.00
shift,FF,hold,17,u_execute.add_a[104]$_SDFF_PP0_/D,u_buffer_a.field[108]$_SDFFCE_PN0P_/QN,19.20,19.20,0.00
shift,FF,hold,18,u_execute.add_a[72]$_SDFF_PP0_/D,u_buffer_a.field[76]$_SDFFCE_PN0P_/QN,19.39,19.39,0.00
shift,FF,hold,19,u_execute.add_a[38]$_SDFF_PP0_/D,u_buffer_a.field[42]$_SDFFCE_PN0P_/QN,19.54,19.54,-0.00
shift,FF,hold,20,u_execute.add_a[63]$_SDFF_PP0_/D,u_buffer_a.field[67]$_SDFFCE_PN0P_/QN,19.61,19.61,0.00
mbist,SS,setup,1,fil_ready,u_reset_core.stages[1]$_DFF_PN0_/QN,37.93,37.93,0.00
mbist,SS,setup,2,u_buffer_b.field[126]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,38.00,38.00,0.00
mbist,SS,setup,3,u_buffer_b.field[98]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,43.95,43.95,0.00
mbist,SS,setup,4,u_buffer_b.field[30]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,47.14,47.14,0.00
mbist,SS,setup,5,cmp_valid,u_reset_core.stages[1]$_DFF_PN0_/QN,51.09,51.09,0.00
mbist,SS,setup,6,u_buffer_b.field[101]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,53.09,53.09,0.00
mbist,SS,setup,7,u_buffer_b.field[94]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,58.05,58.05,0.00
mbist,SS,setup,8,iss_ready[1],u_reset_core.stages[1]$_DFF_PN0_/QN,64.45,64.45,0.00
mbist,SS,setup,9,iss_ready[0],u_reset_core.stages[1]$_DFF_PN0_/QN,64.84,64.84,0.00
mbist,SS,setup,10,u_result_buffer.skid_data[0][116]$_DFFE_PP_/D,stq_ready,65.82,65.82,-0.00
mbist,SS,setup,11,u_result_buffer.skid_data[0][112]$_DFFE_PP_/D,stq_ready,65.85,65.85,-0.00
mbist,SS,setup,12,u_result_buffer.skid_data[0][115]$_DFFE_PP_/D,stq_ready,66.47,66.47,0.00
mbist,SS,setup,13,u_result_buffer.skid_data[0][113]$_DFFE_PP_/D,stq_ready,67.40,67.40,0.00
mbist,SS,setup,14,u_buffer_b.field[28]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,67.69,67.69,0.00
mbist,SS,setup,15,u_buffer_b.field[124]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,68.17,68.17,0.00
mbist,SS,setup,16,u_buffer_b.field[62]$_SDFFCE_PN0P_/D,u_select.rd_off2[0]$_DFFE_PP_/QN,69.44,69.44,0.00
mbist,SS,setup,17,u_result_buffer.skid_data[0][38]$_DFFE_PP_/D,stq_ready,69.50,69.50,0.00
mbist,SS,setup,18,u_result_buffer.skid_data[0][50]$_DFFE_PP_/D,stq_ready,69.92,69.92,0.00
mbist,SS,setup,19,u_result_buffer.skid_data[0][39]$_DFFE_PP_/D,stq_ready,70.27,70.27,0.00
mbist,SS,setup,20,u_result_buffer.skid_data[0][111]$_DFFE_PP_/D,stq_ready,70.70,70.70,0.00
mbist,SS,hold,1,u_execute.add_rslot[3]$_DFF_P_/D,u_select.ex_rslot[3]$_DFFE_PP_/QN,23.07,23.07,0.00
mbist,SS,hold,2,u_execute.add_rslot[4]$_DFF_P_/D,u_select.ex_rslot[4]$_DFFE_PP_/QN,25.25,25.25,0.00
mbist,SS,hold,3,u_execute.add_rslot[1]$_DFF_P_/D,u_select.ex_rslot[1]$_DFFE_PP_/QN,25.87,25.87,0.00
mbist,SS,hold,4,u_execute.add_a[4]$_SDFF_PP0_/D,u_buffer_a.field[8]$_SDFFCE_PN0P_/QN,30.50,30.50,0.00
mbist,SS,hold,5,u_execute.add_a[60]$_SDFF_PP0_/D,u_buffer_a.field[64]$_SDFFCE_PN0P_/QN,32.08,32.08,0.00
mbist,SS,hold,6,u_execute.add_a[8]$_SDFF_PP0_/D,u_buffer_a.field[12]$_SDFFCE_PN0P_/QN,33.60,33.60,0.00
mbist,SS,hold,7,u_execute.add_a[40]$_SDFF_PP0_/D,u_buffer_a.field[44]$_SDFFCE_PN0P_/QN,34.35,34.35,-0.00
mbist,SS,hold,8,u_execute.add_a[67]$_SDFF_PP0_/D,u_buffer_a.field[71]$_SDFFCE_PN0P_/QN,35.42,35.42,0.00
mbist,SS,hold,9,u_execute.add_a[32]$_SDFF_PP0_/D,u_buffer_a.field[36]$_SDFFCE_PN0P_/QN,36.15,36.15,0.00
mbist,SS,hold,10,u_execute.add_len2[3]$_DFF_P_/D,u_select.ex_len2[3]$_DFFE_PP_/QN,37.39,37.38,-0.00
mbist,SS,hold,11,u_execute.add_a[61]$_SDFF_PP0_/D,u_buffer_a.field[65]$_SDFFCE_PN0P_/QN,37.97,37.97,0.00
mbist,SS,hold,12,u_execute.add_a[36]$_SDFF_PP0_/D,u_buffer_a.field[40]$_SDFFCE_PN0P_/QN,39.29,39.29,-0.00
mbist,SS,hold,13,u_execute.add_a[62]$_SDFF_PP0_/D,u_buffer_a.field[66]$_SDFFCE_PN0P_/QN,39.60,39.60,0.00
mbist,SS,hold,14,u_execute.add_a[63]$_SDFF_PP0_/D,u_buffer_a.field[67]$_SDFFCE_PN0P_/QN,39.88,39.88,0.00
mbist,SS,hold,15,u_execute.add_len1[3]$_DFF_P_/D,u_select.ex_len1[3]$_DFFE_PP_/QN,40.21,40.21,0.00
mbist,SS,hold,16,u_execute.add_a[37]$_SDFF_PP0_/D,u_buffer_a.field[41]$_SDFFCE_PN0P_/QN,40.44,40.44,0.00
mbist,SS,hold,17,u_execute.add_a[0]$_SDFF_PP0_/D,u_buffer_a.field[4]$_SDFFCE_PN0P_/QN,40.47,40.47,-0.00
mbist,SS,hold,18,u_execute.add_opcode[1]$_DFF_P_/D,u_select.ex_opcode[1]$_DFFE_PP_/QN,40.86,40.85,-0.00
mbist,SS,hold,19,u_execute.add_rslot[5]$_DFF_P_/D,u_select.ex_rslot[5]$_DFFE_PP_/QN,40.92,40.92,0.00
mbist,SS,hold,20,u_execute.add_a[80]$_SDFF_PP0_/D,u_buffer_a.field[84]$_SDFFCE_PN0P_/QN,41.54,41.54,0.00
mbist,FF,setup,1,cmp_valid,u_reset_core.stages[1]$_DFF_PN0_/QN,233.63,233.63,0.00
mbist,FF,setup,2,iss_ready[1],u_reset_core.stages[1]$_DFF_PN0_/QN,244.41,244.41,0.00
mbist,FF,setup,3,iss_ready[0],u_reset_core.stages[1]$_DFF_PN0_/QN,244.63,244.63,-0.00
mbist,FF,setup,4,fil_ready,u_reset_core.stages[1]$_DFF_PN0_/QN,300.11,300.11,0.00
mbist,FF,setup,5,u_result_buffer.stq_data[12]$_DFFE_PP_/D,stq_ready,356.93,356.93,0.00
mbist,FF,setup,6,u_result_buffer.stq_data[0]$_DFFE_PP_/D,stq_ready,357.00,357.00,-0.00
mbist,FF,setup,7,u_result_buffer.stq_data[2]$_DFFE_PP_/D,stq_ready,357.45,357.45,-0.00
mbist,FF,setup,8,u_result_buffer.stq_data[3]$_DFFE_PP_/D,stq_ready,357.65,357.65,-0.00
mbist,FF,setup,9,u_result_buffer.stq_data[4]$_DFFE_PP_/D,stq_ready,357.68,357.68,0.00
mbist,FF,setup,10,u_result_buffer.stq_data[5]$_DFFE_PP_/D,stq_ready,357.70,357.70,0.00
mbist,FF,setup,11,u_result_buffer.stq_data[6]$_DFFE_PP_/D,stq_ready,357.78,357.78,0.00
mbist,FF,setup,12,u_result_buffer.stq_data[1]$_DFFE_PP_/D,stq_ready,357.95,357.95,0.00
mbist,FF,setup,13,u_result_buffer.stq_data[16]$_DFFE_PP_/D,stq_ready,358.18,358.18,0.00
mbist,FF,setup,14,u_result_buffer.stq_data[7]$_DFFE_PP_/D,stq_ready,358.19,358.19,0.00
mbist,FF,setup,15,u_result_buffer.stq_data[8]$_DFFE_PP_/D,stq_ready,358.39,358.39,0.00
mbist,FF,setup,16,u_result_buffer.stq_data[11]$_DFFE_PP_/D,stq_ready,358.41,358.41,0.00
mbist,FF,setup,17,u_result_buffer.stq_data[13]$_DFFE_PP_/D,stq_ready,358.60,358.60,0.00
mbist,FF,setup,18,u_result_buffer.stq_data[9]$_DFFE_PP_/D,stq_ready,358.65,358.65,0.00
mbist,FF,setup,19,u_result_buffer.stq_data[14]$_DFFE_PP_/D,stq_ready,358.66,358.66,0.00
mbist,FF,setup,20,u_result_buffer.stq_data[10]$_DFFE_PP_/D,stq_ready,358.82,358.82,0.00
mbist,FF,hold,1,u_select.ex_opcode[2]$_DFFE_PP_/D,u_select.rd_opcode[2]$_DFFE_PP_/QN,11.46,11.46,0.00
mbist,FF,hold,2,u_execute.add_rslot[3]$_DFF_P_/D,u_select.ex_rslot[3]$_DFFE_PP_/QN,11.88,11.88,0.00
mbist,FF,hold,3,u_execute.wr_result[88]$_DFF_P_/D,u_execute.u_multiplier.product[84]$_DFF_P_/QN,12.96,12.96,0.00
mbist,FF,hold,4,u_execute.add_rslot[1]$_DFF_P_/D,u_select.ex_rslot[1]$_DFFE_PP_/QN,13.59,13.59,-0.00
mbist,FF,hold,5,u_execute.add_rslot[4]$_DFF_P_/D,u_select.ex_rslot[4]$_DFFE_PP_/QN,13.65,13.65,0.00
mbist,FF,hold,6,u_execute.add_a[4]$_SDFF_PP0_/D,u_buffer_a.field[8]$_SDFFCE_PN0P_/QN,15.38,15.38,0.00
mbist,FF,hold,7,g_thread[0].u_issue_queue.queue[1][29]$_DFFE_PP_/D,g_thread[0].u_issue_queue.capture[29]$_DFFE_PP_/QN,16.20,16.20,0.00
mbist,FF,hold,8,u_execute.add_a[60]$_SDFF_PP0_/D,u_buffer_a.field[64]$_SDFFCE_PN0P_/QN,16.42,16.42,0.00
mbist,FF,hold,9,u_execute.add_a[8]$_SDFF_PP0_/D,u_buffer_a.field[12]$_SDFFCE_PN0P_/QN,16.64,16.64,0.00
mbist,FF,hold,10,u_regs.exc_mask[1]$_SDFFE_PN1P_/SI,u_regs.error_count[22]$_SDFFE_PP0P_/QN,17.43,17.43,0.00
mbist,FF,hold,11,u_execute.add_a[67]$_SDFF_PP0_/D,u_buffer_a.field[71]$_SDFFCE_PN0P_/QN,17.94,17.94,0.00
mbist,FF,hold,12,u_completion.cmp_tag[2]$_DFF_P_/D,u_execute.wr_tag[2]$_DFF_P_/QN,18.49,18.49,0.00
mbist,FF,hold,13,u_execute.add_b[12]$_DFF_P_/SI,u_execute.add_b[0]$_DFF_P_/QN,18.92,18.92,0.00
mbist,FF,hold,14,u_execute.add_len2[3]$_DFF_P_/D,u_select.ex_len2[3]$_DFFE_PP_/QN,19.07,19.07,0.00
mbist,FF,hold,15,u_execute.add_a[61]$_SDFF_PP0_/D,u_buffer_a.field[65]$_SDFFCE_PN0P_/QN,19.15,19.15,0.00
mbist,FF,hold,16,u_execute.add_a[48]$_SDFF_PP0_/D,u_buffer_a.field[52]$_SDFFCE_PN0P_/QN,19.15,19.15,0.00
mbist,FF,hold,17,u_execute.add_a[104]$_SDFF_PP0_/D,u_buffer_a.field[108]$_SDFFCE_PN0P_/QN,19.20,19.20,0.00
mbist,FF,hold,18,u_execute.add_a[72]$_SDFF_PP0_/D,u_buffer_a.field[76]$_SDFFCE_PN0P_/QN,19.39,19.39,0.00
mbist,FF,hold,19,u_execute.add_a[38]$_SDFF_PP0_/D,u_buffer_a.field[42]$_SDFFCE_PN0P_/QN,19.54,19.54,-0.00
mbist,FF,hold,20,u_execute.add_a[63]$_SDFF_PP0_/D,u_buffer_a.field[67]$_SDFFCE_PN0P_/QN,19.61,19.61,0.00
