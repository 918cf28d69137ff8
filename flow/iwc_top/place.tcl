source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS
buffer_ports

# SPINE FOOT
# Every lane enters the spine between the two pair 0 slices, and the south
# region's logic gathered there too. Its own wiring then overflowed the
# vertical layers at that edge, so global placement keeps the cells in a band
# across the foot sparse.
set band $::env(FOOT_BAND)
set foot_x0 [expr {[[[$block findInst u_slice_0] getBBox] xMax] - round($band * $dbu)}]
set foot_x1 [expr {[[[$block findInst u_slice_1] getBBox] xMin] + round($band * $dbu)}]
set foot_y [[[$block findInst u_slice_0] getBBox] yMin]
set foot [odb::dbBlockage_create $block $foot_x0 [expr {$foot_y - round($band * $dbu)}] \
    $foot_x1 [expr {$foot_y + round($band * $dbu)}]]
$foot setMaxDensity $::env(FOOT_DENSITY)

# GLOBAL PLACEMENT
# Placement is not timing driven here. Its own buffering would add cells
# outside the station groups, and those may not enter the station regions, so
# they went to the south region and pulled station nets 500 um down and back.
global_placement -routability_driven -density $::env(PLACE_DENSITY)

# The station regions and the band go once the stations sit beside their
# pairs. Repair buffers join no group, and the legalizer would push those on
# station nets out of the spine.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
odb::dbBlockage_destroy $foot

# REPAIR
# scan_en is held by case analysis, so it gets its buffer tree only from the
# repair options that buffer such ports.
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)

# DETAILED PLACEMENT
detailed_placement
improve_placement

# TIMING REPAIR
estimate_parasitics -placement
puts "place: after design repair"
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -corner ss -path_delay max -group_path_count 200 -format end > $reports/place_setup_ends.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/place_hold.rpt
# Paths within 200 ps of failing, each with its time split into logic,
# buffers and wire.
report_failing_paths -format tsv -slack_max 200 -file $reports/place_nearest.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
puts "place: after timing repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

save_stage 4_place
