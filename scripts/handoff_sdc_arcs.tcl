set_thread_count $::env(NUM_CORES)

# LAYOUT AND PARASITICS
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(SET_RC_TCL)
read_spef $::env(SPEF)

# CONSTRAINTS
# The flag only matters to the project's SDC. The plain SDC propagates its
# clocks by itself.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PORT ARCS
# The worst slack through each port, of either edge at the port, setup and
# hold. A clock's own port is left out, since its slack is that of every
# register on the clock.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set out [open $::env(ARCS_OUT) w]
puts $out "port,direction,arc,edge,slack_ps"
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    foreach {arc side} {setup max hold min} {
        foreach edge {rise fall} {
            puts $out "$name,$direction,$arc,$edge,[get_property $port slack_${side}_$edge]"
        }
    }
    incr ports
}
close $out
puts "sdc arcs: $ports ports of $::env(SDC_FILE) written to $::env(ARCS_OUT)"
