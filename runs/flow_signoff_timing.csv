mode,corner,check,signoff_rank,endpoint,startpoint,signoff_ps,before_ps,before_minus_signoff_ps,after_ps,after_minus_signoff_ps
func,SS,setup,1,g_thread[1].u_issue_queue.capture_have[2]$_DFF_P_/D,iss_slot2[7],-5.56,-1.91,3.65,-5.56,0.00
func,SS,setup,2,g_thread[1].u_issue_queue.capture_have[3]$_DFF_P_/D,iss_slot2[10],4.36,8.00,3.65,4.36,0.00
func,SS,setup,3,g_thread[0].u_issue_queue.capture_have[3]$_DFF_P_/D,iss_slot2[0],4.56,8.20,3.65,4.56,0.00
func,SS,setup,4,g_thread[1].u_issue_queue.capture_have[1]$_DFF_P_/D,iss_slot1[7],5.14,8.79,3.65,5.14,0.00
func,SS,setup,5,g_thread[0].u_issue_queue.capture_div$_DFFE_PP_/D,iss_len2[1],5.93,9.57,3.65,5.93,0.00
func,SS,setup,6,g_thread[0].u_issue_queue.capture_mul$_DFFE_PP_/D,iss_len2[1],6.23,9.88,3.65,6.23,0.00
func,SS,setup,7,g_thread[0].u_issue_queue.capture_have[0]$_DFF_P_/D,iss_slot1[3],14.82,18.46,3.65,14.82,0.00
func,SS,setup,8,g_thread[1].u_issue_queue.capture_mul$_DFFE_PP_/D,iss_off2[6],15.26,18.91,3.65,15.26,0.00
func,SS,setup,9,g_thread[1].u_issue_queue.capture_div$_DFFE_PP_/D,iss_off2[6],15.30,18.95,3.65,15.30,0.00
func,SS,setup,10,g_thread[0].u_issue_queue.capture_have[1]$_DFF_P_/D,iss_slot1[2],16.55,20.20,3.65,16.55,0.00
func,SS,setup,11,g_thread[1].u_issue_queue.capture_have[0]$_DFF_P_/D,iss_slot1[7],20.85,24.49,3.65,20.85,0.00
func,SS,setup,12,g_thread[0].u_issue_queue.capture_have[2]$_DFF_P_/D,iss_slot2[2],23.85,27.50,3.65,23.85,0.00
func,SS,setup,13,cmp_valid,u_reset_core.stages[1]$_DFF_PN0_/QN,27.71,24.06,-3.65,27.71,-0.00
func,SS,setup,14,g_thread[0].u_issue_queue.capture[10]$_DFFE_PP_/D,iss_len2[1],44.48,48.13,3.65,44.48,0.00
func,SS,setup,15,g_thread[0].u_issue_queue.capture[11]$_DFFE_PP_/D,iss_len2[1],45.07,48.72,3.65,45.08,0.00
func,SS,setup,16,iss_ready[0],u_reset_core.stages[1]$_DFF_PN0_/QN,47.23,43.58,-3.65,47.23,0.00
func,SS,setup,17,iss_ready[1],u_reset_core.stages[1]$_DFF_PN0_/QN,47.62,43.98,-3.65,47.62,0.00
func,SS,setup,18,g_thread[0].u_issue_queue.capture_spec$_DFFE_PP_/D,iss_len2[1],54.83,58.48,3.65,54.83,0.00
func,SS,setup,19,u_result_buffer.stq_data[12]$_DFFE_PP_/D,stq_ready,56.30,59.95,3.65,56.30,0.00
func,SS,setup,20,u_result_buffer.stq_data[34]$_DFFE_PP_/D,stq_ready,56.80,60.45,3.65,56.80,0.00
func,SS,hold,1,g_thread[1].u_issue_queue.queue[3][44]$_DFFE_PP_/SI,u_execute.add_a[36]$_SDFF_PP0_/QN,22.34,22.34,-0.00,22.34,-0.00
func,SS,hold,2,u_execute.u_multiplier.multiple[0][1155]$_DFF_P_/SI,u_select.rd_off2[3]$_DFFE_PP_/QN,29.98,29.98,0.00,29.98,0.00
func,SS,hold,3,u_buffer_a.field[11]$_SDFFCE_PN0P_/SI,u_execute.add_a[51]$_SDFF_PP0_/QN,35.89,35.89,0.00,35.89,0.00
func,SS,hold,4,u_execute.seq_sum1[59]$_DFF_P_/SI,u_buffer_b.field[121]$_SDFFCE_PN0P_/QN,39.29,39.29,0.00,39.29,0.00
func,SS,hold,5,u_select.ex_rslot[5]$_DFFE_PP_/SI,u_execute.add_a[33]$_SDFF_PP0_/QN,43.24,43.24,0.00,43.24,0.00
func,SS,hold,6,u_mbist.bist_addr[4]$_SDFFE_PN0P_/SI,u_execute.add_a[79]$_SDFF_PP0_/QN,43.59,43.59,0.00,43.59,0.00
func,SS,hold,7,u_execute.add_b[31]$_DFF_P_/SI,u_buffer_b.field[24]$_SDFFCE_PN0P_/QN,46.08,46.08,0.00,46.08,0.00
func,SS,hold,8,u_result_buffer.queue_rslot[31][0]$_DFFE_PP_/SI,u_mbist.bist_addr[0]$_SDFFE_PN0P_/QN,47.40,47.40,0.00,47.40,0.00
func,SS,hold,9,u_execute.add_a[77]$_SDFF_PP0_/SI,u_mbist.element[2]$_SDFFE_PN0P_/QN,49.58,49.58,-0.00,49.58,-0.00
func,SS,hold,10,u_result_buffer.stq_data[127]$_DFFE_PP_/SI,u_result_buffer.stq_data[82]$_DFFE_PP_/QN,49.93,49.93,0.00,49.93,0.00
func,SS,hold,11,u_execute.add_a[80]$_SDFF_PP0_/SI,u_mbist.bist_addr[5]$_SDFFE_PN0P_/QN,50.34,50.34,0.00,50.34,0.00
func,SS,hold,12,u_execute.mul_tag[4]$_DFF_P_/SI,u_execute.add_rslot[2]$_DFF_P_/QN,50.88,50.88,0.00,50.88,0.00
func,SS,hold,13,u_execute.u_multiplier.acc_sum[1][11]$_SDFF_PN0_/SI,u_completion.cmp_cc[0]$_DFF_P_/QN,51.87,51.87,0.00,51.87,0.00
func,SS,hold,14,u_execute.add_a[78]$_SDFF_PP0_/SI,u_mbist.step[4]$_SDFFE_PN0P_/QN,52.29,52.29,0.00,52.29,0.00
func,SS,hold,15,u_execute.add_valid$_SDFF_PN0_/SI,u_mbist.mbist_hold_issue$_SDFFE_PN0P_/QN,52.53,52.53,0.00,52.53,0.00
func,SS,hold,16,u_execute.add_b[93]$_DFF_P_/D,u_buffer_b.field[97]$_SDFFCE_PN0P_/QN,52.98,52.98,0.00,52.98,0.00
func,SS,hold,17,u_result_buffer.flight_len1[0]$_DFFE_PP_/SI,u_result_buffer.skid_rslot[0][2]$_DFFE_PP_/QN,53.11,53.11,0.00,53.11,0.00
func,SS,hold,18,u_execute.u_divider.quotient_digits[109]$_SDFFE_PP0P_/SI,u_mbist.bist_ren$_SDFF_PN0_/QN,53.32,53.33,0.00,53.33,0.00
func,SS,hold,19,u_execute.mul_len1[3]$_DFF_P_/SI,u_mbist.bist_data$_SDFFE_PN0P_/QN,53.82,53.82,0.00,53.82,0.00
func,SS,hold,20,u_regs.error_count[7]$_SDFFE_PP0P_/SI,u_regs.error_count[56]$_SDFFE_PP0P_/QN,53.98,53.98,0.00,53.98,0.00
func,FF,setup,1,iss_ready[0],u_reset_core.stages[1]$_DFF_PN0_/QN,249.58,249.55,-0.03,249.58,0.00
func,FF,setup,2,iss_ready[1],u_reset_core.stages[1]$_DFF_PN0_/QN,249.72,249.69,-0.03,249.72,0.00
func,FF,setup,3,cmp_valid,u_reset_core.stages[1]$_DFF_PN0_/QN,256.36,256.33,-0.03,256.36,0.00
func,FF,setup,4,g_thread[0].u_issue_queue.capture_have[3]$_DFF_P_/D,iss_slot2[0],268.15,268.18,0.03,268.15,0.00
func,FF,setup,5,g_thread[1].u_issue_queue.capture_have[2]$_DFF_P_/D,iss_slot2[8],268.94,268.98,0.03,268.94,0.00
func,FF,setup,6,g_thread[1].u_issue_queue.capture_have[3]$_DFF_P_/D,iss_slot2[9],277.17,277.20,0.03,277.17,0.00
func,FF,setup,7,g_thread[1].u_issue_queue.capture_have[0]$_DFF_P_/D,iss_slot1[7],284.50,284.53,0.03,284.50,0.00
func,FF,setup,8,g_thread[1].u_issue_queue.capture_have[1]$_DFF_P_/D,iss_slot1[7],284.88,284.91,0.03,284.88,0.00
func,FF,setup,9,g_thread[0].u_issue_queue.capture_div$_DFFE_PP_/D,iss_len2[1],286.08,286.11,0.03,286.08,0.00
func,FF,setup,10,g_thread[0].u_issue_queue.capture_mul$_DFFE_PP_/D,iss_len2[1],286.31,286.34,0.03,286.31,0.00
func,FF,setup,11,g_thread[0].u_issue_queue.capture_have[2]$_DFF_P_/D,iss_slot2[0],287.86,287.89,0.03,287.86,0.00
func,FF,setup,12,g_thread[0].u_issue_queue.capture_have[0]$_DFF_P_/D,iss_slot1[3],287.87,287.90,0.03,287.87,0.00
func,FF,setup,13,g_thread[0].u_issue_queue.capture_have[1]$_DFF_P_/D,iss_slot1[2],288.68,288.71,0.03,288.68,0.00
func,FF,setup,14,g_thread[1].u_issue_queue.capture_mul$_DFFE_PP_/D,iss_off2[6],293.34,293.37,0.03,293.34,0.00
func,FF,setup,15,g_thread[1].u_issue_queue.capture_div$_DFFE_PP_/D,iss_off2[6],293.45,293.48,0.03,293.45,0.00
func,FF,setup,16,g_thread[0].u_issue_queue.capture[11]$_DFFE_PP_/D,iss_len2[1],307.06,307.09,0.03,307.06,0.00
func,FF,setup,17,g_thread[0].u_issue_queue.capture[10]$_DFFE_PP_/D,iss_len2[1],307.49,307.52,0.03,307.49,0.00
func,FF,setup,18,g_thread[0].u_issue_queue.capture_set[1]$_SDFF_PP0_/D,iss_slot1[4],313.29,313.32,0.03,313.29,0.00
func,FF,setup,19,g_thread[1].u_issue_queue.capture[11]$_DFFE_PP_/D,iss_off2[6],313.58,313.61,0.03,313.58,0.00
func,FF,setup,20,g_thread[1].u_issue_queue.capture[10]$_DFFE_PP_/D,iss_off2[6],314.35,314.38,0.03,314.35,0.00
func,FF,hold,1,g_thread[1].u_issue_queue.queue[3][44]$_DFFE_PP_/SI,u_execute.add_a[36]$_SDFF_PP0_/QN,-0.47,-0.47,0.00,-0.47,0.00
func,FF,hold,2,u_buffer_a.field[11]$_SDFFCE_PN0P_/SI,u_execute.add_a[51]$_SDFF_PP0_/QN,5.47,5.47,0.00,5.47,0.00
func,FF,hold,3,u_mbist.bist_addr[4]$_SDFFE_PN0P_/SI,u_execute.add_a[79]$_SDFF_PP0_/QN,10.28,10.28,0.00,10.28,0.00
func,FF,hold,4,u_select.ex_rslot[5]$_DFFE_PP_/SI,u_execute.add_a[33]$_SDFF_PP0_/QN,10.48,10.48,0.00,10.48,0.00
func,FF,hold,5,u_execute.u_multiplier.multiple[0][1155]$_DFF_P_/SI,u_select.rd_off2[3]$_DFFE_PP_/QN,10.90,10.90,0.00,10.90,0.00
func,FF,hold,6,u_result_buffer.queue_rslot[31][0]$_DFFE_PP_/SI,u_mbist.bist_addr[0]$_SDFFE_PN0P_/QN,14.29,14.29,0.00,14.29,0.00
func,FF,hold,7,u_execute.add_b[21]$_DFF_P_/D,u_buffer_b.field[25]$_SDFFCE_PN0P_/QN,15.44,15.44,0.00,15.44,0.00
func,FF,hold,8,u_execute.add_valid$_SDFF_PN0_/SI,u_mbist.mbist_hold_issue$_SDFFE_PN0P_/QN,15.71,15.71,0.00,15.71,0.00
func,FF,hold,9,u_execute.add_b[118]$_DFF_P_/D,u_buffer_b.field[121]$_SDFFCE_PN0P_/QN,16.16,18.48,2.32,16.16,0.00
func,FF,hold,10,u_result_buffer.queue_rslot[22][2]$_DFFE_PP_/SI,u_mbist.bist_addr[3]$_SDFFE_PN0P_/QN,16.36,16.36,0.00,16.36,0.00
func,FF,hold,11,u_regs.access_rdata[4]$_SDFFCE_PP0P_/D,u_mbist.fail[4]$_SDFFE_PP0P_/QN,16.52,16.52,0.00,16.52,0.00
func,FF,hold,12,u_execute.mul_tag[4]$_DFF_P_/SI,u_execute.add_rslot[2]$_DFF_P_/QN,17.02,17.02,0.00,17.02,0.00
func,FF,hold,13,u_regs.exc_mask[3]$_SDFFE_PN1P_/SI,u_mbist.fail[7]$_SDFFE_PP0P_/QN,17.89,17.89,-0.00,17.89,-0.00
func,FF,hold,14,u_execute.wr_thread$_DFF_P_/SI,u_execute.add_a[100]$_SDFF_PP0_/QN,17.91,17.91,0.00,17.91,0.00
func,FF,hold,15,g_thread[0].u_issue_queue.iss_ready$_SDFF_PN0_/D,u_mbist.mbist_hold_issue$_SDFFE_PN0P_/QN,18.09,18.09,0.00,18.09,0.00
func,FF,hold,16,u_regs.error_count[77]$_SDFFE_PP0P_/SI,u_mbist.fail[5]$_SDFFE_PP0P_/QN,18.19,18.19,0.00,18.19,0.00
func,FF,hold,17,u_regs.error_count[74]$_SDFFE_PP0P_/SI,u_mbist.fail[6]$_SDFFE_PP0P_/QN,18.21,18.21,0.00,18.21,0.00
func,FF,hold,18,u_select.ex_valid$_SDFF_PN0_/SI,u_execute.add_a[14]$_SDFF_PP0_/QN,18.92,18.92,0.00,18.92,0.00
func,FF,hold,19,u_execute.u_divider.quotient_digits[109]$_SDFFE_PP0P_/SI,u_mbist.bist_ren$_SDFF_PN0_/QN,19.17,19.17,0.00,19.17,0.00
func,FF,hold,20,u_execute.u_multiplier.multiple[0][1012]$_DFF_P_/SI,u_execute.u_multiplier.multiple[0][516]$_DFF_P_/QN,19.18,19.18,0.00,19.18,0.00
shift,SS,setup,1,u_regs.address[2]$_DFFE_PP_/D,u_cfg_port.access_addr[2]$_DFFE_PP_/QN,988.40,988.40,0.00,988.40,0.00
shift,SS,setup,2,u_regs.wdata[0]$_DFFE_PP_/D,u_cfg_port.access_wdata[0]$_DFFE_PP_/QN,992.22,992.22,0.00,992.22,0.00
shift,SS,setup,3,u_regs.address[0]$_DFFE_PP_/D,u_cfg_port.access_addr[0]$_DFFE_PP_/QN,996.84,996.84,0.00,996.84,0.00
shift,SS,setup,4,u_regs.address[1]$_DFFE_PP_/D,u_cfg_port.access_addr[1]$_DFFE_PP_/QN,997.16,997.16,-0.00,997.16,-0.00
shift,SS,setup,5,u_regs.write$_DFFE_PP_/D,u_cfg_port.access_we$_DFFE_PP_/QN,1004.13,1004.13,-0.00,1004.13,-0.00
shift,SS,setup,6,u_regs.wdata[1]$_DFFE_PP_/D,u_cfg_port.access_wdata[1]$_DFFE_PP_/QN,1004.58,1004.58,0.00,1004.58,0.00
shift,SS,setup,7,u_regs.wdata[2]$_DFFE_PP_/D,u_cfg_port.access_wdata[2]$_DFFE_PP_/QN,1007.67,1007.67,-0.00,1007.67,-0.00
shift,SS,setup,8,u_regs.wdata[3]$_DFFE_PP_/D,u_cfg_port.access_wdata[3]$_DFFE_PP_/QN,1008.97,1008.97,-0.00,1008.97,-0.00
shift,SS,setup,9,u_regs.address[3]$_DFFE_PP_/D,u_cfg_port.access_addr[3]$_DFFE_PP_/QN,1009.15,1009.15,0.00,1009.15,0.00
shift,SS,setup,10,u_regs.address[4]$_DFFE_PP_/D,u_cfg_port.access_addr[4]$_DFFE_PP_/QN,1011.35,1011.35,0.00,1011.35,0.00
shift,SS,setup,11,u_regs.address[5]$_DFFE_PP_/D,u_cfg_port.access_addr[5]$_DFFE_PP_/QN,1014.30,1014.30,0.00,1014.30,0.00
shift,SS,setup,12,u_cfg_port.u_ack_sync.meta$_SDFF_PN0_/D,u_regs.access_ack$_SDFFE_PN0P_/QN,1019.19,1019.19,0.00,1019.19,0.00
shift,SS,setup,13,u_cfg_port.cfg_rdata[15]$_SDFFE_PN0P_/D,u_regs.access_rdata[15]$_SDFFCE_PP0P_/QN,1043.55,1043.55,0.00,1043.55,0.00
shift,SS,setup,14,u_cfg_port.cfg_rdata[5]$_SDFFE_PN0P_/D,u_regs.access_rdata[5]$_SDFFCE_PP0P_/QN,1044.61,1044.61,-0.00,1044.61,-0.00
shift,SS,setup,15,u_cfg_port.cfg_rdata[9]$_SDFFE_PN0P_/D,u_regs.access_rdata[9]$_SDFFCE_PP0P_/QN,1045.38,1045.38,0.00,1045.38,0.00
shift,SS,setup,16,u_cfg_port.cfg_rdata[3]$_SDFFE_PN0P_/D,u_regs.access_rdata[3]$_SDFFCE_PP0P_/QN,1045.40,1045.40,-0.00,1045.40,-0.00
shift,SS,setup,17,u_cfg_port.cfg_rdata[12]$_SDFFE_PN0P_/D,u_regs.access_rdata[12]$_SDFFCE_PP0P_/QN,1045.77,1045.77,0.00,1045.77,0.00
shift,SS,setup,18,u_cfg_port.cfg_rdata[8]$_SDFFE_PN0P_/D,u_regs.access_rdata[8]$_SDFFCE_PP0P_/QN,1045.96,1045.96,-0.00,1045.96,-0.00
shift,SS,setup,19,u_cfg_port.cfg_rdata[4]$_SDFFE_PN0P_/D,u_regs.access_rdata[4]$_SDFFCE_PP0P_/QN,1046.86,1046.86,0.00,1046.86,0.00
shift,SS,setup,20,u_cfg_port.cfg_rdata[10]$_SDFFE_PN0P_/D,u_regs.access_rdata[10]$_SDFFCE_PP0P_/QN,1046.99,1046.99,0.00,1046.99,0.00
shift,SS,hold,1,g_thread[1].u_issue_queue.queue[3][44]$_DFFE_PP_/SI,u_execute.add_a[36]$_SDFF_PP0_/QN,22.34,22.34,-0.00,22.34,-0.00
shift,SS,hold,2,u_execute.u_multiplier.multiple[0][1155]$_DFF_P_/SI,u_select.rd_off2[3]$_DFFE_PP_/QN,29.98,29.98,0.00,29.98,0.00
shift,SS,hold,3,u_buffer_a.field[11]$_SDFFCE_PN0P_/SI,u_execute.add_a[51]$_SDFF_PP0_/QN,35.89,35.89,0.00,35.89,0.00
shift,SS,hold,4,u_execute.seq_sum1[59]$_DFF_P_/SI,u_buffer_b.field[121]$_SDFFCE_PN0P_/QN,39.29,39.29,0.00,39.29,0.00
shift,SS,hold,5,u_select.ex_rslot[5]$_DFFE_PP_/SI,u_execute.add_a[33]$_SDFF_PP0_/QN,43.24,43.24,0.00,43.24,0.00
shift,SS,hold,6,u_mbist.bist_addr[4]$_SDFFE_PN0P_/SI,u_execute.add_a[79]$_SDFF_PP0_/QN,43.59,43.59,0.00,43.59,0.00
shift,SS,hold,7,u_execute.add_b[31]$_DFF_P_/SI,u_buffer_b.field[24]$_SDFFCE_PN0P_/QN,46.08,46.08,0.00,46.08,0.00
shift,SS,hold,8,u_result_buffer.queue_rslot[31][0]$_DFFE_PP_/SI,u_mbist.bist_addr[0]$_SDFFE_PN0P_/QN,47.40,47.40,0.00,47.40,0.00
shift,SS,hold,9,u_execute.add_a[77]$_SDFF_PP0_/SI,u_mbist.element[2]$_SDFFE_PN0P_/QN,49.58,49.58,-0.00,49.58,-0.00
shift,SS,hold,10,u_result_buffer.stq_data[127]$_DFFE_PP_/SI,u_result_buffer.stq_data[82]$_DFFE_PP_/QN,49.93,49.93,0.00,49.93,0.00
shift,SS,hold,11,u_execute.add_a[80]$_SDFF_PP0_/SI,u_mbist.bist_addr[5]$_SDFFE_PN0P_/QN,50.34,50.34,0.00,50.34,0.00
shift,SS,hold,12,u_execute.mul_tag[4]$_DFF_P_/SI,u_execute.add_rslot[2]$_DFF_P_/QN,50.88,50.88,0.00,50.88,0.00
shift,SS,hold,13,u_execute.u_multiplier.acc_sum[1][11]$_SDFF_PN0_/SI,u_completion.cmp_cc[0]$_DFF_P_/QN,51.87,51.87,0.00,51.87,0.00
shift,SS,hold,14,u_execute.add_a[78]$_SDFF_PP0_/SI,u_mbist.step[4]$_SDFFE_PN0P_/QN,52.29,52.29,0.00,52.29,0.00
shift,SS,hold,15,u_execute.add_valid$_SDFF_PN0_/SI,u_mbist.mbist_hold_issue$_SDFFE_PN0P_/QN,52.53,52.53,0.00,52.53,0.00
shift,SS,hold,16,u_execute.add_b[93]$_DFF_P_/D,u_buffer_b.field[97]$_SDFFCE_PN0P_/QN,52.98,52.98,0.00,52.98,0.00
shift,SS,hold,17,u_result_buffer.flight_len1[0]$_DFFE_PP_/SI,u_result_buffer.skid_rslot[0][2]$_DFFE_PP_/QN,53.11,53.11,0.00,53.11,0.00
shift,SS,hold,18,u_execute.u_divider.quotient_digits[109]$_SDFFE_PP0P_/SI,u_mbist.bist_ren$_SDFF_PN0_/QN,53.32,53.33,0.00,53.33,0.00
shift,SS,hold,19,u_execute.mul_len1[3]$_DFF_P_/SI,u_mbist.bist_data$_SDFFE_PN0P_/QN,53.82,53.82,0.00,53.82,0.00
shift,SS,hold,20,u_regs.error_count[7]$_SDFFE_PP0P_/SI,u_regs.error_count[56]$_SDFFE_PP0P_/QN,53.98,53.98,0.00,53.98,0.00
shift,FF,setup,1,u_regs.address[2]$_DFFE_PP_/D,u_cfg_port.access_addr[2]$_DFFE_PP_/QN,1081.00,1081.00,-0.00,1081.00,-0.00
shift,FF,setup,2,u_regs.wdata[0]$_DFFE_PP_/D,u_cfg_port.access_wdata[0]$_DFFE_PP_/QN,1082.23,1082.23,0.00,1082.23,0.00
shift,FF,setup,3,u_regs.address[1]$_DFFE_PP_/D,u_cfg_port.access_addr[1]$_DFFE_PP_/QN,1084.69,1084.69,0.00,1084.69,0.00
shift,FF,setup,4,u_regs.address[0]$_DFFE_PP_/D,u_cfg_port.access_addr[0]$_DFFE_PP_/QN,1085.70,1085.70,0.00,1085.70,0.00
shift,FF,setup,5,u_regs.write$_DFFE_PP_/D,u_cfg_port.access_we$_DFFE_PP_/QN,1089.78,1089.78,0.00,1089.78,0.00
shift,FF,setup,6,u_regs.wdata[1]$_DFFE_PP_/D,u_cfg_port.access_wdata[1]$_DFFE_PP_/QN,1090.07,1090.08,0.00,1090.08,0.00
shift,FF,setup,7,u_regs.address[3]$_DFFE_PP_/D,u_cfg_port.access_addr[3]$_DFFE_PP_/QN,1090.78,1090.78,0.00,1090.78,0.00
shift,FF,setup,8,u_regs.wdata[2]$_DFFE_PP_/D,u_cfg_port.access_wdata[2]$_DFFE_PP_/QN,1091.30,1091.30,0.00,1091.30,0.00
shift,FF,setup,9,u_regs.wdata[3]$_DFFE_PP_/D,u_cfg_port.access_wdata[3]$_DFFE_PP_/QN,1091.79,1091.79,0.00,1091.79,0.00
shift,FF,setup,10,u_regs.address[4]$_DFFE_PP_/D,u_cfg_port.access_addr[4]$_DFFE_PP_/QN,1093.03,1093.03,0.00,1093.03,0.00
shift,FF,setup,11,u_regs.address[5]$_DFFE_PP_/D,u_cfg_port.access_addr[5]$_DFFE_PP_/QN,1094.39,1094.39,0.00,1094.39,0.00
shift,FF,setup,12,u_cfg_port.u_ack_sync.meta$_SDFF_PN0_/D,u_regs.access_ack$_SDFFE_PN0P_/QN,1096.67,1096.67,0.00,1096.67,0.00
shift,FF,setup,13,u_cfg_port.cfg_rdata[15]$_SDFFE_PN0P_/D,u_regs.access_rdata[15]$_SDFFCE_PP0P_/QN,1110.42,1110.42,0.00,1110.42,0.00
shift,FF,setup,14,u_cfg_port.cfg_rdata[5]$_SDFFE_PN0P_/D,u_regs.access_rdata[5]$_SDFFCE_PP0P_/QN,1110.78,1110.78,0.00,1110.78,0.00
shift,FF,setup,15,u_cfg_port.cfg_rdata[9]$_SDFFE_PN0P_/D,u_regs.access_rdata[9]$_SDFFCE_PP0P_/QN,1111.24,1111.24,0.00,1111.24,0.00
shift,FF,setup,16,u_cfg_port.cfg_rdata[3]$_SDFFE_PN0P_/D,u_regs.access_rdata[3]$_SDFFCE_PP0P_/QN,1111.37,1111.37,0.00,1111.37,0.00
shift,FF,setup,17,u_cfg_port.cfg_rdata[8]$_SDFFE_PN0P_/D,u_regs.access_rdata[8]$_SDFFCE_PP0P_/QN,1111.62,1111.62,0.00,1111.62,0.00
shift,FF,setup,18,u_cfg_port.cfg_rdata[12]$_SDFFE_PN0P_/D,u_regs.access_rdata[12]$_SDFFCE_PP0P_/QN,1111.65,1111.65,0.00,1111.65,0.00
shift,FF,setup,19,u_cfg_port.cfg_rdata[4]$_SDFFE_PN0P_/D,u_regs.access_rdata[4]$_SDFFCE_PP0P_/QN,1112.05,1112.05,0.00,1112.05,0.00
shift,FF,setup,20,u_cfg_port.cfg_rdata[10]$_SDFFE_PN0P_/D,u_regs.access_rdata[10]$_SDFFCE_PP0P_/QN,1112.18,1112.18,0.00,1112.18,0.00
shift,FF,hold,1,g_thread[1].u_issue_queue.queue[3][44]$_DFFE_PP_/SI,u_execute.add_a[36]$_SDFF_PP0_/QN,-0.47,-0.47,0.00,-0.47,0.00
shift,FF,hold,2,u_buffer_a.field[11]$_SDFFCE_PN0P_/SI,u_execute.add_a[51]$_SDFF_PP0_/QN,5.47,5.47,0.00,5.47,0.00
shift,FF,hold,3,u_mbist.bist_addr[4]$_SDFFE_PN0P_/SI,u_execute.add_a[79]$_SDFF_PP0_/QN,10.28,10.28,0.00,10.28,0.00
shift,FF,hold,4,u_select.ex_rslot[5]$_DFFE_PP_/SI,u_execute.add_a[33]$_SDFF_PP0_/QN,10.48,10.48,0.00,10.48,0.00
shift,FF,hold,5,u_execute.u_multiplier.multiple[0][1155]$_DFF_P_/SI,u_select.rd_off2[3]$_DFFE_PP_/QN,10.90,10.90,0.00,10.90,0.00
shift,FF,hold,6,u_result_buffer.queue_rslot[31][0]$_DFFE_PP_/SI,u_mbist.bist_addr[0]$_SDFFE_PN0P_/QN,14.29,14.29,0.00,14.29,0.00
shift,FF,hold,7,u_result_buffer.u_bank_r1.u_sram/raddr_in[2],u_mbist.bist_addr[2]$_SDFFE_PN0P_/QN,14.59,14.59,0.00,14.59,0.00
shift,FF,hold,8,u_result_buffer.u_bank_r0.u_sram/raddr_in[2],u_mbist.bist_addr[2]$_SDFFE_PN0P_/QN,14.59,14.59,0.00,14.59,0.00
shift,FF,hold,9,u_result_buffer.u_bank_r1.u_sram/waddr_in[5],u_mbist.bist_addr[5]$_SDFFE_PN0P_/QN,15.18,15.18,-0.00,15.18,-0.00
shift,FF,hold,10,u_execute.add_b[21]$_DFF_P_/D,u_buffer_b.field[25]$_SDFFCE_PN0P_/QN,15.44,15.44,0.00,15.44,0.00
shift,FF,hold,11,u_result_buffer.u_bank_r1.u_sram/waddr_in[3],u_mbist.bist_addr[3]$_SDFFE_PN0P_/QN,15.68,15.68,0.00,15.68,0.00
shift,FF,hold,12,u_execute.add_valid$_SDFF_PN0_/SI,u_mbist.mbist_hold_issue$_SDFFE_PN0P_/QN,15.71,15.71,0.00,15.71,0.00
shift,FF,hold,13,u_execute.add_b[118]$_DFF_P_/D,u_buffer_b.field[121]$_SDFFCE_PN0P_/QN,16.16,,,16.16,0.00
shift,FF,hold,14,u_result_buffer.queue_rslot[22][2]$_DFFE_PP_/SI,u_mbist.bist_addr[3]$_SDFFE_PN0P_/QN,16.36,16.36,0.00,16.36,0.00
shift,FF,hold,15,u_regs.access_rdata[4]$_SDFFCE_PP0P_/D,u_mbist.fail[4]$_SDFFE_PP0P_/QN,16.52,16.52,0.00,16.52,0.00
shift,FF,hold,16,u_result_buffer.u_bank_r1.u_sram/waddr_in[2],u_mbist.bist_addr[2]$_SDFFE_PN0P_/QN,16.63,16.63,0.00,16.63,0.00
shift,FF,hold,17,u_execute.mul_tag[4]$_DFF_P_/SI,u_execute.add_rslot[2]$_DFF_P_/QN,17.02,17.02,0.00,17.02,0.00
shift,FF,hold,18,u_result_buffer.u_bank_r0.u_sram/waddr_in[5],u_mbist.bist_addr[5]$_SDFFE_PN0P_/QN,17.06,17.06,0.00,17.06,0.00
shift,FF,hold,19,u_result_buffer.u_bank_r0.u_sram/waddr_in[3],u_mbist.bist_addr[3]$_SDFFE_PN0P_/QN,17.75,17.75,0.00,17.75,0.00
shift,FF,hold,20,u_regs.exc_mask[3]$_SDFFE_PN1P_/SI,u_mbist.fail[7]$_SDFFE_PP0P_/QN,17.89,17.89,-0.00,17.89,-0.00
shift,FF,hold,,u_execute.wr_thread$_DFF_P_/SI,u_execute.add_a[100]$_SDFF_PP0_/QN,17.91,17.91,0.00,,
mbist,SS,setup,1,g_thread[1].u_issue_queue.capture_have[2]$_DFF_P_/D,iss_slot2[7],-5.56,-1.91,3.65,-5.56,0.00
mbist,SS,setup,2,g_thread[1].u_issue_queue.capture_have[3]$_DFF_P_/D,iss_slot2[10],4.36,8.00,3.65,4.36,0.00
mbist,SS,setup,3,g_thread[0].u_issue_queue.capture_have[3]$_DFF_P_/D,iss_slot2[0],4.56,8.20,3.65,4.56,0.00
mbist,SS,setup,4,g_thread[1].u_issue_queue.capture_have[1]$_DFF_P_/D,iss_slot1[7],5.14,8.79,3.65,5.14,0.00
mbist,SS,setup,5,g_thread[0].u_issue_queue.capture_div$_DFFE_PP_/D,iss_len2[1],5.93,9.57,3.65,5.93,0.00
mbist,SS,setup,6,g_thread[0].u_issue_queue.capture_mul$_DFFE_PP_/D,iss_len2[1],6.23,9.88,3.65,6.23,0.00
mbist,SS,setup,7,g_thread[0].u_issue_queue.capture_have[0]$_DFF_P_/D,iss_slot1[3],14.82,18.46,3.65,14.82,0.00
mbist,SS,setup,8,g_thread[1].u_issue_queue.capture_mul$_DFFE_PP_/D,iss_off2[6],15.26,18.91,3.65,15.26,0.00
mbist,SS,setup,9,g_thread[1].u_issue_queue.capture_div$_DFFE_PP_/D,iss_off2[6],15.30,18.95,3.65,15.30,0.00
mbist,SS,setup,10,g_thread[0].u_issue_queue.capture_have[1]$_DFF_P_/D,iss_slot1[2],16.55,20.20,3.65,16.55,0.00
mbist,SS,setup,11,g_thread[1].u_issue_queue.capture_have[0]$_DFF_P_/D,iss_slot1[7],20.85,24.49,3.65,20.85,0.00
mbist,SS,setup,12,g_thread[0].u_issue_queue.capture_have[2]$_DFF_P_/D,iss_slot2[2],23.85,27.50,3.65,23.85,0.00
mbist,SS,setup,13,cmp_valid,u_reset_core.stages[1]$_DFF_PN0_/QN,27.71,24.06,-3.65,27.71,-0.00
mbist,SS,setup,14,g_thread[0].u_issue_queue.capture[10]$_DFFE_PP_/D,iss_len2[1],44.48,48.13,3.65,44.48,0.00
mbist,SS,setup,15,g_thread[0].u_issue_queue.capture[11]$_DFFE_PP_/D,iss_len2[1],45.07,48.72,3.65,45.08,0.00
mbist,SS,setup,16,iss_ready[0],u_reset_core.stages[1]$_DFF_PN0_/QN,47.23,43.58,-3.65,47.23,0.00
mbist,SS,setup,17,iss_ready[1],u_reset_core.stages[1]$_DFF_PN0_/QN,47.62,43.98,-3.65,47.62,0.00
mbist,SS,setup,18,g_thread[0].u_issue_queue.capture_spec$_DFFE_PP_/D,iss_len2[1],54.83,58.48,3.65,54.83,0.00
mbist,SS,setup,19,u_result_buffer.stq_data[12]$_DFFE_PP_/D,stq_ready,56.30,59.95,3.65,56.30,0.00
mbist,SS,setup,20,u_result_buffer.stq_data[34]$_DFFE_PP_/D,stq_ready,56.80,60.45,3.65,56.80,0.00
mbist,SS,hold,1,g_thread[1].u_issue_queue.queue[3][44]$_DFFE_PP_/SI,u_execute.add_a[36]$_SDFF_PP0_/QN,22.34,22.34,-0.00,22.34,-0.00
mbist,SS,hold,2,u_execute.u_multiplier.multiple[0][1155]$_DFF_P_/SI,u_select.rd_off2[3]$_DFFE_PP_/QN,29.98,29.98,0.00,29.98,0.00
mbist,SS,hold,3,u_buffer_a.field[11]$_SDFFCE_PN0P_/SI,u_execute.add_a[51]$_SDFF_PP0_/QN,35.89,35.89,0.00,35.89,0.00
mbist,SS,hold,4,u_execute.seq_sum1[59]$_DFF_P_/SI,u_buffer_b.field[121]$_SDFFCE_PN0P_/QN,39.29,39.29,0.00,39.29,0.00
mbist,SS,hold,5,u_select.ex_rslot[5]$_DFFE_PP_/SI,u_execute.add_a[33]$_SDFF_PP0_/QN,43.24,43.24,0.00,43.24,0.00
mbist,SS,hold,6,u_mbist.bist_addr[4]$_SDFFE_PN0P_/SI,u_execute.add_a[79]$_SDFF_PP0_/QN,43.59,43.59,0.00,43.59,0.00
mbist,SS,hold,7,u_execute.add_b[31]$_DFF_P_/SI,u_buffer_b.field[24]$_SDFFCE_PN0P_/QN,46.08,46.08,0.00,46.08,0.00
mbist,SS,hold,8,u_result_buffer.queue_rslot[31][0]$_DFFE_PP_/SI,u_mbist.bist_addr[0]$_SDFFE_PN0P_/QN,47.40,47.40,0.00,47.40,0.00
mbist,SS,hold,9,u_execute.add_a[77]$_SDFF_PP0_/SI,u_mbist.element[2]$_SDFFE_PN0P_/QN,49.58,49.58,-0.00,49.58,-0.00
mbist,SS,hold,10,u_result_buffer.stq_data[127]$_DFFE_PP_/SI,u_result_buffer.stq_data[82]$_DFFE_PP_/QN,49.93,49.93,0.00,49.93,0.00
mbist,SS,hold,11,u_execute.add_a[80]$_SDFF_PP0_/SI,u_mbist.bist_addr[5]$_SDFFE_PN0P_/QN,50.34,50.34,0.00,50.34,0.00
mbist,SS,hold,12,u_execute.mul_tag[4]$_DFF_P_/SI,u_execute.add_rslot[2]$_DFF_P_/QN,50.88,50.88,0.00,50.88,0.00
mbist,SS,hold,13,u_execute.u_multiplier.acc_sum[1][11]$_SDFF_PN0_/SI,u_completion.cmp_cc[0]$_DFF_P_/QN,51.87,51.87,0.00,51.87,0.00
mbist,SS,hold,14,u_execute.add_a[78]$_SDFF_PP0_/SI,u_mbist.step[4]$_SDFFE_PN0P_/QN,52.29,52.29,0.00,52.29,0.00
mbist,SS,hold,15,u_execute.add_valid$_SDFF_PN0_/SI,u_mbist.mbist_hold_issue$_SDFFE_PN0P_/QN,52.53,52.53,0.00,52.53,0.00
mbist,SS,hold,16,u_execute.add_b[93]$_DFF_P_/D,u_buffer_b.field[97]$_SDFFCE_PN0P_/QN,52.98,52.98,0.00,52.98,0.00
mbist,SS,hold,17,u_result_buffer.flight_len1[0]$_DFFE_PP_/SI,u_result_buffer.skid_rslot[0][2]$_DFFE_PP_/QN,53.11,53.11,0.00,53.11,0.00
mbist,SS,hold,18,u_execute.u_divider.quotient_digits[109]$_SDFFE_PP0P_/SI,u_mbist.bist_ren$_SDFF_PN0_/QN,53.32,53.33,0.00,53.33,0.00
mbist,SS,hold,19,u_execute.mul_len1[3]$_DFF_P_/SI,u_mbist.bist_data$_SDFFE_PN0P_/QN,53.82,53.82,0.00,53.82,0.00
mbist,SS,hold,20,u_regs.error_count[7]$_SDFFE_PP0P_/SI,u_regs.error_count[56]$_SDFFE_PP0P_/QN,53.98,53.98,0.00,53.98,0.00
mbist,FF,setup,1,iss_ready[0],u_reset_core.stages[1]$_DFF_PN0_/QN,249.58,249.55,-0.03,249.58,0.00
mbist,FF,setup,2,iss_ready[1],u_reset_core.stages[1]$_DFF_PN0_/QN,249.72,249.69,-0.03,249.72,0.00
mbist,FF,setup,3,cmp_valid,u_reset_core.stages[1]$_DFF_PN0_/QN,256.36,256.33,-0.03,256.36,0.00
mbist,FF,setup,4,g_thread[0].u_issue_queue.capture_have[3]$_DFF_P_/D,iss_slot2[0],268.15,268.18,0.03,268.15,0.00
mbist,FF,setup,5,g_thread[1].u_issue_queue.capture_have[2]$_DFF_P_/D,iss_slot2[8],268.94,268.98,0.03,268.94,0.00
mbist,FF,setup,6,g_thread[1].u_issue_queue.capture_have[3]$_DFF_P_/D,iss_slot2[9],277.17,277.20,0.03,277.17,0.00
mbist,FF,setup,7,g_thread[1].u_issue_queue.capture_have[0]$_DFF_P_/D,iss_slot1[7],284.50,284.53,0.03,284.50,0.00
mbist,FF,setup,8,g_thread[1].u_issue_queue.capture_have[1]$_DFF_P_/D,iss_slot1[7],284.88,284.91,0.03,284.88,0.00
mbist,FF,setup,9,g_thread[0].u_issue_queue.capture_div$_DFFE_PP_/D,iss_len2[1],286.08,286.11,0.03,286.08,0.00
mbist,FF,setup,10,g_thread[0].u_issue_queue.capture_mul$_DFFE_PP_/D,iss_len2[1],286.31,286.34,0.03,286.31,0.00
mbist,FF,setup,11,g_thread[0].u_issue_queue.capture_have[2]$_DFF_P_/D,iss_slot2[0],287.86,287.89,0.03,287.86,0.00
mbist,FF,setup,12,g_thread[0].u_issue_queue.capture_have[0]$_DFF_P_/D,iss_slot1[3],287.87,287.90,0.03,287.87,0.00
mbist,FF,setup,13,g_thread[0].u_issue_queue.capture_have[1]$_DFF_P_/D,iss_slot1[2],288.68,288.71,0.03,288.68,0.00
mbist,FF,setup,14,g_thread[1].u_issue_queue.capture_mul$_DFFE_PP_/D,iss_off2[6],293.34,293.37,0.03,293.34,0.00
mbist,FF,setup,15,g_thread[1].u_issue_queue.capture_div$_DFFE_PP_/D,iss_off2[6],293.45,293.48,0.03,293.45,0.00
mbist,FF,setup,16,g_thread[0].u_issue_queue.capture[11]$_DFFE_PP_/D,iss_len2[1],307.06,307.09,0.03,307.06,0.00
mbist,FF,setup,17,g_thread[0].u_issue_queue.capture[10]$_DFFE_PP_/D,iss_len2[1],307.49,307.52,0.03,307.49,0.00
mbist,FF,setup,18,g_thread[0].u_issue_queue.capture_set[1]$_SDFF_PP0_/D,iss_slot1[4],313.29,313.32,0.03,313.29,0.00
mbist,FF,setup,19,g_thread[1].u_issue_queue.capture[11]$_DFFE_PP_/D,iss_off2[6],313.58,313.61,0.03,313.58,0.00
mbist,FF,setup,20,g_thread[1].u_issue_queue.capture[10]$_DFFE_PP_/D,iss_off2[6],314.35,314.38,0.03,314.35,0.00
mbist,FF,hold,1,g_thread[1].u_issue_queue.queue[3][44]$_DFFE_PP_/SI,u_execute.add_a[36]$_SDFF_PP0_/QN,-0.47,-0.47,0.00,-0.47,0.00
mbist,FF,hold,2,u_buffer_a.field[11]$_SDFFCE_PN0P_/SI,u_execute.add_a[51]$_SDFF_PP0_/QN,5.47,5.47,0.00,5.47,0.00
mbist,FF,hold,3,u_mbist.bist_addr[4]$_SDFFE_PN0P_/SI,u_execute.add_a[79]$_SDFF_PP0_/QN,10.28,10.28,0.00,10.28,0.00
mbist,FF,hold,4,u_select.ex_rslot[5]$_DFFE_PP_/SI,u_execute.add_a[33]$_SDFF_PP0_/QN,10.48,10.48,0.00,10.48,0.00
mbist,FF,hold,5,u_execute.u_multiplier.multiple[0][1155]$_DFF_P_/SI,u_select.rd_off2[3]$_DFFE_PP_/QN,10.90,10.90,0.00,10.90,0.00
mbist,FF,hold,6,u_result_buffer.queue_rslot[31][0]$_DFFE_PP_/SI,u_mbist.bist_addr[0]$_SDFFE_PN0P_/QN,14.29,14.29,0.00,14.29,0.00
mbist,FF,hold,7,u_result_buffer.u_bank_r1.u_sram/raddr_in[2],u_mbist.bist_addr[2]$_SDFFE_PN0P_/QN,14.59,14.59,0.00,14.59,0.00
mbist,FF,hold,8,u_result_buffer.u_bank_r0.u_sram/raddr_in[2],u_mbist.bist_addr[2]$_SDFFE_PN0P_/QN,14.59,14.59,0.00,14.59,0.00
mbist,FF,hold,9,u_result_buffer.u_bank_r1.u_sram/waddr_in[5],u_mbist.bist_addr[5]$_SDFFE_PN0P_/QN,15.18,15.18,-0.00,15.18,-0.00
mbist,FF,hold,10,u_execute.add_b[21]$_DFF_P_/D,u_buffer_b.field[25]$_SDFFCE_PN0P_/QN,15.44,15.44,0.00,15.44,0.00
mbist,FF,hold,11,u_result_buffer.u_bank_r1.u_sram/waddr_in[3],u_mbist.bist_addr[3]$_SDFFE_PN0P_/QN,15.68,15.68,0.00,15.68,0.00
mbist,FF,hold,12,u_execute.add_valid$_SDFF_PN0_/SI,u_mbist.mbist_hold_issue$_SDFFE_PN0P_/QN,15.71,15.71,0.00,15.71,0.00
mbist,FF,hold,13,u_execute.add_b[118]$_DFF_P_/D,u_buffer_b.field[121]$_SDFFCE_PN0P_/QN,16.16,,,16.16,0.00
mbist,FF,hold,14,u_result_buffer.queue_rslot[22][2]$_DFFE_PP_/SI,u_mbist.bist_addr[3]$_SDFFE_PN0P_/QN,16.36,16.36,0.00,16.36,0.00
mbist,FF,hold,15,u_regs.access_rdata[4]$_SDFFCE_PP0P_/D,u_mbist.fail[4]$_SDFFE_PP0P_/QN,16.52,16.52,0.00,16.52,0.00
mbist,FF,hold,16,u_result_buffer.u_bank_r1.u_sram/waddr_in[2],u_mbist.bist_addr[2]$_SDFFE_PN0P_/QN,16.63,16.63,0.00,16.63,0.00
mbist,FF,hold,17,u_execute.mul_tag[4]$_DFF_P_/SI,u_execute.add_rslot[2]$_DFF_P_/QN,17.02,17.02,0.00,17.02,0.00
mbist,FF,hold,18,u_result_buffer.u_bank_r0.u_sram/waddr_in[5],u_mbist.bist_addr[5]$_SDFFE_PN0P_/QN,17.06,17.06,0.00,17.06,0.00
mbist,FF,hold,19,u_result_buffer.u_bank_r0.u_sram/waddr_in[3],u_mbist.bist_addr[3]$_SDFFE_PN0P_/QN,17.75,17.75,0.00,17.75,0.00
mbist,FF,hold,20,u_regs.exc_mask[3]$_SDFFE_PN1P_/SI,u_mbist.fail[7]$_SDFFE_PP0P_/QN,17.89,17.89,-0.00,17.89,-0.00
mbist,FF,hold,,u_execute.wr_thread$_DFF_P_/SI,u_execute.add_a[100]$_SDFF_PP0_/QN,17.91,17.91,0.00,,
