set_thread_count $::env(NUM_CORES)
set corner $::env(CORNER)

# TIMING LIBRARIES
# One corner a session. With several corners loaded, the fast view took the
# slow corner's clock-to-output.
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# CONSTRAINTS
# The SDC is read without its driving cell on the inputs. The timing model
# would count that cell into every arc, the clock's too, and the top drives
# the pins with its own cells.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source $::env(SET_RC_TCL)

# VIEWS
set views $::env(ABSTRACT_DIR)
estimate_parasitics -placement
write_timing_model -library_name iwc_slice_$corner $views/iwc_slice_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/iwc_slice.lef
}
