# Ronaldsay-IWC build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/iwc_slice.mk
include flow/iwc_top.mk
include tests/tests.mk
include tests/checks.mk
include tests/flat.mk
include flow/handoff.mk
include flow/iwc_top_eco1.mk
include flow/iwc_top_eco2.mk
include flow/iwc_1ghz.mk
include flow/iwc_1ghz_worklist.mk
include flow/iwc_1ghz_eco2.mk

LEVELS := iwc_slice iwc_top
SIGNOFF := signoff
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: help ci function early model signoff

help:
	@echo "make ci        the checks that CI runs"
	@echo "make function  testbench, design rules, coverage and mutants at both levels"
	@echo "make early     constraints and taps of both levels before routing"
	@echo "make model     the protocol models (outside CI)"
	@echo "make signoff   every level rebuilt to GDS and signed off, release 1.0 and then its two ECOs (outside CI)"
	@echo "make handoff   both levels' views, layouts, budget, pin orders and flat timing in build/handoff, from make signoff's files"
	@echo "make handoff-eco1  the same for release 1.1 in build/handoff-eco1, from the ECO'd top's final files"
	@echo "make eco2-final    release 1.3's top: ECO 2 on the 1.1 top's final database"
	@echo "make signoff-1ghz  both levels of the 1 GHz grade rebuilt to GDS and signed off, with the grade's checks, then"
	@echo "                   release 1.4: ECO 2 on the grade's top, signed off and checked"
	@echo "make handoff-eco2  release 1.3's hand-off in build/handoff-eco2"
	@echo "make handoff-1ghz-eco2  release 1.4's hand-off in build/handoff-1ghz-eco2"

# FUNCTION
# Each level runs the same bench; the slice is tested where it stands.
function:
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	        --out $(SIGNOFF_OUT)/$$level-function || exit 1; \
	done

# EARLY CONSTRAINT CHECKS
# The top is judged on its synthesized netlist with the placed slice's views,
# so paths into the slices are timed too.
early: iwc_slice-place iwc_slice-abstract iwc_top-synth
	$(SIGNOFF) run signoff/iwc_slice.toml --early $(IWC_SLICE)/4_place.def --out $(SIGNOFF_OUT)/iwc_slice-early
	$(SIGNOFF) run signoff/iwc_top.toml --early $(IWC_TOP_SYNTH)/iwc_top.v --out $(SIGNOFF_OUT)/iwc_top-early \
	    -D views=$(IWC_SLICE)/abstract -D slow=ss -D typical=tt -D fast=ff

# PROTOCOL MODELS
model:
	sh model/run.sh

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, then the
# project's own checks on the final layouts. The slice goes first, since the
# top reads its views and its run. Release 1.0 comes first, then the ECO of
# release 1.1 on its final top and the ECO of release 1.3 on the 1.1 top,
# each with its own sign-off and checks.
SIGNOFF_ROUTED := SCAN_SLICE_NETLIST=$(IWC_SLICE)/final/iwc_slice.v \
    SCAN_TOP_NETLIST=$(IWC_TOP)/final/iwc_top.v TARGETS_TOP_DEF=$(IWC_TOP)/final/iwc_top.def \
    TARGETS_TOP_BLOCK_LEF=$(IWC_SLICE)/final/iwc_slice.lef

signoff:
	$(MAKE) iwc_slice-final
	$(MAKE) $(SIGNOFF_OUT)/iwc_slice.done
	$(MAKE) iwc_top-final
	$(MAKE) $(SIGNOFF_OUT)/iwc_top.done
	$(MAKE) $(SIGNOFF_ROUTED) scan-sim-slice scan-sim-top targets-slice targets-top \
	    flat-timing latency xcheck iwc_slice-check iwc_top-check
	$(MAKE) eco1-final
	$(MAKE) $(SIGNOFF_OUT)/iwc_top_eco1.done
	$(MAKE) eco1-checks
	$(MAKE) eco2-final
	$(MAKE) $(SIGNOFF_OUT)/iwc_top_eco2.done
	$(MAKE) eco2-checks

# A whole sign-off run is repeated only when its inputs or flags change: the
# committed sources, constraints and configurations, and the level's own
# layout, netlist and views. A run that fails leaves no done mark, so it is
# repeated. $(1) configuration, $(2) the level's built inputs
SIGNOFF_SOURCES = $(shell git ls-files rtl tb eco constraints signoff designs models flow/iwc_top/power_sources.toml \
    flow/iwc_top_eco1/frozen.toml flow/iwc_top_eco2/frozen.toml)
define signoff_run
$(SIGNOFF_OUT)/$(1).inputs: $(SIGNOFF_SOURCES) $(2) FORCE
	@mkdir -p $$(@D) && { md5sum $$(filter-out FORCE,$$^); echo "flags $(SIGNOFF_FLAGS)"; } > $$@.new && \
	    if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(SIGNOFF_OUT)/$(1).done: $(SIGNOFF_OUT)/$(1).inputs
	rm -f $$@
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1)
	cp $$< $$@
endef
signoff_layout = $(addprefix $(1)/,$(2).def $(2).gds $(2).v)
$(eval $(call signoff_run,iwc_slice,$(call signoff_layout,$(IWC_SLICE)/final,iwc_slice) $(IWC_SLICE)/synth/iwc_slice.v))
$(eval $(call signoff_run,iwc_top,$(call signoff_layout,$(IWC_TOP)/final,iwc_top) $(IWC_TOP_SYNTH)/iwc_top.v \
    $(IWC_SLICE)/final/iwc_slice.gds $(IWC_SLICE)/final/iwc_slice.lef $(foreach corner,SS TT FF,$(IWC_SLICE)/final/iwc_slice_$(corner).lib)))
$(eval $(call signoff_run,iwc_top_eco1,$(call signoff_layout,$(IWC_TOP_ECO1_FINAL),iwc_top) $(ECO1_SYNTH)/iwc_top.v \
    $(IWC_SLICE)/final/iwc_slice.gds $(IWC_SLICE)/final/iwc_slice.lef $(foreach corner,SS TT FF,$(IWC_SLICE)/final/iwc_slice_$(corner).lib)))
$(eval $(call signoff_run,iwc_top_eco2,$(call signoff_layout,$(IWC_TOP_ECO2_FINAL),iwc_top) $(ECO2_SYNTH)/iwc_top.v \
    $(IWC_SLICE)/final/iwc_slice.gds $(IWC_SLICE)/final/iwc_slice.lef $(foreach corner,SS TT FF,$(IWC_SLICE)/final/iwc_slice_$(corner).lib)))

# 1 GHZ GRADE
# Both grade levels built and signed off, then the grade's project checks,
# then ECO 2 on the grade's top (release 1.4) with its sign-off and checks.
# Release 1.0 and 1.1 are not judged here. The 1.1 top is built to its final
# layout, though, since the grade's top abstract must equal its abstract.
.PHONY: signoff-1ghz
signoff-1ghz:
	$(MAKE) iwc_slice_1ghz-final
	$(MAKE) $(SIGNOFF_OUT)/iwc_slice_1ghz.done
	$(MAKE) iwc_top_1ghz-final
	$(MAKE) $(SIGNOFF_OUT)/iwc_top_1ghz.done
	$(MAKE) eco1-final
	$(MAKE) grade-checks grade-abstract-check
	$(MAKE) grade-eco2-final
	$(MAKE) $(SIGNOFF_OUT)/iwc_top_1ghz_eco2.done
	$(MAKE) grade-eco2-checks grade-eco2-abstract-check
$(eval $(call signoff_run,iwc_slice_1ghz,$(call signoff_layout,$(IWC_SLICE_1GHZ)/final,iwc_slice) \
    $(IWC_SLICE_1GHZ)/synth/iwc_slice.v))
$(eval $(call signoff_run,iwc_top_1ghz,$(call signoff_layout,$(IWC_TOP_1GHZ)/final,iwc_top) $(IWC_TOP_1GHZ_SYNTH)/iwc_top.v \
    $(IWC_SLICE_1GHZ)/final/iwc_slice.gds $(IWC_SLICE_1GHZ)/final/iwc_slice.lef \
    $(foreach corner,SS TT FF,$(IWC_SLICE_1GHZ)/final/iwc_slice_$(corner).lib)))

# CONTINUOUS INTEGRATION
ci: function eco1-bench eco2-bench eco2-bench-unmended grade-eco2-bench grade-eco2-bench-unmended grade-ci iwc_slice-place iwc_slice-check iwc_slice-check-bad iwc_slice-equiv iwc_slice-equiv-bad early latency latency-bad xcheck xcheck-bad scan-sim-slice scan-sim-slice-bad
