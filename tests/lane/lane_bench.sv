// Lane partition bench

`timescale 1ns/1ps

module mcs_lane_bench;

  localparam int PATHS = 128;
  localparam int ROWS = 256;
  localparam int REQUEST_CREDITS = 4;
  localparam int VARIATE_CREDITS = 4;
  localparam int RESULT_CREDITS = 8;
  localparam int ERROR_LIMIT = 20;

  // Ports
  logic         clk;
  logic         rst_n;
  wire          req_valid;
  wire  [15:0]  req_x;
  wire  [5:0]   req_j;
  logic         req_credit;
  logic         ret_valid;
  logic [255:0] ret_node;
  logic [15:0]  ret_u;
  logic [15:0]  ret_width;
  logic         var_valid;
  logic [31:0]  var_data;
  wire          var_credit;
  wire          step_req;
  wire  [7:0]   step_index;
  logic         step_valid;
  logic [127:0] step_row;
  wire          res_valid;
  wire  [63:0]  res_data;
  logic         res_credit;
  logic         cfg_start;
  logic [7:0]   cfg_last_step;
  logic [31:0]  cfg_spot;
  wire          cfg_busy;
  wire          cfg_step_done;
  wire  [3:0]   scan_out;

  mcs_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_x         (req_x),
    .req_j         (req_j),
    .req_credit    (req_credit),
    .ret_valid     (ret_valid),
    .ret_node      (ret_node),
    .ret_u         (ret_u),
    .ret_width     (ret_width),
    .var_valid     (var_valid),
    .var_data      (var_data),
    .var_credit    (var_credit),
    .step_req      (step_req),
    .step_index    (step_index),
    .step_valid    (step_valid),
    .step_row      (step_row),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_credit    (res_credit),
    .cfg_start     (cfg_start),
    .cfg_last_step (cfg_last_step),
    .cfg_spot      (cfg_spot),
    .cfg_busy      (cfg_busy),
    .cfg_step_done (cfg_step_done)
  );

  // Errors and verdict
  string test_name;
  int    seed;
  int    errors;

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
    limit_us = 600.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR watchdog: %s still running after %0.1f us", test_name, limit_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Clock
  task automatic start_clock();
    real period_ns;
    int  period_ps;
    period_ns = 1.0667;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    $display("clk %0.3f ns", period_ps / 1000.0);
    fork
      forever begin
        #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
        #((period_ps / 2) / 1000.0) clk = 1'b0;
      end
    join_none
  endtask

  // Count rising edges. The checker samples and drives at the falling edge, where this count is stable.
  longint edge_count;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Path step arithmetic of the specification

  function automatic longint clamp(input longint value, input longint low, input longint high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic longint sat16(input longint value);
    return clamp(value, -32768, 32767);
  endfunction

  function automatic longint sat32(input longint value);
    return clamp(value, -64'sd2147483648, 64'sd2147483647);
  endfunction

  function automatic longint field(input logic [127:0] word, input int low, input logic is_signed);
    logic [15:0] bits;
    bits = word[low +: 16];
    return is_signed ? longint'($signed(bits)) : longint'(bits);
  endfunction

  // Blend g or gx of one strike from its two time nodes
  function automatic longint time_blend(input logic [63:0] near, input logic [63:0] far, input logic [127:0] row,
                                        input int value_field, input int slope_field);
    longint wt0;
    longint w1;
    wt0 = field(row, 16, 1'b1);
    w1 = 16384 - wt0;
    return sat16((wt0 * field(near, value_field, 1'b1) + w1 * field(far, value_field, 1'b1)
                  + field(row, 32, 1'b1) * field(near, slope_field, 1'b1)
                  + field(row, 48, 1'b1) * field(far, slope_field, 1'b1)) >>> 14);
  endfunction

  function automatic longint blend(input logic [255:0] node, input logic [15:0] fraction, input logic [15:0] width,
                                   input logic [127:0] row);
    longint g0, g1, gx0, gx1;
    longint u, u2, u3, h00, h01, h10, h11, e10, e11;
    g0 = time_blend(node[63:0], node[191:128], row, 0, 32);
    gx0 = time_blend(node[63:0], node[191:128], row, 16, 48);
    g1 = time_blend(node[127:64], node[255:192], row, 0, 32);
    gx1 = time_blend(node[127:64], node[255:192], row, 16, 48);
    u = longint'(fraction);
    u2 = (u * u) >>> 15;
    u3 = (u2 * u) >>> 15;
    h00 = 2 * u3 - 3 * u2 + 32768;
    h01 = 32768 - h00;
    h10 = u3 - 2 * u2 + u;
    h11 = u3 - u2;
    e10 = (h10 * longint'(width)) >>> 12;
    e11 = (h11 * longint'(width)) >>> 12;
    return sat16((h00 * g0 + h01 * g1 + e10 * gx0 + e11 * gx1) >>> 15);
  endfunction

  task automatic euler(input longint s, input longint a, input longint sigma, input logic [31:0] z,
                       input logic [127:0] row, output longint s_next, output longint a_next);
    longint rootdt, dt, sig2, correction, scaled, diffusion;
    rootdt = field(row, 80, 1'b0);
    dt = (rootdt * rootdt) >>> 16;
    sig2 = (sigma * sigma) >>> 12;
    correction = (sig2 * dt) >>> 5;
    scaled = (sigma * rootdt) >>> 12;
    diffusion = (scaled * longint'($signed(z))) >>> 20;
    s_next = sat32(s + field(row, 64, 1'b1) * 16 - correction + diffusion);
    a_next = sat32(a + ((field(row, 112, 1'b0) * s_next) >>> 16));
  endtask

  // Random operands, mostly in the working range and now and then anywhere
  function automatic logic [15:0] near(input int centre, input int spread);
    if ($urandom % 10 == 0)
      return 16'($urandom);
    return 16'(centre + int'($urandom % (2 * spread + 1)) - spread);
  endfunction

  function automatic logic [127:0] random_row();
    logic [127:0] row;
    row[5:0] = 6'($urandom);
    row[15:6] = 10'($urandom);
    row[31:16] = $urandom % 10 == 0 ? 16'($urandom) : 16'($urandom % 16385);
    row[47:32] = near(0, 3000);
    row[63:48] = near(0, 3000);
    row[79:64] = near(0, 400);
    row[95:80] = near(4096, 4000);
    row[111:96] = near(0, 2000);
    row[127:112] = near(3000, 3000);
    return row;
  endfunction

  function automatic logic [63:0] random_node();
    return {near(0, 600), near(0, 600), near(0, 1500), near(800, 700)};
  endfunction

  function automatic logic [15:0] random_fraction();
    case ($urandom % 8)
      0:       return 16'd0;
      1:       return 16'h8000;
      default: return 16'($urandom % 32769);
    endcase
  endfunction

  function automatic logic [31:0] random_variate();
    if ($urandom % 16 == 0)
      return $urandom;
    return 32'(int'($urandom % (1 << 30)) - (1 << 29));
  endfunction

  // Run settings and expected state
  logic [127:0] rows [ROWS];
  logic [31:0]  paths_s [PATHS];
  logic [31:0]  paths_a [PATHS];
  logic [63:0]  expected_results [PATHS];
  logic [31:0]  variates [$];
  int           run_last_step;
  logic [31:0]  run_spot;
  logic         run_active;
  int           run_number;

  // Counts of the run
  int requests_seen;
  int rows_seen;
  int results_seen;
  int steps_done;

  // Credits as the bench counts them
  int     request_credits;
  int     variate_credits;
  int     result_credits;
  longint variates_used;

  // Traffic policy, which the test changes between runs
  int credit_delay_min, credit_delay_max;
  int return_delay_min, return_delay_max;
  int row_delay_min, row_delay_max;
  int result_delay_min, result_delay_max;
  int variate_percent;

  // Responses waiting for their cycle
  typedef struct {
    logic [255:0] node;
    logic [15:0]  fraction;
    logic [15:0]  width;
    longint       due;
  } return_t;

  return_t returns [$];
  longint  credit_due [$];
  longint  result_credit_due [$];
  longint  row_due;
  int      row_index;

  // Control from the test
  logic   start_request;
  int     reset_cycles;
  int     reset_offset;
  int     reset_count;
  longint reset_edge;
  longint resume_edge;
  logic   checking;
  logic   released;
  longint last_request_edge;
  longint busy_edge;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic clear_model();
    returns.delete();
    credit_due.delete();
    result_credit_due.delete();
    variates.delete();
    row_due = -1;
    request_credits = REQUEST_CREDITS;
    variate_credits = VARIATE_CREDITS;
    result_credits = RESULT_CREDITS;
    variates_used = 0;
    run_active = 1'b0;
    busy_edge = -1;
  endtask

  // Work out one path step when the lane asks for its nodes
  task automatic take_request(input longint n);
    int           step;
    int           path;
    longint       s, a, x, j, sigma, s_next, a_next;
    logic [127:0] row;
    return_t      response;
    step = requests_seen / PATHS;
    path = requests_seen % PATHS;
    requests_seen++;
    last_request_edge = n;
    if (!run_active || step > run_last_step) begin
      fail($sformatf("request x %04x j %0d with no path step left", req_x, req_j));
      return;
    end
    if (request_credits <= 0)
      fail("request sent without a request credit");
    request_credits--;
    if (variates_used >= variates.size()) begin
      fail("request sent before its variate was delivered");
      return;
    end

    // Check x and j
    row = rows[step];
    s = step == 0 ? longint'($signed(run_spot)) : longint'($signed(paths_s[path]));
    a = step == 0 ? 0 : longint'($signed(paths_a[path]));
    x = sat16((s >>> 12) - field(row, 96, 1'b1));
    j = row[5:0] > 62 ? 62 : longint'(row[5:0]);
    if (req_x !== 16'(x) || req_j !== 6'(j))
      fail($sformatf("step %0d path %0d requests x %04x j %0d, expected x %04x j %0d", step, path, req_x, req_j,
                     16'(x), j));

    // Answer with nodes of the bench's choice and step the path
    response.node = {random_node(), random_node(), random_node(), random_node()};
    response.fraction = random_fraction();
    response.width = $urandom % 4 == 0 ? 16'($urandom) : 16'(pick(800, 4000));
    response.due = n + pick(return_delay_min, return_delay_max);
    if (returns.size() != 0 && response.due <= returns[$].due)
      response.due = returns[$].due + 1;
    returns.push_back(response);
    credit_due.push_back(n + pick(credit_delay_min, credit_delay_max));
    sigma = blend(response.node, response.fraction, response.width, row);
    euler(s, a, sigma, variates[variates_used], row, s_next, a_next);
    variates_used++;
    paths_s[path] = 32'(s_next);
    paths_a[path] = 32'(a_next);
    if (step == run_last_step)
      expected_results[path] = {32'(a_next), 32'(s_next)};
  endtask

  // Check the lane ports at every falling edge and drive the next inputs
  always @(negedge clk) begin
    longint n;
    logic   quiet;
    n = edge_count;

    // Forget everything in flight once the reset has acted
    if (reset_edge >= 0 && n == reset_edge + 2)
      clear_model();
    quiet = !run_active;

    if (checking) begin
      // Requests
      if (req_valid === 1'b1)
        take_request(n);
      else if (req_valid !== 1'b0)
        fail("req_valid unknown");

      // Variate credits
      if (var_credit === 1'b1) begin
        if (++variate_credits > VARIATE_CREDITS)
          fail("more variate credits than variates sent");
      end

      // Row requests
      if (step_req === 1'b1) begin
        if (quiet || rows_seen > run_last_step)
          fail($sformatf("row %0d requested with no row left", step_index));
        else if (step_index !== 8'(rows_seen))
          fail($sformatf("row %0d requested, expected row %0d", step_index, rows_seen));
        if (row_due >= 0)
          fail("row requested while the last one is pending");
        row_due = n + pick(row_delay_min, row_delay_max);
        row_index = rows_seen;
        rows_seen++;
      end

      // Results
      if (res_valid === 1'b1) begin
        if (quiet || results_seen >= PATHS)
          fail($sformatf("result %016x with no result left", res_data));
        else if (res_data !== expected_results[results_seen])
          fail($sformatf("result of path %0d is %016x, expected %016x", results_seen, res_data,
                         expected_results[results_seen]));
        if (--result_credits < 0)
          fail("result sent without a result credit");
        results_seen++;
        result_credit_due.push_back(n + pick(result_delay_min, result_delay_max));
      end

      // Path steps written back
      if (cfg_step_done === 1'b1) begin
        if (quiet)
          fail("cfg_step_done with no run");
        steps_done++;
      end

      // Busy from the start until the last path step is written back and its result sent
      if (run_active && busy_edge >= 0 && n >= busy_edge) begin
        if (cfg_busy !== 1'b1) begin
          if (steps_done != PATHS * (run_last_step + 1) || results_seen != PATHS || requests_seen != steps_done)
            fail($sformatf("cfg_busy fell after %0d requests, %0d steps written back and %0d results", requests_seen,
                           steps_done, results_seen));
          $display("%0.3f ns: run %0d done, LAST_STEP %0d, %0d path steps, %0d rows", $realtime, run_number,
                   run_last_step, steps_done, rows_seen);
          run_active = 1'b0;
        end
      end else if (quiet && cfg_busy !== 1'b0)
        fail("cfg_busy high with no run");
    end

    // Drive or release the reset
    if (reset_cycles > 0 && reset_edge < 0 && (reset_offset < 0 || n == last_request_edge + reset_offset)) begin
      rst_n <= 1'b0;
      reset_edge = n;
      reset_count = reset_cycles;
      $display("%0.3f ns: rst_n low for %0d cycles, %0d cycles after the last request, %0d path steps into run %0d",
               $realtime, reset_cycles, n - last_request_edge, requests_seen, run_number);
    end else if (reset_edge >= 0 && reset_count > 0) begin
      if (--reset_count == 0) begin
        rst_n <= 1'b1;
        resume_edge = n + 3;
      end
    end else if (reset_edge >= 0 && n >= resume_edge && n >= reset_edge + 2) begin
      reset_edge = -1;
      reset_cycles = 0;
    end

    // Drive the inputs while no reset is pending
    req_credit <= 1'b0;
    ret_valid <= 1'b0;
    ret_node <= {8{$urandom}};
    ret_u <= 16'($urandom);
    ret_width <= 16'($urandom);
    var_valid <= 1'b0;
    var_data <= $urandom;
    step_valid <= 1'b0;
    step_row <= {$urandom, $urandom, $urandom, $urandom};
    res_credit <= 1'b0;
    cfg_start <= 1'b0;
    if (released && reset_edge < 0) begin
      if (credit_due.size() != 0 && credit_due[0] <= n) begin
        void'(credit_due.pop_front());
        request_credits++;
        req_credit <= 1'b1;
      end
      if (returns.size() != 0 && returns[0].due <= n) begin
        return_t response;
        response = returns.pop_front();
        ret_valid <= 1'b1;
        ret_node <= response.node;
        ret_u <= response.fraction;
        ret_width <= response.width;
      end
      if (variate_credits > 0 && ($urandom % 100) < variate_percent) begin
        logic [31:0] z;
        z = random_variate();
        variates.push_back(z);
        variate_credits--;
        var_valid <= 1'b1;
        var_data <= z;
      end
      if (row_due >= 0 && row_due <= n) begin
        step_valid <= 1'b1;
        step_row <= rows[row_index];
        row_due = -1;
      end
      if (result_credit_due.size() != 0 && result_credit_due[0] <= n) begin
        void'(result_credit_due.pop_front());
        result_credits++;
        res_credit <= 1'b1;
      end
      if (start_request) begin
        cfg_start <= 1'b1;
        start_request = 1'b0;
        if (!run_active) begin
          run_active = 1'b1;
          busy_edge = n + 3;
          requests_seen = 0;
          rows_seen = 0;
          results_seen = 0;
          steps_done = 0;
          run_number++;
        end
      end
    end
  end

  // Runs

  task automatic set_policy(input int credit_min, input int credit_max, input int return_min, input int return_max,
                            input int row_min, input int row_max, input int result_min, input int result_max,
                            input int variate);
    credit_delay_min = credit_min;
    credit_delay_max = credit_max;
    return_delay_min = return_min;
    return_delay_max = return_max;
    row_delay_min = row_min;
    row_delay_max = row_max;
    result_delay_min = result_min;
    result_delay_max = result_max;
    variate_percent = variate;
  endtask

  // Prompt answers, as the top and the surface give them
  task automatic prompt_policy();
    set_policy(4, 4, 6, 6, 2, 4, 1, 3, 100);
  endtask

  task automatic begin_run(input int last_step);
    for (int r = 0; r < ROWS; r++)
      rows[r] = random_row();
    run_last_step = last_step;
    run_spot = $urandom % 4 == 0 ? $urandom : 32'(int'($urandom % (1 << 26)) - (1 << 25));
    @(negedge clk);
    cfg_last_step = 8'(last_step);
    cfg_spot = run_spot;
    repeat (2) @(negedge clk);
    start_request = 1'b1;
    $display("%0.3f ns: run %0d starts, LAST_STEP %0d, START_SPOT %08x", $realtime, run_number + 1, last_step,
             run_spot);
    while (start_request)
      @(negedge clk);
  endtask

  // Wait for the end of the run, and give up when no path step is written back for a long time
  task automatic wait_run(input longint limit);
    longint deadline;
    longint progress_edge;
    int     last_steps;
    deadline = edge_count + limit;
    progress_edge = edge_count;
    last_steps = steps_done;
    while (run_active) begin
      @(negedge clk);
      if (steps_done != last_steps) begin
        last_steps = steps_done;
        progress_edge = edge_count;
      end
      if (edge_count > deadline || edge_count > progress_edge + 5000) begin
        fail($sformatf("run %0d stalls after %0d path steps written back, %0d requested", run_number, steps_done,
                       requests_seen));
        return;
      end
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic run(input int last_step);
    begin_run(last_step);
    wait_run(longint'(PATHS) * (last_step + 1) * 40 + 2000);
  endtask

  // Pulse rst_n, a number of cycles after a request when offset is 0 or more
  task automatic pulse_reset(input int cycles, input int offset);
    reset_offset = offset;
    reset_cycles = cycles;
    while (reset_cycles != 0)
      @(negedge clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    req_credit = 1'b0;
    ret_valid = 1'b0;
    ret_node = 256'h0;
    ret_u = 16'h0;
    ret_width = 16'h0;
    var_valid = 1'b0;
    var_data = 32'h0;
    step_valid = 1'b0;
    step_row = 128'h0;
    res_credit = 1'b0;
    cfg_start = 1'b0;
    cfg_last_step = 8'h0;
    cfg_spot = 32'h0;
    start_request = 1'b0;
    reset_cycles = 0;
    reset_offset = -1;
    reset_count = 0;
    reset_edge = -1;
    resume_edge = 0;
    checking = 1'b0;
    released = 1'b0;
    run_number = 0;
    last_request_edge = 0;
    edge_count = 0;
    prompt_policy();
    clear_model();
    start_clock();

    // Judge the outputs only once the reset has acted
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    released = 1'b1;
    repeat (2) @(negedge clk);
    $display("%0.3f ns: out of reset", $realtime);
  endtask

  // Tests

  task automatic test_steps();
    run(2);
    run(0);
    $display("%0.3f ns: a run of 136 steps, past the 128 of the step counters' bit 7", $realtime);
    run(135);
  endtask

  task automatic test_credits();
    $display("%0.3f ns: request credits held back while returns arrive", $realtime);
    set_policy(20, 90, 3, 8, 2, 4, 1, 3, 100);
    run(1);
    $display("%0.3f ns: slow returns, rows and result credits", $realtime);
    set_policy(1, 30, 6, 40, 1, 60, 1, 80, 100);
    run(2);
    $display("%0.3f ns: variates scarce", $realtime);
    set_policy(4, 4, 6, 6, 2, 4, 1, 3, 15);
    run(1);
    $display("%0.3f ns: START during a run", $realtime);
    prompt_policy();
    begin_run(1);
    repeat (300) @(negedge clk);
    start_request = 1'b1;
    wait_run(20000);
    run(3);
  endtask

  task automatic test_resets();
    for (int pulse = 0; pulse < 10; pulse++) begin
      begin_run(3);
      repeat (200 + $urandom % 200) @(negedge clk);

      // Reset a few cycles after a request, so that the reset meets each cycle of the issue frame
      pulse_reset(pulse < 5 ? 1 : 1 + $urandom % 3, pulse % 5);
      repeat (10) @(negedge clk);
    end
    run(2);
  endtask

  // Main sequence

  initial begin
    errors = 0;
    test_name = "steps";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    clk = 1'b0;
    power_up();

    case (test_name)
      "steps":   test_steps();
      "credits": test_credits();
      "resets":  test_resets();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (8) @(negedge clk);
    $display("%0.3f ns: %s finished after %0d runs", $realtime, test_name, run_number);
    finish_test();
  end

endmodule
