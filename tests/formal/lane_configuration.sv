// Lane configuration proof

// The top's SDC gives the paths from the register file's start spot and last step registers to the
// lanes' configuration inputs two cycles for setup. This harness proves on the register file that
// those registers change only while no run is busy, and that lane_start stays low at the edge that
// changes them and at the edge after it.
module lane_configuration (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         request,
  input  wire         request_write,
  input  wire [15:0]  request_address,
  input  wire [31:0]  request_data,
  input  wire [3:0]   lane_busy,
  input  wire [3:0]   lane_step_done,
  input  wire         collector_idle,
  input  wire         surface_done,
  input  wire [63:0]  surface_read_data,
  input  wire         surface_conflict,
  input  wire [127:0] table_read_data
);

  wire         core_ack;
  wire [31:0]  read_data;
  wire         lane_start;
  wire [7:0]   last_step;
  wire [31:0]  start_spot;
  wire         surface_valid;
  wire         surface_write;
  wire         surface_knot;
  wire [10:0]  surface_address;
  wire [63:0]  surface_write_data;
  wire         table_request;
  wire         table_write;
  wire [7:0]   table_row;
  wire [127:0] table_write_data;

  mcs_top_register_file dut (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .core_ack           (core_ack),
    .read_data          (read_data),
    .lane_start         (lane_start),
    .last_step          (last_step),
    .start_spot         (start_spot),
    .lane_busy          (lane_busy),
    .lane_step_done     (lane_step_done),
    .collector_idle     (collector_idle),
    .surface_valid      (surface_valid),
    .surface_write      (surface_write),
    .surface_knot       (surface_knot),
    .surface_address    (surface_address),
    .surface_write_data (surface_write_data),
    .surface_done       (surface_done),
    .surface_read_data  (surface_read_data),
    .surface_conflict   (surface_conflict),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_row          (table_row),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data)
  );

  // Toggle the clock at every step of the solver
  reg clock_seen = 1'b0;
  reg clock_before;

  always @($global_clock) begin
    clock_seen <= 1'b1;
    clock_before <= clk;
    if (clock_seen)
      assume (clk == !clock_before);
  end

  // Keep the configuration and the run state of the edge before
  // The script connects busy_probe to the register file's busy register after flattening, since
  // Yosys does not resolve hierarchical names.
  wire       busy_probe;
  reg [1:0]  edges = 2'd0;
  reg [31:0] spot_before;
  reg [7:0]  step_before;
  reg        busy_before;
  reg        changed_before;

  wire changed = (edges != 2'd0) && ((start_spot != spot_before) || (last_step != step_before));

  always @(posedge clk) begin
    if (edges != 2'd3)
      edges <= edges + 2'd1;
    spot_before <= start_spot;
    step_before <= last_step;
    busy_before <= busy_probe;
    changed_before <= changed;
  end

  // Check each step once two edges have passed
  always @(*) begin
    if (edges == 2'd3) begin
      if (changed)
        assert (!busy_before);
      if (changed || changed_before)
        assert (!lane_start);
    end
  end

endmodule
