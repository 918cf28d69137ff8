port,direction,budget_before_ps,budget_after_ps,flat_setup_before_ps,flat_setup_after_ps,flat_setup_after_context,flat_hold_before_ps,flat_hold_after_ps,flat_hold_after_context,slice_setup_before_ps,slice_setup_after_ps,slice_hold_before_ps,slice_hold_after_ps
ib_valid,input,588,595,701.9,713.1,u_slice_7 func,73.9,64.6,u_slice_0 func,355.0,377.6,25.2,14.5
ib_beat,input,588,595,699.5,721.4,u_slice_7 func,76.5,62.4,u_slice_5 func,352.8,370.1,25.0,17.3
ib_data,input,588,625,623.1,516.0,u_slice_7 func,44.2,36.4,u_slice_6 func,331.7,332.3,14.7,7.8
ib_addr,input,588,630,658.1,689.8,u_slice_7 func,61.5,48.7,u_slice_0 func,353.1,329.3,15.7,12.8
ib_sig,input,588,600,685.4,726.3,u_slice_5 func,65.6,57.2,u_slice_0 func,352.8,360.4,19.0,12.3
ib_credit,output,588,540,825.9,816.9,u_slice_6 func,42.1,33.4,u_slice_2 func,362.1,417.8,52.2,41.7
ob_req,output,588,600,684.7,698.7,u_slice_4 func,44.0,34.4,u_slice_7 func,352.9,359.5,51.4,40.3
ob_gnt,input,588,605,694.9,673.8,u_slice_7 func,66.3,48.1,u_slice_1 func,344.0,362.1,21.2,17.4
ob_valid,output,588,690,481.6,517.2,u_slice_6 func,58.3,50.5,u_slice_3 func,342.2,279.2,59.2,37.4
ob_beat,output,588,730,441.9,456.6,u_slice_6 func,52.4,56.1,u_slice_3 func,358.7,233.4,53.2,40.6
ob_port,output,588,535,787.2,781.3,u_slice_6 func,43.4,42.4,u_slice_3 func,337.8,376.9,60.6,54.0
ob_data,output,588,650,564.0,562.1,u_slice_6 func,26.5,26.8,u_slice_3 func,289.3,238.7,36.0,37.5
ob_addr,output,588,775,352.9,383.3,u_slice_6 func,31.4,25.3,u_slice_3 func,294.5,164.2,33.8,34.7
ob_sig,output,588,605,689.3,666.2,u_slice_6 func,29.3,27.4,u_slice_3 func,325.7,318.1,33.3,41.4
ob_accept,input,588,625,622.5,643.2,u_slice_4 func,63.6,50.1,u_slice_1 func,339.5,322.7,27.8,16.3
fb_valid,input,588,600,677.4,686.1,u_slice_7 func,98.3,67.0,u_slice_6 func,350.1,370.3,26.6,15.5
fb_sig,input,588,665,591.1,594.9,u_slice_2 func,81.2,64.4,u_slice_5 func,351.6,296.3,18.0,13.1
fb_used,input,588,645,604.9,615.1,u_slice_6 func,94.4,74.5,u_slice_5 func,354.9,322.4,24.1,17.3
fb_credit,output,588,590,701.8,655.1,u_slice_1 func,56.1,39.7,u_slice_4 func,351.1,378.9,45.1,37.8
cfg_predict_en,input,588,650,590.3,639.5,u_slice_7 func,84.4,68.7,u_slice_0 func,355.7,321.1,23.6,14.0
cfg_dead_thresh,input,588,680,559.6,581.0,u_slice_7 func,68.2,63.1,u_slice_0 func,352.2,279.5,17.8,14.8
cfg_flush,input,588,675,544.9,683.8,u_slice_7 func,76.5,68.2,u_slice_6 func,356.2,280.8,22.4,20.4
st_init_busy,output,588,610,630.7,718.8,u_slice_3 func,51.5,41.5,u_slice_2 func,335.4,346.3,50.9,43.9
st_flush_done,output,588,595,670.5,658.0,u_slice_7 func,51.4,41.4,u_slice_3 func,338.2,335.3,61.7,54.1
rst_core_n,input,588,700,217.2,229.4,u_slice_6 func,217.9,204.1,u_slice_2 func,220.6,121.8,17.8,25.9
scan_en,input,588,588,,,,,,,,,,
scan_in,input,588,860,206.0,172.9,u_slice_2 func,112.2,104.8,u_slice_4 func,353.3,93.5,10.0,17.3
scan_out,output,588,790,276.5,430.0,u_slice_7 func,70.7,26.7,u_slice_6 func,336.0,143.2,51.1,25.2
