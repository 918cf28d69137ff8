# TARGETS
set target_utilization 53.0
set target_growth {0.08 0.24}
set target_pin_layer M4
set target_top_layer M6
set target_chains 2

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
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

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# UTILIZATION
# This is the estimate at placement. The specification's figure is measured on
# the routed slice, after the clock tree, hold and timing repair have added
# cells, so some room must be left here.
set cell_area 0.0
set macro_area 0.0
foreach inst [concat $cells $macros] {
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed [expr {100 * ($cell_area + $macro_area) / $core_area}]
lassign [lmap growth $target_growth {
    expr {100 * ($cell_area * (1 + $growth) + $macro_area) / $core_area}
}] low high
result utilization [expr {$placed <= $target_utilization && $high >= $target_utilization - 5}] \
    [format "%.1f%% at placement (estimate); %.1f%% to %.1f%% routed after %s growth of the cells; target %.0f%% routed" \
        $placed $low $high [join [lmap growth $target_growth {format %.0f%% [expr {100 * $growth}]}] " to "] $target_utilization]

# KEEP-OUTS
# No cell stands within the halo of a macro, nor in the channel between the
# two columns of data macros.
set halo $::env(MACRO_HALO)
set keepouts {}
set data_boxes {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $halo + 0.001}] [expr {[microns [$box yMin]] - $halo + 0.001}] \
                           [expr {[microns [$box xMax]] + $halo - 0.001}] [expr {[microns [$box yMax]] + $halo - 0.001}]]
    if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
        lappend data_boxes [list [microns [$box xMin]] [microns [$box xMax]]]
    }
}
set columns [lsort -real -unique [lmap box $data_boxes {lindex $box 0}]]
if {[llength $columns] == 2} {
    set inner_east [lindex [lindex [lsort -real -index 0 $data_boxes] 0] 1]
    lappend keepouts [list [expr {$inner_east + 0.001}] [lindex $core_box 1] [expr {[lindex $columns 1] - 0.001}] [lindex $core_box 3]]
}
set intruders {}
foreach cell $cells {
    set box [$cell getBBox]
    set cell_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach keepout $keepouts {
        if {[overlaps $cell_box $keepout]} {
            lappend intruders [$cell getName]
            break
        }
    }
}
result keep-outs [expr {[llength $columns] == 2 && [llength $intruders] == 0}] \
    "[llength $keepouts] keep-outs, [llength $columns] data macro columns, [llength $intruders] cells inside[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# PINS
# Every signal pin lies on the west edge, on the spine's pin layer.
set pin_layer $::env(PIN_LAYER)
set misplaced {}
set count 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr count
    set ok 0
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq $target_pin_layer && [$box xMin] == [$die xMin]} {
                set ok 1
            }
        }
    }
    if {!$ok} {
        lappend misplaced [$term getName]
    }
}
result pins [expr {$pin_layer eq $target_pin_layer && [llength $misplaced] == 0}] \
    "$count signal pins, [llength $misplaced] off the west edge or off $target_pin_layer[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]; flow places them on $pin_layer"

# MACRO ORIENTATION
# A macro's signal pins must face the logic: the strip in front of them lies
# inside the core, is not covered by another macro, and either meets a row or
# looks west toward the spine, as the outer data column does across its
# channel.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set blind {}
foreach macro $macros {
    set box [$macro getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + [microns [$pin_box xCenter]]}]
        set sum_y [expr {$sum_y + [microns [$pin_box yCenter]]}]
        incr pins
    }
    set x [expr {$sum_x / $pins}]
    set y [expr {$sum_y / $pins}]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set gaps [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    set depth [expr {$halo + 2.0}]
    switch $side {
        west { set front [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
        east { set front [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
        south { set front [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
        north { set front [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
    }
    set open [expr {[lindex $front 0] >= [lindex $core_box 0] && [lindex $front 1] >= [lindex $core_box 1] &&
                    [lindex $front 2] <= [lindex $core_box 2] && [lindex $front 3] <= [lindex $core_box 3]}]
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[overlaps $front [list [microns [$other_box xMin]] [microns [$other_box yMin]] [microns [$other_box xMax]] [microns [$other_box yMax]]]]} {
            set open 0
        }
    }
    set reached 0
    foreach row $rows {
        if {[overlaps $front $row]} {
            set reached 1
            break
        }
    }
    if {!$open || !($reached || $side eq "west")} {
        lappend blind "[$macro getName] ($side)"
    }
}
result orientation [expr {[llength $macros] > 0 && [llength $blind] == 0}] \
    "[llength $macros] macros, [llength $blind] with pins not facing the logic[expr {[llength $blind] ? ": [lrange $blind 0 3]" : ""}]"

# ROUTING LAYERS
# Signals route on M1 to M6 and the supply pins are the M6 straps.
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set flow_top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] [$layer getName]"
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend above "[$term getName] [$layer getName]"
            }
        }
    }
}
set supply_layers {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            lappend supply_layers [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result layers [expr {$flow_top ne "NULL" && [$flow_top getRoutingLevel] <= $top_level && [llength $above] == 0 &&
                     $supply_layers eq $target_top_layer}] \
    "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), [llength $above] shapes above $target_top_layer, supply pins on [join $supply_layers]"

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN to its
# scan_out port, through any buffers and inverters on the way.
proc next_stops {net} {
    set stops {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                lappend stops [list port [$term getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $stops
}

set scan_flops 0
set plain_flops 0
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master]} {
        incr plain_flops
    }
}
set lengths {}
set faults {}
set on_chain 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL"} {
        lappend faults "no scan_in\[$chain\]"
        continue
    }
    set stops [next_stops [$term getNet]]
    set length 0
    set last ""
    while {1} {
        if {[llength $stops] != 1} {
            lappend faults "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}] ([llength $stops] next stops)"
            break
        }
        lassign [lindex $stops 0] kind stop
        if {$kind eq "port"} {
            if {$stop ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends at $stop"
            }
            break
        }
        incr length
        set last $stop
        set stops [next_stops [[$stop findITerm QN] getNet]]
        set stops [lmap stop $stops {
            if {[lindex $stop 0] eq "port" && ![string match scan_out* [lindex $stop 1]]} continue
            set stop
        }]
    }
    if {$last ne "" && [string match $::env(SYNC_FIRST_STAGE) [$last getName]]} {
        lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr on_chain $length
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
if {$on_chain != $scan_flops} {
    lappend faults "[expr {$scan_flops - $on_chain}] scan flops on no chain"
}
if {$plain_flops} {
    lappend faults "$plain_flops flops without scan"
}
if {$longest - $shortest > 1} {
    lappend faults "chains differ by [expr {$longest - $shortest}] flops"
}
result scan [expr {$::env(SCAN_CHAINS) == $target_chains && [llength $faults] == 0}] \
    "[llength $lengths] chains of [join $lengths " and "] flops, $scan_flops scan flops[expr {[llength $faults] ? "; [join [lrange $faults 0 3] "; "]" : ""}]"

# VERDICT
if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures of 6 items"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
