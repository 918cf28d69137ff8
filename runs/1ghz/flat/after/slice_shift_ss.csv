mode,corner,instance,port,direction,setup_or_hold,slack_ns,startpoint,endpoint
shift,ss,iwc_slice,ib_valid,input,setup,9.2317,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
shift,ss,iwc_slice,ib_valid,input,hold,0.0822,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
shift,ss,iwc_slice,ib_beat,input,setup,9.2445,ib_beat,u_inq.in_beat$_DFF_P_/D
shift,ss,iwc_slice,ib_beat,input,hold,0.0704,ib_beat,u_inq.in_beat$_DFF_P_/D
shift,ss,iwc_slice,ib_data,input,setup,9.1677,ib_data[106],u_inq.in_data[106]$_DFF_P_/D
shift,ss,iwc_slice,ib_data,input,hold,0.0479,ib_data[140],u_inq.in_data[140]$_DFF_P_/D
shift,ss,iwc_slice,ib_addr,input,setup,9.2109,ib_addr[20],u_inq.in_addr[20]$_DFF_P_/D
shift,ss,iwc_slice,ib_addr,input,hold,0.0685,ib_addr[7],u_inq.in_addr[7]$_DFF_P_/D
shift,ss,iwc_slice,ib_sig,input,setup,9.2197,ib_sig[3],u_inq.in_sig[3]$_DFF_P_/D
shift,ss,iwc_slice,ib_sig,input,hold,0.0690,ib_sig[2],u_inq.in_sig[2]$_DFF_P_/D
shift,ss,iwc_slice,ib_credit,output,setup,9.3090,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
shift,ss,iwc_slice,ib_credit,output,hold,0.1296,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
shift,ss,iwc_slice,ob_req,output,setup,9.2841,u_drain.ob_req[0]$_SDFF_PP0_/CLK,ob_req[0]
shift,ss,iwc_slice,ob_req,output,hold,0.1101,u_drain.ob_req[1]$_SDFF_PP0_/CLK,ob_req[1]
shift,ss,iwc_slice,ob_gnt,input,setup,9.2584,ob_gnt[1],u_drain.grant[1]$_SDFF_PP0_/D
shift,ss,iwc_slice,ob_gnt,input,hold,0.0560,ob_gnt[0],u_drain.grant[0]$_SDFF_PP0_/D
shift,ss,iwc_slice,ob_valid,output,setup,9.1514,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
shift,ss,iwc_slice,ob_valid,output,hold,0.1048,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
shift,ss,iwc_slice,ob_beat,output,setup,9.1724,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
shift,ss,iwc_slice,ob_beat,output,hold,0.1025,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
shift,ss,iwc_slice,ob_port,output,setup,9.3014,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
shift,ss,iwc_slice,ob_port,output,hold,0.1223,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
shift,ss,iwc_slice,ob_data,output,setup,9.1545,u_drain.ob_data[135]$_DFF_P_/CLK,ob_data[135]
shift,ss,iwc_slice,ob_data,output,hold,0.1013,u_drain.ob_data[222]$_DFF_P_/CLK,ob_data[222]
shift,ss,iwc_slice,ob_addr,output,setup,9.0772,u_drain.ob_addr[14]$_DFF_P_/CLK,ob_addr[14]
shift,ss,iwc_slice,ob_addr,output,hold,0.0970,u_drain.ob_addr[4]$_DFF_P_/CLK,ob_addr[4]
shift,ss,iwc_slice,ob_sig,output,setup,9.2223,u_drain.ob_sig[3]$_DFF_P_/CLK,ob_sig[3]
shift,ss,iwc_slice,ob_sig,output,hold,0.1147,u_drain.ob_sig[7]$_DFF_P_/CLK,ob_sig[7]
shift,ss,iwc_slice,ob_accept,input,setup,9.2002,ob_accept[0],u_drain.accept[0]$_SDFF_PP0_/D
shift,ss,iwc_slice,ob_accept,input,hold,0.0572,ob_accept[1],u_drain.accept[1]$_SDFF_PP0_/D
shift,ss,iwc_slice,fb_valid,input,setup,9.2557,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
shift,ss,iwc_slice,fb_valid,input,hold,0.0606,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
shift,ss,iwc_slice,fb_sig,input,setup,9.1699,fb_sig[8],u_counter.record_sig[8]$_DFF_P_/D
shift,ss,iwc_slice,fb_sig,input,hold,0.0790,fb_sig[2],u_counter.record_sig[2]$_DFF_P_/D
shift,ss,iwc_slice,fb_used,input,setup,9.2003,fb_used,u_counter.record_used$_DFF_P_/D
shift,ss,iwc_slice,fb_used,input,hold,0.0817,fb_used,u_counter.record_used$_DFF_P_/D
shift,ss,iwc_slice,fb_credit,output,setup,9.2185,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
shift,ss,iwc_slice,fb_credit,output,hold,0.1119,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
shift,ss,iwc_slice,cfg_predict_en,input,setup,9.2126,cfg_predict_en,predict_enable$_DFF_P_/D
shift,ss,iwc_slice,cfg_predict_en,input,hold,0.0792,cfg_predict_en,predict_enable$_DFF_P_/D
shift,ss,iwc_slice,cfg_dead_thresh,input,setup,9.1769,cfg_dead_thresh[3],dead_threshold[3]$_DFF_P_/D
shift,ss,iwc_slice,cfg_dead_thresh,input,hold,0.0801,cfg_dead_thresh[2],dead_threshold[2]$_DFF_P_/D
shift,ss,iwc_slice,cfg_flush,input,setup,9.2299,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
shift,ss,iwc_slice,cfg_flush,input,hold,0.0545,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
shift,ss,iwc_slice,st_init_busy,output,setup,9.2720,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
shift,ss,iwc_slice,st_init_busy,output,hold,0.1143,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
shift,ss,iwc_slice,st_flush_done,output,setup,9.2474,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
shift,ss,iwc_slice,st_flush_done,output,hold,0.1248,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
shift,ss,iwc_slice,rst_core_n,input,setup,9.0644,rst_core_n,u_staging.slot_busy[2]$_SDFF_PP0_/D
shift,ss,iwc_slice,rst_core_n,input,hold,0.0356,rst_core_n,u_tagpipe.bypass_flag[178]$_SDFFE_PP0P_/D
shift,ss,iwc_slice,scan_en,input,setup,,,
shift,ss,iwc_slice,scan_en,input,hold,,,
shift,ss,iwc_slice,scan_in,input,setup,9.0593,scan_in[1],u_staging.slot_addr[271]$_DFFE_PP_/SI
shift,ss,iwc_slice,scan_in,input,hold,0.0326,scan_in[0],u_drain.entry[1].data[277]$_DFF_P_/SI
shift,ss,iwc_slice,scan_out,output,setup,9.0799,u_staging.slot_addr[308]$_DFFE_PP_/CLK,scan_out[0]
shift,ss,iwc_slice,scan_out,output,hold,0.1087,u_inq.entry[1].low_data[253]$_DFF_P_/CLK,scan_out[1]
