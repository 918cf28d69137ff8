set started [clock seconds]
set session ""

proc fail {message} {
    set prefix [expr {$::session eq "" ? "" : "$::session: "}]
    puts "worklist: FAIL $prefix$message"
    exit 1
}

proc elapsed {} {
    expr {[clock seconds] - $::started}
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set level [setting WORKLIST_LEVEL]
set mode [setting WORKLIST_MODE]
set corner [setting WORKLIST_CORNER]
set out [setting WORKLIST_OUT]
set session ${level}_${mode}_${corner}
set_thread_count [setting NUM_CORES]

# Setup is timed at SS and hold at FF.
set checks {ss {setup max} ff {hold min}}
if {![dict exists $checks $corner]} {
    fail "no check for corner $corner"
}
lassign [dict get $checks $corner] check side
if {$level ni {slice top flat}} {
    fail "unknown level $level"
}
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}

# A group that returns this many paths may have been cut short.
set cap 1000000
if {[info exists ::env(WORKLIST_CAP)]} {
    set cap $::env(WORKLIST_CAP)
}

# INPUTS
set sdc [setting SDC_FILE]
set lefs [concat [setting TECH_LEF] [setting SC_LEF] [setting MACRO_LEFS]]
set libs [setting LIB_FILES]
set inputs [concat $sdc $lefs $libs]
if {$level in {slice flat}} {
    set slice_netlist [setting SLICE_NETLIST]
    set slice_spef [setting SLICE_SPEF]
    lappend inputs $slice_netlist $slice_spef
}
if {$level in {top flat}} {
    set top_netlist [setting TOP_NETLIST]
    set top_spef [setting TOP_SPEF]
    lappend inputs $top_netlist $top_spef
}
if {$level eq "top"} {
    lappend lefs [setting SLICE_LEF]
    lappend libs [setting SLICE_LIB]
    lappend inputs [setting SLICE_LEF] [setting SLICE_LIB]
}
if {$level eq "slice"} {
    lappend inputs [file join [file dirname $sdc] iwc_slice_budget.tcl]
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# LIBRARIES AND NETLISTS
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
switch $level {
    slice {
        read_verilog $slice_netlist
        link_design iwc_slice
    }
    top {
        read_verilog $top_netlist
        link_design iwc_top
    }
    flat {
        read_verilog $slice_netlist
        read_verilog $top_netlist
        link_design -hier iwc_top
    }
}

# The top alone holds each slice as a cell of the timing view, and the flat
# design as a hierarchical instance with a module of its own.
set slices {}
if {$level ne "slice"} {
    foreach cell [get_cells *] {
        if {[string match iwc_slice* [get_property $cell ref_name]]} {
            lappend slices [get_full_name $cell]
        }
    }
    set slices [lsort -dictionary $slices]
    if {[llength $slices] != 8} {
        fail "[llength $slices] instances of iwc_slice in $top_netlist, not 8"
    }
}
puts "worklist: $level linked, [llength [get_cells -hierarchical *]] cells, [elapsed] s"

# PARASITICS
proc unannotated {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "no annotation report"
    }
    list $whole $partial
}

proc read_parasitics {} {
    lassign [unannotated] before
    set counts {}
    if {$::level in {top flat}} {
        read_spef $::top_spef
        lassign [unannotated] after
        lappend counts top [expr {$before - $after}]
        set before $after
    }
    if {$::level eq "slice"} {
        read_spef $::slice_spef
        lassign [unannotated] after
        lappend counts iwc_slice [expr {$before - $after}]
    }
    if {$::level eq "flat"} {
        foreach instance $::slices {
            read_spef -path $instance $::slice_spef
            lassign [unannotated] after
            lappend counts $instance [expr {$before - $after}]
            set before $after
        }
    }
    return $counts
}

set annotated [read_parasitics]

# CONSTRAINTS
# The port delays in the SDC count from the mean clock arrival, so the
# parasitics are read before it, and again after it for the port loads.
set ::clock_tree_built 1
read_sdc $sdc
if {$level eq "flat"} {
    # The top's constraints name no SRAM, so the slice's 10% derate on the
    # typical-only SRAM views is set here.
    set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram_256x128 */fakeregfile_128x64}]
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}
read_parasitics
puts "worklist: constraints and parasitics read, [elapsed] s"

# ANNOTATION CHECK
# A driver without a load may stay unannotated (an unused half-adder carry).
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
lassign [unannotated] whole partial
set whole_text [string range $text 0 [string first "partially unannotated" $text]]
set listed 0
set loaded {}
foreach line [split $whole_text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr listed
    if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]] > 1} {
        lappend loaded $name
    }
}
if {$listed != $whole} {
    fail "the annotation report names $listed of $whole unannotated drivers"
}
foreach {part count} $annotated {
    puts [format "worklist: %-10s %7d drivers annotated" $part $count]
    if {$count <= 0} {
        fail "the SPEF of $part annotates no net"
    }
}
puts "worklist: unannotated drivers $whole, with loads [llength $loaded], partially annotated $partial"
if {[llength $loaded] || $partial} {
    fail "[llength $loaded] unannotated nets with loads ([lrange $loaded 0 9]), $partial partially annotated"
}

# WORST PATH
# A session in which the timer finds no constrained path at all has timed
# nothing, which is not the same as a clean result.
set worst {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {![llength $worst] || $slack < $worst} {
        set worst $slack
    }
}
if {![llength $worst]} {
    fail "no constrained $check path"
}

# FAILING ENDPOINTS
set path_ends [find_timing_paths -path_delay $side -group_path_count $cap -endpoint_path_count 1 -slack_max 0]
if {[llength $path_ends] >= $cap} {
    fail "[llength $path_ends] paths found with a cap of $cap, so the list may be cut short"
}
puts "worklist: [llength $path_ends] paths at or below zero slack, [elapsed] s"

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    get_name $clock
}

proc slice_of {name} {
    set head [lindex [split $name /] 0]
    expr {[string first / $name] > 0 && $head in $::slices ? $head : ""}
}

# The data part of a path runs from its endpoint back to its startpoint.
proc data_pins {path_end start} {
    set pins {}
    foreach pin [[$path_end path] pins] {
        lappend pins $pin
        if {[get_full_name $pin] eq $start} {
            break
        }
    }
    return $pins
}

# Slice pins that the data part passes: the ports of the slice alone, the
# pins of the timing view at the top, and in the flat design the net inside
# the slice where the path crosses, which carries the port's name.
proc boundary {pins} {
    set crossed {}
    set previous ""
    foreach pin $pins {
        set name [get_full_name $pin]
        switch $::level {
            slice {
                if {[$pin is_top_level_port]} {
                    lappend crossed $name
                }
            }
            top {
                if {[slice_of $name] ne ""} {
                    lappend crossed $name
                }
            }
            flat {
                set part [slice_of $name]
                if {$previous ne "" && $part ne [lindex $previous 0]} {
                    set inside [expr {$part ne "" ? $pin : [lindex $previous 1]}]
                    lappend crossed [get_full_name [get_nets -of_objects $inside]]
                }
                set previous [list $part $pin]
            }
        }
    }
    lsort -unique $crossed
}

proc quoted {text} {
    return "\"[string map {\" \"\"} $text]\""
}

set rows {}
foreach path_end $path_ends {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack >= 0} continue
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $rows $end] && [lindex [dict get $rows $end] 0] <= $slack} continue
    dict set rows $end [list $slack $start \
        [clock_name [get_property $path_end startpoint_clock]] \
        [clock_name [get_property $path_end endpoint_clock]] \
        [boundary [data_pins $path_end $start]]]
}
puts "worklist: [dict size $rows] endpoints with negative slack, [elapsed] s"

# The timer's own sum over endpoints must equal the list's.
set tns 0.0
dict for {end row} $rows {
    set tns [expr {$tns + [lindex $row 0]}]
}
set timer_tns [expr {[sta::time_ui_sta [total_negative_slack -$side]] * 1e12}]
if {abs($timer_tns - $tns) > 0.5} {
    fail [format "the endpoints sum to %.1f ps, the timer's total negative slack is %.1f ps" $tns $timer_tns]
}

# TABLES
file mkdir $out
set csv_name $out/$session.csv
set csv [open $csv_name.part w]
puts $csv "level,mode,corner,check,slack_ps,startpoint,endpoint,start_clock,end_clock,boundary"
set ordered [lsort -real -index 1 [lmap end [dict keys $rows] {list $end [lindex [dict get $rows $end] 0]}]]
foreach item $ordered {
    set end [lindex $item 0]
    lassign [dict get $rows $end] slack start start_clock end_clock crossed
    puts $csv [join [list $level $mode $corner $check [format %.3f $slack] [quoted $start] [quoted $end] \
        $start_clock $end_clock [quoted [join $crossed " "]]] ,]
}
close $csv

set summary [open $out/$session.txt.part w]
puts $summary "level $level"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "check $check"
puts $summary "sdc $sdc"
puts $summary [format "worst_ps %.1f" $worst]
puts $summary "failing_endpoints [dict size $rows]"
puts $summary [format "tns_ps %.1f" $tns]
puts $summary "run_time_s [elapsed]"
close $summary
file rename -force $csv_name.part $csv_name
file rename -force $out/$session.txt.part $out/$session.txt

puts [format "worklist: %s %s %s %s, %d endpoints below zero, worst %.1f ps, TNS %.1f ps, %d s" \
    $level $mode $corner $check [dict size $rows] $worst $tns [elapsed]]
