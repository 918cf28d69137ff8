set_thread_count $::env(NUM_CORES)
set corner $::env(CORNER)
set final $::env(FINAL_DIR)

# TIMING LIBRARIES
# One corner a session. With several corners loaded, the fast view took the
# slow corner's clock-to-output.
foreach lib [concat $::env(${corner}_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(SET_RC_TCL)
read_spef $::env(SPEF)

# CONSTRAINTS
# The SDC is read without its driving cell on the inputs. The timing model
# would count that cell into every arc, the clock's too, and the top drives
# the pins with its own cells. The SPEF is read again after the SDC, whose
# loads it would otherwise time wrongly.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $::env(SPEF)

# VIEWS
write_timing_model -library_name iwc_slice_$corner $final/iwc_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $final/iwc_slice.lef
}
