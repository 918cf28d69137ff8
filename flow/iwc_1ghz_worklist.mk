ifndef IWC_1GHZ_WORKLIST_MK
IWC_1GHZ_WORKLIST_MK := $(lastword $(MAKEFILE_LIST))

# WORK LIST OF THE 1 GHZ GRADE
# Every endpoint with negative slack in the released layouts at the grade's
# clocks, for the slice alone, the top alone on the slice's timing views and
# both levels flat. The constraints are the copies that grade-worklist-flat
# writes. The layouts are not prerequisites, so that this target never starts
# a layout run, and the script fails on a missing one.
GRADE_WORKLIST ?= build/1ghz/worklist
GRADE_ENDS := $(GRADE_WORKLIST)/ends
GRADE_ENDS_SDC := $(GRADE_WORKLIST)/constraints
GRADE_ENDS_SLICE := $(IWC_SLICE_FINAL)
GRADE_ENDS_TOP := $(IWC_TOP_ECO1_FINAL)
GRADE_ENDS_LEVELS := slice top flat
GRADE_ENDS_SESSIONS := $(foreach level,$(GRADE_ENDS_LEVELS),$(foreach mode,func shift,\
    $(foreach corner,ss ff,$(level)_$(mode)_$(corner))))
GRADE_ENDS_LIBS_ss = $(SS_LIB_FILES) $(MACRO_LIBS)
GRADE_ENDS_LIBS_ff = $(FF_LIB_FILES) $(MACRO_LIBS)
GRADE_ENDS_VIEW_ss := SS
GRADE_ENDS_VIEW_ff := FF
GRADE_ENDS_CORES := 4
GRADE_ENDS_JOBS := 3

# One session: $(1) level, $(2) mode, $(3) corner
grade_ends_session = WORKLIST_LEVEL=$(1) WORKLIST_MODE=$(2) WORKLIST_CORNER=$(3) WORKLIST_OUT=$(GRADE_ENDS) \
    NUM_CORES=$(GRADE_ENDS_CORES) LIB_FILES="$(GRADE_ENDS_LIBS_$(3))" \
    SLICE_NETLIST=$(GRADE_ENDS_SLICE)/iwc_slice.v SLICE_SPEF=$(GRADE_ENDS_SLICE)/iwc_slice.spef \
    SLICE_LIB=$(GRADE_ENDS_SLICE)/iwc_slice_$(GRADE_ENDS_VIEW_$(3)).lib SLICE_LEF=$(GRADE_ENDS_SLICE)/iwc_slice.lef \
    TOP_NETLIST=$(GRADE_ENDS_TOP)/iwc_top.v TOP_SPEF=$(GRADE_ENDS_TOP)/iwc_top.spef \
    SDC_FILE=$(GRADE_ENDS_SDC)/$(if $(filter slice,$(1)),iwc_slice,iwc_top)_$(2).sdc \
    $(PNR) scripts/grade_worklist.tcl

.PHONY: grade-worklist grade-worklist-sessions

# The sessions run in a make of their own, three at a time, and every one
# runs even when another fails. The summary reads only a complete set.
grade-worklist:
	rm -rf $(GRADE_ENDS) && mkdir -p $(GRADE_ENDS)
	$(MAKE) --no-print-directory -f Makefile -f $(IWC_1GHZ_WORKLIST_MK) -j$(GRADE_ENDS_JOBS) -k \
	    grade-worklist-sessions
	python3 scripts/grade_worklist.py $(GRADE_ENDS) $(GRADE_WORKLIST)/classes.csv

grade-worklist-sessions: $(addprefix $(GRADE_ENDS)/,$(addsuffix .csv,$(GRADE_ENDS_SESSIONS)))

$(GRADE_ENDS)/%.csv:
	@mkdir -p $(@D)
	@echo "work list $*"
	@$(call grade_ends_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*))) \
	    > $(GRADE_ENDS)/$*.log 2>&1 || { grep "^worklist: FAIL" $(GRADE_ENDS)/$*.log || tail -20 $(GRADE_ENDS)/$*.log; exit 1; }
	@grep "^worklist: $(subst _, ,$*) " $(GRADE_ENDS)/$*.log

endif
