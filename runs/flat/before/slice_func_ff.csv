mode,corner,instance,port,direction,setup_or_hold,slack_ns,startpoint,endpoint
func,ff,iwc_slice,ib_valid,input,setup,0.4516,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
func,ff,iwc_slice,ib_valid,input,hold,0.0252,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
func,ff,iwc_slice,ib_beat,input,setup,0.4521,ib_beat,u_inq.in_beat$_DFF_P_/D
func,ff,iwc_slice,ib_beat,input,hold,0.0250,ib_beat,u_inq.in_beat$_DFF_P_/D
func,ff,iwc_slice,ib_data,input,setup,0.4440,ib_data[136],u_inq.in_data[136]$_DFF_P_/D
func,ff,iwc_slice,ib_data,input,hold,0.0147,ib_data[70],u_inq.in_data[70]$_DFF_P_/D
func,ff,iwc_slice,ib_addr,input,setup,0.4523,ib_addr[3],u_inq.in_addr[3]$_DFF_P_/D
func,ff,iwc_slice,ib_addr,input,hold,0.0157,ib_addr[6],u_inq.in_addr[6]$_DFF_P_/D
func,ff,iwc_slice,ib_sig,input,setup,0.4525,ib_sig[7],u_inq.in_sig[7]$_DFF_P_/D
func,ff,iwc_slice,ib_sig,input,hold,0.0190,ib_sig[9],u_inq.in_sig[9]$_DFF_P_/D
func,ff,iwc_slice,ib_credit,output,setup,0.4660,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
func,ff,iwc_slice,ib_credit,output,hold,0.0522,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
func,ff,iwc_slice,ob_req,output,setup,0.4615,u_drain.ob_req[0]$_SDFF_PP0_/CLK,ob_req[0]
func,ff,iwc_slice,ob_req,output,hold,0.0514,u_drain.ob_req[1]$_SDFF_PP0_/CLK,ob_req[1]
func,ff,iwc_slice,ob_gnt,input,setup,0.4519,ob_gnt[1],u_drain.grant[1]$_SDFF_PP0_/D
func,ff,iwc_slice,ob_gnt,input,hold,0.0212,ob_gnt[0],u_drain.grant[0]$_SDFF_PP0_/D
func,ff,iwc_slice,ob_valid,output,setup,0.4579,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
func,ff,iwc_slice,ob_valid,output,hold,0.0592,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
func,ff,iwc_slice,ob_beat,output,setup,0.4648,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
func,ff,iwc_slice,ob_beat,output,hold,0.0532,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
func,ff,iwc_slice,ob_port,output,setup,0.4563,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
func,ff,iwc_slice,ob_port,output,hold,0.0606,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
func,ff,iwc_slice,ob_data,output,setup,0.4327,u_drain.ob_data[179]$_DFF_P_/CLK,ob_data[179]
func,ff,iwc_slice,ob_data,output,hold,0.0360,u_drain.ob_data[162]$_DFF_P_/CLK,ob_data[162]
func,ff,iwc_slice,ob_addr,output,setup,0.4340,u_drain.ob_addr[33]$_DFF_P_/CLK,ob_addr[33]
func,ff,iwc_slice,ob_addr,output,hold,0.0338,u_drain.ob_addr[0]$_DFF_P_/CLK,ob_addr[0]
func,ff,iwc_slice,ob_sig,output,setup,0.4498,u_drain.ob_sig[9]$_DFF_P_/CLK,ob_sig[9]
func,ff,iwc_slice,ob_sig,output,hold,0.0333,u_drain.ob_sig[0]$_DFF_P_/CLK,ob_sig[0]
func,ff,iwc_slice,ob_accept,input,setup,0.4458,ob_accept[1],u_drain.accept[1]$_SDFF_PP0_/D
func,ff,iwc_slice,ob_accept,input,hold,0.0278,ob_accept[0],u_drain.accept[0]$_SDFF_PP0_/D
func,ff,iwc_slice,fb_valid,input,setup,0.4514,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
func,ff,iwc_slice,fb_valid,input,hold,0.0266,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
func,ff,iwc_slice,fb_sig,input,setup,0.4524,fb_sig[3],u_counter.record_sig[3]$_DFF_P_/D
func,ff,iwc_slice,fb_sig,input,hold,0.0180,fb_sig[7],u_counter.record_sig[7]$_DFF_P_/D
func,ff,iwc_slice,fb_used,input,setup,0.4545,fb_used,u_counter.record_used$_DFF_P_/D
func,ff,iwc_slice,fb_used,input,hold,0.0241,fb_used,u_counter.record_used$_DFF_P_/D
func,ff,iwc_slice,fb_credit,output,setup,0.4567,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
func,ff,iwc_slice,fb_credit,output,hold,0.0451,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
func,ff,iwc_slice,cfg_predict_en,input,setup,0.4540,cfg_predict_en,predict_enable$_DFF_P_/D
func,ff,iwc_slice,cfg_predict_en,input,hold,0.0236,cfg_predict_en,predict_enable$_DFF_P_/D
func,ff,iwc_slice,cfg_dead_thresh,input,setup,0.4522,cfg_dead_thresh[0],dead_threshold[0]$_DFF_P_/D
func,ff,iwc_slice,cfg_dead_thresh,input,hold,0.0178,cfg_dead_thresh[3],dead_threshold[3]$_DFF_P_/D
func,ff,iwc_slice,cfg_flush,input,setup,0.4536,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
func,ff,iwc_slice,cfg_flush,input,hold,0.0224,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
func,ff,iwc_slice,st_init_busy,output,setup,0.4504,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
func,ff,iwc_slice,st_init_busy,output,hold,0.0509,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
func,ff,iwc_slice,st_flush_done,output,setup,0.4551,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
func,ff,iwc_slice,st_flush_done,output,hold,0.0617,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
func,ff,iwc_slice,rst_core_n,input,setup,0.3842,rst_core_n,u_staging.slot_busy[10]$_SDFF_PP0_/D
func,ff,iwc_slice,rst_core_n,input,hold,0.0178,rst_core_n,u_counter.queue_count[0]$_SDFF_PP0_/D
func,ff,iwc_slice,scan_en,input,setup,,,
func,ff,iwc_slice,scan_en,input,hold,,,
func,ff,iwc_slice,scan_in,input,setup,0.4560,scan_in[1],u_drain.entry[4].data[385]$_DFF_P_/SI
func,ff,iwc_slice,scan_in,input,hold,0.0100,scan_in[0],u_drain.entry[1].data[257]$_DFF_P_/SI
func,ff,iwc_slice,scan_out,output,setup,0.4404,u_inq.entry[1].high_data[250]$_DFF_P_/CLK,scan_out[1]
func,ff,iwc_slice,scan_out,output,hold,0.0511,u_drain.entry[3].data[143]$_DFF_P_/CLK,scan_out[0]
