// Variate distributor

module mcs_top_variate_distributor (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         port_enable,
  input  wire         scan_en,

  // Variate port
  input  wire         var_valid,
  input  wire [63:0]  var_data,
  output wire         var_ready,

  // Lane variates
  output reg  [3:0]   lane_var_valid,
  output wire [127:0] lane_var_data,
  input  wire [3:0]   lane_var_credit
);

  wire reset_active = ~reset_n;

  reg         ready;
  reg         valid_sampled;
  reg         ready_sampled;
  reg  [63:0] word_sampled;
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  reg  [2:0]  count;
  reg         pair;
  reg  [3:0]  credit_sampled;

  wire        word_clk;
  wire [255:0] entry;
  wire [3:0]  credit_available;
  wire [3:0]  send;

  assign var_ready = ready & port_enable;

  // Sample the port
  mcs_clock_gate u_word_gate (
    .clk          (clk),
    .enable       (var_ready),
    .reset_active (reset_active),
    .test_enable  (scan_en),
    .gated_clk    (word_clk)
  );

  always @(posedge word_clk)
    word_sampled <= var_data;

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_sampled <= 1'b0;
      ready_sampled <= 1'b0;
      credit_sampled <= 4'd0;
    end else begin
      valid_sampled <= var_valid;
      ready_sampled <= var_ready;
      credit_sampled <= lane_var_credit;
    end
  end

  // Send a word when both lanes of its pair have credit
  // Word w goes to lanes 0 and 1 when w is even and to lanes 2 and 3 when
  // it is odd.
  wire push = valid_sampled & ready_sampled;
  wire pair_credit = pair ? (credit_available[2] & credit_available[3]) : (credit_available[0] & credit_available[1]);
  wire pop = (count != 3'd0) & pair_credit;
  wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};
  wire [63:0] head = entry[64*read_pointer +: 64];

  assign send = {{2{pop & pair}}, {2{pop & ~pair}}};

  // Keep room for the word in the sampling register and one more
  always @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      pair <= 1'b0;
    end else begin
      ready <= (count_next + {2'd0, ready}) <= 3'd3;
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (pop)
        pair <= ~pair;
      count <= count_next;
    end
  end

  // Hold four words
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : gen_entry
      reg  [63:0] word;
      wire        entry_clk;

      mcs_clock_gate u_entry_gate (
        .clk          (clk),
        .enable       (push & (write_pointer == n)),
        .reset_active (reset_active),
        .test_enable  (scan_en),
        .gated_clk    (entry_clk)
      );

      always @(posedge entry_clk)
        word <= word_sampled;

      assign entry[64*n +: 64] = word;
    end
  endgenerate

  // Count credits and drive each lane
  generate
    for (n = 0; n < 4; n = n + 1) begin : gen_lane
      reg  [2:0]  credit;
      reg  [31:0] data;
      wire        data_clk;

      always @(posedge clk) begin
        if (!reset_n)
          credit <= 3'd4;
        else
          credit <= credit - {2'd0, send[n]} + {2'd0, credit_sampled[n]};
      end

      mcs_clock_gate u_data_gate (
        .clk          (clk),
        .enable       (send[n]),
        .reset_active (reset_active),
        .test_enable  (scan_en),
        .gated_clk    (data_clk)
      );

      always @(posedge data_clk)
        data <= head[32*(n % 2) +: 32];

      assign credit_available[n] = credit != 3'd0;
      assign lane_var_data[32*n +: 32] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n)
      lane_var_valid <= 4'd0;
    else
      lane_var_valid <= send;
  end

endmodule
