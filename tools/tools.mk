# SYNTHESIS
SYNTH := gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR := laypnr -exit
export REPAIR_DESIGN_ARGS := -case_ports
export PNR_SETTINGS := tools/pnr_settings.tcl

# SIMULATION
SIM := poppy sim

# EQUIVALENCE
EQUIV := eqcheck --config
include $(dir $(lastword $(MAKEFILE_LIST)))equiv.mk
include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk
