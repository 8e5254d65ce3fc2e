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
# Merge the partitions' routed layouts into the top's GDS
export ADDITIONAL_GDS = $(foreach level,mcs_lane mcs_surface,$(BUILD_DIR)/$(level)/results/asap7/$(level)/base/6_final.gds)

# Floorplan
# Two 34 um bands of top logic and channels flank the lane columns, and the surface sits at the die's
# center. The lanes of a column are 11.928 um apart, and every partition origin is a multiple of
# 0.048 um, so that the partitions' M4 and M5 pins fall on the top's tracks in every orientation.
export DIE_AREA = 0 0 408.024 231.12
export CORE_AREA = 0 0.27 408.024 230.85
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export MACRO_PLACE_HALO = $(MACRO_KEEP_OUT) $(MACRO_KEEP_OUT)
# Fencing the units in their bands (scripts/top_bands.tcl) made global placement diverge (GPL-0305,
# run top_trial_1), so the top is placed unfenced for now.
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_top.tcl

# Placement
# One scan chain on each clock, its flops grouped by clock net
# Stitched by location alone, the chain hopped between gated and free branches, and hold repair on
# the shift paths ran out of buffers after the tree (RSZ-0060, 4,506 inserted, -55 ps left).
export SCAN_CHAINS = clk {20} host_clk {21}
export SCAN_GROUP_BY_CLOCK = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/top_pins_early.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_collector.tcl
export PLACE_DENSITY = 0.55
# Global placement stops at 10% overflow and leaves some cells deep inside the partitions, beyond
# the legalizer's default reach (DPL-0036), so the legalizer searches 100 um. Run to 5%, global
# placement diverged with cells trapped inside the partitions (GPL-0305).
export DETAIL_PLACEMENT_ARGS = -max_displacement 100
export ROUTE_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)

# Clock tree
# The tree builder balances the top's own registers from the clk pin, with the partitions' clock
# pins detached. The scripted H-tree to the partitions follows it, and the trim aligns the two.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/top_cts_prepare.tcl
export CLOCK_TRIM_TCL = $(FLOW_DIR)/scripts/top_htree.tcl
# Leave the trim out and report its estimates. The lanes' clock root delay now aligns their
# registers with the surface's and the top's after routing (run clean_checkout_9, means 443.4 to
# 454.5 ps), and on placement estimates the lanes look 73 ps later than after routing, so the trim
# would put three buffers ahead of the top's tree and two ahead of the surface tap.
export TOP_CLOCK_TRIM = 0
# Move clock buffers that stand more than 20 um from the registers they drive onto them. The builder
# left the last buffers of the top's small gated trees beside their clock gates, up to 138 um away,
# which gave 221 ps of clock slew on estimates and 286 ps at 51 pins after routing (run top_route_3).
# A buffer every 40 um along the branches (CTS_BUF_DISTANCE) changed the register arrivals by under
# 1 ps, and balancing each gated tree against the free registers (CLOCK_GATE_BALANCE, script
# clock_gate_balance.tcl) brought the worst gate from 61 to 45 ps off but left the spread at 235 ps,
# so neither is used (run top_clock_1).
export CLOCK_LOAD_REACH = 20
# Balance the top's clock branches to the 99th percentile of its register arrivals, after the tree
# builder's delay buffers are taken out (clock_branch_balance.tcl). The routed top's registers then
# spread 169.8 ps against 225.2 ps on the builder's tree, and the latest register of the design
# arrives at 545.1 ps against 611.5 ps (runs top_route_6 and top_route_5, make clock-figures).
export CLOCK_BRANCH_BALANCE = 0.99
# Split host_clk's leaves wider than 30 um. The host port's registers line the south edge at their
# pins, and its leaves ran 118 um each (run top_route_2).
export CLOCK_LEAF_SPLIT = host_clk
export CLOCK_LEAF_SPAN = 30
# Repair hold to 10 ps at the top. With the partitions' 20 ps, the repair after the tree found 4,238
# endpoints, most of them scan inputs behind the top's own tree, and stopped at its buffer cap
# (RSZ-0060, 4,559 buffers).
export HOLD_SLACK_MARGIN = 10
export PARTITION_VIEWS

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/pre_final_report.tcl

# Routing
# With the platform's 25% reserve, global routing did not converge over the surface and at the east
# band (11,266 congested tiles after 5 extra iterations, run top_trial_1).
export GRT_LAYER_ADJUSTMENT = 0.10
# Reserve 5% of M6 and M7. The grid's M5 to M8 via stacks over the partitions already take 18.8% of
# M6 and 11.2% of M7. This did not change the first route, which ended with 233 overflows against
# 225 at 10%, 209 of them on M5 (run top_route_5). Trial routes of the same database with no clocks
# defined ended without overflow at both 10% and 5%, so the overflow comes with the clock nets, which
# are held to M4 to M7. The setting stays since run top_route_5 was made with it.
export GRT_LAYER_RANGE_ADJUSTMENTS = M6-M7 0.05
# Let detailed routing take what overflow global routing leaves, which sign-off's routing check then
# reports. Global routing of the top ended its 30 extra iterations still congested in the trial runs.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Skip the stock antenna repair after global routing, since the kit has no antenna rules and no
# diode cell. It was first taken for the cause of EST-0005 at the end of the stage, but the stage
# stopped the same way without it (run top_route_4); the cause was the order in post_global_route.tcl.
export SKIP_ANTENNA_REPAIR = 1
# Route ECO (route_eco.tcl, after detailed routing)
# Read the routed top over the partitions' current LEF views, so that a partition rebuilt after the
# top was routed passes sign-off's LEF comparison. Then delay the early H-tree taps to the latest
# one on the extracted delays, which after routing differed by 63 ps (run top_route_6).
export ECO_RELOAD_ABSTRACTS = 1
export ECO_TAP_TRIM = 1
# Move the late port registers' clock loads onto earlier nets ahead of the trim (clock_moves.tcl).
# The result collector's and the variate registers sat up to 70 ps after the mean on branches that
# cross a partition unbuffered (run top_eco_2).
export ECO_CLOCK_MOVES = $(FLOW_DIR)/lobelia_mcs/clock_moves.tcl
# Leave the detoured buffer chains as they are (route_eco_straighten.tcl). On run clean_checkout_2's
# detailed route, 282 chains of 1,079 buffers carried 110 mm of wire for 64 mm between their ends,
# but placed on the straight line and moved off the partitions along it, they routed to setup
# -373.3 ps, 206 pins over the slew limit up to 1,382 ps and fast hold -57.0 ps (run clean_checkout_4).
export ECO_STRAIGHTEN = 0
# Judge the moves on Steiner estimates with the clock wire's resistance and capacitance at 0.75 of
# the platform's. At the platform's values the estimated mean clock arrival came 63 to 74 ps after
# the extracted one, at half of them 83 to 89 ps ahead, and at 0.75 of them 11 to 19 ps ahead (the
# detailed routes of runs top_route_6 and clean_checkout_2). The moves' slew guard is 60 ps.
export ECO_CLOCK_MOVE_WIRE_SCALE = 0.75
# Hand registers at the end of long clock stubs to a leaf of their own tree beside them
# (route_eco_clock_strays.tcl). In run clean_checkout_5 one collector register hung 60 um from its
# leaf, with 62.1 ps of clock slew at the typical corner against the limit of 60 ps.
export ECO_CLOCK_STRAYS = 1
# Split the two-pin clock nets whose load sees more than 256 ps of slew on the route with a clock
# buffer on their own route. The west channel's branch runs 233 um around the surface's south end.
# The slew pass splits the clock nets with a load over the slew limit as well.
export ECO_CLOCK_REPEATERS = 1
# Take hold buffers off the paths that fail setup after the repair, timed one corner a session,
# down to 5 ps of predicted hold at the fast corner. The repair pass's hold repair, timing both
# corners in one session, put three more on each variate input path, which then failed setup by up
# to 27.8 ps at 36 endpoints with 18 to 30 ps of hold to spare (run top_eco_3). The prediction
# takes the buffer's whole early delay with its output wire, and at a target of 10 ps four of those
# paths would have kept failing.
export ECO_UNBUFFER = 1
export ECO_UNBUFFER_HOLD_TARGET = 5
# Size up the drivers of the data nets over the slew limit in the same closing pass. Of the 19 pins
# over it in run top_eco_3, 11 hang on single drive inverters and three-drive buffers, on nets of
# 170 to 210 um across the surface.
export ECO_SLEW_SIZING = 1
# Size the nets to 20 ps under the limit and watch every pin within 20 ps of it, since routing the
# changed nets again moved their slew by up to 29 ps (run clean_checkout_5). A net of 16 loads or
# more that the largest twin leaves over the margin is split between its driver and a copy.
export ECO_SLEW_SIZING_MARGIN = 20
export ECO_SLEW_WATCH_MARGIN = 20
export ECO_SLEW_CLONE_FANOUT = 16
# Split the two-pin nets that sizing leaves over the limit with a repeater on their own route
# (route_eco_repeaters.tcl). On run clean_checkout_2's repaired route, stopped after global routing,
# five of the six such nets took one, among them scan_chain_out_20 to scan_out[20] and the hop of
# lane_start's tree that crosses the surface.
export ECO_REPEATERS = 1
# Split as well each two-pin hop of a failing setup path whose wire takes more than 50 ps at the
# slow corner. The step table's read data crossed the die in hops of 73 and 89 ps of wire.
export ECO_REPEATER_WIRE_DELAY = 50
# Size and split once more, in a slew pass, the pins that the closing pass's route leaves over the
# slew limit, and route those nets again. The repeater that the closing pass put 211 um along
# host_rdata[28]'s 318 um route was routed back with 99 um of M3 between its driver and its input,
# which then saw 425.4 ps (run clean_checkout_7). The closing pass estimates nothing for its new
# nets, so only their route shows such a miss.
export ECO_SLEW_PASS = 1
# Let the slew pass split nets of several loads, clock nets among them, with a repeater on the route
# shared by their violating loads (route_eco_repeaters.tcl). The closing pass's route of run
# clean_checkout_10 left ten leaf buffer inputs of clknet_3_3_0_clk_regs at 402 to 422 ps, 292 um of
# route from their driver across the surface, and wire6826's input at 531.6 ps, 290 um around lane 3.
export ECO_REPEATER_SPLIT_PASSES = slew
# Repair hold once more, to 5 ps at the fast corner, on the slew pass's route, in a hold pass
# (route_eco_hold.tcl). The slew pass splits clock nets after every other hold repair, and a
# split moves the clock of the registers behind its repeater against the rest of their paths.
export ECO_HOLD_PASS = 1
export ECO_HOLD_PASS_MARGIN = 5
# Leave out the ports pass (route_eco_port_chains.tcl), which lays the buffer chains of the output
# ports that still fail setup along the channels. In run top_slew_1 the chain from u_lane1's
# scan_out[3] ran 348 um round the die's south-east corner to scan_out[7], against 230 um through
# the channels, and missed the port's functional budget by 23.8 ps. In run top_ports_1 the pass
# moved its three buffers onto the channel path, and the detailed route of their four nets held 60
# violations from its third iteration on, with the buffers on the channels' edges and again at
# their middles, and was stopped.
export ECO_PORT_PASS = 0
# Repair setup by sizing alone and leave slew to the stages before routing. The top's long nets
# cross the lane columns, where no repeater can stand, so the ECO's repair_design buffers and its
# clock wire buffers (ECO_CLOCK_WIRE) were legalized back to the ends of their nets, and the routed
# slew rose from 566 ps to 1,046 ps, setup from -75.7 ps to -246.5 ps (run top_eco_2, first try).
export ECO_REPAIR_DESIGN = 0
export ECO_SETUP_SIZING_ONLY = 1
# Swap cells of the finished top's failing setup paths to SLVT until setup reaches 3 ps. After the
# route ECO the final report's timing read -67.5 ps, and 13 swaps took it to -8.1 ps (run top_eco_2).
export VT_ECO_SLACK_PS = 3
# Stop detailed routing after 20 iterations. The first routed run (top_route_1, run B) held 44
# violations from the 12th to the 16th iteration without progress, and top_route_3 stopped at its 12th
# with 4 left. Sign-off's routing check reports what remains.
export DETAILED_ROUTE_END_ITERATION = 20
