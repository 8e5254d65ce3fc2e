// Request former

module mcs_lane_request (
  input  wire         clk,
  input  wire         reset,
  input  wire         issue,
  input  wire         issue_first,
  input  wire         issue_parity,
  input  wire         issue_last,
  input  wire [31:0]  variate,
  input  wire [63:0]  state_word,
  input  wire [31:0]  start_spot,
  input  wire [127:0] row_even,
  input  wire [127:0] row_odd,
  output reg          request_valid,
  output reg  [15:0]  request_x,
  output reg  [5:0]   request_j,
  output wire         path_push,
  output wire [97:0]  path_data
);

  reg        staged;
  reg        staged_first;
  reg        staged_parity;
  reg        staged_last;
  reg [31:0] staged_variate;

  // Stage the issued path while the state is read
  always @(posedge clk) begin
    if (reset)
      staged <= 1'b0;
    else
      staged <= issue;
  end

  always @(posedge clk) begin
    staged_first <= issue_first;
    staged_parity <= issue_parity;
    staged_last <= issue_last;
    staged_variate <= variate;
  end

  // Take the start state in step 0
  wire [31:0] spot    = staged_first ? start_spot : state_word[31:0];
  wire [31:0] average = staged_first ? 32'd0 : state_word[63:32];

  // Form x and j
  wire        [15:0] forward     = staged_parity ? row_odd[111:96] : row_even[111:96];
  wire        [5:0]  time_index  = staged_parity ? row_odd[5:0] : row_even[5:0];
  wire signed [20:0] spot_scaled = {spot[31], spot[31:12]};
  wire signed [20:0] log_forward = {{5{forward[15]}}, forward};
  wire signed [20:0] moneyness   = spot_scaled - log_forward;

  wire moneyness_above = !moneyness[20] && (|moneyness[19:15]);
  wire moneyness_below = moneyness[20] && !(&moneyness[19:15]);

  always @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= staged;
  end

  always @(posedge clk) begin
    if (staged) begin
      if (moneyness_above)
        request_x <= 16'h7fff;
      else if (moneyness_below)
        request_x <= 16'h8000;
      else
        request_x <= moneyness[15:0];
      request_j <= (time_index == 6'd63) ? 6'd62 : time_index;
    end
  end

  // Queue the path until its blend
  assign path_push = staged;
  assign path_data = {staged_last, staged_parity, staged_variate, average, spot};

endmodule
