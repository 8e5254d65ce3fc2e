// Interval search of one lane

module mcs_surface_search (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,
  input  wire [511:0] knot_values,
  input  wire         head_valid,
  input  wire [15:0]  head_x,
  input  wire [5:0]   head_j,
  input  wire         grant,
  output wire         take,
  output reg          search_valid,
  output reg  [15:0]  search_x,
  output reg  [4:0]   lower,
  output reg  [3:0]   even_index,
  output reg  [3:0]   need,
  output reg  [11:0]  high,
  output reg  [4:0]   time_even,
  output reg  [4:0]   time_odd,
  output reg  [3:0]   route
);

  reg        compare_valid;
  reg [31:0] compare;
  reg [15:0] compare_x;
  reg [5:0]  compare_j;

  // Move the pipeline when the head is granted or a stage is empty
  wire advance = !search_valid | grant;

  assign take = !compare_valid | advance;

  // Compare x with every knot
  wire signed [15:0] signed_x = head_x;
  wire [31:0] below;

  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : gen_compare
      wire signed [15:0] knot = knot_values[16*k +: 16];
      assign below[k] = (knot <= signed_x);
    end
  endgenerate

  // Register the thermometer
  always @(posedge clk) begin
    if (reset)
      compare_valid <= 1'b0;
    else if (take)
      compare_valid <= head_valid;
  end

  wire compare_clock;

  mcs_clock_gate u_compare_gate (
    .clk          (clk),
    .enable       (take & head_valid),
    .reset_active (reset),
    .test_enable  (test_enable),
    .gated_clk    (compare_clock)
  );

  always @(posedge compare_clock) begin
    compare <= below;
    compare_x <= head_x;
    compare_j <= head_j;
  end

  // Count the knots at or below x
  wire [31:0] pair_sum;
  wire [23:0] quad_sum;
  wire [15:0] octet_sum;
  wire [9:0]  half_sum;

  genvar m;
  generate
    for (m = 0; m < 16; m = m + 1) begin : gen_pair
      assign pair_sum[2*m +: 2] = {1'b0, compare[2*m]} + {1'b0, compare[2*m+1]};
    end
    for (m = 0; m < 8; m = m + 1) begin : gen_quad
      assign quad_sum[3*m +: 3] = {1'b0, pair_sum[4*m +: 2]} + {1'b0, pair_sum[4*m+2 +: 2]};
    end
    for (m = 0; m < 4; m = m + 1) begin : gen_octet
      assign octet_sum[4*m +: 4] = {1'b0, quad_sum[6*m +: 3]} + {1'b0, quad_sum[6*m+3 +: 3]};
    end
    for (m = 0; m < 2; m = m + 1) begin : gen_half
      assign half_sum[5*m +: 5] = {1'b0, octet_sum[8*m +: 4]} + {1'b0, octet_sum[8*m+4 +: 4]};
    end
  endgenerate

  wire [5:0] count = {1'b0, half_sum[4:0]} + {1'b0, half_sum[9:5]};

  // Limit the interval to 0 to 30
  wire none_below = (count == 6'd0);
  wire all_below = count[5];
  wire [4:0] count_low = count[4:0];
  wire [4:0] next_lower = none_below ? 5'd0 : (all_below ? 5'd30 : count_low - 5'd1);
  wire [4:0] next_upper = none_below ? 5'd1 : (all_below ? 5'd31 : count_low);

  // Find the banks and addresses of the four nodes
  wire [3:0]  next_need;
  wire [11:0] next_high;

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : gen_residue
      localparam [1:0] RESIDUE = r;
      wire lower_here = (next_lower[1:0] == RESIDUE);
      assign next_need[r] = lower_here | (next_upper[1:0] == RESIDUE);
      assign next_high[3*r +: 3] = lower_here ? next_lower[4:2] : next_upper[4:2];
    end
  endgenerate

  wire [4:0] next_time_odd = compare_j[5:1];
  wire [4:0] next_time_even = compare_j[5:1] + {4'b0000, compare_j[0]};

  // Select crossbar routes for the even and odd strike columns
  wire even_high = next_lower[0] ? next_upper[1] : next_lower[1];
  wire odd_high = next_lower[0] ? next_lower[1] : next_upper[1];
  wire [3:0] next_route = {odd_high, even_high, compare_j[0], next_lower[0]};

  // Register the head for the arbiter
  always @(posedge clk) begin
    if (reset)
      search_valid <= 1'b0;
    else if (advance)
      search_valid <= compare_valid;
  end

  wire search_clock;

  mcs_clock_gate u_search_gate (
    .clk          (clk),
    .enable       (advance & compare_valid),
    .reset_active (reset),
    .test_enable  (test_enable),
    .gated_clk    (search_clock)
  );

  always @(posedge search_clock) begin
    search_x <= compare_x;
    lower <= next_lower;
    even_index <= next_upper[4:1];
    need <= next_need;
    high <= next_high;
    time_even <= next_time_even;
    time_odd <= next_time_odd;
    route <= next_route;
  end

endmodule
