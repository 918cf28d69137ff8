include $(dir $(lastword $(MAKEFILE_LIST)))asap7.mk

IWC_TOP_SYNTH := build/iwc_top_synth
IWC_TOP_RTL = $(wildcard rtl/lib/*.v rtl/slice/*.v rtl/top/*.v)
IWC_TOP_SDC := constraints/iwc_top_func.sdc

.PHONY: iwc_top-synth

# SYNTHESIS
# The slice is hardened apart, so it stays a black box here. The stations keep
# their borders, so that each outbound lane's AND-OR stays in its stations and
# one lane per port runs down the spine. Optimised across the borders, the
# lanes were rebuilt as trees in the output queues, with twice the wires at
# the spine foot.
IWC_TOP_KEEP_MODULES := iwc_station
iwc_top-synth: $(IWC_TOP_SYNTH)/iwc_top.v
$(IWC_TOP_SYNTH)/iwc_top.v: $(IWC_TOP_RTL) $(IWC_TOP_SDC) tools/synth.tcl flow/iwc_top.mk
	mkdir -p $(@D)
	DESIGN_NAME=iwc_top VERILOG_FILES="$(IWC_TOP_RTL)" SYNTH_BLACKBOXES=iwc_slice SYNTH_RESETS= \
	    SYNTH_KEEP_MODULES="$(IWC_TOP_KEEP_MODULES)" \
	    SDC_FILE=$(IWC_TOP_SDC) LIB_FILES="$(SS_LIB_FILES)" SYNTH_EFFORT=medium \
	    RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) \
	    $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# LAYOUT
IWC_TOP := build/iwc_top
IWC_SLICE_VIEWS ?= build/iwc_slice/abstract
IWC_TOP_FLOW := flow/iwc_top.mk flow/iwc_top/setup.tcl $(IWC_TOP_SDC) \
    $(IWC_SLICE_VIEWS)/iwc_slice.lef $(IWC_SLICE_VIEWS)/iwc_slice_ss.lib $(IWC_SLICE_VIEWS)/iwc_slice_ff.lib

# SETTINGS
# The floorplan's sizes are derived in the plan. The slice outline is read
# from its abstract.
IWC_TOP_ENV = \
    DESIGN_NAME=iwc_top \
    NETLIST=$(IWC_TOP_SYNTH)/iwc_top.v \
    SDC_FILE=$(IWC_TOP_SDC) \
    RESULTS_DIR=$(IWC_TOP) \
    REPORTS_DIR=$(IWC_TOP)/reports \
    BLOCK_LEF=$(IWC_SLICE_VIEWS)/iwc_slice.lef \
    BLOCK_SS_LIB=$(IWC_SLICE_VIEWS)/iwc_slice_ss.lib \
    BLOCK_FF_LIB=$(IWC_SLICE_VIEWS)/iwc_slice_ff.lib \
    CORE_MARGIN=1.08 \
    SPINE_WIDTH=120 \
    SOUTH_HEIGHT=90 \
    CHANNEL_MAX=10 \
    TAP_DISTANCE=25 \
    BUMP_PITCH=40 \
    BUMP_PAD=16 \
    FOOT_BAND=10 \
    FOOT_DENSITY=30 \
    PLACE_DENSITY=0.55 \
    MIN_ROUTING_LAYER=M2 \
    MAX_ROUTING_LAYER=M7 \
    NUM_CORES=4

iwc_top_stage = mkdir -p $(IWC_TOP)/reports $(IWC_TOP)/logs && \
    $(IWC_TOP_ENV) $(2) $(PNR) flow/iwc_top/$(1).tcl > $(IWC_TOP)/logs/$(1).log 2>&1 \
    || { tail -30 $(IWC_TOP)/logs/$(1).log; exit 1; }

.PHONY: iwc_top-floorplan iwc_top-pdn iwc_top-pins iwc_top-place iwc_top-groute
.PHONY: iwc_top-check iwc_top-check-bad iwc_top-sources iwc_top-sources-check iwc_top-image iwc_top-clean

# FLOORPLAN
iwc_top-floorplan: $(IWC_TOP)/1_floorplan.odb
$(IWC_TOP)/1_floorplan.odb $(IWC_TOP)/1_floorplan.def &: $(IWC_TOP_SYNTH)/iwc_top.v \
        flow/iwc_top/floorplan.tcl $(IWC_TOP_FLOW)
	$(call iwc_top_stage,floorplan,)

# POWER GRID
iwc_top-pdn: $(IWC_TOP)/2_pdn.odb
$(IWC_TOP)/2_pdn.odb $(IWC_TOP)/2_pdn.def &: $(IWC_TOP)/1_floorplan.odb flow/iwc_top/pdn.tcl $(IWC_TOP_FLOW)
	$(call iwc_top_stage,pdn,INPUT_DB=$<)

# PINS
iwc_top-pins: $(IWC_TOP)/3_pins.odb
$(IWC_TOP)/3_pins.odb $(IWC_TOP)/3_pins.def &: $(IWC_TOP)/2_pdn.odb flow/iwc_top/pins.tcl $(IWC_TOP_FLOW)
	$(call iwc_top_stage,pins,INPUT_DB=$<)

# PLACEMENT
iwc_top-place: $(IWC_TOP)/4_place.odb
$(IWC_TOP)/4_place.odb $(IWC_TOP)/4_place.def &: $(IWC_TOP)/3_pins.odb flow/iwc_top/place.tcl $(IWC_TOP_FLOW)
	$(call iwc_top_stage,place,INPUT_DB=$<)

# GLOBAL ROUTE
iwc_top-groute: $(IWC_TOP)/5_groute.odb
$(IWC_TOP)/5_groute.odb $(IWC_TOP)/5_groute.def &: $(IWC_TOP)/4_place.odb flow/iwc_top/groute.tcl $(IWC_TOP_FLOW)
	$(call iwc_top_stage,groute,INPUT_DB=$<)

# POWER SOURCES
# The grid's bump feed points, as a part that the sign-off configuration
# includes. The copy is kept with the flow, so that the configuration reads
# without a build, and is refreshed whenever the grid or the die changes.
IWC_TOP_SOURCES := flow/iwc_top/power_sources.toml
iwc_top-sources: $(IWC_TOP)/2_pdn.odb
	cp $(IWC_TOP)/reports/power_sources.toml $(IWC_TOP_SOURCES)

iwc_top-sources-check: $(IWC_TOP)/2_pdn.odb
	cmp $(IWC_TOP)/reports/power_sources.toml $(IWC_TOP_SOURCES) \
	    || { echo "$(IWC_TOP_SOURCES) differs from the grid's feed points"; exit 1; }

# FLOORPLAN CHECK
iwc_top-check: $(IWC_TOP)/4_place.def
	$(IWC_TOP_ENV) DEF_FILE=$< openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl

# The check must fail on a top with an east slice flipped and one fabric pin
# moved out of its place in the pin order.
iwc_top-check-bad: $(IWC_TOP)/4_place.def
	mkdir -p $(IWC_TOP)/cases
	$(IWC_TOP_ENV) DEF_FILE=$< CASE_DEF=$(IWC_TOP)/cases/misplaced.def \
	    openroad -no_init -no_splash -exit tests/cases/iwc_top_misplaced.tcl > $(IWC_TOP)/cases/misplaced.log 2>&1
	if $(IWC_TOP_ENV) DEF_FILE=$(IWC_TOP)/cases/misplaced.def \
	    openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl > $(IWC_TOP)/cases/check.log 2>&1; then \
	    cat $(IWC_TOP)/cases/check.log; echo "the check passed a misplaced top"; exit 1; fi
	grep -E "^(PASS|FAIL)" $(IWC_TOP)/cases/check.log
	grep -q "^FAIL orientation .*u_slice_3" $(IWC_TOP)/cases/check.log
	grep -q "^FAIL pin order .*mem_data\[7\]" $(IWC_TOP)/cases/check.log
	@echo "the check failed on the flipped slice and the moved pin, as it must"

# PICTURE
iwc_top-image: $(IWC_TOP)/4_place.def
	mkdir -p doc/figures
	DEF_FILE=$< BLOCK_LEF=$(IWC_SLICE_VIEWS)/iwc_slice.lef IMAGE=doc/figures/iwc_top_placed.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/iwc_top/image.tcl

iwc_top-clean:
	rm -rf $(IWC_TOP)/[0-9]_* $(IWC_TOP)/reports $(IWC_TOP)/logs $(IWC_TOP)/cases
