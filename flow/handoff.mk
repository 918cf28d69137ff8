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

HANDOFF_SCRIPTS := scripts/handoff_layout.py scripts/handoff_pack.py scripts/handoff_pins.py \
    scripts/handoff_budget.py scripts/handoff_flat.py scripts/handoff_check.py

HANDOFF_SOURCES = --slice-final $(HANDOFF_SLICE_FINAL) --top-final $(HANDOFF_TOP_FINAL) \
    --top-views $(HANDOFF_TOP_VIEWS) --slice-signoff $(HANDOFF_SLICE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
    --flat-tables $(HANDOFF_FLAT_TABLES) --flat-logs $(HANDOFF_FLAT_LOGS) --constraints constraints \
    --sdc-helper $(HANDOFF_SDC_HELPER)

# The final files that the views read are held as they are (make -o), so that
# writing the views never reruns a stage of the layout.
HANDOFF_HELD = $(HANDOFF_TOP_FINAL)/iwc_top.odb $(HANDOFF_TOP_FINAL)/iwc_top.spef \
    $(foreach corner,SS TT FF,$(HANDOFF_SLICE_FINAL)/iwc_slice_$(corner).lib)
HANDOFF_VIEWS_FLAGS = --no-print-directory $(addprefix -o ,$(HANDOFF_HELD)) \
    IWC_TOP_VIEWS_IN=$(HANDOFF_TOP_FINAL) IWC_TOP_VIEWS_OUT=$(HANDOFF_TOP_VIEWS) IWC_SLICE_VIEWS=$(HANDOFF_SLICE_FINAL)

.PHONY: handoff handoff-check handoff-check-bad handoff-arcs

handoff: $(HANDOFF_SCRIPTS)
	python3 scripts/handoff_pack.py sources $(HANDOFF_SOURCES) --layout-only
	$(MAKE) $(HANDOFF_VIEWS_FLAGS) iwc_top-views
	@python3 scripts/handoff_pack.py flat-present $(HANDOFF_SOURCES) \
	    || { echo "handoff: flat timing is missing; running make flat-timing"; \
	         $(MAKE) --no-print-directory flat-timing FLAT_TOP=$(HANDOFF_TOP_FINAL) FLAT_SLICE=$(HANDOFF_SLICE_FINAL) \
	             FLAT_TABLES=$(HANDOFF_FLAT_TABLES) FLAT=$(HANDOFF_FLAT_LOGS); }
	python3 scripts/handoff_pack.py pack $(HANDOFF_SOURCES) --out $(HANDOFF)
	python3 scripts/handoff_check.py $(HANDOFF)

# CHECK
# Every file of the hand-off is there and not empty, the manifest gives each
# its size and sum (its size alone with HANDOFF_CHECK_FLAGS=--sizes-only),
# each LEF's pin order equals its pin-order tables, and each Liberty view has
# the LEF's pins.
HANDOFF_CHECK_FLAGS ?=
handoff-check: scripts/handoff_check.py scripts/handoff_layout.py
	python3 scripts/handoff_check.py $(HANDOFF) $(HANDOFF_CHECK_FLAGS)

# The check must fail on a copy of the hand-off whose top LEF has two fabric
# pins swapped and whose slice FF SPEF is empty. The copy links every other
# file to the real one.
HANDOFF_BAD ?= $(HANDOFF)-bad
handoff-check-bad: scripts/handoff_check.py scripts/handoff_layout.py tests/cases/handoff_bad.py
	python3 tests/cases/handoff_bad.py $(HANDOFF) $(HANDOFF_BAD)
	@if python3 scripts/handoff_check.py $(HANDOFF_BAD) > $(HANDOFF_BAD).log 2>&1; then \
	    cat $(HANDOFF_BAD).log; echo "the check passed a hand-off with swapped pins and an empty SPEF"; exit 1; fi
	grep "^FAIL" $(HANDOFF_BAD).log
	grep -q "^FAIL empty .*iwc_slice/iwc_slice_FF.spef" $(HANDOFF_BAD).log
	grep -q "^FAIL pin order iwc_top south" $(HANDOFF_BAD).log
	@echo "the check failed on the empty SPEF and the swapped pins, as it must"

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
