# ECO 2 ON THE 1 GHZ GRADE (release 1.4)
# The change of ECO 2 (the core's error and read data of the register
# handshake leave the core reset and change only when a request is served),
# made on the grade top's final database. The patches are ECO 2's, under
# eco/eco2/, applied to the grade's copy of the sources; the layout stages are
# those of ECO 1 under the name eco2, run on the grade's folders, constraints
# and slice views. The grade's own final files are only read.

GECO2 := build/1ghz_eco2
GECO2_SRC := $(GECO2)/src
GECO2_DESIGN := $(GECO2_SRC)/iwc_top.json
GECO2_TB_PATCHES := $(ECO2_TB_PATCHES)
GECO2_RTL = $(addprefix $(GECO2_SRC)/,$(wildcard rtl/lib/*.v rtl/slice/*.v rtl/top/*.v))

.PHONY: grade-eco2-sources grade-eco2-synth grade-eco2-cones grade-eco2-final grade-eco2-layout

# PATCHED SOURCES
# The grade's copy with the patches of ECO 2, each applied without fuzz, and
# the design description with the grade's clock and constraints.
# $(1) folder, $(2) patches
grade_eco2_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(1)/ && \
    for patch in $(2); do patch -p1 -F0 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done && \
    python3 scripts/grade_constraints.py design designs/iwc_top.json $(1) $(GRADE_PERIOD) $(GRADE_CONSTRAINTS) \
        $(1)/iwc_top.json

grade-eco2-sources: $(GECO2_DESIGN)
$(GECO2)/stamps/sources.md5: $(GRADE_TOP_DESIGN) $(ECO2_PATCHES) designs/iwc_top.json scripts/grade_constraints.py FORCE
	@$(content_stamp)
$(GECO2_DESIGN): $(GECO2)/stamps/sources.md5
	$(call grade_eco2_copy,$(GECO2_SRC),$(ECO2_PATCHES))
$(GECO2_RTL): $(GECO2_DESIGN)

# SYNTHESIS
# The grade top's synthesis rule, with its settings and constraints, on the
# patched RTL.
GECO2_SYNTH := build/iwc_top_1ghz_eco2_synth
GECO2_SYNTH_VARS = $(GRADE_TOP_VARS) IWC_TOP_SYNTH=$(GECO2_SYNTH) IWC_TOP_RTL="$(GECO2_RTL)"
grade-eco2-synth: $(GECO2_DESIGN)
	$(MAKE) --no-print-directory $(GECO2_SYNTH_VARS) iwc_top-synth

# CONES
# The old netlist is the grade top's synthesis, which its final database was
# built from; the slice's pins are read from the grade slice's netlist.
GECO2_CONES := $(GECO2)/cones
grade-eco2-cones: grade-eco2-synth
	$(MAKE) --no-print-directory $(GECO2_CONES)/edits.tcl
$(GECO2)/stamps/cones.md5: $(IWC_TOP_1GHZ_SYNTH)/iwc_top.v $(GECO2_SYNTH)/iwc_top.v \
        $(IWC_SLICE_1GHZ)/final/iwc_slice.v scripts/eco_cones.py tools/eco_differences.py tools/eco_equiv.yaml FORCE
	@$(content_stamp)
$(GECO2_CONES)/edits.tcl: $(GECO2)/stamps/cones.md5
	$(call eco_cones,$(GECO2_CONES),$(IWC_TOP_1GHZ_SYNTH)/iwc_top.v,$(GECO2_SYNTH)/iwc_top.v,$(IWC_SLICE_1GHZ)/final/iwc_slice.v,$(GECO2_RTL),eco2)

# LAYOUT
# The grade's slice and top come first, then the ECO's stages in a make of the
# grade's settings, each saved under build/iwc_top_1ghz_eco2.
IWC_TOP_GECO2 := build/iwc_top_1ghz_eco2
IWC_TOP_GECO2_STAMPS := $(IWC_TOP_GECO2)/stamps
IWC_TOP_GECO2_FINISHED := $(IWC_TOP_GECO2)/7_finish
IWC_TOP_GECO2_FINAL := $(IWC_TOP_GECO2)/final
GECO2_START := $(IWC_TOP_1GHZ)/final
GECO2_CONFIG := signoff/iwc_top_1ghz_eco2.toml

grade-eco2-final:
	$(MAKE) --no-print-directory iwc_slice_1ghz-final
	$(MAKE) --no-print-directory iwc_top_1ghz-final
	$(MAKE) --no-print-directory grade-eco2-cones
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) grade-eco2-layout

# The edit alone, whose removed cells the frozen list is written from.
.PHONY: grade-eco2-edit
grade-eco2-edit: grade-eco2-cones
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) $(IWC_TOP_GECO2)/6_edit.odb

# The stage rules stand only in the make of the grade's settings, where the
# top's settings (IWC_TOP_ENV and the rest) are the grade's.
ifeq ($(IWC_TOP),$(IWC_TOP_1GHZ))
GECO2_ENV = $(IWC_TOP_ENV) $(IWC_TOP_BACKEND_ENV) ECO_NAME=eco2 RESULTS_DIR=$(IWC_TOP_GECO2) \
    REPORTS_DIR=$(IWC_TOP_GECO2)/reports ECO_EDITS=$(GECO2_CONES)/edits.tcl
geco2_stage = mkdir -p $(IWC_TOP_GECO2)/reports $(IWC_TOP_GECO2)/logs && \
    $(GECO2_ENV) $(2) $(PNR) $(1) > $(IWC_TOP_GECO2)/logs/$(3).log 2>&1 \
    || { tail -30 $(IWC_TOP_GECO2)/logs/$(3).log; exit 1; }

grade-eco2-layout: $(IWC_TOP_GECO2_FINAL)/iwc_top.gds $(IWC_TOP_GECO2_FINAL)/iwc_top.def
	$(MAKE) --no-print-directory iwc_top-views IWC_TOP_VIEWS_IN=$(IWC_TOP_GECO2_FINAL) \
	    IWC_TOP_VIEWS_OUT=$(IWC_TOP_GECO2_FINAL) IWC_TOP_VIEWS_LOGS=$(IWC_TOP_GECO2)/logs \
	    IWC_TOP_VIEWS_STAMP=$(IWC_TOP_GECO2_STAMPS)/views.md5
	$(MAKE) --no-print-directory grade-eco2-frozen-check

# EDIT
# As in ECO 2: no flop is added, so the clock settings of ECO 1 have nothing
# to place.
$(IWC_TOP_GECO2_STAMPS)/edit.md5: $(IWC_TOP_ECO1_STAMPS)/edit_settings $(IWC_TOP_STAMPS)/backend_settings \
        flow/iwc_top_eco1/edit.tcl $(GECO2_CONES)/edits.tcl $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP_GECO2)/6_edit.odb $(IWC_TOP_GECO2)/6_edit.def &: $(GECO2_START)/iwc_top.odb $(GECO2_START)/iwc_top.spef \
        $(IWC_TOP_GECO2_STAMPS)/edit.md5
	$(call geco2_stage,flow/iwc_top_eco1/edit.tcl,INPUT_DB=$(GECO2_START)/iwc_top.odb \
	    ECO_START_SPEF=$(GECO2_START)/iwc_top.spef $(ECO1_EDIT_ENV),edit)

# FILL, CHECKS AND FINISHED FILES
$(IWC_TOP_GECO2_STAMPS)/finish.md5: $(IWC_TOP_STAMPS)/backend_settings flow/iwc_top/finish.tcl $(IWC_TOP_SHIFT_SDC) \
        $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP_GECO2_FINISHED)/iwc_top.def $(IWC_TOP_GECO2_FINISHED)/iwc_top.odb $(IWC_TOP_GECO2_FINISHED)/iwc_top.v \
        $(IWC_TOP_GECO2_FINISHED)/iwc_top.spef $(IWC_TOP_GECO2_FINISHED)/iwc_top.sdc &: \
        $(IWC_TOP_GECO2)/6_edit.odb $(IWC_TOP_GECO2_STAMPS)/finish.md5
	$(call geco2_stage,flow/iwc_top/finish.tcl,INPUT_DB=$(IWC_TOP_GECO2)/6_edit.odb \
	    SHIFT_SDC_FILE=$(IWC_TOP_SHIFT_SDC) SYNC_FIRST_STAGE="$(IWC_TOP_SYNC_FIRST_STAGE)" \
	    FINAL_DIR=$(IWC_TOP_GECO2_FINISHED),finish)

# HOLD
# As in ECO 2: the ECO's own ends raised to 10 ps of hold at FF in sign-off's
# reckoning of the finished layout. The grade's setup floor comes with the
# grade top's settings, but this stage does not read it.
GECO2_SIGNOFF_FINISHED := build/signoff/iwc_top_1ghz_eco2-finished
GECO2_PARASITICS := $(GECO2_SIGNOFF_FINISHED)/parasitics
$(GECO2_PARASITICS)/SS.spef $(GECO2_PARASITICS)/FF.spef &: $(IWC_TOP_GECO2_FINISHED)/iwc_top.def \
        $(IWC_TOP_GECO2_FINISHED)/iwc_top.odb $(GECO2_DESIGN)
	mkdir -p $(IWC_TOP_GECO2)/logs
	-$(SIGNOFF) run $(GECO2_CONFIG) --only slack -j $(SIGNOFF_JOBS) -D layout=$(IWC_TOP_GECO2_FINISHED) \
	    --out $(GECO2_SIGNOFF_FINISHED) > $(IWC_TOP_GECO2)/logs/hold_parasitics.log 2>&1
	test -s $(GECO2_PARASITICS)/SS.spef && test -s $(GECO2_PARASITICS)/FF.spef \
	    || { tail -20 $(IWC_TOP_GECO2)/logs/hold_parasitics.log; exit 1; }
GECO2_HOLD_ENV = $(IWC_TOP_ECO_ENV) ECO_PARASITICS=$(GECO2_PARASITICS) ECO_SIGNOFF_HOLD_TARGET=10 \
    ECO_SCAN_EN_GROUP=16 ECO_SCAN_EN_BUFFER=BUFx4_ASAP7_75t_R
$(IWC_TOP_GECO2_STAMPS)/hold_settings: FORCE
	@$(call settings_stamp,$(GECO2_HOLD_ENV))
$(IWC_TOP_GECO2_STAMPS)/hold.md5: $(IWC_TOP_GECO2_STAMPS)/hold_settings flow/iwc_top_eco1/hold.tcl \
        $(IWC_TOP_SHIFT_SDC) $(IWC_TOP_FLOW) FORCE
	@$(content_stamp)
$(IWC_TOP_GECO2_FINAL)/iwc_top.def $(IWC_TOP_GECO2_FINAL)/iwc_top.odb $(IWC_TOP_GECO2_FINAL)/iwc_top.v \
        $(IWC_TOP_GECO2_FINAL)/iwc_top.spef $(IWC_TOP_GECO2_FINAL)/iwc_top.sdc &: \
        $(IWC_TOP_GECO2_FINISHED)/iwc_top.odb $(GECO2_PARASITICS)/SS.spef $(GECO2_PARASITICS)/FF.spef \
        $(IWC_TOP_GECO2_STAMPS)/hold.md5
	$(call geco2_stage,flow/iwc_top_eco1/hold.tcl,INPUT_DB=$< SHIFT_SDC_FILE=$(IWC_TOP_SHIFT_SDC) $(GECO2_HOLD_ENV) \
	    FINAL_DIR=$(IWC_TOP_GECO2_FINAL),hold)

# GDS
$(IWC_TOP_GECO2_FINAL)/iwc_top.gds: $(IWC_TOP_GECO2_FINAL)/iwc_top.def $(IWC_SLICE_VIEWS)/iwc_slice.gds \
        $(IWC_TOP_STAMPS)/gds.md5
	klayout -zz -r flow/iwc_top/gds.py -rd design=iwc_top -rd def_file=$< -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(IWC_SLICE_VIEWS)/iwc_slice.lef" \
	    -rd cells="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd blocks="$(IWC_SLICE_VIEWS)/iwc_slice.gds" \
	    -rd allow_empty="fake.*" > $(IWC_TOP_GECO2)/logs/gds.log 2>&1 || { tail -20 $(IWC_TOP_GECO2)/logs/gds.log; exit 1; }
endif

# FROZEN EXCEPTIONS
GECO2_FROZEN := flow/iwc_1ghz_eco2/frozen.toml
GECO2_FROZEN_REASON := $(ECO2_FROZEN_REASON)
geco2_frozen = python3 scripts/eco_frozen.py --eco eco2 --reason "$(GECO2_FROZEN_REASON)" --check grade-eco2-frozen-check \
    $(IWC_TOP_GECO2)/reports/eco2_removed.txt $(GECO2_CONES)/edits.tcl $(1)
.PHONY: grade-eco2-frozen grade-eco2-frozen-check
grade-eco2-frozen:
	$(call geco2_frozen,$(GECO2_FROZEN))

grade-eco2-frozen-check:
	$(call geco2_frozen,$(IWC_TOP_GECO2)/reports/frozen.toml)
	cmp $(IWC_TOP_GECO2)/reports/frozen.toml $(GECO2_FROZEN) \
	    || { echo "$(GECO2_FROZEN) differs from the ECO stage's removed cells and added flops"; exit 1; }

# SIGN-OFF
$(eval $(call signoff_run,iwc_top_1ghz_eco2,$(call signoff_layout,$(IWC_TOP_GECO2_FINAL),iwc_top) $(GECO2_SYNTH)/iwc_top.v \
    $(IWC_SLICE_1GHZ)/final/iwc_slice.gds $(IWC_SLICE_1GHZ)/final/iwc_slice.lef \
    $(foreach corner,SS TT FF,$(IWC_SLICE_1GHZ)/final/iwc_slice_$(corner).lib)))

# FUNCTION
# The patched RTL and bench under the ECO's configuration, with clk_core at
# 1.000 ns. The resets run's sweep must fail on the grade's RTL: the patched
# bench runs there on release 1.2's RTL, and the run must fail with the
# sweep's messages.
GECO2_UNMENDED := $(GECO2)/unmended
GECO2_UNMENDED_OUT = $(SIGNOFF_OUT)/iwc_top_1ghz_eco2-unmended
.PHONY: grade-eco2-bench grade-eco2-function grade-eco2-bench-unmended
grade-eco2-bench: $(GECO2_DESIGN)
	$(SIGNOFF) run $(GECO2_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/iwc_top_1ghz_eco2-bench

grade-eco2-function: $(GECO2_DESIGN)
	$(SIGNOFF) run $(GECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/iwc_top_1ghz_eco2-function

grade-eco2-bench-unmended: $(GRADE_TOP_DESIGN)
	$(call grade_eco2_copy,$(GECO2_UNMENDED),$(GECO2_TB_PATCHES))
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); d['bench']['plusargs'] = ['+test=resets']; \
	    json.dump(d, open(sys.argv[1], 'w'), indent=2)" $(GECO2_UNMENDED)/iwc_top.json
	status=0; $(SIGNOFF) run $(GECO2_CONFIG) --only bench -j $(SIGNOFF_JOBS) -D src=$(GECO2_UNMENDED) \
	    --out $(GECO2_UNMENDED_OUT) > $(GECO2)/unmended.log 2>&1 || status=$$?; \
	tail -3 $(GECO2)/unmended.log; \
	if [ $$status -ne 1 ] || ! grep -q "SIGNOFF FAIL" $(GECO2)/unmended.log; then \
	    echo "grade-eco2-bench-unmended: the resets run did not fail on the grade's RTL"; exit 1; fi; \
	for miss in $(ECO2_SWEEP_MISSES); do \
	    grep -rqF "$$miss" $(GECO2_UNMENDED_OUT) || { echo "grade-eco2-bench-unmended: no \"$$miss\" in the run"; exit 1; }; \
	done; \
	grep -qE -- '\+period_ns=1(\.0+)?( |$$)' $(GECO2_UNMENDED_OUT)/bench/run.test=resets.log.cmd \
	    || { echo "grade-eco2-bench-unmended: the resets run was not given clk_core at 1.000 ns"; exit 1; }; \
	echo "grade-eco2-bench-unmended: the resets run fails on the grade's RTL at 1.000 ns with the sweep's misses, as it must"

# PROJECT CHECKS ON THE ECO
# As for the grade: scan shift through every chain with the grade slice, the
# four-state reset check and the decision latency on the patched RTL, flat
# timing in all eight contexts against the grade's budget, the targets and
# the floorplan rules on the final layout.
GECO2_CHECKS := build/checks/1ghz_eco2
.PHONY: grade-eco2-checks
grade-eco2-checks: $(GECO2_DESIGN)
	$(MAKE) --no-print-directory scan-sim-top SCAN=$(GECO2_CHECKS)/scan SCAN_TOP=$(GECO2_CHECKS)/scan/iwc_top \
	    SCAN_TOP_NETLIST=$(IWC_TOP_GECO2_FINAL)/iwc_top.v SCAN_SLICE_NETLIST=$(IWC_SLICE_1GHZ)/final/iwc_slice.v
	$(MAKE) --no-print-directory xcheck latency CHECK_RTL="$(GECO2_RTL) $(MACRO_MODELS)" CHECKS=$(GECO2_CHECKS)
	mkdir -p $(GECO2_CHECKS)/flat_tables $(GECO2_CHECKS)/flat
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(IWC_TOP_GECO2_FINAL) FLAT_SLICE=$(IWC_SLICE_1GHZ)/final \
	    FLAT_SDC_DIR=$(GRADE_CONSTRAINTS) FLAT_TABLES=$(GECO2_CHECKS)/flat_tables FLAT=$(GECO2_CHECKS)/flat
	$(MAKE) --no-print-directory targets-top TARGETS_TOP_DEF=$(IWC_TOP_GECO2_FINAL)/iwc_top.def \
	    TARGETS_TOP_BLOCK_LEF=$(IWC_SLICE_1GHZ)/final/iwc_slice.lef
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) grade-eco2-floorplan

ifeq ($(IWC_TOP),$(IWC_TOP_1GHZ))
.PHONY: grade-eco2-floorplan
grade-eco2-floorplan:
	$(IWC_TOP_ENV) DEF_FILE=$(IWC_TOP_GECO2_FINAL)/iwc_top.def openroad -no_init -no_splash -exit \
	    scripts/check_top_floorplan.tcl
endif

# The grade's top abstract must stay release 1.1's, outline and pins.
.PHONY: grade-eco2-abstract-check
grade-eco2-abstract-check:
	python3 scripts/abstract_compare.py $(GRADE_ABSTRACT_REFERENCE) $(IWC_TOP_GECO2_FINAL)/iwc_top.lef iwc_top

# PICTURE
# The register block at the top's west edge, with the ECO's cells highlighted.
.PHONY: grade-eco2-image
grade-eco2-image:
	mkdir -p doc/figures
	DEF_FILE=$(IWC_TOP_GECO2_FINAL)/iwc_top.def BLOCK_LEF=$(IWC_SLICE_1GHZ)/final/iwc_slice.lef \
	    IMAGE=doc/figures/iwc_top_1ghz_eco2_registers.png IMAGE_WIDTH=1200 \
	    ECO_NAME=eco2 IMAGE_FLOPS="u_reg_core.core_rdata* u_reg_core.core_err*" \
	    IMAGE_AREA="0 24 72 72" QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/iwc_top_eco1/image.tcl
