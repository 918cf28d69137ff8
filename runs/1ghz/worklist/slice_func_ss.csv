mode,corner,instance,port,direction,setup_or_hold,slack_ns,startpoint,endpoint
func,ss,iwc_slice,ib_valid,input,setup,0.2016,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
func,ss,iwc_slice,ib_valid,input,hold,0.0502,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
func,ss,iwc_slice,ib_beat,input,setup,0.1941,ib_beat,u_inq.in_beat$_DFF_P_/D
func,ss,iwc_slice,ib_beat,input,hold,0.0591,ib_beat,u_inq.in_beat$_DFF_P_/D
func,ss,iwc_slice,ib_data,input,setup,0.1563,ib_data[103],u_inq.in_data[103]$_DFF_P_/D
func,ss,iwc_slice,ib_data,input,hold,0.0247,ib_data[125],u_inq.in_data[125]$_DFF_P_/D
func,ss,iwc_slice,ib_addr,input,setup,0.1533,ib_addr[20],u_inq.in_addr[20]$_DFF_P_/D
func,ss,iwc_slice,ib_addr,input,hold,0.0431,ib_addr[10],u_inq.in_addr[10]$_DFF_P_/D
func,ss,iwc_slice,ib_sig,input,setup,0.1844,ib_sig[8],u_inq.in_sig[8]$_DFF_P_/D
func,ss,iwc_slice,ib_sig,input,hold,0.0432,ib_sig[0],u_inq.in_sig[0]$_DFF_P_/D
func,ss,iwc_slice,ib_credit,output,setup,0.2418,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
func,ss,iwc_slice,ib_credit,output,hold,0.1181,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
func,ss,iwc_slice,ob_req,output,setup,0.1835,u_drain.ob_req[1]$_SDFF_PP0_/CLK,ob_req[1]
func,ss,iwc_slice,ob_req,output,hold,0.1119,u_drain.ob_req[0]$_SDFF_PP0_/CLK,ob_req[0]
func,ss,iwc_slice,ob_gnt,input,setup,0.1861,ob_gnt[1],u_drain.grant[1]$_SDFF_PP0_/D
func,ss,iwc_slice,ob_gnt,input,hold,0.0522,ob_gnt[1],u_drain.grant[1]$_SDFF_PP0_/D
func,ss,iwc_slice,ob_valid,output,setup,0.1032,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
func,ss,iwc_slice,ob_valid,output,hold,0.1087,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
func,ss,iwc_slice,ob_beat,output,setup,0.0574,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
func,ss,iwc_slice,ob_beat,output,hold,0.1127,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
func,ss,iwc_slice,ob_port,output,setup,0.2009,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
func,ss,iwc_slice,ob_port,output,hold,0.1341,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
func,ss,iwc_slice,ob_data,output,setup,0.0627,u_drain.ob_data[124]$_DFF_P_/CLK,ob_data[124]
func,ss,iwc_slice,ob_data,output,hold,0.0960,u_drain.ob_data[190]$_DFF_P_/CLK,ob_data[190]
func,ss,iwc_slice,ob_addr,output,setup,-0.0118,u_drain.ob_addr[23]$_DFF_P_/CLK,ob_addr[23]
func,ss,iwc_slice,ob_addr,output,hold,0.0962,u_drain.ob_addr[10]$_DFF_P_/CLK,ob_addr[10]
func,ss,iwc_slice,ob_sig,output,setup,0.1421,u_drain.ob_sig[9]$_DFF_P_/CLK,ob_sig[9]
func,ss,iwc_slice,ob_sig,output,hold,0.1096,u_drain.ob_sig[1]$_DFF_P_/CLK,ob_sig[1]
func,ss,iwc_slice,ob_accept,input,setup,0.1467,ob_accept[0],u_drain.accept[0]$_SDFF_PP0_/D
func,ss,iwc_slice,ob_accept,input,hold,0.0480,ob_accept[1],u_drain.accept[1]$_SDFF_PP0_/D
func,ss,iwc_slice,fb_valid,input,setup,0.1943,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
func,ss,iwc_slice,fb_valid,input,hold,0.0534,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
func,ss,iwc_slice,fb_sig,input,setup,0.1203,fb_sig[3],u_counter.record_sig[3]$_DFF_P_/D
func,ss,iwc_slice,fb_sig,input,hold,0.0500,fb_sig[6],u_counter.record_sig[6]$_DFF_P_/D
func,ss,iwc_slice,fb_used,input,setup,0.1464,fb_used,u_counter.record_used$_DFF_P_/D
func,ss,iwc_slice,fb_used,input,hold,0.0565,fb_used,u_counter.record_used$_DFF_P_/D
func,ss,iwc_slice,fb_credit,output,setup,0.2029,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
func,ss,iwc_slice,fb_credit,output,hold,0.1085,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
func,ss,iwc_slice,cfg_predict_en,input,setup,0.1451,cfg_predict_en,predict_enable$_DFF_P_/D
func,ss,iwc_slice,cfg_predict_en,input,hold,0.0524,cfg_predict_en,predict_enable$_DFF_P_/D
func,ss,iwc_slice,cfg_dead_thresh,input,setup,0.1035,cfg_dead_thresh[0],dead_threshold[0]$_DFF_P_/D
func,ss,iwc_slice,cfg_dead_thresh,input,hold,0.0539,cfg_dead_thresh[1],dead_threshold[1]$_DFF_P_/D
func,ss,iwc_slice,cfg_flush,input,setup,0.1048,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
func,ss,iwc_slice,cfg_flush,input,hold,0.0627,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
func,ss,iwc_slice,st_init_busy,output,setup,0.1703,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
func,ss,iwc_slice,st_init_busy,output,hold,0.1189,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
func,ss,iwc_slice,st_flush_done,output,setup,0.1593,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
func,ss,iwc_slice,st_flush_done,output,hold,0.1454,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
func,ss,iwc_slice,rst_core_n,input,setup,-0.0542,rst_core_n,u_staging.slot_busy[1]$_SDFF_PP0_/D
func,ss,iwc_slice,rst_core_n,input,hold,0.0607,rst_core_n,u_tagpipe.bypass_flag[155]$_SDFFE_PP0P_/D
func,ss,iwc_slice,scan_en,input,setup,,,
func,ss,iwc_slice,scan_en,input,hold,,,
func,ss,iwc_slice,scan_in,input,setup,-0.0825,scan_in[0],u_drain.entry[5].data[0]$_DFF_P_/SI
func,ss,iwc_slice,scan_in,input,hold,0.0632,scan_in[1],u_drain.entry[4].data[145]$_DFF_P_/SI
func,ss,iwc_slice,scan_out,output,setup,-0.0328,u_drain.entry[4].data[133]$_DFF_P_/CLK,scan_out[0]
func,ss,iwc_slice,scan_out,output,hold,0.0607,u_inq.entry[3].high_data[251]$_DFF_P_/CLK,scan_out[1]
