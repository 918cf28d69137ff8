set_thread_count $::env(NUM_CORES)

# TIMING LIBRARIES
# Setup is judged at SS and hold at FF. The slice is read as its timing view
# at each corner.
define_corners ss ff
foreach corner {ss ff} {
    set upper [string toupper $corner]
    foreach lib [concat $::env(${upper}_LIB_FILES) $::env(BLOCK_${upper}_LIB)] {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(BLOCK_LEF)] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The tool's own settings, kept with the tools.
if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
}

# The platform gives M8 and M9 no resistance, which stops power grid
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}
