# ECO 1: DRAIN STALL COUNTERS (release 1.1)
# Release 1.0's RTL, bench and scripts stay as they are. The change is a patch
# under eco/ that is applied to a copy of rtl/ and tb/ here; the copy is
# synthesized like the 1.0 top, and the ECO stage copies the changed cones
# into the 1.0 top's final database.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/*.patch)
ECO1_DESIGN := $(ECO1_SRC)/iwc_top.json
ECO1_BASE_SOURCES = $(wildcard rtl/lib/*.v rtl/slice/*.v rtl/top/*.v tb/*.sv) designs/iwc_top.json

.PHONY: eco1-sources eco1-synth

# PATCHED SOURCES
# The copy is laid anew whenever a patch or a 1.0 source changes, and the
# patch must apply cleanly, without fuzz.
eco1-sources: $(ECO1_DESIGN)
$(ECO1)/stamps/sources.md5: $(ECO1_PATCHES) $(ECO1_BASE_SOURCES) scripts/eco_design.py FORCE
	@$(content_stamp)
$(ECO1_DESIGN): $(ECO1)/stamps/sources.md5
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 -F0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py designs/iwc_top.json $(ECO1_SRC) $@

ECO1_RTL = $(wildcard rtl/lib/*.v rtl/slice/*.v rtl/top/*.v)
ECO1_PATCHED_RTL = $(addprefix $(ECO1_SRC)/,$(ECO1_RTL))

# SYNTHESIS
# As for the 1.0 top, with the same settings, on the patched RTL.
ECO1_SYNTH := build/iwc_top_eco1_synth
eco1-synth: $(ECO1_SYNTH)/iwc_top.v
$(ECO1_PATCHED_RTL): $(ECO1_DESIGN)
$(ECO1_SYNTH)/stamps/synth.md5: $(IWC_TOP_SYNTH)/stamps/settings $(ECO1_PATCHED_RTL) $(IWC_TOP_SDC) tools/synth.tcl FORCE
	@$(content_stamp)
$(ECO1_SYNTH)/iwc_top.v: $(ECO1_SYNTH)/stamps/synth.md5
	mkdir -p $(@D)
	DESIGN_NAME=iwc_top VERILOG_FILES="$(ECO1_PATCHED_RTL)" SYNTH_BLACKBOXES=iwc_slice SYNTH_RESETS= \
	    SYNTH_KEEP_MODULES="$(IWC_TOP_KEEP_MODULES)" \
	    SDC_FILE=$(IWC_TOP_SDC) LIB_FILES="$(SS_LIB_FILES)" SYNTH_EFFORT=medium \
	    RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) \
	    $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# CONES
# The changed ends and their cones, from both syntheses. The slice's pins are
# read from its 1.0 netlist.
ECO1_CONES := $(ECO1)/cones
.PHONY: eco1-cones
eco1-cones: $(ECO1_CONES)/edits.tcl
$(ECO1)/stamps/cones.md5: $(IWC_TOP_SYNTH)/iwc_top.v $(ECO1_SYNTH)/iwc_top.v $(IWC_SLICE_VIEWS)/iwc_slice.v \
        scripts/eco_cones.py tools/eco_differences.py tools/eco_equiv.yaml FORCE
	@$(content_stamp)
$(ECO1_CONES)/edits.tcl: $(ECO1)/stamps/cones.md5
	$(call eco_cones,$(ECO1_CONES),$(IWC_TOP_SYNTH)/iwc_top.v,$(ECO1_SYNTH)/iwc_top.v,$(IWC_SLICE_VIEWS)/iwc_slice.v,$(ECO1_PATCHED_RTL))

# LAYOUT
# The stages of the ECO on the 1.0 top's final database, each saved under
# build/iwc_top_eco1. Release 1.0's final files are only read.
IWC_TOP_ECO1 := build/iwc_top_eco1
IWC_TOP_ECO1_STAMPS := $(IWC_TOP_ECO1)/stamps
IWC_TOP_ECO1_FINISHED := $(IWC_TOP_ECO1)/7_finish
IWC_TOP_ECO1_FINAL := $(IWC_TOP_ECO1)/final
ECO1_START := $(IWC_TOP_FINAL)
ECO1_ENV = $(IWC_TOP_ENV) $(IWC_TOP_BACKEND_ENV) ECO_NAME=eco1 RESULTS_DIR=$(IWC_TOP_ECO1) REPORTS_DIR=$(IWC_TOP_ECO1)/reports \
    ECO_EDITS=$(ECO1_CONES)/edits.tcl
eco1_stage = mkdir -p $(IWC_TOP_ECO1)/reports $(IWC_TOP_ECO1)/logs && \
    $(ECO1_ENV) $(2) $(PNR) $(1) > $(IWC_TOP_ECO1)/logs/$(3).log 2>&1 \
    || { tail -30 $(IWC_TOP_ECO1)/logs/$(3).log; exit 1; }

.PHONY: eco1-edit eco1-finish eco1-hold eco1-gds eco1-views eco1-final eco1-image

# EDIT
# A new port register joins a clock leaf within 10 ps of the port registers'
# mean, the other new flops the nearest leaf, at most five to a leaf.
ECO1_EDIT_ENV := ECO_CLOCK_WINDOW=10 ECO_LEAF_SINKS=5
$(IWC_TOP_ECO1_STAMPS)/edit_settings: FORCE
	@$(call settings_stamp,$(ECO1_EDIT_ENV))
eco1-edit: $(IWC_TOP_ECO1)/6_edit.odb
$(IWC_TOP_ECO1_STAMPS)/edit.md5: $(IWC_TOP_ECO1_STAMPS)/edit_settings $(IWC_TOP_STAMPS)/backend_settings \
        flow/iwc_top_eco1/edit.tcl $(ECO1_CONES)/edits.tcl $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP_ECO1)/6_edit.odb $(IWC_TOP_ECO1)/6_edit.def &: $(ECO1_START)/iwc_top.odb $(ECO1_START)/iwc_top.spef \
        $(IWC_TOP_ECO1_STAMPS)/edit.md5
	$(call eco1_stage,flow/iwc_top_eco1/edit.tcl,INPUT_DB=$(ECO1_START)/iwc_top.odb \
	    ECO_START_SPEF=$(ECO1_START)/iwc_top.spef $(ECO1_EDIT_ENV),edit)

# FILL, CHECKS AND FINISHED FILES
# The 1.0 finish stage, unchanged: fill, wiring and chain checks, extraction.
eco1-finish: $(IWC_TOP_ECO1_FINISHED)/iwc_top.odb
$(IWC_TOP_ECO1_STAMPS)/finish.md5: $(IWC_TOP_STAMPS)/backend_settings flow/iwc_top/finish.tcl $(IWC_TOP_SHIFT_SDC) \
        $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP_ECO1_FINISHED)/iwc_top.def $(IWC_TOP_ECO1_FINISHED)/iwc_top.odb $(IWC_TOP_ECO1_FINISHED)/iwc_top.v \
        $(IWC_TOP_ECO1_FINISHED)/iwc_top.spef $(IWC_TOP_ECO1_FINISHED)/iwc_top.sdc &: \
        $(IWC_TOP_ECO1)/6_edit.odb $(IWC_TOP_ECO1_STAMPS)/finish.md5
	$(call eco1_stage,flow/iwc_top/finish.tcl,INPUT_DB=$(IWC_TOP_ECO1)/6_edit.odb SHIFT_SDC_FILE=$(IWC_TOP_SHIFT_SDC) \
	    SYNC_FIRST_STAGE="$(IWC_TOP_SYNC_FIRST_STAGE)" FINAL_DIR=$(IWC_TOP_ECO1_FINISHED),finish)

# HOLD
# As in release 1.0, on sign-off's extraction of the finished layout, whose
# slack check fails on the very misses that this stage is for. Only the
# ECO's registers are taken, each raised to 10 ps of hold at FF in
# sign-off's own reckoning.
ECO1_SIGNOFF_FINISHED := build/signoff/iwc_top_eco1-finished
ECO1_PARASITICS := $(ECO1_SIGNOFF_FINISHED)/parasitics
$(ECO1_PARASITICS)/SS.spef $(ECO1_PARASITICS)/FF.spef &: $(IWC_TOP_ECO1_FINISHED)/iwc_top.def \
        $(IWC_TOP_ECO1_FINISHED)/iwc_top.odb $(ECO1_DESIGN)
	mkdir -p $(IWC_TOP_ECO1)/logs
	-$(SIGNOFF) run signoff/iwc_top_eco1.toml --only slack -j $(SIGNOFF_JOBS) -D layout=$(IWC_TOP_ECO1_FINISHED) \
	    --out $(ECO1_SIGNOFF_FINISHED) > $(IWC_TOP_ECO1)/logs/hold_parasitics.log 2>&1
	test -s $(ECO1_PARASITICS)/SS.spef && test -s $(ECO1_PARASITICS)/FF.spef \
	    || { tail -20 $(IWC_TOP_ECO1)/logs/hold_parasitics.log; exit 1; }
ECO1_HOLD_ENV = $(IWC_TOP_ECO_ENV) ECO_PARASITICS=$(ECO1_PARASITICS) ECO_SIGNOFF_HOLD_TARGET=10 \
    ECO_SCAN_EN_GROUP=16 ECO_SCAN_EN_BUFFER=BUFx4_ASAP7_75t_R
$(IWC_TOP_ECO1_STAMPS)/hold_settings: FORCE
	@$(call settings_stamp,$(ECO1_HOLD_ENV))
eco1-hold: $(IWC_TOP_ECO1_FINAL)/iwc_top.def
$(IWC_TOP_ECO1_STAMPS)/hold.md5: $(IWC_TOP_ECO1_STAMPS)/hold_settings flow/iwc_top_eco1/hold.tcl \
        $(IWC_TOP_SHIFT_SDC) $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP_ECO1_FINAL)/iwc_top.def $(IWC_TOP_ECO1_FINAL)/iwc_top.odb $(IWC_TOP_ECO1_FINAL)/iwc_top.v \
        $(IWC_TOP_ECO1_FINAL)/iwc_top.spef $(IWC_TOP_ECO1_FINAL)/iwc_top.sdc &: \
        $(IWC_TOP_ECO1_FINISHED)/iwc_top.odb $(ECO1_PARASITICS)/SS.spef $(ECO1_PARASITICS)/FF.spef \
        $(IWC_TOP_ECO1_STAMPS)/hold.md5
	$(call eco1_stage,flow/iwc_top_eco1/hold.tcl,INPUT_DB=$< SHIFT_SDC_FILE=$(IWC_TOP_SHIFT_SDC) $(ECO1_HOLD_ENV) \
	    FINAL_DIR=$(IWC_TOP_ECO1_FINAL),hold)

# GDS AND VIEWS
# The GDS merge and the views are those of release 1.0, on the ECO's files.
eco1-gds: $(IWC_TOP_ECO1_FINAL)/iwc_top.gds
$(IWC_TOP_ECO1_FINAL)/iwc_top.gds: $(IWC_TOP_ECO1_FINAL)/iwc_top.def $(IWC_SLICE_VIEWS)/iwc_slice.gds $(IWC_TOP_STAMPS)/gds.md5
	klayout -zz -r flow/iwc_top/gds.py -rd design=iwc_top -rd def_file=$< -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(IWC_SLICE_VIEWS)/iwc_slice.lef" \
	    -rd cells="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd blocks="$(IWC_SLICE_VIEWS)/iwc_slice.gds" \
	    -rd allow_empty="fake.*" > $(IWC_TOP_ECO1)/logs/gds.log 2>&1 || { tail -20 $(IWC_TOP_ECO1)/logs/gds.log; exit 1; }

eco1-views: $(IWC_TOP_ECO1_FINAL)/iwc_top.def
	$(MAKE) iwc_top-views IWC_TOP_VIEWS_IN=$(IWC_TOP_ECO1_FINAL) IWC_TOP_VIEWS_OUT=$(IWC_TOP_ECO1_FINAL) \
	    IWC_TOP_VIEWS_LOGS=$(IWC_TOP_ECO1)/logs IWC_TOP_VIEWS_STAMP=$(IWC_TOP_ECO1_STAMPS)/views.md5

# FROZEN EXCEPTIONS
# The sign-off configuration reads the committed list of removed cells and
# added flops, so a final build fails while it differs from the stage's.
ECO1_FROZEN := flow/iwc_top_eco1/frozen.toml
.PHONY: eco1-frozen eco1-frozen-check
eco1-frozen: $(IWC_TOP_ECO1)/6_edit.odb
	python3 scripts/eco_frozen.py $(IWC_TOP_ECO1)/reports/eco1_removed.txt $(ECO1_CONES)/edits.tcl $(ECO1_FROZEN)

eco1-frozen-check: $(IWC_TOP_ECO1)/6_edit.odb
	python3 scripts/eco_frozen.py $(IWC_TOP_ECO1)/reports/eco1_removed.txt $(ECO1_CONES)/edits.tcl \
	    $(IWC_TOP_ECO1)/reports/frozen.toml
	cmp $(IWC_TOP_ECO1)/reports/frozen.toml $(ECO1_FROZEN) \
	    || { echo "$(ECO1_FROZEN) differs from the ECO stage's removed cells and added flops"; exit 1; }

# Release 1.0's final files come first, then every ECO stage.
eco1-final: iwc_top-final eco1-cones
	$(MAKE) eco1-edit eco1-finish eco1-hold eco1-gds eco1-views eco1-frozen-check

# FUNCTION
# The patched RTL and bench, under the ECO's own configuration. CI runs the
# bench; the coverage and mutants go with the sign-off run.
.PHONY: eco1-bench eco1-function
eco1-bench: $(ECO1_DESIGN)
	$(SIGNOFF) run signoff/iwc_top_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/iwc_top_eco1-bench

eco1-function: $(ECO1_DESIGN)
	$(SIGNOFF) run signoff/iwc_top_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/iwc_top_eco1-function

# PROJECT CHECKS ON THE ECO
# The scan shift through every chain of the ECO'd netlist with the 1.0 slice,
# the four-state reset check and the decision latency on the patched RTL,
# flat timing of the ECO'd top with the 1.0 slices in all eight contexts, the
# targets, and the floorplan rules on the final layout.
ECO1_CHECKS := build/checks/eco1
.PHONY: eco1-checks
eco1-checks: $(IWC_TOP_ECO1_FINAL)/iwc_top.def $(ECO1_DESIGN)
	$(MAKE) --no-print-directory scan-sim-top SCAN_TOP_NETLIST=$(IWC_TOP_ECO1_FINAL)/iwc_top.v \
	    SCAN_SLICE_NETLIST=$(IWC_SLICE)/final/iwc_slice.v SCAN_TOP=$(ECO1_CHECKS)/scan
	$(MAKE) --no-print-directory xcheck latency CHECK_RTL="$(ECO1_PATCHED_RTL) $(MACRO_MODELS)" CHECKS=$(ECO1_CHECKS)
	mkdir -p $(ECO1_CHECKS)/flat_tables $(ECO1_CHECKS)/flat
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(IWC_TOP_ECO1_FINAL) FLAT_TABLES=$(ECO1_CHECKS)/flat_tables \
	    FLAT=$(ECO1_CHECKS)/flat
	$(MAKE) --no-print-directory targets-top TARGETS_TOP_DEF=$(IWC_TOP_ECO1_FINAL)/iwc_top.def \
	    TARGETS_TOP_BLOCK_LEF=$(IWC_SLICE)/final/iwc_slice.lef
	$(IWC_TOP_ENV) DEF_FILE=$(IWC_TOP_ECO1_FINAL)/iwc_top.def openroad -no_init -no_splash -exit \
	    scripts/check_top_floorplan.tcl

# PICTURE
# The south region of the ECO'd top, with the added cells highlighted. The
# highlight needs the GUI, which runs offscreen here.
.PHONY: eco1-image
eco1-image: $(IWC_TOP_ECO1_FINAL)/iwc_top.def
	mkdir -p doc/figures
	DEF_FILE=$< BLOCK_LEF=$(IWC_SLICE_VIEWS)/iwc_slice.lef IMAGE=doc/figures/iwc_top_eco1_south.png IMAGE_WIDTH=1200 \
	    ECO_NAME=eco1 IMAGE_FLOPS="u_reg_core.u_stalls_* u_queue_*.stall*" \
	    IMAGE_AREA="0 0 353.646 96" QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/iwc_top_eco1/image.tcl

# READY PATHS
# The drain port readys' worst setup paths at SS and hold paths at FF, before
# the ECO and after it, on each final layout with its own extraction, and the
# clock arrival of the port registers beside them. Both layouts are timed
# against the 1.0 top's plain SDC of each corner, whose reference registers
# the ECO does not move, so that the two read alike.
ECO1_READY_REGISTERS := u_queue_llc.stall$$_SDFF_PP0_ u_queue_mem.stall$$_SDFF_PP0_ \
    u_queue_llc.port_valid$$_SDFF_PP0_ u_queue_mem.port_valid$$_SDFF_PP0_
ECO1_READY_SDC = build/checks/handoff/sdc/iwc_top_func_$(1).sdc
eco1_ready_layout = $(if $(filter 1.0,$(1)),$(IWC_TOP_FINAL),$(IWC_TOP_ECO1_FINAL))
.PHONY: eco1-ready-paths
eco1-ready-paths: $(IWC_TOP_ECO1_FINAL)/iwc_top.def
	$(MAKE) --no-print-directory handoff-sdc
	mkdir -p $(ECO1_CHECKS)
	$(foreach release,1.0 1.1,$(foreach check,setup hold,$(IWC_TOP_ENV) \
	    INPUT_DB=$(call eco1_ready_layout,$(release))/iwc_top.odb SPEF=$(call eco1_ready_layout,$(release))/iwc_top.spef \
	    SDC_FILE=$(call ECO1_READY_SDC,$(if $(filter setup,$(check)),SS,FF)) READY_CHECK=$(check) \
	    READY_OUT=$(ECO1_CHECKS)/ready_$(check)_$(release).txt READY_REGISTERS='$(ECO1_READY_REGISTERS)' \
	    $(PNR) scripts/ready_paths.tcl > $(ECO1_CHECKS)/ready_$(check)_$(release).log 2>&1 \
	    || { tail -20 $(ECO1_CHECKS)/ready_$(check)_$(release).log; exit 1; };))
	$(foreach release,1.0 1.1,echo "release $(release)"; cat $(ECO1_CHECKS)/ready_setup_$(release).txt \
	    $(ECO1_CHECKS)/ready_hold_$(release).txt;)
