// Top smoke test

`timescale 1ps/1fs

module top_tb;

  localparam CLK_HALF = 533.335;
  localparam HOST_HALF = 2500.0;

  reg         clk = 1'b0;
  reg         host_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         host_rst_n = 1'b0;
  reg         scan_en = 1'b0;
  reg  [21:0] scan_in = 22'd0;
  wire [21:0] scan_out;
  reg         var_valid = 1'b0;
  reg  [63:0] var_data = 64'd0;
  wire        var_ready;
  wire        res_valid;
  wire [63:0] res_data;
  reg         res_ready = 1'b0;
  reg         host_req = 1'b0;
  reg         host_we = 1'b0;
  reg  [15:0] host_addr = 16'd0;
  reg  [31:0] host_wdata = 32'd0;
  wire        host_ack;
  wire [31:0] host_rdata;

  integer passed = 0;
  integer failed = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(HOST_HALF) host_clk = ~host_clk;

  lobelia_mcs dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .var_valid  (var_valid),
    .var_data   (var_data),
    .var_ready  (var_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata)
  );

  // Report one check
  task check;
    input       condition;
    input [8*48-1:0] name;
    begin
      if (condition) begin
        passed = passed + 1;
        $display("  pass  %0s", name);
      end else begin
        failed = failed + 1;
        $display("  FAIL  %0s", name);
      end
    end
  endtask

  // Run one four-phase access
  // Keep host_req high for hold_cycles edges after host_ack rises and
  // count any edge where host_ack or host_rdata changes in that time.
  reg  [31:0] access_rdata;
  integer     access_slips;
  integer     access_timeouts = 0;

  task host_access;
    input        write;
    input [15:0] address;
    input [31:0] data;
    input integer hold_cycles;
    integer n;
    begin
      access_slips = 0;
      @(negedge host_clk);
      host_we = write;
      host_addr = address;
      host_wdata = data;
      host_req = 1'b1;
      n = 0;
      while (!host_ack && n < 200) begin
        @(posedge host_clk);
        #1;
        n = n + 1;
      end
      if (!host_ack)
        access_timeouts = access_timeouts + 1;
      access_rdata = host_rdata;
      repeat (hold_cycles) begin
        @(posedge host_clk);
        #1;
        if (!host_ack || host_rdata !== access_rdata)
          access_slips = access_slips + 1;
      end
      @(negedge host_clk);
      host_req = 1'b0;
      n = 0;
      while (host_ack && n < 20) begin
        @(posedge host_clk);
        #1;
        n = n + 1;
      end
      if (host_ack)
        access_timeouts = access_timeouts + 1;
    end
  endtask

  task host_write;
    input [15:0] address;
    input [31:0] data;
    begin
      host_access(1'b1, address, data, 0);
    end
  endtask

  task host_read;
    input  [15:0] address;
    output [31:0] data;
    begin
      host_access(1'b0, address, 32'd0, 0);
      data = access_rdata;
    end
  endtask

  // Monitor the variates each lane receives
  integer lane_count [0:3];
  integer variate_errors = 0;
  integer lane;

  always @(posedge clk) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (dut.lane_var_valid[lane]) begin
        if (dut.lane_var_data[32*lane +: 32] !== 4 * lane_count[lane] + lane)
          variate_errors = variate_errors + 1;
        lane_count[lane] = lane_count[lane] + 1;
      end
    end
  end

  // Watch the lane configuration, whose paths to the lanes the top's SDC gives two cycles
  // Count an edge that changes the start spot or the last step while a lane reports busy, and a
  // start pulse at that edge or the next.
  integer     configuration_changes = 0;
  integer     configuration_errors = 0;
  integer     configuration_age = 2;
  reg  [39:0] configuration_before;
  reg  [3:0]  lane_busy_before = 4'd0;

  always @(posedge clk) begin
    #1;
    if ({dut.last_step, dut.start_spot} !== configuration_before) begin
      configuration_changes = configuration_changes + 1;
      configuration_age = 0;
      if (lane_busy_before != 4'd0 || dut.lane_busy != 4'd0)
        configuration_errors = configuration_errors + 1;
    end else if (configuration_age < 2) begin
      configuration_age = configuration_age + 1;
    end
    if (configuration_age < 2 && dut.lane_start)
      configuration_errors = configuration_errors + 1;
    configuration_before = {dut.last_step, dut.start_spot};
    lane_busy_before = dut.lane_busy;
  end

  // Watch the outputs and the core's captures in the power-up case
  // Count an edge where res_valid is not low, var_ready is not low before
  // the 5th edge after rst_n rises or X after it, host_ack is X once the host
  // reset has acted, or the core takes a request before the controller has
  // made one.
  reg         power_up_watch = 1'b0;
  reg         host_reset_done = 1'b0;
  reg         controller_started = 1'b0;
  integer     power_up_rise_edges = 0;
  integer     power_up_results = 0;
  integer     power_up_var_ready = 0;
  integer     power_up_unknown = 0;
  integer     power_up_captures = 0;

  always @(posedge clk) begin
    #1;
    if (power_up_watch) begin
      if (rst_n)
        power_up_rise_edges = power_up_rise_edges + 1;
      if (res_valid !== 1'b0)
        power_up_results = power_up_results + 1;
      if ((!rst_n || power_up_rise_edges < 5) && var_ready !== 1'b0)
        power_up_var_ready = power_up_var_ready + 1;
      if (rst_n && var_ready !== 1'b0 && var_ready !== 1'b1)
        power_up_unknown = power_up_unknown + 1;
      if (!controller_started && dut.u_register_file.capture !== 1'b0)
        power_up_captures = power_up_captures + 1;
    end
  end

  always @(posedge host_clk) begin
    #1;
    if (power_up_watch && host_reset_done && host_ack !== 1'b0 && host_ack !== 1'b1)
      power_up_unknown = power_up_unknown + 1;
  end

  reg  [31:0] value;
  reg  [31:0] row_word [0:3];
  reg  [127:0] row_seen;
  integer     words_sent;
  integer     edges;
  integer     w;
  integer     attempt;
  integer     repeats;

  // Power-up with a request flag left set
  // Deposit the power-up state at time 0, before any clock edge. The host
  // side holds a START write with its request flag set, and the core's
  // acknowledge and the host's copy of it are low. host_rst_n is high from
  // power-up, so only a host reset clears the flag, and rst_n is released
  // 60 clk cycles before that reset.
  // Also start each reset synchronizer at the level of its input. Otherwise
  // the core's reset chain is X for four edges and the core_ack update turns
  // the deposited 0 into X before rst_n has acted.
  task power_up_request;
    begin
      $display("power-up with a START write in the host port");
      host_rst_n = 1'b1;
      dut.u_reset.u_host_sync.stage1 = 1'b1;
      dut.u_reset.u_host_sync.stage2 = 1'b1;
      dut.u_reset.u_core_sync.stage1 = 1'b0;
      dut.u_reset.u_core_sync.stage2 = 1'b0;
      dut.u_reset.core_reset_delay_n = 1'b0;
      dut.u_reset.core_reset_out_n = 1'b0;
      dut.u_host_port.request_sampled = 1'b0;
      dut.u_host_port.ack = 1'b0;
      dut.u_host_port.request = 1'b1;
      dut.u_host_port.request_write = 1'b1;
      dut.u_host_port.request_address = 16'h0001;
      dut.u_host_port.request_data = 32'h00000001;
      dut.u_host_port.u_ack_sync.stage1 = 1'b0;
      dut.u_host_port.u_ack_sync.stage2 = 1'b0;
      dut.u_register_file.core_ack = 1'b0;

      // Read the deposited state back
      #1;
      $display("  request %b, write %b, address %h, data %h, core_ack %b, acknowledge synchronizer %b%b",
               dut.u_host_port.request, dut.u_host_port.request_write, dut.u_host_port.request_address,
               dut.u_host_port.request_data, dut.u_register_file.core_ack, dut.u_host_port.u_ack_sync.stage1,
               dut.u_host_port.u_ack_sync.stage2);
      check(dut.u_host_port.request === 1'b1 && dut.u_host_port.request_write === 1'b1
            && dut.u_host_port.request_address === 16'h0001 && dut.u_host_port.request_data === 32'h00000001,
            "request flag and START write deposited");
      check(dut.u_register_file.core_ack === 1'b0 && dut.u_host_port.u_ack_sync.stage1 === 1'b0
            && dut.u_host_port.u_ack_sync.stage2 === 1'b0, "core_ack and its synchronizer deposited low");
      check(host_rst_n === 1'b1 && dut.u_reset.host_reset_n === 1'b1 && dut.core_reset_n === 1'b0,
            "host side out of reset, core in reset");

      // Hold rst_n for 30 cycles, watching from the 2nd edge
      repeat (2) @(posedge clk);
      power_up_watch = 1'b1;
      repeat (28) @(posedge clk);
      #300;
      $display("release rst_n, request flag %b", dut.request);
      rst_n = 1'b1;

      // Assert host_rst_n 60 cycles later for 5 host_clk cycles
      repeat (60) @(posedge clk);
      #300;
      $display("assert host_rst_n, request flag %b, BUSY %b", dut.request, dut.u_register_file.busy);
      host_rst_n = 1'b0;
      repeat (5) @(posedge host_clk);
      #1000;
      host_rst_n = 1'b1;
      $display("release host_rst_n");
      repeat (2) @(posedge host_clk);
      host_reset_done = 1'b1;
      repeat (2) @(posedge host_clk);

      // Read STATUS as the controller's first access
      controller_started = 1'b1;
      host_read(16'h0002, value);
      $display("  STATUS %h", value);
      check(value[0] === 1'b0, "BUSY reads 0 after both resets");
      check(value[1] === 1'b0, "DROPPED reads 0 after both resets");
      check(power_up_captures == 0, "core takes no request before the controller");
      repeat (20) @(posedge clk);
      $display("  edges with res_valid not low %0d, var_ready not low early %0d, var_ready or host_ack X %0d",
               power_up_results, power_up_var_ready, power_up_unknown);
      check(power_up_results == 0, "no result on res_valid");
      check(power_up_var_ready == 0, "var_ready low to the 5th edge after rst_n");
      check(power_up_unknown == 0, "var_ready and host_ack known after the resets");

      // Write and read back a run setting
      $display("register access after both resets");
      host_write(16'h0003, 32'h0000003C);
      host_read(16'h0003, value);
      check(value === 32'h0000003C, "LAST_STEP reads back");
      host_read(16'h0000, value);
      check(value === 32'h4C4D4353, "ID reads 0x4C4D4353");
      check(access_timeouts == 0, "no register access timed out");
      power_up_watch = 1'b0;
    end
  endtask

  initial begin
    for (lane = 0; lane < 4; lane = lane + 1)
      lane_count[lane] = 0;

    // Run the power-up case instead of the smoke sequence if asked
    if ($test$plusargs("power_up_request")) begin
      power_up_request;
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Reset both domains
    $display("reset both domains");
    repeat (30) @(posedge clk);
    #300;
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Read the fixed registers
    $display("fixed registers");
    host_read(16'h0000, value);
    check(value == 32'h4C4D4353, "ID reads 0x4C4D4353");
    host_read(16'h0005, value);
    check(value == 32'd5, "PARAMETERS reads the chosen ISSUE_INTERVAL of 5");
    host_read(16'h0006, value);
    check(value == 32'd0, "unused address reads 0");

    // Write and read back the run settings
    $display("run settings");
    host_write(16'h0003, 32'h000000A5);
    host_read(16'h0003, value);
    check(value == 32'h000000A5, "LAST_STEP reads back");
    host_write(16'h0004, 32'h89ABCDEF);
    host_read(16'h0004, value);
    check(value == 32'h89ABCDEF, "START_SPOT reads back");

    // Write and read back a knot
    $display("knot 5");
    host_write(16'h0105, 32'hBEEF1234);
    host_read(16'h0105, value);
    check(value == 32'hBEEF1234, "KNOT[5] reads back");

    // Write and read back node (3, 10)
    $display("node (3, 10)");
    host_write(16'h1194, 32'h11112222);
    host_write(16'h1195, 32'h33334444);
    host_read(16'h1194, value);
    check(value == 32'h11112222, "node word 0 reads back");
    host_read(16'h1195, value);
    check(value == 32'h33334444, "node word 1 reads back");
    host_write(16'h1195, 32'h55556666);
    host_read(16'h1194, value);
    check(value == 32'h11112222, "node word 0 kept by a rewrite of word 1");
    host_read(16'h1195, value);
    check(value == 32'h55556666, "node word 1 rewritten");

    // Write and read back step row 7
    $display("step row 7");
    row_word[0] = 32'h0102_0304;
    row_word[1] = 32'hA5A5_5A5A;
    row_word[2] = 32'hDEAD_BEEF;
    row_word[3] = 32'hFEDC_BA98;
    for (w = 0; w < 4; w = w + 1)
      host_write(16'h2000 + 4 * 7 + w, row_word[w]);
    for (w = 0; w < 4; w = w + 1) begin
      host_read(16'h2000 + 4 * 7 + w, value);
      check(value == row_word[w], "step row word reads back");
    end

    // Serve step row 7 to lane 2
    // Return every forced lane net to its idle value before the release.
    // A released net can keep its forced value in some simulators until its
    // driver changes, and idle lanes drive constants.
    $display("row served to lane 2");
    @(negedge clk);
    force dut.lane_step_request = 4'b0100;
    force dut.lane_step_index = {8'd0, 8'd7, 16'd0};
    @(negedge clk);
    force dut.lane_step_request = 4'b0000;
    @(negedge clk);
    release dut.lane_step_request;
    release dut.lane_step_index;
    row_seen = 128'd0;
    edges = 0;
    while (!dut.lane_step_valid[2] && edges < 20) begin
      @(posedge clk);
      #1;
      edges = edges + 1;
    end
    row_seen = dut.lane_step_row[256 +: 128];
    check(dut.lane_step_valid[2] === 1'b1, "lane 2 gets step_valid");
    check(row_seen == {row_word[3], row_word[2], row_word[1], row_word[0]}, "lane 2 gets row 7");

    // Hold host_req after host_ack rises
    $display("host_ack holds until host_req falls");
    host_access(1'b0, 16'h0000, 32'd0, 12);
    check(access_slips == 0, "host_ack and host_rdata hold for 12 edges");
    check(access_rdata == 32'h4C4D4353, "held read returns ID");

    // Run with the lanes held out of it
    // Force the start pulse low and report a busy lane, so that the check
    // does not depend on what the lanes do with a real run.
    $display("busy rules");
    force dut.lane_start = 1'b0;
    force dut.lane_busy = 4'b0100;
    host_write(16'h0001, 32'd1);
    host_read(16'h0002, value);
    check(value == 32'd1, "START sets BUSY");
    host_write(16'h0105, 32'h0000FFFF);
    host_read(16'h0002, value);
    check(value == 32'd3, "KNOT write while BUSY sets DROPPED");
    host_read(16'h0105, value);
    check(value == 32'd0, "KNOT reads 0 while BUSY");
    host_write(16'h2000 + 4 * 7, 32'h0000FFFF);
    host_write(16'h1195, 32'h77778888);
    host_read(16'h0003, value);
    check(value == 32'h000000A5, "LAST_STEP reads as usual while BUSY");
    host_write(16'h0001, 32'd1);
    host_read(16'h0002, value);
    check(value == 32'd3, "START while BUSY keeps DROPPED");
    force dut.lane_busy = 4'b0000;
    @(negedge clk);
    release dut.lane_busy;
    repeat (10) @(posedge clk);
    host_read(16'h0002, value);
    check(value == 32'd2, "BUSY falls when no lane is busy");
    host_read(16'h0009, value);
    check(value > 32'd20, "PERF_CYCLES counts the busy cycles");
    host_read(16'h0105, value);
    check(value == 32'hBEEF1234, "dropped KNOT write left the knot");
    host_read(16'h1195, value);
    check(value == 32'h55556666, "dropped GRID write left the node");
    host_read(16'h2000 + 4 * 7, value);
    check(value == row_word[0], "dropped STEP_ROW write left the row");
    release dut.lane_start;

    // Distribute variates
    $display("variates");
    words_sent = 0;
    @(negedge clk);
    var_valid = 1'b1;
    var_data = {32'd1, 32'd0};
    edges = 0;
    while (words_sent < 8 && edges < 100) begin
      @(posedge clk);
      if (var_ready) begin
        words_sent = words_sent + 1;
        #1;
        var_data = {32'd2 * words_sent + 32'd1, 32'd2 * words_sent};
      end
      edges = edges + 1;
    end
    @(negedge clk);
    var_valid = 1'b0;
    repeat (20) @(posedge clk);
    check(words_sent == 8, "eight words accepted");
    check(lane_count[0] == 4 && lane_count[1] == 4 && lane_count[2] == 4 && lane_count[3] == 4, "four variates reach each lane");
    check(variate_errors == 0, "lane L gets variates 4q + L in order");

    // Hold a result while res_ready is low
    $display("results");
    @(negedge clk);
    force dut.lane_res_valid = 4'b0010;
    force dut.lane_res_data = {128'd0, 64'h0123_4567_89AB_CDEF, 64'd0};
    @(negedge clk);
    force dut.lane_res_valid = 4'b0000;
    @(negedge clk);
    release dut.lane_res_valid;
    release dut.lane_res_data;
    repeat (6) @(posedge clk);
    #1;
    check(res_valid === 1'b1 && res_data == 64'h0123_4567_89AB_CDEF, "lane 1 result reaches res_data");
    repeat (5) @(posedge clk);
    #1;
    check(res_valid === 1'b1 && res_data == 64'h0123_4567_89AB_CDEF, "result holds while res_ready is 0");
    @(negedge clk);
    res_ready = 1'b1;
    @(posedge clk);
    #1;
    check(res_valid === 1'b0, "res_valid falls after the transfer");
    @(negedge clk);
    res_ready = 1'b0;

    // Close res_valid on the second edge after rst_n falls
    $display("core reset with a result pending");
    @(negedge clk);
    force dut.lane_res_valid = 4'b0001;
    force dut.lane_res_data = {192'd0, 64'h0000_1111_2222_3333};
    @(negedge clk);
    force dut.lane_res_valid = 4'b0000;
    @(negedge clk);
    release dut.lane_res_valid;
    release dut.lane_res_data;
    repeat (8) @(posedge clk);
    #300;
    check(res_valid === 1'b1, "result pending before the reset");
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check(res_valid === 1'b1, "res_valid high after the 1st edge");
    @(posedge clk);
    #1;
    check(res_valid === 1'b0, "res_valid low after the 2nd edge");

    // Queue a write during the core reset
    $display("write waits for the core reset");
    repeat (30) @(posedge clk);
    fork
      host_write(16'h0003, 32'h0000005A);
      begin
        repeat (20) @(posedge clk);
        #300;
        rst_n = 1'b1;
      end
    join
    check(access_timeouts == 0, "write acknowledged after the reset");
    host_read(16'h0003, value);
    check(value == 32'h0000005A, "write performed after the reset");

    // Reset the core just as it performs START
    // Assert rst_n just after the host raises its request flag, so that the
    // core performs START on the last edge before its logic enters reset and
    // its acknowledge is at most one clk cycle old then. PERF_CYCLES reads 0
    // only if START is not performed again after the reset. Repeat at six
    // phases of clk against host_clk.
    $display("core reset after the core performs an access");
    force dut.lane_start = 1'b0;
    repeats = 0;
    for (attempt = 0; attempt < 6; attempt = attempt + 1) begin
      #(attempt * 177);
      fork
        host_write(16'h0001, 32'd1);
        begin
          @(posedge dut.request);
          #50;
          rst_n = 1'b0;
          repeat (24) @(posedge clk);
          #300;
          rst_n = 1'b1;
        end
      join
      repeat (40) @(posedge clk);
      host_read(16'h0009, value);
      if (value != 32'd0)
        repeats = repeats + 1;
    end
    check(access_timeouts == 0, "START acknowledged across the reset");
    check(repeats == 0, "START performed once at every phase");
    force dut.lane_start = 1'b0;
    release dut.lane_start;

    // Close var_ready on the second edge after rst_n falls
    $display("core reset with var_ready high");
    check(var_ready === 1'b1, "var_ready high after the reset");
    @(posedge clk);
    #300;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check(var_ready === 1'b1, "var_ready high after the 1st edge");
    @(posedge clk);
    #1;
    check(var_ready === 1'b0, "var_ready low after the 2nd edge");
    repeat (24) @(posedge clk);
    #300;
    rst_n = 1'b1;
    edges = 0;
    while (!var_ready && edges < 20) begin
      @(posedge clk);
      #1;
      edges = edges + 1;
    end
    $display("  var_ready rises at edge %0d after rst_n rises", edges);
    check(edges >= 5 && edges < 20, "var_ready low for at least 5 edges");

    // Close host_ack on the second edge after host_rst_n falls
    $display("host reset with host_ack high");
    @(negedge host_clk);
    host_we = 1'b0;
    host_addr = 16'h0000;
    host_req = 1'b1;
    edges = 0;
    while (!host_ack && edges < 200) begin
      @(posedge host_clk);
      #1;
      edges = edges + 1;
    end
    check(host_ack === 1'b1, "host_ack high before the reset");
    #1000;
    host_rst_n = 1'b0;
    @(posedge host_clk);
    #1;
    check(host_ack === 1'b1, "host_ack high after the 1st edge");
    @(posedge host_clk);
    #1;
    check(host_ack === 1'b0, "host_ack low after the 2nd edge");
    @(negedge host_clk);
    host_req = 1'b0;
    repeat (4) @(posedge host_clk);
    #1000;
    host_rst_n = 1'b1;
    repeat (2) @(posedge host_clk);
    host_read(16'h0000, value);
    check(value == 32'h4C4D4353, "access served after the host reset");

    check(access_timeouts == 0, "no register access timed out");
    $display("  lane configuration changed at %0d edges", configuration_changes);
    check(configuration_changes > 0 && configuration_errors == 0, "lane settings settle two edges before a start");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #5000000;
    $display("  FAIL  timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
