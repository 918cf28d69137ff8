# TARGETS
set target_channel 10.0
set target_top_layer M7
set target_grid_layers {M8 M9}
set target_axis_tolerance 0.2

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(BLOCK_LEF)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {item ok text} {
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]

# SLICES
# Slice s is in pair s/2, counted from the south. Even slices are west and
# mirrored (MY), odd slices east in R0.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "iwc_slice"} {
        dict set slices [$inst getName] $inst
    }
}
set wrong {}
set west_x1 {}
set east_x0 {}
set rows {}
for {set index 0} {$index < 8} {incr index} {
    set name u_slice_$index
    if {![dict exists $slices $name]} {
        lappend wrong "$name missing"
        continue
    }
    set inst [dict get $slices $name]
    set box [$inst getBBox]
    set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        lappend wrong "$name is [$inst getOrient], not $expected"
    }
    dict lappend rows [expr {$index / 2}] [list $index [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {$index % 2 == 0} {
        lappend west_x1 [microns [$box xMax]]
    } else {
        lappend east_x0 [microns [$box xMin]]
    }
}
if {[llength $west_x1] && [llength $east_x0]} {
    set spine_x0 [tcl::mathfunc::max {*}$west_x1]
    set spine_x1 [tcl::mathfunc::min {*}$east_x0]
    foreach row [dict values $rows] {
        foreach slice $row {
            lassign $slice index x0 y0 x1 y1
            if {($index % 2 == 0 && $x1 > $spine_x0 + 0.001) || ($index % 2 == 1 && $x0 < $spine_x1 - 0.001)} {
                lappend wrong "u_slice_$index on the wrong side of the spine"
            }
        }
    }
} else {
    set spine_x0 0
    set spine_x1 0
}
result orientation [expr {[dict size $slices] == 8 && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 3] "; "] : "eight slices in four pairs, west MY, east R0"}]

# CHANNELS
# Stacked slices on each side are apart by a plain channel of at most the
# target, and the pairs stand in order from the south.
set faults {}
set widest 0.0
foreach side {0 1} {
    set column {}
    for {set pair 0} {$pair < 4} {incr pair} {
        set index [expr {2 * $pair + $side}]
        foreach slice [expr {[dict exists $rows $pair] ? [dict get $rows $pair] : {}}] {
            if {[lindex $slice 0] == $index} {
                lappend column $slice
            }
        }
    }
    for {set k 1} {$k < [llength $column]} {incr k} {
        set below [lindex $column [expr {$k - 1}]]
        set above [lindex $column $k]
        set gap [expr {[lindex $above 2] - [lindex $below 4]}]
        set widest [expr {max($widest, $gap)}]
        if {$gap < 0 || $gap > $target_channel} {
            lappend faults [format "u_slice_%d to u_slice_%d: %.2f um" [lindex $below 0] [lindex $above 0] $gap]
        }
    }
}
result channels [expr {[llength $faults] == 0 && [dict size $slices] == 8}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : [format "widest %.2f um" $widest]}]

# SOUTH PINS
# Fabric ports west to east: per byte, in0, in1, llc and mem data, bit 0
# first, with the narrow ports between bytes 31 and 32.
proc lanes {first last} {
    set names {}
    for {set byte $first} {$byte <= $last} {incr byte} {
        foreach bus {in0_data in1_data llc_data mem_data} {
            for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
                lappend names "$bus\[$bit\]"
            }
        }
    }
    return $names
}
set middle {}
foreach channel {in0 in1} {
    lappend middle ${channel}_valid ${channel}_ready {*}[bits ${channel}_addr 40] {*}[bits ${channel}_sig 11]
}
lappend middle fb_valid fb_ready {*}[bits fb_data 64]
lappend middle llc_valid llc_ready {*}[bits llc_addr 40] {*}[bits llc_sig 11]
lappend middle mem_valid mem_ready {*}[bits mem_addr 40]
set fabric [concat [lanes 0 31] $middle [lanes 32 63]]

proc pin_box {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        return {}
    }
    set box [$term getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

set faults {}
set previous ""
set previous_x -1.0
foreach name $fabric {
    set box [pin_box $name]
    if {$box eq ""} {
        lappend faults "$name missing"
        continue
    }
    if {abs([lindex $box 1] - $die_y0) > 0.001} {
        lappend faults "$name not on the south edge"
    }
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    if {$x <= $previous_x} {
        lappend faults "$name west of $previous"
    }
    set previous $name
    set previous_x $x
}
result "pin order" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "[llength $fabric] fabric pins on the south edge in order"}]

# CLOCK PIN
set axis [expr {($spine_x0 + $spine_x1) / 2}]
set box [pin_box clk_core]
set ok [expr {$box ne "" && abs([lindex $box 1] - $die_y0) < 0.001 &&
              abs(([lindex $box 0] + [lindex $box 2]) / 2 - $axis) <= $target_axis_tolerance}]
result "clock pin" $ok [expr {$box eq "" ? "clk_core missing" : [format "clk_core at x %.3f, y %.3f; spine axis at x %.3f" \
    [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [lindex $box 1] $axis]}]

# WEST PINS
set west [list reg_req reg_ack reg_err reg_write {*}[bits reg_addr 8] {*}[bits reg_wdata 32] {*}[bits reg_rdata 32] \
    clk_reg rst_reg_n rst_core_n scan_en]
foreach term [$block getBTerms] {
    if {[string match scan_in* [$term getName]] || [string match scan_out* [$term getName]]} {
        lappend west [$term getName]
    }
}
set faults {}
foreach name $west {
    set box [pin_box $name]
    if {$box eq ""} {
        lappend faults "$name missing"
    } elseif {abs([lindex $box 0] - $die_x0) > 0.001} {
        lappend faults "$name not on the west edge"
    }
}
result "west pins" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "[llength $west] register, clock, reset and scan pins on the west edge"}]

# LAYERS
# Signal wires, pins and the flow's setting stay at or below M7, and the
# supply grid reaches M8 and M9.
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set flow_top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set above {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above "pin [$term getName]"
            }
        }
    }
}
set def [open $::env(DEF_FILE)]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> net_name]} {
        set current $net_name
    } elseif {$in_nets && [regexp {\m(M8|M9|Pad)\M} $line -> layer]} {
        lappend above "net $current on $layer"
    }
}
close $def
set grid {}
foreach net {VDD VSS} {
    set found {}
    set db_net [$block findNet $net]
    if {$db_net ne "NULL"} {
        foreach swire [$db_net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend found [[$box getTechLayer] getName]
                }
            }
        }
    }
    foreach layer $target_grid_layers {
        if {$layer ni $found} {
            lappend grid "$net has no $layer straps"
        }
    }
}
set ok [expr {$flow_top ne "NULL" && [$flow_top getRoutingLevel] <= $top_level && [llength $above] == 0 && [llength $grid] == 0}]
result layers $ok [expr {$ok ? "signals up to $::env(MAX_ROUTING_LAYER), supply grid on [join $target_grid_layers { and }]" :
    [join [lrange [concat $above $grid] 0 3] "; "]}]

# VERDICT
if {$failures} {
    puts "TOP FLOORPLAN CHECK FAIL: $failures of 6 items"
    exit 1
}
puts "TOP FLOORPLAN CHECK PASS"
exit 0
