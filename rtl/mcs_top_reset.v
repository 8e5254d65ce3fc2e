// Top reset synchronizers

module mcs_top_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire host_clk,
  input  wire host_rst_n,
  output wire core_port_enable,
  output wire core_reset_n,
  output wire host_reset_n
);

  wire core_reset_sync_n;
  reg  core_reset_delay_n;
  reg  core_reset_out_n;

  // Synchronize assertion and release
  mcs_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_sync_n)
  );

  mcs_sync u_host_sync (
    .clk      (host_clk),
    .async_in (host_rst_n),
    .sync_out (host_reset_n)
  );

  // Delay the core logic reset by two cycles
  // The ports close straight from the synchronizer, so the logic behind
  // them enters reset two edges after the ports and leaves it two edges later.
  always @(posedge clk) begin
    core_reset_delay_n <= core_reset_sync_n;
    core_reset_out_n <= core_reset_delay_n;
  end

  assign core_port_enable = core_reset_sync_n;
  assign core_reset_n = core_reset_out_n;

endmodule
