# Lane partition settings

export DESIGN_NAME = mcs_lane
include $(FLOW_DIR)/common.mk

# Synthesis
export SDC_FILE = $(FLOW_DIR)/sdc/mcs_lane.sdc
export LEVEL_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Map the multipliers to Booth encoding. Yosys's default array left the diffusion products
# (sigma_root_dt times a variate) 36 cells deep and 27.7 ps short after routing (run top_route_2);
# with Booth encoding the placed lane went from -8.0 ps to +31.5 ps with 2% less cell area (run
# lane_booth_1).
export SYNTH_ARGS = -noabc -booth

# Floorplan
# Synthesis gave 5,856 um2 of cells with 4,253 flops, 6,166 um2 once the flops are SDFHx1 (0.3645 um2
# each), and the state SRAM takes 361 um2. At 54% that needs 12,088 um2 of core, about 110 um square.
# The outline is 0.024 + 0.096n um both ways, so that mirrored copies keep their M4 and M5 pins and the
# center clock pin on the top's tracks, and a whole number of sites and an even number of rows.
# The core leaves one row free at the north and south edges, where the outer rails would get no vias.
export DIE_AREA = 0 0 110.808 109.08
export CORE_AREA = 0 0.27 110.808 108.81
export TARGET_UTILIZATION = 54
export MAX_ROUTING_LAYER = M5
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/lane_macros.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_partition.tcl
# The last M5 strap pair stands 0.26 um inside the east edge, and its via stacks' M4 pads shorted the
# edge pins (run top_route_3), so the straps within 0.4 um of an edge are taken out with their stacks.
export EDGE_VIA_CLEARANCE = 0.4

# Placement
# Four scan chains on the core clock
export SCAN_CHAINS = clk {0 1 2 3}
export SCAN_OUT_BUFFER_AT_PORT = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/lane_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/lane_edge.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/lane_edge_release.tcl
export PLACE_DENSITY = 0.62

# Clock tree
# Delay the tree at the clock pin so that the lanes' registers arrive with the surface's. On run
# clean_checkout_8's lane the mean register arrival was 216.9 ps on estimates after the tree and
# 189.2 ps routed, where the surface's registers arrived 58.7 ps later, taps matched. The target
# is the estimate plus that difference (script clock_root_delay.tcl).
export CLOCK_ROOT_TARGET = 275.6

# Routing
# With the platform's 25% reserve, global routing overflowed by 336 along the east edge, where the
# gather inputs take their hold buffers (run lane_route_1), and by 3 with 15%. A 10% reserve leaves
# the router room.
export GRT_LAYER_ADJUSTMENT = 0.10

# Finishing
# Swap cells of the routed lane's failing setup paths to SLVT until setup reaches 3 ps, as the surface
# and the top do. With its tree delayed at the clock pin, the lane's input registers clocked 26 ps
# before the mean that the port budgets count from, and its sign-off failed setup by 8.8 ps from
# step_row[5] through ten hold buffers (run clean_checkout_9, first route).
export VT_ECO_SLACK_PS = 3
