// Step table and row server

module mcs_top_step_server (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  // Lane row requests
  input  wire [3:0]   lane_step_request,
  input  wire [31:0]  lane_step_index,
  output reg  [3:0]   lane_step_valid,
  output wire [511:0] lane_step_row,

  // Register file access
  input  wire         table_request,
  input  wire         table_write,
  input  wire [7:0]   table_row,
  input  wire [127:0] table_write_data,
  output wire [127:0] table_read_data
);

  wire reset_active = ~reset_n;

  reg  [3:0]  request_sampled;
  reg  [31:0] index_sampled;
  reg  [1:0]  pointer;
  reg         grant_any;
  reg  [1:0]  grant_lane;
  reg         sram_enable;
  reg         sram_write;
  reg  [7:0]  sram_address;
  reg         issue_valid;
  reg  [1:0]  issue_lane;
  reg         read_valid;
  reg  [1:0]  read_lane;

  wire [3:0]   queue_ready;
  wire [31:0]  queue_head;
  wire [3:0]   grant;
  wire [3:0]   deliver;
  wire [127:0] sram_read_data;
  integer i;

  // Sample the lane requests
  always @(posedge clk) begin
    if (!reset_n)
      request_sampled <= 4'd0;
    else
      request_sampled <= lane_step_request;
    index_sampled <= lane_step_index;
  end

  // Pick the next lane round robin
  // The register file has the table port while it asks, and the lanes wait.
  always @(*) begin
    grant_any = 1'b0;
    grant_lane = pointer;
    for (i = 3; i >= 0; i = i - 1) begin
      if (queue_ready[pointer + i[1:0]] & ~table_request) begin
        grant_any = 1'b1;
        grant_lane = pointer + i[1:0];
      end
    end
  end

  // Queue two requests per lane
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_queue
      reg  [1:0] count;
      reg        write_slot;
      reg        read_slot;
      reg  [7:0] index0;
      reg  [7:0] index1;
      wire       push = request_sampled[lane];
      wire       pop = grant[lane];

      always @(posedge clk) begin
        if (!reset_n) begin
          count <= 2'd0;
          write_slot <= 1'b0;
          read_slot <= 1'b0;
        end else begin
          if (push & ~pop)
            count <= count + 2'd1;
          else if (pop & ~push)
            count <= count - 2'd1;
          if (push)
            write_slot <= ~write_slot;
          if (pop)
            read_slot <= ~read_slot;
        end
      end

      always @(posedge clk) begin
        if (push & ~write_slot)
          index0 <= index_sampled[8*lane +: 8];
        if (push & write_slot)
          index1 <= index_sampled[8*lane +: 8];
      end

      assign queue_ready[lane] = count != 2'd0;
      assign queue_head[8*lane +: 8] = read_slot ? index1 : index0;
      assign grant[lane] = grant_any & (grant_lane == lane);
    end
  endgenerate

  // Register the table port
  always @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 2'd0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (grant_any)
        pointer <= grant_lane + 2'd1;
      sram_enable <= table_request | grant_any;
      sram_write <= table_request & table_write;
      issue_valid <= grant_any;
      read_valid <= issue_valid;
    end
  end

  always @(posedge clk) begin
    if (table_request)
      sram_address <= table_row;
    else
      sram_address <= queue_head[8*grant_lane +: 8];
    issue_lane <= grant_lane;
    read_lane <= issue_lane;
  end

  mcs_sram_256x128 u_step_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (table_write_data),
    .read_data  (sram_read_data)
  );

  assign table_read_data = sram_read_data;

  // Deliver rows to the lanes
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_row
      reg  [127:0] row;
      wire         row_clk;

      assign deliver[lane] = read_valid & (read_lane == lane);

      mcs_clock_gate u_row_gate (
        .clk          (clk),
        .enable       (deliver[lane]),
        .reset_active (reset_active),
        .test_enable  (scan_en),
        .gated_clk    (row_clk)
      );

      always @(posedge row_clk)
        row <= sram_read_data;

      assign lane_step_row[128*lane +: 128] = row;
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n)
      lane_step_valid <= 4'd0;
    else
      lane_step_valid <= deliver;
  end

endmodule
