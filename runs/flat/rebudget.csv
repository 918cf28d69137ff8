port,direction,budget_ps,top_need_ps,worst_bit,worst_context,proposed_ps,change_ps,slice_share_ps,slice_alone_setup_ps,slice_setup_after_ps,flat_setup_ps,slice_alone_hold_ff_ps,flat_hold_ff_ps,hold_context
ib_valid,input,588,241.1,ib_valid,u_slice_6,245,-343,931,355.0,698.0,701.9,25.2,73.9,u_slice_3
ib_beat,input,588,241.3,ib_beat,u_slice_6,245,-343,931,352.8,695.8,699.5,25.0,76.5,u_slice_3
ib_data,input,588,303.2,ib_data[137],u_slice_7,305,-283,871,331.7,614.7,623.1,14.7,44.2,u_slice_6
ib_addr,input,588,293.0,ib_addr[4],u_slice_6,295,-293,881,353.1,646.1,658.1,15.7,61.5,u_slice_3
ib_sig,input,588,256.5,ib_sig[10],u_slice_6,260,-328,916,352.8,680.8,685.4,19.0,65.6,u_slice_1
ib_credit,output,588,124.2,ib_credit,u_slice_6,125,-463,1051,362.1,825.1,825.9,52.2,42.1,u_slice_5
ob_req,output,588,256.2,ob_req[0],u_slice_5,260,-328,916,352.9,680.9,684.7,51.4,44.0,u_slice_1
ob_gnt,input,588,256.1,ob_gnt[0],u_slice_6,260,-328,916,344.0,672.0,694.9,21.2,66.3,u_slice_7
ob_valid,output,588,448.6,ob_valid,u_slice_6,450,-138,726,342.2,480.2,481.6,59.2,58.3,u_slice_5
ob_beat,output,588,504.8,ob_beat,u_slice_6,505,-83,671,358.7,441.7,441.9,53.2,52.4,u_slice_5
ob_port,output,588,138.6,ob_port,u_slice_6,140,-448,1036,337.8,785.8,787.2,60.6,43.4,u_slice_5
ob_data,output,588,352.7,ob_data[136],u_slice_6,355,-233,821,289.3,522.3,564.0,36.0,26.5,u_slice_3
ob_addr,output,588,586.9,ob_addr[0],u_slice_6,590,+2,586,294.5,292.5,352.9,33.8,31.4,u_slice_4
ob_sig,output,588,247.5,ob_sig[5],u_slice_6,250,-338,926,325.7,663.7,689.3,33.3,29.3,u_slice_4
ob_accept,input,588,308.9,ob_accept[0],u_slice_4,310,-278,866,339.5,617.5,622.5,27.8,63.6,u_slice_7
fb_valid,input,588,260.7,fb_valid,u_slice_7,265,-323,911,350.1,673.1,677.4,26.6,98.3,u_slice_6
fb_sig,input,588,365.8,fb_sig[9],u_slice_6,370,-218,806,351.6,569.6,591.1,18.0,81.2,u_slice_1
fb_used,input,588,338.0,fb_used,u_slice_6,340,-248,836,354.9,602.9,604.9,24.1,94.4,u_slice_3
fb_credit,output,588,237.3,fb_credit,u_slice_3,240,-348,936,351.1,699.1,701.8,45.1,56.1,u_slice_6
cfg_predict_en,input,588,353.4,cfg_predict_en,u_slice_3,355,-233,821,355.7,588.7,590.3,23.6,84.4,u_slice_2
cfg_dead_thresh,input,588,397.0,cfg_dead_thresh[2],u_slice_7,400,-188,776,352.2,540.2,559.6,17.8,68.2,u_slice_6
cfg_flush,input,588,399.3,cfg_flush,u_slice_7,400,-188,776,356.2,544.2,544.9,22.4,76.5,u_slice_6
st_init_busy,output,588,292.7,st_init_busy,u_slice_7,295,-293,881,335.4,628.4,630.7,50.9,51.5,u_slice_4
st_flush_done,output,588,255.7,st_flush_done,u_slice_7,260,-328,916,338.2,666.2,670.5,61.7,51.4,u_slice_3
rst_core_n,input,588,591.4,rst_core_n,u_slice_6,595,+7,581,220.6,213.6,217.2,17.8,217.9,u_slice_2
scan_en,input,588,,,,588,+0,,,,,,,
scan_in,input,588,756.4,scan_in[0],u_slice_4,760,+172,416,353.3,181.3,206.0,10.0,112.2,u_slice_4
scan_out,output,588,647.5,scan_out[1],u_slice_7,650,+62,526,336.0,274.0,276.5,51.1,70.7,u_slice_3
