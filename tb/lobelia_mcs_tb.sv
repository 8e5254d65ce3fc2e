// Lobelia-MCS top-level testbench

`timescale 1ns/1ps

module lobelia_mcs_tb;

  // Register map
  localparam logic [15:0] ADDRESS_ID             = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL        = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS         = 16'h0002;
  localparam logic [15:0] ADDRESS_LAST_STEP      = 16'h0003;
  localparam logic [15:0] ADDRESS_START_SPOT     = 16'h0004;
  localparam logic [15:0] ADDRESS_PARAMETERS     = 16'h0005;
  localparam logic [15:0] ADDRESS_PERF_STEPS     = 16'h0008;
  localparam logic [15:0] ADDRESS_PERF_CYCLES    = 16'h0009;
  localparam logic [15:0] ADDRESS_PERF_CONFLICTS = 16'h000A;
  localparam logic [15:0] ADDRESS_KNOT           = 16'h0100;
  localparam logic [15:0] ADDRESS_GRID           = 16'h1000;
  localparam logic [15:0] ADDRESS_STEP_ROW       = 16'h2000;
  localparam logic [15:0] ADDRESS_END            = 16'h2400;
  localparam logic [31:0] ID_VALUE               = 32'h4C4D4353;

  // Sizes and limits
  localparam int LANES = 4;
  localparam int PATHS = 128;
  localparam int RUN_RESULTS = LANES * PATHS;
  localparam int MAX_RUNS = 4;
  localparam int MAX_WRITES = 16384;
  localparam int MAX_VARIATES = 1 << 20;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int HOST_RESET_CYCLES = 4;
  localparam int HOST_TIMEOUT = 2000;
  localparam int ERROR_LIMIT = 20;

  // Traffic modes
  localparam int VAR_OFF = 0, VAR_STEADY = 1, VAR_GAPS = 2, VAR_STARVED = 3;
  localparam int RES_STALLED = 0, RES_OPEN = 1, RES_RANDOM = 2, RES_STRETCHES = 3;
  localparam int CHECK_NONE = 0, CHECK_VALUES = 1, CHECK_COUNT = 2;

  // Ports
  logic        clk;
  logic        host_clk;
  logic        rst_n;
  logic        host_rst_n;
  logic        var_valid;
  logic [63:0] var_data;
  wire         var_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  logic        res_ready;
  logic        host_req;
  logic        host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  wire         host_ack;
  wire  [31:0] host_rdata;
  logic        scan_en;
  logic [21:0] scan_in;
  wire  [21:0] scan_out;

  lobelia_mcs dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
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
    .host_rdata (host_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name;
  string power_up_order;
  int    seed;
  int    errors;
  real   clk_cycle;
  real   clk_first_rise;
  real   host_cycle;
  real   host_offset;

  // Errors and verdict
  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  task automatic finish_test();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 200.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR watchdog: %s still running after %0.1f us", test_name, limit_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Case vectors

  logic [31:0] case_params [0:3];
  logic [47:0] case_writes [0:MAX_WRITES];
  logic [31:0] case_variates [0:MAX_VARIATES];
  logic [63:0] case_results [0:MAX_RUNS * RUN_RESULTS];
  string       case_name;
  int          case_runs;
  int          case_last_step;
  logic [31:0] case_start_spot;
  int          case_write_count;
  int          case_variate_count;

  task automatic load_case(input string name);
    string root;
    string folder;
    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    folder = {root, "/", name};
    case_name = name;
    case_params[0] = 0;
    case_writes[0] = 0;
    case_variates[0] = 0;
    case_results[0] = 0;
    $readmemh({folder, "/params.hex"}, case_params);
    $readmemh({folder, "/writes.hex"}, case_writes);
    $readmemh({folder, "/variates.hex"}, case_variates);
    $readmemh({folder, "/results.hex"}, case_results);
    case_runs = int'(case_params[0]);
    case_last_step = int'(case_params[1]);
    case_start_spot = case_params[2];
    case_write_count = int'(case_writes[0]);
    case_variate_count = int'(case_variates[0]);
    $display("case %s: %0d runs, LAST_STEP %0d, START_SPOT %08x, %0d writes, %0d variates",
             folder, case_runs, case_last_step, case_start_spot, case_write_count, case_variate_count);
    if (case_runs < 1 || case_runs > MAX_RUNS || case_last_step > 255 || case_write_count < 1
        || case_write_count > MAX_WRITES || case_variate_count > MAX_VARIATES
        || int'(case_results[0]) != case_runs * RUN_RESULTS
        || int'(case_params[3]) != case_variate_count) begin
      fail($sformatf("case %s is missing or does not fit the bench", folder));
      finish_test();
    end
  endtask

  function automatic logic [63:0] expected_result(input int run, input int lane, input int path);
    return case_results[1 + run * RUN_RESULTS + lane * PATHS + path];
  endfunction

  // Fill words past the end of the case with values that no checked run uses
  function automatic logic [31:0] variate(input int number);
    if (number < case_variate_count)
      return case_variates[1 + number];
    return 32'(number) * 32'h9E3779B1;
  endfunction

  // Expected register contents

  logic [31:0] image [int];
  logic [95:0] staging;
  logic [2:0]  staging_known;
  logic        model_busy;
  logic        model_dropped;

  function automatic logic is_configuration(input logic [15:0] address);
    return address == ADDRESS_LAST_STEP || address == ADDRESS_START_SPOT
        || (address >= ADDRESS_KNOT && address < ADDRESS_KNOT + 32)
        || (address >= ADDRESS_GRID && address < ADDRESS_END);
  endfunction

  function automatic logic is_table(input logic [15:0] address);
    return is_configuration(address) && address != ADDRESS_LAST_STEP && address != ADDRESS_START_SPOT;
  endfunction

  function automatic void forget(input logic [15:0] address, input logic known, input logic [31:0] data);
    if (known)
      image[int'(address)] = data;
    else if (image.exists(int'(address)))
      image.delete(int'(address));
  endfunction

  function automatic void model_write(input logic [15:0] address, input logic [31:0] data);
    int w;
    if (address == ADDRESS_CONTROL && data[0] && !model_busy) begin
      model_busy = 1'b1;
      model_dropped = 1'b0;
      return;
    end
    if (!is_configuration(address))
      return;
    if (model_busy) begin
      model_dropped = 1'b1;
      return;
    end
    if (address == ADDRESS_LAST_STEP)
      image[int'(address)] = {24'h0, data[7:0]};
    else if (address < ADDRESS_GRID)
      image[int'(address)] = data;
    else if (address < ADDRESS_STEP_ROW) begin
      if (!address[0]) begin
        staging[31:0] = data;
        staging_known[0] = 1'b1;
      end else begin
        forget(address - 16'd1, staging_known[0], staging[31:0]);
        image[int'(address)] = data;
      end
    end else begin
      w = int'(address[1:0]);
      if (w < 3) begin
        staging[32 * w +: 32] = data;
        staging_known[w] = 1'b1;
      end else begin
        for (int i = 0; i < 3; i++)
          forget(address - 16'd3 + 16'(i), staging_known[i], staging[32 * i +: 32]);
        image[int'(address)] = data;
      end
    end
  endfunction

  // Return 1 with the expected value where the specification fixes it
  function automatic logic model_read(input logic [15:0] address, output logic [31:0] data);
    data = 32'h0;
    if (address == ADDRESS_ID) begin
      data = ID_VALUE;
      return 1'b1;
    end
    if (address == ADDRESS_STATUS) begin
      data = {30'h0, model_dropped, model_busy};
      return 1'b1;
    end
    if (address == ADDRESS_PARAMETERS || address == ADDRESS_PERF_STEPS
        || address == ADDRESS_PERF_CYCLES || address == ADDRESS_PERF_CONFLICTS)
      return 1'b0;
    if (!is_configuration(address))
      return 1'b1;
    if (model_busy && is_table(address))
      return 1'b1;
    if (!image.exists(int'(address)))
      return 1'b0;
    data = image[int'(address)];
    return 1'b1;
  endfunction

  // Clocks

  // Generate clk on a whole-picosecond period, so that reset lengths count exact cycles
  task automatic start_clocks();
    real period_ns;
    int  period_ps;
    period_ns = 1.06667;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_cycle = period_ps / 1000.0;
    clk_first_rise = (period_ps - period_ps / 2) / 1000.0;
    host_cycle = 5.0;
    host_offset = ($urandom % 4000 + 500) / 1000.0;
    $display("clk %0.3f ns, host_clk %0.3f ns from %0.3f ns", clk_cycle, host_cycle, host_offset);
    fork
      forever begin
        #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
        #((period_ps / 2) / 1000.0) clk = 1'b0;
      end
      begin
        #(host_offset);
        forever begin
          host_clk = 1'b1;
          #(host_cycle / 2.0) host_clk = 1'b0;
          #(host_cycle / 2.0);
        end
      end
    join_none
  endtask

  // Reset windows and port rules

  logic core_held;
  int   core_fall_edges;
  int   core_rise_edges;
  logic core_acted;
  int   core_resets;
  int   var_at_fall [1:2];
  int   res_at_fall [1:2];

  logic host_held;
  int   host_fall_edges;
  int   host_rise_edges;
  logic host_acted;
  int   host_resets;
  int   host_early_acks;
  logic run_requested;

  always @(negedge rst_n) begin
    core_held = 1'b1;
    core_fall_edges = 0;
    core_resets++;
    var_at_fall[1] = 0;
    var_at_fall[2] = 0;
    res_at_fall[1] = 0;
    res_at_fall[2] = 0;
  end

  always @(posedge rst_n) begin
    core_held = 1'b0;
    core_rise_edges = 0;
  end

  always @(negedge host_rst_n) begin
    host_held = 1'b1;
    host_fall_edges = 0;
    host_resets++;
  end

  always @(posedge host_rst_n) begin
    host_held = 1'b0;
    host_rise_edges = 0;
  end

  // Result checker state
  int          check_mode;
  int          check_run;
  int          lane_states [$];
  int          results_received;
  int          results_ambiguous;
  int          most_states;
  int          results_total;
  int          variates_accepted;
  longint      clk_count;
  longint      last_result_cycle;
  logic        result_hold;
  logic [63:0] result_held;
  logic        var_ready_after_edge;
  logic        res_valid_after_edge;
  logic [63:0] res_data_after_edge;

  task automatic arm_results(input int mode, input int run);
    lane_states = '{0};
    results_received = 0;
    results_ambiguous = 0;
    most_states = 1;
    check_run = run;
    check_mode = mode;
  endtask

  // A state packs the next path of each lane, one byte a lane
  function automatic int lane_next(input int state, input int lane);
    return (state >> (8 * lane)) & 8'hFF;
  endfunction

  function automatic logic [63:0] lane_head(input int state, input int lane);
    return lane_next(state, lane) < PATHS ? expected_result(check_run, lane, lane_next(state, lane)) : 64'h0;
  endfunction

  // Keep every assignment of results to lanes that fits the order of each lane. Equal values in several
  // lanes are common once the state saturates, so a greedy choice of lane would give false failures.
  function automatic void take_result(input logic [63:0] data);
    int next_states [$];
    bit seen [int];
    int state;
    int candidates;
    results_total++;
    if (check_mode == CHECK_NONE) begin
      fail($sformatf("result %016x arrived while no run was expected", data));
      return;
    end
    results_received++;
    last_result_cycle = clk_count;
    if (results_received > RUN_RESULTS) begin
      fail($sformatf("extra result %016x after all %0d of the run", data, RUN_RESULTS));
      return;
    end
    if (check_mode == CHECK_COUNT)
      return;
    candidates = 0;
    foreach (lane_states[i])
      for (int lane = 0; lane < LANES; lane++)
        if (lane_next(lane_states[i], lane) < PATHS && lane_head(lane_states[i], lane) == data) begin
          candidates++;
          state = lane_states[i] + (1 << (8 * lane));
          if (!seen.exists(state)) begin
            seen[state] = 1'b1;
            next_states.push_back(state);
          end
        end
    if (candidates > 1)
      results_ambiguous++;
    if (next_states.size() == 0) begin
      state = lane_states[0];
      fail($sformatf("result %016x (run %0d, result %0d) fits no lane; next expected %016x %016x %016x %016x",
                     data, check_run, results_received - 1, lane_head(state, 0), lane_head(state, 1),
                     lane_head(state, 2), lane_head(state, 3)));
      return;
    end
    if (next_states.size() > 4096) begin
      fail($sformatf("%0d ways to assign results to lanes, too many to follow", next_states.size()));
      next_states = next_states[0:4095];
    end
    lane_states = next_states;
    if (lane_states.size() > most_states)
      most_states = lane_states.size();
  endfunction

  // Check the core-side ports at each clk edge
  always @(posedge clk) begin
    logic quiet;
    logic var_take;
    logic res_take;
    var_take = var_valid === 1'b1 && var_ready === 1'b1;
    res_take = res_valid === 1'b1 && res_ready === 1'b1;
    clk_count++;

    // Count edges in and after reset
    if (core_held)
      core_fall_edges++;
    else if (core_rise_edges < 1000000)
      core_rise_edges++;
    if (core_held && core_fall_edges >= 3)
      core_acted = 1'b1;
    if (core_held && core_fall_edges <= 2) begin
      var_at_fall[core_fall_edges] += int'(var_take);
      res_at_fall[core_fall_edges] += int'(res_take);
    end

    // Check the reset window
    quiet = (core_held && core_fall_edges >= 3) || (!core_held && core_rise_edges <= 5);
    if (quiet && var_ready !== 1'b0)
      fail($sformatf("var_ready is %b at clk edge %0d after rst_n %s", var_ready,
                     core_held ? core_fall_edges : core_rise_edges, core_held ? "fell" : "rose"));
    if (quiet && res_valid !== 1'b0)
      fail($sformatf("res_valid is %b at clk edge %0d after rst_n %s", res_valid,
                     core_held ? core_fall_edges : core_rise_edges, core_held ? "fell" : "rose"));
    if (core_acted && !quiet && ($isunknown(var_ready) || $isunknown(res_valid)))
      fail($sformatf("var_ready %b res_valid %b unknown after reset", var_ready, res_valid));

    // Check that no result appears before the bench starts a run
    if (core_acted && !quiet && !run_requested && res_valid !== 1'b0)
      fail($sformatf("res_valid is %b before any START", res_valid));

    // Check that outputs changed only at the edge
    if (core_acted && (var_ready !== var_ready_after_edge || res_valid !== res_valid_after_edge
                       || res_data !== res_data_after_edge))
      fail("var_ready, res_valid or res_data changed between clk edges");

    // Check that a stalled result holds
    if (result_hold && !core_held) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell while res_ready was 0");
      else if (res_data !== result_held)
        fail($sformatf("res_data changed from %016x to %016x while res_ready was 0", result_held, res_data));
    end
    result_hold = res_valid === 1'b1 && res_ready === 1'b0;
    result_held = res_data;

    if (var_take)
      variates_accepted++;
    if (res_take)
      take_result(res_data);

    #0.001;
    var_ready_after_edge = var_ready;
    res_valid_after_edge = res_valid;
    res_data_after_edge = res_data;
  end

  // Host port rule state
  logic        host_req_seen;
  logic        host_we_seen;
  logic        host_ack_seen;
  logic [31:0] host_rdata_seen;
  int          host_ack_rises;
  logic        host_ack_after_edge;
  logic [31:0] host_rdata_after_edge;

  // Check the host-side port at each host_clk edge
  always @(posedge host_clk) begin
    logic exempt;
    if (host_held)
      host_fall_edges++;
    else if (host_rise_edges < 1000000)
      host_rise_edges++;
    if (host_held && host_fall_edges >= 3)
      host_acted = 1'b1;
    exempt = host_held || host_rise_edges <= 2;

    if (host_held && host_fall_edges >= 3 && host_ack !== 1'b0)
      fail($sformatf("host_ack is %b at host_clk edge %0d after host_rst_n fell", host_ack, host_fall_edges));
    if (host_acted && $isunknown(host_ack))
      fail("host_ack unknown after reset");
    if (host_acted && (host_ack !== host_ack_after_edge || host_rdata !== host_rdata_after_edge))
      fail("host_ack or host_rdata changed between host_clk edges");

    // Count acknowledges that the core gives before the host side has been reset. The host side is not
    // judged then, so these are only reported.
    if (!host_acted && !core_held && host_ack === 1'b1 && host_ack_seen !== 1'b1)
      host_early_acks++;

    // Count acknowledges of each request
    if (host_req === 1'b1 && host_req_seen !== 1'b1)
      host_ack_rises = 0;
    if (host_ack === 1'b1 && host_ack_seen !== 1'b1)
      host_ack_rises++;

    if (host_acted && !exempt) begin
      // Check the four-phase handshake
      if (host_ack_seen === 1'b1 && host_req_seen === 1'b1 && host_ack !== 1'b1)
        fail("host_ack fell while host_req was high");
      if (host_ack === 1'b1 && host_ack_seen !== 1'b1) begin
        if (host_req_seen !== 1'b1)
          fail("host_ack rose with no request");
        if (host_ack_rises > 1)
          fail("one request acknowledged twice");
      end
      if (host_ack === 1'b1 && host_ack_seen === 1'b1 && host_we_seen === 1'b0 && host_rdata !== host_rdata_seen)
        fail($sformatf("host_rdata changed from %08x to %08x while host_ack was high", host_rdata_seen, host_rdata));
    end
    host_req_seen = host_req;
    host_we_seen = host_we;
    host_ack_seen = host_ack;
    host_rdata_seen = host_rdata;

    #0.001;
    host_ack_after_edge = host_ack;
    host_rdata_after_edge = host_rdata;
  end

  // Variate source and result sink

  int var_mode;
  int var_gap_percent;
  int var_word;
  int var_gap;
  int res_mode;
  int res_ready_percent;
  int res_stretch;

  always @(posedge clk) begin
    logic offer;
    if (var_valid === 1'b1 && var_ready === 1'b1)
      var_word++;
    if (!rst_n)
      var_word = 0;

    // Decide whether to offer a word
    offer = 1'b0;
    case (var_mode)
      VAR_STEADY: offer = 1'b1;
      VAR_GAPS:   offer = ($urandom % 100) >= var_gap_percent;
      VAR_STARVED: begin
        if (var_gap > 0) begin
          var_gap--;
        end else if ($urandom % 400 == 0) begin
          var_gap = 100 + $urandom % 1500;
        end else begin
          offer = ($urandom % 100) >= var_gap_percent;
        end
      end
      default: offer = 1'b0;
    endcase

    // Hold an offered word until it is taken
    if (var_valid === 1'b1 && var_ready !== 1'b1 && rst_n && var_mode != VAR_OFF)
      offer = 1'b1;
    var_valid <= offer;
    var_data <= offer ? {variate(2 * var_word + 1), variate(2 * var_word)} : {$urandom, $urandom};

    // Decide res_ready
    case (res_mode)
      RES_OPEN:   res_ready <= 1'b1;
      RES_RANDOM: res_ready <= ($urandom % 100) < res_ready_percent;
      RES_STRETCHES: begin
        if (res_stretch > 0) begin
          res_stretch--;
          res_ready <= 1'b0;
        end else if ($urandom % 300 == 0) begin
          res_stretch = 50 + $urandom % 1200;
          res_ready <= 1'b0;
        end else begin
          res_ready <= ($urandom % 100) < res_ready_percent;
        end
      end
      default: res_ready <= 1'b0;
    endcase
  end

  task automatic set_traffic(input int variates, input int gap_percent, input int results, input int ready_percent);
    var_mode = variates;
    var_gap_percent = gap_percent;
    var_gap = 0;
    res_mode = results;
    res_ready_percent = ready_percent;
    res_stretch = 0;
  endtask

  // Register port

  logic    host_port_busy;
  realtime host_access_end;

  // Perform one four-phase access. Return without an acknowledge if host_rst_n interrupts it.
  task automatic host_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic acked);
    int resets;
    int cycles;
    acked = 1'b0;
    read_data = 32'h0;
    if (host_port_busy)
      fail("two register accesses overlap in the bench");
    host_port_busy = 1'b1;
    if (write && address == ADDRESS_CONTROL && data[0])
      run_requested = 1'b1;

    // Start on the edge where the last access saw host_ack low, else on the next edge
    if ($realtime != host_access_end)
      @(posedge host_clk);
    resets = host_resets;
    if (host_held) begin
      host_port_busy = 1'b0;
      return;
    end
    host_req <= 1'b1;
    host_we <= write;
    host_addr <= address;
    host_wdata <= write ? data : $urandom;

    // Wait for host_ack
    cycles = 0;
    forever begin
      @(posedge host_clk);
      if (host_resets != resets || host_held) begin
        host_req <= 1'b0;
        host_port_busy = 1'b0;
        return;
      end
      if (host_ack === 1'b1)
        break;
      if (++cycles > HOST_TIMEOUT) begin
        fail($sformatf("no host_ack for %s of %04x", write ? "write" : "read", address));
        host_req <= 1'b0;
        host_port_busy = 1'b0;
        return;
      end
    end
    acked = 1'b1;
    read_data = host_rdata;
    host_req <= 1'b0;
    host_we <= $urandom;
    host_addr <= $urandom;
    host_wdata <= $urandom;
    if (write)
      model_write(address, data);

    // Wait for host_ack to fall
    cycles = 0;
    forever begin
      @(posedge host_clk);
      if (host_resets != resets || host_held || host_ack === 1'b0)
        break;
      if (++cycles > HOST_TIMEOUT) begin
        fail($sformatf("host_ack stays high after host_req fell, %04x", address));
        break;
      end
    end
    host_access_end = $realtime;
    host_port_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic acked;
    host_access(1'b1, address, data, unused, acked);
    if (!acked)
      fail($sformatf("write of %08x to %04x not acknowledged", data, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic acked;
    host_access(1'b0, address, 32'h0, data, acked);
    if (!acked)
      fail($sformatf("read of %04x not acknowledged", address));
  endtask

  // Read a register and compare it with the expected contents
  task automatic reg_check(input logic [15:0] address, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    reg_read(address, data);
    if (model_read(address, expected) && data !== expected)
      fail($sformatf("%s: %04x reads %08x, expected %08x", what, address, data, expected));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: %04x reads %08x, expected %08x", what, address, data, expected));
  endtask

  // Resets

  // Keep reset edges 3 ps clear of their clock's rising edge. A reset edge in the same time step as the
  // clock edge makes the order of the synchronizer and the bench's edge count a simulation race.
  task automatic clear_of_edge(input real first_rise, input real period);
    real phase;
    phase = $realtime - first_rise;
    phase = phase - period * $floor(phase / period);
    if (phase < 0.003)
      #(0.003 - phase);
    else if (phase > period - 0.003)
      #(period - phase + 0.003);
  endtask

  task automatic hold_core_reset(input int cycles);
    clear_of_edge(clk_first_rise, clk_cycle);
    rst_n = 1'b0;
    #(cycles * clk_cycle);
    rst_n = 1'b1;
  endtask

  task automatic hold_host_reset(input int cycles);
    clear_of_edge(host_offset, host_cycle);
    host_rst_n = 1'b0;
    #(cycles * host_cycle);
    host_rst_n = 1'b1;
  endtask

  // Assert rst_n at a fraction of the clk cycle after the next edge
  task automatic core_reset_at(input real phase, input int cycles);
    @(posedge clk);
    #(phase * clk_cycle);
    hold_core_reset(cycles);
  endtask

  task automatic host_reset_at(input real phase, input int cycles);
    @(posedge host_clk);
    #(phase * host_cycle);
    hold_host_reset(cycles);
  endtask

  function automatic real random_phase();
    return (10 + $urandom % 980) / 1000.0;
  endfunction

  // Clear the expected state that rst_n clears
  task automatic note_core_reset();
    model_busy = 1'b0;
    model_dropped = 1'b0;
    arm_results(CHECK_NONE, 0);
  endtask

  // Power up with both resets low, or with host_rst_n high until after rst_n has been released
  task automatic power_up();
    logic host_late;
    power_up_order = "together";
    void'($value$plusargs("power_up=%s", power_up_order));
    host_late = power_up_order == "core_first_host_late";
    if (!host_late && power_up_order != "together") begin
      fail($sformatf("unknown power-up order %s", power_up_order));
      finish_test();
    end
    rst_n = 1'b0;
    host_rst_n = host_late;
    var_valid = 1'b0;
    var_data = 64'h0;
    res_ready = 1'b0;
    host_req = 1'b0;
    host_we = 1'b0;
    host_addr = 16'h0;
    host_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 22'h0;
    core_held = 1'b1;
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_acted = 1'b0;
    core_resets = 0;
    host_held = !host_late;
    host_fall_edges = 0;
    host_rise_edges = 0;
    host_acted = 1'b0;
    host_resets = 0;
    host_early_acks = 0;
    run_requested = 1'b0;
    result_hold = 1'b0;
    result_held = 64'h0;
    results_total = 0;
    variates_accepted = 0;
    clk_count = 0;
    last_result_cycle = 0;
    host_req_seen = 1'b0;
    host_we_seen = 1'b0;
    host_ack_seen = 1'b0;
    host_rdata_seen = 32'h0;
    host_ack_rises = 0;
    host_port_busy = 1'b0;
    host_access_end = -1.0;
    var_word = 0;
    staging = 96'h0;
    staging_known = 3'b000;
    model_busy = 1'b0;
    model_dropped = 1'b0;
    set_traffic(VAR_OFF, 0, RES_STALLED, 0);
    arm_results(CHECK_NONE, 0);
    start_clocks();
    if (host_late) begin
      power_up_host_late();
      return;
    end

    // Release both resets after their minimum length
    #(40 * clk_cycle);
    clear_of_edge(host_offset, host_cycle);
    host_rst_n = 1'b1;
    #(10 * clk_cycle + random_phase());
    clear_of_edge(clk_first_rise, clk_cycle);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    $display("%0.3f ns: out of power-up reset", $realtime);
  endtask

  // Reset the host side only after the core has left reset. Until then the host side runs from its power-up
  // state, and the core must not serve a request that it finds there.
  task automatic power_up_host_late();
    logic [31:0] status;
    int          delay;

    // Leave a write of START on the idle bus. The fields are free while host_req is low, and this value turns
    // any request that the host side starts from its power-up state into a START that STATUS shows.
    host_we = 1'b1;
    host_addr = ADDRESS_CONTROL;
    host_wdata = 32'h1;

    // Release rst_n after its minimum length
    #(CORE_RESET_CYCLES * clk_cycle);
    clear_of_edge(clk_first_rise, clk_cycle);
    rst_n = 1'b1;
    $display("%0.3f ns: rst_n released after %0d clk cycles, host_rst_n still high", $realtime, CORE_RESET_CYCLES);

    // Assert host_rst_n for its minimum length a few tens of clk cycles later
    delay = 30 + $urandom % 20;
    #(delay * clk_cycle);
    $display("%0.3f ns: host_rst_n for %0d host_clk cycles, %0d clk cycles after rst_n rose",
             $realtime, HOST_RESET_CYCLES, delay);
    hold_host_reset(HOST_RESET_CYCLES);
    repeat (8) @(posedge clk);
    $display("%0.3f ns: out of power-up reset", $realtime);

    // Check that the core served no access and moved no data
    if (host_early_acks > 0)
      $display("note: %0d host_ack pulses before host_rst_n acted, with no request from the bench",
               host_early_acks);
    reg_read(ADDRESS_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("STATUS reads %08x after both resets, expected BUSY 0 and DROPPED 0", status));
    if (results_total != 0 || variates_accepted != 0)
      fail($sformatf("%0d results and %0d variate words moved before the bench started a run",
                     results_total, variates_accepted));
    $display("%0.3f ns: STATUS %08x after both resets, %0d results, %0d variate words", $realtime, status,
             results_total, variates_accepted);
  endtask

  // Runs

  int issue_interval;
  longint steps_total;
  longint cycles_total;

  task automatic write_case();
    $display("%0.3f ns: writing %0d configuration words of %s", $realtime, case_write_count, case_name);
    for (int i = 1; i <= case_write_count; i++)
      reg_write(case_writes[i][47:32], case_writes[i][31:0]);
    $display("%0.3f ns: configuration written", $realtime);
  endtask

  // Restore the registers that random traffic may change
  task automatic restore_registers();
    for (int i = 1; i <= case_write_count; i++)
      if (case_writes[i][47:32] < ADDRESS_GRID && is_configuration(case_writes[i][47:32]))
        reg_write(case_writes[i][47:32], case_writes[i][31:0]);
  endtask

  longint start_call_cycle;
  longint start_return_cycle;

  // Start a run and return once START is acknowledged
  task automatic start_run(input int mode, input int run);
    logic [31:0] status;
    arm_results(mode, run);
    start_call_cycle = clk_count;
    reg_write(ADDRESS_CONTROL, 32'h1);
    start_return_cycle = clk_count;
    reg_read(ADDRESS_STATUS, status);
    if (status !== 32'h1)
      fail($sformatf("STATUS is %08x after START, expected BUSY alone", status));
    $display("%0.3f ns: run %0d of %s started", $realtime, run, case_name);
  endtask

  // Wait until BUSY falls, then check that every result arrived
  task automatic finish_run(input longint limit_cycles);
    logic [31:0] status;
    logic [31:0] steps;
    logic [31:0] cycles;
    realtime     limit;
    longint      busy_low_cycle;
    limit = $realtime + limit_cycles * clk_cycle;
    forever begin
      reg_read(ADDRESS_STATUS, status);
      if (!status[0])
        break;
      if ($realtime > limit) begin
        fail($sformatf("BUSY still high after %0d clk cycles with %0d results", limit_cycles, results_received));
        return;
      end
      repeat (16) @(posedge host_clk);
    end
    model_busy = 1'b0;
    busy_low_cycle = clk_count;
    if (results_received != RUN_RESULTS)
      fail($sformatf("BUSY fell after %0d of %0d results", results_received, RUN_RESULTS));
    if (status[31:2] != 0)
      fail($sformatf("STATUS reads %08x", status));

    // Watch for results after the end
    repeat (64) @(posedge clk);
    if (check_mode == CHECK_VALUES)
      for (int lane = 0; lane < LANES; lane++)
        if (lane_next(lane_states[0], lane) != PATHS)
          fail($sformatf("lane %0d delivered %0d of %0d results", lane, lane_next(lane_states[0], lane), PATHS));
    if (results_ambiguous > 0)
      $display("note: %0d results equal the next result of more than one lane, %0d assignments followed at most",
               results_ambiguous, most_states);
    reg_read(ADDRESS_PERF_STEPS, steps);
    reg_read(ADDRESS_PERF_CYCLES, cycles);
    if (check_mode == CHECK_VALUES && steps != RUN_RESULTS * (case_last_step + 1))
      fail($sformatf("PERF_STEPS reads %0d, expected %0d", steps, RUN_RESULTS * (case_last_step + 1)));

    // Check PERF_CYCLES against the bench's own count of the BUSY window
    if (cycles + 2 < last_result_cycle - start_return_cycle || cycles > busy_low_cycle - start_call_cycle + 2)
      fail($sformatf("PERF_CYCLES reads %0d, the bench counts %0d to %0d", cycles,
                     last_result_cycle - start_return_cycle, busy_low_cycle - start_call_cycle));
    steps_total += steps;
    cycles_total += cycles;
    $display("%0.3f ns: run %0d of %s done, %0d results, PERF_STEPS %0d, PERF_CYCLES %0d",
             $realtime, check_run, case_name, results_received, steps, cycles);
    arm_results(CHECK_NONE, 0);
  endtask

  function automatic longint run_limit();
    return longint'(RUN_RESULTS) * (case_last_step + 1) * 16 + 20000;
  endfunction

  task automatic run_case(input int first, input int count);
    for (int run = first; run < first + count; run++) begin
      start_run(run < case_runs ? CHECK_VALUES : CHECK_COUNT, run);
      finish_run(run_limit());
    end
  endtask

  task automatic read_parameters();
    logic [31:0] parameters;
    reg_read(ADDRESS_PARAMETERS, parameters);
    issue_interval = int'(parameters[3:0]);
    if (parameters[31:4] != 0 || issue_interval == 0)
      fail($sformatf("PARAMETERS reads %08x", parameters));
    $display("ISSUE_INTERVAL %0d", issue_interval);
  endtask

  // Wait until a number of results has arrived
  task automatic wait_results(input int count);
    while (results_received < count)
      @(posedge clk);
  endtask

  // Tests

  task automatic test_workload();
    int sustained;
    load_case("workload");
    write_case();
    read_parameters();
    set_traffic(VAR_STEADY, 0, RES_OPEN, 100);
    steps_total = 0;
    cycles_total = 0;
    run_case(0, case_runs);
    if (cycles_total > 0) begin
      sustained = int'((steps_total * issue_interval * 25 + cycles_total / 2) / cycles_total);
      $display("FIGURE sustained_pct %0d", sustained);
      $display("FIGURE issue_interval %0d", issue_interval);
      if (sustained < 80)
        fail($sformatf("the workload sustains %0d%% of peak, less than the 80%% required", sustained));
    end else
      fail("PERF_CYCLES reads 0");
  endtask

  task automatic test_case(input string name);
    load_case(name);
    write_case();
    set_traffic(VAR_STEADY, 0, RES_OPEN, 100);
    run_case(0, case_runs);
  endtask

  // Write an entry whole and read it back
  task automatic write_node(input int k, input int t, input logic [63:0] node);
    logic [15:0] address;
    address = ADDRESS_GRID + 16'(128 * k + 2 * t);
    reg_write(address, node[31:0]);
    reg_write(address + 16'd1, node[63:32]);
  endtask

  task automatic write_row(input int r, input logic [127:0] row);
    for (int w = 0; w < 4; w++)
      reg_write(ADDRESS_STEP_ROW + 16'(4 * r + w), row[32 * w +: 32]);
  endtask

  task automatic check_node(input int k, input int t, input string what);
    reg_check(ADDRESS_GRID + 16'(128 * k + 2 * t), what);
    reg_check(ADDRESS_GRID + 16'(128 * k + 2 * t + 1), what);
  endtask

  task automatic check_row(input int r, input string what);
    for (int w = 0; w < 4; w++)
      reg_check(ADDRESS_STEP_ROW + 16'(4 * r + w), what);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] perf_before;
    logic [63:0] node;
    logic [127:0] row;
    logic [15:0] unused [16];
    int k;
    int t;
    int r;

    // Check the fixed registers
    $display("%0.3f ns: fixed registers", $realtime);
    reg_expect(ADDRESS_ID, ID_VALUE, "ID");
    read_parameters();
    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL");
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDRESS_PERF_STEPS, 32'h0, "PERF_STEPS after reset");
    reg_expect(ADDRESS_PERF_CYCLES, 32'h0, "PERF_CYCLES after reset");
    reg_expect(ADDRESS_PERF_CONFLICTS, 32'h0, "PERF_CONFLICTS after reset");

    // Write and read back LAST_STEP and START_SPOT
    $display("%0.3f ns: LAST_STEP and START_SPOT", $realtime);
    reg_write(ADDRESS_LAST_STEP, 32'hFFFF_FFA5);
    reg_check(ADDRESS_LAST_STEP, "LAST_STEP");
    reg_write(ADDRESS_LAST_STEP, $urandom);
    reg_check(ADDRESS_LAST_STEP, "LAST_STEP");
    reg_write(ADDRESS_START_SPOT, $urandom);
    reg_check(ADDRESS_START_SPOT, "START_SPOT");
    reg_write(ADDRESS_START_SPOT, 32'h8000_0001);
    reg_check(ADDRESS_START_SPOT, "START_SPOT");

    // Write, rewrite and read back every knot
    $display("%0.3f ns: knots", $realtime);
    for (int i = 0; i < 32; i++)
      reg_write(ADDRESS_KNOT + 16'(i), $urandom);
    for (int i = 0; i < 32; i++)
      reg_check(ADDRESS_KNOT + 16'(i), "KNOT");
    for (int i = 0; i < 32; i += 3) begin
      reg_read(ADDRESS_KNOT + 16'(i), data);
      reg_write(ADDRESS_KNOT + 16'(i), ~data);
    end
    for (int i = 0; i < 32; i++)
      reg_check(ADDRESS_KNOT + 16'(i), "KNOT rewritten");

    // Write nodes, then rewrite them with cleared bits
    $display("%0.3f ns: grid nodes", $realtime);
    for (int i = 0; i < 6; i++) begin
      k = i == 0 ? 0 : i == 1 ? 31 : $urandom % 32;
      t = i == 0 ? 0 : i == 1 ? 63 : $urandom % 64;
      node = {$urandom, $urandom};
      write_node(k, t, node);
      check_node(k, t, "GRID");
      write_node(k, t, ~node);
      check_node(k, t, "GRID rewritten");
    end

    // Check that word 0 alone is only staged
    k = $urandom % 32;
    t = $urandom % 64;
    write_node(k, t, {$urandom, $urandom});
    reg_read(ADDRESS_GRID + 16'(128 * k + 2 * t), data);
    reg_write(ADDRESS_GRID + 16'(128 * k + 2 * t), ~data);
    reg_expect(ADDRESS_GRID + 16'(128 * k + 2 * t), data, "GRID word 0 before its word 1");
    reg_read(ADDRESS_KNOT + 16'd5, data);
    reg_read(ADDRESS_GRID + 16'(128 * ((k + 1) % 32) + 2 * t), data);
    reg_write(ADDRESS_GRID + 16'(128 * k + 2 * t + 1), $urandom);
    check_node(k, t, "GRID after reads between its words");

    // Write rows, rewrite them, and stage words 0 to 2
    $display("%0.3f ns: step rows", $realtime);
    for (int i = 0; i < 6; i++) begin
      r = i == 0 ? 0 : i == 1 ? 255 : $urandom % 256;
      row = {$urandom, $urandom, $urandom, $urandom};
      write_row(r, row);
      check_row(r, "STEP_ROW");
      write_row(r, ~row);
      check_row(r, "STEP_ROW rewritten");
    end
    r = $urandom % 256;
    write_row(r, {$urandom, $urandom, $urandom, $urandom});
    for (int w = 0; w < 3; w++) begin
      reg_read(ADDRESS_STEP_ROW + 16'(4 * r + w), data);
      reg_write(ADDRESS_STEP_ROW + 16'(4 * r + w), ~data);
      reg_expect(ADDRESS_STEP_ROW + 16'(4 * r + w), data, "STEP_ROW word before its word 3");
    end
    reg_write(ADDRESS_STEP_ROW + 16'(4 * r + 3), $urandom);
    check_row(r, "STEP_ROW staged words");

    // Check the shared staging register across nodes and rows
    $display("%0.3f ns: shared staging", $realtime);
    r = $urandom % 256;
    k = $urandom % 32;
    t = $urandom % 64;
    for (int w = 0; w < 3; w++)
      reg_write(ADDRESS_STEP_ROW + 16'(4 * r + w), $urandom);
    reg_write(ADDRESS_GRID + 16'(128 * k + 2 * t + 1), $urandom);
    check_node(k, t, "GRID word 1 after row words");
    reg_write(ADDRESS_GRID + 16'(128 * ((k + 3) % 32) + 2 * t), $urandom);
    reg_write(ADDRESS_STEP_ROW + 16'(4 * ((r + 7) % 256) + 3), $urandom);
    check_row((r + 7) % 256, "STEP_ROW word 3 after a node word 0");
    reg_write(ADDRESS_KNOT + 16'd9, $urandom);
    reg_write(ADDRESS_LAST_STEP, $urandom);
    reg_write(16'h3000, $urandom);
    reg_write(ADDRESS_GRID + 16'(128 * ((k + 5) % 32) + 2 * ((t + 1) % 64) + 1), $urandom);
    check_node((k + 5) % 32, (t + 1) % 64, "GRID word 1 after other writes");

    // Check unused addresses
    $display("%0.3f ns: unused addresses", $realtime);
    unused = '{16'h0006, 16'h0007, 16'h000B, 16'h00FF, 16'h0120, 16'h013F, 16'h0200, 16'h0FFF,
               16'h2400, 16'h2FFF, 16'h3000, 16'h4000, 16'h8000, 16'hC123, 16'hFFFE, 16'hFFFF};
    for (int i = 0; i < 16; i++) begin
      reg_write(unused[i], $urandom);
      reg_expect(unused[i], 32'h0, "unused address");
    end
    reg_write(ADDRESS_ID, 32'h0);
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS after a write");
    reg_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS after CONTROL with START 0");

    // Run with accesses while busy
    $display("%0.3f ns: accesses while BUSY", $realtime);
    load_case("short");
    write_case();
    k = $urandom % 32;
    t = $urandom % 64;
    reg_write(ADDRESS_GRID + 16'(128 * k + 2 * t), 32'h5A5A_0F0F);
    // Hold results back, so that BUSY stays high through the accesses
    set_traffic(VAR_GAPS, 30, RES_STALLED, 0);
    start_run(CHECK_VALUES, 0);
    reg_check(ADDRESS_KNOT + 16'd3, "KNOT while BUSY");
    reg_check(ADDRESS_GRID + 16'(128 * k + 2 * t), "GRID while BUSY");
    reg_check(ADDRESS_GRID + 16'd1, "GRID while BUSY");
    reg_check(ADDRESS_STEP_ROW + 16'd2, "STEP_ROW while BUSY");
    reg_check(ADDRESS_LAST_STEP, "LAST_STEP while BUSY");
    reg_check(ADDRESS_START_SPOT, "START_SPOT while BUSY");
    reg_expect(ADDRESS_ID, ID_VALUE, "ID while BUSY");
    reg_write(ADDRESS_LAST_STEP, 32'(case_last_step + 1));
    reg_expect(ADDRESS_STATUS, 32'h3, "STATUS after a dropped write");
    reg_write(ADDRESS_START_SPOT, ~case_start_spot);
    reg_write(ADDRESS_KNOT + 16'd3, $urandom);
    reg_write(ADDRESS_GRID + 16'(128 * k + 2 * t), $urandom);
    reg_write(ADDRESS_GRID + 16'd1, $urandom);
    for (int w = 0; w < 4; w++)
      reg_write(ADDRESS_STEP_ROW + 16'(w), $urandom);
    reg_check(ADDRESS_LAST_STEP, "LAST_STEP after a dropped write");
    reg_check(ADDRESS_START_SPOT, "START_SPOT after a dropped write");
    reg_read(ADDRESS_PERF_STEPS, perf_before);
    reg_write(ADDRESS_CONTROL, 32'h1);
    reg_expect(ADDRESS_STATUS, 32'h3, "STATUS after START while BUSY");
    reg_read(ADDRESS_PERF_STEPS, data);
    if (data < perf_before)
      fail($sformatf("PERF_STEPS went from %0d to %0d after START while BUSY", perf_before, data));
    set_traffic(VAR_GAPS, 30, RES_RANDOM, 30);
    finish_run(run_limit());
    reg_check(ADDRESS_STATUS, "STATUS after the run");
    reg_check(ADDRESS_LAST_STEP, "LAST_STEP after the run");
    reg_check(ADDRESS_START_SPOT, "START_SPOT after the run");
    reg_check(ADDRESS_KNOT + 16'd3, "KNOT after the run");
    reg_check(ADDRESS_GRID + 16'd0, "GRID after the run");
    reg_check(ADDRESS_GRID + 16'd1, "GRID after the run");
    check_row(0, "STEP_ROW after the run");

    // Start again, which clears DROPPED
    start_run(case_runs > 1 ? CHECK_VALUES : CHECK_COUNT, 1);
    finish_run(run_limit());

    // Commit the word staged before the first run
    reg_write(ADDRESS_GRID + 16'(128 * k + 2 * t + 1), 32'hC3C3_3C3C);
    check_node(k, t, "GRID word staged before two runs");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int k;
    int t;
    load_case("short");
    write_case();
    k = $urandom % 32;
    t = $urandom % 64;
    reg_write(ADDRESS_GRID + 16'(128 * k + 2 * t), $urandom);

    // Reset with variates queued and no run
    $display("%0.3f ns: rst_n with variate FIFOs partly full", $realtime);
    set_traffic(VAR_GAPS, 50, RES_RANDOM, 40);
    repeat (3 + $urandom % 20) @(posedge clk);
    core_reset_at(random_phase(), CORE_RESET_CYCLES + $urandom % 16);
    note_core_reset();
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS in the first host cycle after rst_n");

    // Reset in the middle of a run, then check the next run in full
    for (int i = 0; i < 2; i++) begin
      set_traffic(VAR_GAPS, 20 + $urandom % 40, RES_RANDOM, 10 + $urandom % 50);
      start_run(CHECK_VALUES, 0);
      wait_results(20 + $urandom % 300);
      $display("%0.3f ns: rst_n in mid-run after %0d results", $realtime, results_received);
      core_reset_at(random_phase(), CORE_RESET_CYCLES + $urandom % 16);
      note_core_reset();
      reg_expect(ADDRESS_STATUS, 32'h0, "STATUS in the first host cycle after rst_n");
      reg_expect(ADDRESS_PERF_STEPS, 32'h0, "PERF_STEPS after rst_n");
    end
    set_traffic(VAR_GAPS, 20, RES_RANDOM, 70);
    run_case(0, 1);

    // Check that the configuration survived
    restore_registers();
    for (int i = 0; i < 32; i++)
      reg_check(ADDRESS_KNOT + 16'(i), "KNOT after rst_n");
    reg_check(ADDRESS_GRID + 16'd0, "GRID after rst_n");
    check_row(0, "STEP_ROW after rst_n");
    reg_write(ADDRESS_GRID + 16'(128 * k + 2 * t + 1), $urandom);
    check_node(k, t, "GRID word staged before rst_n");
  endtask

  // Run host-side traffic while a run is busy
  logic host_traffic_on;

  task automatic busy_traffic();
    logic [31:0] data;
    logic [31:0] expected;
    logic [15:0] address;
    logic acked;
    logic write;
    while (host_traffic_on) begin
      write = results_received < RUN_RESULTS / 2 && $urandom % 3 == 0;
      case ($urandom % 6)
        0: address = ADDRESS_ID;
        1: address = ADDRESS_STATUS;
        2: address = ADDRESS_LAST_STEP;
        3: address = ADDRESS_START_SPOT;
        4: address = ADDRESS_KNOT + 16'($urandom % 32);
        default: address = ADDRESS_PARAMETERS;
      endcase
      if (write && (address == ADDRESS_ID || address == ADDRESS_STATUS || address == ADDRESS_PARAMETERS))
        write = 1'b0;
      host_access(write, address, $urandom, data, acked);
      if (acked && !write && address != ADDRESS_STATUS && address != ADDRESS_PARAMETERS
          && model_read(address, expected) && data !== expected)
        fail($sformatf("%04x reads %08x while BUSY, expected %08x", address, data, expected));
      if (host_held)
        wait (host_rst_n === 1'b1);
    end
  endtask

  task automatic test_host_reset();
    logic [31:0] data;
    int k;
    int t;
    load_case("short");
    write_case();
    k = $urandom % 32;
    t = $urandom % 64;
    reg_write(ADDRESS_GRID + 16'(128 * k + 2 * t), $urandom);

    // Reset the host side in the middle of accesses while busy
    set_traffic(VAR_GAPS, 30, RES_RANDOM, 50);
    start_run(CHECK_VALUES, 0);
    host_traffic_on = 1'b1;
    fork
      busy_traffic();
      begin
        for (int i = 0; i < 3; i++) begin
          wait_results(20 + 100 * i + $urandom % 60);
          @(posedge host_req);
          repeat ($urandom % 5) @(posedge host_clk);
          #(random_phase() * host_cycle);
          $display("%0.3f ns: host_rst_n in mid-access and mid-run", $realtime);
          host_traffic_on = i < 2;
          hold_host_reset(HOST_RESET_CYCLES + $urandom % 4);
          if (i == 2) begin
            wait (host_port_busy === 1'b0);
            reg_expect(ADDRESS_ID, ID_VALUE, "ID in the first host cycle after host_rst_n");
          end
        end
      end
    join
    reg_check(ADDRESS_LAST_STEP, "LAST_STEP after host_rst_n");
    finish_run(run_limit());

    // Reset the host side while idle, then access at once
    host_reset_at(random_phase(), HOST_RESET_CYCLES);
    reg_read(ADDRESS_STATUS, data);
    if (data[0] !== 1'b0 || data[31:2] != 0)
      fail($sformatf("STATUS reads %08x after host_rst_n", data));
    reg_expect(ADDRESS_PERF_STEPS, 32'(RUN_RESULTS * (case_last_step + 1)), "PERF_STEPS after host_rst_n");
    reg_check(ADDRESS_START_SPOT, "START_SPOT after host_rst_n");
    reg_write(ADDRESS_GRID + 16'(128 * k + 2 * t + 1), $urandom);
    check_node(k, t, "GRID word staged before host_rst_n");
  endtask

  task automatic test_tworuns();
    load_case("tworuns");
    write_case();
    set_traffic(VAR_STEADY, 0, RES_OPEN, 100);
    run_case(0, case_runs);
  endtask

  // Random traffic that leaves a random state behind
  task automatic random_traffic(input logic start);
    logic [31:0] data;
    logic [15:0] address;
    set_traffic(1 + $urandom % 3, $urandom % 80, $urandom % 4, $urandom % 100);
    repeat (2 + $urandom % 8) begin
      case ($urandom % 6)
        0: address = ADDRESS_LAST_STEP;
        1: address = ADDRESS_START_SPOT;
        2: address = ADDRESS_KNOT + 16'($urandom % 32);
        3: address = ADDRESS_GRID + 16'(2 * ($urandom % 2048));
        4: address = ADDRESS_STEP_ROW + 16'(4 * ($urandom % 256) + $urandom % 3);
        default: address = ADDRESS_END + 16'($urandom % 16'hDC00);
      endcase
      if ($urandom % 2)
        reg_read(address, data);
      else
        reg_write(address, address == ADDRESS_LAST_STEP ? $urandom % 4 : $urandom);
    end
    if (start) begin
      arm_results(CHECK_COUNT, 0);
      reg_write(ADDRESS_CONTROL, 32'h1);
    end
    repeat ($urandom % 600) @(posedge clk);
  endtask

  task automatic test_min_resets();
    int round_seed;
    logic [31:0] data;
    load_case("short");
    write_case();
    for (int round = 0; round < 3; round++) begin
      round_seed = seed * 7 + round;
      void'($urandom(round_seed));
      $display("%0.3f ns: round %0d, seed %0d", $realtime, round, round_seed);

      // Reset the core alone from a random state
      random_traffic($urandom % 2);
      $display("%0.3f ns: rst_n alone for %0d cycles", $realtime, CORE_RESET_CYCLES);
      #(random_phase() * clk_cycle);
      hold_core_reset(CORE_RESET_CYCLES);
      note_core_reset();
      reg_expect(ADDRESS_STATUS, 32'h0, "STATUS in the first host cycle after rst_n");
      restore_registers();
      set_traffic(VAR_GAPS, $urandom % 50, RES_RANDOM, 30 + $urandom % 70);
      start_run(CHECK_VALUES, 0);

      // Reset the host side alone in the middle of that run
      wait_results($urandom % 400);
      repeat ($urandom % 8) begin
        reg_read(16'($urandom % 16), data);
      end
      #(random_phase() * host_cycle);
      $display("%0.3f ns: host_rst_n alone for %0d cycles", $realtime, HOST_RESET_CYCLES);
      hold_host_reset(HOST_RESET_CYCLES);
      reg_expect(ADDRESS_ID, ID_VALUE, "ID in the first host cycle after host_rst_n");
      finish_run(run_limit());

      // Reset both from a random state
      random_traffic($urandom % 2);
      $display("%0.3f ns: both resets together", $realtime);
      #(random_phase() * clk_cycle);
      fork
        hold_core_reset(CORE_RESET_CYCLES);
        hold_host_reset(HOST_RESET_CYCLES);
        begin
          #(HOST_RESET_CYCLES * host_cycle);
          reg_expect(ADDRESS_STATUS, 32'h0, "STATUS in the first host cycle after both resets");
        end
      join
      note_core_reset();
      restore_registers();
      set_traffic(VAR_GAPS, $urandom % 50, RES_RANDOM, 30 + $urandom % 70);
      run_case(0, 1);
    end
  endtask

  // Sweep a reset over one register access, one clk cycle at a time
  task automatic sweep_transfer(input logic host_side, input logic write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic acked;
    realtime     request_time;
    realtime     duration;
    int          points;
    int          acknowledged;
    string       reset_name;
    string       access_name;

    // Measure an access without reset
    request_time = 0;
    fork
      begin
        wait (host_req === 1'b1);
        request_time = $realtime;
      end
      host_access(write, ADDRESS_START_SPOT, $urandom, data, acked);
    join
    duration = $realtime - request_time;
    points = $rtoi(duration / clk_cycle) + 3;
    reset_name = host_side ? "host_rst_n" : "rst_n";
    access_name = write ? "write" : "read";
    $display("%0.3f ns: %s over a %s, %0d points over %0.1f ns", $realtime, reset_name, access_name, points, duration);
    acknowledged = 0;

    for (int point = 0; point < points; point++) begin
      old_value = $urandom;
      new_value = $urandom;
      reg_write(ADDRESS_START_SPOT, old_value);
      fork
        begin
          wait (host_req === 1'b1);
          #((point + random_phase()) * clk_cycle);
          if (host_side)
            hold_host_reset(HOST_RESET_CYCLES);
          else
            hold_core_reset(CORE_RESET_CYCLES);
        end
        host_access(write, ADDRESS_START_SPOT, new_value, data, acked);
      join
      if (!host_side)
        note_core_reset();
      acknowledged += int'(acked);

      // Judge the outcome by the table for resets during an access
      if (!host_side && !acked)
        fail($sformatf("point %0d: access lost by rst_n alone", point));
      if (acked && !write && data !== old_value)
        fail($sformatf("point %0d: read returned %08x, expected %08x", point, data, old_value));
      reg_read(ADDRESS_START_SPOT, data);
      if (write && acked && data !== new_value)
        fail($sformatf("point %0d: acknowledged write not performed, START_SPOT %08x", point, data));
      if (write && !acked && data !== new_value && data !== old_value)
        fail($sformatf("point %0d: START_SPOT %08x is neither value", point, data));
      if (!write && data !== old_value)
        fail($sformatf("point %0d: read changed START_SPOT to %08x", point, data));

      // Check that the access is not performed again later
      reg_write(ADDRESS_START_SPOT, ~new_value);
      repeat (40) @(posedge clk);
      reg_expect(ADDRESS_START_SPOT, ~new_value, $sformatf("point %0d: START_SPOT after a later write", point));
    end
    $display("%0.3f ns: %0d of %0d accesses acknowledged", $realtime, acknowledged, points);
  endtask

  task automatic test_reset_transfer();
    reg_write(ADDRESS_LAST_STEP, 32'h0);
    sweep_transfer(1'b0, 1'b1);
    sweep_transfer(1'b0, 1'b0);
    sweep_transfer(1'b1, 1'b1);
    sweep_transfer(1'b1, 1'b0);
  endtask

  task automatic report_fall(input string what, input real phase);
    $display("%0.3f ns: rst_n at phase %0.2f with %s pending: transfers at edges 1 and 2, variates %0d %0d, results %0d %0d",
             $realtime, phase, what, var_at_fall[1], var_at_fall[2], res_at_fall[1], res_at_fall[2]);
  endtask

  task automatic test_reset_phase();
    real phases [8];
    real phase;
    logic [31:0] data;
    logic acked;
    phases = '{0.01, 0.15, 0.3, 0.45, 0.55, 0.7, 0.85, 0.99};
    load_case("short");
    write_case();

    for (int i = 0; i < 8; i++) begin
      phase = phases[i];

      // Reset with a variate transfer pending
      set_traffic(VAR_STEADY, 0, RES_OPEN, 100);
      do begin
        @(posedge clk);
        #0.002;
      end while (var_ready !== 1'b1 || var_valid !== 1'b1);
      #(phase * clk_cycle - 0.002);
      hold_core_reset(CORE_RESET_CYCLES);
      report_fall("a variate", phase);
      note_core_reset();

      // Reset with a result pending
      set_traffic(VAR_GAPS, 20, RES_RANDOM, 50);
      start_run(CHECK_VALUES, 0);
      wait_results(10 + $urandom % 200);
      do begin
        @(posedge clk);
        #0.002;
      end while (res_valid !== 1'b1);
      #(phase * clk_cycle - 0.002);
      hold_core_reset(CORE_RESET_CYCLES);
      report_fall("a result", phase);
      note_core_reset();
    end

    // Reset the host side with an access waiting and with host_ack high
    for (int i = 0; i < 8; i++) begin
      phase = phases[i];
      fork
        begin
          if (i % 2 == 0) begin
            wait (host_req === 1'b1);
            @(posedge host_clk);
          end else
            wait (host_ack === 1'b1);
          #(phase * host_cycle);
          hold_host_reset(HOST_RESET_CYCLES);
        end
        host_access(1'b0, ADDRESS_ID, 32'h0, data, acked);
      join
      $display("%0.3f ns: host_rst_n at phase %0.2f %s", $realtime, phase, i % 2 ? "with host_ack high" : "with a request waiting");
      if (acked && data !== ID_VALUE)
        fail($sformatf("ID read %08x", data));
      reg_expect(ADDRESS_ID, ID_VALUE, "ID in the first host cycle after host_rst_n");
    end

    // Check a whole run after all of that
    set_traffic(VAR_GAPS, 10, RES_RANDOM, 80);
    run_case(0, 1);
  endtask

  task automatic test_backpressure();
    string name;
    name = "tworuns";
    void'($value$plusargs("case=%s", name));
    load_case(name);
    write_case();
    set_traffic(VAR_STARVED, 40, RES_STRETCHES, 35);
    run_case(0, 1);
    set_traffic(VAR_GAPS, 85, RES_RANDOM, 8);
    run_case(1, case_runs > 1 ? case_runs - 1 : 1);
  endtask

  // In steps 1 to 4 of the conflicts case three lanes share one request and the fourth needs the same banks
  // at other addresses. The four lanes issue in the same cycle while variates and result credits never run
  // short, and the largest agreeing set wins, so each of those frames costs exactly one conflict cycle
  // whichever lane the pointer favours. Allow a few more at the step boundaries.
  task automatic test_conflicts();
    logic [31:0] conflicts;
    int          expected;
    load_case("conflicts");
    write_case();
    set_traffic(VAR_STEADY, 0, RES_OPEN, 100);
    run_case(0, 1);
    expected = 4 * PATHS;
    reg_read(ADDRESS_PERF_CONFLICTS, conflicts);
    $display("%0.3f ns: PERF_CONFLICTS %0d, expected %0d", $realtime, conflicts, expected);
    if (conflicts < expected - 4 || conflicts > expected + 4)
      fail($sformatf("PERF_CONFLICTS reads %0d, expected %0d within 4", conflicts, expected));
  endtask

  // Run the longest run that LAST_STEP allows. The model has no case this long, so the bench counts the
  // results and path steps only. Rows other than row 0 step the time index through the grid, whose nodes
  // outside the short case hold whatever the memories power up with.
  task automatic test_long_run();
    logic [127:0] row;
    logic [31:0]  steps;
    load_case("short");
    write_case();

    // Write every row as row 0 with its own time index
    $display("%0.3f ns: writing 256 step rows", $realtime);
    for (int w = 0; w < 4; w++)
      row[32 * w +: 32] = image[int'(ADDRESS_STEP_ROW) + w];
    for (int r = 1; r < 256; r++) begin
      row[5:0] = 6'((3 + r) % 64);
      write_row(r, row);
    end
    reg_write(ADDRESS_LAST_STEP, 32'd255);
    case_last_step = 255;

    // Run 256 steps of 512 paths
    set_traffic(VAR_GAPS, 10, RES_RANDOM, 90);
    start_run(CHECK_COUNT, 0);
    finish_run(run_limit());
    reg_read(ADDRESS_PERF_STEPS, steps);
    $display("%0.3f ns: PERF_STEPS %0d after a run of 256 steps", $realtime, steps);
    if (steps != RUN_RESULTS * 256)
      fail($sformatf("PERF_STEPS reads %0d, expected %0d", steps, RUN_RESULTS * 256));
  endtask

  // Main sequence

  initial begin
    errors = 0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    power_up();

    case (test_name)
      "workload":       test_workload();
      "registers":      test_registers();
      "tworuns":        test_tworuns();
      "core_reset":     test_core_reset();
      "host_reset":     test_host_reset();
      "min_resets":     test_min_resets();
      "reset_transfer": test_reset_transfer();
      "reset_phase":    test_reset_phase();
      "edges":          test_case("edges");
      "backpressure":   test_backpressure();
      "conflicts":      test_conflicts();
      "long_run":       test_long_run();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    $display("%0.3f ns: %s finished, %0d results, %0d variate words taken", $realtime, test_name,
             results_total, variates_accepted);
    finish_test();
  end

endmodule
