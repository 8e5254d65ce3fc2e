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

  localparam PART_WIDTH    = WEIGHT_WIDTH + 8;
  localparam PRODUCT_WIDTH = WEIGHT_WIDTH + 16;
  localparam PAIR_WIDTH    = PRODUCT_WIDTH + 1;
  localparam SUM_WIDTH     = PRODUCT_WIDTH + 2;

  // Split each value into an unsigned low byte and a signed high byte
  wire signed [8:0] value0_low  = {1'b0, value0[7:0]};
  wire signed [8:0] value1_low  = {1'b0, value1[7:0]};
  wire signed [8:0] value2_low  = {1'b0, value2[7:0]};
  wire signed [8:0] value3_low  = {1'b0, value3[7:0]};
  wire signed [7:0] value0_high = value0[15:8];
  wire signed [7:0] value1_high = value1[15:8];
  wire signed [7:0] value2_high = value2[15:8];
  wire signed [7:0] value3_high = value3[15:8];

  // Multiply by bytes
  reg signed [PART_WIDTH-1:0] part0_low;
  reg signed [PART_WIDTH-1:0] part1_low;
  reg signed [PART_WIDTH-1:0] part2_low;
  reg signed [PART_WIDTH-1:0] part3_low;
  reg signed [PART_WIDTH-1:0] part0_high;
  reg signed [PART_WIDTH-1:0] part1_high;
  reg signed [PART_WIDTH-1:0] part2_high;
  reg signed [PART_WIDTH-1:0] part3_high;

  always @(posedge clk) begin
    part0_low <= weight0 * value0_low;
    part1_low <= weight1 * value1_low;
    part2_low <= weight2 * value2_low;
    part3_low <= weight3 * value3_low;
    part0_high <= weight0 * value0_high;
    part1_high <= weight1 * value1_high;
    part2_high <= weight2 * value2_high;
    part3_high <= weight3 * value3_high;
  end

  // Join the bytes of each product and add them in pairs
  wire signed [PAIR_WIDTH-1:0] low0  = {{9{part0_low[PART_WIDTH-1]}}, part0_low};
  wire signed [PAIR_WIDTH-1:0] low1  = {{9{part1_low[PART_WIDTH-1]}}, part1_low};
  wire signed [PAIR_WIDTH-1:0] low2  = {{9{part2_low[PART_WIDTH-1]}}, part2_low};
  wire signed [PAIR_WIDTH-1:0] low3  = {{9{part3_low[PART_WIDTH-1]}}, part3_low};
  wire signed [PAIR_WIDTH-1:0] high0 = {part0_high[PART_WIDTH-1], part0_high, 8'd0};
  wire signed [PAIR_WIDTH-1:0] high1 = {part1_high[PART_WIDTH-1], part1_high, 8'd0};
  wire signed [PAIR_WIDTH-1:0] high2 = {part2_high[PART_WIDTH-1], part2_high, 8'd0};
  wire signed [PAIR_WIDTH-1:0] high3 = {part3_high[PART_WIDTH-1], part3_high, 8'd0};
  wire signed [PAIR_WIDTH-1:0] low01  = low0 + low1;
  wire signed [PAIR_WIDTH-1:0] high01 = high0 + high1;
  wire signed [PAIR_WIDTH-1:0] low23  = low2 + low3;
  wire signed [PAIR_WIDTH-1:0] high23 = high2 + high3;

  reg signed [PAIR_WIDTH-1:0] pair0;
  reg signed [PAIR_WIDTH-1:0] pair1;

  always @(posedge clk) begin
    pair0 <= low01 + high01;
    pair1 <= low23 + high23;
  end

  // Add the pairs and scale
  wire signed [SUM_WIDTH-1:0] sum0   = {pair0[PAIR_WIDTH-1], pair0};
  wire signed [SUM_WIDTH-1:0] sum1   = {pair1[PAIR_WIDTH-1], pair1};
  wire signed [SUM_WIDTH-1:0] sum    = sum0 + sum1;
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
