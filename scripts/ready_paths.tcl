set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow iwc_top setup.tcl]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}

# READY PATHS
# The worst setup path at SS or hold path at FF from each drain port ready,
# with its endpoint and the cells from the port to the register.
set out [open $::env(READY_OUT) w]
set checks [dict get {setup {setup ss max} hold {hold ff min}} $::env(READY_CHECK)]
foreach port {llc_ready mem_ready} {
    foreach {check corner side} $checks {
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $side -corner $corner \
            -group_path_count 1] 0]
        if {$path eq ""} {
            error "ready paths: no $check path from $port"
        }
        set cells 0
        foreach point [$path points] {
            set pin [$point pin]
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                incr cells
            }
        }
        set end [get_full_name [get_cells -of_objects [$path pin]]]
        puts $out [format "%s %s %s %s %d %+.1f" $port $check [string toupper $corner] $end $cells \
            [sta::time_sta_ui [$path slack]]]
    }
}

# PORT REGISTERS
# The clock arrival at SS of each named register against the mean of every
# clk_core register.
set sum 0.0
set count 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
set mean [expr {$sum / $count}]
puts $out [format "mean clk_core arrival %.1f ps at SS over %d registers" $mean $count]
foreach name $::env(READY_REGISTERS) {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    puts $out [format "arrival %s %.1f ps, %+.1f ps from the mean" $name [get_property $pin arrival_max_rise] \
        [expr {[get_property $pin arrival_max_rise] - $mean}]]
}
close $out
