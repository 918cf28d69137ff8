mode,corner,instance,port,direction,setup_or_hold,slack_ns,startpoint,endpoint
func,ss,iwc_slice,ib_valid,input,setup,0.2720,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
func,ss,iwc_slice,ib_valid,input,hold,0.0432,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
func,ss,iwc_slice,ib_beat,input,setup,0.2853,ib_beat,u_inq.in_beat$_DFF_P_/D
func,ss,iwc_slice,ib_beat,input,hold,0.0416,ib_beat,u_inq.in_beat$_DFF_P_/D
func,ss,iwc_slice,ib_data,input,setup,0.1563,ib_data[240],u_inq.in_data[240]$_DFF_P_/D
func,ss,iwc_slice,ib_data,input,hold,0.0313,ib_data[125],u_inq.in_data[125]$_DFF_P_/D
func,ss,iwc_slice,ib_addr,input,setup,0.2600,ib_addr[10],u_inq.in_addr[10]$_DFF_P_/D
func,ss,iwc_slice,ib_addr,input,hold,0.0336,ib_addr[11],u_inq.in_addr[11]$_DFF_P_/D
func,ss,iwc_slice,ib_sig,input,setup,0.2860,ib_sig[3],u_inq.in_sig[3]$_DFF_P_/D
func,ss,iwc_slice,ib_sig,input,hold,0.0326,ib_sig[2],u_inq.in_sig[2]$_DFF_P_/D
func,ss,iwc_slice,ib_credit,output,setup,0.2504,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
func,ss,iwc_slice,ib_credit,output,hold,0.1577,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
func,ss,iwc_slice,ob_req,output,setup,0.2403,u_drain.ob_req[1]$_SDFF_PP0_/CLK,ob_req[1]
func,ss,iwc_slice,ob_req,output,hold,0.1059,u_drain.ob_req[0]$_SDFF_PP0_/CLK,ob_req[0]
func,ss,iwc_slice,ob_gnt,input,setup,0.2598,ob_gnt[1],u_drain.grant[1]$_SDFF_PP0_/D
func,ss,iwc_slice,ob_gnt,input,hold,0.0349,ob_gnt[1],u_drain.grant[1]$_SDFF_PP0_/D
func,ss,iwc_slice,ob_valid,output,setup,0.1515,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
func,ss,iwc_slice,ob_valid,output,hold,0.0970,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
func,ss,iwc_slice,ob_beat,output,setup,0.1243,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
func,ss,iwc_slice,ob_beat,output,hold,0.0997,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
func,ss,iwc_slice,ob_port,output,setup,0.3285,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
func,ss,iwc_slice,ob_port,output,hold,0.1057,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
func,ss,iwc_slice,ob_data,output,setup,0.1452,u_drain.ob_data[151]$_DFF_P_/CLK,ob_data[151]
func,ss,iwc_slice,ob_data,output,hold,0.0992,u_drain.ob_data[144]$_DFF_P_/CLK,ob_data[144]
func,ss,iwc_slice,ob_addr,output,setup,0.0890,u_drain.ob_addr[11]$_DFF_P_/CLK,ob_addr[11]
func,ss,iwc_slice,ob_addr,output,hold,0.0907,u_drain.ob_addr[20]$_DFF_P_/CLK,ob_addr[20]
func,ss,iwc_slice,ob_sig,output,setup,0.2583,u_drain.ob_sig[1]$_DFF_P_/CLK,ob_sig[1]
func,ss,iwc_slice,ob_sig,output,hold,0.0889,u_drain.ob_sig[5]$_DFF_P_/CLK,ob_sig[5]
func,ss,iwc_slice,ob_accept,input,setup,0.2556,ob_accept[0],u_drain.accept[0]$_SDFF_PP0_/D
func,ss,iwc_slice,ob_accept,input,hold,0.0459,ob_accept[1],u_drain.accept[1]$_SDFF_PP0_/D
func,ss,iwc_slice,fb_valid,input,setup,0.2682,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
func,ss,iwc_slice,fb_valid,input,hold,0.0363,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
func,ss,iwc_slice,fb_sig,input,setup,0.2178,fb_sig[4],u_counter.record_sig[4]$_DFF_P_/D
func,ss,iwc_slice,fb_sig,input,hold,0.0353,fb_sig[6],u_counter.record_sig[6]$_DFF_P_/D
func,ss,iwc_slice,fb_used,input,setup,0.2224,fb_used,u_counter.record_used$_DFF_P_/D
func,ss,iwc_slice,fb_used,input,hold,0.0479,fb_used,u_counter.record_used$_DFF_P_/D
func,ss,iwc_slice,fb_credit,output,setup,0.2170,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
func,ss,iwc_slice,fb_credit,output,hold,0.1030,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
func,ss,iwc_slice,cfg_predict_en,input,setup,0.2358,cfg_predict_en,predict_enable$_DFF_P_/D
func,ss,iwc_slice,cfg_predict_en,input,hold,0.0448,cfg_predict_en,predict_enable$_DFF_P_/D
func,ss,iwc_slice,cfg_dead_thresh,input,setup,0.2180,cfg_dead_thresh[1],dead_threshold[1]$_DFF_P_/D
func,ss,iwc_slice,cfg_dead_thresh,input,hold,0.0415,cfg_dead_thresh[3],dead_threshold[3]$_DFF_P_/D
func,ss,iwc_slice,cfg_flush,input,setup,0.2657,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
func,ss,iwc_slice,cfg_flush,input,hold,0.0483,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
func,ss,iwc_slice,st_init_busy,output,setup,0.2684,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
func,ss,iwc_slice,st_init_busy,output,hold,0.0971,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
func,ss,iwc_slice,st_flush_done,output,setup,0.2544,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
func,ss,iwc_slice,st_flush_done,output,hold,0.1042,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
func,ss,iwc_slice,rst_core_n,input,setup,0.0824,rst_core_n,u_tagpipe.bypass_flag[88]$_SDFFE_PP0P_/D
func,ss,iwc_slice,rst_core_n,input,hold,0.0320,rst_core_n,u_drain.port[1].accept_pointer[1]$_SDFFE_PP0P_/D
func,ss,iwc_slice,scan_en,input,setup,,,
func,ss,iwc_slice,scan_en,input,hold,,,
func,ss,iwc_slice,scan_in,input,setup,0.0609,scan_in[1],u_drain.entry[3].data[398]$_DFF_P_/SI
func,ss,iwc_slice,scan_in,input,hold,0.0382,scan_in[0],u_drain.entry[5].data[2]$_DFF_P_/SI
func,ss,iwc_slice,scan_out,output,setup,0.0958,u_drain.entry[3].data[145]$_DFF_P_/CLK,scan_out[0]
func,ss,iwc_slice,scan_out,output,hold,0.1132,u_drain.entry[3].data[145]$_DFF_P_/CLK,scan_out[0]
