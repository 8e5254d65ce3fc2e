// Interval fraction of one lane

module mcs_surface_fraction (
  input  wire          clk,
  input  wire          reset,
  input  wire          test_enable,
  input  wire [31:0]   lower_knot,
  input  wire [15:0]   upper_value,
  input  wire [15:0]   x,
  input  wire          granted,
  input  wire          read_valid,
  output reg  [15:0]   ret_u,
  output reg  [15:0]   ret_width
);

  // Subtract the lower knot
  wire [16:0] offset = {x[15], x} - {lower_knot[15], lower_knot[15:0]};
  wire [16:0] span = {upper_value[15], upper_value} - {lower_knot[15], lower_knot[15:0]};

  // Register the clamped distance, reciprocal and width
  reg [15:0] distance;
  reg [15:0] reciprocal;
  reg [15:0] width;

  // Zero a negative distance, because a negative product always clamps to u = 0
  always @(posedge clk) begin
    distance <= offset[16] ? 16'd0 : offset[15:0];
    reciprocal <= lower_knot[31:16];
    width <= span[16] ? 16'd0 : span[15:0];
  end

  // Multiply in two halves of the reciprocal
  reg [23:0] product_low;
  reg [23:0] product_high;
  reg [15:0] width_read;
  wire       product_clock;

  mcs_clock_gate u_product_gate (
    .clk          (clk),
    .enable       (granted),
    .reset_active (reset),
    .test_enable  (test_enable),
    .gated_clk    (product_clock)
  );

  always @(posedge product_clock) begin
    product_low <= distance * reciprocal[7:0];
    product_high <= distance * reciprocal[15:8];
    width_read <= width;
  end

  // Add the halves, scale and clamp u to 1.0
  wire [31:0] product = {8'b00000000, product_low} + {product_high, 8'b00000000};
  wire        saturated = (product >= 32'd4194432);
  wire [15:0] fraction = saturated ? 16'h8000 : product[22:7];
  wire        result_clock;

  mcs_clock_gate u_result_gate (
    .clk          (clk),
    .enable       (read_valid),
    .reset_active (reset),
    .test_enable  (test_enable),
    .gated_clk    (result_clock)
  );

  always @(posedge result_clock) begin
    ret_u <= fraction;
    ret_width <= width_read;
  end

endmodule
