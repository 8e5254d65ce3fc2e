// Request queue of one lane

module mcs_surface_queue (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,
  input  wire        request_valid,
  input  wire [15:0] request_x,
  input  wire [5:0]  request_j,
  input  wire        take,
  output wire        head_valid,
  output wire [15:0] head_x,
  output wire [5:0]  head_j
);

  // Register the port
  reg        input_valid;
  reg [15:0] input_x;
  reg [5:0]  input_j;

  always @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= request_valid;
  end

  always @(posedge clk) begin
    input_x <= request_x;
    input_j <= request_j;
  end

  // Track the queue occupancy
  reg [2:0] count;
  reg [1:0] read_pointer;
  reg [1:0] write_pointer;

  wire empty = (count == 3'd0);
  wire pop = take & !empty;
  wire push = input_valid & !(take & empty);

  always @(posedge clk) begin
    if (reset)
      count <= 3'd0;
    else if (push & !pop)
      count <= count + 3'd1;
    else if (pop & !push)
      count <= count - 3'd1;
  end

  always @(posedge clk) begin
    if (reset)
      read_pointer <= 2'd0;
    else if (pop)
      read_pointer <= read_pointer + 2'd1;
  end

  always @(posedge clk) begin
    if (reset)
      write_pointer <= 2'd0;
    else if (push)
      write_pointer <= write_pointer + 2'd1;
  end

  // Store entries behind their own clock gates
  wire [87:0] entries;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : gen_entry
      localparam [1:0] SLOT = e;
      wire       entry_clock;
      reg [21:0] entry;

      mcs_clock_gate u_gate (
        .clk          (clk),
        .enable       (push & (write_pointer == SLOT)),
        .reset_active (reset),
        .test_enable  (test_enable),
        .gated_clk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry <= {input_j, input_x};
      end

      assign entries[22*e +: 22] = entry;
    end
  endgenerate

  // Present the oldest request, or the port register when the queue is empty
  wire [21:0] oldest_low = read_pointer[0] ? entries[43:22] : entries[21:0];
  wire [21:0] oldest_high = read_pointer[0] ? entries[87:66] : entries[65:44];
  wire [21:0] oldest = read_pointer[1] ? oldest_high : oldest_low;

  assign head_valid = input_valid | !empty;
  assign head_x = empty ? input_x : oldest[15:0];
  assign head_j = empty ? input_j : oldest[21:16];

endmodule
