// Surface partition

module mcs_surface (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  input  wire         lane0_req_valid,
  input  wire [15:0]  lane0_req_x,
  input  wire [5:0]   lane0_req_j,
  output wire         lane0_req_credit,
  output wire         lane0_ret_valid,
  output wire [255:0] lane0_ret_node,
  output wire [15:0]  lane0_ret_u,
  output wire [15:0]  lane0_ret_width,
  input  wire         lane1_req_valid,
  input  wire [15:0]  lane1_req_x,
  input  wire [5:0]   lane1_req_j,
  output wire         lane1_req_credit,
  output wire         lane1_ret_valid,
  output wire [255:0] lane1_ret_node,
  output wire [15:0]  lane1_ret_u,
  output wire [15:0]  lane1_ret_width,
  input  wire         lane2_req_valid,
  input  wire [15:0]  lane2_req_x,
  input  wire [5:0]   lane2_req_j,
  output wire         lane2_req_credit,
  output wire         lane2_ret_valid,
  output wire [255:0] lane2_ret_node,
  output wire [15:0]  lane2_ret_u,
  output wire [15:0]  lane2_ret_width,
  input  wire         lane3_req_valid,
  input  wire [15:0]  lane3_req_x,
  input  wire [5:0]   lane3_req_j,
  output wire         lane3_req_credit,
  output wire         lane3_ret_valid,
  output wire [255:0] lane3_ret_node,
  output wire [15:0]  lane3_ret_u,
  output wire [15:0]  lane3_ret_width,
  input  wire         cfg_valid,
  input  wire         cfg_write,
  input  wire         cfg_knot,
  input  wire [10:0]  cfg_addr,
  input  wire [63:0]  cfg_wdata,
  output wire         cfg_done,
  output wire [63:0]  cfg_rdata,
  output wire         cfg_conflict
);

  // Register the reset
  reg reset;

  always @(posedge clk) begin
    reset <= !rst_n;
  end

  // Chains are stitched at scan insertion
  assign scan_out = 4'b0000;

  // Gather the lane ports
  wire [3:0]  request_valid = {lane3_req_valid, lane2_req_valid, lane1_req_valid, lane0_req_valid};
  wire [63:0] request_x = {lane3_req_x, lane2_req_x, lane1_req_x, lane0_req_x};
  wire [23:0] request_j = {lane3_req_j, lane2_req_j, lane1_req_j, lane0_req_j};

  wire [3:0]    granted;
  wire [3:0]    return_valid;
  wire [1023:0] return_node;
  wire [63:0]   return_u;
  wire [63:0]   return_width;

  assign lane0_req_credit = granted[0];
  assign lane0_ret_valid = return_valid[0];
  assign lane0_ret_node = return_node[255:0];
  assign lane0_ret_u = return_u[15:0];
  assign lane0_ret_width = return_width[15:0];

  assign lane1_req_credit = granted[1];
  assign lane1_ret_valid = return_valid[1];
  assign lane1_ret_node = return_node[511:256];
  assign lane1_ret_u = return_u[31:16];
  assign lane1_ret_width = return_width[31:16];

  assign lane2_req_credit = granted[2];
  assign lane2_ret_valid = return_valid[2];
  assign lane2_ret_node = return_node[767:512];
  assign lane2_ret_u = return_u[47:32];
  assign lane2_ret_width = return_width[47:32];

  assign lane3_req_credit = granted[3];
  assign lane3_ret_valid = return_valid[3];
  assign lane3_ret_node = return_node[1023:768];
  assign lane3_ret_u = return_u[63:48];
  assign lane3_ret_width = return_width[63:48];

  // Configuration and knots
  wire [1023:0] knots;
  wire          knot_read;
  wire [4:0]    knot_index;
  wire          node_take;
  wire          node_write;
  wire [2:0]    node_bank;
  wire [7:0]    node_address;
  wire [63:0]   write_data;
  wire [31:0]   knot_word;
  wire [63:0]   node_word;

  mcs_surface_config u_config (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_knot     (cfg_knot),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .knot_word    (knot_word),
    .node_word    (node_word),
    .knots        (knots),
    .knot_read    (knot_read),
    .knot_index   (knot_index),
    .node_take    (node_take),
    .node_write   (node_write),
    .node_bank    (node_bank),
    .node_address (node_address),
    .write_data   (write_data),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata)
  );

  // Split the knots by field and parity
  wire [511:0] knot_values;
  wire [511:0] reciprocals;
  wire [255:0] even_values;
  wire [255:0] odd_values;

  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : gen_knot
      assign knot_values[16*k +: 16] = knots[32*k +: 16];
      assign reciprocals[16*k +: 16] = knots[32*k+16 +: 16];
    end
    for (k = 0; k < 16; k = k + 1) begin : gen_pair
      assign even_values[16*k +: 16] = knots[64*k +: 16];
      assign odd_values[16*k +: 16] = knots[64*k+32 +: 16];
    end
  endgenerate

  // Queue and search each lane's requests
  wire [3:0]  grant;
  wire [3:0]  search_valid;
  wire [63:0] search_x;
  wire [19:0] lower;
  wire [15:0] even_index;
  wire [15:0] need;
  wire [47:0] high;
  wire [19:0] time_even;
  wire [19:0] time_odd;
  wire [15:0] route;
  wire [3:0]  read_valid;
  wire [511:0] bank_data;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
      wire        take;
      wire        head_valid;
      wire [15:0] head_x;
      wire [5:0]  head_j;

      mcs_surface_queue u_queue (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (scan_en),
        .request_valid (request_valid[lane]),
        .request_x     (request_x[16*lane +: 16]),
        .request_j     (request_j[6*lane +: 6]),
        .take          (take),
        .head_valid    (head_valid),
        .head_x        (head_x),
        .head_j        (head_j)
      );

      mcs_surface_search u_search (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (scan_en),
        .knot_values  (knot_values),
        .head_valid   (head_valid),
        .head_x       (head_x),
        .head_j       (head_j),
        .grant        (grant[lane]),
        .take         (take),
        .search_valid (search_valid[lane]),
        .search_x     (search_x[16*lane +: 16]),
        .lower        (lower[5*lane +: 5]),
        .even_index   (even_index[4*lane +: 4]),
        .need         (need[4*lane +: 4]),
        .high         (high[12*lane +: 12]),
        .time_even    (time_even[5*lane +: 5]),
        .time_odd     (time_odd[5*lane +: 5]),
        .route        (route[4*lane +: 4])
      );

      // Select the knots of the interval
      wire [4:0] lower_select;
      wire [3:0] even_select;

      if (lane == 0) begin : gen_shared
        assign lower_select = knot_read ? knot_index : lower[4:0];
        assign even_select = knot_read ? knot_index[4:1] : even_index[3:0];
      end else begin : gen_own
        assign lower_select = lower[5*lane +: 5];
        assign even_select = even_index[4*lane +: 4];
      end

      // Take K[i] and K[i + 1] from one even and one odd knot, since they always differ in parity
      wire [3:0]  odd_select = lower_select[4:1];
      wire [15:0] even_knot = even_values[{even_select, 4'b0000} +: 16];
      wire [15:0] odd_knot = odd_values[{odd_select, 4'b0000} +: 16];
      wire [15:0] lower_value = lower_select[0] ? odd_knot : even_knot;
      wire [15:0] upper_value = lower_select[0] ? even_knot : odd_knot;
      wire [15:0] lower_reciprocal = reciprocals[{lower_select, 4'b0000} +: 16];
      wire [31:0] lower_knot = {lower_reciprocal, lower_value};

      // Lend lane 0's knot selector to configuration reads
      if (lane == 0) begin : gen_knot_read
        assign knot_word = lower_knot;
      end

      mcs_surface_fraction u_fraction (
        .clk         (clk),
        .reset       (reset),
        .test_enable (scan_en),
        .lower_knot  (lower_knot),
        .upper_value (upper_value),
        .x           (search_x[16*lane +: 16]),
        .granted     (granted[lane]),
        .read_valid  (read_valid[lane]),
        .ret_u       (return_u[16*lane +: 16]),
        .ret_width   (return_width[16*lane +: 16])
      );
    end
  endgenerate

  // Route bank words to the lanes, lending lane 0 to configuration reads
  wire [15:0] node_route = node_take ? {route[15:4], node_bank[1], node_bank[1], node_bank[2], node_bank[0]} : route;

  mcs_surface_crossbar u_crossbar (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .granted     (granted),
    .route       (node_route),
    .bank_data   (bank_data),
    .read_valid  (read_valid),
    .first_node  (node_word),
    .ret_valid   (return_valid),
    .ret_node    (return_node)
  );

  // Arbitrate the heads for the banks
  wire [7:0]  bank_enable;
  wire [7:0]  bank_write;
  wire [63:0] bank_address;

  mcs_surface_arbiter u_arbiter (
    .clk            (clk),
    .reset          (reset),
    .valid          (search_valid),
    .need           (need),
    .high           (high),
    .time_even      (time_even),
    .time_odd       (time_odd),
    .config_take    (node_take),
    .config_write   (node_write),
    .config_bank    (node_bank),
    .config_address (node_address),
    .grant          (grant),
    .granted        (granted),
    .conflict_cycle (cfg_conflict),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_address   (bank_address)
  );

  // Node banks

  mcs_sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[7:0]),
    .write_data (write_data),
    .read_data  (bank_data[63:0])
  );

  mcs_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[15:8]),
    .write_data (write_data),
    .read_data  (bank_data[127:64])
  );

  mcs_sram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[23:16]),
    .write_data (write_data),
    .read_data  (bank_data[191:128])
  );

  mcs_sram_256x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[31:24]),
    .write_data (write_data),
    .read_data  (bank_data[255:192])
  );

  mcs_sram_256x64 u_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[39:32]),
    .write_data (write_data),
    .read_data  (bank_data[319:256])
  );

  mcs_sram_256x64 u_bank5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[47:40]),
    .write_data (write_data),
    .read_data  (bank_data[383:320])
  );

  mcs_sram_256x64 u_bank6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[55:48]),
    .write_data (write_data),
    .read_data  (bank_data[447:384])
  );

  mcs_sram_256x64 u_bank7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[63:56]),
    .write_data (write_data),
    .read_data  (bank_data[511:448])
  );

endmodule
