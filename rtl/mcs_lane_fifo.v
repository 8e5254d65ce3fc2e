// Lane FIFO

module mcs_lane_fifo #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] head,
  output wire             empty
);

  reg  [2:0]         write_pointer;
  reg  [2:0]         read_pointer;
  wire [4*WIDTH-1:0] entries;

  // Move pointers
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  assign empty = (write_pointer == read_pointer);

  // Entries
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : gen_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] value;

      mcs_clock_gate u_gate (
        .clk          (clk),
        .enable       (push && (write_pointer[1:0] == i)),
        .reset_active (reset),
        .test_enable  (scan_en),
        .gated_clk    (entry_clk)
      );

      always @(posedge entry_clk)
        value <= push_data;

      assign entries[i*WIDTH +: WIDTH] = value;
    end
  endgenerate

  // Select the head
  wire [WIDTH-1:0] entry0 = entries[0 +: WIDTH];
  wire [WIDTH-1:0] entry1 = entries[WIDTH +: WIDTH];
  wire [WIDTH-1:0] entry2 = entries[2*WIDTH +: WIDTH];
  wire [WIDTH-1:0] entry3 = entries[3*WIDTH +: WIDTH];
  wire [WIDTH-1:0] lower_pair = read_pointer[0] ? entry1 : entry0;
  wire [WIDTH-1:0] upper_pair = read_pointer[0] ? entry3 : entry2;

  assign head = read_pointer[1] ? upper_pair : lower_pair;

endmodule
