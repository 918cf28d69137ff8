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
IWC_TOP_SYNTH_DONT_USE ?=
iwc_top-synth: $(IWC_TOP_SYNTH)/iwc_top.v
$(IWC_TOP_SYNTH)/stamps/settings: FORCE
	@$(call settings_stamp,$(IWC_TOP_KEEP_MODULES)$(if $(IWC_TOP_SYNTH_DONT_USE), dont_use $(IWC_TOP_SYNTH_DONT_USE)))
$(IWC_TOP_SYNTH)/stamps/synth.md5: $(IWC_TOP_SYNTH)/stamps/settings $(IWC_TOP_RTL) $(IWC_TOP_SDC) tools/synth.tcl FORCE
	@$(content_stamp)
$(IWC_TOP_SYNTH)/iwc_top.v: $(IWC_TOP_SYNTH)/stamps/synth.md5
	mkdir -p $(@D)
	DESIGN_NAME=iwc_top VERILOG_FILES="$(IWC_TOP_RTL)" SYNTH_BLACKBOXES=iwc_slice SYNTH_RESETS= \
	    SYNTH_KEEP_MODULES="$(IWC_TOP_KEEP_MODULES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(IWC_TOP_SYNTH_DONT_USE)" \
	    SDC_FILE=$(IWC_TOP_SDC) LIB_FILES="$(SS_LIB_FILES)" SYNTH_EFFORT=medium \
	    RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) \
	    $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# LAYOUT
# The slice is read as its routed views.
IWC_TOP := build/iwc_top
IWC_TOP_STAMPS := $(IWC_TOP)/stamps
IWC_SLICE_VIEWS ?= build/iwc_slice/final
IWC_TOP_FLOW := flow/iwc_top/setup.tcl $(PNR_SETTINGS) $(IWC_TOP_SDC) \
    $(IWC_SLICE_VIEWS)/iwc_slice.lef $(IWC_SLICE_VIEWS)/iwc_slice_SS.lib $(IWC_SLICE_VIEWS)/iwc_slice_FF.lib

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
    BLOCK_SS_LIB=$(IWC_SLICE_VIEWS)/iwc_slice_SS.lib \
    BLOCK_FF_LIB=$(IWC_SLICE_VIEWS)/iwc_slice_FF.lib \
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

# The settings are kept in stamps of their own, so that a stage reruns when
# its settings change and not on every edit of this file.
settings_stamp = mkdir -p $(@D) && echo '$(1)' > $@.new && \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(IWC_TOP_STAMPS)/settings: FORCE
	@$(call settings_stamp,$(IWC_TOP_ENV))

iwc_top_stage = mkdir -p $(IWC_TOP)/reports $(IWC_TOP)/logs && \
    $(IWC_TOP_ENV) $(2) $(PNR) flow/iwc_top/$(1).tcl > $(IWC_TOP)/logs/$(1).log 2>&1 \
    || { tail -30 $(IWC_TOP)/logs/$(1).log; exit 1; }

.PHONY: iwc_top-floorplan iwc_top-pdn iwc_top-pins iwc_top-scan iwc_top-place iwc_top-groute
.PHONY: iwc_top-check iwc_top-check-bad iwc_top-sources iwc_top-sources-check iwc_top-image iwc_top-clean

# FLOORPLAN
iwc_top-floorplan: $(IWC_TOP)/1_floorplan.odb
$(IWC_TOP_STAMPS)/floorplan.md5: $(IWC_TOP_STAMPS)/settings flow/iwc_top/floorplan.tcl $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP)/1_floorplan.odb $(IWC_TOP)/1_floorplan.def &: $(IWC_TOP_SYNTH)/iwc_top.v $(IWC_TOP_STAMPS)/floorplan.md5
	$(call iwc_top_stage,floorplan,)

# POWER GRID
iwc_top-pdn: $(IWC_TOP)/2_pdn.odb
$(IWC_TOP_STAMPS)/pdn.md5: flow/iwc_top/pdn.tcl $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP)/2_pdn.odb $(IWC_TOP)/2_pdn.def &: $(IWC_TOP)/1_floorplan.odb $(IWC_TOP_STAMPS)/pdn.md5
	$(call iwc_top_stage,pdn,INPUT_DB=$<)

# PINS
iwc_top-pins: $(IWC_TOP)/3_pins.odb
$(IWC_TOP_STAMPS)/pins.md5: flow/iwc_top/pins.tcl $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP)/3_pins.odb $(IWC_TOP)/3_pins.def &: $(IWC_TOP)/2_pdn.odb $(IWC_TOP_STAMPS)/pins.md5
	$(call iwc_top_stage,pins,INPUT_DB=$<)

# SCAN
# No chain may end on the first stage of a synchronizer.
IWC_TOP_SYNC_FIRST_STAGE := *first_stage*
iwc_top-scan: $(IWC_TOP)/3_scan.odb
$(IWC_TOP_STAMPS)/scan.md5: flow/iwc_top/scan.tcl $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP)/3_scan.odb $(IWC_TOP)/3_scan.def $(IWC_TOP)/3_scan_segments.txt &: $(IWC_TOP)/3_pins.odb \
        $(IWC_TOP_STAMPS)/scan.md5
	$(call iwc_top_stage,scan,INPUT_DB=$< SYNC_FIRST_STAGE="$(IWC_TOP_SYNC_FIRST_STAGE)")

# PLACEMENT
iwc_top-place: $(IWC_TOP)/4_place.odb
$(IWC_TOP_STAMPS)/place.md5: flow/iwc_top/place.tcl $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP)/4_place.odb $(IWC_TOP)/4_place.def &: $(IWC_TOP)/3_scan.odb $(IWC_TOP_STAMPS)/place.md5
	$(call iwc_top_stage,place,INPUT_DB=$<)

# GLOBAL ROUTE
iwc_top-groute: $(IWC_TOP)/5_groute.odb
$(IWC_TOP_STAMPS)/groute.md5: flow/iwc_top/groute.tcl $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP)/5_groute.odb $(IWC_TOP)/5_groute.def &: $(IWC_TOP)/4_place.odb $(IWC_TOP_STAMPS)/groute.md5
	$(call iwc_top_stage,groute,INPUT_DB=$<)

# CLOCK TREE AND ROUTING SETTINGS
# The trees are built of LVT buffers on M5 wires, as in the slice, and the
# slice branches of BUFx12f, fed from tree nets whose drivers lie within
# 400 um through a repeater every 100 um. The timing margins are taken at
# every repair, SS for setup and FF for hold, and the slew margin on global
# routes. Sign-off's timing read hold on fabric and scan inputs up to 13 ps
# below the flow's, so the hold margin is 20 ps.
IWC_TOP_FINAL := $(IWC_TOP)/final
IWC_TOP_BACKEND_ENV = \
    CTS_WIRE_LAYER=M5 \
    CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_L \
    CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
    CTS_BRANCH_BUFFER=BUFx12f_ASAP7_75t_L \
    CTS_BRANCH_REACH=400 \
    CTS_BRANCH_STEP=100 \
    CTS_BRANCH_CANDIDATES=24 \
    CTS_MAX_SKEW=25 \
    CTS_MAX_SINK_SLEW=60 \
    SETUP_MARGIN=20 \
    HOLD_MARGIN=20 \
    SLEW_MARGIN=15 \
    CLOCK_ROUTING_LAYERS=M5-M6 \
    ROUTING_ADJUSTMENT=0.25 \
    FILL_CELLS="$(foreach size,x10 x6 x4 x2 x1,DECAP$(size)_ASAP7_75t_*) FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*" \
    FINAL_DIR=$(IWC_TOP_FINAL)

$(IWC_TOP_STAMPS)/backend_settings: FORCE
	@$(call settings_stamp,$(IWC_TOP_BACKEND_ENV))

.PHONY: iwc_top-cts iwc_top-route iwc_top-finish iwc_top-eco iwc_top-gds iwc_top-final iwc_top-routed-image

# CLOCK TREE
iwc_top-cts: $(IWC_TOP)/5_cts.odb
$(IWC_TOP_STAMPS)/cts.md5: $(IWC_TOP_STAMPS)/backend_settings flow/iwc_top/cts.tcl $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP)/5_cts.odb $(IWC_TOP)/5_cts.def &: $(IWC_TOP)/4_place.odb $(IWC_TOP)/3_scan_segments.txt \
        $(IWC_TOP_STAMPS)/cts.md5
	$(call iwc_top_stage,cts,INPUT_DB=$< SCAN_SEGMENTS=$(IWC_TOP)/3_scan_segments.txt $(IWC_TOP_BACKEND_ENV))

# ROUTING
iwc_top-route: $(IWC_TOP)/6_route.odb
$(IWC_TOP_STAMPS)/route.md5: $(IWC_TOP_STAMPS)/backend_settings flow/iwc_top/route.tcl $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP)/6_route.odb $(IWC_TOP)/6_route.def &: $(IWC_TOP)/5_cts.odb $(IWC_TOP_STAMPS)/route.md5
	$(call iwc_top_stage,route,INPUT_DB=$< $(IWC_TOP_BACKEND_ENV))

# FILL, CHECKS AND FINISHED FILES
# The finished layout is kept apart from the final files, which the ECO
# writes.
IWC_TOP_SHIFT_SDC := constraints/iwc_top_shift.sdc
IWC_TOP_FINISHED := $(IWC_TOP)/7_finish
iwc_top-finish: $(IWC_TOP_FINISHED)/iwc_top.odb
$(IWC_TOP_STAMPS)/finish.md5: $(IWC_TOP_STAMPS)/backend_settings flow/iwc_top/finish.tcl $(IWC_TOP_SHIFT_SDC) \
        $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP_FINISHED)/iwc_top.def $(IWC_TOP_FINISHED)/iwc_top.odb $(IWC_TOP_FINISHED)/iwc_top.v \
        $(IWC_TOP_FINISHED)/iwc_top.spef $(IWC_TOP_FINISHED)/iwc_top.sdc &: \
        $(IWC_TOP)/6_route.odb $(IWC_TOP_STAMPS)/finish.md5
	$(call iwc_top_stage,finish,INPUT_DB=$< SHIFT_SDC_FILE=$(IWC_TOP_SHIFT_SDC) SYNC_FIRST_STAGE="$(IWC_TOP_SYNC_FIRST_STAGE)" \
	    $(IWC_TOP_BACKEND_ENV) FINAL_DIR=$(IWC_TOP_FINISHED))

# HOLD ECO
# Hold at the ends behind input ports is judged on sign-off's extraction of
# the finished layout, from its slack check with layout set to the finished
# folder. That check fails on the very misses that the ECO is for, so only
# its parasitics are required here, and the ECO stops on parasitics that do
# not annotate every driver of the layout.
IWC_TOP_ECO_SIGNOFF ?= build/signoff/iwc_top-finished
IWC_TOP_CONFIG ?= signoff/iwc_top.toml
IWC_TOP_ECO_PARASITICS := $(IWC_TOP_ECO_SIGNOFF)/parasitics
$(IWC_TOP_ECO_PARASITICS)/SS.spef $(IWC_TOP_ECO_PARASITICS)/FF.spef &: $(IWC_TOP_FINISHED)/iwc_top.def \
        $(IWC_TOP_FINISHED)/iwc_top.odb
	mkdir -p $(IWC_TOP)/logs
	-$(SIGNOFF) run $(IWC_TOP_CONFIG) --only slack -j $(SIGNOFF_JOBS) -D layout=$(IWC_TOP_FINISHED) \
	    --out $(IWC_TOP_ECO_SIGNOFF) > $(IWC_TOP)/logs/eco_parasitics.log 2>&1
	test -s $(IWC_TOP_ECO_PARASITICS)/SS.spef && test -s $(IWC_TOP_ECO_PARASITICS)/FF.spef \
	    || { tail -20 $(IWC_TOP)/logs/eco_parasitics.log; exit 1; }
IWC_TOP_ECO_EXTRA ?=
IWC_TOP_ECO_ENV = \
    ECO_PARASITICS=$(IWC_TOP_ECO_PARASITICS) \
    ECO_HOLD_TARGET=28 \
    ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
    ECO_PORT_BUFFER=BUFx2_ASAP7_75t_R$(if $(IWC_TOP_ECO_EXTRA), $(IWC_TOP_ECO_EXTRA))

$(IWC_TOP_STAMPS)/eco_settings: FORCE
	@$(call settings_stamp,$(IWC_TOP_ECO_ENV))

iwc_top-eco: $(IWC_TOP_FINAL)/iwc_top.def
$(IWC_TOP_STAMPS)/eco.md5: $(IWC_TOP_STAMPS)/backend_settings $(IWC_TOP_STAMPS)/eco_settings flow/iwc_top/eco.tcl \
        $(IWC_TOP_SHIFT_SDC) $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP_FINAL)/iwc_top.def $(IWC_TOP_FINAL)/iwc_top.odb $(IWC_TOP_FINAL)/iwc_top.v \
        $(IWC_TOP_FINAL)/iwc_top.spef $(IWC_TOP_FINAL)/iwc_top.sdc &: \
        $(IWC_TOP_FINISHED)/iwc_top.odb $(IWC_TOP_ECO_PARASITICS)/SS.spef $(IWC_TOP_ECO_PARASITICS)/FF.spef \
        $(IWC_TOP_STAMPS)/eco.md5
	$(call iwc_top_stage,eco,INPUT_DB=$< SHIFT_SDC_FILE=$(IWC_TOP_SHIFT_SDC) $(IWC_TOP_BACKEND_ENV) $(IWC_TOP_ECO_ENV))

# GDS
# The kit's cells and the routed slice's own GDS are merged in. The SRAMs
# inside the slice have no layout and stay empty cells.
iwc_top-gds: $(IWC_TOP_FINAL)/iwc_top.gds
$(IWC_TOP_STAMPS)/gds.md5: flow/iwc_top/gds.py FORCE
	@$(content_stamp)
$(IWC_TOP_FINAL)/iwc_top.gds: $(IWC_TOP_FINAL)/iwc_top.def $(IWC_SLICE_VIEWS)/iwc_slice.gds $(IWC_TOP_STAMPS)/gds.md5
	klayout -zz -r flow/iwc_top/gds.py -rd design=iwc_top -rd def_file=$< -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(IWC_SLICE_VIEWS)/iwc_slice.lef" \
	    -rd cells="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd blocks="$(IWC_SLICE_VIEWS)/iwc_slice.gds" \
	    -rd allow_empty="fake.*" > $(IWC_TOP)/logs/gds.log 2>&1 || { tail -20 $(IWC_TOP)/logs/gds.log; exit 1; }

# The sign-off configuration reads the committed feed points, so a final
# build fails while they differ from the grid's.
iwc_top-final: iwc_top-finish iwc_top-eco iwc_top-gds iwc_top-sources-check iwc_top-views

# ROUTED PICTURE
iwc_top-routed-image: $(IWC_TOP_FINAL)/iwc_top.def
	mkdir -p doc/figures
	DEF_FILE=$< BLOCK_LEF=$(IWC_SLICE_VIEWS)/iwc_slice.lef IMAGE=doc/figures/iwc_top_routed.png IMAGE_WIDTH=800 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/iwc_top/image.tcl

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
	DEF_FILE=$< BLOCK_LEF=$(IWC_SLICE_VIEWS)/iwc_slice.lef IMAGE=doc/figures/iwc_top_placed.png IMAGE_WIDTH=700 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/iwc_top/image.tcl

iwc_top-clean:
	rm -rf $(IWC_TOP)/[0-9]_* $(IWC_TOP)/reports $(IWC_TOP)/logs $(IWC_TOP)/cases

# VIEWS
# The abstract LEF and one timing view a corner from the routed, extracted
# top, each corner in a session of its own, as for the slice. The views are
# written beside the final files. IWC_TOP_VIEWS_IN and IWC_TOP_VIEWS_OUT point
# them elsewhere, such as a kept copy of the final files.
IWC_TOP_VIEWS_IN ?= $(IWC_TOP_FINAL)
IWC_TOP_VIEWS_OUT ?= $(IWC_TOP_FINAL)
IWC_TOP_VIEWS_LOGS ?= $(IWC_TOP)/logs
IWC_TOP_VIEWS_STAMP ?= $(IWC_TOP_STAMPS)/views.md5
IWC_TOP_VIEWS_FILES = $(IWC_TOP_VIEWS_OUT)/iwc_top.lef \
    $(foreach corner,SS TT FF,$(IWC_TOP_VIEWS_OUT)/iwc_top_$(corner).lib)
IWC_TOP_VIEWS_BLOCK_LIBS = $(foreach corner,SS TT FF,$(IWC_SLICE_VIEWS)/iwc_slice_$(corner).lib)
.PHONY: iwc_top-views
iwc_top-views: $(IWC_TOP_VIEWS_FILES)
$(IWC_TOP_VIEWS_STAMP): flow/iwc_top/views.tcl $(IWC_TOP_SDC) FORCE
	@$(content_stamp)
$(IWC_TOP_VIEWS_FILES) &: $(IWC_TOP_VIEWS_IN)/iwc_top.odb $(IWC_TOP_VIEWS_IN)/iwc_top.spef \
        $(IWC_TOP_VIEWS_BLOCK_LIBS) $(IWC_TOP_VIEWS_STAMP)
	mkdir -p $(IWC_TOP_VIEWS_LOGS)
	for corner in SS TT FF; do \
	    INPUT_DB=$(IWC_TOP_VIEWS_IN)/iwc_top.odb SPEF=$(IWC_TOP_VIEWS_IN)/iwc_top.spef SDC_FILE=$(IWC_TOP_SDC) \
	        CORNER=$$corner BLOCK_LIB=$(IWC_SLICE_VIEWS)/iwc_slice_$$corner.lib VIEWS_DIR=$(IWC_TOP_VIEWS_OUT) \
	        $(PNR) flow/iwc_top/views.tcl > $(IWC_TOP_VIEWS_LOGS)/views_$$corner.log 2>&1 \
	        || { tail -30 $(IWC_TOP_VIEWS_LOGS)/views_$$corner.log; exit 1; }; \
	done
