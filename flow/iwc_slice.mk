include $(dir $(lastword $(MAKEFILE_LIST)))asap7.mk

IWC_SLICE := build/iwc_slice
IWC_SLICE_STAMPS := $(IWC_SLICE)/stamps
IWC_SLICE_RTL = $(sort $(wildcard rtl/lib/*.v rtl/slice/*.v))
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

.PHONY: iwc_slice-synth iwc_slice-floorplan iwc_slice-pdn iwc_slice-scan iwc_slice-place iwc_slice-netlist
.PHONY: iwc_slice-check iwc_slice-check-bad iwc_slice-equiv iwc_slice-equiv-bad iwc_slice-image iwc_slice-clean

# SYNTHESIS
iwc_slice-synth: $(IWC_SLICE)/synth/iwc_slice.v
$(IWC_SLICE_STAMPS)/synth.md5: $(IWC_SLICE_RTL) $(IWC_SLICE_SDC) $(IWC_SLICE_BUDGET) tools/synth.tcl FORCE
	@$(content_stamp)
$(IWC_SLICE)/synth/iwc_slice.v: $(IWC_SLICE_STAMPS)/synth.md5
	mkdir -p $(@D)
	DESIGN_NAME=iwc_slice VERILOG_FILES="$(IWC_SLICE_RTL)" SYNTH_BLACKBOXES= SYNTH_RESETS=rst_core_n \
	    SDC_FILE=$(IWC_SLICE_SDC) LIB_FILES="$(SS_LIB_FILES)" SYNTH_EFFORT=medium \
	    RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) \
	    $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# FLOORPLAN
iwc_slice-floorplan: $(IWC_SLICE)/1_floorplan.odb
$(IWC_SLICE_STAMPS)/floorplan.md5: flow/iwc_slice.mk flow/iwc_slice/floorplan.tcl flow/iwc_slice/setup.tcl \
        $(IWC_SLICE_SDC) $(IWC_SLICE_BUDGET) FORCE
	@$(content_stamp)
$(IWC_SLICE)/1_floorplan.odb $(IWC_SLICE)/1_floorplan.def &: $(IWC_SLICE)/synth/iwc_slice.v \
        $(IWC_SLICE_STAMPS)/floorplan.md5
	$(call iwc_slice_stage,floorplan,)

# POWER GRID
iwc_slice-pdn: $(IWC_SLICE)/2_pdn.odb
$(IWC_SLICE_STAMPS)/pdn.md5: flow/iwc_slice/pdn.tcl flow/iwc_slice/setup.tcl FORCE
	@$(content_stamp)
$(IWC_SLICE)/2_pdn.odb $(IWC_SLICE)/2_pdn.def &: $(IWC_SLICE)/1_floorplan.odb $(IWC_SLICE_STAMPS)/pdn.md5
	$(call iwc_slice_stage,pdn,INPUT_DB=$<)

# SCAN
# The chain order follows location alone, or with gate the clock gate groups
# too (flow/iwc_slice/scan.tcl).
IWC_SLICE_SCAN_ORDER ?= location
iwc_slice-scan: $(IWC_SLICE)/3_scan.odb
$(IWC_SLICE_STAMPS)/scan_settings: FORCE
	@$(call settings_stamp,SCAN_ORDER=$(IWC_SLICE_SCAN_ORDER))
$(IWC_SLICE_STAMPS)/scan.md5: flow/iwc_slice/scan.tcl flow/iwc_slice/setup.tcl $(IWC_SLICE_STAMPS)/scan_settings FORCE
	@$(content_stamp)
$(IWC_SLICE)/3_scan.odb $(IWC_SLICE)/3_scan.def &: $(IWC_SLICE)/2_pdn.odb $(IWC_SLICE_STAMPS)/scan.md5
	$(call iwc_slice_stage,scan,INPUT_DB=$< SCAN_ORDER=$(IWC_SLICE_SCAN_ORDER))

# PLACEMENT
iwc_slice-place: $(IWC_SLICE)/4_place.odb
$(IWC_SLICE_STAMPS)/place.md5: flow/iwc_slice/place.tcl flow/iwc_slice/setup.tcl \
        $(IWC_SLICE_SDC) $(IWC_SLICE_BUDGET) FORCE
	@$(content_stamp)
$(IWC_SLICE)/4_place.odb $(IWC_SLICE)/4_place.def &: $(IWC_SLICE)/3_scan.odb $(IWC_SLICE_STAMPS)/place.md5
	$(call iwc_slice_stage,place,INPUT_DB=$<)

# NETLIST
iwc_slice-netlist: $(IWC_SLICE)/4_place.v
$(IWC_SLICE_STAMPS)/netlist.md5: flow/iwc_slice/netlist.tcl FORCE
	@$(content_stamp)
$(IWC_SLICE)/4_place.v $(IWC_SLICE)/4_place_noscan.v &: $(IWC_SLICE)/4_place.odb $(IWC_SLICE_STAMPS)/netlist.md5
	$(call iwc_slice_stage,netlist,INPUT_DB=$<)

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

# EQUIVALENCE
# The placed netlist against the RTL, with the macros compared at their pins
# and scan shift held off. The RTL ties the scan outputs low, so they are left
# out of both sides.
IWC_SLICE_EQUIV := build/equiv
iwc_slice-equiv iwc_slice-equiv-bad: EQUIV_TOP := iwc_slice
iwc_slice-equiv iwc_slice-equiv-bad: EQUIV_SOURCES = $(IWC_SLICE_RTL) $(MACRO_MODELS)
iwc_slice-equiv iwc_slice-equiv-bad: EQUIV_BOXES := $(MACROS)
iwc_slice-equiv iwc_slice-equiv-bad: EQUIV_LIBS = $(SS_LIB_FILES)
iwc_slice-equiv iwc_slice-equiv-bad: EQUIV_CLOCKS := clk_core
iwc_slice-equiv iwc_slice-equiv-bad: EQUIV_HELD := scan_en=0
iwc_slice-equiv iwc_slice-equiv-bad: EQUIV_REMOVED := scan_out

iwc_slice-equiv: $(IWC_SLICE)/4_place_noscan.v
	$(call equiv_check,$(IWC_SLICE_EQUIV)/iwc_slice,$<)

# The check must find a difference in a slice whose prediction enable flop
# has its data and scan inputs swapped.
IWC_SLICE_EQUIV_CASE := $(IWC_SLICE_EQUIV)/iwc_slice-bad/case
iwc_slice-equiv-bad: $(IWC_SLICE)/4_place.odb tests/cases/iwc_slice_equiv_stitch.tcl flow/iwc_slice/netlist.tcl
	rm -rf $(IWC_SLICE_EQUIV_CASE) && mkdir -p $(IWC_SLICE_EQUIV_CASE)
	INPUT_DB=$< CASE_DB=$(IWC_SLICE_EQUIV_CASE)/4_place.odb \
	    $(PNR) tests/cases/iwc_slice_equiv_stitch.tcl > $(IWC_SLICE_EQUIV_CASE)/edit.log 2>&1 \
	    || { tail -20 $(IWC_SLICE_EQUIV_CASE)/edit.log; exit 1; }
	grep "^case:" $(IWC_SLICE_EQUIV_CASE)/edit.log
	INPUT_DB=$(IWC_SLICE_EQUIV_CASE)/4_place.odb RESULTS_DIR=$(IWC_SLICE_EQUIV_CASE) \
	    $(PNR) flow/iwc_slice/netlist.tcl > $(IWC_SLICE_EQUIV_CASE)/netlist.log 2>&1 \
	    || { tail -20 $(IWC_SLICE_EQUIV_CASE)/netlist.log; exit 1; }
	$(call equiv_check_differs,$(IWC_SLICE_EQUIV)/iwc_slice-bad/run,$(IWC_SLICE_EQUIV_CASE)/4_place_noscan.v)

# PICTURE
iwc_slice-image: $(IWC_SLICE)/4_place.def
	mkdir -p doc/figures
	DEF_FILE=$< IMAGE=doc/figures/iwc_slice_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/iwc_slice/image.tcl

iwc_slice-clean:
	rm -rf $(IWC_SLICE)/[0-9]_* $(IWC_SLICE)/reports $(IWC_SLICE)/logs $(IWC_SLICE)/cases

# ABSTRACT
# The LEF and one timing view a corner, each corner in a session of its own.
# They are written from the placed slice with ideal clocks and stand in for
# the routed slice's views until that exists.
IWC_SLICE_ABSTRACT := $(IWC_SLICE)/abstract
.PHONY: iwc_slice-abstract
iwc_slice-abstract: $(IWC_SLICE_ABSTRACT)/iwc_slice.lef
$(IWC_SLICE_STAMPS)/abstract.md5: flow/iwc_slice/abstract.tcl $(IWC_SLICE_SDC) $(IWC_SLICE_BUDGET) FORCE
	@$(content_stamp)
$(IWC_SLICE_ABSTRACT)/iwc_slice.lef $(IWC_SLICE_ABSTRACT)/iwc_slice_ss.lib $(IWC_SLICE_ABSTRACT)/iwc_slice_tt.lib \
        $(IWC_SLICE_ABSTRACT)/iwc_slice_ff.lib &: $(IWC_SLICE)/4_place.odb $(IWC_SLICE_STAMPS)/abstract.md5
	mkdir -p $(IWC_SLICE_ABSTRACT)
	for corner in ss tt ff; do \
	    $(call iwc_slice_stage,abstract,INPUT_DB=$< CORNER=$$corner ABSTRACT_DIR=$(IWC_SLICE_ABSTRACT)) \
	        && mv $(IWC_SLICE)/logs/abstract.log $(IWC_SLICE)/logs/abstract_$$corner.log || exit 1; \
	done

# CLOCK TREE AND ROUTING SETTINGS
# The tree is built of LVT buffers on M5 wires. The margins are taken at
# every repair, SS for setup and FF for hold. Fill covers every row, with
# fillers of each threshold.
IWC_SLICE_FINAL := $(IWC_SLICE)/final
IWC_SLICE_BACKEND_ENV = \
    CLOCK_PORT=clk_core \
    CTS_WIRE_LAYER=M5 \
    CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_L \
    CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
    CTS_MAX_SKEW=25 \
    CTS_MAX_SINK_SLEW=60 \
    SETUP_MARGIN=20 \
    HOLD_MARGIN=10 \
    CLOCK_ROUTING_LAYERS=M5-M6 \
    ROUTING_ADJUSTMENT=0.25 \
    FILL_CELLS="$(foreach size,x10 x6 x4 x2 x1,DECAP$(size)_ASAP7_75t_*) FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*" \
    FINAL_DIR=$(IWC_SLICE_FINAL)

.PHONY: iwc_slice-cts iwc_slice-route iwc_slice-finish iwc_slice-gds iwc_slice-views iwc_slice-final
.PHONY: iwc_slice-routed-image

# CLOCK TREE
iwc_slice-cts: $(IWC_SLICE)/5_cts.odb
$(IWC_SLICE_STAMPS)/cts.md5: flow/iwc_slice/cts.tcl flow/iwc_slice/setup.tcl $(IWC_SLICE_SDC) $(IWC_SLICE_BUDGET) FORCE
	@$(content_stamp)
$(IWC_SLICE)/5_cts.odb $(IWC_SLICE)/5_cts.def &: $(IWC_SLICE)/4_place.odb $(IWC_SLICE_STAMPS)/cts.md5
	$(call iwc_slice_stage,cts,INPUT_DB=$< $(IWC_SLICE_BACKEND_ENV))

# ROUTING
iwc_slice-route: $(IWC_SLICE)/6_route.odb
$(IWC_SLICE_STAMPS)/route.md5: flow/iwc_slice/route.tcl flow/iwc_slice/setup.tcl $(IWC_SLICE_SDC) $(IWC_SLICE_BUDGET) FORCE
	@$(content_stamp)
$(IWC_SLICE)/6_route.odb $(IWC_SLICE)/6_route.def &: $(IWC_SLICE)/5_cts.odb $(IWC_SLICE_STAMPS)/route.md5
	$(call iwc_slice_stage,route,INPUT_DB=$< $(IWC_SLICE_BACKEND_ENV))

# FILL, CHECKS AND FINAL FILES
iwc_slice-finish: $(IWC_SLICE_FINAL)/iwc_slice.def
$(IWC_SLICE_STAMPS)/finish.md5: flow/iwc_slice/finish.tcl flow/iwc_slice/setup.tcl $(IWC_SLICE_SDC) $(IWC_SLICE_BUDGET) FORCE
	@$(content_stamp)
$(IWC_SLICE_FINAL)/iwc_slice.def $(IWC_SLICE_FINAL)/iwc_slice.odb $(IWC_SLICE_FINAL)/iwc_slice.v \
        $(IWC_SLICE_FINAL)/iwc_slice.spef $(IWC_SLICE_FINAL)/iwc_slice.sdc &: \
        $(IWC_SLICE)/6_route.odb $(IWC_SLICE_STAMPS)/finish.md5
	$(call iwc_slice_stage,finish,INPUT_DB=$< $(IWC_SLICE_BACKEND_ENV))

# GDS
# The SRAMs have no layout and stay empty cells, as black boxes for sign-off.
iwc_slice-gds: $(IWC_SLICE_FINAL)/iwc_slice.gds
$(IWC_SLICE_STAMPS)/gds.md5: flow/gds.py FORCE
	@$(content_stamp)
$(IWC_SLICE_FINAL)/iwc_slice.gds: $(IWC_SLICE_FINAL)/iwc_slice.def $(IWC_SLICE_STAMPS)/gds.md5
	klayout -zz -r flow/gds.py -rd design=iwc_slice -rd def_file=$< -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd cells="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd allow_empty="fake.*" > $(IWC_SLICE)/logs/gds.log 2>&1 || { tail -20 $(IWC_SLICE)/logs/gds.log; exit 1; }

# VIEWS
# The LEF abstract and one timing view a corner from the routed slice, each
# corner in a session of its own.
IWC_SLICE_FINAL_VIEWS := $(IWC_SLICE_FINAL)/iwc_slice.lef $(foreach corner,SS TT FF,$(IWC_SLICE_FINAL)/iwc_slice_$(corner).lib)
iwc_slice-views: $(IWC_SLICE_FINAL_VIEWS)
$(IWC_SLICE_STAMPS)/views.md5: flow/iwc_slice/views.tcl $(IWC_SLICE_SDC) $(IWC_SLICE_BUDGET) FORCE
	@$(content_stamp)
$(IWC_SLICE_FINAL_VIEWS) &: $(IWC_SLICE_FINAL)/iwc_slice.odb $(IWC_SLICE_FINAL)/iwc_slice.spef $(IWC_SLICE_STAMPS)/views.md5
	for corner in SS TT FF; do \
	    $(call iwc_slice_stage,views,INPUT_DB=$< SPEF=$(IWC_SLICE_FINAL)/iwc_slice.spef CORNER=$$corner FINAL_DIR=$(IWC_SLICE_FINAL)) \
	        && mv $(IWC_SLICE)/logs/views.log $(IWC_SLICE)/logs/views_$$corner.log || exit 1; \
	done

iwc_slice-final: iwc_slice-finish iwc_slice-gds iwc_slice-views

# ROUTED PICTURE
iwc_slice-routed-image: $(IWC_SLICE_FINAL)/iwc_slice.def
	mkdir -p doc/figures
	DEF_FILE=$< IMAGE=doc/figures/iwc_slice_routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/iwc_slice/image.tcl
