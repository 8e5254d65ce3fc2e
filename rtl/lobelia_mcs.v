// Lobelia-MCS top level

module lobelia_mcs (
  // Clocks and resets
  input  wire        clk,
  input  wire        rst_n,
  input  wire        host_clk,
  input  wire        host_rst_n,

  // Scan
  input  wire        scan_en,
  input  wire [21:0] scan_in,
  output wire [21:0] scan_out,

  // Variates
  input  wire        var_valid,
  input  wire [63:0] var_data,
  output wire        var_ready,

  // Results
  output wire        res_valid,
  output wire [63:0] res_data,
  input  wire        res_ready,

  // Register port
  input  wire        host_req,
  input  wire        host_we,
  input  wire [15:0] host_addr,
  input  wire [31:0] host_wdata,
  output wire        host_ack,
  output wire [31:0] host_rdata
);

  // Keep equal to the default of mcs_lane
  localparam ISSUE_INTERVAL = 5;

  wire         core_port_enable;
  wire         core_reset_n;
  wire         host_reset_n;

  wire         request;
  wire         request_write;
  wire [15:0]  request_address;
  wire [31:0]  request_data;
  wire         core_ack;
  wire [31:0]  core_read_data;

  wire         lane_start;
  wire [7:0]   last_step;
  wire [31:0]  start_spot;
  wire [3:0]   lane_busy;
  wire [3:0]   lane_step_done;
  wire         collector_idle;

  wire         surface_valid;
  wire         surface_write;
  wire         surface_knot;
  wire [10:0]  surface_address;
  wire [63:0]  surface_write_data;
  wire         surface_done;
  wire [63:0]  surface_read_data;
  wire         surface_conflict;

  wire         table_request;
  wire         table_write;
  wire [7:0]   table_row;
  wire [127:0] table_write_data;
  wire [127:0] table_read_data;

  wire [3:0]   lane_var_valid;
  wire [127:0] lane_var_data;
  wire [3:0]   lane_var_credit;
  wire [3:0]   lane_step_request;
  wire [31:0]  lane_step_index;
  wire [3:0]   lane_step_valid;
  wire [511:0] lane_step_row;
  wire [3:0]   lane_res_valid;
  wire [255:0] lane_res_data;
  wire [3:0]   lane_res_credit;

  wire         lane0_req_valid;
  wire [15:0]  lane0_req_x;
  wire [5:0]   lane0_req_j;
  wire         lane0_req_credit;
  wire         lane0_ret_valid;
  wire [255:0] lane0_ret_node;
  wire [15:0]  lane0_ret_u;
  wire [15:0]  lane0_ret_width;

  wire         lane1_req_valid;
  wire [15:0]  lane1_req_x;
  wire [5:0]   lane1_req_j;
  wire         lane1_req_credit;
  wire         lane1_ret_valid;
  wire [255:0] lane1_ret_node;
  wire [15:0]  lane1_ret_u;
  wire [15:0]  lane1_ret_width;

  wire         lane2_req_valid;
  wire [15:0]  lane2_req_x;
  wire [5:0]   lane2_req_j;
  wire         lane2_req_credit;
  wire         lane2_ret_valid;
  wire [255:0] lane2_ret_node;
  wire [15:0]  lane2_ret_u;
  wire [15:0]  lane2_ret_width;

  wire         lane3_req_valid;
  wire [15:0]  lane3_req_x;
  wire [5:0]   lane3_req_j;
  wire         lane3_req_credit;
  wire         lane3_ret_valid;
  wire [255:0] lane3_ret_node;
  wire [15:0]  lane3_ret_u;
  wire [15:0]  lane3_ret_width;

  // Tie off the top's own scan chains until scan insertion
  assign scan_out[20] = 1'b0;
  assign scan_out[21] = 1'b0;

  // Resets
  mcs_top_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .core_port_enable (core_port_enable),
    .core_reset_n     (core_reset_n),
    .host_reset_n     (host_reset_n)
  );

  // Register port
  mcs_top_host_port u_host_port (
    .host_clk        (host_clk),
    .host_reset_n    (host_reset_n),
    .scan_en         (scan_en),
    .host_req        (host_req),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data)
  );

  mcs_top_register_file #(
    .ISSUE_INTERVAL (ISSUE_INTERVAL)
  ) u_register_file (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .core_ack           (core_ack),
    .read_data          (core_read_data),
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

  // Variates
  mcs_top_variate_distributor u_variate_distributor (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .port_enable     (core_port_enable),
    .scan_en         (scan_en),
    .var_valid       (var_valid),
    .var_data        (var_data),
    .var_ready       (var_ready),
    .lane_var_valid  (lane_var_valid),
    .lane_var_data   (lane_var_data),
    .lane_var_credit (lane_var_credit)
  );

  // Step rows
  mcs_top_step_server u_step_server (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .lane_step_request (lane_step_request),
    .lane_step_index   (lane_step_index),
    .lane_step_valid   (lane_step_valid),
    .lane_step_row     (lane_step_row),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_row         (table_row),
    .table_write_data  (table_write_data),
    .table_read_data   (table_read_data)
  );

  // Results
  mcs_top_result_collector u_result_collector (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .port_enable     (core_port_enable),
    .scan_en         (scan_en),
    .lane_res_valid  (lane_res_valid),
    .lane_res_data   (lane_res_data),
    .lane_res_credit (lane_res_credit),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .idle            (collector_idle)
  );

  // Lanes
  mcs_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .req_valid     (lane0_req_valid),
    .req_x         (lane0_req_x),
    .req_j         (lane0_req_j),
    .req_credit    (lane0_req_credit),
    .ret_valid     (lane0_ret_valid),
    .ret_node      (lane0_ret_node),
    .ret_u         (lane0_ret_u),
    .ret_width     (lane0_ret_width),
    .var_valid     (lane_var_valid[0]),
    .var_data      (lane_var_data[31:0]),
    .var_credit    (lane_var_credit[0]),
    .step_req      (lane_step_request[0]),
    .step_index    (lane_step_index[7:0]),
    .step_valid    (lane_step_valid[0]),
    .step_row      (lane_step_row[127:0]),
    .res_valid     (lane_res_valid[0]),
    .res_data      (lane_res_data[63:0]),
    .res_credit    (lane_res_credit[0]),
    .cfg_start     (lane_start),
    .cfg_last_step (last_step),
    .cfg_spot      (start_spot),
    .cfg_busy      (lane_busy[0]),
    .cfg_step_done (lane_step_done[0])
  );

  mcs_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .req_valid     (lane1_req_valid),
    .req_x         (lane1_req_x),
    .req_j         (lane1_req_j),
    .req_credit    (lane1_req_credit),
    .ret_valid     (lane1_ret_valid),
    .ret_node      (lane1_ret_node),
    .ret_u         (lane1_ret_u),
    .ret_width     (lane1_ret_width),
    .var_valid     (lane_var_valid[1]),
    .var_data      (lane_var_data[63:32]),
    .var_credit    (lane_var_credit[1]),
    .step_req      (lane_step_request[1]),
    .step_index    (lane_step_index[15:8]),
    .step_valid    (lane_step_valid[1]),
    .step_row      (lane_step_row[255:128]),
    .res_valid     (lane_res_valid[1]),
    .res_data      (lane_res_data[127:64]),
    .res_credit    (lane_res_credit[1]),
    .cfg_start     (lane_start),
    .cfg_last_step (last_step),
    .cfg_spot      (start_spot),
    .cfg_busy      (lane_busy[1]),
    .cfg_step_done (lane_step_done[1])
  );

  mcs_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .req_valid     (lane2_req_valid),
    .req_x         (lane2_req_x),
    .req_j         (lane2_req_j),
    .req_credit    (lane2_req_credit),
    .ret_valid     (lane2_ret_valid),
    .ret_node      (lane2_ret_node),
    .ret_u         (lane2_ret_u),
    .ret_width     (lane2_ret_width),
    .var_valid     (lane_var_valid[2]),
    .var_data      (lane_var_data[95:64]),
    .var_credit    (lane_var_credit[2]),
    .step_req      (lane_step_request[2]),
    .step_index    (lane_step_index[23:16]),
    .step_valid    (lane_step_valid[2]),
    .step_row      (lane_step_row[383:256]),
    .res_valid     (lane_res_valid[2]),
    .res_data      (lane_res_data[191:128]),
    .res_credit    (lane_res_credit[2]),
    .cfg_start     (lane_start),
    .cfg_last_step (last_step),
    .cfg_spot      (start_spot),
    .cfg_busy      (lane_busy[2]),
    .cfg_step_done (lane_step_done[2])
  );

  mcs_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .req_valid     (lane3_req_valid),
    .req_x         (lane3_req_x),
    .req_j         (lane3_req_j),
    .req_credit    (lane3_req_credit),
    .ret_valid     (lane3_ret_valid),
    .ret_node      (lane3_ret_node),
    .ret_u         (lane3_ret_u),
    .ret_width     (lane3_ret_width),
    .var_valid     (lane_var_valid[3]),
    .var_data      (lane_var_data[127:96]),
    .var_credit    (lane_var_credit[3]),
    .step_req      (lane_step_request[3]),
    .step_index    (lane_step_index[31:24]),
    .step_valid    (lane_step_valid[3]),
    .step_row      (lane_step_row[511:384]),
    .res_valid     (lane_res_valid[3]),
    .res_data      (lane_res_data[255:192]),
    .res_credit    (lane_res_credit[3]),
    .cfg_start     (lane_start),
    .cfg_last_step (last_step),
    .cfg_spot      (start_spot),
    .cfg_busy      (lane_busy[3]),
    .cfg_step_done (lane_step_done[3])
  );

  // Surface
  mcs_surface u_surface (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16]),
    .lane0_req_valid   (lane0_req_valid),
    .lane0_req_x       (lane0_req_x),
    .lane0_req_j       (lane0_req_j),
    .lane0_req_credit  (lane0_req_credit),
    .lane0_ret_valid   (lane0_ret_valid),
    .lane0_ret_node    (lane0_ret_node),
    .lane0_ret_u       (lane0_ret_u),
    .lane0_ret_width   (lane0_ret_width),
    .lane1_req_valid   (lane1_req_valid),
    .lane1_req_x       (lane1_req_x),
    .lane1_req_j       (lane1_req_j),
    .lane1_req_credit  (lane1_req_credit),
    .lane1_ret_valid   (lane1_ret_valid),
    .lane1_ret_node    (lane1_ret_node),
    .lane1_ret_u       (lane1_ret_u),
    .lane1_ret_width   (lane1_ret_width),
    .lane2_req_valid   (lane2_req_valid),
    .lane2_req_x       (lane2_req_x),
    .lane2_req_j       (lane2_req_j),
    .lane2_req_credit  (lane2_req_credit),
    .lane2_ret_valid   (lane2_ret_valid),
    .lane2_ret_node    (lane2_ret_node),
    .lane2_ret_u       (lane2_ret_u),
    .lane2_ret_width   (lane2_ret_width),
    .lane3_req_valid   (lane3_req_valid),
    .lane3_req_x       (lane3_req_x),
    .lane3_req_j       (lane3_req_j),
    .lane3_req_credit  (lane3_req_credit),
    .lane3_ret_valid   (lane3_ret_valid),
    .lane3_ret_node    (lane3_ret_node),
    .lane3_ret_u       (lane3_ret_u),
    .lane3_ret_width   (lane3_ret_width),
    .cfg_valid         (surface_valid),
    .cfg_write         (surface_write),
    .cfg_knot          (surface_knot),
    .cfg_addr          (surface_address),
    .cfg_wdata         (surface_write_data),
    .cfg_done          (surface_done),
    .cfg_rdata         (surface_read_data),
    .cfg_conflict      (surface_conflict)
  );

endmodule
