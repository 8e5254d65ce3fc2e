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

# Partition views
# PARTITION_VIEWS = views_3_place selects the trial views written from the placed partitions.
PARTITION_VIEWS ?= views
export ADDITIONAL_LEFS += $(BUILD_DIR)/mcs_lane/results/asap7/mcs_lane/base/$(PARTITION_VIEWS)/mcs_lane.lef
export ADDITIONAL_LEFS += $(BUILD_DIR)/mcs_surface/results/asap7/mcs_surface/base/$(PARTITION_VIEWS)/mcs_surface.lef
export SLOW_LIB_FILES += $(foreach level,mcs_lane mcs_surface,$(BUILD_DIR)/$(level)/results/asap7/$(level)/base/$(PARTITION_VIEWS)/$(level)_slow.lib)
export FAST_LIB_FILES += $(foreach level,mcs_lane mcs_surface,$(BUILD_DIR)/$(level)/results/asap7/$(level)/base/$(PARTITION_VIEWS)/$(level)_fast.lib)

# Floorplan
# Two 34 um bands of top logic and channels flank the lane columns, and the surface sits at the die's
# center. The lanes of a column are 11.976 um apart, and every partition origin is a multiple of
# 0.048 um, so that the partitions' M4 and M5 pins fall on the top's tracks in every orientation.
export DIE_AREA = 0 0 408.024 231.12
export CORE_AREA = 0 0.27 408.024 230.85
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export MACRO_PLACE_HALO = $(MACRO_KEEP_OUT) $(MACRO_KEEP_OUT)
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_top.tcl

# Placement
# One scan chain on each clock
export SCAN_CHAINS = clk {20} host_clk {21}
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/top_pins_early.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export PLACE_DENSITY = 0.55

# Clock tree
# The H-tree to the partitions is built by script ahead of the tree builder, which then works only
# below the branch nets of the top's own registers.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/top_htree.tcl
export CLOCK_TRIM_TCL = $(FLOW_DIR)/scripts/top_trim.tcl
export PARTITION_VIEWS
