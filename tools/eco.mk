# ECO CONES
# The cones are found by simulation first. Each round's patched netlist (the
# old synthesis with the cones copied in) is then proved against the new
# synthesis, register by register, and the ends that the proof finds
# different join the list, until the proof passes. No answer or any other
# end stops the rounds.
ECO_EQUIV_TEMPLATE := $(dir $(lastword $(MAKEFILE_LIST)))eco_equiv.yaml
ECO_ROUNDS := 6

# $(1) folder, $(2) old netlist, $(3) new netlist, $(4) block netlist,
# $(5) sources of the new RTL for the black boxes' pins, $(6) the start of
# the new cells' names (eco1 if empty). The new netlist is proved with the
# registers that the cones take as old ones under their old names.
eco_cones = rm -rf $(1) && mkdir -p $(1)/equiv/in && : > $(1)/extra_ends.txt && \
    $(EQUIV_REFERENCE) --top iwc_top $(addprefix --lib ,$(SS_LIB_FILES)) --blackbox iwc_slice \
        -o $(1)/equiv/in/ref.v $(5) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }; \
    sed -e "s|@TOP@|iwc_top|" \
        -e "s|@LIBS@|$(call equiv_list,$(patsubst %,'%',$(SS_LIB_FILES)))|" \
        -e "s|@CLOCKS@|'clk_core', 'clk_reg'|" -e "s|@THREADS@|$(NUM_CORES)|" -e "s|@WALL@|$(EQUIV_WALL)|" \
        $(ECO_EQUIV_TEMPLATE) > $(1)/equiv/job.yaml; \
    for round in $$(seq 1 $(ECO_ROUNDS)); do \
        LIB_FILES="$(SS_LIB_FILES)" python3 scripts/eco_cones.py --prefix $(or $(6),eco1) --extra-ends $(1)/extra_ends.txt \
            --patched-netlist $(1)/equiv/in/patched.v --renamed-netlist $(1)/equiv/in/new.v $(2) $(3) $(4) $(1)/edits.tcl $(1)/summary.txt || exit 1; \
        status=0; ( cd "$$(realpath $(1)/equiv)" && rm -f report.json && $(EQUIV) job.yaml > run_$$round.log 2>&1 ) || status=$$?; \
        grep -h "Verdict:" $(1)/equiv/run_$$round.log; \
        if [ $$status -eq 0 ]; then echo "eco cones: the patched netlist is proved equal to the new synthesis in round $$round"; break; fi; \
        if [ $$status -ne 1 ]; then tail -5 $(1)/equiv/run_$$round.log; echo "eco cones: no proof, exit $$status"; exit 1; fi; \
        python3 tools/eco_differences.py $(1)/equiv/report.json >> $(1)/extra_ends.txt || exit 1; \
        if [ $$round -eq $(ECO_ROUNDS) ]; then echo "eco cones: still different after $(ECO_ROUNDS) rounds"; exit 1; fi; \
    done
