# Both levels are read as in scripts/flat_timing.tcl: the top's and the
# slice's final netlists, each slice instance with the slice's SPEF. The
# project's SDC is not read. The model is written with port delays, derates
# and the driving cell put aside, so here each clock is ideal at its port
# with no slew, every input has a delay of 0 on its clock without reference
# pin, every output a load of 4 fF and an output delay of 0, and there is no
# uncertainty. Each arc is measured without derate and with the SDC's global
# derates on cells and nets. Then, for a port:
#   setup arc  = period - setup slack   (data to the register, less its clock, plus setup)
#   hold arc   = - hold slack           (clock to the register, less data, plus hold)
#   clock to output = data arrival at the port, latest and earliest
# Writes one CSV row per port and arc to ARCS_OUT.
set_thread_count $::env(NUM_CORES)
set corner $::env(FLAT_CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier iwc_top

set slices {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [string match iwc_slice* [get_property $cell ref_name]]} {
        lappend slices [get_full_name $cell]
    }
}

proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach instance $::slices {
        read_spef -path $instance $::env(SLICE_SPEF)
    }
}
read_parasitics

# CONSTRAINTS OF THE MODEL
set periods {clk_core 1176 clk_reg 10000}
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_load 4 [all_outputs]
set ports {}
foreach spec $::env(ARCS_PORTS) {
    lassign [split $spec :] port clock
    set pin [get_ports $port]
    if {[get_property $pin direction] eq "input"} {
        set_input_delay 0 -clock $clock $pin
    } else {
        set_output_delay 0 -clock $clock $pin
    }
    lappend ports [list $port $clock [get_property $pin direction]]
}
read_parasitics

# The SDC's own derates on cells and nets, without which the arcs are also
# measured: the model's checks carry them, and its delays do not.
set sdc_text [read [set sdc_file [open $::env(SDC_FILE)]]]
close $sdc_file
if {![regexp -line {^set_timing_derate -early (\S+)$} $sdc_text -> early]
    || ![regexp -line {^set_timing_derate -late (\S+)$} $sdc_text -> late]} {
    error "arcs: no global derates in $::env(SDC_FILE)"
}

# The mean clock arrival at the top's registers, for the budget's reference.
set ::clock_tree_built 1
source $::env(SDC_HELPER)
set means {}
foreach clock [dict keys $periods] {
    dict set means $clock [mean_clock_arrival $clock]
}

proc worst_end {args} {
    lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0
}

proc end_pin {path_end} {
    get_full_name [lindex [[$path_end path] pins] 0]
}

set out [open $::env(ARCS_OUT) w]
puts $out "corner,derate,port,direction,clock,arc,flat_ps,endpoint,mean_clock_arrival_ps"
foreach derate [list none "$early $late"] {
    if {$derate ne "none"} {
        set_timing_derate -early $early
        set_timing_derate -late $late
    }
    set label [expr {$derate eq "none" ? "none" : "sdc"}]
    foreach item $ports {
        lassign $item port clock direction
        set period [dict get $periods $clock]
        set mean [format %.2f [dict get $means $clock]]
        set head [list $corner $label $port $direction $clock]
        if {$direction eq "input"} {
            set setup [worst_end -from [get_ports $port] -path_delay max]
            set hold [worst_end -from [get_ports $port] -path_delay min]
            foreach {arc path_end} [list setup $setup hold $hold] {
                if {$path_end eq ""} {
                    puts $out [join [concat $head [list $arc "" "" $mean]] ,]
                    continue
                }
                set slack [sta::time_sta_ui [$path_end slack]]
                set value [expr {$arc eq "setup" ? $period - $slack : -$slack}]
                puts $out [join [concat $head [list $arc [format %.2f $value] [end_pin $path_end] $mean]] ,]
            }
        } else {
            foreach {arc side} {clock_to_output_max max clock_to_output_min min} {
                set path_end [worst_end -to [get_ports $port] -path_delay $side]
                if {$path_end eq ""} {
                    puts $out [join [concat $head [list $arc "" "" $mean]] ,]
                    continue
                }
                set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
                set start ""
                foreach pin [[$path_end path] pins] {
                    if {[get_property $pin is_register_clock]} {
                        set start [get_full_name $pin]
                        break
                    }
                }
                puts $out [join [concat $head [list $arc [format %.2f $arrival] $start $mean]] ,]
            }
        }
    }
}
close $out
puts "arcs: [llength $ports] ports written to $::env(ARCS_OUT)"
