level,mode,corner,check,class,endpoints,wns_ps,tns_ps,worst_startpoint,worst_endpoint
slice,func,ss,setup,slice internal,8,-48.9,-287.6,u_inq.waiting[3]$_SDFF_PP0_/QN,u_counter.u_counter_ram.u_macro/raddr_in[6]
slice,func,ss,setup,slice ports,294,-54.2,-5509.6,rst_core_n,u_staging.slot_busy[1]$_SDFF_PP0_/D
slice,func,ss,setup,scan,3,-82.5,-188.6,scan_in[0],u_drain.entry[5].data[0]$_DFF_P_/SI
slice,func,ff,hold,none,0,,,,
slice,shift,ss,setup,none,0,,,,
slice,shift,ff,hold,none,0,,,,
top,func,ss,setup,spine pair 2,2,-5.4,-8.3,u_steering.lane1_line[172]$_DFF_P_/QN,u_station_2.g_slice[1].u_inbound.ib_data[124]$_DFF_P_/D
top,func,ss,setup,spine pair 3,42,-33.0,-446.1,u_station_3.g_slice[1].u_outbound.drive_valid$_DFF_P_/QN,u_queue_llc.port_payload[98]$_DFF_P_/D
top,func,ss,setup,drain readys,21,-60.0,-510.5,llc_ready,u_scheduler.eligible_llc[5]$_SDFF_PP0_/D
top,func,ss,setup,fabric ports,1,-19.3,-19.3,in1_addr[26],u_port_in1.g_slot[1].payload[2]$_DFF_P_/D
top,func,ff,hold,none,0,,,,
top,shift,ss,setup,none,0,,,,
top,shift,ff,hold,none,0,,,,
flat,func,ss,setup,slice internal,64,-48.9,-2299.7,u_slice_7/u_inq.waiting[3]$_SDFF_PP0_/QN,u_slice_7/u_counter.u_counter_ram.u_macro/raddr_in[6]
flat,func,ss,setup,spine pair 2,2,-5.4,-8.3,u_steering.lane1_line[172]$_DFF_P_/QN,u_station_2.g_slice[1].u_inbound.ib_data[124]$_DFF_P_/D
flat,func,ss,setup,spine pair 3,42,-33.0,-446.1,u_station_3.g_slice[1].u_outbound.drive_valid$_DFF_P_/QN,u_queue_llc.port_payload[98]$_DFF_P_/D
flat,func,ss,setup,drain readys,21,-62.7,-565.6,llc_ready,u_scheduler.eligible_llc[5]$_SDFF_PP0_/D
flat,func,ss,setup,fabric ports,1,-21.9,-21.9,in1_addr[26],u_port_in1.g_slot[1].payload[2]$_DFF_P_/D
flat,func,ff,hold,none,0,,,,
flat,shift,ss,setup,none,0,,,,
flat,shift,ff,hold,none,0,,,,
