port,direction,before_ps,slice_need_ps,top_need_ps,spare_ps,worst_bit,worst_context,grade_ps,slice_share_ps,basis
ib_valid,input,530,198.0,255.0,547.0,ib_valid,u_slice_7,530,470,spare split evenly
ib_beat,input,520,194.7,248.7,556.6,ib_beat,u_slice_7,530,470,spare split evenly
ib_data*,input,615,228.7,378.8,392.5,ib_data[220],u_slice_7,580,420,spare split evenly
ib_addr*,input,540,200.0,272.8,527.2,ib_addr[27],u_slice_6,540,460,spare split evenly
ib_sig*,input,515,199.0,277.3,523.7,ib_sig[8],u_slice_7,540,460,spare split evenly
ib_credit,output,465,284.6,150.5,564.9,ib_credit,u_slice_7,435,565,spare split evenly
ob_req*,output,525,234.7,156.2,609.1,ob_req[1],u_slice_2,465,535,spare split evenly
ob_gnt*,input,545,195.2,236.3,568.5,ob_gnt[0],u_slice_7,525,475,spare split evenly
ob_valid,output,625,223.5,463.3,313.2,ob_valid,u_slice_6,620,380,spare split evenly
ob_beat,output,650,225.7,417.4,356.9,ob_beat,u_slice_6,600,400,spare split evenly
ob_port,output,435,236.5,124.7,638.8,ob_port,u_slice_6,445,555,spare split evenly
ob_data*,output,545,309.8,388.4,301.8,ob_data[163],u_slice_6,540,460,spare split evenly
ob_addr*,output,680,231.0,592.8,176.2,ob_addr[14],u_slice_6,685,315,spare split evenly
ob_sig*,output,510,231.7,239.6,528.7,ob_sig[9],u_slice_6,505,495,spare split evenly
ob_accept*,input,540,204.4,364.5,431.1,ob_accept[0],u_slice_4,585,415,spare split evenly
fb_valid,input,540,191.8,250.4,557.8,fb_valid,u_slice_5,530,470,spare split evenly
fb_sig*,input,580,202.2,353.0,444.8,fb_sig[8],u_slice_4,580,420,spare split evenly
fb_used,input,575,202.6,316.1,481.3,fb_used,u_slice_6,560,440,spare split evenly
fb_credit,output,555,228.0,309.3,462.7,fb_credit,u_slice_5,545,455,spare split evenly
cfg_predict_en,input,565,199.2,295.4,505.4,cfg_predict_en,u_slice_7,550,450,spare split evenly
cfg_dead_thresh*,input,585,197.0,339.1,463.9,cfg_dead_thresh[3],u_slice_7,575,425,spare split evenly
cfg_flush,input,530,204.3,321.1,474.6,cfg_flush,u_slice_1,560,440,spare split evenly
st_init_busy,output,510,221.6,198.6,579.8,st_init_busy,u_slice_7,490,510,spare split evenly
st_flush_done,output,515,230.6,228.5,540.9,st_flush_done,u_slice_5,500,500,spare split evenly
rst_core_n,input,625,292.6,547.4,160.0,rst_core_n,u_slice_7,630,370,spare split evenly
scan_en,input,500,,,,,,500,,"no path at SS in mode func, half the period"
scan_in*,input,740,199.1,687.4,113.5,scan_in[0],u_slice_4,745,255,spare split evenly
scan_out*,output,670,234.2,587.3,178.5,scan_out[1],u_slice_7,680,320,spare split evenly
