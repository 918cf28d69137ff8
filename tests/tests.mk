include $(dir $(lastword $(MAKEFILE_LIST)))../flow/asap7.mk

CHECKS := build/checks
CHECK_RTL = $(wildcard rtl/lib/*.v rtl/slice/*.v rtl/top/*.v) $(MACRO_MODELS)

# The clock gate runs on the kit's own cell model, read where the kit keeps it.
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: latency latency-bad xcheck xcheck-bad

# DECISION LATENCY
latency: tests/latency/iwc_latency_tb.sv $(CHECK_RTL)
	mkdir -p $(CHECKS)/latency
	$(SIM) $< $(CHECK_RTL) $(CELL_MODELS) > $(CHECKS)/latency/run.log 2>&1 \
	    || { tail -30 $(CHECKS)/latency/run.log; exit 1; }
	grep -E "^(LATENCY|FIGURE)" $(CHECKS)/latency/run.log

# The same run with the bound at 4 cycles must fail on every line.
latency-bad: tests/latency/iwc_latency_tb.sv $(CHECK_RTL)
	mkdir -p $(CHECKS)/latency-bad
	if $(SIM) $< $(CHECK_RTL) $(CELL_MODELS) +latency_bound=4 > $(CHECKS)/latency-bad/run.log 2>&1; then \
	    tail -20 $(CHECKS)/latency-bad/run.log; echo "the latency check passed against a bound of 4"; exit 1; fi
	grep -E "above 4$$" $(CHECKS)/latency-bad/run.log
	test $$(grep -c "above 4$$" $(CHECKS)/latency-bad/run.log) -eq 16
	@echo "the latency check failed against a bound of 4, as it must"

# FOUR-STATE RESET CHECK
xcheck: tests/xcheck/iwc_xcheck_tb.sv $(CHECK_RTL)
	mkdir -p $(CHECKS)/xcheck
	$(SIM) $< $(CHECK_RTL) $(CELL_MODELS) > $(CHECKS)/xcheck/run.log 2>&1 \
	    || { grep -E "unknown|traffic" $(CHECKS)/xcheck/run.log | head -30; exit 1; }
	tail -3 $(CHECKS)/xcheck/run.log

# A copy of the RTL whose station credit count has no reset must fail the
# check itself, not only the design's own assertions. The RTL is never patched
# in place.
XCHECK_BAD := $(CHECKS)/xcheck-bad
XCHECK_CASE := tests/cases/xcheck_station_credit.patch

xcheck-bad: tests/xcheck/iwc_xcheck_tb.sv $(XCHECK_CASE) $(CHECK_RTL)
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)/rtl
	cp -r rtl/lib rtl/slice rtl/top $(XCHECK_BAD)/rtl/
	cp -r models tb $(XCHECK_BAD)/
	patch -p1 -d $(XCHECK_BAD) < $(XCHECK_CASE)
	if $(SIM) $< $(addprefix $(XCHECK_BAD)/,$(CHECK_RTL)) $(CELL_MODELS) \
	    > $(XCHECK_BAD)/run.log 2>&1; then \
	    tail -20 $(XCHECK_BAD)/run.log; echo "the four-state check passed a station without credit reset"; exit 1; fi
	grep -E "is unknown at cycle" $(XCHECK_BAD)/run.log
	grep -q "u_slice_[0-9].ib_credit is unknown" $(XCHECK_BAD)/run.log
	@echo "the four-state check failed on the station without credit reset, as it must"
