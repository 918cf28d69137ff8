name,figure,value
iwc_slice,bench_cycles,7609
iwc_slice,bench_lines_per_kcycle,2001
iwc_slice,bench_llc_only_lines_per_kcycle,1001
iwc_slice,bench_one_slice_lines_per_kcycle,501
iwc_slice,bench_random_lines_per_kcycle,1413
iwc_slice,cell_area_um2,4261.81
iwc_slice,core_area_um2,20376.1
iwc_slice,die_area_um2,21014.6
iwc_slice,excepted_endpoints,0
iwc_slice,exceptions,2
iwc_slice,hold_slack_ns,0.008949
iwc_slice,period_ns,1.176
iwc_slice,power_mw,57.0008
iwc_slice,setup_slack_ns,0.093333
iwc_slice,synth_cells,16805
iwc_slice,timed_endpoints,32032
iwc_slice,wire_length_um,200244
iwc_slice_1ghz,bench_cycles,7908
iwc_slice_1ghz,bench_lines_per_kcycle,2001
iwc_slice_1ghz,bench_llc_only_lines_per_kcycle,1001
iwc_slice_1ghz,bench_one_slice_lines_per_kcycle,501
iwc_slice_1ghz,bench_random_lines_per_kcycle,1394
iwc_slice_1ghz,cell_area_um2,4076.13
iwc_slice_1ghz,core_area_um2,20376.1
iwc_slice_1ghz,die_area_um2,21014.6
iwc_slice_1ghz,excepted_endpoints,0
iwc_slice_1ghz,exceptions,2
iwc_slice_1ghz,hold_slack_ns,0.011873
iwc_slice_1ghz,period_ns,1
iwc_slice_1ghz,power_mw,66.6714
iwc_slice_1ghz,setup_slack_ns,0.060859
iwc_slice_1ghz,synth_cells,16854
iwc_slice_1ghz,timed_endpoints,32032
iwc_slice_1ghz,wire_length_um,198527
iwc_top,bench_cycles,7609
iwc_top,bench_lines_per_kcycle,2001
iwc_top,bench_llc_only_lines_per_kcycle,1001
iwc_top,bench_one_slice_lines_per_kcycle,501
iwc_top,bench_random_lines_per_kcycle,1413
iwc_top,cell_area_um2,22488.2
iwc_top,core_area_um2,291631
iwc_top,die_area_um2,294856
iwc_top,excepted_endpoints,308
iwc_top,exceptions,18
iwc_top,hold_slack_ns,0.011203
iwc_top,max_delays_ns,11.176
iwc_top,period_ns,1.176
iwc_top,power_mw,516.627
iwc_top,setup_slack_ns,0.120132
iwc_top,synth_cells,89900
iwc_top,timed_endpoints,142466
iwc_top,wire_length_um,3.19401e+06
iwc_top_1ghz,bench_cycles,7908
iwc_top_1ghz,bench_lines_per_kcycle,2001
iwc_top_1ghz,bench_llc_only_lines_per_kcycle,1001
iwc_top_1ghz,bench_one_slice_lines_per_kcycle,501
iwc_top_1ghz,bench_random_lines_per_kcycle,1394
iwc_top_1ghz,cell_area_um2,23939.4
iwc_top_1ghz,core_area_um2,291631
iwc_top_1ghz,die_area_um2,294856
iwc_top_1ghz,excepted_endpoints,308
iwc_top_1ghz,exceptions,18
iwc_top_1ghz,hold_slack_ns,0.004795
iwc_top_1ghz,max_delays_ns,11
iwc_top_1ghz,period_ns,1
iwc_top_1ghz,power_mw,609.481
iwc_top_1ghz,setup_slack_ns,0.009097
iwc_top_1ghz,synth_cells,90106
iwc_top_1ghz,timed_endpoints,142730
iwc_top_1ghz,wire_length_um,3.20714e+06
iwc_top_1ghz_eco2,bench_cycles,7908
iwc_top_1ghz_eco2,bench_lines_per_kcycle,2001
iwc_top_1ghz_eco2,bench_llc_only_lines_per_kcycle,1001
iwc_top_1ghz_eco2,bench_one_slice_lines_per_kcycle,501
iwc_top_1ghz_eco2,bench_random_lines_per_kcycle,1394
iwc_top_1ghz_eco2,cell_area_um2,23941.9
iwc_top_1ghz_eco2,core_area_um2,291631
iwc_top_1ghz_eco2,die_area_um2,294856
iwc_top_1ghz_eco2,excepted_endpoints,308
iwc_top_1ghz_eco2,exceptions,18
iwc_top_1ghz_eco2,hold_slack_ns,0.005917
iwc_top_1ghz_eco2,max_delays_ns,11
iwc_top_1ghz_eco2,period_ns,1
iwc_top_1ghz_eco2,power_mw,609.483
iwc_top_1ghz_eco2,setup_slack_ns,0.008851
iwc_top_1ghz_eco2,synth_cells,90146
iwc_top_1ghz_eco2,timed_endpoints,142730
iwc_top_1ghz_eco2,wire_length_um,3.20919e+06
iwc_top_eco1,bench_cycles,7762
iwc_top_eco1,bench_lines_per_kcycle,2001
iwc_top_eco1,bench_llc_only_lines_per_kcycle,1001
iwc_top_eco1,bench_one_slice_lines_per_kcycle,501
iwc_top_eco1,bench_random_lines_per_kcycle,1413
iwc_top_eco1,cell_area_um2,22540.5
iwc_top_eco1,core_area_um2,291631
iwc_top_eco1,die_area_um2,294856
iwc_top_eco1,excepted_endpoints,308
iwc_top_eco1,exceptions,18
iwc_top_eco1,hold_slack_ns,0.011193
iwc_top_eco1,max_delays_ns,11.176
iwc_top_eco1,period_ns,1.176
iwc_top_eco1,power_mw,515.598
iwc_top_eco1,setup_slack_ns,0.120137
iwc_top_eco1,synth_cells,90410
iwc_top_eco1,timed_endpoints,142730
iwc_top_eco1,wire_length_um,3.19958e+06
iwc_top_eco2,bench_cycles,7762
iwc_top_eco2,bench_lines_per_kcycle,2001
iwc_top_eco2,bench_llc_only_lines_per_kcycle,1001
iwc_top_eco2,bench_one_slice_lines_per_kcycle,501
iwc_top_eco2,bench_random_lines_per_kcycle,1413
iwc_top_eco2,cell_area_um2,22543.7
iwc_top_eco2,core_area_um2,291631
iwc_top_eco2,die_area_um2,294856
iwc_top_eco2,excepted_endpoints,308
iwc_top_eco2,exceptions,18
iwc_top_eco2,hold_slack_ns,0.011192
iwc_top_eco2,max_delays_ns,11.176
iwc_top_eco2,period_ns,1.176
iwc_top_eco2,power_mw,515.599
iwc_top_eco2,setup_slack_ns,0.120137
iwc_top_eco2,synth_cells,90429
iwc_top_eco2,timed_endpoints,142730
iwc_top_eco2,wire_length_um,3.20032e+06
