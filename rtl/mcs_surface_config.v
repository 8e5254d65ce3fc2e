// Configuration access

module mcs_surface_config (
  input  wire          clk,
  input  wire          reset,
  input  wire          test_enable,
  input  wire          cfg_valid,
  input  wire          cfg_write,
  input  wire          cfg_knot,
  input  wire [10:0]   cfg_addr,
  input  wire [63:0]   cfg_wdata,
  input  wire [31:0]   knot_word,
  input  wire [63:0]   node_word,
  output wire [1023:0] knots,
  output wire          knot_read,
  output wire [4:0]    knot_index,
  output wire          node_take,
  output wire          node_write,
  output wire [2:0]    node_bank,
  output wire [7:0]    node_address,
  output reg  [63:0]   write_data,
  output reg           cfg_done,
  output reg  [63:0]   cfg_rdata
);

  // Register the port
  reg        access_valid;
  reg        access_write;
  reg        access_knot;
  reg [10:0] access_address;
  reg [63:0] access_data;

  always @(posedge clk) begin
    if (reset)
      access_valid <= 1'b0;
    else
      access_valid <= cfg_valid;
  end

  always @(posedge clk) begin
    access_write <= cfg_write;
    access_knot <= cfg_knot;
    access_address <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // Map node (k, t) to bank {t[0], k[1:0]} and address {k[4:2], t[5:1]}
  assign knot_read = access_valid & access_knot;
  assign knot_index = access_address[4:0];
  assign node_take = access_valid & !access_knot;
  assign node_write = access_write;
  assign node_bank = {access_address[0], access_address[7:6]};
  assign node_address = {access_address[10:8], access_address[5:1]};

  // Hold the knots behind one clock gate each
  wire knot_store = access_valid & access_write & access_knot;

  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : gen_knot
      localparam [4:0] INDEX = k;
      wire       knot_clock;
      reg [31:0] knot;

      // Keep these gates shut during reset, because the knots must survive a core reset
      mcs_clock_gate u_gate (
        .clk          (clk),
        .enable       (knot_store & (access_address[4:0] == INDEX)),
        .reset_active (1'b0),
        .test_enable  (test_enable),
        .gated_clk    (knot_clock)
      );

      always @(posedge knot_clock) begin
        knot <= access_data[31:0];
      end

      assign knots[32*k +: 32] = knot;
    end
  endgenerate

  // Stage the node write data for the banks
  wire write_clock;

  mcs_clock_gate u_write_gate (
    .clk          (clk),
    .enable       (node_take & access_write),
    .reset_active (reset),
    .test_enable  (test_enable),
    .gated_clk    (write_clock)
  );

  always @(posedge write_clock) begin
    write_data <= access_data;
  end

  // Capture the knot read from the shared knot selector
  reg [31:0] knot_data;
  wire       knot_clock;

  mcs_clock_gate u_knot_read_gate (
    .clk          (clk),
    .enable       (knot_read),
    .reset_active (reset),
    .test_enable  (test_enable),
    .gated_clk    (knot_clock)
  );

  always @(posedge knot_clock) begin
    knot_data <= knot_word;
  end

  // Time the access to finish four cycles after the request
  reg bank_valid;
  reg data_valid;
  reg bank_knot;
  reg data_knot;

  always @(posedge clk) begin
    if (reset) begin
      bank_valid <= 1'b0;
      data_valid <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      bank_valid <= access_valid;
      data_valid <= bank_valid;
      cfg_done <= data_valid;
    end
  end

  always @(posedge clk) begin
    bank_knot <= access_knot;
    data_knot <= bank_knot;
  end

  // Return the knot or the node read through the lane 0 crossbar
  wire read_clock;

  mcs_clock_gate u_read_gate (
    .clk          (clk),
    .enable       (data_valid),
    .reset_active (reset),
    .test_enable  (test_enable),
    .gated_clk    (read_clock)
  );

  always @(posedge read_clock) begin
    cfg_rdata <= data_knot ? {32'h00000000, knot_data} : node_word;
  end

endmodule
