// Path context

module mcs_lane_context #(
  parameter WIDTH          = 98,
  parameter ISSUE_INTERVAL = 4,
  parameter COPIES         = 4,
  parameter STAGES         = 15
) (
  input  wire                      clk,
  input  wire                      reset,
  input  wire                      scan_en,
  input  wire [STAGES:0]           stage,
  input  wire [WIDTH-1:0]          head,
  output wire [COPIES*WIDTH-1:0]   copies
);

  // Copy the context once per frame, so that each copy is held for a whole frame
  genvar k;
  generate
    for (k = 0; k < COPIES; k = k + 1) begin : gen_copy
      wire             copy_clk;
      reg  [WIDTH-1:0] value;

      mcs_clock_gate u_gate (
        .clk          (clk),
        .enable       (stage[k*ISSUE_INTERVAL]),
        .reset_active (reset),
        .test_enable  (scan_en),
        .gated_clk    (copy_clk)
      );

      if (k == 0) begin : gen_first
        always @(posedge copy_clk)
          value <= head;
      end else begin : gen_next
        always @(posedge copy_clk)
          value <= copies[(k-1)*WIDTH +: WIDTH];
      end

      assign copies[k*WIDTH +: WIDTH] = value;
    end
  endgenerate

endmodule
