// Four-term dot product

module mcs_lane_dot #(
  parameter WEIGHT_WIDTH = 17,
  parameter SHIFT        = 14
) (
  input  wire                           clk,
  input  wire signed [WEIGHT_WIDTH-1:0] weight0,
  input  wire signed [WEIGHT_WIDTH-1:0] weight1,
  input  wire signed [WEIGHT_WIDTH-1:0] weight2,
  input  wire signed [WEIGHT_WIDTH-1:0] weight3,
  input  wire signed [15:0]             value0,
  input  wire signed [15:0]             value1,
  input  wire signed [15:0]             value2,
  input  wire signed [15:0]             value3,
  output reg  signed [15:0]             result
);

  localparam PRODUCT_WIDTH = WEIGHT_WIDTH + 16;
  localparam SUM_WIDTH     = PRODUCT_WIDTH + 2;

  reg signed [PRODUCT_WIDTH-1:0] product0;
  reg signed [PRODUCT_WIDTH-1:0] product1;
  reg signed [PRODUCT_WIDTH-1:0] product2;
  reg signed [PRODUCT_WIDTH-1:0] product3;

  // Multiply
  always @(posedge clk) begin
    product0 <= weight0 * value0;
    product1 <= weight1 * value1;
    product2 <= weight2 * value2;
    product3 <= weight3 * value3;
  end

  // Add and scale
  wire signed [SUM_WIDTH-1:0] sum0 = {{2{product0[PRODUCT_WIDTH-1]}}, product0};
  wire signed [SUM_WIDTH-1:0] sum1 = {{2{product1[PRODUCT_WIDTH-1]}}, product1};
  wire signed [SUM_WIDTH-1:0] sum2 = {{2{product2[PRODUCT_WIDTH-1]}}, product2};
  wire signed [SUM_WIDTH-1:0] sum3 = {{2{product3[PRODUCT_WIDTH-1]}}, product3};
  wire signed [SUM_WIDTH-1:0] sum  = sum0 + sum1 + sum2 + sum3;
  wire signed [SUM_WIDTH-1:0] scaled = sum >>> SHIFT;

  // Saturate to 16 bits
  wire above = !scaled[SUM_WIDTH-1] && (|scaled[SUM_WIDTH-2:15]);
  wire below = scaled[SUM_WIDTH-1] && !(&scaled[SUM_WIDTH-2:15]);

  always @(posedge clk) begin
    if (above)
      result <= 16'sh7fff;
    else if (below)
      result <= 16'sh8000;
    else
      result <= scaled[15:0];
  end

endmodule
