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

  // Square sigma and root-dt
  wire signed [16:0] root_dt_signed = {1'b0, root_dt};
  wire signed [31:0] sigma_square   = sigma * sigma;
  wire signed [32:0] sigma_root     = sigma * root_dt_signed;
  wire        [31:0] dt_square      = root_dt * root_dt;

  reg        [18:0] sigma2;
  reg signed [20:0] sigma_root_dt;
  reg        [15:0] dt;

  always @(posedge clk) begin
    sigma2 <= sigma_square[30:12];
    sigma_root_dt <= sigma_root[32:12];
    dt <= dt_square[31:16];
  end

  // Form the correction and the two halves of the diffusion product
  wire        [34:0] correction_product = sigma2 * dt;
  wire signed [16:0] variate_low        = {1'b0, variate[15:0]};
  wire signed [15:0] variate_high       = variate[31:16];
  wire signed [37:0] diffusion_low_product  = sigma_root_dt * variate_low;
  wire signed [36:0] diffusion_high_product = sigma_root_dt * variate_high;

  reg        [29:0] correction;
  reg signed [37:0] diffusion_low;
  reg signed [36:0] diffusion_high;

  always @(posedge clk) begin
    correction <= correction_product[34:5];
    diffusion_low <= diffusion_low_product;
    diffusion_high <= diffusion_high_product;
  end

  // Join the halves, which is exact because the low half is floored first
  wire signed [37:0] diffusion_low_scaled = diffusion_low >>> 16;
  wire signed [37:0] diffusion_sum        = diffusion_high + diffusion_low_scaled;
  wire signed [33:0] diffusion_scaled     = diffusion_sum[37:4];

  // Add drift and subtract the correction
  wire signed [33:0] spot_wide       = {{2{spot[31]}}, spot};
  wire signed [33:0] drift_scaled    = {{14{drift_dt[15]}}, drift_dt, 4'd0};
  wire signed [33:0] correction_wide = {4'd0, correction};
  wire signed [33:0] base_sum        = spot_wide + drift_scaled - correction_wide;

  reg signed [33:0] diffusion;
  reg signed [33:0] base;

  always @(posedge clk) begin
    diffusion <= diffusion_scaled;
    base <= base_sum;
  end

  // Saturate the new log-spot
  wire signed [34:0] spot_sum = {base[33], base} + {diffusion[33], diffusion};
  wire spot_above = !spot_sum[34] && (|spot_sum[33:31]);
  wire spot_below = spot_sum[34] && !(&spot_sum[33:31]);

  reg signed [31:0] spot_new;

  always @(posedge clk) begin
    if (spot_above)
      spot_new <= 32'sh7fffffff;
    else if (spot_below)
      spot_new <= 32'sh80000000;
    else
      spot_new <= spot_sum[31:0];
  end

  // Weight the new log-spot in two halves
  wire signed [16:0] weight_signed      = {1'b0, average_weight};
  wire signed [15:0] spot_new_high      = spot_new[31:16];
  wire        [31:0] average_low_product  = average_weight * spot_new[15:0];
  wire signed [32:0] average_high_product = weight_signed * spot_new_high;

  reg        [15:0] average_low;
  reg signed [32:0] average_high;

  always @(posedge clk) begin
    average_low <= average_low_product[31:16];
    average_high <= average_high_product;
    spot_next <= spot_new;
  end

  // Add to the running average and saturate
  wire signed [34:0] average_sum = {{3{average[31]}}, average} + {{2{average_high[32]}}, average_high} + {19'd0, average_low};
  wire average_above = !average_sum[34] && (|average_sum[33:31]);
  wire average_below = average_sum[34] && !(&average_sum[33:31]);

  assign average_next = average_above ? 32'sh7fffffff : (average_below ? 32'sh80000000 : average_sum[31:0]);

endmodule
