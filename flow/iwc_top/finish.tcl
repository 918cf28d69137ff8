set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS_DIR)
set final $::env(FINAL_DIR)
file mkdir $final

# FILL
# Every row is filled, so that each n-well reaches a tap, with decap cells
# where they fit.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHECKS
set faults [check_wiring]
puts "finish: $faults wiring faults"
detailed_route -check_only -output_drc $reports/final_drc.rpt
set report [open $reports/final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "finish: $markers router markers"
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "finish: $antennas antenna violations"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Cells without slices, fill and taps, and the SLVT share.
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "finish: %d cells of %.0f um2 without slices, taps and fill, %d SLVT (%.1f%%)" \
    $cells $area $slvt [expr {100.0 * $slvt / $cells}]]

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN, the lockup
# latch and the slice's two chains to its scan_out port, through any buffers
# and inverters on the way. Every scan flop must be on a chain, and no chain
# may end on a synchronizer's first stage.
proc chain_stops {net} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend stops [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend stops [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend stops [list latch $inst]
        } elseif {$master eq "iwc_slice" && [string match scan_in* $pin]} {
            lappend stops [list slice $iterm]
        } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend stops {*}[chain_stops $output]
            }
        }
    }
    return $stops
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set on_chains 0
set chain_faults {}
for {set chain 0} {$chain < 9} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set latches 0
    set slice_chains 0
    set last ""
    while {1} {
        set stops [chain_stops $net]
        if {[llength $stops] != 1} {
            lappend chain_faults "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : $last}]"
            break
        }
        lassign [lindex $stops 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends at $object"
            }
            break
        } elseif {$kind eq "flop"} {
            incr flops
            set last [$object getName]
            set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "latch"} {
            incr latches
            set net [[$object findITerm Q] getNet]
        } else {
            incr slice_chains
            set bit [string range [[$object getMTerm] getName] 7 end]
            set net [[[$object getInst] findITerm "scan_out$bit"] getNet]
        }
    }
    if {[string match $::env(SYNC_FIRST_STAGE) $last]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage $last"
    }
    incr on_chains $flops
    puts "finish: chain $chain holds $flops top flops, $latches lockup latches and $slice_chains slice chains"
}
if {$on_chains != $scan_flops} {
    lappend chain_faults "[expr {$scan_flops - $on_chains}] scan flops on no chain"
}
if {[llength $chain_faults]} {
    error "finish: [join $chain_faults {; }]"
}

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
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
# The kit has one set of extraction rules, so the one SPEF serves both corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/iwc_top.spef
foreach corner {ss ff} {
    read_spef -corner $corner $final/iwc_top.spef
}

# PORT REGISTERS AND CLOCK SLEW
# The clock arrival at each register on a port path against the mean of its
# clock, and the slowest clock edge at a register, at SS.
proc port_register_spread {} {
    set inputs [get_ports -filter "direction == input" {in0_* in1_* llc_* mem_* fb_* reg_*}]
    set outputs [get_ports -filter "direction == output" {in0_* in1_* llc_* mem_* fb_* reg_*}]
    set ends [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to $outputs -startpoints_only -only_cells]]
    foreach clock {clk_core clk_reg} {
        set sum 0.0
        set count 0
        set slew 0.0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
            incr count
        }
        set mean [expr {$sum / $count}]
        set worst 0.0
        foreach cell $ends {
            if {[get_full_name $cell] eq "" || [string match u_slice_* [get_full_name $cell]]} continue
            foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
                if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} continue
                set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                }
            }
        }
        puts [format "finish: %s mean arrival %.1f ps at SS, port registers at most %+.1f ps from it, clock slew at most %.1f ps" \
            $clock $mean $worst $slew]
    }
}

# REPORTS
# Both modes at SS and FF. The shift constraints replace the functional ones
# in the same session, and the SPEF is read again after them for the loads
# that they set.
proc report_mode {mode} {
    set reports $::env(REPORTS_DIR)
    report_clock_skew -digits 1 > $reports/final_${mode}_skew.rpt
    report_clock_latency -digits 1 >> $reports/final_${mode}_skew.rpt
    report_checks -corner ss -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/final_${mode}_setup.rpt
    report_checks -corner ss -path_delay max -group_path_count 200 -format end > $reports/final_${mode}_setup_ends.rpt
    report_checks -corner ff -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_${mode}_hold.rpt
    report_checks -corner ss -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_${mode}_hold_ss.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_electrical.rpt
    puts "finish: mode $mode"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    foreach corner {ss ff} {
        foreach side {max min} {
            report_checks -corner $corner -path_delay $side -group_path_count 1 -format end
        }
    }
}

report_design_area
report_mode func
port_register_spread
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner {ss ff} {
    read_spef -corner $corner $final/iwc_top.spef
}
report_mode shift
