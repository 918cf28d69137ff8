set started [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out $::env(FLAT_BITS)
set_thread_count $::env(NUM_CORES)

# The slice is timed alone too, with its own constraints, for each port's
# slack against the budget as it stands (FLAT_LEVEL=slice).
set level flat
if {[info exists ::env(FLAT_LEVEL)]} {
    set level $::env(FLAT_LEVEL)
}

proc elapsed {} {
    expr {[clock seconds] - $::started}
}

proc fail {message} {
    puts "flat: FAIL $message"
    exit 1
}

# INPUTS
# A missing view fails the run, as does a view that does not annotate.
set slice_netlist $::env(SLICE_NETLIST)
set sdc $::env(SDC_FILE)
set inputs [list $slice_netlist $sdc $::env(SLICE_SPEF) $::env(SLICE_BUDGET)]
if {$level eq "flat"} {
    set top_netlist $::env(TOP_NETLIST)
    set top_spef $::env(TOP_SPEF)
    lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
if {![llength $::env(LIB_FILES)]} {
    fail "no timing library for corner $corner"
}

# LIBRARIES AND NETLISTS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $slice_netlist
if {$level eq "flat"} {
    read_verilog $top_netlist
    link_design -hier iwc_top
} else {
    link_design iwc_slice
}

# The hierarchical link gives each copy of the slice a module of its own
# (iwc_slice_u_slice_1 and so on).
set cells [get_cells *]
set slices {}
foreach cell $cells {
    if {[get_property $cell is_hierarchical] && [string match iwc_slice* [get_property $cell ref_name]]} {
        lappend slices [get_full_name $cell]
    }
}
set slices [lsort -dictionary $slices]
if {$level eq "flat" && ![llength $slices]} {
    fail "no instance of iwc_slice in $top_netlist"
}
set own_cells {}
foreach cell $cells {
    if {![get_property $cell is_hierarchical] && [lindex [split [get_full_name $cell] /] 0] ni $slices} {
        lappend own_cells $cell
    }
}
set cell_count [format "%d cells of the %s's own" [llength $own_cells] [expr {$level eq "flat" ? "top" : "slice"}]]
if {[llength $slices]} {
    append cell_count [format ", %d in each of %d slice instances" \
        [llength [get_cells [lindex $slices 0]/*]] [llength $slices]]
}
puts "flat: $cell_count, [elapsed] s"

# PARASITICS
# Each instance takes the slice's own SPEF unless SPEF_<instance> names
# another one.
proc unannotated {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "no annotation report"
    }
    list $whole $partial
}

proc slice_spef {instance} {
    if {[info exists ::env(SPEF_$instance)]} {
        return $::env(SPEF_$instance)
    }
    return $::env(SLICE_SPEF)
}

proc read_parasitics {} {
    lassign [unannotated] before
    if {$::level eq "slice"} {
        read_spef $::env(SLICE_SPEF)
        lassign [unannotated] after
        return [list iwc_slice [expr {$before - $after}]]
    }
    read_spef $::top_spef
    lassign [unannotated] after
    set counts [list top [expr {$before - $after}]]
    foreach instance $::slices {
        set before $after
        set spef [slice_spef $instance]
        if {![file readable $spef]} {
            fail "$spef is missing"
        }
        read_spef -path $instance $spef
        lassign [unannotated] after
        lappend counts $instance [expr {$before - $after}]
    }
    return $counts
}

set annotated [read_parasitics]

# CONSTRAINTS
# The SPEF is read again after the constraints, because the port loads that
# they set are not timed until the parasitics are reduced again.
set ::clock_tree_built 1
read_sdc $sdc
if {$level eq "flat"} {
    # The SRAM views are typical only. The slice's own constraints derate
    # them by 10%, and the top's name no SRAM, so the same derate is set here.
    set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram_256x128 */fakeregfile_128x64}]
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}
read_parasitics
puts "flat: constraints and parasitics read, [elapsed] s"

# ANNOTATION CHECK
# Only a driver without a load may stay unannotated (an unused half-adder
# output, for example).
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
lassign [unannotated] whole partial
set whole_text [string range $text 0 [string first "partially unannotated" $text]]
set loaded {}
foreach line [split $whole_text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pins [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]
    if {[llength $pins] > 1} {
        lappend loaded $name
    }
}
set annotation {}
foreach {part count} $annotated {
    lappend annotation [format "%-10s %7d drivers annotated" $part $count]
    if {$count <= 0} {
        fail "the SPEF of $part annotates no net"
    }
}
lappend annotation "unannotated drivers: $whole, of which [llength $loaded] have loads; partially annotated: $partial"
puts "flat: [join $annotation "\nflat: "]"
if {[llength $loaded] || $partial} {
    fail "[llength $loaded] unannotated nets with loads ([lrange $loaded 0 9]), $partial partially annotated"
}

# PATHS
# A path's pins run from its endpoint back to the clock source. Its data part
# ends at the launching register's clock pin, or at a port.
proc data_pins {path_end} {
    set pins {}
    foreach pin [[$path_end path] pins] {
        lappend pins $pin
        if {[get_property $pin is_register_clock]} {
            break
        }
    }
    return $pins
}

proc describe {path_end} {
    set pins [data_pins $path_end]
    list [expr {[$path_end slack] * 1e9}] [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]]
}

proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    describe [lindex $ends 0]
}

proc check_side {check} {
    expr {$check eq "setup" ? "max" : "min"}
}

# WHOLE DESIGN AND EACH LEVEL
# Paths inside one level are those from and to its own registers that never
# leave it. The worst few of each level are searched for the first such path.
set own [expr {$level eq "flat" ? "top" : "iwc_slice"}]

proc level_of {pin} {
    set head [lindex [split [get_full_name $pin] /] 0]
    expr {$head in $::slices ? $head : $::own}
}

proc worst_inside {part cells check} {
    set ends [find_timing_paths -from $cells -to $cells -path_delay [check_side $check] \
        -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set outside 0
        foreach pin [data_pins $end] {
            if {[level_of $pin] ne $part} {
                set outside 1
                break
            }
        }
        if {!$outside} {
            return [describe $end]
        }
    }
    return {}
}

set parts [list $own $own_cells]
foreach instance $slices {
    lappend parts $instance [get_cells $instance/*]
}

set summary {}
foreach check {setup hold} {
    lassign [worst -path_delay [check_side $check]] slack from to
    lappend summary [format "%-18s %-5s %8.4f ns  %s -> %s" "whole design" $check $slack $from $to]
}
foreach check {setup hold} {
    foreach {part part_cells} $parts {
        set found [worst_inside $part $part_cells $check]
        if {[llength $found]} {
            lassign $found slack from to
            lappend summary [format "%-18s %-5s %8.4f ns  %s -> %s" "inside $part" $check $slack $from $to]
        } else {
            lappend summary [format "%-18s %-5s no path" "inside $part" $check]
        }
    }
}
puts "flat: [join $summary "\nflat: "]"
puts "flat: levels timed, [elapsed] s"

# SLICE BOUNDARY
# The budget table names every data, control and scan port of the slice.
source $::env(SLICE_BUDGET)
set groups {}
foreach {pattern direction delay} $slice_budget {
    lappend groups [string trimright $pattern *] $pattern $direction
}
if {$level eq "flat"} {
    set contexts $slices
    set boundary [get_pins [lindex $slices 0]/*]
} else {
    set contexts iwc_slice
    set boundary [get_ports *]
}
set uncovered {}
foreach pin $boundary {
    set port [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] {}]
    set matched 0
    foreach {name pattern direction} $groups {
        if {[string match $pattern $port]} {
            set matched 1
        }
    }
    if {!$matched} {
        lappend uncovered $port
    }
}
set uncovered [lsort -unique $uncovered]
puts "flat: ports outside the budget, not checked: $uncovered"

# Every bit is timed apart. The table keeps the worst bit of each port, and
# the table of bits goes to FLAT_BITS.
set csv [open $out/${level}_${mode}_${corner}.csv w]
set bits [open $::env(FLAT_BITS)/${level}_${mode}_${corner}_bits.csv w]
puts $csv "mode,corner,instance,port,direction,setup_or_hold,slack_ns,startpoint,endpoint"
puts $bits "mode,corner,instance,port,bit,direction,setup_or_hold,slack_ns"
set failing {}
set untimed {}
set worst_boundary {}
foreach instance $contexts {
    foreach {name pattern direction} $groups {
        if {$level eq "flat"} {
            set pins [get_pins $instance/$pattern]
        } else {
            set pins [get_ports $pattern]
        }
        foreach check {setup hold} {
            set found {}
            foreach pin $pins {
                set bit_found [worst -through $pin -path_delay [check_side $check]]
                if {![llength $bit_found]} continue
                set bit [lindex [split [get_full_name $pin] /] end]
                puts $bits [join [list $mode $corner $instance $name $bit $direction $check \
                    [format %.4f [lindex $bit_found 0]]] ,]
                if {![llength $found] || [lindex $bit_found 0] < [lindex $found 0]} {
                    set found $bit_found
                }
            }
            if {![llength $found]} {
                dict lappend untimed "$name $check" $instance
                puts $csv [join [list $mode $corner $instance $name $direction $check "" "" ""] ,]
                continue
            }
            lassign $found slack from to
            puts $csv [join [list $mode $corner $instance $name $direction $check [format %.4f $slack] $from $to] ,]
            if {$slack < 0} {
                lappend failing [format "%s/%s %s %.4f ns" $instance $name $check $slack]
            }
            set key "$direction $check"
            if {![dict exists $worst_boundary $key] || $slack < [lindex [dict get $worst_boundary $key] 0]} {
                dict set worst_boundary $key [list $slack $instance $name $from $to]
            }
        }
    }
}
close $csv
close $bits
puts "flat: boundary timed, [elapsed] s"

# SUMMARY
set report $out/${level}_${mode}_${corner}.txt
set text [open $report w]
if {$level eq "flat"} {
    puts $text "Flat timing of iwc_top with [llength $slices] slice instances, mode $mode, corner $corner"
    puts $text ""
    puts $text "top netlist    $top_netlist"
    puts $text "top SPEF       $top_spef"
    puts $text "slice netlist  $slice_netlist"
    foreach instance $slices {
        puts $text [format "%-14s %s" "$instance SPEF" [slice_spef $instance]]
    }
} else {
    puts $text "Timing of iwc_slice alone, mode $mode, corner $corner"
    puts $text ""
    puts $text "slice netlist  $slice_netlist"
    puts $text "slice SPEF     $::env(SLICE_SPEF)"
}
puts $text "constraints    $sdc"
puts $text ""
puts $text $cell_count
puts $text [join $annotation "\n"]
puts $text ""
puts $text [join $summary "\n"]
puts $text ""
dict for {key found} $worst_boundary {
    lassign $found slack instance name from to
    puts $text [format "%-18s %-5s %8.4f ns  %s/%s  %s -> %s" "boundary [lindex $key 0]" [lindex $key 1] $slack $instance $name $from $to]
}
puts $text ""
set lines {}
dict for {key instances} $untimed {
    lappend lines [format "%s in %d of %d contexts" $key [llength $instances] [llength $contexts]]
}
puts $text "untimed in this mode: [expr {[llength $lines] ? [join $lines {, }] : {none}}]"
puts $text "ports outside the budget: [expr {[llength $uncovered] ? [join $uncovered {, }] : {none}}]"
puts $text "negative boundary slack: [expr {[llength $failing] ? [join $failing {, }] : {none}}]"
puts $text "run time [elapsed] s"
close $text
set text [open $report]
puts -nonewline [read $text]
close $text

if {[llength $failing]} {
    fail "[llength $failing] boundary checks with negative slack"
}
puts "flat: PASS"
