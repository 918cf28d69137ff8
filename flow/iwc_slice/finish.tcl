set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set final $::env(FINAL_DIR)
file mkdir $final

# FILL
# Every row is filled, so that each n-well reaches a tap, with decap cells
# where they fit and fillers of the threshold of the row's neighbours.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHECKS
set faults [check_wiring]
puts "finish: $faults wiring faults"
detailed_route -check_only -output_drc $reports/final_drc.rpt
set report [open $reports/final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "finish: $markers router markers"
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "finish: $antennas antenna violations"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Cells without fill and taps, and the SLVT share.
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "finish: %d cells of %.0f um2 without taps and fill, %d SLVT (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final/iwc_slice.odb
write_def $final/iwc_slice.def
set physical {}
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $final/iwc_slice.v
write_sdc $final/iwc_slice.sdc

# EXTRACTION
# The kit has one set of extraction rules, so the one SPEF serves both corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/iwc_slice.spef
foreach corner {ss ff} {
    read_spef -corner $corner $final/iwc_slice.spef
}

# REPORTS
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_checks -corner ss -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup.rpt
report_checks -corner ss -path_delay max -group_path_count 200 -format end > $reports/final_setup_ends.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold.rpt
report_checks -corner ss -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {ss ff} {
    foreach side {max min} {
        report_checks -corner $corner -path_delay $side -group_path_count 1 -format end
    }
}
