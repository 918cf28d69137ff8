source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
# The pins of the eight tag macros and of the counter macro meet in the
# channel between them, where a trial route of the first placement ran out of
# tracks. Global placement fills the channel to half its rows at most. The
# screen is removed before legalization, which must not find taps under it.
set channel_x0 0
set channel_x1 0
set channel_y0 1e9
set channel_y1 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 {
            set channel_x0 [$box xMax]
        }
        fakeram_32x46 {
            set channel_x1 [$box xMin]
            set channel_y0 [expr {min($channel_y0, [$box yMin])}]
            set channel_y1 [expr {max($channel_y1, [$box yMax])}]
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set screen [create_blockage -max_density 50 -region [list \
    [expr {double($channel_x0) / $dbu + $halo}] [expr {double($channel_y0) / $dbu}] \
    [expr {double($channel_x1) / $dbu - $halo}] [expr {double($channel_y1) / $dbu}]]]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
odb::dbBlockage_destroy $screen

# REPAIR
# scan_en is held by case analysis, so it gets its buffer tree only from the
# repair options that buffer such ports.
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement
global_connect

# STAGE CHECKS
# The stage fails on an unconstrained endpoint, an illegal macro or a cell
# whose supply pins are not on the grid's nets.
set reports $::env(REPORTS_DIR)
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/place_check_setup.rpt
if {[file size $reports/place_check_setup.rpt] > 0} {
    error "place: the constraints leave gaps, see $reports/place_check_setup.rpt"
}
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$macro getName] is not fixed inside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "place: macros [$macro getName] and [$other getName] overlap"
        }
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            error "place: [$inst getName]/[[$iterm getMTerm] getName] is not on its supply net"
        }
    }
}

# REPORTS
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -corner ss -path_delay max -group_path_count 200 -format end > $reports/place_setup_ends.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# CELLS AND SLVT SHARE
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "place: %d cells of %.0f um2 without taps, %d SLVT (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]

# SCAN ENABLE TREE
set buffers 0
set widest 0
set sinks 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set widest [expr {max($widest, [$net getITermCount])}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        } else {
            incr sinks
        }
    }
}
puts "place: scan_en reaches $sinks pins through $buffers buffers, at most $widest pins on one net"

write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
