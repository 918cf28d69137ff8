# CLOCK
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays carry twice the margin.
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# BOUNDARY BUDGET
source [file join [file dirname [info script]] iwc_slice_budget.tcl]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
foreach {ports direction delay} $slice_budget {
    set matched [get_ports $ports]
    if {![llength $matched]} {
        error "the budget's group $ports matches no port"
    }
    set_${direction}_delay {*}$outside -max $delay $matched
    set_${direction}_delay {*}$outside -min 0 $matched
}
