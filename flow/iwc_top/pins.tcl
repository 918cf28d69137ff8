source [file join [file dirname [info script]] setup.tcl]

proc bits {name width} {
    set pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}

proc byte_lanes {first last} {
    set pins {}
    for {set byte $first} {$byte <= $last} {incr byte} {
        foreach bus {in0_data in1_data llc_data mem_data} {
            lappend pins {*}[lrange [bits $bus 512] [expr {8 * $byte}] [expr {8 * $byte + 7}]]
        }
    }
    return $pins
}

# SOUTH EDGE
# The fabric ports follow the hub fabric stop from west to east: bytes 0 to
# 31 of the four data buses, the narrow ports, then bytes 32 to 63. clk_core
# takes the middle place of the row, which is centred on the spine axis.
set narrow {}
foreach channel {in0 in1} {
    lappend narrow ${channel}_valid ${channel}_ready {*}[bits ${channel}_addr 40] {*}[bits ${channel}_sig 11]
}
lappend narrow fb_valid fb_ready {*}[bits fb_data 64]
lappend narrow llc_valid llc_ready {*}[bits llc_addr 40] {*}[bits llc_sig 11]
lappend narrow mem_valid mem_ready {*}[bits mem_addr 40]
set south [concat [byte_lanes 0 31] $narrow [byte_lanes 32 63]]
set center [expr {[llength $south] / 2}]
set south [linsert $south $center clk_core]

# Pins go on every n-th M5 track, the most that fits on the shorter side of
# the axis.
set die_x1 [microns [[$block getDieArea] xMax]]
set axis [expr {([microns [[[$block findInst u_slice_0] getBBox] xMax]] + \
                 [microns [[[$block findInst u_slice_1] getBBox] xMin]]) / 2}]
set track_pitch 0.048
set track_offset 0.012
set corner 2.0
set reach [expr {min($axis, $die_x1 - $axis) - $corner}]
set step [expr {int($reach / $track_pitch / max($center, [llength $south] - 1 - $center))}]
if {$step < 2} {
    error "pins: [llength $south] pins do not fit on the south edge"
}
set axis_track [expr {round(($axis - $track_offset) / $track_pitch)}]
set index 0
foreach name $south {
    set x [expr {$track_offset + ($axis_track + ($index - $center) * $step) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    incr index
}
puts [format "pins: %d pins on the south edge on M5, one every %d tracks (%.3f um), clk_core at x %.3f" \
    [llength $south] $step [expr {$step * $track_pitch}] [expr {$track_offset + $axis_track * $track_pitch}]]

# WEST EDGE
# The register port, its clock, both resets and scan stand low on the west
# edge, beside the register block in the south region.
set west [list reg_req reg_ack reg_err reg_write {*}[bits reg_addr 8] {*}[bits reg_wdata 32] \
    {*}[bits reg_rdata 32] clk_reg rst_reg_n rst_core_n scan_en {*}[bits scan_in 9] {*}[bits scan_out 9]]
set step 4
set south_height [microns [[[$block findInst u_slice_0] getBBox] yMin]]
set track [expr {round(($south_height - [llength $west] * $step * $track_pitch) / 2 / $track_pitch)}]
foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0 [expr {$track_offset + $track * $track_pitch}]] \
        -force_to_die_boundary
    incr track $step
}
puts [format "pins: %d pins on the west edge on M4, one every %d tracks" [llength $west] $step]

# Every port must have its place.
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni [concat $south $west]} {
        error "pins: port [$term getName] has no place"
    }
}

save_stage 3_pins
