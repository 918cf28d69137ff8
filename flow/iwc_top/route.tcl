set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS_DIR)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

proc report_stage {stage} {
    puts "route: $stage"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
}

# Hold with scan_en at 1, as in shift, after the functional repairs.
proc repair_shift_hold {} {
    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
}

# GLOBAL ROUTE
# The clock trunks keep to M5 and M6, where the tree was estimated.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -verbose -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage "global route"

# REPAIR ON GLOBAL ROUTES
# Slews are repaired with a margin. Without it the scan_en tree's last nets
# came out of sign-off's extraction 7% over the SE pins' limit at SS.
repair_design {*}$::env(REPAIR_DESIGN_ARGS) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
repair_shift_hold
detailed_placement
check_placement
global_connect
global_route -verbose -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage "global route after repair"
report_checks -corner ss -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/groute_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/groute_hold.rpt
write_db $::env(RESULTS_DIR)/6_groute.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set report [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "route: $markers markers after detailed routing"

# ANTENNAS
# The kit's LEF has no antenna rules, so the check is expected to find none.
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
    error "route: $antennas antenna violations, see $reports/route_antennas.rpt"
}

save_stage 6_route
