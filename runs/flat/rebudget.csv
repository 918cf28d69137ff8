port,direction,budget_ps,top_need_ps,top_asked_ps,worst_bit,worst_context,proposed_ps,change_ps,slice_share_ps,slice_alone_setup_ps,slice_setup_after_ps,flat_setup_ps,slice_alone_hold_ff_ps,flat_hold_ff_ps,hold_context
ib_valid,input,588,241.1,592.0,ib_valid,u_slice_6,595,+7,581,355.0,348.0,701.9,25.2,73.9,u_slice_3
ib_beat,input,588,241.3,591.0,ib_beat,u_slice_6,595,+7,581,352.8,345.8,699.5,25.0,76.5,u_slice_3
ib_data,input,588,283.3,624.3,ib_data[108],u_slice_7,625,+37,551,331.7,294.7,623.1,14.7,44.2,u_slice_6
ib_addr,input,588,293.0,628.0,ib_addr[4],u_slice_6,630,+42,546,353.1,311.1,658.1,15.7,61.5,u_slice_3
ib_sig,input,588,256.5,599.2,ib_sig[10],u_slice_6,600,+12,576,352.8,340.8,685.4,19.0,65.6,u_slice_1
ib_credit,output,588,124.2,537.1,ib_credit,u_slice_6,540,-48,636,362.1,410.1,825.9,52.2,42.1,u_slice_5
ob_req,output,588,256.2,598.5,ob_req[0],u_slice_5,600,+12,576,352.9,340.9,684.7,51.4,44.0,u_slice_1
ob_gnt,input,588,256.1,603.5,ob_gnt[0],u_slice_6,605,+17,571,344.0,327.0,694.9,21.2,66.3,u_slice_7
ob_valid,output,588,448.6,689.4,ob_valid,u_slice_6,690,+102,486,342.2,240.2,481.6,59.2,58.3,u_slice_5
ob_beat,output,588,504.8,725.8,ob_beat,u_slice_6,730,+142,446,358.7,216.7,441.9,53.2,52.4,u_slice_5
ob_port,output,588,138.6,532.2,ob_port,u_slice_6,535,-53,641,337.8,390.8,787.2,60.6,43.4,u_slice_5
ob_data,output,588,352.7,646.8,ob_data[136],u_slice_6,650,+62,526,289.3,227.3,564.0,36.0,26.5,u_slice_3
ob_addr,output,588,586.9,774.2,ob_addr[0],u_slice_6,775,+187,401,294.5,107.5,352.9,33.8,31.4,u_slice_4
ob_sig,output,588,240.2,601.6,ob_sig[0],u_slice_6,605,+17,571,325.7,308.7,689.3,33.3,29.3,u_slice_4
ob_accept,input,588,308.9,620.1,ob_accept[0],u_slice_4,625,+37,551,339.5,302.5,622.5,27.8,63.6,u_slice_7
fb_valid,input,588,260.7,599.4,fb_valid,u_slice_7,600,+12,576,350.1,338.1,677.4,26.6,98.3,u_slice_6
fb_sig,input,588,365.8,661.4,fb_sig[9],u_slice_6,665,+77,511,351.6,274.6,591.1,18.0,81.2,u_slice_1
fb_used,input,588,338.0,640.5,fb_used,u_slice_6,645,+57,531,354.9,297.9,604.9,24.1,94.4,u_slice_3
fb_credit,output,588,237.3,588.2,fb_credit,u_slice_3,590,+2,586,351.1,349.1,701.8,45.1,56.1,u_slice_6
cfg_predict_en,input,588,353.4,648.5,cfg_predict_en,u_slice_3,650,+62,526,355.7,293.7,590.3,23.6,84.4,u_slice_2
cfg_dead_thresh,input,588,397.0,676.8,cfg_dead_thresh[2],u_slice_7,680,+92,496,352.2,260.2,559.6,17.8,68.2,u_slice_6
cfg_flush,input,588,399.3,671.8,cfg_flush,u_slice_7,675,+87,501,356.2,269.2,544.9,22.4,76.5,u_slice_6
st_init_busy,output,588,292.7,608.0,st_init_busy,u_slice_7,610,+22,566,335.4,313.4,630.7,50.9,51.5,u_slice_4
st_flush_done,output,588,255.7,591.0,st_flush_done,u_slice_7,595,+7,581,338.2,331.2,670.5,61.7,51.4,u_slice_3
rst_core_n,input,588,591.4,700.0,rst_core_n,u_slice_6,700,+112,476,220.6,108.6,217.2,17.8,217.9,u_slice_2
scan_en,input,588,,,,,588,+0,,,,,,,
scan_in,input,588,756.4,859.4,scan_in[0],u_slice_4,860,+272,316,353.3,81.3,206.0,10.0,112.2,u_slice_4
scan_out,output,588,647.5,785.8,scan_out[1],u_slice_7,790,+202,386,336.0,134.0,276.5,51.1,70.7,u_slice_3
