// Lane sequencer

module mcs_lane_sequencer #(
  parameter ISSUE_INTERVAL = 4
) (
  input  wire       clk,
  input  wire       reset,
  input  wire       start,
  input  wire [7:0] last_step,
  input  wire       request_credit,
  input  wire       result_credit,
  input  wire       row_valid,
  input  wire       variate_empty,
  input  wire       blend_pop,
  input  wire       writeback,
  output wire       issue,
  output wire       issue_first,
  output wire       issue_parity,
  output wire       issue_last,
  output wire [6:0] issue_path,
  output wire [6:0] writeback_path,
  output wire       write_slot,
  output wire       row_write,
  output wire       row_write_parity,
  output reg        step_request,
  output reg  [7:0] step_index,
  output reg        variate_credit,
  output reg        busy,
  output reg        step_done
);

  localparam [2:0] LAST_SLOT  = ISSUE_INTERVAL - 1;
  localparam [2:0] WRITE_SLOT = 3'd1;

  // Count the slots of the frame
  reg [2:0] slot;

  always @(posedge clk) begin
    if (reset)
      slot <= 3'd0;
    else if (slot == LAST_SLOT)
      slot <= 3'd0;
    else
      slot <= slot + 3'd1;
  end

  assign write_slot = (slot == WRITE_SLOT);

  // Run state
  reg [7:0] step;
  reg [6:0] path;
  reg       issued_all;
  reg [7:0] written_step;
  reg [6:0] written_path;
  reg [8:0] steps_written;
  reg [8:0] rows_requested;
  reg       row_pending;

  wire begin_run  = start && !busy;
  wire step_last  = (step == last_step);
  wire final_path = (written_path == 7'd127) && (written_step == last_step);

  // Credits and the count of requests not yet blended
  reg [2:0] request_credits;
  reg [3:0] result_credits;
  reg [2:0] outstanding;

  // Check the issue conditions in slot 0
  wire [8:0] rows_delivered = rows_requested - {8'd0, row_pending};
  wire       row_present    = ({1'b0, step} < rows_delivered);
  wire       result_room    = !step_last || (result_credits != 4'd0);
  wire       request_room   = (request_credits != 3'd0) && (outstanding != 3'd4);

  assign issue = busy && !issued_all && (slot == 3'd0) && request_room && !variate_empty && result_room && row_present;
  assign issue_first = (step == 8'd0);
  assign issue_parity = step[0];
  assign issue_last = step_last;
  assign issue_path = path;
  assign writeback_path = written_path;

  // Advance the issue position
  always @(posedge clk) begin
    if (reset) begin
      step <= 8'd0;
      path <= 7'd0;
      issued_all <= 1'b0;
    end else if (begin_run) begin
      step <= 8'd0;
      path <= 7'd0;
      issued_all <= 1'b0;
    end else if (issue) begin
      path <= path + 7'd1;
      if (path == 7'd127) begin
        step <= step + 8'd1;
        issued_all <= step_last;
      end
    end
  end

  // Advance the write-back position and end the run
  always @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      written_step <= 8'd0;
      written_path <= 7'd0;
      steps_written <= 9'd0;
    end else if (begin_run) begin
      busy <= 1'b1;
      written_step <= 8'd0;
      written_path <= 7'd0;
      steps_written <= 9'd0;
    end else if (writeback) begin
      written_path <= written_path + 7'd1;
      if (written_path == 7'd127) begin
        written_step <= written_step + 8'd1;
        steps_written <= steps_written + 9'd1;
      end
      if (final_path)
        busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset)
      step_done <= 1'b0;
    else
      step_done <= writeback;
  end

  // Keep the credit counts
  always @(posedge clk) begin
    if (reset) begin
      request_credits <= 3'd4;
      result_credits <= 4'd8;
      outstanding <= 3'd0;
      variate_credit <= 1'b0;
    end else begin
      request_credits <= request_credits + {2'd0, request_credit} - {2'd0, issue};
      result_credits <= result_credits + {3'd0, result_credit} - {3'd0, issue && step_last};
      outstanding <= outstanding + {2'd0, issue} - {2'd0, blend_pop};
      variate_credit <= issue;
    end
  end

  // Fetch a row when its buffer is free, which is after every path of the step two back is written
  wire row_wanted = (rows_requested <= {1'b0, last_step});
  wire row_free   = (rows_requested < steps_written + 9'd2);
  wire fetch      = busy && !row_pending && row_wanted && row_free;

  assign row_write = row_valid && row_pending;
  assign row_write_parity = !rows_requested[0];

  always @(posedge clk) begin
    if (reset) begin
      rows_requested <= 9'd0;
      row_pending <= 1'b0;
      step_request <= 1'b0;
    end else begin
      step_request <= fetch;
      if (begin_run)
        rows_requested <= 9'd0;
      else if (fetch)
        rows_requested <= rows_requested + 9'd1;
      if (fetch)
        row_pending <= 1'b1;
      else if (row_valid)
        row_pending <= 1'b0;
    end
  end

  always @(posedge clk)
    if (fetch)
      step_index <= rows_requested[7:0];

endmodule
