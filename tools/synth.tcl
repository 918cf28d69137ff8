set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Standard cells go first because the first library sets the time unit.
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS)
flow_source $::env(SET_RC_TCL)

# SOURCES
set options {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl -top $design {*}$options {*}$::env(VERILOG_FILES)

# RESETS
if {$::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# REGISTERS
# Every register of the RTL keeps its name and stored value, so that the
# netlist pairs with the RTL register by register and scan reaches them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Units are optimised across their borders and regrouped afterwards, so each
# cell of the flat netlist carries the name of its unit. Modules listed in
# SYNTH_KEEP_MODULES keep their borders, and no logic moves across them.
set keep_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}]
set_keep_hierarchy -all -across {*}$keep_modules

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT)

# REPORTS
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_cell_usage > $reports/synth_cells.txt

# CELLS, FLOPS AND SLVT SHARE BY UNIT
set units [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set unit [lindex [split $name "./"] 0]
    if {$unit eq $name} {
        set unit "(top)"
    }
    dict incr units "$unit cells"
    dict incr units "total cells"
    if {[string match "DFF*" $master]} {
        dict incr units "$unit flops"
        dict incr units "total flops"
    }
    if {[string match "*_SL" $master]} {
        dict incr units "$unit slvt"
        dict incr units "total slvt"
    }
    # A black box has no area.
    set area [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    foreach key [list "$unit area" "total area"] {
        dict set units $key [expr {[dict exists $units $key] ? [dict get $units $key] + $area : $area}]
    }
}
set table [open $reports/synth_units.txt w]
puts $table [format "%-24s %8s %8s %10s %8s" unit cells flops area_um2 slvt_pct]
set names [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]]
foreach unit [concat [lsearch -all -inline -not $names total] total] {
    set cells [dict get $units "$unit cells"]
    set flops [expr {[dict exists $units "$unit flops"] ? [dict get $units "$unit flops"] : 0}]
    set slvt [expr {[dict exists $units "$unit slvt"] ? [dict get $units "$unit slvt"] : 0}]
    puts $table [format "%-24s %8d %8d %10.1f %8.1f" $unit $cells $flops [dict get $units "$unit area"] [expr {100.0 * $slvt / $cells}]]
}
close $table

# NETLIST
write_netlist -flat -paths $results/$design.v
write_register_record -flat $results/$design.registers.tsv
