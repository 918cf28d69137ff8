port,direction,budget_before_ps,budget_after_ps,flat_setup_before_ps,flat_setup_after_ps,flat_setup_after_context,flat_hold_before_ps,flat_hold_after_ps,flat_hold_after_context,slice_setup_before_ps,slice_setup_after_ps,slice_hold_before_ps,slice_hold_after_ps
ib_valid,input,530,530,547.0,534.6,u_slice_1 func,50.3,73.5,u_slice_0 func,272.0,231.7,13.8,28.2
ib_beat,input,520,530,556.6,542.8,u_slice_7 func,47.0,60.6,u_slice_2 func,285.3,244.5,9.3,22.0
ib_data,input,615,580,409.1,427.3,u_slice_7 func,27.6,40.4,u_slice_6 func,156.3,167.7,7.9,16.0
ib_addr,input,540,540,533.2,473.5,u_slice_6 func,28.8,50.5,u_slice_1 func,260.0,210.9,6.6,20.6
ib_sig,input,515,540,530.1,489.8,u_slice_7 func,30.5,49.3,u_slice_1 func,286.0,219.7,7.1,20.9
ib_credit,output,465,435,564.9,602.9,u_slice_6 func,73.3,53.0,u_slice_0 func,250.4,309.0,67.2,49.7
ob_req,output,525,465,609.1,608.6,u_slice_2 func,49.4,42.7,u_slice_1 func,240.3,284.1,46.5,41.1
ob_gnt,input,545,525,568.8,509.4,u_slice_3 func,56.0,52.8,u_slice_1 func,259.8,258.4,8.2,19.4
ob_valid,output,625,620,313.2,287.6,u_slice_6 func,69.9,34.2,u_slice_5 func,151.5,151.4,43.3,38.8
ob_beat,output,650,600,356.9,237.0,u_slice_6 func,71.4,35.7,u_slice_5 func,124.3,172.4,44.0,38.4
ob_port,output,435,445,638.8,616.1,u_slice_6 func,52.0,45.7,u_slice_5 func,328.5,301.4,47.5,49.2
ob_data,output,545,540,354.1,321.9,u_slice_6 func,31.9,30.8,u_slice_5 func,145.2,154.5,43.0,41.6
ob_addr,output,680,685,178.6,201.1,u_slice_0 func,28.9,33.0,u_slice_5 func,89.0,77.2,38.1,38.8
ob_sig,output,510,505,545.1,499.1,u_slice_6 func,32.9,35.9,u_slice_5 func,258.3,222.3,37.1,47.3
ob_accept,input,540,585,431.1,456.5,u_slice_5 func,55.6,55.4,u_slice_7 func,255.6,200.2,10.6,20.7
fb_valid,input,540,530,557.8,482.2,u_slice_5 func,38.1,70.6,u_slice_6 func,268.2,255.7,10.4,21.8
fb_sig,input,580,580,445.1,422.2,u_slice_6 func,48.2,63.9,u_slice_2 func,217.8,169.9,7.7,24.6
fb_used,input,575,560,481.3,433.4,u_slice_6 func,56.8,69.1,u_slice_1 func,222.4,200.3,12.6,25.8
fb_credit,output,555,545,462.7,491.0,u_slice_5 func,45.6,44.0,u_slice_1 func,217.0,218.4,42.3,41.8
cfg_predict_en,input,565,550,505.4,462.1,u_slice_7 func,55.2,66.3,u_slice_2 func,235.8,212.6,12.8,25.9
cfg_dead_thresh,input,585,575,465.5,444.2,u_slice_7 func,52.4,65.8,u_slice_0 func,218.0,176.9,10.6,26.2
cfg_flush,input,530,560,474.6,455.0,u_slice_3 func,51.4,58.9,u_slice_6 func,265.7,229.9,11.9,20.0
st_init_busy,output,510,490,579.8,521.4,u_slice_1 func,48.7,52.8,u_slice_2 func,268.4,272.0,39.3,48.0
st_flush_done,output,515,500,540.9,557.3,u_slice_5 func,57.0,55.2,u_slice_4 func,254.4,247.4,46.0,48.9
rst_core_n,input,625,630,160.0,142.3,u_slice_7 func,179.2,176.7,u_slice_0 func,82.4,64.4,12.9,20.6
scan_en,input,500,500,,,,,,,,,,
scan_in,input,740,745,128.9,101.3,u_slice_4 func,93.5,101.9,u_slice_0 func,60.9,59.3,7.0,10.8
scan_out,output,670,680,190.5,248.6,u_slice_7 func,69.6,95.0,u_slice_3 func,95.8,79.9,49.6,50.0
