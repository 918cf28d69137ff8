set ::clock_tree_built 1
source [file join [file dirname [info script]] .. iwc_top setup.tcl]
# ECO_NAME (eco1, eco2, ...) starts the names of the cells, nets and reports
# that this stage adds, and its messages.
set ::eco $::env(ECO_NAME)
set reports $::env(REPORTS_DIR)
set db [ord::get_db]
source $::env(ECO_EDITS)

# START TIMING
# The start layout's own extraction gives the clock arrivals that the new
# flops are matched to.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set start_cells [$block getInsts]
set start_count [llength $start_cells]

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# Clock leaves of clk_core: nets from a tree buffer that clock plain flops.
set port_ends {}
foreach cell [concat [get_fanout -from [get_ports -filter "direction == input" {in0_* in1_* llc_* mem_* fb_*}] \
        -endpoints_only -only_cells] [get_fanin -to [get_ports -filter "direction == output" {in0_* in1_* llc_* mem_* fb_*}] \
        -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {$name ne "" && ![string match u_slice_* $name]} {
        lappend port_ends $name
    }
}
set sum 0.0
set count 0
foreach name [lsort -unique $port_ends] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set sum [expr {$sum + [arrival $name/CLK]}]
    incr count
}
set port_mean [expr {$sum / $count}]
puts [format "${::eco}: mean clock arrival at %d clk_core port registers %.1f ps at SS" $count $port_mean]

# A leaf behind a clock gate would gate the new flops too.
proc behind_gate {inst} {
    while {1} {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 1
        }
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [expr {[[$input getNet] getName] ne "clk_core"}]
        }
        set inst $driver
    }
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] == 0} continue
    if {[behind_gate $driver]} continue
    set sink [lindex $sinks 0]
    set clocks [get_property [get_pins [$sink getName]/CLK] clocks]
    if {[lsearch -exact [lmap clock $clocks {get_full_name $clock}] clk_core] < 0} continue
    dict set leaves [$net getName] [list $driver [arrival [$sink getName]/CLK]]
}
puts "${::eco}: [dict size $leaves] clk_core leaf nets"

# NETS OF THE START
# A leaf of a copied cone is found by the register, block pin or port that
# drives it. Input ports are taken behind their port buffer.
proc start_net {reference} {
    lassign $reference kind name pin
    if {$kind eq "net"} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
        }
        return $net
    }
    if {$kind eq "port"} {
        set net [[$::block findBTerm $name] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
                return [[$inst findITerm Y] getNet]
            }
        }
        return $net
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "${::eco}: the start has no $name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "${::eco}: $name/$pin has no net in the start"
    }
    return $net
}

# GATES
set added {}
set touched {}
foreach gate $eco_gates {
    lassign $gate name master_name source connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "${::eco}: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection $connections {
        lassign $connection pin reference
        set net [start_net $reference]
        [$inst findITerm $pin] connect $net
        lappend touched [$net getName]
    }
    lappend added $inst
}
puts "${::eco}: [llength $eco_gates] gates added"

# REGISTERS
# Each new flop takes the scan twin of its synthesized master, as in the
# scan stage, and its name is escaped as the netlist reader escapes the
# start's.
set new_flops {}
set flop_kind [dict create]
foreach register $eco_registers {
    lassign $register name master_name clock kind connections
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive library]} {
        error "${::eco}: $name is a $master_name, which has no scan twin here"
    }
    set name [string map {"[" "\\[" "]" "\\]"} $name]
    set inst [odb::dbInst_create $block [$db findMaster SDFH$drive$library] $name]
    foreach connection $connections {
        lassign $connection pin reference
        if {$pin eq "CLK"} continue
        set net [start_net $reference]
        [$inst findITerm $pin] connect $net
        lappend touched [$net getName]
    }
    lappend added $inst
    lappend new_flops $inst
    dict set flop_kind $name $kind
}
puts "${::eco}: [llength $new_flops] flops added"

# ENDS
# Each changed end leaves its old cone for the new one.
set orphans {}
foreach end $eco_ends {
    lassign $end cell pin reference
    if {$cell eq "port"} {
        error "${::eco}: output port $pin changed, which this stage does not edit"
    }
    set iterm [[$block findInst $cell] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [start_net $reference]
    $iterm connect $net
    lappend touched [$net getName]
    if {$old ne "NULL"} {
        lappend orphans [$old getName]
    }
}
puts "${::eco}: [llength $eco_ends] ends moved to their new cones"

# PLACEMENT
# Each new cell starts at the mean of the start pins it connects to, then of
# all its neighbours, and is legalized among the start cells, which are
# locked where they stand. A new port register follows its input side alone,
# so that it sits beside its port stage and not toward its loads in the
# register block.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}
set placed [dict create]
foreach inst $start_cells {
    dict set placed [$inst getName] 1
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set points 0
        set port_register [expr {[dict exists $flop_kind [$inst getName]] && [dict get $flop_kind [$inst getName]] eq "port"}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {$port_register && [[$iterm getMTerm] getName] ne "D"} continue
            if {[$net getITermCount] > 40} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {![dict exists $placed [$other_inst getName]]} continue
                if {[[$other_inst getMaster] isBlock]} continue
                lassign [pin_point $other] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr points
            }
        }
        if {$points > 0} {
            $inst setLocation [expr {int($sum_x / $points)}] [expr {int($sum_y / $points)}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "${::eco}: [$inst getName] has no placed neighbour"
    }
}

# CLOCKS
# A new flop behind an input port is a port register, so it joins the
# nearest leaf net whose flops see the clock within ECO_CLOCK_WINDOW of the
# port registers' mean. The others join the nearest leaf net, as their
# neighbours in the register block do. A leaf takes at most ECO_LEAF_SINKS
# new flops, so that its own delay hardly moves.
set window $::env(ECO_CLOCK_WINDOW)
set port_leaves 0
dict for {name entry} $leaves {
    if {abs([lindex $entry 1] - $port_mean) <= $window} {
        incr port_leaves
    }
}
puts "${::eco}: $port_leaves leaf nets within [format %.1f $window] ps of the mean"
set leaf_use [dict create]
set clock_report [open $reports/${::eco}_clocks.txt w]
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set kind [dict get $flop_kind [$flop getName]]
    set best ""
    set best_distance 1e18
    dict for {name entry} $leaves {
        lassign $entry driver leaf_arrival
        if {$kind eq "port" && abs($leaf_arrival - $port_mean) > $window} continue
        if {[dict exists $leaf_use $name] && [dict get $leaf_use $name] >= $::env(ECO_LEAF_SINKS)} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best [list $name $driver $leaf_arrival]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "${::eco}: no leaf net left for [$flop getName]"
    }
    lassign $best name driver leaf_arrival
    set net [$block findNet $name]
    [$flop findITerm CLK] connect $net
    dict incr leaf_use $name
    lappend touched $name
    puts $clock_report [format "%s %s %s %.1f um %.1f ps" [$flop getName] $kind $name [microns $best_distance] \
        [expr {$leaf_arrival - $port_mean}]]
}
close $clock_report
puts "${::eco}: [dict size $leaf_use] leaf nets clock the new flops"

# SCAN
# Each group of new flops, the port registers and the counters, is stitched
# in a serpentine from south to north behind the nearest clk_core chain flop
# whose next stage hangs on its QN directly, so that no hop crosses the south
# region. Each new SE takes that flop's scan enable net.
proc stitch_group {flops} {
    set center_x 0.0
    set center_y 0.0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set center_x [expr {$center_x + $x / double([llength $flops])}]
        set center_y [expr {$center_y + $y / double([llength $flops])}]
    }
    set host ""
    set host_next ""
    set host_distance 1e18
    foreach inst $::start_cells {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL" || ![dict exists $::leaves [$clock_net getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance >= $host_distance} continue
        set next ""
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            set other [$iterm getInst]
            if {[string match SDFH* [[$other getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
            }
        }
        if {$next eq ""} continue
        set host $inst
        set host_next $next
        set host_distance $distance
    }
    if {$host eq ""} {
        error "${::eco}: no chain flop to stitch behind"
    }
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {int($y / (5.4 * $::dbu))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [$flop getName] $flop]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
    set previous [[$host findITerm QN] getNet]
    set scan_enable [[$host findITerm SE] getNet]
    lappend ::touched [$previous getName] [$scan_enable getName]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_enable
        set previous [[$flop findITerm QN] getNet]
    }
    set next_inst [$host_next getInst]
    $host_next disconnect
    $host_next connect $previous
    puts [format "${::eco}: %d flops stitched between %s and %s, %.1f um from the host" [llength $order] \
        [$host getName] [$next_inst getName] [microns $host_distance]]
}

foreach kind {port core} {
    set group {}
    foreach flop $new_flops {
        if {[dict get $flop_kind [$flop getName]] eq $kind} {
            lappend group $flop
        }
    }
    if {[llength $group]} {
        stitch_group $group
    }
}
global_connect

# DEAD LOGIC
# Old cone gates that lost every load go, and so on toward the leaves.
# Registers, blocks and ports stay.
set removed {}
while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [$net getBTermCount] > 0} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DLL)} $master] || [[$driver getMaster] isBlock]} continue
    set outputs 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            incr outputs
        }
    }
    if {$outputs > 0} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
            lappend inputs $input_net
        }
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input_net $inputs {
        lappend touched [$input_net getName]
        lappend orphans [$input_net getName]
    }
}
set removed_report [open $reports/${::eco}_removed.txt w]
foreach entry $removed {
    puts $removed_report [join $entry " "]
}
close $removed_report
puts "${::eco}: [llength $removed] start cells removed with their dead cones"

# LEGALIZATION
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
set locked {}
set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set moved_report [open $reports/${::eco}_added.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $moved_report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $moved_report

# ROUTING
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/${::eco}_congestion.rpt
detailed_route -output_drc $reports/${::eco}_route_drc.rpt -verbose 1
set report [open $reports/${::eco}_route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "${::eco}: $markers markers after detailed routing"
puts "${::eco}: [llength [lsort -unique $touched]] nets rerouted, [llength $added] cells added, [llength $removed] removed"

save_stage 6_edit
