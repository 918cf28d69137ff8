set_thread_count $::env(NUM_CORES)

# LAYOUT AND PARASITICS
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(SET_RC_TCL)
read_spef $::env(SPEF)

# CONSTRAINTS
# The helper picks each reference register from the clock arrivals of this
# session, which times one corner only, so each corner gets a file of its own.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PLAIN SDC
write_sdc -digits 6 $::env(SDC_OUT)
puts "plain sdc: $::env(SDC_OUT) written from $::env(SDC_FILE)"
