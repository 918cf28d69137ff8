# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_core]
create_clock -name clk_scan_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
source /opt/signoff/sdc.tcl

# PORTS IN SHIFT
# Every port gets half the shift period on either side, on the shift clock of
# its domain: the register port and chain 8 on clk_scan_reg, all others on
# clk_scan.
set core_side [at_mean_arrival clk_scan]
set reg_side [at_mean_arrival clk_scan_reg]
set core_inputs [get_ports -filter "direction == input" {in0_* in1_* llc_* mem_* fb_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports -filter "direction == output" {in0_* in1_* llc_* mem_* fb_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 5000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 5000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs
set_input_delay {*}$reg_side -max 5000 [get_ports -filter "direction == input" {reg_* scan_in[8]}]
set_input_delay {*}$reg_side -min 0 [get_ports -filter "direction == input" {reg_* scan_in[8]}]
set_output_delay {*}$reg_side -max 5000 [get_ports -filter "direction == output" {reg_* scan_out[8]}]
set_output_delay {*}$reg_side -min 0 [get_ports -filter "direction == output" {reg_* scan_out[8]}]

# RESETS
# Both resets are asynchronous at their pins and enter through two-flop
# synchronizers. Each is bounded by one shift period in place of a setup
# check, and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# CROSSINGS
# The two shift clocks come from the tester without a fixed phase. Paths
# between their domains are the functional crossings, which capture nothing
# while scan_en is 1, so one shift period bounds them and they have no hold
# check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_scan_reg]
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_scan_reg]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_scan_reg] -to [get_clocks clk_scan]
set_false_path -hold -from [get_clocks clk_scan_reg] -to [get_clocks clk_scan]
