// Lane partition

module mcs_lane #(
  parameter ISSUE_INTERVAL = 5
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  output wire         req_valid,
  output wire [15:0]  req_x,
  output wire [5:0]   req_j,
  input  wire         req_credit,
  input  wire         ret_valid,
  input  wire [255:0] ret_node,
  input  wire [15:0]  ret_u,
  input  wire [15:0]  ret_width,
  input  wire         var_valid,
  input  wire [31:0]  var_data,
  output wire         var_credit,
  output wire         step_req,
  output wire [7:0]   step_index,
  input  wire         step_valid,
  input  wire [127:0] step_row,
  output wire         res_valid,
  output wire [63:0]  res_data,
  input  wire         res_credit,
  input  wire         cfg_start,
  input  wire [7:0]   cfg_last_step,
  input  wire [31:0]  cfg_spot,
  output wire         cfg_busy,
  output wire         cfg_step_done
);

  // Schedule of a path from the start of its blend
  localparam UNITS       = (ISSUE_INTERVAL < 4) ? 2 : 1;
  localparam TIME_CYCLES = 4 / UNITS;
  localparam SIGMA_CYCLE = TIME_CYCLES + 8;
  localparam LOAD_CYCLE  = SIGMA_CYCLE + 8;
  localparam COPIES      = (LOAD_CYCLE - 1) / ISSUE_INTERVAL + 1;
  localparam PATH_WIDTH  = 98;

  // Pick the copy that holds the path in the cycle each field is read.
  // The update reads root-dt one cycle before sigma, the variate 2 cycles after it,
  // the spot and drift 3, the weight 5 and the average 7.
  localparam ROOT_COPY     = (SIGMA_CYCLE - 2) / ISSUE_INTERVAL;
  localparam VARIATE_COPY  = (SIGMA_CYCLE + 1) / ISSUE_INTERVAL;
  localparam SPOT_COPY     = (SIGMA_CYCLE + 2) / ISSUE_INTERVAL;
  localparam WEIGHT_COPY   = (SIGMA_CYCLE + 4) / ISSUE_INTERVAL;
  localparam AVERAGE_COPY  = (SIGMA_CYCLE + 6) / ISSUE_INTERVAL;
  localparam LAST_COPY     = (LOAD_CYCLE - 1) / ISSUE_INTERVAL;

  assign scan_out = 4'd0;

  // Register the reset
  reg  reset_n_input;
  wire reset = !reset_n_input;

  always @(posedge clk)
    reset_n_input <= rst_n;

  // Register the inputs
  reg         request_credit_input;
  reg         return_valid_input;
  reg         variate_valid_input;
  reg         step_valid_input;
  reg         result_credit_input;
  reg         start_input;
  reg [255:0] return_node_input;
  reg [15:0]  return_fraction_input;
  reg [15:0]  return_width_input;
  reg [31:0]  variate_input;
  reg [127:0] step_row_input;
  reg [7:0]   last_step_input;
  reg [31:0]  spot_input;

  always @(posedge clk) begin
    if (reset) begin
      request_credit_input <= 1'b0;
      return_valid_input <= 1'b0;
      variate_valid_input <= 1'b0;
      step_valid_input <= 1'b0;
      result_credit_input <= 1'b0;
      start_input <= 1'b0;
    end else begin
      request_credit_input <= req_credit;
      return_valid_input <= ret_valid;
      variate_valid_input <= var_valid;
      step_valid_input <= step_valid;
      result_credit_input <= res_credit;
      start_input <= cfg_start;
    end
  end

  always @(posedge clk) begin
    return_node_input <= ret_node;
    return_fraction_input <= ret_u;
    return_width_input <= ret_width;
    variate_input <= var_data;
    step_row_input <= step_row;
    last_step_input <= cfg_last_step;
    spot_input <= cfg_spot;
  end

  // Sequencer
  wire       issue;
  wire       issue_first;
  wire       issue_parity;
  wire       issue_last;
  wire [6:0] issue_path;
  wire [6:0] writeback_path;
  wire       write_slot;
  wire       row_write;
  wire       row_write_parity;
  wire       variate_empty;
  wire       blend_start;
  wire       blend_pop;
  wire       writeback;

  mcs_lane_sequencer #(
    .ISSUE_INTERVAL (ISSUE_INTERVAL)
  ) u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .start            (start_input),
    .last_step        (last_step_input),
    .request_credit   (request_credit_input),
    .result_credit    (result_credit_input),
    .row_valid        (step_valid_input),
    .variate_empty    (variate_empty),
    .blend_pop        (blend_pop),
    .writeback        (writeback),
    .issue            (issue),
    .issue_first      (issue_first),
    .issue_parity     (issue_parity),
    .issue_last       (issue_last),
    .issue_path       (issue_path),
    .writeback_path   (writeback_path),
    .write_slot       (write_slot),
    .row_write        (row_write),
    .row_write_parity (row_write_parity),
    .step_request     (step_req),
    .step_index       (step_index),
    .variate_credit   (var_credit),
    .busy             (cfg_busy),
    .step_done        (cfg_step_done)
  );

  // Step rows
  wire [127:0] row_even;
  wire [127:0] row_odd;

  mcs_lane_step_buffer u_step_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write        (row_write),
    .write_parity (row_write_parity),
    .row_in       (step_row_input),
    .row_even     (row_even),
    .row_odd      (row_odd)
  );

  // Variates
  wire [31:0] variate_head;

  mcs_lane_fifo #(
    .WIDTH (32)
  ) u_variate_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (variate_valid_input),
    .push_data (variate_input),
    .pop       (issue),
    .head      (variate_head),
    .empty     (variate_empty)
  );

  // Path state memory, read in slot 0 and written in the write slot
  wire [63:0] state_read;
  wire [63:0] state_write;
  wire        state_enable  = (issue && !issue_first) || writeback;
  wire [6:0]  state_address = writeback ? writeback_path : issue_path;

  mcs_sram_128x64 u_state (
    .clk        (clk),
    .enable     (state_enable),
    .write      (writeback),
    .address    (state_address),
    .write_data (state_write),
    .read_data  (state_read)
  );

  // Request
  wire                  path_push;
  wire [PATH_WIDTH-1:0] path_data;

  mcs_lane_request u_request (
    .clk           (clk),
    .reset         (reset),
    .issue         (issue),
    .issue_first   (issue_first),
    .issue_parity  (issue_parity),
    .issue_last    (issue_last),
    .variate       (variate_head),
    .state_word    (state_read),
    .start_spot    (spot_input),
    .row_even      (row_even),
    .row_odd       (row_odd),
    .request_valid (req_valid),
    .request_x     (req_x),
    .request_j     (req_j),
    .path_push     (path_push),
    .path_data     (path_data)
  );

  // Paths waiting for their return
  wire [PATH_WIDTH-1:0] path_head;

  mcs_lane_fifo #(
    .WIDTH (PATH_WIDTH)
  ) u_path_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (path_push),
    .push_data (path_data),
    .pop       (blend_pop),
    .head      (path_head),
    .empty     ()
  );

  // Returns
  wire [287:0] return_head;
  wire         return_empty;

  mcs_lane_fifo #(
    .WIDTH (288)
  ) u_return_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (return_valid_input),
    .push_data ({return_width_input, return_fraction_input, return_node_input}),
    .pop       (blend_pop),
    .head      (return_head),
    .empty     (return_empty)
  );

  // Blend
  wire signed [15:0] sigma;

  mcs_lane_blend #(
    .ISSUE_INTERVAL (ISSUE_INTERVAL)
  ) u_blend (
    .clk       (clk),
    .reset     (reset),
    .available (!return_empty),
    .node      (return_head[255:0]),
    .fraction  (return_head[271:256]),
    .width     (return_head[287:272]),
    .parity    (path_head[96]),
    .row_even  (row_even),
    .row_odd   (row_odd),
    .start     (blend_start),
    .pop       (blend_pop),
    .sigma     (sigma)
  );

  // Mark each cycle of a path after its blend starts
  reg [LOAD_CYCLE:1] path_stage;

  always @(posedge clk) begin
    if (reset)
      path_stage <= {LOAD_CYCLE{1'b0}};
    else
      path_stage <= {path_stage[LOAD_CYCLE-1:1], blend_start};
  end

  // Carry the path context to the update
  wire [COPIES*PATH_WIDTH-1:0] context_copies;

  mcs_lane_context #(
    .WIDTH          (PATH_WIDTH),
    .ISSUE_INTERVAL (ISSUE_INTERVAL),
    .COPIES         (COPIES),
    .STAGES         (LOAD_CYCLE)
  ) u_context (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .stage   ({path_stage, blend_start}),
    .head    (path_head),
    .copies  (context_copies)
  );

  wire [PATH_WIDTH-1:0] root_context    = context_copies[ROOT_COPY*PATH_WIDTH +: PATH_WIDTH];
  wire [PATH_WIDTH-1:0] variate_context = context_copies[VARIATE_COPY*PATH_WIDTH +: PATH_WIDTH];
  wire [PATH_WIDTH-1:0] spot_context    = context_copies[SPOT_COPY*PATH_WIDTH +: PATH_WIDTH];
  wire [PATH_WIDTH-1:0] weight_context  = context_copies[WEIGHT_COPY*PATH_WIDTH +: PATH_WIDTH];
  wire [PATH_WIDTH-1:0] average_context = context_copies[AVERAGE_COPY*PATH_WIDTH +: PATH_WIDTH];
  wire [PATH_WIDTH-1:0] last_context    = context_copies[LAST_COPY*PATH_WIDTH +: PATH_WIDTH];

  // Pick the row of each path's step
  wire [15:0] root_dt        = root_context[96] ? row_odd[95:80] : row_even[95:80];
  wire [15:0] drift_dt       = spot_context[96] ? row_odd[79:64] : row_even[79:64];
  wire [15:0] average_weight = weight_context[96] ? row_odd[127:112] : row_even[127:112];

  // Euler update
  wire [31:0] spot_next;
  wire [31:0] average_next;

  mcs_lane_update u_update (
    .clk            (clk),
    .sigma          (sigma),
    .root_dt        (root_dt),
    .variate        (variate_context[95:64]),
    .spot           (spot_context[31:0]),
    .drift_dt       (drift_dt),
    .average_weight (average_weight),
    .average        (average_context[63:32]),
    .spot_next      (spot_next),
    .average_next   (average_next)
  );

  // Write back and send the result
  mcs_lane_result u_result (
    .clk          (clk),
    .reset        (reset),
    .load         (path_stage[LOAD_CYCLE]),
    .last         (last_context[97]),
    .spot_next    (spot_next),
    .average_next (average_next),
    .write_slot   (write_slot),
    .writeback    (writeback),
    .state_word   (state_write),
    .result_valid (res_valid),
    .result_data  (res_data)
  );

endmodule
