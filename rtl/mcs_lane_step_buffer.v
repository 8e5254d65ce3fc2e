// Double-buffered step row

module mcs_lane_step_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         write,
  input  wire         write_parity,
  input  wire [127:0] row_in,
  output wire [127:0] row_even,
  output wire [127:0] row_odd
);

  wire even_clk;
  wire odd_clk;

  reg [117:0] even_value;
  reg [117:0] odd_value;

  // Drop the spare bits, which have no effect
  wire [117:0] packed_row = {row_in[127:16], row_in[5:0]};

  // Gate each buffer
  mcs_clock_gate u_even_gate (
    .clk          (clk),
    .enable       (write && !write_parity),
    .reset_active (reset),
    .test_enable  (scan_en),
    .gated_clk    (even_clk)
  );

  mcs_clock_gate u_odd_gate (
    .clk          (clk),
    .enable       (write && write_parity),
    .reset_active (reset),
    .test_enable  (scan_en),
    .gated_clk    (odd_clk)
  );

  always @(posedge even_clk)
    even_value <= packed_row;

  always @(posedge odd_clk)
    odd_value <= packed_row;

  // Restore the row layout
  assign row_even = {even_value[117:6], 10'd0, even_value[5:0]};
  assign row_odd = {odd_value[117:6], 10'd0, odd_value[5:0]};

endmodule
