run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
001,2026-12-20,4c5a024-dirty,iwc_slice,synthesis,,,,,,3121,16874,first synthesis; 7283 flops; SLVT 0.7%; estimate meets 1176 ps by 5 ps
002,2026-12-20,4c5a024-dirty,iwc_top,synthesis,,,,,,15431,88113,slices as black boxes; library area; 33612 flops; 1.7 times the size check's 51000 cells
003,2026-12-20,4c5a024-dirty,iwc_slice,floorplan,,,,,,3121,16874,outline 114.966 x 182.790 um from run 001; 112 x 179 had failed utilization
004,2026-12-20,4c5a024-dirty,iwc_slice,place,0.165,0.000,0.0037,0,,3813,18891,ideal clocks; SS setup and FF hold; trial global route without overflow
005,2026-12-20,dffc3bb-dirty,iwc_top,groute,-0.940,-5583.482,,49,,18469,119672,provisional slice views 115 x 183; overflow at the spine foot from outbound lanes rebuilt across station borders; placed WNS -0.880
006,2026-12-20,dffc3bb-dirty,iwc_top,groute,-0.616,-1598.749,,0,,18016,113520,trial netlist with station borders kept; M5 27.7% and M7 51.9% of spine tracks at the foot; placed WNS -0.789
007,2026-12-20,b97664a-dirty,iwc_top,groute,0.114,0.000,-0.018,0,,17702,112595,station borders kept; provisional slice views from the slice flow; placed WNS -0.789 after design repair and +0.083 after timing repair; M5 33.0% and M7 33.4% of spine tracks at most
008,2026-12-20,2b50793-dirty,iwc_slice,route,0.213,0.000,0.0081,0,0,4288,24010,clock tree of 451 LVT buffers; about 4950 hold buffers; flow extraction at SS setup and FF hold; router markers 0 after fill
009,2026-12-20,2b50793-dirty,iwc_slice,signoff,0.221,0.000,0.0079,,0,4288,24010,whole sign-off FAIL on gatesim only (seed 1 random start; synthesized and final netlists alike); drop 0.45%; first record
010,2026-12-20,2b50793-dirty,iwc_top,place,0.093,0.000,-0.005,,,20428,115952,scan: 33667 SDFH in 9 chains stitched by location; chains start and end in the south region after the plan's order missed the scan ports' 588 ps by 241 ps; routed slice views; ideal clocks
011,2026-12-20,a6b8112-dirty,iwc_top,cts,0.023,0.000,0.020,,,22285,136973,tree of 3309 LVT buffers at 628-668 ps and 40 ps skew; slice clock pins on four branches 4 to 10 ps before the stations at SS and 13 to 21 ps after at FF; chains ordered by leaf cut shift hold buffers from 25527 to 331; routed slice views
012,2026-12-20,a6b8112-dirty,iwc_top,route,0.063,0.000,0.0083,0,0,24282,154799,extracted in the flow over func and shift at SS and FF; port buffers and a 15% slew margin after sign-off's electrical check failed on the first pass; GDS with the slice merged; routed slice views
013,2026-12-20,21e1aba-dirty,flat,route,0.134,0.000,0.0043,,,57034,333783,top of run 012 rerun without crosstalk buffering with eight slices of run 008; both levels extracted; slice boundary worst setup +0.206 (scan_in) and hold +0.027 (ob_data FF); nothing lost inside the slice; rebudget proposed
014,2026-12-20,7f57774,iwc_slice,signoff,0.221,0.000,0.008,0,0,4288,24010,SIGNOFF PASS; gatesim fixed by arming assertions after reset; power 57.1 mW; drop 0.45%
015,2026-12-20,9ad5c1e-dirty,iwc_top,signoff,0.120,0.000,-0.0013,0,0,22801,142196,sign-off slack and electrical only: electrical PASS; hold misses at FF by 1.3 ps on scan_in[1] into chain 1's first flop in both modes; branch cells named apart from their nets; hold margin 20 ps; routed slice views
016,2026-12-20,4e4ae7a-dirty,iwc_top,eco,,,0.0065,,,22802,142209,hold ECO of 13 BUFx2_ASAP7_75t_R before ends behind input ports; scan_in[1] to chain 1 first flop -1.3 to +19.8 ps at FF in sign-off; router 0 markers; sign-off routing rules killed for memory; slack and electrical unfinished at writing
017,2026-12-20,e8b51a0,iwc_top,signoff,0.120,0.000,-0.0013,0,,22801,142196,whole run stopped in DRC; equiv and rtl fail on slice scan_in pins; ir 4.15% VDD 5.26% VSS; routing rules killed for memory
018,2026-12-20,16a31ac,iwc_top,eco check,0.120,0.000,0.0065,0,,22802,142209,sign-off slack and electrical pass after the ECO; routing rule check not finished
019,2026-12-20,522cc67,iwc_slice,signoff,0.093,0.000,0.009,0,0,4262,23857,SIGNOFF PASS against the revised budget; least setup on scan_in[0] +93 ps; inside +135 ps; power 57.0 mW; drop 0.45%
020,2026-12-20,3650f02,iwc_top,eco,0.094,0.000,0.0095,0,0,,141536,denser grid (M5 M6 5.4 um; M7 10.8; M8 6; M9 10); slice of run 019; ECO on sign-off's extraction of this layout: 43 ends and 53 buffers; sign-off slack before the ECO +95.6 and +6.0 ps; utilization 65.6%
021,2026-12-20,3650f02,flat,route,0.091,0.000,0.0092,,,,,flat timing after the rebudget on the layouts of runs 019 and 020; boundary worst setup +141.4 (scan_in u_slice_5) and hold +26.0 (ob_data FF); per-port before and after in runs/flat/compare.csv
022,2026-12-20,3650f02,iwc_top,signoff,0.096,0.000,0.0129,0,0,22787,141536,first complete whole run (119 min); 24 passed; electrical (scan_en slew and one port) sdc (scan ports) routing (stale row) and record failed; ir 1.65% VDD 1.88% VSS; DRC 605 windows clean
023,2026-12-20,e050c84,iwc_top,eco,0.104,0.000,0.0078,0,0,,137866,M7 pairs on the slices' centre lines with a 1.6 um halo; ECO of 15 hold buffers; flat timing on the final layouts: boundary worst setup +162.8 (scan_in u_slice_2) and hold +25.3 (ob_data)
024,2026-12-21,ea18692,iwc_top,signoff,0.104,0.000,0.0100,0,0,22484,137866,whole run (111 min) SIGNOFF OPEN: 27 passed; open size and ir (VSS 1.54% at u_slice_5; VDD 1.21%); electrical sdc routing and DRC of 605 windows pass; power 516.9 mW
025,2026-12-21,0cbdcec-dirty,both,mutants,,,,,,,,bench gains a second slice driven at its pins that must keep its outputs quiet in reset; slice control mutants 95% to 100% (107 caught); slice all 90% and top 96.7% and 100% unchanged; four survivors no port shows
026,2026-12-21,0cbdcec-dirty,both,handoff,,,,,,,,hand-off of both levels and the top's abstract and Liberty views from the layouts of runs 019 and 023; hand-off check 11 of 11; 24 port arcs of the top's views within 1 ps of flat timing (tolerance 5 ps)
027,2026-12-21,d209f33-dirty,iwc_top,ir,0.120,0.000,0.0065,0,,,,M9 straps moved 2.5 um so every bump feeds two straps of its net (564 VSS points for 282); drop 1.20% VDD and 1.28% VSS (was 1.54%); sign-off slack before the ECO of 33 hold buffers
029,2026-12-21,234d87e-dirty,both,mutants,,,,,,,,the tag macro model counts its accesses for the bench: every set written once by the sweep and no enable while idle on the slice alone; slice mutants 90% to 96.7% (4 and 18 caught); top unchanged at 96.7% and 100%
028,2026-12-21,234d87e,iwc_slice,signoff,0.093,0.000,0.009,0,0,4262,23857,closing run from a clean clone (make signoff): SIGNOFF PASS 27 checks; goals pass (die area 21014.6 um2); same layout as run 019
028,2026-12-21,234d87e,iwc_top,signoff,0.120,0.000,0.0112,0,0,22488,138721,closing run from a clean clone (make signoff): SIGNOFF PASS 28 checks; drop 1.20% VDD and 1.28% VSS; power 516.6 mW; every project check passes; flat least setup +172.9 and hold +25.3 ps; 144 minutes
030,2026-12-21,1dde773,iwc_slice,release,0.093,0.000,0.009,0,0,4262,23857,signoff --release on the layout of run 028: SIGNOFF PASS 28 checks; record within 2%; slice mutants 96.7% and 100%
030,2026-12-21,1dde773,iwc_top,release,0.120,0.000,0.0112,0,0,22488,138721,signoff --release on the layout of run 028: SIGNOFF PASS 29 checks; record within 2%; 121 minutes; release 1.0 tagged v1.0
031,2026-12-21,e7fcb17-dirty,iwc_slice,signoff,0.093,0.000,0.009,0,0,4262,23857,release 1.0 rebuilt on a new machine: same layouts as run 028 (top 138721 placed cells with 33 hold buffers); slice SIGNOFF PASS 29 checks with the record within 2%
032,2026-12-21,e7fcb17-dirty,iwc_top,function,,,,,,,,ECO 1 patches: bench 16 of 16 on the patched RTL and all twelve runs failing on the 1.0 RTL; coverage 100% lines and 99.7% branches; mutants 96.7% and 95% (101 masked at the ports by the gearbox)
033,2026-12-21,06b21f3,iwc_top_eco1,eco,0.093,0.000,0.0030,0,0,,139131,ECO stage on the 1.0 top in five layouts: 671 cells copied and 261 removed; no start cell moved or resized; 1169 nets rerouted with 0 router markers; figures are sign-off's slack of the finished layout (stall to counter +93.3 ps; stall flop hold +3.0 ps); hold stage 1 buffer; stall flops SDFHx4; 5 scan_en buffers
034,2026-12-21,cd4f28d-dirty,iwc_slice,signoff,0.093,0.000,0.009,0,0,4262,23857,slice rebuilt on a new machine for the ECO's levels check: SIGNOFF PASS 29 checks; record within 2%
034,2026-12-21,cd4f28d-dirty,iwc_top_eco1,signoff,0.120,0.000,0.0112,0,0,22541,139137,ECO 1 whole run with --record: SIGNOFF PASS 30 checks; frozen 0 changes outside the exceptions; cells added 677 removed 261 moved 0; drop 1.20% VDD and 1.28% VSS; power 515.6 mW; mutants 96.7% and 100%; 110 minutes on 12 threads
035,2026-12-21,cd4f28d-dirty,iwc_top_eco1,handoff,,,,,,,,make handoff-eco1: 43 files; hand-off check 12 passed; plain SDC of 8 timings against the project SDC: 48288 port arcs with 0 beyond 0.01 ps; both checks fail on bad input
036,2026-12-22,5bbe2a6,iwc_slice,signoff,0.093,0.000,0.009,0,0,4262,23857,slice rebuilt on a new machine from the release commit for the ECO's levels check: SIGNOFF PASS 29 checks; 24 minutes beside the 1.0 top's build
036,2026-12-22,5bbe2a6,iwc_top_eco1,release,0.120,0.000,0.0112,0,0,22541,139137,signoff --release in the working copy on the rebuilt ECO layout: SIGNOFF PASS 31 checks with lock frozen goals levels and record passing; 187 minutes on 14 threads; release 1.1 tagged v1.1
036,2026-12-22,5bbe2a6,iwc_slice,release,0.093,0.000,0.009,0,0,4262,23857,signoff --release in the working copy: SIGNOFF PASS 29 checks with lock and record passing; 15 minutes on 14 threads
037,2026-12-22,7fc2ab0,iwc_top_eco1,timing,-0.0627,-3.342,0.0092,,,,,released 1.0 slice and 1.1 top timed at 1.000 ns (grade work list): 501 failing endpoints at SS func over the three levels; 130 flat; slice internal -48.9 ps; spine pair 3 -33.0 ps; drain readys -62.7 ps flat; every slice port positive flat (rst_core_n +41.8 ps); hold and shift pass
038,2026-12-22,398f7c4,iwc_slice_1ghz,signoff,0.0616,0.000,0.0063,0,0,4248,23535,grade slice at 1.000 ns against the first grade budget: 28 checks pass and record fails (no row yet); utilization 52.9%; SLVT 0.3%; drop 0.53% of 0.8%; power 66.7 mW; 22.6 minutes on 8 threads
039,2026-12-22,f9c7ba4-dirty,iwc_top_1ghz,eco,-0.0169,-0.029,0.0173,,,,,first grade top at 1.000 ns: sign-off slack of the finished layout +45.8 ps and +3.6 ps; after the hold stage 3 fabric address ends fail (hash of three full adders and four hold buffers); flat: every slice boundary positive (least +128.9 ps setup and +27.6 ps hold); the one rebudget from this run
039,2026-12-22,f9c7ba4-dirty,iwc_slice_1ghz,finish,0.0627,0.000,0.0092,0,,4158,21030,grade slice against the revised budget: by location 53.5% utilization (6102 hold buffers; 4095 on scan hops between clock gates); chains grouped by clock gate 52.0% with 1977 hold buffers
040,2026-12-22,5c6a4f4,iwc_top_1ghz,signoff,0.0091,0.000,0.0048,0,0,,146965,grade top whole run with --record: 26 checks pass (slack drc lvs equiv gatesim mutants among them); power ir levels failed on the macro report path and passed alone after the fix (drop 1.49% of 1.7%; power 609.5 mW); 235 minutes on 8 threads
040,2026-12-22,5c6a4f4,iwc_slice_1ghz,signoff,0.0609,0.000,0.0119,0,0,4076,21030,grade slice whole run with --record against the revised budget: SIGNOFF PASS 28 checks; utilization 52.0%; drop 0.53%
041,2026-12-22,2485d28,iwc_top_1ghz,release,0.0091,0.000,0.0048,0,0,23939,146965,release run of 1.2: SIGNOFF PASS 30 checks (lock levels record among them); drop 1.49% of 1.7%; power 609.5 mW; 88 minutes on 10 threads; power figure recorded first by a power and levels run
041,2026-12-22,2485d28,iwc_slice_1ghz,release,0.0609,0.000,0.0119,0,0,4076,21030,release run of 1.2: SIGNOFF PASS 29 checks (lock and record among them); utilization 52.0%; drop 0.53% of 0.8%; 18 minutes on 4 threads
042,2026-12-22,55b7598,iwc_slice_1ghz,signoff,0.0609,0.000,0.0119,0,0,4076,21030,clean checkout's make signoff-1ghz: SIGNOFF PASS 29 checks; figures of run 041
042,2026-12-22,55b7598,iwc_top_1ghz,signoff,0.0091,0.000,0.0048,0,0,23939,146965,clean checkout's make signoff-1ghz in one go (234 min with 85 waiting for the other clone's runs): SIGNOFF PASS 30 checks; every grade check and the abstract check pass; figures of run 041
042,2026-12-22,55b7598,iwc_slice,signoff,0.093,0.000,0.009,0,0,4262,23857,clean checkout's make signoff: SIGNOFF PASS 29 checks; figures of run 028
042,2026-12-22,55b7598,iwc_top,signoff,0.120,0.000,0.0112,0,0,22488,138721,clean checkout's make signoff: SIGNOFF PASS 30 checks in 85 min; drop 1.20% VDD and 1.28% VSS; power 516.6 mW; every project check passes with run 028's figures (flat least setup +172.9 and hold +25.3 ps)
042,2026-12-22,55b7598,iwc_top_eco1,signoff,0.120,0.000,0.0112,0,0,22541,139137,clean checkout's make signoff in one go (285 min with 69 waiting for the grade's run): SIGNOFF PASS 31 checks; 677 added 261 removed 0 moved; 1266 nets rerouted; power 515.6 mW; eco1-checks pass with run 034's figures
043,2026-12-23,91612f6,iwc_top_eco2,eco,,,,,0,,139175,"ECO 2 on the 1.1 top's final database, rebuilt from an empty build folder (make eco2-final, 39 min with every level before it): 33 ends, 202 gates copied, 164 removed, 0 flops; proof in round 1; 581 nets rerouted with 0 router markers; two NAND2x1 decodes sized to NAND2x2 for slew; 0 hold buffers; frozen table equal to the committed one"
043,2026-12-23,91612f6,iwc_slice,release,0.093,0.000,0.009,0,0,4262,23857,"signoff --release in the working copy: SIGNOFF PASS 29 checks with lock and record passing; figures of run 042"
043,2026-12-23,91612f6,iwc_top_eco2,signoff,0.120,0.000,0.0112,,,22544,139175,"figure checks only (design bench size placement slack power exceptions constrained) with --record, 48 min: 17 figures recorded in 6c247a1; the routing check and its wire length left out"
043,2026-12-23,6c247a1,iwc_top_eco2,release,0.120,0.000,0.0112,0,0,22544,139175,"signoff --release in the working copy, 80 min: SIGNOFF FAIL, 30 passed, record failed on wire_length_um (not recorded); frozen goals levels lock equiv mutants drc lvs routing ir pass; 202 added 164 removed 0 moved; 679 nets rerouted; drop 1.20% VDD 1.28% VSS; power 515.6 mW"
043,2026-12-23,6c247a1,iwc_top_eco2,signoff,0.120,0.000,0.0112,0,0,22544,139175,"whole run with --record, 88 min on 8 threads: SIGNOFF PASS 30 checks; 18 figures recorded in 3544842 (wire length 3200318 um among them); every figure but the RTL simulation time equal to the release run of 6c247a1"
044,2026-12-23,512437c,iwc_slice,release,0.093,0.000,0.009,0,0,4262,23857,"signoff --release in the working copy, 4 threads: SIGNOFF PASS 29 checks with lock and record passing; figures of run 042"
044,2026-12-23,512437c,iwc_top_eco2,release,0.120,0.000,0.0112,0,0,22544,139175,"signoff --release in the working copy, 103 min on 8 threads: SIGNOFF PASS 31 checks (lock frozen routing levels goals record among them); every figure equal to run 043; tag v1.3"
044,2026-12-23,512437c,iwc_top_eco2,handoff,,,,,,,,"make handoff-eco2: 43 files, check 12 passed; make handoff-eco2-sdc-arcs: 48288 arcs, 0 differ beyond 0.01 ps"
045,2026-12-23,512437c,iwc_slice_1ghz,signoff,0.0609,0.000,0.0119,0,0,4076,,"grade slice rebuilt on a new machine; whole run on 4 threads: SIGNOFF PASS 29 checks; figures of run 040"
045,2026-12-23,512437c,iwc_top_1ghz_eco2,eco,0.0089,,0.0059,0,,,,"make grade-eco2-final: 33 ends, 195 gates copied, 164 removed, 0 flops, proof in round 1; 587 nets rerouted; 0 hold buffers, 0 drivers sized; grade-eco2-checks pass (9 chains, 0 unknown, latency 5, flat least +101.3/+30.8 ps, SLVT 26.0%, floorplan); bench passes at 1.000 ns and fails on the grade's RTL"
045,2026-12-23,512437c,iwc_top_1ghz_eco2,signoff,0.0089,0.000,0.0059,0,0,23942,146996,"whole run with --record, 98 min on 8 threads: SIGNOFF PASS 30 checks (lock frozen goals levels among them); 195 added 164 removed 0 moved; 625 nets rerouted; drop 1.49% of 1.7%; power 609.5 mW"
045,2026-12-23,512437c,iwc_top_1ghz_eco2,handoff,,,,,,,,"make handoff-1ghz-eco2: 43 files, check 12 passed, bad copy fails; 48288 port arcs, 0 differ beyond 0.01 ps; flat timing at 1.000 ns"
046,2026-12-24,a6695ef,iwc_slice_1ghz,release,0.0609,0.000,0.0119,0,0,4076,,"signoff --release in the working copy, 16 min on 4 threads: SIGNOFF PASS 29 checks with lock and record passing; figures of run 040"
046,2026-12-24,a6695ef,iwc_top_1ghz_eco2,release,0.0089,0.000,0.0059,0,0,23942,146996,"signoff --release in the working copy, 96 min on 8 threads: SIGNOFF PASS 31 checks (lock frozen routing levels goals record among them); every figure equal to run 045; 625 nets rerouted, the 38 beyond the stage's 587 sorted (33 deleted with their drivers, 5 neighbours); tag v1.4"
046,2026-12-24,a6695ef,iwc_top_1ghz_eco2,handoff,,,,,,,,"make handoff-1ghz-eco2 from the release runs: 43 files, check 12 passed, bad copy fails; 48288 port arcs, 0 differ beyond 0.01 ps"
047,2026-12-24,a6695ef,iwc_top_1ghz,signoff,0.0091,0.000,0.0048,0,0,23939,,"whole run on 8 threads beside CI, 105 min, for the hand-off: SIGNOFF PASS 30 checks with levels and record passing; figures of release 1.2"
047,2026-12-24,a6695ef,iwc_top_1ghz,handoff,,,,,,,,"make handoff-1ghz packed again: flat timing with the grade's constraints at 1.000 ns, every context PASS, least boundary +101.3/+30.8 ps; 43 files, check 12 passed, bad copy fails; 48288 port arcs, 0 differ beyond 0.01 ps, bad arcs fail"
