source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
set reports $::env(REPORTS_DIR)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
write_guides $::env(RESULTS_DIR)/5_groute.guide

# SPINE TRACKS
# Every vertical wire that crosses a cut through the spine takes one track of
# its layer there. The cuts are at the foot of the spine and halfway up each
# pair, each on a gcell edge, so that only routes that run on across it count.
set grid_y [[$block getGCellGrid] getGridY]
proc gcell_edge {y} {
    set best [lindex $::grid_y 0]
    foreach edge $::grid_y {
        if {abs($edge - $y * $::dbu) < abs($best - $y * $::dbu)} {
            set best $edge
        }
    }
    microns $best
}
set spine_x0 [microns [[[$block findInst u_slice_0] getBBox] xMax]]
set spine_x1 [microns [[[$block findInst u_slice_1] getBBox] xMin]]
set pitch {M5 0.048 M7 0.064}
set cuts {}
foreach name {u_slice_0 u_slice_2 u_slice_4 u_slice_6} {
    set box [[$block findInst $name] getBBox]
    if {$name eq "u_slice_0"} {
        lappend cuts [list foot [gcell_edge [expr {[microns [$box yMin]] + 0.5}]]]
    }
    set pair [expr {[string index $name end] / 2}]
    lappend cuts [list "pair $pair" [gcell_edge [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]]]
}
set crossings {}
set guides [open $::env(RESULTS_DIR)/5_groute.guide]
while {[gets $guides line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line x0 y0 x1 y1 layer
    if {![dict exists $pitch $layer]} continue
    set x0 [microns $x0]
    set x1 [microns $x1]
    if {$x1 <= $spine_x0 || $x0 >= $spine_x1} continue
    foreach cut $cuts {
        lassign $cut name y
        if {[microns $y0] < $y && [microns $y1] > $y} {
            dict incr crossings "$name $layer"
        }
    }
}
close $guides
foreach cut $cuts {
    lassign $cut name y
    foreach layer {M5 M7} {
        set tracks [expr {int(($spine_x1 - $spine_x0) / [dict get $pitch $layer])}]
        set used [expr {[dict exists $crossings "$name $layer"] ? [dict get $crossings "$name $layer"] : 0}]
        puts [format "groute: spine %-9s y %6.1f %s %5d of %5d tracks (%.1f%%)" \
            $name $y $layer $used $tracks [expr {100.0 * $used / $tracks}]]
    }
}

# TIMING
estimate_parasitics -global_routing
report_checks -corner ss -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/groute_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 5_groute
