// Time and strike blend

module mcs_lane_blend #(
  parameter ISSUE_INTERVAL = 4
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               available,
  input  wire [255:0]       node,
  input  wire [15:0]        fraction,
  input  wire [15:0]        width,
  input  wire               parity,
  input  wire [127:0]       row_even,
  input  wire [127:0]       row_odd,
  output wire               start,
  output wire               pop,
  output wire signed [15:0] sigma
);

  localparam UNITS  = (ISSUE_INTERVAL < 4) ? 2 : 1;
  localparam CYCLES = 4 / UNITS;

  localparam [1:0] LAST_CYCLE = (CYCLES == 4) ? 2'd3 : 2'd1;

  // Start at most once per frame
  reg [ISSUE_INTERVAL-1:1] recent;

  assign start = available && !(|recent);

  always @(posedge clk) begin
    if (reset)
      recent <= {(ISSUE_INTERVAL-1){1'b0}};
    else
      recent <= {recent[ISSUE_INTERVAL-2:1], start};
  end

  // Count the cycles of the time blend
  reg  [1:0] time_index;
  wire       time_active = start || (time_index != 2'd0);

  assign pop = time_active && (time_index == LAST_CYCLE);

  always @(posedge clk) begin
    if (reset)
      time_index <= 2'd0;
    else if (pop)
      time_index <= 2'd0;
    else if (time_active)
      time_index <= time_index + 2'd1;
  end

  // Track each cycle to its result, which leaves the dot product DOT_LATENCY cycles after its operands
  localparam DOT_LATENCY = 3;

  reg  [DOT_LATENCY:0]     track_valid;
  reg  [2*DOT_LATENCY+1:0] track_index;
  wire                     result_valid = track_valid[DOT_LATENCY];
  wire [1:0]               result_index = track_index[2*DOT_LATENCY +: 2];

  always @(posedge clk) begin
    if (reset)
      track_valid <= {(DOT_LATENCY+1){1'b0}};
    else
      track_valid <= {track_valid[DOT_LATENCY-1:0], time_active};
  end

  always @(posedge clk)
    track_index <= {track_index[2*DOT_LATENCY-1:0], time_index};

  // Time weights
  wire [47:0] weights = parity ? row_odd[63:16] : row_even[63:16];

  wire signed [16:0] value_weight0 = {weights[15], weights[15:0]};
  wire signed [16:0] value_weight1 = 17'sd16384 - value_weight0;
  wire signed [16:0] slope_weight0 = {weights[31], weights[31:16]};
  wire signed [16:0] slope_weight1 = {weights[47], weights[47:32]};

  reg signed [16:0] weight0;
  reg signed [16:0] weight1;
  reg signed [16:0] weight2;
  reg signed [16:0] weight3;

  always @(posedge clk) begin
    weight0 <= value_weight0;
    weight1 <= value_weight1;
    weight2 <= slope_weight0;
    weight3 <= slope_weight1;
  end

  // Time blend units
  wire [16*UNITS-1:0] unit_result;

  genvar u;
  generate
    for (u = 0; u < UNITS; u = u + 1) begin : gen_unit
      wire [1:0]  blend_index = (u == 0) ? time_index : time_index + 2'd2;
      wire [63:0] near_node   = blend_index[1] ? node[127:64] : node[63:0];
      wire [63:0] far_node    = blend_index[1] ? node[255:192] : node[191:128];

      reg signed [15:0] near_value;
      reg signed [15:0] far_value;
      reg signed [15:0] near_slope;
      reg signed [15:0] far_slope;
      wire signed [15:0] result;

      // Pick f and ft, or fx and fxt
      always @(posedge clk) begin
        near_value <= blend_index[0] ? near_node[31:16] : near_node[15:0];
        far_value <= blend_index[0] ? far_node[31:16] : far_node[15:0];
        near_slope <= blend_index[0] ? near_node[63:48] : near_node[47:32];
        far_slope <= blend_index[0] ? far_node[63:48] : far_node[47:32];
      end

      mcs_lane_dot #(
        .WEIGHT_WIDTH (17),
        .SHIFT        (14)
      ) u_dot (
        .clk     (clk),
        .weight0 (weight0),
        .weight1 (weight1),
        .weight2 (weight2),
        .weight3 (weight3),
        .value0  (near_value),
        .value1  (far_value),
        .value2  (near_slope),
        .value3  (far_slope),
        .result  (result)
      );

      assign unit_result[16*u +: 16] = result;
    end
  endgenerate

  // Collect g0, gx0, g1 and gx1
  wire [63:0] time_result;

  genvar d;
  generate
    for (d = 0; d < 4; d = d + 1) begin : gen_collect
      localparam integer COLLECT_INDEX = d % CYCLES;

      reg [15:0] value;

      always @(posedge clk)
        if (result_valid && ({30'd0, result_index} == COLLECT_INDEX))
          value <= unit_result[16*(d/CYCLES) +: 16];

      assign time_result[16*d +: 16] = value;
    end
  endgenerate

  // Hermite weights in strike
  reg  [15:0] fraction1;
  reg  [15:0] width1;
  reg  [15:0] fraction2;
  reg  [15:0] square2;
  reg  [15:0] width2;
  reg  [15:0] fraction3;
  reg  [15:0] square3;
  reg  [15:0] cube3;
  reg  [15:0] width3;
  wire [31:0] square_product = fraction1 * fraction1;
  wire [31:0] cube_product   = square2 * fraction2;

  always @(posedge clk) begin
    fraction1 <= fraction;
    width1 <= width;
    fraction2 <= fraction1;
    square2 <= square_product[30:15];
    width2 <= width1;
    fraction3 <= fraction2;
    square3 <= square2;
    cube3 <= cube_product[30:15];
    width3 <= width2;
  end

  // Form h00, h01, h10 and h11.
  // Take u from the same cycle as u2 and u3, so that each weight is held as long as the fraction.
  wire signed [18:0] fraction_wide = {3'd0, fraction3};
  wire signed [18:0] square_wide   = {3'd0, square3};
  wire signed [18:0] cube_wide     = {3'd0, cube3};
  wire signed [18:0] cube_double   = cube_wide <<< 1;
  wire signed [18:0] square_double = square_wide <<< 1;
  wire signed [18:0] square_triple = square_double + square_wide;
  wire signed [18:0] h00_sum       = cube_double - square_triple + 19'sd32768;
  wire signed [18:0] h01_sum       = square_triple - cube_double;
  wire signed [18:0] h10_sum       = cube_wide - square_double + fraction_wide;
  wire signed [18:0] h11_sum       = cube_wide - square_wide;

  reg signed [16:0] h00;
  reg signed [16:0] h01;
  reg signed [16:0] h10;
  reg signed [16:0] h11;
  reg        [15:0] width4;

  always @(posedge clk) begin
    h00 <= h00_sum[16:0];
    h01 <= h01_sum[16:0];
    h10 <= h10_sum[16:0];
    h11 <= h11_sum[16:0];
    width4 <= width3;
  end

  // Scale the slope weights by the bytes of the width
  wire signed [8:0] width_low  = {1'b0, width4[7:0]};
  wire signed [8:0] width_high = {1'b0, width4[15:8]};

  reg signed [24:0] e10_low;
  reg signed [24:0] e10_high;
  reg signed [24:0] e11_low;
  reg signed [24:0] e11_high;
  reg signed [16:0] h00_late;
  reg signed [16:0] h01_late;

  always @(posedge clk) begin
    e10_low <= h10 * width_low;
    e10_high <= h10 * width_high;
    e11_low <= h11 * width_low;
    e11_high <= h11 * width_high;
    h00_late <= h00;
    h01_late <= h01;
  end

  // Join the bytes
  wire signed [33:0] e10_low_wide  = {{9{e10_low[24]}}, e10_low};
  wire signed [33:0] e10_high_wide = {e10_high[24], e10_high, 8'd0};
  wire signed [33:0] e11_low_wide  = {{9{e11_low[24]}}, e11_low};
  wire signed [33:0] e11_high_wide = {e11_high[24], e11_high, 8'd0};
  wire signed [33:0] e10_product   = e10_low_wide + e10_high_wide;
  wire signed [33:0] e11_product   = e11_low_wide + e11_high_wide;

  reg signed [16:0] h00_later;
  reg signed [16:0] h01_later;
  reg signed [17:0] e10;
  reg signed [17:0] e11;

  always @(posedge clk) begin
    h00_later <= h00_late;
    h01_later <= h01_late;
    e10 <= e10_product[29:12];
    e11 <= e11_product[29:12];
  end

  // Register the strike operands
  reg signed [17:0] strike_weight0;
  reg signed [17:0] strike_weight1;
  reg signed [17:0] strike_weight2;
  reg signed [17:0] strike_weight3;
  reg signed [15:0] strike_value0;
  reg signed [15:0] strike_value1;
  reg signed [15:0] strike_value2;
  reg signed [15:0] strike_value3;

  always @(posedge clk) begin
    strike_weight0 <= {h00_later[16], h00_later};
    strike_weight1 <= {h01_later[16], h01_later};
    strike_weight2 <= e10;
    strike_weight3 <= e11;
    strike_value0 <= time_result[15:0];
    strike_value1 <= time_result[47:32];
    strike_value2 <= time_result[31:16];
    strike_value3 <= time_result[63:48];
  end

  // Blend in strike
  mcs_lane_dot #(
    .WEIGHT_WIDTH (18),
    .SHIFT        (15)
  ) u_strike_dot (
    .clk     (clk),
    .weight0 (strike_weight0),
    .weight1 (strike_weight1),
    .weight2 (strike_weight2),
    .weight3 (strike_weight3),
    .value0  (strike_value0),
    .value1  (strike_value1),
    .value2  (strike_value2),
    .value3  (strike_value3),
    .result  (sigma)
  );

endmodule
