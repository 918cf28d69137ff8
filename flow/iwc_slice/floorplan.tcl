source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# OUTLINE
set margin $::env(CORE_MARGIN)
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area $::env(DIE_AREA) \
    -core_area [list [expr {$die_x0 + $margin}] [expr {$die_y0 + $margin}] \
                     [expr {$die_x1 - $margin}] [expr {$die_y1 - $margin}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# EXPECTED UTILIZATION
# Cells grow by 8 to 24% from synthesis to routing, and every flop grows by
# the difference between its scan twin and itself.
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} {
        set twin [$db findMaster SDFH$suffix]
        set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr flop_count
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
foreach growth {0.08 0.16 0.24} {
    set routed [expr {(($cell_area + $scan_area) * (1 + $growth) + $macro_area) / $core_area}]
    puts [format "floorplan: %.0f um2 of cells, %.0f um2 more for %d scan flops, %.0f um2 of macros, core %.0f um2: %.1f%% routed at %.0f%% growth" \
        $cell_area $scan_area $flop_count $macro_area $core_area [expr {100 * $routed}] [expr {100 * $growth}]]
}

# MACROS
set data_macros {}
set tag_macros {}
set counter_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend data_macros [$inst getName] }
        fakeram_32x46 { lappend tag_macros [$inst getName] }
        fakeregfile_128x64 { lappend counter_macros [$inst getName] }
    }
}
set data_macros [lsort -dictionary $data_macros]
set tag_macros [lsort -dictionary $tag_macros]
if {[llength $data_macros] != 4 || [llength $tag_macros] != 8 || [llength $counter_macros] != 1} {
    error "floorplan: expected 4 data, 8 tag and 1 counter macro, found [llength $data_macros], [llength $tag_macros] and [llength $counter_macros]"
}
foreach {kind name} [list data [lindex $data_macros 0] tag [lindex $tag_macros 0] counter [lindex $counter_macros 0]] {
    set master [[$block findInst $name] getMaster]
    set ${kind}_width [expr {double([$master getWidth]) / $dbu}]
    set ${kind}_height [expr {double([$master getHeight]) / $dbu}]
}

# Macro origins go on multiples of 0.048 um in y, so that their M4 pins sit
# on M4 tracks, and on the site grid in x.
proc snap {value step {direction floor}} {
    set steps [expr {$value / $step}]
    set steps [expr {$direction eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {round($steps * $step * 1000) / 1000.0}
}
set halo $::env(MACRO_HALO)

# Data macros stand in two columns of two against the east edge, pins facing
# west. Macros 0 and 2 hold the low half of each beat, which meets byte lanes
# 0 to 15 on the south half of the spine edge, and 1 and 3 the high half.
set outer_x [snap [expr {$core_x1 - $data_width}] 0.054]
set inner_x [snap [expr {$outer_x - $::env(DATA_CHANNEL) - $data_width}] 0.054]
set south_y [snap $core_y0 0.048 ceil]
set north_y [snap [expr {$core_y1 - $data_height}] 0.048]
foreach name $data_macros x [list $inner_x $inner_x $outer_x $outer_x] y [list $south_y $north_y $south_y $north_y] {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

# The logic between the spine edge and the data macros is split by the tag
# column and the counter macro. The counter macro is mirrored, so that its pins
# and those of the tag column face the channel between them, where the tag
# pipeline and the counter unit sit. Rows under 14 um beside a macro get no
# tap and are dropped, so every strip of rows between macros is kept wider.
set tag_gap 0.96
set channel_rows 16.0
set free [expr {$inner_x - $halo - $core_x0 - ($counter_width + 2 * $halo) - ($tag_width + 2 * $halo)}]
set side_rows [expr {0.5 * ($free - $channel_rows)}]
if {$side_rows < 14.5} {
    error "floorplan: only [format %.1f $side_rows] um of rows beside the tag column and the counter macro"
}
set counter_x [snap [expr {$core_x0 + $side_rows + $halo}] 0.054]
set tag_x [snap [expr {$counter_x + $counter_width + 2 * $halo + $channel_rows}] 0.054]
set middle_y [expr {0.5 * ($core_y0 + $core_y1)}]
set tag_pitch [snap [expr {$tag_height + $tag_gap}] 0.048 ceil]
set tag_y [snap [expr {$middle_y - 0.5 * (8 * $tag_pitch - $tag_gap)}] 0.048]
foreach name $tag_macros {
    place_macro -macro_name $name -location [list $tag_x $tag_y] -orientation R0 -exact
    set tag_y [expr {$tag_y + $tag_pitch}]
}
place_macro -macro_name [lindex $counter_macros 0] -orientation MY -exact \
    -location [list $counter_x [snap [expr {$middle_y - 0.5 * $counter_height}] 0.048]]

# KEEP-OUTS
# The channel between the data columns carries the outer column's pins up to
# M5 and M6 and gets no cells.
create_blockage -region [list [expr {$inner_x + $data_width}] $core_y0 $outer_x $core_y1]

foreach name [concat $data_macros $tag_macros $counter_macros] {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list \
        [expr {max($core_x0, double([$box xMin]) / $dbu - $halo)}] \
        [expr {max($core_y0, double([$box yMin]) / $dbu - $halo)}] \
        [expr {min($core_x1, double([$box xMax]) / $dbu + $halo)}] \
        [expr {min($core_y1, double([$box yMax]) / $dbu + $halo)}]]
}

# PINS
# Every signal pin is on the west edge on M4, byte-lane interleaved in the
# order of the station's lanes: ib_data byte k, then ob_data byte k, from byte
# 0 at the south end. Control, clock, reset and scan pins sit in the middle.
proc byte_pins {first last} {
    set pins {}
    for {set byte $first} {$byte <= $last} {incr byte} {
        foreach bus {ib_data ob_data} {
            for {set bit 0} {$bit < 8} {incr bit} {
                lappend pins "$bus\[[expr {8 * $byte + $bit}]\]"
            }
        }
    }
    return $pins
}
set control {}
foreach pattern {ib_valid ib_beat ib_addr* ib_sig* ib_credit fb_* cfg_* st_* rst_core_n clk_core scan_* ob_req* ob_gnt* ob_accept* ob_valid ob_beat ob_port ob_addr* ob_sig*} {
    set names {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[string match $pattern $name] && [$term getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
    lappend control {*}[lsort -dictionary $names]
}
set pins [concat [byte_pins 0 15] $control [byte_pins 16 31]]
if {[llength $pins] != [llength [lsort -unique $pins]]} {
    error "floorplan: a pin falls under two groups"
}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $pins} {
        error "floorplan: pin [$term getName] has no place in the pin order"
    }
}

# Pins go on every n-th M4 track, spread over the west edge.
set track_pitch 0.048
set track_offset 0.012
set first_track [expr {int(ceil(($core_y0 + 0.5 - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($core_y1 - 0.5 - $track_offset) / $track_pitch))}]
set step [expr {($last_track - $first_track) / ([llength $pins] - 1)}]
set track [expr {$first_track + (($last_track - $first_track) - $step * ([llength $pins] - 1)) / 2}]
foreach name $pins {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) \
        -location [list $die_x0 [expr {$track_offset + $track * $track_pitch}]] -force_to_die_boundary
    incr track $step
}
puts [format "floorplan: %d pins on %s, one every %d tracks (%.3f um)" [llength $pins] $::env(PIN_LAYER) $step [expr {$step * $track_pitch}]]

# TAPS
# Row pieces under 14 um beside a macro would get no tap, so they are dropped.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# REPORTS
report_design_area
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
