# EQUIVALENCE
EQUIV_REFERENCE := gatesyn ref
EQUIV_TEMPLATE := $(dir $(lastword $(MAKEFILE_LIST)))equiv.yaml
EQUIV_WALL := 900

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))

# REFERENCE AND JOB
equiv_prepare = rm -rf $(1) && mkdir -p $(1)/in && cp $(2) $(1)/in/net.v && \
    sed -e "s|@TOP@|$(EQUIV_TOP)|" \
        -e "s|@LIBS@|$(call equiv_list,$(patsubst %,'%',$(EQUIV_LIBS)))|" \
        -e "s|@CLOCKS@|$(call equiv_list,$(patsubst %,'%',$(EQUIV_CLOCKS)))|" \
        -e "s|@HELD@|$(subst =,: ,$(call equiv_list,$(EQUIV_HELD)))|" \
        -e "s|@THREADS@|$(NUM_CORES)|" -e "s|@WALL@|$(EQUIV_WALL)|" \
        $(EQUIV_TEMPLATE) > $(1)/job.yaml && \
    $(EQUIV_REFERENCE) --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
        $(addprefix --blackbox ,$(EQUIV_BOXES)) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
        --findings $(1)/in/ref.findings --threads $(NUM_CORES) -o $(1)/in/ref.v $(EQUIV_SOURCES) \
        > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }

# The checker refuses inputs in its working folder and any path through a
# symbolic link, and build/ is one. It runs in the real run folder, with its
# inputs one folder below.
equiv_run = start=$$(date +%s); status=0; \
    ( cd "$$(realpath $(1))" && $(EQUIV) job.yaml > run.log 2>&1 ) || status=$$?; \
    seconds=$$(( $$(date +%s) - start ))

# PROOF
# Only exit 0 passes. No answer (exit 2), a refusal or a crash fails as a
# difference does.
equiv_check = $(call equiv_prepare,$(1),$(2)); $(call equiv_run,$(1)); \
    grep -h "Verdict:" $(1)/run.log; \
    if [ $$status -ne 0 ]; then \
        tail -20 $(1)/run.log; echo "equivalence: $(EQUIV_TOP) not proved, exit $$status after $$seconds s"; exit 1; \
    fi; \
    echo "equivalence: $(EQUIV_TOP) proved equal to the RTL in $$seconds s"

# EXPECTED DIFFERENCE
# A netlist with a known fault must end in exit 1. A pass, no answer or any
# other end fails the target.
equiv_check_differs = $(call equiv_prepare,$(1),$(2)); $(call equiv_run,$(1)); \
    grep -h -E "Verdict:|Found difference for" $(1)/run.log; \
    if [ $$status -ne 1 ]; then \
        tail -20 $(1)/run.log; echo "equivalence: $(EQUIV_TOP) with a fault ended in exit $$status, not 1"; exit 1; \
    fi; \
    echo "equivalence: $(EQUIV_TOP) with a fault found different in $$seconds s, as it must be"
