# Top level, functional mode

# Core and host clocks
create_clock -name clk -period 1066.67 [get_ports clk]
create_clock -name host_clk -period 5000 [get_ports host_clk]
set_clock_uncertainty -setup 32 [get_clocks {clk host_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk host_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk host_clk}]
}

# Port drivers and loads
# The hand-off timing views are written with no driving cell on the clock ports, since
# write_timing_model would count it into every arc that the chip then times.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk host_clk}]
}
set_load 5 [all_outputs]

# Slew limit
# The partitions' timing views carry no slew limit on their input pins, so the repairs of the flow
# left the long nets to them unchecked, and the flat timing found pins inside the lanes at up to
# 1,285.7 ps (run top_eco_4). Hold every pin of the top, the partitions' pins among them, to the
# library's 320 ps.
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they get twice the derate of the cells. The partitions'
# SRAMs are loaded only when the design is read flat.
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  set views [get_lib_cells -quiet */$sram]
  if {[llength $views]} {
    set_timing_derate -early -cell_delay 0.90 $views
    set_timing_derate -late -cell_delay 1.10 $views
  }
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set host_outside [at_mean_arrival host_clk]

# Variates from the generator, west edge
set_input_delay {*}$core_outside -max 694 [get_ports {var_valid var_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {var_valid var_data*}]
set_output_delay {*}$core_outside -max 694 [get_ports var_ready]
set_output_delay {*}$core_outside -min 0 [get_ports var_ready]

# Results to the payoff reduction block, east edge
set_input_delay {*}$core_outside -max 480 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 480 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data*}]

# Register port, south edge
set_input_delay {*}$host_outside -max 2500 [get_ports {host_req host_we host_addr* host_wdata*}]
set_input_delay {*}$host_outside -min 0 [get_ports {host_req host_we host_addr* host_wdata*}]
set_output_delay {*}$host_outside -max 2500 [get_ports {host_ack host_rdata*}]
set_output_delay {*}$host_outside -min 0 [get_ports {host_ack host_rdata*}]

# Lane configuration
# The start spot and last step registers change only by a register write while no run is busy, and
# the register file cannot raise lane_start at the edge of such a write or the edge after it. Each
# lane reads its copies only once its registered start is high. tests/formal/lane_configuration.sv
# proves the register file's part, and the top bench checks the same on every lane
# (tests/top/top_tb.v). Those registers alone drive the lanes' configuration pins, so the
# exceptions name the pins. Named by their registers, they lost their start points when the flow
# resized the registers.
set lane_configuration [get_pins {u_lane*/cfg_spot* u_lane*/cfg_last_step*}]
# Give the paths to the lanes' configuration inputs two cycles for setup, as proved above.
set_multicycle_path 2 -setup -through $lane_configuration
# Keep their hold check at the launch edge.
set_multicycle_path 1 -hold -through $lane_configuration

# Scan ports in this mode
# The chip holds scan_en and every scan input at 0 in the functional mode. The scan flops then capture
# their functional inputs, and the partitions' views, which carry the shift arcs as well, see constant
# scan inputs. The scan outputs follow the last flop of each chain and keep half a period. The flow
# and sign-off both read this. The flow repairs hold on the shift paths from the shift mode's own SDC
# (scripts/shift_hold.tcl).
# Chains 0 to 20 shift on clk and chain 21 on host_clk.
set core_scan_ports {scan_en}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_ports -filter "direction == input"]
set core_scan_outputs [get_ports $core_scan_ports -filter "direction == output"]
set_input_delay {*}$core_outside -max 533 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 533 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$host_outside -max 2500 [get_ports {scan_in[21]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$host_outside -max 2500 [get_ports {scan_out[21]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[21]}]
set_case_analysis 0 [get_ports {scan_en scan_in*}]

# Asynchronous resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$host_outside 0 [get_ports host_rst_n]

# rst_n changes at any time and enters a two-flop synchronizer on clk: bound it by one clk period.
set_max_delay 1066.67 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, and the synchronizer resolves its timing.
set_false_path -hold -from [get_ports rst_n]
# host_rst_n changes at any time and enters a two-flop synchronizer on host_clk: bound it by one host_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports host_rst_n]
# host_rst_n has no hold relation to host_clk, and the synchronizer resolves its timing.
set_false_path -hold -from [get_ports host_rst_n]

# Crossings between clk and host_clk
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer or carries data that the
# handshake holds stable, so each is bounded by one period of the capturing clock and has no hold check.
# Bound host_clk to clk crossings by one clk period.
set_max_delay 1066.67 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
# Drop hold on host_clk to clk crossings, which have no phase relation.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
# Bound clk to host_clk crossings by one host_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
# Drop hold on clk to host_clk crossings, which have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
