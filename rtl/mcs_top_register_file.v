// Core register file

module mcs_top_register_file #(
  parameter ISSUE_INTERVAL = 4
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  // Register port request
  input  wire         request,
  input  wire         request_write,
  input  wire [15:0]  request_address,
  input  wire [31:0]  request_data,
  output reg          core_ack,
  output reg  [31:0]  read_data,

  // Lane configuration
  output reg          lane_start,
  output reg  [7:0]   last_step,
  output reg  [31:0]  start_spot,
  input  wire [3:0]   lane_busy,
  input  wire [3:0]   lane_step_done,
  input  wire         collector_idle,

  // Surface configuration
  output reg          surface_valid,
  output reg          surface_write,
  output reg          surface_knot,
  output reg  [10:0]  surface_address,
  output reg  [63:0]  surface_write_data,
  input  wire         surface_done,
  input  wire [63:0]  surface_read_data,
  input  wire         surface_conflict,

  // Step table
  output wire         table_request,
  output wire         table_write,
  output wire [7:0]   table_row,
  output wire [127:0] table_write_data,
  input  wire [127:0] table_read_data
);

  localparam IDENTITY = 32'h4C4D4353;

  // Lanes report busy a few cycles after the start pulse
  localparam SETTLE_CYCLES = 4'd8;

  localparam STATE_IDLE    = 2'd0;
  localparam STATE_DECODE  = 2'd1;
  localparam STATE_TABLE   = 2'd2;
  localparam STATE_SURFACE = 2'd3;

  wire reset_active = ~reset_n;

  reg  [1:0]  state;
  reg         table_wait;
  reg         access_write;
  reg  [15:0] access_address;
  reg  [31:0] access_data;
  reg         busy;
  reg         dropped;
  reg  [3:0]  settle;
  reg  [31:0] perf_steps;
  reg  [31:0] perf_cycles;
  reg  [31:0] perf_conflicts;
  reg  [3:0]  lane_busy_sampled;
  reg  [3:0]  lane_step_done_sampled;
  reg         surface_done_sampled;
  reg         surface_conflict_sampled;
  reg  [63:0] surface_read_data_sampled;
  reg  [31:0] local_value;
  reg  [31:0] table_word;

  wire request_sync;
  wire access_clk;
  wire surface_clk;
  wire [95:0] staging;

  // Sample the partition outputs
  always @(posedge clk) begin
    if (!reset_n) begin
      lane_busy_sampled <= 4'd0;
      lane_step_done_sampled <= 4'd0;
      surface_done_sampled <= 1'b0;
      surface_conflict_sampled <= 1'b0;
    end else begin
      lane_busy_sampled <= lane_busy;
      lane_step_done_sampled <= lane_step_done;
      surface_done_sampled <= surface_done;
      surface_conflict_sampled <= surface_conflict;
    end
  end

  always @(posedge clk)
    surface_read_data_sampled <= surface_read_data;

  // Synchronize the host request
  mcs_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Capture the request fields
  // The host holds them stable while its request flag is set.
  wire capture = reset_n & (state == STATE_IDLE) & request_sync & ~core_ack;

  mcs_clock_gate u_access_gate (
    .clk          (clk),
    .enable       (capture),
    .reset_active (reset_active),
    .test_enable  (scan_en),
    .gated_clk    (access_clk)
  );

  always @(posedge access_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_data;
  end

  // Decode the address
  wire [3:0] local_index = access_address[3:0];
  wire       grid_word = access_address[0];
  wire [1:0] row_word = access_address[1:0];

  wire is_local = access_address[15:4] == 12'h000;
  wire is_knot = access_address[15:5] == 11'h008;
  wire is_grid = access_address[15:12] == 4'h1;
  wire is_row = access_address[15:10] == 6'h08;
  wire is_control = is_local & (local_index == 4'h1);
  wire is_last_step = is_local & (local_index == 4'h3);
  wire is_start_spot = is_local & (local_index == 4'h4);
  wire is_storage = is_knot | is_grid | is_row;

  // Lock configuration while a run is busy
  wire locked = busy & (is_storage | (access_write & (is_last_step | is_start_spot)));

  wire decode_table = ~locked & is_row & (~access_write | (row_word == 2'd3));
  wire decode_surface = ~locked & (is_knot | (is_grid & (~access_write | grid_word)));
  wire perform = reset_n & (state == STATE_DECODE);
  wire local_write = perform & ~locked & access_write;
  wire start = local_write & is_control & access_data[0] & ~busy;

  // Sequence one access
  always @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      table_wait <= 1'b0;
    end else begin
      table_wait <= table_request;
      case (state)
        STATE_IDLE:
          if (capture)
            state <= STATE_DECODE;
        STATE_DECODE:
          if (decode_table)
            state <= STATE_TABLE;
          else if (decode_surface)
            state <= STATE_SURFACE;
          else
            state <= STATE_IDLE;
        STATE_TABLE:
          if (!table_wait)
            state <= STATE_IDLE;
        default:
          if (surface_done_sampled)
            state <= STATE_IDLE;
      endcase
    end
  end

  wire decode_done = perform & ~decode_table & ~decode_surface;
  wire table_done = reset_n & (state == STATE_TABLE) & ~table_wait;
  wire surface_finished = reset_n & (state == STATE_SURFACE) & surface_done_sampled;
  wire access_done = decode_done | table_done | surface_finished;

  // Acknowledge until the host withdraws the request
  // A core reset does not clear the acknowledge while the request is still
  // set. The host may not have seen it yet, and clearing it would let the
  // core perform the same access again after the reset.
  always @(posedge clk)
    core_ack <= request_sync & (core_ack | access_done);

  // Select the local register
  always @(*) begin
    case (local_index)
      4'h0:    local_value = IDENTITY;
      4'h2:    local_value = {30'd0, dropped, busy};
      4'h3:    local_value = {24'd0, last_step};
      4'h4:    local_value = start_spot;
      4'h5:    local_value = ISSUE_INTERVAL;
      4'h8:    local_value = perf_steps;
      4'h9:    local_value = perf_cycles;
      4'hA:    local_value = perf_conflicts;
      default: local_value = 32'd0;
    endcase
  end

  always @(*) begin
    case (row_word)
      2'd0:    table_word = table_read_data[31:0];
      2'd1:    table_word = table_read_data[63:32];
      2'd2:    table_word = table_read_data[95:64];
      default: table_word = table_read_data[127:96];
    endcase
  end

  wire [31:0] surface_word = (is_grid & grid_word) ? surface_read_data_sampled[63:32] : surface_read_data_sampled[31:0];

  // Hold the read data for the host
  always @(posedge clk) begin
    if (access_done) begin
      if (access_write)
        read_data <= 32'd0;
      else if (state == STATE_TABLE)
        read_data <= table_word;
      else if (state == STATE_SURFACE)
        read_data <= surface_word;
      else if (is_local)
        read_data <= local_value;
      else
        read_data <= 32'd0;
    end
  end

  // Write the configuration registers
  always @(posedge clk) begin
    if (local_write & is_last_step)
      last_step <= access_data[7:0];
    if (local_write & is_start_spot)
      start_spot <= access_data;
  end

  // Stage the lower words
  // The staging register keeps its value through a core reset, so its gates
  // stay closed during reset.
  genvar w;
  generate
    for (w = 0; w < 3; w = w + 1) begin : gen_staging
      reg  [31:0] word;
      wire        word_clk;
      wire        word_write = local_write & ((is_grid & ~grid_word & (w == 0)) | (is_row & (row_word == w)));

      mcs_clock_gate u_staging_gate (
        .clk          (clk),
        .enable       (word_write),
        .reset_active (1'b0),
        .test_enable  (scan_en),
        .gated_clk    (word_clk)
      );

      always @(posedge word_clk)
        word <= access_data;

      assign staging[32*w +: 32] = word;
    end
  endgenerate

  // Drive the step table
  assign table_request = perform & decode_table;
  assign table_write = access_write;
  assign table_row = access_address[9:2];
  assign table_write_data = {access_data, staging};

  // Issue surface accesses
  wire surface_issue = perform & decode_surface;

  always @(posedge clk) begin
    if (!reset_n)
      surface_valid <= 1'b0;
    else
      surface_valid <= surface_issue;
  end

  mcs_clock_gate u_surface_gate (
    .clk          (clk),
    .enable       (surface_issue),
    .reset_active (reset_active),
    .test_enable  (scan_en),
    .gated_clk    (surface_clk)
  );

  always @(posedge surface_clk) begin
    surface_write <= access_write;
    surface_knot <= is_knot;
    if (is_knot)
      surface_address <= {6'd0, access_address[4:0]};
    else
      surface_address <= access_address[11:1];
    if (is_knot)
      surface_write_data <= {32'd0, access_data};
    else
      surface_write_data <= {access_data, staging[31:0]};
  end

  // Track the run state
  always @(posedge clk) begin
    if (!reset_n) begin
      lane_start <= 1'b0;
      busy <= 1'b0;
      dropped <= 1'b0;
      settle <= 4'd0;
    end else begin
      lane_start <= start;
      if (start) begin
        busy <= 1'b1;
        settle <= SETTLE_CYCLES;
      end else if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end else if ((lane_busy_sampled == 4'd0) & collector_idle) begin
        busy <= 1'b0;
      end
      if (start)
        dropped <= 1'b0;
      else if (perform & locked & access_write)
        dropped <= 1'b1;
    end
  end

  // Count steps, cycles and conflicts
  wire [31:0] steps_done = {31'd0, lane_step_done_sampled[0]} + {31'd0, lane_step_done_sampled[1]} + {31'd0, lane_step_done_sampled[2]} + {31'd0, lane_step_done_sampled[3]};

  always @(posedge clk) begin
    if (!reset_n | start) begin
      perf_steps <= 32'd0;
      perf_cycles <= 32'd0;
      perf_conflicts <= 32'd0;
    end else begin
      perf_steps <= perf_steps + steps_done;
      if (busy)
        perf_cycles <= perf_cycles + 32'd1;
      if (surface_conflict_sampled)
        perf_conflicts <= perf_conflicts + 32'd1;
    end
  end

endmodule
