port,direction,before_ps,slice_need_ps,top_need_ps,spare_ps,worst_bit,worst_context,grade_ps,slice_share_ps,basis
ib_valid,input,595,203.4,259.5,537.1,ib_valid,u_slice_7,530,470,spare split evenly
ib_beat,input,595,210.9,243.7,545.4,ib_beat,u_slice_7,520,480,spare split evenly
ib_data*,input,625,218.7,445.2,336.1,ib_data[105],u_slice_7,615,385,spare split evenly
ib_addr*,input,630,216.7,288.9,494.4,ib_addr[11],u_slice_7,540,460,spare split evenly
ib_sig*,input,600,215.6,245.0,539.4,ib_sig[0],u_slice_7,515,485,spare split evenly
ib_credit,output,540,218.2,140.9,640.9,ib_credit,u_slice_6,465,535,spare split evenly
ob_req*,output,600,216.5,260.8,522.7,ob_req[1],u_slice_4,525,475,spare split evenly
ob_gnt*,input,605,208.9,293.3,497.8,ob_gnt[1],u_slice_7,545,455,spare split evenly
ob_valid,output,690,206.8,452.0,341.2,ob_valid,u_slice_6,625,375,spare split evenly
ob_beat,output,730,212.6,506.8,280.6,ob_beat,u_slice_6,650,350,spare split evenly
ob_port,output,535,264.1,130.6,605.3,ob_port,u_slice_6,435,565,spare split evenly
ob_data*,output,650,287.3,373.1,339.6,ob_data[237],u_slice_6,545,455,spare split evenly
ob_addr*,output,775,236.8,588.7,174.5,ob_addr[12],u_slice_6,680,320,spare split evenly
ob_sig*,output,605,252.9,263.8,483.3,ob_sig[0],u_slice_6,510,490,spare split evenly
ob_accept*,input,625,228.3,304.5,467.2,ob_accept[0],u_slice_4,540,460,spare split evenly
fb_valid,input,600,205.7,284.2,510.1,fb_valid,u_slice_7,540,460,spare split evenly
fb_sig*,input,665,214.7,366.4,418.9,fb_sig[3],u_slice_2,580,420,spare split evenly
fb_used,input,645,208.6,352.3,439.1,fb_used,u_slice_6,575,425,spare split evenly
fb_credit,output,590,207.1,313.8,479.1,fb_credit,u_slice_1,555,445,spare split evenly
cfg_predict_en,input,650,204.9,331.6,463.5,cfg_predict_en,u_slice_7,565,435,spare split evenly
cfg_dead_thresh*,input,680,216.5,379.7,403.8,cfg_dead_thresh[2],u_slice_7,585,415,spare split evenly
cfg_flush,input,675,220.2,272.0,507.8,cfg_flush,u_slice_7,530,470,spare split evenly
st_init_busy,output,610,219.7,237.5,542.8,st_init_busy,u_slice_3,510,490,spare split evenly
st_flush_done,output,595,245.7,272.3,482.0,st_flush_done,u_slice_7,515,485,spare split evenly
rst_core_n,input,700,354.2,604.0,41.8,rst_core_n,u_slice_6,625,375,spare split evenly
scan_en,input,588,,,,,,500,,"no path at SS in mode func, half the period"
scan_in*,input,860,222.5,692.6,84.9,scan_in[0],u_slice_2,740,260,spare split evenly
scan_out*,output,790,242.8,575.6,181.6,scan_out[1],u_slice_7,670,330,spare split evenly
