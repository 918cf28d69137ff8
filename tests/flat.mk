include $(dir $(lastword $(MAKEFILE_LIST)))../flow/asap7.mk

FLAT := build/flat
FLAT_TABLES ?= runs/flat/after
FLAT_BEFORE := runs/flat/before
FLAT_TOP ?= build/iwc_top/final
FLAT_SLICE ?= build/iwc_slice/final
FLAT_TOP_NETLIST ?= $(FLAT_TOP)/iwc_top.v
FLAT_TOP_SPEF ?= $(FLAT_TOP)/iwc_top.spef
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
FLAT_LIBS_ss = $(SS_LIB_FILES) $(MACRO_LIBS)
FLAT_LIBS_ff = $(FF_LIB_FILES) $(MACRO_LIBS)
FLAT_PERIOD := 1176
FLAT_SDC_DIR ?= constraints

# One session for each level, mode and corner: $(1) level (flat, or slice
# for the slice alone), $(2) mode, $(3) corner, $(4) folder for the tables,
# $(5) folder for the table of bits, $(6) further settings.
flat_session = mkdir -p $(4) $(5) && \
    FLAT_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) FLAT_BITS=$(5) \
    LIB_FILES="$(FLAT_LIBS_$(3))" \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
    SLICE_NETLIST=$(FLAT_SLICE)/iwc_slice.v SLICE_SPEF=$(FLAT_SLICE)/iwc_slice.spef \
    SDC_FILE=$(FLAT_SDC_DIR)/$(if $(filter flat,$(1)),iwc_top,iwc_slice)_$(2).sdc \
    SLICE_BUDGET=$(FLAT_SDC_DIR)/iwc_slice_budget.tcl \
    $(6) $(PNR) scripts/flat_timing.tcl

.PHONY: flat-timing flat-rebudget flat-compare flat-compare-bad flat-timing-bad

# FLAT TIMING
# The slice is timed alone first, with its own constraints, for each port's
# slack against the budget. The views are not prerequisites, so that this
# target never starts a layout run, and the script fails on a missing view.
# Every session runs, and the target fails at the end if any of them did.
flat-timing:
	@failed=; \
	$(foreach level,slice flat,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    echo "$(level) timing, $(mode) at $(corner)"; \
	    $(call flat_session,$(level),$(mode),$(corner),$(FLAT_TABLES),$(FLAT)) \
	        > $(FLAT)/$(level)_$(mode)_$(corner).log 2>&1 \
	        || { grep "^flat: FAIL" $(FLAT)/$(level)_$(mode)_$(corner).log \
	            || tail -20 $(FLAT)/$(level)_$(mode)_$(corner).log; failed="$$failed $(level)/$(mode)/$(corner)"; }; \
	    grep -h "^whole design\|^boundary\|^run time" $(FLAT_TABLES)/$(level)_$(mode)_$(corner).txt 2>/dev/null; ))) \
	if [ -n "$$failed" ]; then echo "flat timing failed in$$failed"; exit 1; fi

# REBUDGET
# The one revision of the slice budget comes from the first flat run, whose
# tables and bits are kept in runs/flat/before with the budget it ran on.
flat-rebudget:
	python3 scripts/flat_budget.py $(FLAT_BEFORE)/iwc_slice_budget.tcl $(FLAT_BEFORE)/bits $(FLAT_PERIOD) \
	    runs/flat/rebudget.csv

# Per-port slack before and after the rebudget, worst over modes and contexts.
flat-compare:
	python3 scripts/flat_compare.py $(FLAT_BEFORE)/iwc_slice_budget.tcl constraints/iwc_slice_budget.tcl \
	    $(FLAT_BEFORE) $(FLAT_TABLES) runs/flat/compare.csv

# BAD INPUTS
# The comparison must fail when a flat slack after the rebudget is negative:
# here ob_data of u_slice_3 loses 1 ns of setup at SS in mode func.
flat-compare-bad:
	rm -rf $(FLAT)/compare-bad && mkdir -p $(FLAT)/compare-bad && cp $(FLAT_TABLES)/*.csv $(FLAT)/compare-bad/
	python3 -c "import csv,sys; p='$(FLAT)/compare-bad/flat_func_ss.csv'; rows=list(csv.DictReader(open(p))); \
	    bad=[r for r in rows if r['instance']=='u_slice_3' and r['port']=='ob_data' and r['setup_or_hold']=='setup']; \
	    bad or sys.exit('no row to edit'); bad[0]['slack_ns']='%.4f' % (float(bad[0]['slack_ns']) - 1.0); \
	    w=csv.DictWriter(open(p,'w',newline=''),fieldnames=rows[0].keys()); w.writeheader(); w.writerows(rows)"
	@if python3 scripts/flat_compare.py $(FLAT_BEFORE)/iwc_slice_budget.tcl constraints/iwc_slice_budget.tcl \
	    $(FLAT_BEFORE) $(FLAT)/compare-bad $(FLAT)/compare-bad/compare.csv > $(FLAT)/compare-bad/run.log 2>&1; then \
	    echo "the comparison passed a negative flat slack"; exit 1; fi
	grep "^flat: FAIL negative slack after the rebudget: ob_data flat_setup_after_ps" $(FLAT)/compare-bad/run.log

# u_slice_7 alone is given an edited copy of the routed slice's SPEF. With
# every resistance and capacitance tripled, the session must end on negative
# slack at a port of that instance, not on a missing view or a crash. With
# every tenth net left out, it must end on the nets that are not annotated.
FLAT_BAD := $(FLAT)/bad
FLAT_BAD_EDIT := tests/cases/flat_spef_edit.py

flat-timing-bad: $(FLAT_BAD_EDIT)
	mkdir -p $(FLAT_BAD)/scaled $(FLAT_BAD)/dropped
	python3 $(FLAT_BAD_EDIT) $(FLAT_SLICE)/iwc_slice.spef $(FLAT_BAD)/scaled/iwc_slice.spef scale 3
	@if $(call flat_session,flat,func,ss,$(FLAT_BAD)/scaled,$(FLAT_BAD)/scaled,\
	    SPEF_u_slice_7=$(FLAT_BAD)/scaled/iwc_slice.spef) > $(FLAT_BAD)/scaled/run.log 2>&1; then \
	    tail -20 $(FLAT_BAD)/scaled/run.log; echo "flat timing passed with u_slice_7 on a tripled SPEF"; exit 1; fi
	grep "^flat: FAIL .* boundary checks with negative slack" $(FLAT_BAD)/scaled/run.log
	grep -E "^func,ss,u_slice_7,[a-z_]+,(input|output),(setup|hold),-" $(FLAT_BAD)/scaled/flat_func_ss.csv
	python3 $(FLAT_BAD_EDIT) $(FLAT_SLICE)/iwc_slice.spef $(FLAT_BAD)/dropped/iwc_slice.spef drop 10
	@if $(call flat_session,flat,func,ss,$(FLAT_BAD)/dropped,$(FLAT_BAD)/dropped,\
	    SPEF_u_slice_7=$(FLAT_BAD)/dropped/iwc_slice.spef) > $(FLAT_BAD)/dropped/run.log 2>&1; then \
	    tail -20 $(FLAT_BAD)/dropped/run.log; echo "flat timing passed with nets of u_slice_7 unannotated"; exit 1; fi
	grep "^flat: FAIL [0-9]* unannotated nets with loads (u_slice_7/" $(FLAT_BAD)/dropped/run.log
	@echo "flat timing failed on both edited copies of the SPEF of u_slice_7, as it must"
