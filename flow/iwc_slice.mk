include $(dir $(lastword $(MAKEFILE_LIST)))asap7.mk

IWC_SLICE := build/iwc_slice
IWC_SLICE_RTL = $(wildcard rtl/lib/*.v rtl/slice/*.v)
IWC_SLICE_BUDGET := constraints/iwc_slice_budget.tcl
IWC_SLICE_SDC := constraints/iwc_slice_func.sdc

# SETTINGS
# The outline is sized from the first synthesis for 53% utilization once
# routed.
IWC_SLICE_ENV = \
    DESIGN_NAME=iwc_slice \
    NETLIST=$(IWC_SLICE)/synth/iwc_slice.v \
    SDC_FILE=$(IWC_SLICE_SDC) \
    RESULTS_DIR=$(IWC_SLICE) \
    REPORTS_DIR=$(IWC_SLICE)/reports \
    DIE_AREA="0 0 114.966 182.790" \
    CORE_MARGIN=1.08 \
    MACRO_HALO=2.0 \
    DATA_CHANNEL=8.0 \
    PIN_LAYER=M4 \
    MIN_ROUTING_LAYER=M2 \
    MAX_ROUTING_LAYER=M6 \
    TAP_DISTANCE=25 \
    PLACE_DENSITY=0.60 \
    SCAN_CHAINS=2 \
    SYNC_FIRST_STAGE="*first_stage*"

iwc_slice_stage = mkdir -p $(IWC_SLICE)/reports $(IWC_SLICE)/logs && \
    $(IWC_SLICE_ENV) $(2) $(PNR) flow/iwc_slice/$(1).tcl > $(IWC_SLICE)/logs/$(1).log 2>&1 \
    || { tail -30 $(IWC_SLICE)/logs/$(1).log; exit 1; }

.PHONY: iwc_slice-synth iwc_slice-floorplan iwc_slice-pdn iwc_slice-scan iwc_slice-place
.PHONY: iwc_slice-check iwc_slice-check-bad iwc_slice-image iwc_slice-clean

# SYNTHESIS
iwc_slice-synth: $(IWC_SLICE)/synth/iwc_slice.v
$(IWC_SLICE)/synth/iwc_slice.v: $(IWC_SLICE_RTL) $(IWC_SLICE_SDC) $(IWC_SLICE_BUDGET) tools/synth.tcl
	mkdir -p $(@D)
	DESIGN_NAME=iwc_slice VERILOG_FILES="$(IWC_SLICE_RTL)" SYNTH_BLACKBOXES= SYNTH_RESETS=rst_core_n \
	    SDC_FILE=$(IWC_SLICE_SDC) LIB_FILES="$(SS_LIB_FILES)" SYNTH_EFFORT=medium \
	    RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) \
	    $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# FLOORPLAN
iwc_slice-floorplan: $(IWC_SLICE)/1_floorplan.odb
$(IWC_SLICE)/1_floorplan.odb $(IWC_SLICE)/1_floorplan.def &: $(IWC_SLICE)/synth/iwc_slice.v flow/iwc_slice.mk \
        flow/iwc_slice/floorplan.tcl flow/iwc_slice/setup.tcl $(IWC_SLICE_SDC) $(IWC_SLICE_BUDGET)
	$(call iwc_slice_stage,floorplan,)

# POWER GRID
iwc_slice-pdn: $(IWC_SLICE)/2_pdn.odb
$(IWC_SLICE)/2_pdn.odb $(IWC_SLICE)/2_pdn.def &: $(IWC_SLICE)/1_floorplan.odb \
        flow/iwc_slice/pdn.tcl flow/iwc_slice/setup.tcl
	$(call iwc_slice_stage,pdn,INPUT_DB=$<)

# SCAN
iwc_slice-scan: $(IWC_SLICE)/3_scan.odb
$(IWC_SLICE)/3_scan.odb $(IWC_SLICE)/3_scan.def &: $(IWC_SLICE)/2_pdn.odb \
        flow/iwc_slice/scan.tcl flow/iwc_slice/setup.tcl
	$(call iwc_slice_stage,scan,INPUT_DB=$<)

# PLACEMENT
iwc_slice-place: $(IWC_SLICE)/4_place.odb
$(IWC_SLICE)/4_place.odb $(IWC_SLICE)/4_place.def &: $(IWC_SLICE)/3_scan.odb \
        flow/iwc_slice/place.tcl flow/iwc_slice/setup.tcl $(IWC_SLICE_SDC) $(IWC_SLICE_BUDGET)
	$(call iwc_slice_stage,place,INPUT_DB=$<)

# FLOORPLAN AND SCAN CHECK
iwc_slice-check: $(IWC_SLICE)/4_place.def
	$(IWC_SLICE_ENV) DEF_FILE=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on the pins of a slice with one pin moved to the
# north edge.
iwc_slice-check-bad: $(IWC_SLICE)/4_place.def
	mkdir -p $(IWC_SLICE)/cases
	$(IWC_SLICE_ENV) DEF_FILE=$< CASE_DEF=$(IWC_SLICE)/cases/pin_north.def \
	    openroad -no_init -no_splash -exit tests/cases/iwc_slice_pin_north.tcl > $(IWC_SLICE)/cases/pin_north.log 2>&1
	if $(IWC_SLICE_ENV) DEF_FILE=$(IWC_SLICE)/cases/pin_north.def \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(IWC_SLICE)/cases/check.log 2>&1; then \
	    cat $(IWC_SLICE)/cases/check.log; echo "the check passed a slice with a pin on the north edge"; exit 1; fi
	grep -E "^(PASS|FAIL)" $(IWC_SLICE)/cases/check.log
	grep -q "^FAIL pins .*ob_data\[0\]" $(IWC_SLICE)/cases/check.log
	@echo "the check failed on the moved pin, as it must"

# PICTURE
iwc_slice-image: $(IWC_SLICE)/4_place.def
	mkdir -p doc/figures
	DEF_FILE=$< IMAGE=doc/figures/iwc_slice_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/iwc_slice/image.tcl

iwc_slice-clean:
	rm -rf $(IWC_SLICE)/[0-9]_* $(IWC_SLICE)/reports $(IWC_SLICE)/logs $(IWC_SLICE)/cases
