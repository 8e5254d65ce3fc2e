// Euler update and running average

module mcs_lane_update (
  input  wire               clk,
  input  wire signed [15:0] sigma,
  input  wire        [15:0] root_dt,
  input  wire signed [31:0] variate,
  input  wire signed [31:0] spot,
  input  wire signed [15:0] drift_dt,
  input  wire        [15:0] average_weight,
  input  wire signed [31:0] average,
  output reg  signed [31:0] spot_next,
  output wire signed [31:0] average_next
);

  // Register root-dt one cycle ahead of sigma
  reg [15:0] root_operand;

  always @(posedge clk)
    root_operand <= root_dt;

  // Multiply sigma by the bytes of root-dt
  wire signed [8:0] root_low  = {1'b0, root_operand[7:0]};
  wire signed [8:0] root_high = {1'b0, root_operand[15:8]};

  reg signed [23:0] sigma_root_low;
  reg signed [23:0] sigma_root_high;
  reg signed [15:0] sigma_late;
  reg        [15:0] root_late;

  always @(posedge clk) begin
    sigma_root_low <= sigma * root_low;
    sigma_root_high <= sigma * root_high;
    sigma_late <= sigma;
    root_late <= root_operand;
  end

  // Join sigma times root-dt and square by bytes.
  // Square from the delayed copies so that no register drives more than about 32 multiplier inputs.
  wire signed [32:0] sigma_root_low_wide  = {{9{sigma_root_low[23]}}, sigma_root_low};
  wire signed [32:0] sigma_root_high_wide = {sigma_root_high[23], sigma_root_high, 8'd0};
  wire signed [32:0] sigma_root           = sigma_root_low_wide + sigma_root_high_wide;
  wire signed [8:0]  sigma_low            = {1'b0, sigma_late[7:0]};
  wire signed [7:0]  sigma_high           = sigma_late[15:8];

  reg signed [20:0] sigma_root_dt;
  reg signed [23:0] sigma_square_low;
  reg signed [23:0] sigma_square_high;
  reg        [23:0] dt_square_low;
  reg        [23:0] dt_square_high;

  always @(posedge clk) begin
    sigma_root_dt <= sigma_root[32:12];
    sigma_square_low <= sigma_late * sigma_low;
    sigma_square_high <= sigma_late * sigma_high;
    dt_square_low <= root_late * root_late[7:0];
    dt_square_high <= root_late * root_late[15:8];
  end

  // Multiply by the variate bytes and join the squares
  wire signed [8:0]  variate0       = {1'b0, variate[7:0]};
  wire signed [8:0]  variate1       = {1'b0, variate[15:8]};
  wire signed [8:0]  variate2       = {1'b0, variate[23:16]};
  wire signed [7:0]  variate3       = variate[31:24];
  wire signed [31:0] sigma_low_wide  = {{8{sigma_square_low[23]}}, sigma_square_low};
  wire signed [31:0] sigma_high_wide = {sigma_square_high, 8'd0};
  wire signed [31:0] sigma_square    = sigma_low_wide + sigma_high_wide;
  wire        [31:0] dt_square       = {8'd0, dt_square_low} + {dt_square_high, 8'd0};

  reg signed [28:0] diffusion0;
  reg signed [28:0] diffusion1;
  reg signed [28:0] diffusion2;
  reg signed [28:0] diffusion3;
  reg        [18:0] sigma2;
  reg        [15:0] dt;

  always @(posedge clk) begin
    diffusion0 <= sigma_root_dt * variate0;
    diffusion1 <= sigma_root_dt * variate1;
    diffusion2 <= sigma_root_dt * variate2;
    diffusion3 <= sigma_root_dt * variate3;
    sigma2 <= sigma_square[30:12];
    dt <= dt_square[31:16];
  end

  // Join the diffusion halves, weight dt by bytes and add the drift
  wire signed [37:0] diffusion0_wide = {{9{diffusion0[28]}}, diffusion0};
  wire signed [37:0] diffusion1_wide = {diffusion1[28], diffusion1, 8'd0};
  wire signed [36:0] diffusion2_wide = {{8{diffusion2[28]}}, diffusion2};
  wire signed [36:0] diffusion3_wide = {diffusion3, 8'd0};
  wire signed [33:0] spot_wide       = {{2{spot[31]}}, spot};
  wire signed [33:0] drift_scaled    = {{14{drift_dt[15]}}, drift_dt, 4'd0};

  reg signed [37:0] diffusion_low;
  reg signed [36:0] diffusion_high;
  reg        [26:0] correction_low;
  reg        [26:0] correction_high;
  reg signed [33:0] drift_base;

  always @(posedge clk) begin
    diffusion_low <= diffusion0_wide + diffusion1_wide;
    diffusion_high <= diffusion2_wide + diffusion3_wide;
    correction_low <= sigma2 * dt[7:0];
    correction_high <= sigma2 * dt[15:8];
    drift_base <= spot_wide + drift_scaled;
  end

  // Join the halves and add the spot.
  // This is exact because the low half is floored first and the spot enters scaled by 16.
  wire signed [38:0] diffusion_low_scaled = {{17{diffusion_low[37]}}, diffusion_low[37:16]};
  wire signed [38:0] diffusion_high_wide  = {diffusion_high[36], diffusion_high[36], diffusion_high};
  wire signed [38:0] drift_base_scaled    = {drift_base[33], drift_base, 4'd0};
  wire signed [38:0] joined_sum           = diffusion_high_wide + diffusion_low_scaled + drift_base_scaled;
  wire        [34:0] correction_product   = {8'd0, correction_low} + {correction_high, 8'd0};

  reg signed [34:0] joined;
  reg        [29:0] correction;

  always @(posedge clk) begin
    joined <= joined_sum[38:4];
    correction <= correction_product[34:5];
  end

  // Subtract the correction and saturate the new log-spot
  wire signed [34:0] correction_wide = {5'd0, correction};
  wire signed [34:0] spot_sum        = joined - correction_wide;
  wire spot_above = !spot_sum[34] && (|spot_sum[33:31]);
  wire spot_below = spot_sum[34] && !(&spot_sum[33:31]);

  reg signed [31:0] spot_new;
  reg        [15:0] weight_operand;

  always @(posedge clk) begin
    if (spot_above)
      spot_new <= 32'sh7fffffff;
    else if (spot_below)
      spot_new <= 32'sh80000000;
    else
      spot_new <= spot_sum[31:0];
    weight_operand <= average_weight;
  end

  // Weight the bytes of the new log-spot
  wire signed [16:0] weight_signed = {1'b0, weight_operand};
  wire signed [7:0]  spot_new3     = spot_new[31:24];

  reg        [23:0] average0;
  reg        [23:0] average1;
  reg        [23:0] average2;
  reg signed [24:0] average3;
  reg signed [31:0] spot_held;

  always @(posedge clk) begin
    average0 <= weight_operand * spot_new[7:0];
    average1 <= weight_operand * spot_new[15:8];
    average2 <= weight_operand * spot_new[23:16];
    average3 <= weight_signed * spot_new3;
    spot_held <= spot_new;
  end

  // Floor the low half and add the high half to the average
  wire        [31:0] average_low_product = {8'd0, average0} + {average1, 8'd0};
  wire signed [34:0] average_wide        = {{3{average[31]}}, average};
  wire signed [34:0] average2_wide       = {11'd0, average2};
  wire signed [34:0] average3_wide       = {{2{average3[24]}}, average3, 8'd0};
  wire signed [34:0] average_base_sum    = average_wide + average2_wide + average3_wide;

  reg        [15:0] average_low;
  reg signed [34:0] average_base;

  always @(posedge clk) begin
    average_low <= average_low_product[31:16];
    average_base <= average_base_sum;
    spot_next <= spot_held;
  end

  // Add the low half and saturate
  wire signed [34:0] average_sum = average_base + {19'd0, average_low};
  wire average_above = !average_sum[34] && (|average_sum[33:31]);
  wire average_below = average_sum[34] && !(&average_sum[33:31]);

  assign average_next = average_above ? 32'sh7fffffff : (average_below ? 32'sh80000000 : average_sum[31:0]);

endmodule
