source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS_DIR)

# CLOCK WIRES
# The platform's estimate takes clock wires at 51 ohm/um. The tree is routed
# on M5, which has 19.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SLICE CLOCK PINS
# The slices' clock pins come off the net while the tree is built, and are
# hung on the register tree below at the arrival that the slice's own
# insertion delay asks for.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "iwc_slice"} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
foreach name $slices {
    [[$block findInst $name] findITerm clk_core] disconnect
}

# TREES
# One tree for each clock, clk_core's from the south edge up the spine and
# clk_reg's in the south region.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -max_sink_slew $::env(CTS_MAX_SINK_SLEW)

# CHAIN ORDER BY LEAF
# Stitched by place alone, neighbours on a chain often hang on different
# leaves of the tree, and the early and late derates on the part of the tree
# that they do not share made three in four shift hops miss hold at FF. Each
# segment keeps its first and last flop and is ordered anew between them,
# leaf by leaf in the serpentine order of the leaves and by place within a
# leaf.
set band_height 5.4
proc band_key {location} {
    lassign $location x y
    set band [expr {int($y / ($::band_height * $::dbu))}]
    list $band [expr {$band % 2 ? -$x : $x}]
}

set segments [open $::env(SCAN_SEGMENTS)]
set hops 0
while {[gets $segments line] >= 0} {
    set flops [lmap name [lrange $line 1 end] {$block findInst $name}]
    set keyed {}
    foreach flop [lrange $flops 1 end-1] {
        set leaf [[[$flop findITerm CLK] getNet] getFirstOutput]
        lappend keyed [concat [band_key [[$leaf getInst] getLocation]] [band_key [$flop getLocation]] \
            [list [$flop getName] $flop]]
    }
    set keyed [lsort -index 4 $keyed]
    foreach index {3 2 1 0} {
        set keyed [lsort -integer -index $index $keyed]
    }
    set order [concat [lindex $flops 0] [lmap entry $keyed {lindex $entry 5}] [lindex $flops end]]
    set previous [[[lindex $order 0] findITerm QN] getNet]
    foreach flop [lrange $order 1 end] {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        incr hops
    }
}
close $segments

# Buffers that served only the old hops are left without a load.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getITermCount] + [$output getBTermCount] == 1} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            set removed 1
        }
    }
}
puts "cts: $hops scan hops ordered by leaf"

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# SLICE INSERTION DELAY
# The mean of the slice's shortest and longest clock path, as its timing view
# gives them for a rising edge at the pin, at the slew given.
proc insertion_delay {lib slew} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set clock_pin [string first {pin("clk_core")} $text]
    set total 0.0
    foreach kind {min max} {
        set start [string first "timing_type : ${kind}_clock_tree_path" $text $clock_pin]
        regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
        set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        regexp $pattern $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set delay [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            if {$slew <= $x1} {
                set y0 [lindex $values [expr {$i - 1}]]
                set y1 [lindex $values $i]
                set delay [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
                break
            }
        }
        set total [expr {$total + $delay}]
    }
    expr {$total / 2}
}

proc mean_arrival {pins side} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# CLOCK NETS
# Every net of the core tree, with the place of its driver.
set tree_nets {}
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}

# SLICE BRANCHES
# At each pair one buffer on the spine axis, level with the slices' clock
# pins, drives both pins. It hangs on the tree net that brings the pins'
# arrival plus the slice's insertion delay closest to the mean arrival at the
# station's registers, at SS. Near the upper pairs the tree comes too late
# for that, so a net further down may feed the buffer through repeaters, one
# for every CTS_BRANCH_STEP um of the way, and up to two more to wait where
# the tree's levels lie too far apart. The nets are ranked by their driver's
# arrival with 35 ps a stage, and the best are built and timed one by one.
set branch_buffer [[ord::get_db] findMaster $::env(CTS_BRANCH_BUFFER)]
set reach [expr {$::env(CTS_BRANCH_REACH) * $dbu}]
set step [expr {$::env(CTS_BRANCH_STEP) * $dbu}]
set candidates $::env(CTS_BRANCH_CANDIDATES)
set axis [expr {([[[$block findInst u_slice_0] getBBox] xMax] + [[[$block findInst u_slice_1] getBBox] xMin]) / 2}]
set row_height [$branch_buffer getHeight]

proc place_buffer {inst x y} {
    $inst setLocation [expr {round($x) - [[$inst getMaster] getWidth] / 2}] [expr {round($y) - round($y) % $::row_height}]
    $inst setPlacementStatus PLACED
}

# Repeaters evenly on the way from the driver to the branch buffer. Cells and
# nets are named apart: where a net bore an instance's name, sign-off's
# parasitics reader took its nodes for pins and left the net unannotated.
proc build_feed {pair net x0 y0 x1 y1 stages} {
    set repeaters {}
    set previous $net
    for {set stage 1} {$stage < $stages} {incr stage} {
        set repeater [odb::dbInst_create $::block $::branch_buffer slice_branch_${pair}_repeater_$stage]
        place_buffer $repeater [expr {$x0 + ($x1 - $x0) * $stage / $stages}] [expr {$y0 + ($y1 - $y0) * $stage / $stages}]
        [$repeater findITerm A] connect $previous
        set previous [odb::dbNet_create $::block slice_clock_${pair}_feed_$stage]
        $previous setSigType CLOCK
        [$repeater findITerm Y] connect $previous
        lappend repeaters $repeater
    }
    list $repeaters $previous
}

proc remove_feed {repeaters} {
    foreach repeater $repeaters {
        set output [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $output
    }
}

set branches {}
for {set pair 0} {$pair < 4} {incr pair} {
    set west [$block findInst [lindex $slices [expr {2 * $pair}]]]
    set east [$block findInst [lindex $slices [expr {2 * $pair + 1}]]]
    set pin_y [[[$west findITerm clk_core] getBBox] yMin]
    set station_pins [get_pins -of_objects [get_cells u_station_$pair.*] -filter "is_register_clock"]
    set target [mean_arrival $station_pins max]

    set buffer [odb::dbInst_create $block $branch_buffer slice_branch_$pair]
    place_buffer $buffer $axis $pin_y
    set branch_net [odb::dbNet_create $block slice_clock_$pair]
    $branch_net setSigType CLOCK
    [$buffer findITerm Y] connect $branch_net
    foreach slice [list $west $east] {
        [$slice findITerm clk_core] connect $branch_net
    }
    set slice_pin [get_pins [$west getName]/clk_core]

    set ranked {}
    set insertion [insertion_delay $::env(BLOCK_SS_LIB) 20]
    foreach net $tree_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $axis) + abs($y - $pin_y)}]
        if {$distance > $reach} continue
        set least [expr {max(1, int(ceil(double($distance) / $step)))}]
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        for {set stages $least} {$stages <= $least + 2} {incr stages} {
            set predicted [expr {[get_property $pin arrival_max_rise] + 35 * $stages + 20 + $insertion - $target}]
            lappend ranked [list [expr {abs($predicted)}] "[$net getName] $stages" $net $x $y $stages]
        }
    }
    set best {}
    foreach entry [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 [expr {$candidates - 1}]] {
        lassign $entry -> name net x y stages
        lassign [build_feed $pair $net $x $y $axis $pin_y $stages] repeaters feed
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
        set slew [get_property $slice_pin slew_max_rise]
        set arrival [expr {[get_property $slice_pin arrival_max_rise] + \
            [insertion_delay $::env(BLOCK_SS_LIB) $slew]}]
        set error [expr {$arrival - $target}]
        if {$best eq "" || abs($error) < abs([lindex $best 1])} {
            set best [list $entry $error]
        }
        [$buffer findITerm A] disconnect
        remove_feed $repeaters
    }
    if {$best eq ""} {
        error "cts: no tree net within reach of the pair $pair slices"
    }
    lassign [lindex $best 0] -> name net x y stages
    lassign [build_feed $pair $net $x $y $axis $pin_y $stages] repeaters feed
    [$buffer findITerm A] connect $feed
    lappend branches $pair [list [lindex $name 0] [expr {$stages - 1}]]
}
estimate_parasitics -placement
detailed_placement

# BRANCH REPORT
# Arrivals at SS (latest) and FF (earliest), the slices' counting their
# insertion delay.
set report [open $reports/cts_slices.rpt w]
puts $report [format "%-5s %-10s %-32s %9s %9s %9s %9s %9s %9s %9s" pair slice net repeaters \
    "ss_pin" "ss_slice" "ss_regs" "ff_pin" "ff_slice" "ff_regs"]
for {set pair 0} {$pair < 4} {incr pair} {
    set station_pins [get_pins -of_objects [get_cells u_station_$pair.*] -filter "is_register_clock"]
    set ss_regs [mean_arrival $station_pins max]
    set ff_regs [mean_arrival $station_pins min]
    foreach name [lrange $slices [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set pin [get_pins $name/clk_core]
        set ss_pin [get_property $pin arrival_max_rise]
        set ff_pin [get_property $pin arrival_min_rise]
        set ss_slice [expr {$ss_pin + [insertion_delay $::env(BLOCK_SS_LIB) [get_property $pin slew_max_rise]]}]
        set ff_slice [expr {$ff_pin + [insertion_delay $::env(BLOCK_FF_LIB) [get_property $pin slew_min_rise]]}]
        lassign [dict get $branches $pair] net repeaters
        set line [format "%-5d %-10s %-32s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $pair $name \
            $net $repeaters $ss_pin $ss_slice $ss_regs $ff_pin $ff_slice $ff_regs]
        puts $report $line
        puts "cts: $line"
    }
}
close $report
report_clock_skew -digits 1
report_clock_latency -digits 1
puts "cts: before repair"
report_checks -corner ss -path_delay max -group_path_count 20 -format end > $reports/cts_setup_before.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Setup at SS, then hold at FF, first in the functional mode and then with
# scan_en at 1 as in shift, where the chains' short hops between neighbours
# need hold cells. The shift clocks' longer period does not change hold.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_case_analysis 1 [get_ports scan_en]
puts "cts: hold with scan_en at 1"
report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $reports/cts_shift_hold_before.rpt
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 >> $reports/cts_skew.rpt
report_checks -corner ss -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area
puts "cts: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

save_stage 5_cts
