# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
source /opt/signoff/sdc.tcl

# FABRIC PORTS
set core_side [at_mean_arrival clk_core]
set fabric {in0_* in1_* llc_* mem_* fb_*}
set_input_delay {*}$core_side -max 470 [get_ports -filter "direction == input" $fabric]
set_input_delay {*}$core_side -min 0 [get_ports -filter "direction == input" $fabric]
set_output_delay {*}$core_side -max 470 [get_ports -filter "direction == output" $fabric]
set_output_delay {*}$core_side -min 0 [get_ports -filter "direction == output" $fabric]

# REGISTER PORT
set reg_side [at_mean_arrival clk_reg]
set_input_delay {*}$reg_side -max 5000 [get_ports -filter "direction == input" reg_*]
set_input_delay {*}$reg_side -min 0 [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$reg_side -max 5000 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$reg_side -min 0 [get_ports -filter "direction == output" reg_*]

# SCAN PORTS
# Chains 0 to 7 run on the core clock and chain 8 on the register port clock.
# Each gets half the period of its clock on either side.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_side -max 588 $core_chains
set_input_delay {*}$core_side -min 0 $core_chains
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_side -max 588 $core_chains
set_output_delay {*}$core_side -min 0 $core_chains
set_input_delay {*}$reg_side -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_side -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_side -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_side -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core_side -max 588 [get_ports scan_en]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]

# RESETS
# Both resets are asynchronous at their pins and enter through two-flop
# synchronizers. Each is bounded by one period of its own clock in place of a
# setup check, and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# CROSSINGS
# clk_core and clk_reg are asynchronous. Every crossing between them ends on a
# two-flop synchronizer or is held stable behind a synchronized request or
# acknowledge, so one core period bounds it in place of a setup check, and it
# has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
