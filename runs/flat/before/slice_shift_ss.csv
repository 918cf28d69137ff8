mode,corner,instance,port,direction,setup_or_hold,slack_ns,startpoint,endpoint
shift,ss,iwc_slice,ib_valid,input,setup,9.1790,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
shift,ss,iwc_slice,ib_valid,input,hold,0.0764,ib_valid,u_inq.in_valid$_SDFF_PP0_/D
shift,ss,iwc_slice,ib_beat,input,setup,9.1768,ib_beat,u_inq.in_beat$_DFF_P_/D
shift,ss,iwc_slice,ib_beat,input,hold,0.0772,ib_beat,u_inq.in_beat$_DFF_P_/D
shift,ss,iwc_slice,ib_data,input,setup,9.1557,ib_data[151],u_inq.in_data[151]$_DFF_P_/D
shift,ss,iwc_slice,ib_data,input,hold,0.0511,ib_data[252],u_inq.in_data[252]$_DFF_P_/D
shift,ss,iwc_slice,ib_addr,input,setup,9.1771,ib_addr[3],u_inq.in_addr[3]$_DFF_P_/D
shift,ss,iwc_slice,ib_addr,input,hold,0.0523,ib_addr[4],u_inq.in_addr[4]$_DFF_P_/D
shift,ss,iwc_slice,ib_sig,input,setup,9.1768,ib_sig[7],u_inq.in_sig[7]$_DFF_P_/D
shift,ss,iwc_slice,ib_sig,input,hold,0.0642,ib_sig[9],u_inq.in_sig[9]$_DFF_P_/D
shift,ss,iwc_slice,ib_credit,output,setup,9.1861,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
shift,ss,iwc_slice,ib_credit,output,hold,0.1118,u_inq.ib_credit$_SDFF_PP0_/CLK,ib_credit
shift,ss,iwc_slice,ob_req,output,setup,9.1769,u_drain.ob_req[0]$_SDFF_PP0_/CLK,ob_req[0]
shift,ss,iwc_slice,ob_req,output,hold,0.1111,u_drain.ob_req[1]$_SDFF_PP0_/CLK,ob_req[1]
shift,ss,iwc_slice,ob_gnt,input,setup,9.1680,ob_gnt[1],u_drain.grant[1]$_SDFF_PP0_/D
shift,ss,iwc_slice,ob_gnt,input,hold,0.0689,ob_gnt[0],u_drain.grant[0]$_SDFF_PP0_/D
shift,ss,iwc_slice,ob_valid,output,setup,9.1662,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
shift,ss,iwc_slice,ob_valid,output,hold,0.1282,u_drain.ob_valid$_SDFF_PP0_/CLK,ob_valid
shift,ss,iwc_slice,ob_beat,output,setup,9.1827,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
shift,ss,iwc_slice,ob_beat,output,hold,0.1156,u_drain.ob_beat$_SDFF_PP0_/CLK,ob_beat
shift,ss,iwc_slice,ob_port,output,setup,9.1618,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
shift,ss,iwc_slice,ob_port,output,hold,0.1295,u_drain.ob_port$_SDFFE_PP0P_/CLK,ob_port
shift,ss,iwc_slice,ob_data,output,setup,9.1133,u_drain.ob_data[179]$_DFF_P_/CLK,ob_data[179]
shift,ss,iwc_slice,ob_data,output,hold,0.0841,u_drain.ob_data[162]$_DFF_P_/CLK,ob_data[162]
shift,ss,iwc_slice,ob_addr,output,setup,9.1185,u_drain.ob_addr[9]$_DFF_P_/CLK,ob_addr[9]
shift,ss,iwc_slice,ob_addr,output,hold,0.0941,u_drain.ob_addr[0]$_DFF_P_/CLK,ob_addr[0]
shift,ss,iwc_slice,ob_sig,output,setup,9.1497,u_drain.ob_sig[9]$_DFF_P_/CLK,ob_sig[9]
shift,ss,iwc_slice,ob_sig,output,hold,0.0929,u_drain.ob_sig[0]$_DFF_P_/CLK,ob_sig[0]
shift,ss,iwc_slice,ob_accept,input,setup,9.1635,ob_accept[1],u_drain.accept[1]$_SDFF_PP0_/D
shift,ss,iwc_slice,ob_accept,input,hold,0.0853,ob_accept[0],u_drain.accept[0]$_SDFF_PP0_/D
shift,ss,iwc_slice,fb_valid,input,setup,9.1741,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
shift,ss,iwc_slice,fb_valid,input,hold,0.0785,fb_valid,u_counter.record_valid$_SDFF_PP0_/D
shift,ss,iwc_slice,fb_sig,input,setup,9.1756,fb_sig[5],u_counter.record_sig[5]$_DFF_P_/D
shift,ss,iwc_slice,fb_sig,input,hold,0.0631,fb_sig[7],u_counter.record_sig[7]$_DFF_P_/D
shift,ss,iwc_slice,fb_used,input,setup,9.1789,fb_used,u_counter.record_used$_DFF_P_/D
shift,ss,iwc_slice,fb_used,input,hold,0.0766,fb_used,u_counter.record_used$_DFF_P_/D
shift,ss,iwc_slice,fb_credit,output,setup,9.1751,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
shift,ss,iwc_slice,fb_credit,output,hold,0.1125,u_counter.fb_credit$_SDFF_PP0_/CLK,fb_credit
shift,ss,iwc_slice,cfg_predict_en,input,setup,9.1797,cfg_predict_en,predict_enable$_DFF_P_/D
shift,ss,iwc_slice,cfg_predict_en,input,hold,0.0749,cfg_predict_en,predict_enable$_DFF_P_/D
shift,ss,iwc_slice,cfg_dead_thresh,input,setup,9.1762,cfg_dead_thresh[1],dead_threshold[1]$_DFF_P_/D
shift,ss,iwc_slice,cfg_dead_thresh,input,hold,0.0625,cfg_dead_thresh[3],dead_threshold[3]$_DFF_P_/D
shift,ss,iwc_slice,cfg_flush,input,setup,9.1802,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
shift,ss,iwc_slice,cfg_flush,input,hold,0.0744,cfg_flush,u_seq.flush_start$_SDFF_PP0_/D
shift,ss,iwc_slice,st_init_busy,output,setup,9.1594,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
shift,ss,iwc_slice,st_init_busy,output,hold,0.1288,u_seq.st_init_busy$_SDFF_PP1_/CLK,st_init_busy
shift,ss,iwc_slice,st_flush_done,output,setup,9.1622,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
shift,ss,iwc_slice,st_flush_done,output,hold,0.1340,u_seq.st_flush_done$_SDFF_PP0_/CLK,st_flush_done
shift,ss,iwc_slice,rst_core_n,input,setup,9.0446,rst_core_n,u_staging.slot_busy[10]$_SDFF_PP0_/D
shift,ss,iwc_slice,rst_core_n,input,hold,0.0450,rst_core_n,u_counter.queue_count[0]$_SDFF_PP0_/D
shift,ss,iwc_slice,scan_en,input,setup,,,
shift,ss,iwc_slice,scan_en,input,hold,,,
shift,ss,iwc_slice,scan_in,input,setup,9.1773,scan_in[1],u_drain.entry[4].data[385]$_DFF_P_/SI
shift,ss,iwc_slice,scan_in,input,hold,0.0376,scan_in[0],u_drain.entry[1].data[257]$_DFF_P_/SI
shift,ss,iwc_slice,scan_out,output,setup,9.1600,u_inq.entry[1].high_data[250]$_DFF_P_/CLK,scan_out[1]
shift,ss,iwc_slice,scan_out,output,hold,0.1285,u_drain.entry[3].data[143]$_DFF_P_/CLK,scan_out[0]
