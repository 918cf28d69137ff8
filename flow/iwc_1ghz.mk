# 1 GHZ GRADE (release 1.2)
# Release 1.1's function with clk_core at 1.000 ns in the same footprint. The
# grade builds from release 1.1's patched copy of the sources, in build
# folders of its own, by running the 1.x make rules with the grade's folders,
# constraints and settings. The 1.x constraints are only read.

GRADE_PERIOD := 1000
GRADE_CONSTRAINTS := constraints/1ghz
GRADE_SDCS := iwc_slice_func iwc_slice_shift iwc_top_func iwc_top_shift
GRADE_BUDGET := $(GRADE_CONSTRAINTS)/iwc_slice_budget.tcl
GRADE_BUDGET_TOML := signoff/iwc_slice_1ghz.budget.toml
GRADE := build/1ghz

.PHONY: grade-constraints grade-constraints-check grade-constraints-bad grade-sources

# CONSTRAINTS
# The grade's SDC files are copies of the 1.x files with the core period, and
# half of it, set to the grade's. Each copy sources the budget table that
# stands beside it, which is the grade's own.
# $(1) folder of the 1.x files, $(2) folder of the copies
grade_sdcs = $(foreach sdc,$(GRADE_SDCS),python3 scripts/grade_constraints.py sdc $(1)/$(sdc).sdc \
    $(GRADE_PERIOD) $(2)/$(sdc).sdc || exit 1;)

grade-constraints:
	$(call grade_sdcs,constraints,$(GRADE_CONSTRAINTS))
	python3 scripts/grade_constraints.py budget $(GRADE_BUDGET) $(GRADE_BUDGET_TOML)

# The committed copies must equal what the script writes from the 1.x files
# and the grade's budget. $(1) root of the files to check, $(2) scratch folder
grade_check = rm -rf $(2) && mkdir -p $(2) && { $(call grade_sdcs,$(1)/constraints,$(2)) } && \
    python3 scripts/grade_constraints.py budget $(1)/$(GRADE_BUDGET) $(2)/budget.toml && \
    for sdc in $(GRADE_SDCS); do \
        cmp $(2)/$$sdc.sdc $(1)/$(GRADE_CONSTRAINTS)/$$sdc.sdc \
            || { echo "$(GRADE_CONSTRAINTS)/$$sdc.sdc differs from its 1.x source"; exit 1; }; \
    done && \
    { cmp $(2)/budget.toml $(1)/$(GRADE_BUDGET_TOML) || { echo "$(GRADE_BUDGET_TOML) differs from $(GRADE_BUDGET)"; exit 1; }; }

grade-constraints-check:
	$(call grade_check,.,$(GRADE)/constraints)
	$(call grade_budget,$(GRADE_FLAT)/before/iwc_slice_budget.tcl,$(GRADE_FLAT)/before/bits,$(GRADE)/constraints/revised)
	cmp <(tail -n +2 $(GRADE)/constraints/revised/iwc_slice_budget.tcl) <(tail -n +2 $(GRADE_BUDGET)) \
	    || { echo "$(GRADE_BUDGET) differs from the revision of the first flat run"; exit 1; }

# A grade copy whose clock is edited, and a budget table that moves one port,
# must each fail the check.
GRADE_BAD := $(GRADE)/constraints-bad
grade-constraints-bad:
	rm -rf $(GRADE_BAD) && mkdir -p $(GRADE_BAD)/edited
	cp -r constraints signoff $(GRADE_BAD)/edited/
	sed -i 's/-period 1000 /-period 1100 /' $(GRADE_BAD)/edited/$(GRADE_CONSTRAINTS)/iwc_top_func.sdc
	if ( $(call grade_check,$(GRADE_BAD)/edited,$(GRADE_BAD)/scratch) ) > $(GRADE_BAD)/sdc.log 2>&1; then \
	    echo "the check passed an edited grade SDC"; exit 1; fi
	grep "iwc_top_func.sdc differs from its 1.x source" $(GRADE_BAD)/sdc.log
	cp $(GRADE_CONSTRAINTS)/iwc_top_func.sdc $(GRADE_BAD)/edited/$(GRADE_CONSTRAINTS)/
	sed -i 's/^\( *ib_valid *input *\)[0-9]*/\1999/' $(GRADE_BAD)/edited/$(GRADE_BUDGET)
	if ( $(call grade_check,$(GRADE_BAD)/edited,$(GRADE_BAD)/scratch) ) > $(GRADE_BAD)/budget.log 2>&1; then \
	    echo "the check passed a budget table that differs from the sign-off budget"; exit 1; fi
	grep "budget.toml differs from" $(GRADE_BAD)/budget.log
	@echo "the constraint check failed on the edited SDC and the moved budget, as it must"

# SOURCES
# Release 1.1's patched copy, with the grade's own patches on top, if any.
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(sort $(wildcard eco/1ghz/*.patch))
GRADE_SLICE_DESIGN := $(GRADE_SRC)/iwc_slice.json
GRADE_TOP_DESIGN := $(GRADE_SRC)/iwc_top.json
grade-sources: $(GRADE_TOP_DESIGN) $(GRADE_SLICE_DESIGN)
$(GRADE)/stamps/sources.md5: $(ECO1_DESIGN) $(GRADE_PATCHES) designs/iwc_slice.json designs/iwc_top.json \
        scripts/grade_constraints.py FORCE
	@$(content_stamp)
$(GRADE_TOP_DESIGN) $(GRADE_SLICE_DESIGN) &: $(GRADE)/stamps/sources.md5
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	    patch -p1 -F0 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	python3 scripts/grade_constraints.py design designs/iwc_top.json $(GRADE_SRC) $(GRADE_PERIOD) \
	    $(GRADE_CONSTRAINTS) $(GRADE_TOP_DESIGN)
	python3 scripts/grade_constraints.py design designs/iwc_slice.json $(GRADE_SRC) $(GRADE_PERIOD) \
	    $(GRADE_CONSTRAINTS) $(GRADE_SLICE_DESIGN)

# SLICE
# The 1.x slice rules, run on the grade's folder, RTL and constraints. The
# chains keep each clock gate's flops together, since the hold buffers that
# hops between gated branches took passed the slice's 53% (run 039).
IWC_SLICE_1GHZ := build/iwc_slice_1ghz
GRADE_SLICE_VARS = IWC_SLICE=$(IWC_SLICE_1GHZ) \
    IWC_SLICE_RTL="$(addprefix $(GRADE_SRC)/,$(sort $(wildcard rtl/lib/*.v rtl/slice/*.v)))" \
    IWC_SLICE_SDC=$(GRADE_CONSTRAINTS)/iwc_slice_func.sdc IWC_SLICE_BUDGET=$(GRADE_BUDGET) \
    IWC_SLICE_SCAN_ORDER=gate

iwc_slice_1ghz-%: grade-sources
	$(MAKE) --no-print-directory $(GRADE_SLICE_VARS) iwc_slice-$*

# BUDGET
# The first budget comes from the absolute needs of each port at the grade's
# period, in the released layouts timed at 1.000 ns (the work list's tables
# of bits, kept under runs/). A port whose needs pass the period takes the
# shortfall on the side that constraints/1ghz/budget_sides.csv names. The one
# revision applies the same rule to the grade's first flat run, kept in
# runs/1ghz/flat/before with the first budget, so each side keeps half of
# each port's flat slack. The latest of the two is the grade's table.
GRADE_FIRST := runs/1ghz/first
GRADE_REVISED := runs/1ghz/revised
GRADE_FLAT := runs/1ghz/flat
# $(1) budget timed, $(2) tables of bits, $(3) folder written
grade_budget = mkdir -p $(3) && python3 scripts/grade_budget.py $(1) $(2) $(GRADE_PERIOD) \
    $(GRADE_CONSTRAINTS)/budget_sides.csv $(3)/budget.csv $(3)/iwc_slice_budget.tcl
.PHONY: grade-budget
grade-budget:
	$(call grade_budget,constraints/iwc_slice_budget.tcl,runs/1ghz/worklist/bits,$(GRADE_FIRST))
	cmp $(GRADE_FIRST)/iwc_slice_budget.tcl $(GRADE_FLAT)/before/iwc_slice_budget.tcl \
	    || { echo "the first flat run was timed on another budget"; exit 1; }
	$(call grade_budget,$(GRADE_FLAT)/before/iwc_slice_budget.tcl,$(GRADE_FLAT)/before/bits,$(GRADE_REVISED))
	cp $(GRADE_REVISED)/iwc_slice_budget.tcl $(GRADE_BUDGET)

# WORK LIST
# The released layouts (the 1.0 slice and the 1.1 top) timed with the grade's
# clocks, the slice alone against the released budget and flat in all eight
# contexts. Negative slack is what this run is for, so the flat sessions'
# verdict is kept in the log and the tables are read by the class summary.
GRADE_WORKLIST := $(GRADE)/worklist
.PHONY: grade-worklist-flat
grade-worklist-flat:
	rm -rf $(GRADE_WORKLIST)/constraints && mkdir -p $(GRADE_WORKLIST)/constraints
	$(call grade_sdcs,constraints,$(GRADE_WORKLIST)/constraints)
	cp constraints/iwc_slice_budget.tcl $(GRADE_WORKLIST)/constraints/
	-$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(IWC_TOP_ECO1_FINAL) FLAT_SLICE=$(IWC_SLICE)/final \
	    FLAT_SDC_DIR=$(GRADE_WORKLIST)/constraints FLAT_TABLES=$(GRADE_WORKLIST)/tables FLAT=$(GRADE_WORKLIST)/flat \
	    > $(GRADE_WORKLIST)/flat.log 2>&1
	grep -h "^whole design\|^inside\|^boundary\|^run time" $(GRADE_WORKLIST)/tables/*.txt

# TOP
# The 1.x top rules, run on the grade's folders, RTL and constraints, with
# the grade slice's routed views. The hold stage puts a buffer only where
# the setup slack through it at SS is 45 ps or more, on the end's pin or
# further back on its short path, so that about 15 ps are left after a
# buffer of 30 ps. The line hash in front of the fabric address registers
# missed 1.000 ns by 17 ps with the buffers on its ends, which the long bits
# of the hash pass too (run 039).
IWC_TOP_1GHZ := build/iwc_top_1ghz
IWC_TOP_1GHZ_SYNTH := build/iwc_top_1ghz_synth
GRADE_TOP_VARS = IWC_TOP=$(IWC_TOP_1GHZ) IWC_TOP_SYNTH=$(IWC_TOP_1GHZ_SYNTH) \
    IWC_TOP_RTL="$(addprefix $(GRADE_SRC)/,$(wildcard rtl/lib/*.v rtl/slice/*.v rtl/top/*.v))" \
    IWC_TOP_SDC=$(GRADE_CONSTRAINTS)/iwc_top_func.sdc IWC_TOP_SHIFT_SDC=$(GRADE_CONSTRAINTS)/iwc_top_shift.sdc \
    IWC_SLICE_VIEWS=$(IWC_SLICE_1GHZ)/final IWC_TOP_CONFIG=signoff/iwc_top_1ghz.toml \
    IWC_TOP_ECO_SIGNOFF=build/signoff/iwc_top_1ghz-finished IWC_TOP_ECO_EXTRA="ECO_SETUP_FLOOR=45"

iwc_top_1ghz-%: grade-sources
	$(MAKE) --no-print-directory $(GRADE_TOP_VARS) iwc_top-$*

# CONTINUOUS INTEGRATION
# The grade's constraints against the generator, both configurations' lock,
# and the grade slice placed, held to the floorplan rules (utilization with
# its growth to routing included) and judged early.
.PHONY: grade-ci grade-lock grade-early
# Outside the project's usual folder the lock check has nothing to compare
# and a run that judges nothing fails, so the design check goes with it.
grade-lock: grade-sources
	$(SIGNOFF) run signoff/iwc_slice_1ghz.toml --only lock,design --out $(SIGNOFF_OUT)/iwc_slice_1ghz-lock
	$(SIGNOFF) run signoff/iwc_top_1ghz.toml --only lock,design --out $(SIGNOFF_OUT)/iwc_top_1ghz-lock

grade-early: iwc_slice_1ghz-place
	$(MAKE) --no-print-directory iwc_slice_1ghz-check
	$(SIGNOFF) run signoff/iwc_slice_1ghz.toml --early $(IWC_SLICE_1GHZ)/4_place.def \
	    --out $(SIGNOFF_OUT)/iwc_slice_1ghz-early

grade-ci: grade-constraints-check grade-constraints-bad grade-lock grade-early

# PROJECT CHECKS OF THE GRADE
# On the grade's final layouts: scan shift through every chain of both
# levels, the four-state reset check and the decision latency on the grade's
# RTL, flat timing in all eight contexts against the grade's budget, the
# targets (utilization, SLVT share), and the floorplan rules with channels.
GRADE_CHECKS := build/checks/1ghz
GRADE_RTL = $(addprefix $(GRADE_SRC)/,$(wildcard rtl/lib/*.v rtl/slice/*.v rtl/top/*.v))
.PHONY: grade-checks
grade-checks: grade-sources
	$(MAKE) --no-print-directory scan-sim-slice SCAN=$(GRADE_CHECKS)/scan \
	    SCAN_SLICE_NETLIST=$(IWC_SLICE_1GHZ)/final/iwc_slice.v
	$(MAKE) --no-print-directory scan-sim-top SCAN=$(GRADE_CHECKS)/scan SCAN_TOP=$(GRADE_CHECKS)/scan/iwc_top \
	    SCAN_TOP_NETLIST=$(IWC_TOP_1GHZ)/final/iwc_top.v SCAN_SLICE_NETLIST=$(IWC_SLICE_1GHZ)/final/iwc_slice.v
	$(MAKE) --no-print-directory xcheck latency CHECK_RTL="$(GRADE_RTL) $(MACRO_MODELS)" CHECKS=$(GRADE_CHECKS)
	mkdir -p $(GRADE_CHECKS)/flat_tables $(GRADE_CHECKS)/flat
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(IWC_TOP_1GHZ)/final FLAT_SLICE=$(IWC_SLICE_1GHZ)/final \
	    FLAT_SDC_DIR=$(GRADE_CONSTRAINTS) FLAT_TABLES=$(GRADE_CHECKS)/flat_tables FLAT=$(GRADE_CHECKS)/flat
	$(MAKE) --no-print-directory targets-slice TARGETS_SLICE_DEF=$(IWC_SLICE_1GHZ)/final/iwc_slice.def
	$(MAKE) --no-print-directory targets-top TARGETS_TOP_DEF=$(IWC_TOP_1GHZ)/final/iwc_top.def \
	    TARGETS_TOP_BLOCK_LEF=$(IWC_SLICE_1GHZ)/final/iwc_slice.lef
	$(MAKE) --no-print-directory iwc_slice_1ghz-check iwc_top_1ghz-check

# TOP ABSTRACT AGAINST RELEASE 1.1
# The grade drops into the chip floorplan unchanged, so its top abstract must
# have release 1.1's outline and pins, shape for shape.
GRADE_ABSTRACT_REFERENCE ?= $(IWC_TOP_ECO1_FINAL)/iwc_top.lef
.PHONY: grade-abstract-check grade-abstract-check-bad
grade-abstract-check:
	python3 scripts/abstract_compare.py $(GRADE_ABSTRACT_REFERENCE) $(IWC_TOP_1GHZ)/final/iwc_top.lef iwc_top

# A copy with mem_data[7] moved by one track must fail.
grade-abstract-check-bad:
	mkdir -p $(GRADE_CHECKS)/abstract-bad
	python3 tests/cases/abstract_move_pin.py $(IWC_TOP_1GHZ)/final/iwc_top.lef $(GRADE_CHECKS)/abstract-bad/iwc_top.lef \
	    "mem_data[7]" 0.144
	if python3 scripts/abstract_compare.py $(GRADE_ABSTRACT_REFERENCE) $(GRADE_CHECKS)/abstract-bad/iwc_top.lef iwc_top \
	    > $(GRADE_CHECKS)/abstract-bad/check.log 2>&1; then \
	    cat $(GRADE_CHECKS)/abstract-bad/check.log; echo "the check passed a moved pin"; exit 1; fi
	grep "^abstract: FAIL pin mem_data\[7\] shapes differ" $(GRADE_CHECKS)/abstract-bad/check.log
	@echo "the abstract check failed on the moved pin, as it must"

# FLAT TIMING
# The grade's first flat run is kept in runs/1ghz/flat/before with the budget
# that it ran on, and the run on the final layouts after the revision in
# runs/1ghz/flat/after, with the comparison beside them.
.PHONY: grade-flat-first grade-flat-after grade-flat-compare
# $(1) folder of the tables
grade_flat = mkdir -p $(1)/bits $(GRADE_CHECKS)/flat-$(notdir $(1)) && \
    $(MAKE) --no-print-directory flat-timing FLAT_TOP=$(IWC_TOP_1GHZ)/final FLAT_SLICE=$(IWC_SLICE_1GHZ)/final \
        FLAT_SDC_DIR=$(GRADE_CONSTRAINTS) FLAT_TABLES=$(1) FLAT=$(GRADE_CHECKS)/flat-$(notdir $(1)); \
    status=$$?; for bits in $(GRADE_CHECKS)/flat-$(notdir $(1))/*_bits.csv; do \
        gzip -9 -n -c $$bits > $(1)/bits/$$(basename $$bits).gz; done; \
    cp $(GRADE_BUDGET) $(1)/iwc_slice_budget.tcl; exit $$status

grade-flat-first:
	$(call grade_flat,$(GRADE_FLAT)/before)

grade-flat-after:
	$(call grade_flat,$(GRADE_FLAT)/after)

grade-flat-compare:
	python3 scripts/flat_compare.py $(GRADE_FLAT)/before/iwc_slice_budget.tcl $(GRADE_FLAT)/after/iwc_slice_budget.tcl \
	    $(GRADE_FLAT)/before $(GRADE_FLAT)/after $(GRADE_FLAT)/compare.csv

# PICTURE
.PHONY: grade-image
grade-image:
	mkdir -p doc/figures
	DEF_FILE=$(IWC_SLICE_1GHZ)/final/iwc_slice.def IMAGE=doc/figures/iwc_slice_1ghz_routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/iwc_slice/image.tcl
