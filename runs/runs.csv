run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
001,2026-12-20,4c5a024-dirty,iwc_slice,synthesis,,,,,,3121,16874,first synthesis; 7283 flops; SLVT 0.7%; estimate meets 1176 ps by 5 ps
002,2026-12-20,4c5a024-dirty,iwc_top,synthesis,,,,,,15431,88113,slices as black boxes; library area; 33612 flops; 1.7 times the size check's 51000 cells
003,2026-12-20,4c5a024-dirty,iwc_slice,floorplan,,,,,,3121,16874,outline 114.966 x 182.790 um from run 001; 112 x 179 had failed utilization
004,2026-12-20,4c5a024-dirty,iwc_slice,place,0.165,0.000,0.0037,0,,3813,18891,ideal clocks; SS setup and FF hold; trial global route without overflow
005,2026-12-20,dffc3bb-dirty,iwc_top,groute,-0.940,-5583.482,,49,,18469,119672,provisional slice views 115 x 183; overflow at the spine foot from outbound lanes rebuilt across station borders; placed WNS -0.880
006,2026-12-20,dffc3bb-dirty,iwc_top,groute,-0.616,-1598.749,,0,,18016,113520,trial netlist with station borders kept; M5 27.7% and M7 51.9% of spine tracks at the foot; placed WNS -0.789
007,2026-12-20,b97664a-dirty,iwc_top,groute,0.114,0.000,-0.018,0,,17702,112595,station borders kept; provisional slice views from the slice flow; placed WNS -0.789 after design repair and +0.083 after timing repair; M5 33.0% and M7 33.4% of spine tracks at most
