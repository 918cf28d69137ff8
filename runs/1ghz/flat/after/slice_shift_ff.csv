mode,corner,instance,port,direction,setup_or_hold,slack_ns,startpoint,endpoint
shift,ff,iwc_slice,ib_valid,input,setup,9.3325,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,ib_valid,input,hold,0.0282,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,ib_beat,input,setup,9.3403,ib_beat,u_inq.in_beat$_DFF_P_/D
shift,ff,iwc_slice,ib_beat,input,hold,0.0220,ib_beat,u_inq.in_beat$_DFF_P_/D
shift,ff,iwc_slice,ib_data,input,setup,9.2767,ib_data[106],u_inq.in_data[106]$_DFF_P_/D
shift,ff,iwc_slice,ib_data,input,hold,0.0160,ib_data[206],u_inq.in_data[206]$_DFF_P_/D
shift,ff,iwc_slice,ib_addr,input,setup,9.3199,ib_addr[20],u_inq.in_addr[20]$_DFF_P_/D
shift,ff,iwc_slice,ib_addr,input,hold,0.0206,ib_addr[7],u_inq.in_addr[7]$_DFF_P_/D
shift,ff,iwc_slice,ib_sig,input,setup,9.3246,ib_sig[3],u_inq.in_sig[3]$_DFF_P_/D
shift,ff,iwc_slice,ib_sig,input,hold,0.0209,ib_sig[2],u_inq.in_sig[2]$_DFF_P_/D
shift,ff,iwc_slice,ib_credit,output,setup,9.4302,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
shift,ff,iwc_slice,ib_credit,output,hold,0.0497,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
shift,ff,iwc_slice,ob_req,output,setup,9.4015,u_drain.ob_req[0]$_SDFF_PP0_/CLK,ob_req[0]
shift,ff,iwc_slice,ob_req,output,hold,0.0411,u_drain.ob_req[1]$_SDFF_PP0_/CLK,ob_req[1]
shift,ff,iwc_slice,ob_gnt,input,setup,9.3445,ob_gnt[1],u_drain.grant[1]$_SDFF_PP0_/D
shift,ff,iwc_slice,ob_gnt,input,hold,0.0194,ob_gnt[0],u_drain.grant[0]$_SDFF_PP0_/D
shift,ff,iwc_slice,ob_valid,output,setup,9.2575,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
shift,ff,iwc_slice,ob_valid,output,hold,0.0388,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
shift,ff,iwc_slice,ob_beat,output,setup,9.2780,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
shift,ff,iwc_slice,ob_beat,output,hold,0.0384,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
shift,ff,iwc_slice,ob_port,output,setup,9.4199,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
shift,ff,iwc_slice,ob_port,output,hold,0.0492,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
shift,ff,iwc_slice,ob_data,output,setup,9.3004,u_drain.ob_data[194]$_DFF_P_/CLK,ob_data[194]
shift,ff,iwc_slice,ob_data,output,hold,0.0416,u_drain.ob_data[131]$_DFF_P_/CLK,ob_data[131]
shift,ff,iwc_slice,ob_addr,output,setup,9.1842,u_drain.ob_addr[14]$_DFF_P_/CLK,ob_addr[14]
shift,ff,iwc_slice,ob_addr,output,hold,0.0388,u_drain.ob_addr[4]$_DFF_P_/CLK,ob_addr[4]
shift,ff,iwc_slice,ob_sig,output,setup,9.3495,u_drain.ob_sig[3]$_DFF_P_/CLK,ob_sig[3]
shift,ff,iwc_slice,ob_sig,output,hold,0.0473,u_drain.ob_sig[6]$_DFF_P_/CLK,ob_sig[6]
shift,ff,iwc_slice,ob_accept,input,setup,9.2841,ob_accept[0],u_drain.accept[0]$_SDFF_PP0_/D
shift,ff,iwc_slice,ob_accept,input,hold,0.0207,ob_accept[1],u_drain.accept[1]$_SDFF_PP0_/D
shift,ff,iwc_slice,fb_valid,input,setup,9.3398,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,fb_valid,input,hold,0.0218,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,fb_sig,input,setup,9.2819,fb_sig[8],u_counter.record_sig[8]$_DFF_P_/D
shift,ff,iwc_slice,fb_sig,input,hold,0.0246,fb_sig[2],u_counter.record_sig[2]$_DFF_P_/D
shift,ff,iwc_slice,fb_used,input,setup,9.3057,fb_used,u_counter.record_used$_DFF_P_/D
shift,ff,iwc_slice,fb_used,input,hold,0.0258,fb_used,u_counter.record_used$_DFF_P_/D
shift,ff,iwc_slice,fb_credit,output,setup,9.3290,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
shift,ff,iwc_slice,fb_credit,output,hold,0.0418,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
shift,ff,iwc_slice,cfg_predict_en,input,setup,9.3163,cfg_predict_en,predict_enable$_DFF_P_/D
shift,ff,iwc_slice,cfg_predict_en,input,hold,0.0259,cfg_predict_en,predict_enable$_DFF_P_/D
shift,ff,iwc_slice,cfg_dead_thresh,input,setup,9.2876,cfg_dead_thresh[1],dead_threshold[1]$_DFF_P_/D
shift,ff,iwc_slice,cfg_dead_thresh,input,hold,0.0262,cfg_dead_thresh[2],dead_threshold[2]$_DFF_P_/D
shift,ff,iwc_slice,cfg_flush,input,setup,9.3117,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
shift,ff,iwc_slice,cfg_flush,input,hold,0.0200,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
shift,ff,iwc_slice,st_init_busy,output,setup,9.3774,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
shift,ff,iwc_slice,st_init_busy,output,hold,0.0480,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
shift,ff,iwc_slice,st_flush_done,output,setup,9.3656,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
shift,ff,iwc_slice,st_flush_done,output,hold,0.0489,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
shift,ff,iwc_slice,rst_core_n,input,setup,9.1858,rst_core_n,u_staging.slot_busy[8]$_SDFF_PP0_/D
shift,ff,iwc_slice,rst_core_n,input,hold,0.0206,rst_core_n,u_tagpipe.bypass_flag[178]$_SDFFE_PP0P_/D
shift,ff,iwc_slice,scan_en,input,setup,,,
shift,ff,iwc_slice,scan_en,input,hold,,,
shift,ff,iwc_slice,scan_in,input,setup,9.1376,scan_in[1],u_staging.slot_addr[271]$_DFFE_PP_/SI
shift,ff,iwc_slice,scan_in,input,hold,0.0108,scan_in[0],u_drain.entry[1].data[277]$_DFF_P_/SI
shift,ff,iwc_slice,scan_out,output,setup,9.1808,u_inq.entry[1].low_data[253]$_DFF_P_/CLK,scan_out[1]
shift,ff,iwc_slice,scan_out,output,hold,0.0500,u_staging.slot_addr[308]$_DFFE_PP_/CLK,scan_out[0]
