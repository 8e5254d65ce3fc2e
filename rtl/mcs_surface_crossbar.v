// Node crossbar

module mcs_surface_crossbar (
  input  wire          clk,
  input  wire          reset,
  input  wire          test_enable,
  input  wire [3:0]    granted,
  input  wire [15:0]   route,
  input  wire [511:0]  bank_data,
  output wire [3:0]    read_valid,
  output wire [63:0]   first_node,
  output wire [3:0]    ret_valid,
  output wire [1023:0] ret_node
);

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
      reg [3:0]   route_grant;
      reg [3:0]   route_read;
      reg         valid_read;
      reg         valid_return;
      reg [255:0] nodes;

      // Carry the route alongside the bank read
      always @(posedge clk) begin
        route_grant <= route[4*lane +: 4];
        route_read <= route_grant;
      end

      always @(posedge clk) begin
        if (reset) begin
          valid_read <= 1'b0;
          valid_return <= 1'b0;
        end else begin
          valid_read <= granted[lane];
          valid_return <= valid_read;
        end
      end

      wire strike_odd = route_read[0];
      wire time_odd = route_read[1];
      wire even_high = route_read[2];
      wire odd_high = route_read[3];

      // Pick the even and odd strike columns in each time parity
      wire [63:0] even_column_even_time = even_high ? bank_data[2*64 +: 64] : bank_data[0*64 +: 64];
      wire [63:0] odd_column_even_time = odd_high ? bank_data[3*64 +: 64] : bank_data[1*64 +: 64];
      wire [63:0] even_column_odd_time = even_high ? bank_data[6*64 +: 64] : bank_data[4*64 +: 64];
      wire [63:0] odd_column_odd_time = odd_high ? bank_data[7*64 +: 64] : bank_data[5*64 +: 64];

      // Order the columns by time j and j + 1
      wire [63:0] even_column_first = time_odd ? even_column_odd_time : even_column_even_time;
      wire [63:0] odd_column_first = time_odd ? odd_column_odd_time : odd_column_even_time;
      wire [63:0] even_column_second = time_odd ? even_column_even_time : even_column_odd_time;
      wire [63:0] odd_column_second = time_odd ? odd_column_even_time : odd_column_odd_time;

      // Order by strike i and i + 1
      wire [63:0] node00 = strike_odd ? odd_column_first : even_column_first;
      wire [63:0] node10 = strike_odd ? even_column_first : odd_column_first;
      wire [63:0] node01 = strike_odd ? odd_column_second : even_column_second;
      wire [63:0] node11 = strike_odd ? even_column_second : odd_column_second;

      // Register the return
      wire return_clock;

      mcs_clock_gate u_return_gate (
        .clk          (clk),
        .enable       (valid_read),
        .reset_active (reset),
        .test_enable  (test_enable),
        .gated_clk    (return_clock)
      );

      always @(posedge return_clock) begin
        nodes <= {node11, node01, node10, node00};
      end

      assign read_valid[lane] = valid_read;
      assign ret_valid[lane] = valid_return;
      assign ret_node[256*lane +: 256] = nodes;

      // Serve configuration reads through lane 0
      if (lane == 0) begin : gen_shared
        assign first_node = node00;
      end
    end
  endgenerate

endmodule
