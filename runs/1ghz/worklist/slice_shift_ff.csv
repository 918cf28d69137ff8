mode,corner,instance,port,direction,setup_or_hold,slack_ns,startpoint,endpoint
shift,ff,iwc_slice,ib_valid,input,setup,9.2830,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,ib_valid,input,hold,0.0145,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,ib_beat,input,setup,9.2810,ib_beat,u_inq.in_beat$_DFF_P_/D
shift,ff,iwc_slice,ib_beat,input,hold,0.0173,ib_beat,u_inq.in_beat$_DFF_P_/D
shift,ff,iwc_slice,ib_data,input,setup,9.2446,ib_data[103],u_inq.in_data[103]$_DFF_P_/D
shift,ff,iwc_slice,ib_data,input,hold,0.0078,ib_data[125],u_inq.in_data[125]$_DFF_P_/D
shift,ff,iwc_slice,ib_addr,input,setup,9.2440,ib_addr[23],u_inq.in_addr[23]$_DFF_P_/D
shift,ff,iwc_slice,ib_addr,input,hold,0.0128,ib_addr[10],u_inq.in_addr[10]$_DFF_P_/D
shift,ff,iwc_slice,ib_sig,input,setup,9.2753,ib_sig[8],u_inq.in_sig[8]$_DFF_P_/D
shift,ff,iwc_slice,ib_sig,input,hold,0.0123,ib_sig[0],u_inq.in_sig[0]$_DFF_P_/D
shift,ff,iwc_slice,ib_credit,output,setup,9.3347,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
shift,ff,iwc_slice,ib_credit,output,hold,0.0417,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
shift,ff,iwc_slice,ob_req,output,setup,9.2740,u_drain.ob_req[1]$_SDFF_PP0_/CLK,ob_req[1]
shift,ff,iwc_slice,ob_req,output,hold,0.0403,u_drain.ob_req[0]$_SDFF_PP0_/CLK,ob_req[0]
shift,ff,iwc_slice,ob_gnt,input,setup,9.2705,ob_gnt[0],u_drain.grant[0]$_SDFF_PP0_/D
shift,ff,iwc_slice,ob_gnt,input,hold,0.0174,ob_gnt[1],u_drain.grant[1]$_SDFF_PP0_/D
shift,ff,iwc_slice,ob_valid,output,setup,9.1895,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
shift,ff,iwc_slice,ob_valid,output,hold,0.0374,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
shift,ff,iwc_slice,ob_beat,output,setup,9.1457,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
shift,ff,iwc_slice,ob_beat,output,hold,0.0406,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
shift,ff,iwc_slice,ob_port,output,setup,9.3260,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
shift,ff,iwc_slice,ob_port,output,hold,0.0540,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
shift,ff,iwc_slice,ob_data,output,setup,9.1951,u_drain.ob_data[124]$_DFF_P_/CLK,ob_data[124]
shift,ff,iwc_slice,ob_data,output,hold,0.0375,u_drain.ob_data[190]$_DFF_P_/CLK,ob_data[190]
shift,ff,iwc_slice,ob_addr,output,setup,9.0942,u_drain.ob_addr[23]$_DFF_P_/CLK,ob_addr[23]
shift,ff,iwc_slice,ob_addr,output,hold,0.0347,u_drain.ob_addr[10]$_DFF_P_/CLK,ob_addr[10]
shift,ff,iwc_slice,ob_sig,output,setup,9.2556,u_drain.ob_sig[9]$_DFF_P_/CLK,ob_sig[9]
shift,ff,iwc_slice,ob_sig,output,hold,0.0414,u_drain.ob_sig[4]$_DFF_P_/CLK,ob_sig[4]
shift,ff,iwc_slice,ob_accept,input,setup,9.2425,ob_accept[0],u_drain.accept[0]$_SDFF_PP0_/D
shift,ff,iwc_slice,ob_accept,input,hold,0.0163,ob_accept[1],u_drain.accept[1]$_SDFF_PP0_/D
shift,ff,iwc_slice,fb_valid,input,setup,9.2770,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,fb_valid,input,hold,0.0155,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,fb_sig,input,setup,9.2102,fb_sig[3],u_counter.record_sig[3]$_DFF_P_/D
shift,ff,iwc_slice,fb_sig,input,hold,0.0131,fb_sig[6],u_counter.record_sig[6]$_DFF_P_/D
shift,ff,iwc_slice,fb_used,input,setup,9.2312,fb_used,u_counter.record_used$_DFF_P_/D
shift,ff,iwc_slice,fb_used,input,hold,0.0173,fb_used,u_counter.record_used$_DFF_P_/D
shift,ff,iwc_slice,fb_credit,output,setup,9.2890,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
shift,ff,iwc_slice,fb_credit,output,hold,0.0378,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
shift,ff,iwc_slice,cfg_predict_en,input,setup,9.2288,cfg_predict_en,predict_enable$_DFF_P_/D
shift,ff,iwc_slice,cfg_predict_en,input,hold,0.0140,cfg_predict_en,predict_enable$_DFF_P_/D
shift,ff,iwc_slice,cfg_dead_thresh,input,setup,9.1938,cfg_dead_thresh[0],dead_threshold[0]$_DFF_P_/D
shift,ff,iwc_slice,cfg_dead_thresh,input,hold,0.0148,cfg_dead_thresh[1],dead_threshold[1]$_DFF_P_/D
shift,ff,iwc_slice,cfg_flush,input,setup,9.1960,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
shift,ff,iwc_slice,cfg_flush,input,hold,0.0204,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
shift,ff,iwc_slice,st_init_busy,output,setup,9.2617,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
shift,ff,iwc_slice,st_init_busy,output,hold,0.0439,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
shift,ff,iwc_slice,st_flush_done,output,setup,9.2652,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
shift,ff,iwc_slice,st_flush_done,output,hold,0.0541,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
shift,ff,iwc_slice,rst_core_n,input,setup,9.0784,rst_core_n,u_tagpipe.bypass_flag[166]$_SDFFE_PP0P_/D
shift,ff,iwc_slice,rst_core_n,input,hold,0.0259,rst_core_n,u_staging.slot_valid[2]$_SDFF_PP0_/D
shift,ff,iwc_slice,scan_en,input,setup,,,
shift,ff,iwc_slice,scan_en,input,hold,,,
shift,ff,iwc_slice,scan_in,input,setup,9.0145,scan_in[0],u_drain.entry[5].data[0]$_DFF_P_/SI
shift,ff,iwc_slice,scan_in,input,hold,0.0173,scan_in[1],u_drain.entry[4].data[145]$_DFF_P_/SI
shift,ff,iwc_slice,scan_out,output,setup,9.0785,u_drain.entry[4].data[133]$_DFF_P_/CLK,scan_out[0]
shift,ff,iwc_slice,scan_out,output,hold,0.0252,u_inq.entry[3].high_data[251]$_DFF_P_/CLK,scan_out[1]
