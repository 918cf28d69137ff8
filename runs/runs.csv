run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
001,2026-12-20,4c5a024-dirty,iwc_slice,synthesis,,,,,,3121,16874,first synthesis; 7283 flops; SLVT 0.7%; estimate meets 1176 ps by 5 ps
002,2026-12-20,4c5a024-dirty,iwc_top,synthesis,,,,,,15431,88113,slices as black boxes; library area; 33612 flops; 1.7 times the size check's 51000 cells
003,2026-12-20,4c5a024-dirty,iwc_slice,floorplan,,,,,,3121,16874,outline 114.966 x 182.790 um from run 001; 112 x 179 had failed utilization
004,2026-12-20,4c5a024-dirty,iwc_slice,place,0.165,0.000,0.0037,0,,3813,18891,ideal clocks; SS setup and FF hold; trial global route without overflow
