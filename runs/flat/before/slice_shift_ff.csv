mode,corner,instance,port,direction,setup_or_hold,slack_ns,startpoint,endpoint
shift,ff,iwc_slice,ib_valid,input,setup,9.2756,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,ib_valid,input,hold,0.0252,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,ib_beat,input,setup,9.2761,ib_beat,u_inq.in_beat$_DFF_P_/D
shift,ff,iwc_slice,ib_beat,input,hold,0.0250,ib_beat,u_inq.in_beat$_DFF_P_/D
shift,ff,iwc_slice,ib_data,input,setup,9.2680,ib_data[136],u_inq.in_data[136]$_DFF_P_/D
shift,ff,iwc_slice,ib_data,input,hold,0.0147,ib_data[70],u_inq.in_data[70]$_DFF_P_/D
shift,ff,iwc_slice,ib_addr,input,setup,9.2763,ib_addr[3],u_inq.in_addr[3]$_DFF_P_/D
shift,ff,iwc_slice,ib_addr,input,hold,0.0157,ib_addr[6],u_inq.in_addr[6]$_DFF_P_/D
shift,ff,iwc_slice,ib_sig,input,setup,9.2765,ib_sig[7],u_inq.in_sig[7]$_DFF_P_/D
shift,ff,iwc_slice,ib_sig,input,hold,0.0190,ib_sig[9],u_inq.in_sig[9]$_DFF_P_/D
shift,ff,iwc_slice,ib_credit,output,setup,9.2900,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
shift,ff,iwc_slice,ib_credit,output,hold,0.0522,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
shift,ff,iwc_slice,ob_req,output,setup,9.2855,u_drain.ob_req[0]$_SDFF_PP0_/CLK,ob_req[0]
shift,ff,iwc_slice,ob_req,output,hold,0.0514,u_drain.ob_req[1]$_SDFF_PP0_/CLK,ob_req[1]
shift,ff,iwc_slice,ob_gnt,input,setup,9.2759,ob_gnt[1],u_drain.grant[1]$_SDFF_PP0_/D
shift,ff,iwc_slice,ob_gnt,input,hold,0.0212,ob_gnt[0],u_drain.grant[0]$_SDFF_PP0_/D
shift,ff,iwc_slice,ob_valid,output,setup,9.2819,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
shift,ff,iwc_slice,ob_valid,output,hold,0.0592,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
shift,ff,iwc_slice,ob_beat,output,setup,9.2888,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
shift,ff,iwc_slice,ob_beat,output,hold,0.0532,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
shift,ff,iwc_slice,ob_port,output,setup,9.2803,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
shift,ff,iwc_slice,ob_port,output,hold,0.0606,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
shift,ff,iwc_slice,ob_data,output,setup,9.2567,u_drain.ob_data[179]$_DFF_P_/CLK,ob_data[179]
shift,ff,iwc_slice,ob_data,output,hold,0.0360,u_drain.ob_data[162]$_DFF_P_/CLK,ob_data[162]
shift,ff,iwc_slice,ob_addr,output,setup,9.2580,u_drain.ob_addr[33]$_DFF_P_/CLK,ob_addr[33]
shift,ff,iwc_slice,ob_addr,output,hold,0.0338,u_drain.ob_addr[0]$_DFF_P_/CLK,ob_addr[0]
shift,ff,iwc_slice,ob_sig,output,setup,9.2738,u_drain.ob_sig[9]$_DFF_P_/CLK,ob_sig[9]
shift,ff,iwc_slice,ob_sig,output,hold,0.0333,u_drain.ob_sig[0]$_DFF_P_/CLK,ob_sig[0]
shift,ff,iwc_slice,ob_accept,input,setup,9.2698,ob_accept[1],u_drain.accept[1]$_SDFF_PP0_/D
shift,ff,iwc_slice,ob_accept,input,hold,0.0278,ob_accept[0],u_drain.accept[0]$_SDFF_PP0_/D
shift,ff,iwc_slice,fb_valid,input,setup,9.2754,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,fb_valid,input,hold,0.0266,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
shift,ff,iwc_slice,fb_sig,input,setup,9.2764,fb_sig[3],u_counter.record_sig[3]$_DFF_P_/D
shift,ff,iwc_slice,fb_sig,input,hold,0.0180,fb_sig[7],u_counter.record_sig[7]$_DFF_P_/D
shift,ff,iwc_slice,fb_used,input,setup,9.2785,fb_used,u_counter.record_used$_DFF_P_/D
shift,ff,iwc_slice,fb_used,input,hold,0.0241,fb_used,u_counter.record_used$_DFF_P_/D
shift,ff,iwc_slice,fb_credit,output,setup,9.2807,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
shift,ff,iwc_slice,fb_credit,output,hold,0.0451,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
shift,ff,iwc_slice,cfg_predict_en,input,setup,9.2780,cfg_predict_en,predict_enable$_DFF_P_/D
shift,ff,iwc_slice,cfg_predict_en,input,hold,0.0236,cfg_predict_en,predict_enable$_DFF_P_/D
shift,ff,iwc_slice,cfg_dead_thresh,input,setup,9.2762,cfg_dead_thresh[0],dead_threshold[0]$_DFF_P_/D
shift,ff,iwc_slice,cfg_dead_thresh,input,hold,0.0178,cfg_dead_thresh[3],dead_threshold[3]$_DFF_P_/D
shift,ff,iwc_slice,cfg_flush,input,setup,9.2776,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
shift,ff,iwc_slice,cfg_flush,input,hold,0.0224,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
shift,ff,iwc_slice,st_init_busy,output,setup,9.2744,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
shift,ff,iwc_slice,st_init_busy,output,hold,0.0509,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
shift,ff,iwc_slice,st_flush_done,output,setup,9.2791,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
shift,ff,iwc_slice,st_flush_done,output,hold,0.0617,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
shift,ff,iwc_slice,rst_core_n,input,setup,9.2082,rst_core_n,u_staging.slot_busy[10]$_SDFF_PP0_/D
shift,ff,iwc_slice,rst_core_n,input,hold,0.0178,rst_core_n,u_counter.queue_count[0]$_SDFF_PP0_/D
shift,ff,iwc_slice,scan_en,input,setup,,,
shift,ff,iwc_slice,scan_en,input,hold,,,
shift,ff,iwc_slice,scan_in,input,setup,9.2800,scan_in[1],u_drain.entry[4].data[385]$_DFF_P_/SI
shift,ff,iwc_slice,scan_in,input,hold,0.0100,scan_in[0],u_drain.entry[1].data[257]$_DFF_P_/SI
shift,ff,iwc_slice,scan_out,output,setup,9.2644,u_inq.entry[1].high_data[250]$_DFF_P_/CLK,scan_out[1]
shift,ff,iwc_slice,scan_out,output,hold,0.0511,u_drain.entry[3].data[143]$_DFF_P_/CLK,scan_out[0]
