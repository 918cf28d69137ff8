source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# CLOCK WIRES
# The platform's estimate takes clock wires at 51 ohm/um. The tree is routed
# on M5, which has 19.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# TREE
# The tree builder clocks the SRAMs from leaves of the register tree, close to
# the registers' mean arrival, so their clock pins stay on the net.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -max_sink_slew $::env(CTS_MAX_SINK_SLEW)

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1
puts "cts: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_checks -corner ss -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area
puts "cts: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
