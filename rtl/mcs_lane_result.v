// Write-back and result

module mcs_lane_result (
  input  wire        clk,
  input  wire        reset,
  input  wire        load,
  input  wire        last,
  input  wire [31:0] spot_next,
  input  wire [31:0] average_next,
  input  wire        write_slot,
  output wire        writeback,
  output wire [63:0] state_word,
  output reg         result_valid,
  output reg  [63:0] result_data
);

  reg        pending;
  reg        pending_last;
  reg [63:0] word;

  // Hold the new state until the write slot
  assign writeback = pending && write_slot;
  assign state_word = word;

  always @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else if (load)
      pending <= 1'b1;
    else if (writeback)
      pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (load) begin
      word <= {average_next, spot_next};
      pending_last <= last;
    end
  end

  // Send the result after the last step
  always @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= writeback && pending_last;
  end

  always @(posedge clk)
    if (writeback && pending_last)
      result_data <= word;

endmodule
