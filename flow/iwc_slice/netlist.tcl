read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Tap cells have no function and no timing view, so they are left out.
set taps [list $::env(TAP_CELL)]
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/4_place.v

# COPY WITHOUT SCAN OUTPUTS
# The RTL ties the scan outputs low where the chains drive them here, so the
# copy for the equivalence check leaves these ports out.
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/4_place_noscan.v
