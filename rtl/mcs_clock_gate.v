// Clock gate wrapper

module mcs_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire reset_active,
  input  wire test_enable,
  output wire gated_clk
);

  // Open the gate during reset so that synchronous resets reach the gated flops
  wire open = enable | reset_active;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
