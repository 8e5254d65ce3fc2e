# Top level settings

export DESIGN_NAME = lobelia_mcs
include $(FLOW_DIR)/common.mk

# Synthesis
# The partitions are hardened apart and stay black boxes here. Yosys resolves the whole hierarchy
# before it makes them black boxes, so their SRAM views are read too.
export SDC_FILE = $(FLOW_DIR)/sdc/lobelia_mcs.sdc
export LEVEL_SDC = $(SDC_FILE)
export SYNTH_BLACKBOXES = mcs_lane mcs_surface
export ADDITIONAL_LEFS = $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export MAX_ROUTING_LAYER = M7
