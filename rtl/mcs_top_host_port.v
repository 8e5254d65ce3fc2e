// Register port host side

module mcs_top_host_port (
  input  wire        host_clk,
  input  wire        host_reset_n,
  input  wire        scan_en,

  // Register port
  input  wire        host_req,
  input  wire        host_we,
  input  wire [15:0] host_addr,
  input  wire [31:0] host_wdata,
  output wire        host_ack,
  output reg  [31:0] host_rdata,

  // Request towards the core
  output reg         request,
  output reg         request_write,
  output reg  [15:0] request_address,
  output reg  [31:0] request_data,
  input  wire        core_ack,
  input  wire [31:0] core_read_data
);

  reg  request_sampled;
  reg  ack;
  wire core_ack_sync;
  wire holding_clk;
  wire read_clk;

  // Synchronize the core acknowledge
  mcs_sync u_ack_sync (
    .clk      (host_clk),
    .async_in (core_ack),
    .sync_out (core_ack_sync)
  );

  // Start only after the previous access has closed on both sides
  wire start = request_sampled & ~ack & ~request & ~core_ack_sync;
  wire finish = request & core_ack_sync;

  // Sequence the handshake
  always @(posedge host_clk) begin
    if (!host_reset_n) begin
      request_sampled <= 1'b0;
      request <= 1'b0;
      ack <= 1'b0;
    end else begin
      request_sampled <= host_req;
      // Clear the flag whenever host_req is low. A legal controller holds host_req
      // until host_ack, so this drops only a flag left from power-up, which the
      // core would otherwise serve when its reset ends before the host reset.
      if (start)
        request <= 1'b1;
      else if (finish | ~request_sampled)
        request <= 1'b0;
      if (finish)
        ack <= 1'b1;
      else if (!request_sampled)
        ack <= 1'b0;
    end
  end

  // Hold the request fields
  // The gate stays closed during a host reset, because the core may still be
  // capturing these registers while the reset clears the request flag.
  mcs_clock_gate u_holding_gate (
    .clk          (host_clk),
    .enable       (start),
    .reset_active (1'b0),
    .test_enable  (scan_en),
    .gated_clk    (holding_clk)
  );

  always @(posedge holding_clk) begin
    request_write <= host_we;
    request_address <= host_addr;
    request_data <= host_wdata;
  end

  // Capture the core read data
  mcs_clock_gate u_read_gate (
    .clk          (host_clk),
    .enable       (finish),
    .reset_active (~host_reset_n),
    .test_enable  (scan_en),
    .gated_clk    (read_clk)
  );

  always @(posedge read_clk)
    host_rdata <= core_read_data;

  // Close the port straight from the reset synchronizer
  assign host_ack = ack & host_reset_n;

endmodule
