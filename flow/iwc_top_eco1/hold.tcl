set ::clock_tree_built 1
source [file join [file dirname [info script]] .. iwc_top setup.tcl]
# ECO_NAME (eco1, eco2, ...) starts the names of the cells, nets and reports
# that this stage adds, and its messages.
set ::eco $::env(ECO_NAME)
set reports $::env(REPORTS_DIR)
set final $::env(FINAL_DIR)
file mkdir $final

# SIGN-OFF PARASITICS
# Sign-off's own extraction of the finished layout, so that hold is judged on
# its wires. The nets that the ECO adds have none and are timed without wire,
# which makes the added delay smaller than it will be.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[string toupper $corner].spef
}

# An extraction of another layout leaves drivers without parasitics, or with
# only part of them, and its slack would steer the ECO wrongly. Only a driver
# without a load may stay unannotated (an unread input port or an unused
# half-adder output).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "${::eco}: cannot read the annotation report"
}
set loaded {}
foreach line [split [string range $annotation 0 [string first "partially unannotated" $annotation]] "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $port]]
    } else {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]
        set loads [lrange $loads 1 end]
    }
    if {[llength $loads] > 0} {
        lappend loaded $name
    }
}
puts "${::eco}: $unannotated unannotated drivers, [llength $loaded] of them with loads, $partial partially annotated"
if {[llength $loaded] > 0 || $partial > 0} {
    error "${::eco}: the parasitics in $::env(ECO_PARASITICS) leave [llength $loaded] drivers with loads unannotated ([lrange $loaded 0 4]) and $partial in part; they are not of this layout"
}

proc report_eco {stage} {
    puts "${::eco}: $stage"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    foreach corner {ss ff} {
        report_checks -corner $corner -path_delay min -group_path_count 1 -format end
    }
}

proc hold_slack {pin} {
    set path [lindex [find_timing_paths -path_delay min -corner ff -to [get_pins $pin]] 0]
    if {$path eq ""} {
        return 1e6
    }
    return [sta::time_sta_ui [$path slack]]
}

report_eco "before"

# HOLD ENDS
# Only the registers that the ECO added or gave new cones are taken; the
# start's own ends keep the hold of release 1.0. Ends behind input ports are
# timed against a reference register that this session picks from its own
# clock arrivals when the constraints are read, and the new sinks moved that
# pick, so this session's hold there differs from sign-off's by an offset
# that is not known ahead. Each end therefore takes sign-off's own hold slack
# at FF from its extraction of the finished layout, in both modes, and is
# raised by the shortfall against ECO_SIGNOFF_HOLD_TARGET, measured as a rise
# of this session's slack. Sign-off lists its worst ends of each path group,
# and an end it does not list must lie above the last one listed, which must
# itself meet the target.
source $::env(ECO_EDITS)
set eco_registers_touched [dict create]
foreach register $eco_registers {
    dict set eco_registers_touched [string map {"[" "\\[" "]" "\\]"} [lindex $register 0]] 1
    dict set eco_registers_touched [lindex $register 0] 1
}
foreach end $eco_ends {
    dict set eco_registers_touched [lindex $end 0] 1
}
set signoff_target $::env(ECO_SIGNOFF_HOLD_TARGET)
set shortfall [dict create]
foreach mode {func shift} {
    set report_file [file join [file dirname $::env(ECO_PARASITICS)] timing $mode FF hold.rpt]
    set report [open $report_file]
    set text [read $report]
    close $report
    set endpoint ""
    set listed 0
    set last {}
    foreach line [split $text "\n"] {
        if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} continue
        if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
            if {$endpoint eq ""} {
                error "${::eco}: a slack without its endpoint in $report_file"
            }
            set slack_ps [expr {$value * 1000.0}]
            lappend last $slack_ps
            incr listed
            if {[dict exists $eco_registers_touched $endpoint] && $slack_ps < $signoff_target} {
                set need [expr {$signoff_target - $slack_ps}]
                if {![dict exists $shortfall $endpoint] || [dict get $shortfall $endpoint] < $need} {
                    dict set shortfall $endpoint $need
                }
            }
            set endpoint ""
        }
    }
    if {$listed == 0} {
        error "${::eco}: no hold path read from $report_file"
    }
    # Each path group is listed from its worst end up, so the last end of a
    # group is where the next slack drops or the list ends.
    set group_ends {}
    for {set i 0} {$i < [llength $last]} {incr i} {
        if {$i == [llength $last] - 1 || [lindex $last [expr {$i + 1}]] < [lindex $last $i]} {
            lappend group_ends [lindex $last $i]
        }
    }
    set least_unlisted [tcl::mathfunc::min {*}$group_ends]
    if {$least_unlisted < $signoff_target} {
        error "${::eco}: sign-off's $mode hold report ends at [format %.1f $least_unlisted] ps, below the target, so ends it does not list may miss it"
    }
    puts [format "${::eco}: %s hold at FF read from sign-off, %d ends listed, worst %.1f ps" $mode $listed \
        [tcl::mathfunc::min {*}$last]]
}
set ends {}
set rise_needed [dict create]
dict for {register need} $shortfall {
    foreach pin [get_pins -quiet $register/D] {
        set name [get_full_name $pin]
        lappend ends $name
        dict set rise_needed $name $need
        puts [format "${::eco}: %s needs %.1f ps more hold at FF" $name $need]
    }
}
set ends [lsort -unique $ends]
puts "${::eco}: [llength $ends] ECO ends under [format %.1f $signoff_target] ps of hold in sign-off's reckoning"
if {[llength $ends]} {
    report_checks -corner ff -path_delay min -to [get_pins $ends] -group_path_count 20 -format full_clock_expanded \
        -digits 1 > $reports/${::eco}_hold_before.rpt
}

# INCREMENTAL ROUTING
# The fill is taken out for room, and the global router follows the edits
# from here on.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# HOLD BUFFERS
# A chain of hold buffers goes in front of each end until it reaches the
# target, at most four to an end. The tool must be given both names, or it
# crashes.
set unchanged [$block getInsts]
set added {}
set touched {}
set index 0
foreach end $ends {
    set slack [hold_slack $end]
    set chain 0
    set end_target [expr {$slack + [dict get $rise_needed $end]}]
    while {$slack < $end_target && $chain < 4} {
        set pin [get_pins $end]
        lappend touched [get_full_name [get_nets -of_objects $pin]]
        set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
            -buffer_name ${::eco}_hold_$index -net_name ${::eco}_hold_net_$index]
        if {[catch {get_full_name $buffer} name]} {
            set name [$buffer getName]
        }
        lappend added $name
        lappend touched [get_full_name [get_nets -of_objects $pin]]
        incr index
        incr chain
        set before $slack
        set slack [hold_slack $end]
        puts [format "${::eco}: %s %+.1f -> %+.1f ps" $end $before $slack]
    }
}
puts "${::eco}: [llength $added] hold buffers added"

# ECO DRIVES
# A stall flop sends its sample to its counter in the register block, about
# 190 um away, so the new port registers take the strongest flop of their
# family. The new flops' scan enables hang on the scan_en leaf of the flop
# that their chain segment follows, which 64 more pins overload, so each
# group of at most ECO_SCAN_EN_GROUP of them gets a buffer of its own from
# that net.
set eco_drive_resized {}
set scan_en_loads [dict create]
foreach register $eco_registers {
    lassign $register name master clock kind connections
    set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} $name]]
    if {$inst eq "NULL"} {
        error "${::eco}: the new flop $name is missing"
    }
    set scan_enable [[$inst findITerm SE] getNet]
    dict lappend scan_en_loads [$scan_enable getName] $name
    if {$kind ne "port"} continue
    if {![regexp {^SDFHx[0-9]+(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> library]} {
        error "${::eco}: the new flop $name is a [[$inst getMaster] getName]"
    }
    $inst swapMaster [[ord::get_db] findMaster SDFHx4$library]
    lappend eco_drive_resized [$inst getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [[$iterm getNet] getName]
        }
    }
    puts "${::eco}: $name sized to SDFHx4$library"
}
set scan_en_buffers 0
dict for {net_name names} $scan_en_loads {
    for {set first 0} {$first < [llength $names]} {incr first $::env(ECO_SCAN_EN_GROUP)} {
        set group [lrange $names $first [expr {$first + $::env(ECO_SCAN_EN_GROUP) - 1}]]
        set pins [lmap name $group {get_pins $name/SE}]
        lappend touched $net_name
        insert_buffer -buffer_cell $::env(ECO_SCAN_EN_BUFFER) -load_pins $pins \
            -buffer_name ${::eco}_scan_en_$scan_en_buffers -net_name ${::eco}_scan_en_net_$scan_en_buffers
        lappend added ${::eco}_scan_en_$scan_en_buffers
        lappend touched ${::eco}_scan_en_net_$scan_en_buffers
        incr scan_en_buffers
    }
}
puts "${::eco}: [llength $eco_drive_resized] port registers sized up, $scan_en_buffers scan enable buffers added"

# PORT BUFFERS
# Sign-off wants a buffer or an inverter between every input port and any
# other logic. Hold repair in the route stage can leave a port driving its
# hold buffer and a gate side by side, so such gates get a buffer of their
# own.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk_core clk_reg}} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set logic {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {^(BUF|INV)} $master] && $master ne "iwc_slice"} {
            lappend logic $pin
        }
    }
    if {[llength $logic] == 0} continue
    lappend touched [get_full_name $net]
    set buffer [insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins $logic \
        -buffer_name ${::eco}_port_$port_buffers -net_name ${::eco}_port_net_$port_buffers]
    lappend added ${::eco}_port_$port_buffers
    lappend touched ${::eco}_port_net_$port_buffers
    set masters [lsort -unique [lmap pin $logic {get_property [get_cells -of_objects $pin] ref_name}]]
    puts "${::eco}: [get_full_name $port] buffered ahead of [llength $logic] gates ($masters)"
    incr port_buffers
}
puts "${::eco}: $port_buffers port buffers added"

# SLEW
# scan_en is held by case analysis in both modes, and sign-off still judges
# the slews of its tree, so they are checked here with scan_en free, at SS on
# sign-off's wires. The driver of each net over the limit is sized up within
# its family to at least twice its drive.
proc drive {name} {
    if {![regexp {^(BUF|INV)x(\d+)} $name -> kind strength]} {
        return 0
    }
    return $strength
}

# A gate that the ECO copied in has its synthesized size, and no repair has
# seen its loads, so it too is sized up within its family (x1, x1p5, xp5...).
proc gate_drive {name} {
    if {![regexp {^[A-Z0-9]+x(p)?(\d+)(?:p(\d+))?_ASAP7_75t_(?:R|L|SL)$} $name -> below units tenths]} {
        return 0
    }
    if {$below ne ""} {
        return [expr {double("0.$units")}]
    }
    return [expr {$units + ($tenths eq "" ? 0.0 : double("0.$tenths"))}]
}
unset_case_analysis [get_ports scan_en]
with_output_to_variable text { report_check_types -max_slew -violators -corner ss }
set resized {}
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "${::eco}: slew on $name, whose net has no single driver"
    }
    set cell [get_cells -of_objects $driver]
    set inst [get_full_name $cell]
    if {[lsearch -exact $resized $inst] >= 0} continue
    set master [get_property $cell ref_name]
    set choice ""
    if {[regexp {^(BUF|INV)x\d+f?_ASAP7_75t_(R|L|SL)$} $master -> kind vt]} {
        foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
            set candidate [get_property $lib_cell name]
            if {[drive $candidate] >= 2 * [drive $master]
                && ($choice eq "" || [drive $candidate] < [drive $choice])} {
                set choice $candidate
            }
        }
    } elseif {[string match "${::eco}_gate_*" $inst]
              && [regexp {^([A-Z0-9]+)x[p0-9]+_ASAP7_75t_(R|L|SL)$} $master -> kind vt]} {
        foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
            set candidate [get_property $lib_cell name]
            if {[gate_drive $candidate] >= 2 * [gate_drive $master]
                && ($choice eq "" || [gate_drive $candidate] < [gate_drive $choice])} {
                set choice $candidate
            }
        }
    } else {
        error "${::eco}: slew on $name, driven by $inst ($master), which is not sized here"
    }
    if {$choice eq ""} {
        error "${::eco}: slew on $name, and $master has no size twice as strong"
    }
    foreach other [get_pins -of_objects $cell] {
        set other_net [get_nets -quiet -of_objects $other]
        if {$other_net ne ""} {
            lappend touched [get_full_name $other_net]
        }
    }
    replace_cell $cell [lindex [get_lib_cells */$choice] 0]
    lappend resized $inst
    puts "${::eco}: $inst $master -> $choice for $name"
}
set_case_analysis 0 [get_ports scan_en]
puts "${::eco}: [llength $resized] drivers sized up for slew"

# PLACEMENT
# Only the new buffers and the resized drivers may move, so that no other
# routed cell has to be rerouted.
set resized [concat $resized $eco_drive_resized]
set locked {}
foreach inst $unchanged {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/${::eco}_congestion.rpt
detailed_route -output_drc $reports/${::eco}_route_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHECKS
set faults [check_wiring]
puts "${::eco}: $faults wiring faults"
detailed_route -check_only -output_drc $reports/${::eco}_drc.rpt
set report [open $reports/${::eco}_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "${::eco}: $markers router markers"
if {$faults > 0 || $markers > 0} {
    error "${::eco}: $faults wiring faults and $markers router markers"
}

# OUTPUTS
# As in the finish stage, the database and DEF are written before
# extraction, which drops the router's patches.
write_db $final/iwc_top.odb
write_def $final/iwc_top.def
set physical {}
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $final/iwc_top.v
write_sdc $final/iwc_top.sdc

# EXTRACTION
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/iwc_top.spef
foreach corner {ss ff} {
    read_spef -corner $corner $final/iwc_top.spef
}

# REPORTS
# Both modes, on the flow's own extraction.
proc report_mode {mode ends} {
    set reports $::env(REPORTS_DIR)
    report_checks -corner ss -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/${::eco}_${mode}_setup.rpt
    report_checks -corner ff -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
        > $reports/${::eco}_${mode}_hold.rpt
    if {[llength $ends]} {
        report_checks -corner ff -path_delay min -to [get_pins $ends] -group_path_count 20 \
            -format full_clock_expanded -digits 1 > $reports/${::eco}_${mode}_hold_ends.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${::eco}_${mode}_electrical.rpt
    report_eco "mode $mode"
}

report_design_area
report_mode func $ends
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner {ss ff} {
    read_spef -corner $corner $final/iwc_top.spef
}
report_mode shift $ends

# The scan_en tree with scan_en free, on the flow's own extraction, which
# can read lower than sign-off's.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -corner ss -max_count 20 -digits 1 > $reports/${::eco}_scan_en_slew.rpt
set_case_analysis 1 [get_ports scan_en]
