# Top level, scan shift mode

# Core and host clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name host_clk -period 10000 [get_ports host_clk]
set_clock_uncertainty -setup 32 [get_clocks {clk host_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk host_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk host_clk}]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Slew limit
# Hold every pin of the top, the partitions' pins among them, to the library's 320 ps, as in the
# functional mode.
set_max_transition 320 [current_design]

# Hold the scan enable for the whole mode
set_case_analysis 1 [get_ports scan_en]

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

# Port budget
# Chain 21 and the register port run on host_clk, every other port on clk.
set host_inputs [get_ports {host_req host_we host_addr* host_wdata* scan_in[21]}]
set host_outputs [get_ports {host_ack host_rdata* scan_out[21]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {![string match host_* $name] && $name ni {rst_n scan_in[21]}} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_name $port]
  if {![string match host_* $name] && $name ne {scan_out[21]}} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$host_outside -max 3000 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 3000 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# Asynchronous resets
set_input_delay {*}$core_outside -max 3000 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$host_outside -max 3000 [get_ports host_rst_n]
set_input_delay {*}$host_outside -min 0 [get_ports host_rst_n]

# rst_n changes at any time and enters a two-flop synchronizer on clk: bound it by one clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, and the synchronizer resolves its timing.
set_false_path -hold -from [get_ports rst_n]
# host_rst_n changes at any time and enters a two-flop synchronizer on host_clk: bound it by one host_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports host_rst_n]
# host_rst_n has no hold relation to host_clk, and the synchronizer resolves its timing.
set_false_path -hold -from [get_ports host_rst_n]

# Crossings between clk and host_clk
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer or carries data that the
# handshake holds stable, so each is bounded by one period of the capturing clock and has no hold check.
# Bound host_clk to clk crossings by one clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
# Drop hold on host_clk to clk crossings, which have no phase relation.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
# Bound clk to host_clk crossings by one host_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
# Drop hold on clk to host_clk crossings, which have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
