# Settings shared by every level

export PLATFORM = asap7
export FLOW_DIR PROJECT_DIR

# Constraints
# The flow reads each level's functional SDC, which holds scan_en at 0, and repairs hold on the shift
# paths from the shift SDC after the tree and after global routing. Sign-off reads the same two files.
export SHIFT_SDC = $(FLOW_DIR)/sdc/$(DESIGN_NAME)_shift.sdc

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1066.67
export SYNTH_HIERARCHICAL = 0

# Timing corners, with the macros' single views in both
# The corners read the kit's sequential views through run-time copies (make liberty-views,
# scripts/liberty_icg.py) whose clock gate arcs carry no condition. OpenSTA passes no rising edge
# through an ICG whose SE is held at 1 when its arc carries (ENA) + (!ENA * SE), so in the shift mode
# every gated register went untimed and kept its hold misses (sign-off -102.3 ps, run top_route_6).
CLOCK_GATE_LIBS = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(BUILD_DIR)/liberty/$(notdir $(lib)),$(lib)))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call CLOCK_GATE_LIBS,$(WC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(call CLOCK_GATE_LIBS,$(BC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
# The typical corner serves only the partitions' views, which sign-off reads for power and clock slew
export TYP_LIB_FILES = $(call CLOCK_GATE_LIBS,$(TC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)

# Floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/check_macros.tcl
export MACRO_KEEP_OUT = 2
export MACRO_ROWS_HALO_X = $(MACRO_KEEP_OUT)
export MACRO_ROWS_HALO_Y = $(MACRO_KEEP_OUT)
export POST_PDN_TCL = $(FLOW_DIR)/scripts/post_pdn.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Stitch the scan chains by location once the cells have their places, then check the constraints
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/check_supply.tcl

# Clock tree
# The SRAMs' clock pins leave the tree while it is built and join its register leaves after. Sourcing
# the SDC again after the tree moves the port budgets to the mean clock arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
# Hold repair closed at 10 ps on estimated parasitics left -1.5 ps at the surface after extraction, and
# flat timing reads hold inside a block a few ps worse than the block alone (run top_route_2).
export HOLD_SLACK_MARGIN = 20

# Repair
# Repair slew and capacitance with a margin for the extracted wires. Repaired to the limit itself on
# estimates, the surface kept 8 pins over the 320 ps slew limit and the top 241 (run top_route_2).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing and reports
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route.tcl
# The top runs the route ECO (scripts/route_eco.tcl) between detailed routing and the fillers
# (make top-final). The partitions do not, since their routes met timing without it.
export SKIP_REPORT_METRICS = 1
