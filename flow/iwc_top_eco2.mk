# ECO 2: REGISTER ERROR AND DATA HELD THROUGH A CORE RESET (release 1.3)
# The core's error and read data of the register handshake leave the core
# reset and change only when a request is served. The change is a patch under
# eco/eco2/ on release 1.1's patched copy, made on the 1.1 top's final
# database with the stages of ECO 1 under the name eco2.

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_TB_PATCHES := $(filter %/tb.patch,$(ECO2_PATCHES))
ECO2_DESIGN := $(ECO2_SRC)/iwc_top.json

.PHONY: eco2-sources eco2-synth eco2-cones

# PATCHED SOURCES
# Release 1.1's copy with the patches of ECO 2, laid anew whenever either
# changes; each patch applies without fuzz. $(1) folder, $(2) patches
eco2_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(1)/ && \
    for patch in $(2); do patch -p1 -F0 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done && \
    python3 scripts/eco_design.py designs/iwc_top.json $(1) $(1)/iwc_top.json

eco2-sources: $(ECO2_DESIGN)
$(ECO2)/stamps/sources.md5: $(ECO1_DESIGN) $(ECO1_PATCHED_RTL) $(ECO2_PATCHES) scripts/eco_design.py FORCE
	@$(content_stamp)
$(ECO2_DESIGN): $(ECO2)/stamps/sources.md5
	$(call eco2_copy,$(ECO2_SRC),$(ECO2_PATCHES))

ECO2_PATCHED_RTL = $(addprefix $(ECO2_SRC)/,$(ECO1_RTL))
$(ECO2_PATCHED_RTL): $(ECO2_DESIGN)

# SYNTHESIS
# As for the 1.0 top, with the same settings, on the patched RTL.
ECO2_SYNTH := build/iwc_top_eco2_synth
eco2-synth: $(ECO2_SYNTH)/iwc_top.v
$(ECO2_SYNTH)/stamps/synth.md5: $(IWC_TOP_SYNTH)/stamps/settings $(ECO2_PATCHED_RTL) $(IWC_TOP_SDC) tools/synth.tcl FORCE
	@$(content_stamp)
$(ECO2_SYNTH)/iwc_top.v: $(ECO2_SYNTH)/stamps/synth.md5
	mkdir -p $(@D)
	DESIGN_NAME=iwc_top VERILOG_FILES="$(ECO2_PATCHED_RTL)" SYNTH_BLACKBOXES=iwc_slice SYNTH_RESETS= \
	    SYNTH_KEEP_MODULES="$(IWC_TOP_KEEP_MODULES)" \
	    SDC_FILE=$(IWC_TOP_SDC) LIB_FILES="$(SS_LIB_FILES)" SYNTH_EFFORT=medium \
	    RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) \
	    $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# CONES
# The old netlist is ECO 1's: the 1.0 synthesis with ECO 1's cones in it,
# which the proof of ECO 1 found equal to the 1.1 synthesis.
ECO2_CONES := $(ECO2)/cones
ECO2_OLD_NETLIST := $(ECO1_CONES)/equiv/in/patched.v
eco2-cones: $(ECO2_CONES)/edits.tcl
$(ECO2)/stamps/cones.md5: $(ECO1_CONES)/edits.tcl $(ECO2_SYNTH)/iwc_top.v $(IWC_SLICE_VIEWS)/iwc_slice.v \
        scripts/eco_cones.py tools/eco_differences.py tools/eco_equiv.yaml FORCE
	@mkdir -p $(@D) && md5sum $(ECO2_OLD_NETLIST) $(filter-out FORCE,$^) > $@.new && \
	    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO2_CONES)/edits.tcl: $(ECO2)/stamps/cones.md5
	$(call eco_cones,$(ECO2_CONES),$(ECO2_OLD_NETLIST),$(ECO2_SYNTH)/iwc_top.v,$(IWC_SLICE_VIEWS)/iwc_slice.v,$(ECO2_PATCHED_RTL),eco2)

# LAYOUT
# The stages of ECO 1, on the 1.1 top's final database, each saved under
# build/iwc_top_eco2. Release 1.1's final files are only read.
IWC_TOP_ECO2 := build/iwc_top_eco2
IWC_TOP_ECO2_STAMPS := $(IWC_TOP_ECO2)/stamps
IWC_TOP_ECO2_FINISHED := $(IWC_TOP_ECO2)/7_finish
IWC_TOP_ECO2_FINAL := $(IWC_TOP_ECO2)/final
ECO2_START := $(IWC_TOP_ECO1_FINAL)
ECO2_ENV = $(IWC_TOP_ENV) $(IWC_TOP_BACKEND_ENV) ECO_NAME=eco2 RESULTS_DIR=$(IWC_TOP_ECO2) \
    REPORTS_DIR=$(IWC_TOP_ECO2)/reports ECO_EDITS=$(ECO2_CONES)/edits.tcl
eco2_stage = mkdir -p $(IWC_TOP_ECO2)/reports $(IWC_TOP_ECO2)/logs && \
    $(ECO2_ENV) $(2) $(PNR) $(1) > $(IWC_TOP_ECO2)/logs/$(3).log 2>&1 \
    || { tail -30 $(IWC_TOP_ECO2)/logs/$(3).log; exit 1; }

.PHONY: eco2-edit eco2-finish eco2-hold eco2-gds eco2-views eco2-final eco2-image

# EDIT
eco2-edit: $(IWC_TOP_ECO2)/6_edit.odb
$(IWC_TOP_ECO2_STAMPS)/edit.md5: $(IWC_TOP_ECO1_STAMPS)/edit_settings $(IWC_TOP_STAMPS)/backend_settings \
        flow/iwc_top_eco1/edit.tcl $(ECO2_CONES)/edits.tcl $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP_ECO2)/6_edit.odb $(IWC_TOP_ECO2)/6_edit.def &: $(ECO2_START)/iwc_top.odb $(ECO2_START)/iwc_top.spef \
        $(IWC_TOP_ECO2_STAMPS)/edit.md5
	$(call eco2_stage,flow/iwc_top_eco1/edit.tcl,INPUT_DB=$(ECO2_START)/iwc_top.odb \
	    ECO_START_SPEF=$(ECO2_START)/iwc_top.spef $(ECO1_EDIT_ENV),edit)

# FILL, CHECKS AND FINISHED FILES
eco2-finish: $(IWC_TOP_ECO2_FINISHED)/iwc_top.odb
$(IWC_TOP_ECO2_STAMPS)/finish.md5: $(IWC_TOP_STAMPS)/backend_settings flow/iwc_top/finish.tcl $(IWC_TOP_SHIFT_SDC) \
        $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP_ECO2_FINISHED)/iwc_top.def $(IWC_TOP_ECO2_FINISHED)/iwc_top.odb $(IWC_TOP_ECO2_FINISHED)/iwc_top.v \
        $(IWC_TOP_ECO2_FINISHED)/iwc_top.spef $(IWC_TOP_ECO2_FINISHED)/iwc_top.sdc &: \
        $(IWC_TOP_ECO2)/6_edit.odb $(IWC_TOP_ECO2_STAMPS)/finish.md5
	$(call eco2_stage,flow/iwc_top/finish.tcl,INPUT_DB=$(IWC_TOP_ECO2)/6_edit.odb SHIFT_SDC_FILE=$(IWC_TOP_SHIFT_SDC) \
	    SYNC_FIRST_STAGE="$(IWC_TOP_SYNC_FIRST_STAGE)" FINAL_DIR=$(IWC_TOP_ECO2_FINISHED),finish)

# HOLD
# As in ECO 1: the ECO's own ends raised to 10 ps of hold at FF in
# sign-off's reckoning of the finished layout.
ECO2_SIGNOFF_FINISHED := build/signoff/iwc_top_eco2-finished
ECO2_PARASITICS := $(ECO2_SIGNOFF_FINISHED)/parasitics
$(ECO2_PARASITICS)/SS.spef $(ECO2_PARASITICS)/FF.spef &: $(IWC_TOP_ECO2_FINISHED)/iwc_top.def \
        $(IWC_TOP_ECO2_FINISHED)/iwc_top.odb $(ECO2_DESIGN)
	mkdir -p $(IWC_TOP_ECO2)/logs
	-$(SIGNOFF) run signoff/iwc_top_eco2.toml --only slack -j $(SIGNOFF_JOBS) -D layout=$(IWC_TOP_ECO2_FINISHED) \
	    --out $(ECO2_SIGNOFF_FINISHED) > $(IWC_TOP_ECO2)/logs/hold_parasitics.log 2>&1
	test -s $(ECO2_PARASITICS)/SS.spef && test -s $(ECO2_PARASITICS)/FF.spef \
	    || { tail -20 $(IWC_TOP_ECO2)/logs/hold_parasitics.log; exit 1; }
ECO2_HOLD_ENV = $(IWC_TOP_ECO_ENV) ECO_PARASITICS=$(ECO2_PARASITICS) ECO_SIGNOFF_HOLD_TARGET=10 \
    ECO_SCAN_EN_GROUP=16 ECO_SCAN_EN_BUFFER=BUFx4_ASAP7_75t_R
$(IWC_TOP_ECO2_STAMPS)/hold_settings: FORCE
	@$(call settings_stamp,$(ECO2_HOLD_ENV))
eco2-hold: $(IWC_TOP_ECO2_FINAL)/iwc_top.def
$(IWC_TOP_ECO2_STAMPS)/hold.md5: $(IWC_TOP_ECO2_STAMPS)/hold_settings flow/iwc_top_eco1/hold.tcl \
        $(IWC_TOP_SHIFT_SDC) $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP_ECO2_FINAL)/iwc_top.def $(IWC_TOP_ECO2_FINAL)/iwc_top.odb $(IWC_TOP_ECO2_FINAL)/iwc_top.v \
        $(IWC_TOP_ECO2_FINAL)/iwc_top.spef $(IWC_TOP_ECO2_FINAL)/iwc_top.sdc &: \
        $(IWC_TOP_ECO2_FINISHED)/iwc_top.odb $(ECO2_PARASITICS)/SS.spef $(ECO2_PARASITICS)/FF.spef \
        $(IWC_TOP_ECO2_STAMPS)/hold.md5
	$(call eco2_stage,flow/iwc_top_eco1/hold.tcl,INPUT_DB=$< SHIFT_SDC_FILE=$(IWC_TOP_SHIFT_SDC) $(ECO2_HOLD_ENV) \
	    FINAL_DIR=$(IWC_TOP_ECO2_FINAL),hold)

# GDS AND VIEWS
eco2-gds: $(IWC_TOP_ECO2_FINAL)/iwc_top.gds
$(IWC_TOP_ECO2_FINAL)/iwc_top.gds: $(IWC_TOP_ECO2_FINAL)/iwc_top.def $(IWC_SLICE_VIEWS)/iwc_slice.gds $(IWC_TOP_STAMPS)/gds.md5
	klayout -zz -r flow/iwc_top/gds.py -rd design=iwc_top -rd def_file=$< -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(IWC_SLICE_VIEWS)/iwc_slice.lef" \
	    -rd cells="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd blocks="$(IWC_SLICE_VIEWS)/iwc_slice.gds" \
	    -rd allow_empty="fake.*" > $(IWC_TOP_ECO2)/logs/gds.log 2>&1 || { tail -20 $(IWC_TOP_ECO2)/logs/gds.log; exit 1; }

eco2-views: $(IWC_TOP_ECO2_FINAL)/iwc_top.def
	$(MAKE) iwc_top-views IWC_TOP_VIEWS_IN=$(IWC_TOP_ECO2_FINAL) IWC_TOP_VIEWS_OUT=$(IWC_TOP_ECO2_FINAL) \
	    IWC_TOP_VIEWS_LOGS=$(IWC_TOP_ECO2)/logs IWC_TOP_VIEWS_STAMP=$(IWC_TOP_ECO2_STAMPS)/views.md5

# FROZEN EXCEPTIONS
ECO2_FROZEN := flow/iwc_top_eco2/frozen.toml
ECO2_FROZEN_REASON := the {removed} removed cells are the gates and buffers of the old cones of the core's \
    error and read data registers, which lost every load when those registers took their new cones; no flop is added
eco2_frozen = python3 scripts/eco_frozen.py --eco eco2 --reason "$(ECO2_FROZEN_REASON)" \
    $(IWC_TOP_ECO2)/reports/eco2_removed.txt $(ECO2_CONES)/edits.tcl $(1)
.PHONY: eco2-frozen eco2-frozen-check
eco2-frozen: $(IWC_TOP_ECO2)/6_edit.odb
	$(call eco2_frozen,$(ECO2_FROZEN))

eco2-frozen-check: $(IWC_TOP_ECO2)/6_edit.odb
	$(call eco2_frozen,$(IWC_TOP_ECO2)/reports/frozen.toml)
	cmp $(IWC_TOP_ECO2)/reports/frozen.toml $(ECO2_FROZEN) \
	    || { echo "$(ECO2_FROZEN) differs from the ECO stage's removed cells and added flops"; exit 1; }

# Release 1.1's final files come first, then every stage of ECO 2.
eco2-final: eco1-final eco2-cones
	$(MAKE) eco2-edit eco2-finish eco2-hold eco2-gds eco2-views eco2-frozen-check

# FUNCTION
# The patched RTL and bench under ECO 2's own configuration; CI runs the
# bench. The bench's resets run sweeps a core reset over the acknowledge of
# a core access, and must fail on release 1.1's RTL: there the patched bench
# runs on the 1.1 RTL, and the run must fail with the sweep's messages.
ECO2_UNMENDED := $(ECO2)/unmended
ECO2_UNMENDED_OUT = $(SIGNOFF_OUT)/iwc_top_eco2-unmended
ECO2_SWEEP_MISSES := "CONTROL read ended with reg_err 0 and data 00000000" \
    "write to read-only LINES_IN ended with reg_err 0"
.PHONY: eco2-bench eco2-function eco2-bench-unmended
eco2-bench: $(ECO2_DESIGN)
	$(SIGNOFF) run signoff/iwc_top_eco2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/iwc_top_eco2-bench

eco2-function: $(ECO2_DESIGN)
	$(SIGNOFF) run signoff/iwc_top_eco2.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/iwc_top_eco2-function

eco2-bench-unmended: $(ECO2_DESIGN)
	$(call eco2_copy,$(ECO2_UNMENDED),$(ECO2_TB_PATCHES))
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); d['bench']['plusargs'] = ['+test=resets']; \
	    json.dump(d, open(sys.argv[1], 'w'), indent=2)" $(ECO2_UNMENDED)/iwc_top.json
	status=0; $(SIGNOFF) run signoff/iwc_top_eco2.toml --only bench -j $(SIGNOFF_JOBS) -D src=$(ECO2_UNMENDED) \
	    --out $(ECO2_UNMENDED_OUT) > $(ECO2)/unmended.log 2>&1 || status=$$?; \
	tail -3 $(ECO2)/unmended.log; \
	if [ $$status -ne 1 ] || ! grep -q "SIGNOFF FAIL" $(ECO2)/unmended.log; then \
	    echo "eco2-bench-unmended: the resets run did not fail on release 1.1's RTL"; exit 1; fi; \
	for miss in $(ECO2_SWEEP_MISSES); do \
	    grep -rqF "$$miss" $(ECO2_UNMENDED_OUT) || { echo "eco2-bench-unmended: no \"$$miss\" in the run"; exit 1; }; \
	done; \
	echo "eco2-bench-unmended: the resets run fails on release 1.1's RTL with the sweep's misses, as it must"

# PROJECT CHECKS ON THE ECO
# As for ECO 1: scan shift through every chain with the 1.0 slice, the
# four-state reset check and the decision latency on the patched RTL, flat
# timing in all eight contexts, the targets and the floorplan rules.
ECO2_CHECKS := build/checks/eco2
.PHONY: eco2-checks
eco2-checks: $(IWC_TOP_ECO2_FINAL)/iwc_top.def $(ECO2_DESIGN)
	$(MAKE) --no-print-directory scan-sim-top SCAN_TOP_NETLIST=$(IWC_TOP_ECO2_FINAL)/iwc_top.v \
	    SCAN_SLICE_NETLIST=$(IWC_SLICE)/final/iwc_slice.v SCAN_TOP=$(ECO2_CHECKS)/scan
	$(MAKE) --no-print-directory xcheck latency CHECK_RTL="$(ECO2_PATCHED_RTL) $(MACRO_MODELS)" CHECKS=$(ECO2_CHECKS)
	mkdir -p $(ECO2_CHECKS)/flat_tables $(ECO2_CHECKS)/flat
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(IWC_TOP_ECO2_FINAL) FLAT_TABLES=$(ECO2_CHECKS)/flat_tables \
	    FLAT=$(ECO2_CHECKS)/flat
	$(MAKE) --no-print-directory targets-top TARGETS_TOP_DEF=$(IWC_TOP_ECO2_FINAL)/iwc_top.def \
	    TARGETS_TOP_BLOCK_LEF=$(IWC_SLICE)/final/iwc_slice.lef
	$(IWC_TOP_ENV) DEF_FILE=$(IWC_TOP_ECO2_FINAL)/iwc_top.def openroad -no_init -no_splash -exit \
	    scripts/check_top_floorplan.tcl

# PICTURE
# The register block at the top's west edge, with ECO 2's cells highlighted.
eco2-image: $(IWC_TOP_ECO2_FINAL)/iwc_top.def
	mkdir -p doc/figures
	DEF_FILE=$< BLOCK_LEF=$(IWC_SLICE_VIEWS)/iwc_slice.lef IMAGE=doc/figures/iwc_top_eco2_registers.png IMAGE_WIDTH=1200 \
	    ECO_NAME=eco2 IMAGE_FLOPS="u_reg_core.core_rdata* u_reg_core.core_err*" \
	    IMAGE_AREA="0 24 72 72" QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/iwc_top_eco1/image.tcl
