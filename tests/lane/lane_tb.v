// Lane unit testbench

module lane_tb;

  parameter INTERVAL = 4;

  reg clk = 1'b0;
  always #0.5 clk = !clk;

  // Lane ports
  reg          rst_n = 1'b0;
  reg          req_credit = 1'b0;
  reg          ret_valid = 1'b0;
  reg  [255:0] ret_node = 256'd0;
  reg  [15:0]  ret_u = 16'd0;
  reg  [15:0]  ret_width = 16'd0;
  reg          var_valid = 1'b0;
  reg  [31:0]  var_data = 32'd0;
  reg          step_valid = 1'b0;
  reg  [127:0] step_row = 128'd0;
  reg          res_credit = 1'b0;
  reg          cfg_start = 1'b0;
  reg  [7:0]   cfg_last_step = 8'd0;
  reg  [31:0]  cfg_spot = 32'd0;
  wire         req_valid;
  wire [15:0]  req_x;
  wire [5:0]   req_j;
  wire         var_credit;
  wire         step_req;
  wire [7:0]   step_index;
  wire         res_valid;
  wire [63:0]  res_data;
  wire         cfg_busy;
  wire         cfg_step_done;
  wire [3:0]   scan_out;

  mcs_lane #(
    .ISSUE_INTERVAL (INTERVAL)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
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

  // Checks
  integer passed = 0;
  integer failed = 0;
  integer mismatches = 0;

  task check(input condition, input [8*64-1:0] name);
    begin
      if (condition) begin
        passed = passed + 1;
        $display("PASS %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s", name);
      end
    end
  endtask

  // Saturation
  function signed [63:0] sat16(input signed [63:0] v);
    sat16 = (v > 32767) ? 32767 : ((v < -32768) ? -32768 : v);
  endfunction

  function signed [63:0] sat32(input signed [63:0] v);
    sat32 = (v > 64'sd2147483647) ? 64'sd2147483647 : ((v < -64'sd2147483648) ? -64'sd2147483648 : v);
  endfunction

  // Reference path step, written from the specification
  reg signed [63:0] model_x;
  reg signed [63:0] model_j;
  reg signed [63:0] model_s;
  reg signed [63:0] model_a;

  task model_request(input signed [63:0] s, input [127:0] row);
    reg signed [63:0] logfwd;
    reg signed [63:0] tidx;
    begin
      logfwd = $signed(row[111:96]);
      tidx = row[5:0];
      model_x = sat16((s >>> 12) - logfwd);
      model_j = (tidx < 62) ? tidx : 62;
    end
  endtask

  task model_step(input signed [63:0] s, input signed [63:0] a, input [127:0] row, input [255:0] nodes,
                  input [15:0] u_in, input [15:0] width_in, input [31:0] z_in);
    reg signed [63:0] wt0, w1, wd0, wd1, drift_dt, rootdt, avgw;
    reg signed [63:0] g0, g1, gx0, gx1, u, width, z;
    reg signed [63:0] u2, u3, h00, h01, h10, h11, e10, e11, sigma;
    reg signed [63:0] dt, sig2, corr, sr, diff, s_next;
    begin
      wt0 = $signed(row[31:16]);
      w1 = 16384 - wt0;
      wd0 = $signed(row[47:32]);
      wd1 = $signed(row[63:48]);
      drift_dt = $signed(row[79:64]);
      rootdt = row[95:80];
      avgw = row[127:112];
      u = u_in;
      width = width_in;
      z = $signed(z_in);
      g0 = sat16((wt0 * $signed(nodes[15:0]) + w1 * $signed(nodes[143:128]) + wd0 * $signed(nodes[47:32]) + wd1 * $signed(nodes[175:160])) >>> 14);
      gx0 = sat16((wt0 * $signed(nodes[31:16]) + w1 * $signed(nodes[159:144]) + wd0 * $signed(nodes[63:48]) + wd1 * $signed(nodes[191:176])) >>> 14);
      g1 = sat16((wt0 * $signed(nodes[79:64]) + w1 * $signed(nodes[207:192]) + wd0 * $signed(nodes[111:96]) + wd1 * $signed(nodes[239:224])) >>> 14);
      gx1 = sat16((wt0 * $signed(nodes[95:80]) + w1 * $signed(nodes[223:208]) + wd0 * $signed(nodes[127:112]) + wd1 * $signed(nodes[255:240])) >>> 14);
      u2 = (u * u) >>> 15;
      u3 = (u2 * u) >>> 15;
      h00 = 2 * u3 - 3 * u2 + 32768;
      h01 = 32768 - h00;
      h10 = u3 - 2 * u2 + u;
      h11 = u3 - u2;
      e10 = (h10 * width) >>> 12;
      e11 = (h11 * width) >>> 12;
      sigma = sat16((h00 * g0 + h01 * g1 + e10 * gx0 + e11 * gx1) >>> 15);
      dt = (rootdt * rootdt) >>> 16;
      sig2 = (sigma * sigma) >>> 12;
      corr = (sig2 * dt) >>> 5;
      sr = (sigma * rootdt) >>> 12;
      diff = (sr * z) >>> 20;
      s_next = sat32(s + drift_dt * 16 - corr + diff);
      model_s = s_next;
      model_a = sat32(a + ((avgw * s_next) >>> 16));
    end
  endtask

  // Stimulus tables
  reg [127:0] rows [0:255];
  reg [31:0]  variates [0:4095];
  reg signed [63:0] state_s [0:127];
  reg signed [63:0] state_a [0:127];

  function [15:0] field(input integer mode);
    reg [31:0] r;
    begin
      r = $random;
      if (mode == 0)
        field = r[15:0];
      else
        field = {{4{r[11]}}, r[11:0]};
    end
  endfunction

  integer i;
  integer k;
  reg [31:0] r;

  task make_rows;
    begin
      for (i = 0; i < 256; i = i + 1) begin
        r = $random;
        rows[i][5:0] = r[5:0];
        rows[i][15:6] = r[15:6];
        rows[i][31:16] = 16'd8192 + {{3{r[12]}}, r[12:0]};
        rows[i][47:32] = field(1);
        rows[i][63:48] = field(1);
        rows[i][79:64] = field(1);
        rows[i][95:80] = $random;
        rows[i][111:96] = field(1);
        rows[i][127:112] = $random;
      end
      rows[0][5:0] = 6'd63;
      rows[1][31:16] = 16'h8000;
      rows[2][31:16] = 16'h4000;
      rows[2][5:0] = 6'd62;
      rows[3][31:16] = 16'h7fff;
    end
  endtask

  // Bench state
  integer cycle = 0;
  integer requests = 0;
  integer results_expected = 0;
  integer results_seen = 0;
  integer step_done_count = 0;
  integer variates_sent = 0;
  integer variate_credits = 4;
  integer run_last_step = 0;
  integer first_request_cycle = -1;
  integer last_request_cycle = 0;
  integer step_end_cycle = 0;
  integer run_requests = 0;
  reg     stall = 1'b0;
  reg     x_error = 1'b0;

  // Queues of timed events, each in order
  reg [255:0] return_node_queue [0:1023];
  reg [15:0]  return_u_queue [0:1023];
  reg [15:0]  return_width_queue [0:1023];
  integer     return_due [0:1023];
  integer     return_head = 0;
  integer     return_tail = 0;
  integer     credit_due [0:1023];
  integer     credit_head = 0;
  integer     credit_tail = 0;
  integer     result_credit_due [0:1023];
  integer     result_credit_head = 0;
  integer     result_credit_tail = 0;
  reg [63:0]  expected [0:1023];
  integer     expected_head = 0;
  integer     expected_tail = 0;
  integer     row_due = -1;
  reg [7:0]   row_number = 8'd0;

  function integer later(input integer due, input integer previous);
    later = (due > previous) ? due : previous + 1;
  endfunction

  function integer extra(input integer limit);
    reg [31:0] v;
    begin
      v = $random;
      extra = stall ? (v % (limit + 1)) : 0;
    end
  endfunction

  // Play the surface, the top and the result port
  reg [255:0] nodes;
  reg [15:0]  fraction;
  reg [15:0]  width;
  integer     path;
  integer     step;
  integer     mode;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Answer a request
    if (req_valid) begin
      path = run_requests % 128;
      step = run_requests / 128;
      if (step == 0) begin
        state_s[path] = $signed(cfg_spot);
        state_a[path] = 0;
      end
      model_request(state_s[path], rows[step]);
      if ((req_x !== model_x[15:0]) || (req_j !== model_j[5:0])) begin
        mismatches = mismatches + 1;
        if (mismatches < 10)
          $display("request %0d path %0d step %0d: x %0d j %0d, expected %0d %0d", requests, path, step, $signed(req_x), req_j, model_x, model_j);
      end
      for (k = 0; k < 8; k = k + 1) begin
        r = $random;
        mode = r[3:0];
        if (mode == 0)
          nodes[32*k +: 32] = $random;
        else
          nodes[32*k +: 32] = {field(1), field(1)};
      end
      r = $random;
      fraction = (r[3:0] == 0) ? 16'd0 : ((r[3:0] == 1) ? 16'd32768 : {1'b0, r[30:16]});
      width = (r[7:4] == 0) ? 16'hffff : {4'd0, r[27:16]};
      model_step(state_s[path], state_a[path], rows[step], nodes, fraction, width, variates[requests]);
      state_s[path] = model_s;
      state_a[path] = model_a;
      if (step == run_last_step) begin
        expected[expected_tail] = {model_a[31:0], model_s[31:0]};
        expected_tail = expected_tail + 1;
      end
      return_node_queue[return_tail] = nodes;
      return_u_queue[return_tail] = fraction;
      return_width_queue[return_tail] = width;
      return_due[return_tail] = later(cycle + 5 + extra(6), (return_tail > 0) ? return_due[return_tail - 1] : 0);
      return_tail = return_tail + 1;
      credit_due[credit_tail] = later(cycle + 1 + extra(8), (credit_tail > 0) ? credit_due[credit_tail - 1] : 0);
      credit_tail = credit_tail + 1;
      requests = requests + 1;
      run_requests = run_requests + 1;
      if (run_requests == 1)
        first_request_cycle = cycle;
      if (run_requests == 128)
        step_end_cycle = cycle;
      last_request_cycle = cycle;
    end

    // Drive the return
    if ((return_head < return_tail) && (return_due[return_head] <= cycle)) begin
      ret_valid <= 1'b1;
      ret_node <= return_node_queue[return_head];
      ret_u <= return_u_queue[return_head];
      ret_width <= return_width_queue[return_head];
      return_head = return_head + 1;
    end else begin
      ret_valid <= 1'b0;
      ret_node <= {8{32'hdeadbeef}};
    end

    // Return request credits
    if ((credit_head < credit_tail) && (credit_due[credit_head] <= cycle)) begin
      req_credit <= 1'b1;
      credit_head = credit_head + 1;
    end else begin
      req_credit <= 1'b0;
    end

    // Send variates against credits
    if (var_credit)
      variate_credits = variate_credits + 1;
    if (rst_n && (variate_credits > 0) && (extra(1) == 0)) begin
      var_valid <= 1'b1;
      var_data <= variates[variates_sent];
      variates_sent = variates_sent + 1;
      variate_credits = variate_credits - 1;
    end else begin
      var_valid <= 1'b0;
    end

    // Serve step rows
    if (step_req) begin
      row_number = step_index;
      row_due = cycle + 1 + extra(10);
    end
    if ((row_due >= 0) && (row_due <= cycle)) begin
      step_valid <= 1'b1;
      step_row <= rows[row_number];
      row_due = -1;
    end else begin
      step_valid <= 1'b0;
    end

    // Check results and return their credits
    if (res_valid) begin
      if ((expected_head >= expected_tail) || (res_data !== expected[expected_head])) begin
        mismatches = mismatches + 1;
        if (mismatches < 10)
          $display("result %0d: %h, expected %h", results_seen, res_data, expected[expected_head]);
      end
      expected_head = expected_head + 1;
      results_seen = results_seen + 1;
      result_credit_due[result_credit_tail] = later(cycle + 1 + extra(20), (result_credit_tail > 0) ? result_credit_due[result_credit_tail - 1] : 0);
      result_credit_tail = result_credit_tail + 1;
    end
    if ((result_credit_head < result_credit_tail) && (result_credit_due[result_credit_head] <= cycle)) begin
      res_credit <= 1'b1;
      result_credit_head = result_credit_head + 1;
    end else begin
      res_credit <= 1'b0;
    end

    if (cfg_step_done)
      step_done_count = step_done_count + 1;

    // Watch the control outputs for unknowns
    if (rst_n && ((^{req_valid, var_credit, step_req, res_valid, cfg_busy, cfg_step_done}) === 1'bx))
      x_error = 1'b1;
  end

  // Run one job and check its results
  integer start_results;
  integer start_done;
  integer timeout;

  task run(input [7:0] last_step, input [31:0] spot, input stalled);
    begin
      stall = stalled;
      run_last_step = last_step;
      first_request_cycle = -1;
      run_requests = 0;
      start_results = results_seen;
      start_done = step_done_count;
      mismatches = 0;
      @(posedge clk);
      cfg_last_step <= last_step;
      cfg_spot <= spot;
      cfg_start <= 1'b1;
      @(posedge clk);
      cfg_start <= 1'b0;
      repeat (4) @(posedge clk);
      check(cfg_busy === 1'b1, "busy rises after start");
      timeout = 0;
      while ((cfg_busy === 1'b1) && (timeout < 200000)) begin
        @(posedge clk);
        timeout = timeout + 1;
      end
      repeat (4) @(posedge clk);
      $display("run of %0d steps ended after %0d cycles, %0d requests", last_step + 1, timeout, run_requests);
      check(timeout < 200000, "run ends");
      check(run_requests == 128 * (last_step + 1), "one request per path step");
      check(step_done_count - start_done == 128 * (last_step + 1), "one step done pulse per path step");
      check(results_seen - start_results == 128, "128 results");
      check(mismatches == 0, "requests and results match the reference");
    end
  endtask

  integer expected_span;

  initial begin
    for (i = 0; i < 4096; i = i + 1) begin
      r = $random;
      variates[i] = (r[3:0] == 0) ? $random : {{3{r[31]}}, r[31:3]};
    end
    variates[5] = 32'h80000000;
    variates[6] = 32'h7fffffff;
    make_rows;

    $display("reset, issue interval %0d", INTERVAL);
    repeat (24) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    check(x_error === 1'b0 && cfg_busy === 1'b0 && req_valid === 1'b0 && res_valid === 1'b0, "control outputs known and idle after reset");

    $display("run 1, two steps, no stalls");
    run(8'd1, 32'h01234567, 1'b0);
    expected_span = (128 - 1) * INTERVAL;
    $display("requests of step 0 spanned %0d cycles, %0d at one per frame", step_end_cycle - first_request_cycle, expected_span);
    check(step_end_cycle - first_request_cycle == expected_span, "one path step per frame in step 0");
    $display("requests of the last step spanned %0d cycles, limited by 2 result credits", last_request_cycle - step_end_cycle);

    $display("run 2, three steps, random stalls, new start spot");
    run(8'd2, 32'hfe000000, 1'b1);

    $display("run 3, one step, spot near the top of the range");
    run(8'd0, 32'h7ff00000, 1'b0);

    check(x_error === 1'b0, "no unknown control output");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
