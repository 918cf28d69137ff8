include $(dir $(lastword $(MAKEFILE_LIST)))asap7.mk

# HAND-OFF
# What chip integration receives of both levels, packed from the final
# layouts that make signoff leaves. No layout stage and no sign-off run is
# started here: the final files, sign-off's extractions and the slice's views
# are read where they stand, and a missing one stops the target with its
# name. The top's views are written from its final layout when they are
# missing or older than it (make iwc_top-views, with the final files held as
# they are), and flat timing is run only when its tables or logs are missing.
#
# The sources are variables, so that a kept copy of the final files can stand
# in for build/ while a layout is being rebuilt. The top's views are written
# to HANDOFF_TOP_VIEWS, beside the final files unless it is set, with their
# logs and stamp where IWC_TOP_VIEWS_LOGS and IWC_TOP_VIEWS_STAMP say (in
# build/iwc_top by default). Run 026 was made so:
#   make handoff HANDOFF=DEV/handoff HANDOFF_SLICE_FINAL=SNAP/iwc_slice_final \
#       HANDOFF_TOP_FINAL=SNAP/iwc_top_final HANDOFF_TOP_VIEWS=DEV/iwc_top_views \
#       HANDOFF_SLICE_SIGNOFF=DEV/signoff/iwc_slice HANDOFF_TOP_SIGNOFF=DEV/signoff/iwc_top \
#       HANDOFF_FLAT_LOGS=SNAP/flat IWC_TOP_VIEWS_LOGS=DEV/iwc_top_views/logs \
#       IWC_TOP_VIEWS_STAMP=DEV/iwc_top_views/stamps/views.md5
HANDOFF ?= build/handoff
HANDOFF_SLICE_FINAL ?= build/iwc_slice/final
HANDOFF_TOP_FINAL ?= build/iwc_top/final
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP_FINAL)
HANDOFF_SLICE_SIGNOFF ?= build/signoff/iwc_slice
HANDOFF_TOP_SIGNOFF ?= build/signoff/iwc_top
HANDOFF_FLAT_TABLES ?= runs/flat/after
HANDOFF_FLAT_LOGS ?= build/flat
HANDOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_WORK ?= build/checks/$(notdir $(HANDOFF))
HANDOFF_PLAIN_SDC ?= $(HANDOFF_WORK)/sdc

HANDOFF_SCRIPTS := scripts/handoff_layout.py scripts/handoff_pack.py scripts/handoff_pins.py \
    scripts/handoff_budget.py scripts/handoff_flat.py scripts/handoff_check.py scripts/handoff_sdc.tcl

HANDOFF_SOURCES = --slice-final $(HANDOFF_SLICE_FINAL) --top-final $(HANDOFF_TOP_FINAL) \
    --top-views $(HANDOFF_TOP_VIEWS) --slice-signoff $(HANDOFF_SLICE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
    --flat-tables $(HANDOFF_FLAT_TABLES) --flat-logs $(HANDOFF_FLAT_LOGS) --constraints $(HANDOFF_CONSTRAINTS) \
    --plain-sdc $(HANDOFF_PLAIN_SDC)

# The final files that the views read are held as they are (make -o), so that
# writing the views never reruns a stage of the layout.
HANDOFF_HELD = $(HANDOFF_TOP_FINAL)/iwc_top.odb $(HANDOFF_TOP_FINAL)/iwc_top.spef \
    $(foreach corner,SS TT FF,$(HANDOFF_SLICE_FINAL)/iwc_slice_$(corner).lib)
HANDOFF_VIEWS_FLAGS = --no-print-directory $(addprefix -o ,$(HANDOFF_HELD)) \
    IWC_TOP_VIEWS_IN=$(HANDOFF_TOP_FINAL) IWC_TOP_VIEWS_OUT=$(HANDOFF_TOP_VIEWS) IWC_SLICE_VIEWS=$(HANDOFF_SLICE_FINAL)

# The top's views are read as they stand with HANDOFF_VIEWS_WRITE=no.
HANDOFF_VIEWS_WRITE ?= yes

.PHONY: handoff handoff-check handoff-check-bad handoff-arcs

handoff: $(HANDOFF_SCRIPTS)
	python3 scripts/handoff_pack.py sources $(HANDOFF_SOURCES) --layout-only
	$(if $(filter yes,$(HANDOFF_VIEWS_WRITE)),$(MAKE) $(HANDOFF_VIEWS_FLAGS) iwc_top-views)
	$(MAKE) --no-print-directory handoff-sdc
	@python3 scripts/handoff_pack.py flat-present $(HANDOFF_SOURCES) \
	    || { echo "handoff: flat timing is missing; running make flat-timing"; \
	         $(MAKE) --no-print-directory flat-timing FLAT_TOP=$(HANDOFF_TOP_FINAL) FLAT_SLICE=$(HANDOFF_SLICE_FINAL) \
	             FLAT_SDC_DIR=$(HANDOFF_CONSTRAINTS) FLAT_TABLES=$(HANDOFF_FLAT_TABLES) FLAT=$(HANDOFF_FLAT_LOGS); }
	python3 scripts/handoff_pack.py pack $(HANDOFF_SOURCES) --out $(HANDOFF)
	python3 scripts/handoff_check.py $(HANDOFF) --helper $(HANDOFF_SDC_HELPER)

# CHECK
# Every file of the hand-off is there and not empty, the manifest gives each
# its size and sum (its size alone with HANDOFF_CHECK_FLAGS=--sizes-only),
# each LEF's pin order equals its pin-order tables, each Liberty view has the
# LEF's pins, and every SDC holds SDC commands only, with no file sourced and
# no procedure of the helper named.
HANDOFF_CHECK_FLAGS ?=
handoff-check: scripts/handoff_check.py scripts/handoff_layout.py
	python3 scripts/handoff_check.py $(HANDOFF) --helper $(HANDOFF_SDC_HELPER) $(HANDOFF_CHECK_FLAGS)

# The check must fail on a copy of the hand-off whose top LEF has two fabric
# pins swapped, whose slice FF SPEF is empty, and whose top SDC of mode func
# sources the helper and calls it. The copy links every other file to the
# real one.
HANDOFF_BAD ?= $(HANDOFF)-bad
handoff-check-bad: scripts/handoff_check.py scripts/handoff_layout.py tests/cases/handoff_bad.py
	python3 tests/cases/handoff_bad.py $(HANDOFF) $(HANDOFF_BAD)
	@if python3 scripts/handoff_check.py $(HANDOFF_BAD) --helper $(HANDOFF_SDC_HELPER) > $(HANDOFF_BAD).log 2>&1; then \
	    cat $(HANDOFF_BAD).log; echo "the check passed a hand-off with swapped pins, an empty SPEF and a sourcing SDC"; \
	    exit 1; fi
	grep "^FAIL" $(HANDOFF_BAD).log
	grep -q "^FAIL empty .*iwc_slice/iwc_slice_FF.spef" $(HANDOFF_BAD).log
	grep -q "^FAIL pin order iwc_top south" $(HANDOFF_BAD).log
	grep -q "^FAIL sdc iwc_top/iwc_top_func.*sources a file" $(HANDOFF_BAD).log
	grep -q "^FAIL sdc iwc_top/iwc_top_func.*names the helper's at_mean_arrival" $(HANDOFF_BAD).log
	@echo "the check failed on the empty SPEF, the swapped pins and the sourcing SDC, as it must"

# PORT ARCS
# A few port arcs of the top's Liberty against flat timing of the same ports
# under the model's conditions (scripts/handoff_port_arcs.tcl), at SS and FF.
HANDOFF_ARCS_PORTS ?= mem_ready:clk_core in0_addr[21]:clk_core llc_data[0]:clk_core in0_ready:clk_core \
    reg_req:clk_reg reg_ack:clk_reg
HANDOFF_ARCS_TOLERANCE ?= 5
HANDOFF_ARCS ?= $(HANDOFF)/arcs
handoff-arcs: scripts/handoff_port_arcs.tcl scripts/handoff_port_arcs.py
	mkdir -p $(HANDOFF_ARCS)
	$(foreach corner,ss ff,FLAT_CORNER=$(corner) LIB_FILES="$(FLAT_LIBS_$(corner))" \
	    SLICE_NETLIST=$(HANDOFF_SLICE_FINAL)/iwc_slice.v SLICE_SPEF=$(HANDOFF_SLICE_FINAL)/iwc_slice.spef \
	    TOP_NETLIST=$(HANDOFF_TOP_FINAL)/iwc_top.v TOP_SPEF=$(HANDOFF_TOP_FINAL)/iwc_top.spef \
	    SDC_HELPER=$(HANDOFF_SDC_HELPER) ARCS_PORTS="$(HANDOFF_ARCS_PORTS)" SDC_FILE=$(IWC_TOP_SDC) ARCS_OUT=$(HANDOFF_ARCS)/flat_$(corner).csv \
	    $(PNR) scripts/handoff_port_arcs.tcl > $(HANDOFF_ARCS)/flat_$(corner).log 2>&1 \
	    || { tail -20 $(HANDOFF_ARCS)/flat_$(corner).log; exit 1; };)
	python3 scripts/handoff_port_arcs.py --views $(HANDOFF_TOP_VIEWS) --flat $(HANDOFF_ARCS) \
	    --tables $(HANDOFF_FLAT_TABLES) --tolerance $(HANDOFF_ARCS_TOLERANCE) --out $(HANDOFF_ARCS)/arcs.rst

# PLAIN SDC
# The project's SDC sources the sign-off helper, which chip integration does
# not get. Each level's SDC is read on its final database and parasitics, where
# the helper picks its reference registers, and written back by the router as
# plain SDC. One session a mode and corner, since the picks differ by corner.
# The final files are not prerequisites, so that no layout stage can start
# here. A stamp of their sizes and dates stands in for them.
HANDOFF_LEVELS := iwc_slice iwc_top
HANDOFF_MODES := func shift
HANDOFF_SDC_CORNERS := SS FF
HANDOFF_DB_iwc_slice = $(HANDOFF_SLICE_FINAL)/iwc_slice.odb
HANDOFF_DB_iwc_top = $(HANDOFF_TOP_FINAL)/iwc_top.odb
HANDOFF_PARASITICS_iwc_slice ?= $(HANDOFF_SLICE_FINAL)/iwc_slice.spef
HANDOFF_PARASITICS_iwc_top ?= $(HANDOFF_TOP_FINAL)/iwc_top.spef
handoff_libs_iwc_slice = $($(1)_LIB_FILES) $(MACRO_LIBS)
handoff_libs_iwc_top = $($(1)_LIB_FILES) $(HANDOFF_SLICE_FINAL)/iwc_slice_$(1).lib
handoff_inputs_iwc_slice = $(HANDOFF_DB_iwc_slice) $(HANDOFF_PARASITICS_iwc_slice) $(HANDOFF_CONSTRAINTS)/iwc_slice_budget.tcl
handoff_inputs_iwc_top = $(HANDOFF_DB_iwc_top) $(HANDOFF_PARASITICS_iwc_top) $(HANDOFF_SLICE_FINAL)/iwc_slice_$(1).lib
HANDOFF_SDC_LABELS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_SDC_CORNERS),$(level)_$(mode)_$(corner))))
HANDOFF_PLAIN_SDC_FILES = $(foreach label,$(HANDOFF_SDC_LABELS),$(HANDOFF_PLAIN_SDC)/$(label).sdc)

handoff_stamp = mkdir -p $(@D) && stat -L -c '%n %s %Y' $(1) > $@.new && \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1) level, $(2) corner, $(3) SDC read, $(4) script, $(5) further settings
handoff_session = LIB_FILES="$(call handoff_libs_$(1),$(2))" INPUT_DB=$(HANDOFF_DB_$(1)) \
    SPEF=$(HANDOFF_PARASITICS_$(1)) SDC_FILE=$(3) $(5) $(PNR) $(4)

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rule
$(HANDOFF_PLAIN_SDC)/stamps/$(1)_$(2)_$(3): FORCE
	@$$(call handoff_stamp,scripts/handoff_sdc.tcl $(HANDOFF_CONSTRAINTS)/$(1)_$(2).sdc $(HANDOFF_SDC_HELPER) \
	    $(call handoff_inputs_$(1),$(3)))
$(HANDOFF_PLAIN_SDC)/$(1)_$(2)_$(3).sdc: $(HANDOFF_PLAIN_SDC)/stamps/$(1)_$(2)_$(3)
	@mkdir -p $$(@D)/logs
	@echo "plain SDC of $(1), $(2) at $(3)"
	@$(call handoff_session,$(1),$(3),$(HANDOFF_CONSTRAINTS)/$(1)_$(2).sdc,scripts/handoff_sdc.tcl,SDC_OUT=$$@.new) \
	    > $$(@D)/logs/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $$(@D)/logs/$(1)_$(2)_$(3).log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
    $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

.PHONY: handoff-sdc handoff-sdc-arcs handoff-sdc-arcs-bad
handoff-sdc: $(HANDOFF_PLAIN_SDC_FILES)

# PLAIN SDC AGAINST THE PROJECT'S
# Every port is timed twice on the same database and parasitics, once with the
# project's SDC and once with the plain SDC: the worst setup and hold slack
# through it, for a rising and a falling edge at the port. Only the
# constraints differ between the two, and the plain SDC gives them to a
# millionth of a ps, so the tolerance is 0.01 ps, the reports' last digit.
HANDOFF_SDC_ARCS ?= $(HANDOFF_WORK)/sdc_arcs
HANDOFF_SDC_TOLERANCE ?= 0.01

# A label is LEVEL_MODE_CORNER.
handoff_level = iwc_$(word 2,$(subst _, ,$(1)))
handoff_mode = $(word 3,$(subst _, ,$(1)))
handoff_corner = $(word 4,$(subst _, ,$(1)))
handoff_project_sdc = $(HANDOFF_CONSTRAINTS)/$(call handoff_level,$(1))_$(call handoff_mode,$(1)).sdc

# $(1) label, $(2) SDC read, $(3) arcs written
handoff_arcs = $(call handoff_session,$(call handoff_level,$(1)),$(call handoff_corner,$(1)),$(2),\
    scripts/handoff_sdc_arcs.tcl,ARCS_OUT=$(3)) > $(3:.csv=.log) 2>&1 || { tail -20 $(3:.csv=.log); exit 1; }

handoff-sdc-arcs: scripts/handoff_sdc_arcs.tcl scripts/handoff_sdc_compare.py $(HANDOFF_PLAIN_SDC_FILES)
	rm -rf $(HANDOFF_SDC_ARCS) && mkdir -p $(HANDOFF_SDC_ARCS)/project $(HANDOFF_SDC_ARCS)/plain
	@$(foreach label,$(HANDOFF_SDC_LABELS),echo "port arcs of $(label)"; \
	    $(call handoff_arcs,$(label),$(call handoff_project_sdc,$(label)),$(HANDOFF_SDC_ARCS)/project/$(label).csv); \
	    $(call handoff_arcs,$(label),$(HANDOFF_PLAIN_SDC)/$(label).sdc,$(HANDOFF_SDC_ARCS)/plain/$(label).csv);)
	python3 scripts/handoff_sdc_compare.py $(HANDOFF_SDC_ARCS) $(HANDOFF_SDC_LABELS) \
	    --tolerance $(HANDOFF_SDC_TOLERANCE) --out $(HANDOFF_SDC_ARCS)/arcs.rst

# The comparison must fail on a plain SDC of the top whose setup input delay
# of mem_ready is 5 ps more than the helper resolved.
HANDOFF_SDC_BAD ?= $(HANDOFF_WORK)/sdc_arcs_bad
handoff-sdc-arcs-bad: scripts/handoff_sdc_arcs.tcl scripts/handoff_sdc_compare.py tests/cases/handoff_sdc_delay.py \
        $(HANDOFF_PLAIN_SDC)/iwc_top_func_SS.sdc
	rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)/project $(HANDOFF_SDC_BAD)/plain
	python3 tests/cases/handoff_sdc_delay.py $(HANDOFF_PLAIN_SDC)/iwc_top_func_SS.sdc $(HANDOFF_SDC_BAD)/iwc_top_func_SS.sdc \
	    mem_ready 5
	@echo "port arcs of iwc_top_func_SS, with the project's SDC and the changed plain SDC"
	@$(call handoff_arcs,iwc_top_func_SS,$(HANDOFF_CONSTRAINTS)/iwc_top_func.sdc,$(HANDOFF_SDC_BAD)/project/iwc_top_func_SS.csv)
	@$(call handoff_arcs,iwc_top_func_SS,$(HANDOFF_SDC_BAD)/iwc_top_func_SS.sdc,$(HANDOFF_SDC_BAD)/plain/iwc_top_func_SS.csv)
	@if python3 scripts/handoff_sdc_compare.py $(HANDOFF_SDC_BAD) iwc_top_func_SS --tolerance $(HANDOFF_SDC_TOLERANCE) \
	    --out $(HANDOFF_SDC_BAD)/arcs.rst > $(HANDOFF_SDC_BAD)/compare.log 2>&1; then \
	    cat $(HANDOFF_SDC_BAD)/compare.log; echo "the comparison passed a plain SDC with a changed input delay"; exit 1; fi
	grep "^FAIL\|^sdc compare" $(HANDOFF_SDC_BAD)/compare.log
	grep -q "^FAIL iwc_top_func_SS: mem_ready input setup rise .*(-5.000 ps)" $(HANDOFF_SDC_BAD)/compare.log
	@echo "the comparison failed on the changed input delay, as it must"

# RELEASE 1.1
# The ECO'd top with the 1.0 slice, packed by the same rules into a folder of
# its own. The ECO writes the top's views beside its final files, and they are
# read there as they stand. Flat timing is run on the ECO'd netlist, since the
# packing holds the tables to the netlist handed off.
HANDOFF_ECO1 ?= build/handoff-eco1
HANDOFF_ECO1_TOP_FINAL ?= build/iwc_top_eco1/final
HANDOFF_ECO1_TOP_SIGNOFF ?= build/signoff/iwc_top_eco1
HANDOFF_ECO1_WORK ?= build/checks/handoff-eco1
HANDOFF_ECO1_SETTINGS = HANDOFF=$(HANDOFF_ECO1) HANDOFF_WORK=$(HANDOFF_ECO1_WORK) \
    HANDOFF_TOP_FINAL=$(HANDOFF_ECO1_TOP_FINAL) HANDOFF_TOP_VIEWS=$(HANDOFF_ECO1_TOP_FINAL) \
    HANDOFF_TOP_SIGNOFF=$(HANDOFF_ECO1_TOP_SIGNOFF) HANDOFF_VIEWS_WRITE=no \
    HANDOFF_FLAT_TABLES=$(HANDOFF_ECO1_WORK)/flat_tables HANDOFF_FLAT_LOGS=$(HANDOFF_ECO1_WORK)/flat

.PHONY: handoff-eco1 handoff-eco1-check handoff-eco1-sdc-arcs
handoff-eco1 handoff-eco1-check handoff-eco1-sdc-arcs: handoff-eco1%:
	$(MAKE) --no-print-directory handoff$* $(HANDOFF_ECO1_SETTINGS)

# 1 GHZ GRADE
# Both grade levels, with the grade's constraints and budget, packed by the
# same rules into a folder of their own. Each level's views are written
# beside its final files by its flow and read there as they stand. The top's
# abstract must equal release 1.1's, outline and pins.
HANDOFF_1GHZ ?= build/handoff-1ghz
HANDOFF_1GHZ_WORK ?= build/checks/handoff-1ghz
HANDOFF_1GHZ_SETTINGS = HANDOFF=$(HANDOFF_1GHZ) HANDOFF_WORK=$(HANDOFF_1GHZ_WORK) \
    HANDOFF_SLICE_FINAL=build/iwc_slice_1ghz/final HANDOFF_TOP_FINAL=build/iwc_top_1ghz/final \
    HANDOFF_TOP_VIEWS=build/iwc_top_1ghz/final HANDOFF_VIEWS_WRITE=no \
    HANDOFF_SLICE_SIGNOFF=build/signoff/iwc_slice_1ghz HANDOFF_TOP_SIGNOFF=build/signoff/iwc_top_1ghz \
    HANDOFF_FLAT_TABLES=$(HANDOFF_1GHZ_WORK)/flat_tables HANDOFF_FLAT_LOGS=$(HANDOFF_1GHZ_WORK)/flat \
    HANDOFF_CONSTRAINTS=constraints/1ghz

.PHONY: handoff-1ghz handoff-1ghz-check handoff-1ghz-check-bad handoff-1ghz-sdc-arcs handoff-1ghz-sdc-arcs-bad
handoff-1ghz: grade-abstract-check
handoff-1ghz handoff-1ghz-check handoff-1ghz-check-bad handoff-1ghz-sdc-arcs handoff-1ghz-sdc-arcs-bad: handoff-1ghz%:
	$(MAKE) --no-print-directory handoff$* $(HANDOFF_1GHZ_SETTINGS)

# RELEASE 1.3
# ECO 2's top with the 1.0 slice, packed as release 1.1 is. The ECO writes the
# top's views beside its final files, and they are read there as they stand.
HANDOFF_ECO2 ?= build/handoff-eco2
HANDOFF_ECO2_WORK ?= build/checks/handoff-eco2
HANDOFF_ECO2_SETTINGS = HANDOFF=$(HANDOFF_ECO2) HANDOFF_WORK=$(HANDOFF_ECO2_WORK) \
    HANDOFF_TOP_FINAL=build/iwc_top_eco2/final HANDOFF_TOP_VIEWS=build/iwc_top_eco2/final \
    HANDOFF_TOP_SIGNOFF=build/signoff/iwc_top_eco2 HANDOFF_VIEWS_WRITE=no \
    HANDOFF_FLAT_TABLES=$(HANDOFF_ECO2_WORK)/flat_tables HANDOFF_FLAT_LOGS=$(HANDOFF_ECO2_WORK)/flat

.PHONY: handoff-eco2 handoff-eco2-check handoff-eco2-sdc-arcs
handoff-eco2 handoff-eco2-check handoff-eco2-sdc-arcs: handoff-eco2%:
	$(MAKE) --no-print-directory handoff$* $(HANDOFF_ECO2_SETTINGS)

# RELEASE 1.4
# ECO 2's top of the 1 GHz grade with the grade slice, packed as release 1.2
# is, with the grade's constraints and budget. The top's abstract must still
# equal release 1.1's.
HANDOFF_1GHZ_ECO2 ?= build/handoff-1ghz-eco2
HANDOFF_1GHZ_ECO2_WORK ?= build/checks/handoff-1ghz-eco2
HANDOFF_1GHZ_ECO2_SETTINGS = HANDOFF=$(HANDOFF_1GHZ_ECO2) HANDOFF_WORK=$(HANDOFF_1GHZ_ECO2_WORK) \
    HANDOFF_SLICE_FINAL=build/iwc_slice_1ghz/final HANDOFF_TOP_FINAL=build/iwc_top_1ghz_eco2/final \
    HANDOFF_TOP_VIEWS=build/iwc_top_1ghz_eco2/final HANDOFF_VIEWS_WRITE=no \
    HANDOFF_SLICE_SIGNOFF=build/signoff/iwc_slice_1ghz HANDOFF_TOP_SIGNOFF=build/signoff/iwc_top_1ghz_eco2 \
    HANDOFF_FLAT_TABLES=$(HANDOFF_1GHZ_ECO2_WORK)/flat_tables HANDOFF_FLAT_LOGS=$(HANDOFF_1GHZ_ECO2_WORK)/flat \
    HANDOFF_CONSTRAINTS=constraints/1ghz

.PHONY: handoff-1ghz-eco2 handoff-1ghz-eco2-check handoff-1ghz-eco2-check-bad handoff-1ghz-eco2-sdc-arcs
handoff-1ghz-eco2: grade-eco2-abstract-check
handoff-1ghz-eco2 handoff-1ghz-eco2-check handoff-1ghz-eco2-check-bad handoff-1ghz-eco2-sdc-arcs: handoff-1ghz-eco2%:
	$(MAKE) --no-print-directory handoff$* $(HANDOFF_1GHZ_ECO2_SETTINGS)
