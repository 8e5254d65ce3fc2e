// Four-state check of the top

`timescale 1ps/1fs

module xprop_tb;

  localparam real CLK_HALF  = 533.335;
  localparam real HOST_HALF = 2500.0;

  localparam CORE_RESET_CYCLES = 24;
  localparam HOST_RESET_CYCLES = 4;
  localparam HOST_RESET_DELAY  = 20;
  localparam HOST_TIMEOUT      = 400;
  localparam ERROR_LIMIT       = 20;
  localparam RUN_RESULTS       = 512;
  localparam CASE_WRITES       = 46;

  localparam [15:0] ADDRESS_ID         = 16'h0000;
  localparam [15:0] ADDRESS_CONTROL    = 16'h0001;
  localparam [15:0] ADDRESS_STATUS     = 16'h0002;
  localparam [15:0] ADDRESS_LAST_STEP  = 16'h0003;
  localparam [15:0] ADDRESS_PARAMETERS = 16'h0005;
  localparam [15:0] ADDRESS_PERF_STEPS = 16'h0008;
  localparam [31:0] ID_VALUE           = 32'h4C4D4353;

  localparam PHASE_RESET   = 0;
  localparam PHASE_IDLE    = 1;
  localparam PHASE_TRAFFIC = 2;

  // Ports
  // Clocks and control inputs are known from time 0. Data inputs are X
  // whenever the interface leaves them undefined.
  reg         clk = 1'b0;
  reg         host_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         host_rst_n = 1'b0;
  reg         scan_en = 1'b0;
  reg  [21:0] scan_in = 22'bx;
  wire [21:0] scan_out;
  reg         var_valid = 1'b0;
  reg  [63:0] var_data = 64'bx;
  wire        var_ready;
  wire        res_valid;
  wire [63:0] res_data;
  reg         res_ready = 1'b0;
  reg         host_req = 1'b0;
  reg         host_we = 1'bx;
  reg  [15:0] host_addr = 16'bx;
  reg  [31:0] host_wdata = 32'bx;
  wire        host_ack;
  wire [31:0] host_rdata;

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

  // Clocks
  real host_offset;

  initial begin
    host_offset = 1300.0;
    void'($value$plusargs("host_offset_ps=%f", host_offset));
    #(host_offset);
    forever #(HOST_HALF) host_clk = ~host_clk;
  end

  always #(CLK_HALF) clk = ~clk;

  // Errors and verdict
  integer errors = 0;
  integer phase = PHASE_RESET;

  task fail(input string message);
    begin
      errors = errors + 1;
      $display("ERROR %0.3f ns: %0s", $realtime / 1000.0, message);
      if (errors >= ERROR_LIMIT) begin
        $display("XPROP FAIL: stopped at %0d errors", errors);
        $finish;
      end
    end
  endtask

  function unknown_bit(input value);
    unknown_bit = (value !== 1'b0) && (value !== 1'b1);
  endfunction

  function integer unknown_bits(input [63:0] value, input integer width);
    integer i;
    begin
      unknown_bits = 0;
      for (i = 0; i < width; i = i + 1)
        if (value[i] !== 1'b0 && value[i] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  function string phase_name(input integer p);
    phase_name = p == PHASE_RESET ? "reset" : p == PHASE_IDLE ? "idle" : "traffic";
  endfunction

  // Self-test: force one signal of the design
  // XPROP_BREAK names the signal, XPROP_BREAK_VALUE gives the value (X unless
  // given) and XPROP_BREAK_PHASE the phase from which it is forced.
  // XPROP_BREAK_UNTIL_HOST_RESET releases it when host_rst_n falls, so that a
  // host-side register keeps the forced value until the host reset clears it.
`ifdef XPROP_BREAK
`ifndef XPROP_BREAK_VALUE
`define XPROP_BREAK_VALUE 1'bx
`endif
`ifndef XPROP_BREAK_PHASE
`define XPROP_BREAK_PHASE PHASE_RESET
`endif
  initial begin
    wait (phase >= `XPROP_BREAK_PHASE);
    force dut.`XPROP_BREAK = `XPROP_BREAK_VALUE;
    $display("%0.3f ns: self-test forces one signal of the design from the %0s phase", $realtime / 1000.0,
             phase_name(phase));
`ifdef XPROP_BREAK_UNTIL_HOST_RESET
    @(negedge host_rst_n);
    release dut.`XPROP_BREAK;
    $display("%0.3f ns: self-test releases the signal as host_rst_n falls", $realtime / 1000.0);
`endif
  end
`endif

`ifdef XPROP_BREAK_COMPILE
  this line does not compile;
`endif

  // Count edges in and after each reset
  integer core_fall_edges = 0;
  integer core_rise_edges = 0;
  integer host_fall_edges = 0;
  integer host_rise_edges = 0;

  always @(posedge clk) begin
    if (!rst_n)
      core_fall_edges = core_fall_edges + 1;
    else
      core_rise_edges = core_rise_edges + 1;
  end

  always @(posedge host_clk) begin
    if (!host_rst_n)
      host_fall_edges = host_fall_edges + 1;
    else
      host_rise_edges = host_rise_edges + 1;
  end

  // Check the core-side control outputs in the middle of each clk cycle
  integer control_x [0:2];
  integer control_samples = 0;

  initial begin
    control_x[PHASE_RESET] = 0;
    control_x[PHASE_IDLE] = 0;
    control_x[PHASE_TRAFFIC] = 0;
  end

  always @(negedge clk) begin
    control_samples = control_samples + 1;
    if (!rst_n && core_fall_edges >= 2) begin
      if (var_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("var_ready %b res_valid %b at clk edge %0d of rst_n, expected 0", var_ready, res_valid,
                       core_fall_edges));
    end
    if (rst_n && core_rise_edges <= 4) begin
      if (var_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("var_ready %b res_valid %b at clk edge %0d after rst_n rose, expected 0", var_ready, res_valid,
                       core_rise_edges));
    end
    if (rst_n && (unknown_bit(var_ready) || unknown_bit(res_valid))) begin
      control_x[phase] = control_x[phase] + 1;
      fail($sformatf("var_ready %b res_valid %b in the %0s phase", var_ready, res_valid, phase_name(phase)));
    end
  end

  // Check host_ack in the middle of each host_clk cycle
  // Skip the X check until the host reset has been held for its minimum, as
  // host_rst_n may be high from power-up and host_ack is then undefined.
  always @(negedge host_clk) begin
    control_samples = control_samples + 1;
    if (!host_rst_n && host_fall_edges >= 2 && host_ack !== 1'b0)
      fail($sformatf("host_ack %b at host_clk edge %0d of host_rst_n, expected 0", host_ack, host_fall_edges));
    if (host_rst_n && host_fall_edges >= HOST_RESET_CYCLES && unknown_bit(host_ack)) begin
      control_x[phase] = control_x[phase] + 1;
      fail($sformatf("host_ack %b in the %0s phase", host_ack, phase_name(phase)));
    end
  end

  // Check the core's capture of a host request in the middle of each clk cycle
  // Report an unknown capture as an error although no output shows it yet. The
  // simulator takes an X condition as false, so the core stays idle here where
  // the silicon may perform an access that the controller never made. Report
  // each stretch of X once, at its start.
  integer capture_x = 0;
  integer capture_x_samples = 0;

  always @(negedge clk) begin
    if (rst_n && unknown_bit(dut.u_register_file.capture)) begin
      if (capture_x == 0)
        fail($sformatf("register port capture %b with rst_n high, request %b, core_ack %b", dut.u_register_file.capture,
                       dut.request, dut.core_ack));
      capture_x = capture_x + 1;
      capture_x_samples = capture_x_samples + 1;
    end else if (capture_x != 0) begin
      $display("%0.3f ns: register port capture known again after %0d clk cycles", $realtime / 1000.0, capture_x);
      capture_x = 0;
    end
  end

  // Report the outputs at a checkpoint
  integer checkpoint_errors = 0;

  task checkpoint(input string name);
    integer new_errors;
    begin
      new_errors = errors - checkpoint_errors;
      checkpoint_errors = errors;
      $display("%0.3f ns: checkpoint %0s", $realtime / 1000.0, name);
      $display("  control  var_ready %b  res_valid %b  host_ack %b", var_ready, res_valid, host_ack);
      $display("  data     res_data %0d of 64 bits X or Z, host_rdata %0d of 32, scan_out %0d of 22",
               unknown_bits(res_data, 64), unknown_bits({32'd0, host_rdata}, 32), unknown_bits({42'd0, scan_out}, 22));
      $display("  errors   %0d since the last checkpoint", new_errors);
      $display("  %0s %0s", new_errors == 0 ? "pass" : "FAIL", name);
    end
  endtask

  // Register port
  reg  [31:0] read_value;
  reg         read_acked;

  task host_access(input write, input [15:0] address, input [31:0] data);
    integer cycles;
    begin
      read_acked = 1'b0;
      read_value = 32'bx;
      @(negedge host_clk);
      host_we = write;
      host_addr = address;
      host_wdata = write ? data : 32'bx;
      host_req = 1'b1;
      cycles = 0;
      while (host_ack !== 1'b1 && cycles < HOST_TIMEOUT) begin
        @(negedge host_clk);
        cycles = cycles + 1;
      end
      if (host_ack !== 1'b1) begin
        fail($sformatf("no host_ack for %0s of %04x, host_ack %b", write ? "write" : "read", address, host_ack));
      end else begin
        read_acked = 1'b1;
        read_value = host_rdata;
        if (!write && unknown_bits({32'd0, host_rdata}, 32) != 0)
          fail($sformatf("read of %04x returns %08x with host_ack high", address, host_rdata));
      end
      host_req = 1'b0;
      host_we = 1'bx;
      host_addr = 16'bx;
      host_wdata = 32'bx;
      cycles = 0;
      while (host_ack !== 1'b0 && cycles < HOST_TIMEOUT) begin
        @(negedge host_clk);
        cycles = cycles + 1;
      end
      if (host_ack !== 1'b0)
        fail($sformatf("host_ack %b after host_req fell, %04x", host_ack, address));
    end
  endtask

  task reg_expect(input [15:0] address, input [31:0] expected, input string name);
    begin
      host_access(1'b0, address, 32'd0);
      $display("%0.3f ns: read %0s %08x", $realtime / 1000.0, name, read_value);
      if (read_acked && read_value !== expected)
        fail($sformatf("%0s reads %08x, expected %08x", name, read_value, expected));
    end
  endtask

  // Case vectors
  reg [31:0] case_params [0:3];
  reg [47:0] case_writes [0:CASE_WRITES];
  reg [31:0] case_variates [0:RUN_RESULTS];
  reg [63:0] case_results [0:RUN_RESULTS];
  reg        result_used [0:RUN_RESULTS-1];
  integer    write_count;
  integer    variate_count;

  task load_case;
    reg [8*256-1:0] root;
    begin
      root = "tests/cases";
      void'($value$plusargs("cases=%s", root));
      $readmemh({root, "/short/params.hex"}, case_params);
      $readmemh({root, "/short/writes.hex"}, case_writes);
      $readmemh({root, "/short/variates.hex"}, case_variates);
      $readmemh({root, "/short/results.hex"}, case_results);
      write_count = case_writes[0];
      variate_count = case_variates[0];
      $display("case short: LAST_STEP %0d, %0d writes, %0d variates, %0d results", case_params[1], write_count,
               variate_count, case_results[0]);
      if (case_params[0] !== 32'd1 || case_params[1] !== 32'd0 || write_count != CASE_WRITES
          || variate_count != RUN_RESULTS || case_results[0] !== RUN_RESULTS)
        fail("case short is missing or is not a one-step run");
    end
  endtask

  // Variate source
  integer var_word = 0;
  reg     var_on = 1'b0;

  always @(posedge clk) begin
    if (var_valid === 1'b1 && var_ready === 1'b1)
      var_word = var_word + 1;
    if (var_on && 2 * var_word < variate_count) begin
      var_valid <= 1'b1;
      var_data <= {case_variates[2 * var_word + 2], case_variates[2 * var_word + 1]};
    end else begin
      var_valid <= 1'b0;
      var_data <= 64'bx;
    end
  end

  // Result sink
  integer results = 0;
  integer sink_seed = 7;
  reg     sink_on = 1'b0;

  task take_result(input [63:0] data);
    integer i;
    integer found;
    begin
      results = results + 1;
      found = -1;
      for (i = 0; i < RUN_RESULTS && found < 0; i = i + 1)
        if (!result_used[i] && case_results[1 + i] === data)
          found = i;
      if (found < 0)
        fail($sformatf("result %016x is not an expected result of the run", data));
      else
        result_used[found] = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1)
      take_result(res_data);
    res_ready <= sink_on && ($random(sink_seed) & 3) != 0;
  end

  // Watchdog
  initial begin : watchdog
    real limit_us;
    limit_us = 100.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    if ($test$plusargs("stall"))
      disable watchdog;
    #(limit_us * 1000000.0);
    $display("ERROR watchdog: still running after %0.1f us of simulated time", limit_us);
    $display("XPROP FAIL: watchdog");
    $finish;
  end

  // Main sequence
  integer i;
  integer polls;
  reg [8*16-1:0] order;

  initial begin
    for (i = 0; i < RUN_RESULTS; i = i + 1)
      result_used[i] = 1'b0;
    order = "host_first";
    void'($value$plusargs("order=%s", order));
    load_case();

    // Apply the resets in the chosen order
    // host_first and core_first hold both resets from power-up for their
    // minimum length. core_before_host holds only rst_n from power-up and
    // asserts host_rst_n after the core has left its reset.
    if (order == "core_before_host")
      host_rst_n = 1'b1;
    $display("%0.3f ns: power-up with every register at X, rst_n %b, host_rst_n %b, order %0s", $realtime / 1000.0,
             rst_n, host_rst_n, order);
    if (order == "host_first") begin
      wait (host_fall_edges == HOST_RESET_CYCLES);
      #1000;
      host_rst_n = 1'b1;
      $display("%0.3f ns: host_rst_n released after %0d host_clk edges", $realtime / 1000.0, host_fall_edges);
      wait (core_fall_edges == CORE_RESET_CYCLES);
      #300;
      rst_n = 1'b1;
      $display("%0.3f ns: rst_n released after %0d clk edges", $realtime / 1000.0, core_fall_edges);
    end else if (order == "core_first") begin
      wait (core_fall_edges == CORE_RESET_CYCLES);
      #300;
      rst_n = 1'b1;
      $display("%0.3f ns: rst_n released after %0d clk edges", $realtime / 1000.0, core_fall_edges);
      wait (host_fall_edges == HOST_RESET_CYCLES + 6);
      #1000;
      host_rst_n = 1'b1;
      $display("%0.3f ns: host_rst_n released after %0d host_clk edges", $realtime / 1000.0, host_fall_edges);
    end else if (order == "core_before_host") begin
      wait (core_fall_edges == CORE_RESET_CYCLES);
      #300;
      rst_n = 1'b1;
      $display("%0.3f ns: rst_n released after %0d clk edges", $realtime / 1000.0, core_fall_edges);

      // Assert host_rst_n once the core runs
      // Until then the core faces the host side's power-up state, which must
      // not start an access or leave the core unknown.
      wait (core_rise_edges == HOST_RESET_DELAY);
      #700;
      host_rst_n = 1'b0;
      $display("%0.3f ns: host_rst_n asserted %0d clk edges after rst_n rose", $realtime / 1000.0, core_rise_edges);
      wait (host_fall_edges == HOST_RESET_CYCLES);
      #1000;
      host_rst_n = 1'b1;
      $display("%0.3f ns: host_rst_n released after %0d host_clk edges", $realtime / 1000.0, host_fall_edges);
    end else begin
      $display("XPROP FAIL: unknown order %0s", order);
      $finish;
    end
    phase = PHASE_IDLE;
    repeat (20) @(posedge clk);
    repeat (2) @(posedge host_clk);
    checkpoint("after reset");
    if ($test$plusargs("stall")) begin
      $display("%0.3f ns: stalling as asked, so only the run time limit ends this run", $realtime / 1000.0);
      forever @(posedge clk);
    end

    // Read the fixed registers
    phase = PHASE_TRAFFIC;
    reg_expect(ADDRESS_ID, ID_VALUE, "ID");
    reg_expect(ADDRESS_STATUS, 32'd0, "STATUS");
    reg_expect(ADDRESS_PARAMETERS, 32'd5, "PARAMETERS");

    // Write the configuration of the short case
    $display("%0.3f ns: writing %0d configuration words", $realtime / 1000.0, write_count);
    for (i = 1; i <= write_count; i = i + 1)
      host_access(1'b1, case_writes[i][47:32], case_writes[i][31:0]);
    reg_expect(ADDRESS_LAST_STEP, 32'd0, "LAST_STEP");

    // Run one step of 512 paths
    var_on = 1'b1;
    sink_on = 1'b1;
    host_access(1'b1, ADDRESS_CONTROL, 32'd1);
    $display("%0.3f ns: START written", $realtime / 1000.0);
    reg_expect(ADDRESS_STATUS, 32'd1, "STATUS after START");
    polls = 0;
    read_value = 32'd1;
    while (read_value[0] !== 1'b0 && polls < 200) begin
      repeat (10) @(posedge host_clk);
      host_access(1'b0, ADDRESS_STATUS, 32'd0);
      polls = polls + 1;
    end
    $display("%0.3f ns: BUSY low after %0d polls, %0d results, %0d variate words taken", $realtime / 1000.0, polls,
             results, var_word);
    if (read_value !== 32'd0)
      fail($sformatf("STATUS reads %08x at the end of the run", read_value));
    repeat (40) @(posedge clk);
    if (results != RUN_RESULTS)
      fail($sformatf("%0d results, expected %0d", results, RUN_RESULTS));
    reg_expect(ADDRESS_PERF_STEPS, RUN_RESULTS, "PERF_STEPS");
    var_on = 1'b0;
    sink_on = 1'b0;
    repeat (4) @(posedge clk);
    checkpoint("after traffic");

    // Verdict
    $display("%0.3f ns: %0d samples of the control outputs, X or Z in reset %0d, idle %0d, traffic %0d",
             $realtime / 1000.0, control_samples, control_x[PHASE_RESET], control_x[PHASE_IDLE],
             control_x[PHASE_TRAFFIC]);
    $display("%0.3f ns: register port capture X or Z at %0d clk edges with rst_n high", $realtime / 1000.0,
             capture_x_samples);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL: %0d errors", errors);
    $finish;
  end

endmodule
