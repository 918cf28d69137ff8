mode,corner,instance,port,direction,setup_or_hold,slack_ns,startpoint,endpoint
shift,ff,iwc_slice,ib_valid,input,setup,9.3501,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,ib_valid,input,hold,0.0138,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,ib_beat,input,setup,9.3619,ib_beat,u_inq.in_beat$_DFF_P_/D
shift,ff,iwc_slice,ib_beat,input,hold,0.0093,ib_beat,u_inq.in_beat$_DFF_P_/D
shift,ff,iwc_slice,ib_data,input,setup,9.2521,ib_data[198],u_inq.in_data[198]$_DFF_P_/D
shift,ff,iwc_slice,ib_data,input,hold,0.0079,ib_data[125],u_inq.in_data[125]$_DFF_P_/D
shift,ff,iwc_slice,ib_addr,input,setup,9.3386,ib_addr[12],u_inq.in_addr[12]$_DFF_P_/D
shift,ff,iwc_slice,ib_addr,input,hold,0.0066,ib_addr[11],u_inq.in_addr[11]$_DFF_P_/D
shift,ff,iwc_slice,ib_sig,input,setup,9.3635,ib_sig[3],u_inq.in_sig[3]$_DFF_P_/D
shift,ff,iwc_slice,ib_sig,input,hold,0.0071,ib_sig[2],u_inq.in_sig[2]$_DFF_P_/D
shift,ff,iwc_slice,ib_credit,output,setup,9.3866,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
shift,ff,iwc_slice,ib_credit,output,hold,0.0672,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
shift,ff,iwc_slice,ob_req,output,setup,9.3485,u_drain.ob_req[1]$_SDFF_PP0_/CLK,ob_req[1]
shift,ff,iwc_slice,ob_req,output,hold,0.0465,u_drain.ob_req[0]$_SDFF_PP0_/CLK,ob_req[0]
shift,ff,iwc_slice,ob_gnt,input,setup,9.3380,ob_gnt[0],u_drain.grant[0]$_SDFF_PP0_/D
shift,ff,iwc_slice,ob_gnt,input,hold,0.0082,ob_gnt[1],u_drain.grant[1]$_SDFF_PP0_/D
shift,ff,iwc_slice,ob_valid,output,setup,9.2529,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
shift,ff,iwc_slice,ob_valid,output,hold,0.0433,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
shift,ff,iwc_slice,ob_beat,output,setup,9.2273,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
shift,ff,iwc_slice,ob_beat,output,hold,0.0440,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
shift,ff,iwc_slice,ob_port,output,setup,9.4378,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
shift,ff,iwc_slice,ob_port,output,hold,0.0475,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
shift,ff,iwc_slice,ob_data,output,setup,9.2948,u_drain.ob_data[151]$_DFF_P_/CLK,ob_data[151]
shift,ff,iwc_slice,ob_data,output,hold,0.0430,u_drain.ob_data[144]$_DFF_P_/CLK,ob_data[144]
shift,ff,iwc_slice,ob_addr,output,setup,9.1967,u_drain.ob_addr[11]$_DFF_P_/CLK,ob_addr[11]
shift,ff,iwc_slice,ob_addr,output,hold,0.0381,u_drain.ob_addr[20]$_DFF_P_/CLK,ob_addr[20]
shift,ff,iwc_slice,ob_sig,output,setup,9.3659,u_drain.ob_sig[1]$_DFF_P_/CLK,ob_sig[1]
shift,ff,iwc_slice,ob_sig,output,hold,0.0371,u_drain.ob_sig[5]$_DFF_P_/CLK,ob_sig[5]
shift,ff,iwc_slice,ob_accept,input,setup,9.3379,ob_accept[0],u_drain.accept[0]$_SDFF_PP0_/D
shift,ff,iwc_slice,ob_accept,input,hold,0.0106,ob_accept[1],u_drain.accept[1]$_SDFF_PP0_/D
shift,ff,iwc_slice,fb_valid,input,setup,9.3431,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,fb_valid,input,hold,0.0104,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,fb_sig,input,setup,9.2987,fb_sig[4],u_counter.record_sig[4]$_DFF_P_/D
shift,ff,iwc_slice,fb_sig,input,hold,0.0077,fb_sig[6],u_counter.record_sig[6]$_DFF_P_/D
shift,ff,iwc_slice,fb_used,input,setup,9.3038,fb_used,u_counter.record_used$_DFF_P_/D
shift,ff,iwc_slice,fb_used,input,hold,0.0126,fb_used,u_counter.record_used$_DFF_P_/D
shift,ff,iwc_slice,fb_credit,output,setup,9.3244,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
shift,ff,iwc_slice,fb_credit,output,hold,0.0423,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
shift,ff,iwc_slice,cfg_predict_en,input,setup,9.3131,cfg_predict_en,predict_enable$_DFF_P_/D
shift,ff,iwc_slice,cfg_predict_en,input,hold,0.0128,cfg_predict_en,predict_enable$_DFF_P_/D
shift,ff,iwc_slice,cfg_dead_thresh,input,setup,9.2943,cfg_dead_thresh[1],dead_threshold[1]$_DFF_P_/D
shift,ff,iwc_slice,cfg_dead_thresh,input,hold,0.0106,cfg_dead_thresh[0],dead_threshold[0]$_DFF_P_/D
shift,ff,iwc_slice,cfg_flush,input,setup,9.3479,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
shift,ff,iwc_slice,cfg_flush,input,hold,0.0119,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
shift,ff,iwc_slice,st_init_busy,output,setup,9.3730,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
shift,ff,iwc_slice,st_init_busy,output,hold,0.0393,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
shift,ff,iwc_slice,st_flush_done,output,setup,9.3600,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
shift,ff,iwc_slice,st_flush_done,output,hold,0.0460,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
shift,ff,iwc_slice,rst_core_n,input,setup,9.1958,rst_core_n,u_staging.slot_busy[7]$_SDFF_PP0_/D
shift,ff,iwc_slice,rst_core_n,input,hold,0.0129,rst_core_n,u_drain.port[1].accept_pointer[1]$_SDFFE_PP0P_/D
shift,ff,iwc_slice,scan_en,input,setup,,,
shift,ff,iwc_slice,scan_en,input,hold,,,
shift,ff,iwc_slice,scan_in,input,setup,9.1445,scan_in[1],u_drain.entry[3].data[398]$_DFF_P_/SI
shift,ff,iwc_slice,scan_in,input,hold,0.0070,scan_in[0],u_drain.entry[5].data[2]$_DFF_P_/SI
shift,ff,iwc_slice,scan_out,output,setup,9.1944,u_inq.entry[3].high_data[251]$_DFF_P_/CLK,scan_out[1]
shift,ff,iwc_slice,scan_out,output,hold,0.0496,u_drain.entry[3].data[145]$_DFF_P_/CLK,scan_out[0]
