ifndef ASAP7_MK
ASAP7_MK := 1

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R

# MACROS
MACROS := fakeram_32x46 fakeram_256x128 fakeregfile_128x64
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The tag macro's model counts its accesses into a package of the testbench,
# which is read wherever the models are.
MACRO_MODELS := tb/iwc_ram_access_pkg.sv $(sort $(wildcard models/*.v))

# LIBERTY BY CORNER
# RVT and LVT serve the logic and SLVT the late paths, within the
# specification's share of SLVT cells.
corner_libs = $(foreach vt,RVT LVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export SS_LIB_FILES := $(call corner_libs,SS)
export TT_LIB_FILES := $(call corner_libs,TT)
export FF_LIB_FILES := $(call corner_libs,FF)

# CELLS
# The smallest drive strengths are left out for routability, as the platform
# does. Flops are mapped only to DFFHQN, whose scan twin is SDFH, and scan
# flops are swapped in after the floorplan.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
NO_SCAN_TWIN := DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
export DONT_USE_CELLS := $(PLATFORM_DONT_USE) $(NO_SCAN_TWIN)
export SYNTH_DONT_USE := $(DONT_USE_CELLS) SDFH*

# ROUTING LAYERS
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6

# RUNS
export NUM_CORES := 4

# CONTENT STAMPS
# A stage depends on a stamp of its sources rather than on their dates, since
# a fresh checkout dates every file anew. The stamp holds the sources' md5
# sums and is rewritten only when one of them, or the list, changes.
content_stamp = mkdir -p $(@D) && md5sum $(filter-out FORCE,$^) > $@.new && \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

endif
