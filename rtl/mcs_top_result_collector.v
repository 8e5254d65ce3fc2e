// Result collector

module mcs_top_result_collector (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         port_enable,
  input  wire         scan_en,

  // Lane results
  input  wire [3:0]   lane_res_valid,
  input  wire [255:0] lane_res_data,
  output reg  [3:0]   lane_res_credit,

  // Result port
  output wire         res_valid,
  output reg  [63:0]  res_data,
  input  wire         res_ready,

  output wire         idle
);

  wire reset_active = ~reset_n;

  reg  [3:0]   valid_sampled;
  reg  [255:0] data_sampled;
  reg          output_valid;
  reg  [1:0]   pointer;
  reg          grant_any;
  reg  [1:0]   grant_lane;

  wire [3:0]   nonempty;
  wire [255:0] head;
  wire [3:0]   grant;
  wire         output_clk;
  integer i;

  // Sample the lane results
  always @(posedge clk) begin
    if (!reset_n)
      valid_sampled <= 4'd0;
    else
      valid_sampled <= lane_res_valid;
    data_sampled <= lane_res_data;
  end

  // Queue eight results per lane
  // Eight entries cover the lane's result credits for the whole round trip
  // from issue to this queue, so the last step runs at one path a frame.
  genvar lane;
  genvar slot;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_queue
      reg  [3:0]  count;
      reg  [2:0]  write_slot;
      reg  [2:0]  read_slot;
      wire [511:0] entries;
      wire        push = valid_sampled[lane];
      wire        pop = grant[lane];

      always @(posedge clk) begin
        if (!reset_n) begin
          count <= 4'd0;
          write_slot <= 3'd0;
          read_slot <= 3'd0;
        end else begin
          if (push & ~pop)
            count <= count + 4'd1;
          else if (pop & ~push)
            count <= count - 4'd1;
          if (push)
            write_slot <= write_slot + 3'd1;
          if (pop)
            read_slot <= read_slot + 3'd1;
        end
      end

      for (slot = 0; slot < 8; slot = slot + 1) begin : gen_entry
        reg  [63:0] entry;
        wire        entry_clk;

        mcs_clock_gate u_entry_gate (
          .clk          (clk),
          .enable       (push & (write_slot == slot)),
          .reset_active (reset_active),
          .test_enable  (scan_en),
          .gated_clk    (entry_clk)
        );

        always @(posedge entry_clk)
          entry <= data_sampled[64*lane +: 64];

        assign entries[64*slot +: 64] = entry;
      end

      assign nonempty[lane] = count != 4'd0;
      assign head[64*lane +: 64] = entries[64*read_slot +: 64];
      assign grant[lane] = grant_any & (grant_lane == lane);
    end
  endgenerate

  // Load the output when it is empty or leaves on this edge
  // res_ready goes straight into the load enable, because a valid/ready
  // sender has to know at each edge whether its word has left.
  wire output_free = ~output_valid | (port_enable & res_ready);

  // Pick the next lane round robin
  always @(*) begin
    grant_any = 1'b0;
    grant_lane = pointer;
    for (i = 3; i >= 0; i = i - 1) begin
      if (nonempty[pointer + i[1:0]] & output_free) begin
        grant_any = 1'b1;
        grant_lane = pointer + i[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      pointer <= 2'd0;
      lane_res_credit <= 4'd0;
    end else begin
      if (output_free)
        output_valid <= grant_any;
      if (grant_any)
        pointer <= grant_lane + 2'd1;
      lane_res_credit <= grant;
    end
  end

  mcs_clock_gate u_output_gate (
    .clk          (clk),
    .enable       (grant_any),
    .reset_active (reset_active),
    .test_enable  (scan_en),
    .gated_clk    (output_clk)
  );

  always @(posedge output_clk)
    res_data <= head[64*grant_lane +: 64];

  // Close the port straight from the reset synchronizer
  assign res_valid = output_valid & port_enable;

  assign idle = (valid_sampled == 4'd0) & (nonempty == 4'd0) & ~output_valid;

endmodule
