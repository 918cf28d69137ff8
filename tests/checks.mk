include $(dir $(lastword $(MAKEFILE_LIST)))../flow/asap7.mk

IWC_SLICE ?= build/iwc_slice
IWC_TOP ?= build/iwc_top

.PHONY: scan-sim-slice scan-sim-slice-bad scan-sim-top targets-slice targets-slice-bad targets-top

# SCAN SHIFT SIMULATION
# The kit's cell models are read where the kit keeps them. Its dff.v defines
# the DFFHQN cells a second time, so it is left out.
SCAN := build/scan
SCAN_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
    $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_MODELS = $(SCAN_CELL_MODELS) $(MACRO_MODELS)
SCAN_SYNC_FIRST := *first_stage*
SCAN_TIMEOUT := 1800

# Trace the chains of a netlist into a run folder.
# $(1) folder, $(2) top, $(3) chains, $(4) clock ports, $(5) netlists, the top's first
scan_trace = mkdir -p $(1) && python3 scripts/scan_chains.py --top $(2) --chains $(3) \
    $(addprefix --clock ,$(4)) $(addprefix --netlist ,$(5)) $(addprefix --library ,$(SCAN_MODELS)) \
    --sync-first "$(SCAN_SYNC_FIRST)" --description $(1)/chains.txt --design $(1)/scan_design.sv \
    --cells $(1)/threshold_cells.v

# Shift through the chains traced into folder $(1), on netlists $(2).
scan_shift = timeout $(SCAN_TIMEOUT) $(SIM) $(1)/scan_design.sv tests/scan/scan_shift_tb.sv \
    $(1)/threshold_cells.v $(2) $(SCAN_MODELS)

# Trace and shift, and pass only with a PASS line for each of $(3) chains.
define scan_sim
	$(call scan_trace,$(1),$(2),$(3),$(4),$(5)) > $(1)/trace.log 2>&1 || { cat $(1)/trace.log; exit 1; }
	cat $(1)/trace.log
	$(call scan_shift,$(1),$(5)) > $(1)/shift.log 2>&1 \
	    || { grep -E "MISMATCH|FAIL|rror" $(1)/shift.log | head -30; exit 1; }
	grep "^SCAN chain" $(1)/shift.log
	test $$(grep -c "^SCAN chain .* PASS$$" $(1)/shift.log) -eq $(3)
endef

SCAN_SLICE_NETLIST ?= $(IWC_SLICE)/4_place.v
SCAN_SLICE := $(SCAN)/iwc_slice

scan-sim-slice: $(SCAN_SLICE_NETLIST) scripts/scan_chains.py tests/scan/scan_shift_tb.sv
	mkdir -p $(SCAN_SLICE)
	$(call scan_sim,$(SCAN_SLICE),iwc_slice,2,clk_core,$<)

# A copy of the netlist with the SI nets of two flops on different chains
# swapped must fail both ways: its own trace finds flops on no chain, and the
# shift through it fails against the chains of the real netlist.
SCAN_SLICE_BAD := $(SCAN)/iwc_slice-bad

scan-sim-slice-bad: scan-sim-slice tests/cases/iwc_slice_scan_swap.py
	rm -rf $(SCAN_SLICE_BAD) && mkdir -p $(SCAN_SLICE_BAD)
	python3 tests/cases/iwc_slice_scan_swap.py $(SCAN_SLICE_NETLIST) $(SCAN_SLICE)/chains.txt \
	    $(SCAN_SLICE_BAD)/netlist.v
	if $(call scan_trace,$(SCAN_SLICE_BAD)/trace,iwc_slice,2,clk_core,$(SCAN_SLICE_BAD)/netlist.v) \
	    > $(SCAN_SLICE_BAD)/trace.log 2>&1; then \
	    cat $(SCAN_SLICE_BAD)/trace.log; echo "the trace passed a netlist with swapped SI nets"; exit 1; fi
	grep "^SCAN FAULT" $(SCAN_SLICE_BAD)/trace.log
	if $(call scan_shift,$(SCAN_SLICE),$(SCAN_SLICE_BAD)/netlist.v) > $(SCAN_SLICE_BAD)/shift.log 2>&1; then \
	    grep "^SCAN chain" $(SCAN_SLICE_BAD)/shift.log; echo "the shift passed a netlist with swapped SI nets"; exit 1; fi
	grep "^SCAN chain" $(SCAN_SLICE_BAD)/shift.log
	test $$(grep -c "^SCAN chain .* FAIL$$" $(SCAN_SLICE_BAD)/shift.log) -eq 2
	@echo "the scan check failed on the swapped SI nets, as it must"

# The top's chains run through the slice netlists, read as its blocks. Chain 8
# is clocked by clk_reg, which shifts with the same clock here.
SCAN_TOP_NETLIST ?= $(IWC_TOP)/4_place.v
SCAN_TOP_CHAINS ?= 9
SCAN_TOP ?= $(SCAN)/iwc_top

scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) scripts/scan_chains.py tests/scan/scan_shift_tb.sv
	mkdir -p $(SCAN_TOP)
	$(call scan_sim,$(SCAN_TOP),iwc_top,$(SCAN_TOP_CHAINS),clk_core clk_reg,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))

# TARGETS
TARGETS := build/targets
TARGETS_LEFS = $(addprefix --lef ,$(SC_LEF) $(MACRO_LEFS))

# The slice's utilization is a routed figure. A placed DEF given here is
# reported as an estimate.
TARGETS_SLICE_DEF ?= $(IWC_SLICE)/final/iwc_slice.def
TARGETS_TOP_DEF ?= $(IWC_TOP)/4_place.def
TARGETS_TOP_BLOCK_LEF ?= $(IWC_SLICE)/abstract/iwc_slice.lef

targets-slice: $(TARGETS_SLICE_DEF) scripts/check_targets.py
	python3 scripts/check_targets.py --level slice --utilization --def $< $(TARGETS_LEFS)

targets-top: $(TARGETS_TOP_DEF) $(TARGETS_TOP_BLOCK_LEF) scripts/check_targets.py
	python3 scripts/check_targets.py --level top --def $< $(TARGETS_LEFS) --lef $(TARGETS_TOP_BLOCK_LEF)

# A copy of the slice with two cells in five on SLVT and three more data
# macros must fail on both targets.
TARGETS_SLICE_BAD := $(TARGETS)/slice-bad

targets-slice-bad: $(TARGETS_SLICE_DEF) scripts/check_targets.py tests/cases/iwc_slice_targets_over.py
	rm -rf $(TARGETS_SLICE_BAD) && mkdir -p $(TARGETS_SLICE_BAD)
	python3 tests/cases/iwc_slice_targets_over.py $< $(TARGETS_SLICE_BAD)/iwc_slice.def
	if python3 scripts/check_targets.py --level slice --utilization --def $(TARGETS_SLICE_BAD)/iwc_slice.def \
	    $(TARGETS_LEFS) > $(TARGETS_SLICE_BAD)/check.log 2>&1; then \
	    cat $(TARGETS_SLICE_BAD)/check.log; echo "the targets passed a slice over both"; exit 1; fi
	cat $(TARGETS_SLICE_BAD)/check.log
	grep -q "^TARGET slice_slvt_share .* FAIL" $(TARGETS_SLICE_BAD)/check.log
	grep -q "^TARGET slice_utilization .* FAIL" $(TARGETS_SLICE_BAD)/check.log
	@echo "the targets failed on the SLVT share and the utilization, as they must"
