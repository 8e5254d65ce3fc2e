// Surface partition unit test

`timescale 1ns / 1ps

module surface_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #5 clk = !clk;

  // Lane and configuration drive
  reg  [3:0]   request_valid = 4'b0000;
  reg  [15:0]  request_x [0:3];
  reg  [5:0]   request_j [0:3];
  reg          cfg_valid = 1'b0;
  reg          cfg_write = 1'b0;
  reg          cfg_knot = 1'b0;
  reg  [10:0]  cfg_addr = 11'd0;
  reg  [63:0]  cfg_wdata = 64'd0;

  wire [3:0]   credit;
  wire [3:0]   ret_valid;
  wire [255:0] ret_node [0:3];
  wire [15:0]  ret_u [0:3];
  wire [15:0]  ret_width [0:3];
  wire         cfg_done;
  wire [63:0]  cfg_rdata;
  wire         cfg_conflict;
  wire [3:0]   scan_out;

  mcs_surface dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (4'b0000),
    .scan_out          (scan_out),
    .lane0_req_valid   (request_valid[0]),
    .lane0_req_x       (request_x[0]),
    .lane0_req_j       (request_j[0]),
    .lane0_req_credit  (credit[0]),
    .lane0_ret_valid   (ret_valid[0]),
    .lane0_ret_node    (ret_node[0]),
    .lane0_ret_u       (ret_u[0]),
    .lane0_ret_width   (ret_width[0]),
    .lane1_req_valid   (request_valid[1]),
    .lane1_req_x       (request_x[1]),
    .lane1_req_j       (request_j[1]),
    .lane1_req_credit  (credit[1]),
    .lane1_ret_valid   (ret_valid[1]),
    .lane1_ret_node    (ret_node[1]),
    .lane1_ret_u       (ret_u[1]),
    .lane1_ret_width   (ret_width[1]),
    .lane2_req_valid   (request_valid[2]),
    .lane2_req_x       (request_x[2]),
    .lane2_req_j       (request_j[2]),
    .lane2_req_credit  (credit[2]),
    .lane2_ret_valid   (ret_valid[2]),
    .lane2_ret_node    (ret_node[2]),
    .lane2_ret_u       (ret_u[2]),
    .lane2_ret_width   (ret_width[2]),
    .lane3_req_valid   (request_valid[3]),
    .lane3_req_x       (request_x[3]),
    .lane3_req_j       (request_j[3]),
    .lane3_req_credit  (credit[3]),
    .lane3_ret_valid   (ret_valid[3]),
    .lane3_ret_node    (ret_node[3]),
    .lane3_ret_u       (ret_u[3]),
    .lane3_ret_width   (ret_width[3]),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_knot          (cfg_knot),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .cfg_conflict      (cfg_conflict)
  );

  // Count clock edges
  integer cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Results
  integer passed = 0;
  integer failed = 0;

  task check(input condition, input [8*48-1:0] name);
    begin
      if (condition)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0s at cycle %0d", name, cycle);
      end
    end
  endtask

  // Reference knots and grid
  integer knot_value [0:31];
  integer reciprocal [0:31];

  function [63:0] node_word(input integer k, input integer t);
    reg [10:0] id;
    begin
      id = 64 * k + t;
      node_word = {5'd21, id, 5'd10, id, 5'd5, id, 5'd19, id};
    end
  endfunction

  function integer interval(input integer x);
    integer k;
    integer c;
    begin
      c = 0;
      for (k = 0; k < 32; k = k + 1)
        if (knot_value[k] <= x)
          c = c + 1;
      interval = c - 1;
      if (interval < 0)
        interval = 0;
      if (interval > 30)
        interval = 30;
    end
  endfunction

  function integer fraction(input integer x);
    integer i;
    reg signed [63:0] product;
    begin
      i = interval(x);
      product = (x - knot_value[i]) * reciprocal[i];
      product = product >>> 7;
      if (product < 0)
        product = 0;
      if (product > 32768)
        product = 32768;
      fraction = product;
    end
  endfunction

  function integer width_of(input integer x);
    integer i;
    begin
      i = interval(x);
      width_of = knot_value[i + 1] - knot_value[i];
      if (width_of < 0)
        width_of = 0;
      if (width_of > 65535)
        width_of = 65535;
    end
  endfunction

  function integer bank_of(input integer k, input integer t);
    bank_of = (k % 4) + 4 * (t % 2);
  endfunction

  function integer address_of(input integer k, input integer t);
    address_of = 32 * (k / 4) + (t / 2);
  endfunction

  // Decide whether two requests need one bank at different addresses
  function clash(input integer i0, input integer j0, input integer i1, input integer j1);
    integer a;
    integer b;
    begin
      clash = 1'b0;
      for (a = 0; a < 4; a = a + 1)
        for (b = 0; b < 4; b = b + 1)
          if (bank_of(i0 + a % 2, j0 + a / 2) == bank_of(i1 + b % 2, j1 + b / 2) &&
              address_of(i0 + a % 2, j0 + a / 2) != address_of(i1 + b % 2, j1 + b / 2))
            clash = 1'b1;
    end
  endfunction

  // Requests in flight, by lane
  integer sent_x [0:3][0:16383];
  integer sent_j [0:3][0:16383];
  integer sent_cycle [0:3][0:16383];
  integer sent_count [0:3];
  integer grant_count [0:3];
  integer return_count [0:3];
  integer credits [0:3];
  integer latency [0:3];
  integer return_cycle [0:3];
  integer conflict_pulses = 0;
  integer credit_errors = 0;
  integer grant_errors = 0;
  integer pulse_errors = 0;
  integer pointer_errors = 0;
  integer arbiter_cycles = 0;
  reg     checking = 1'b0;

  // Issue one request from a lane in the coming cycle
  task post(input integer lane, input integer x, input integer j);
    begin
      request_valid[lane] = 1'b1;
      request_x[lane] = x;
      request_j[lane] = j;
      sent_x[lane][sent_count[lane]] = x;
      sent_j[lane][sent_count[lane]] = j;
      sent_cycle[lane][sent_count[lane]] = cycle;
      sent_count[lane] = sent_count[lane] + 1;
      credits[lane] = credits[lane] - 1;
    end
  endtask

  task next_cycle;
    begin
      @(posedge clk);
      #1;
      request_valid = 4'b0000;
    end
  endtask

  task wait_idle;
    integer lane;
    integer busy;
    begin
      busy = 1;
      while (busy) begin
        next_cycle;
        busy = 0;
        for (lane = 0; lane < 4; lane = lane + 1)
          if (return_count[lane] != sent_count[lane])
            busy = 1;
      end
      repeat (3) next_cycle;
    end
  endtask

  // Check every return against the reference
  integer lane_index;
  integer expected_i;
  integer expected_j;
  integer number;
  reg [255:0] expected_nodes;

  always @(negedge clk) begin
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
      if (credit[lane_index] === 1'b1)
        credits[lane_index] = credits[lane_index] + 1;
      if (checking && (credits[lane_index] > 4 || credit[lane_index] === 1'bx))
        credit_errors = credit_errors + 1;
      if (ret_valid[lane_index] === 1'b1) begin
        number = return_count[lane_index];
        expected_i = interval(sent_x[lane_index][number]);
        expected_j = sent_j[lane_index][number];
        expected_nodes = {node_word(expected_i + 1, expected_j + 1), node_word(expected_i, expected_j + 1),
                          node_word(expected_i + 1, expected_j), node_word(expected_i, expected_j)};
        check(number < sent_count[lane_index], "return without request");
        check(ret_node[lane_index] === expected_nodes, "return nodes");
        check(ret_u[lane_index] === fraction(sent_x[lane_index][number]), "return u");
        check(ret_width[lane_index] === width_of(sent_x[lane_index][number]), "return width");
        if (ret_node[lane_index] !== expected_nodes || ret_u[lane_index] !== fraction(sent_x[lane_index][number]))
          $display("  lane %0d x %0d j %0d i %0d: u %0d expected %0d", lane_index, sent_x[lane_index][number],
                   expected_j, expected_i, ret_u[lane_index], fraction(sent_x[lane_index][number]));
        latency[lane_index] = cycle - sent_cycle[lane_index][number] + 1;
        return_cycle[lane_index] = cycle;
        return_count[lane_index] = number + 1;
      end
    end
    if (cfg_conflict === 1'b1)
      conflict_pulses = conflict_pulses + 1;
  end

  // Reference arbiter rule
  integer head_i [0:3];
  integer head_j [0:3];

  function [3:0] rule_grant(input [3:0] heads, input integer pointer_index);
    integer set;
    integer best_size;
    integer best_key;
    integer size;
    integer key;
    integer first;
    integer a;
    integer b;
    integer position;
    reg     allowed;
    begin
      first = -1;
      for (position = 3; position >= 0; position = position - 1)
        if (heads[(pointer_index + position) % 4])
          first = (pointer_index + position) % 4;
      rule_grant = 4'b0000;
      best_size = 0;
      best_key = -1;
      for (set = 1; set < 16; set = set + 1) begin
        allowed = ((set & ~heads) == 0) && first >= 0 && set[first];
        for (a = 0; a < 4; a = a + 1)
          for (b = a + 1; b < 4; b = b + 1)
            if (allowed && set[a] && set[b] && clash(head_i[a], head_j[a], head_i[b], head_j[b]))
              allowed = 1'b0;
        size = set[0] + set[1] + set[2] + set[3];
        key = 0;
        for (position = 0; position < 4; position = position + 1)
          key = 2 * key + set[(pointer_index + position) % 4];
        if (allowed && (size > best_size || (size == best_size && key > best_key))) begin
          rule_grant = set;
          best_size = size;
          best_key = key;
        end
      end
    end
  endfunction

  // Check each grant against the rule
  reg [3:0] head_valid;
  reg [3:0] expected_grant;
  reg [3:0] previous_grant = 4'b0000;
  reg       previous_conflict = 1'b0;
  integer   pointer_lane;
  integer   previous_pointer = -1;
  integer   head_lane;

  always @(negedge clk) begin
    if (checking) begin
      if (credit !== previous_grant)
        pulse_errors = pulse_errors + 1;
      if (cfg_conflict !== previous_conflict)
        pulse_errors = pulse_errors + 1;
      head_valid = {dut.gen_lane[3].u_search.search_valid, dut.gen_lane[2].u_search.search_valid,
                    dut.gen_lane[1].u_search.search_valid, dut.gen_lane[0].u_search.search_valid};
      pointer_lane = dut.u_arbiter.pointer[1] ? 1 : dut.u_arbiter.pointer[2] ? 2 : dut.u_arbiter.pointer[3] ? 3 : 0;
      if (previous_pointer >= 0 && pointer_lane != (previous_pointer + 1) % 4)
        pointer_errors = pointer_errors + 1;
      previous_pointer = pointer_lane;
      expected_grant = 4'b0000;
      if (head_valid != 4'b0000) begin
        for (head_lane = 0; head_lane < 4; head_lane = head_lane + 1) begin
          head_i[head_lane] = interval(sent_x[head_lane][grant_count[head_lane]]);
          head_j[head_lane] = sent_j[head_lane][grant_count[head_lane]];
        end
        expected_grant = rule_grant(head_valid, pointer_lane);
        arbiter_cycles = arbiter_cycles + 1;
      end
      if (dut.u_arbiter.grant !== expected_grant) begin
        grant_errors = grant_errors + 1;
        $display("  heads %b pointer %0d grant %b expected %b", head_valid, pointer_lane, dut.u_arbiter.grant, expected_grant);
      end
      for (head_lane = 0; head_lane < 4; head_lane = head_lane + 1)
        if (expected_grant[head_lane])
          grant_count[head_lane] = grant_count[head_lane] + 1;
      previous_grant = expected_grant;
      previous_conflict = (head_valid & ~expected_grant) != 4'b0000;
    end
  end

  // Configuration access with its four-cycle completion
  reg [63:0] read_data;

  task access(input write, input knot, input [10:0] address, input [63:0] data);
    integer start;
    begin
      cfg_valid = 1'b1;
      cfg_write = write;
      cfg_knot = knot;
      cfg_addr = address;
      cfg_wdata = data;
      start = cycle;
      next_cycle;
      cfg_valid = 1'b0;
      cfg_wdata = 64'hDEAD_BEEF_DEAD_BEEF;
      while (cfg_done !== 1'b1 && cycle < start + 10)
        next_cycle;
      check(cycle - start == 4, "cfg_done four cycles after cfg_valid");
      read_data = cfg_rdata;
    end
  endtask

  task write_knot(input integer k, input integer value, input integer inverse);
    begin
      knot_value[k] = value;
      reciprocal[k] = inverse;
      access(1'b1, 1'b1, k, {32'd0, inverse[15:0], value[15:0]});
    end
  endtask

  // Send one request and wait for its return
  task single(input integer lane, input integer x, input integer j);
    begin
      post(lane, x, j);
      next_cycle;
      wait_idle;
      check(latency[lane] == 7, "latency without contention");
    end
  endtask

  integer k;
  integer t;
  integer lane;
  integer x;
  integer j;
  integer count;
  integer first_latency;
  integer seed = 7;
  integer spot [0:7];

  initial begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      request_x[lane] = 16'd0;
      request_j[lane] = 6'd0;
      sent_count[lane] = 0;
      grant_count[lane] = 0;
      return_count[lane] = 0;
      credits[lane] = 4;
    end

    // Reset
    $display("Reset for 24 cycles");
    repeat (24) next_cycle;
    rst_n = 1'b1;
    repeat (4) next_cycle;
    check(ret_valid === 4'b0000 && credit === 4'b0000 && cfg_done === 1'b0 && cfg_conflict === 1'b0, "control outputs known after reset");
    check(scan_out === 4'b0000, "scan_out tied low");
    checking = 1'b1;

    // Knots dense near the money
    $display("Writing knots");
    for (k = 0; k < 32; k = k + 1)
      knot_value[k] = (k - 16) * 256 + (k - 16) * ((k < 16) ? (16 - k) : (k - 16)) * 24;
    for (k = 0; k < 32; k = k + 1)
      write_knot(k, knot_value[k], (k < 31) ? (4194304 / (knot_value[k + 1] - knot_value[k])) : 4660);

    $display("Reading knots");
    for (k = 0; k < 32; k = k + 9) begin
      access(1'b0, 1'b1, k, 64'd0);
      check(read_data === {32'd0, reciprocal[k][15:0], knot_value[k][15:0]}, "knot read back");
    end

    $display("Writing the grid");
    for (k = 0; k < 32; k = k + 1)
      for (t = 0; t < 64; t = t + 1)
        access(1'b1, 1'b0, 64 * k + t, node_word(k, t));

    $display("Reading grid nodes");
    for (k = 0; k < 32; k = k + 5)
      for (t = 0; t < 64; t = t + 21) begin
        access(1'b0, 1'b0, 64 * k + t, 64'd0);
        check(read_data === node_word(k, t), "node read back");
      end
    access(1'b0, 1'b0, 64 * 31 + 63, 64'd0);
    check(read_data === node_word(31, 63), "node read back");

    // Interval rules, one request at a time
    $display("Single requests");
    for (lane = 0; lane < 4; lane = lane + 1) begin
      single(lane, -32768, 0);
      if (lane == 0)
        first_latency = latency[0];
      single(lane, 32767, 62);
      single(lane, knot_value[0] - 1, 5);
      single(lane, knot_value[0], 7);
      single(lane, knot_value[5], 17);
      single(lane, knot_value[5] - 1, 33);
      single(lane, knot_value[16], 62);
      single(lane, (knot_value[20] + knot_value[21]) / 2, 62);
      single(lane, knot_value[30], 40);
      single(lane, knot_value[31], 1);
      single(lane, knot_value[31] - 1, 2);
      single(lane, 0, 31);
      single(lane, lane * 1000 - 1500, 12 + lane);
    end
    $display("FIGURE gather_latency %0d", first_latency);

    // Same (i, j) in two lanes is one shared read
    $display("Merged requests");
    count = conflict_pulses;
    post(0, 100, 20);
    post(2, 120, 20);
    next_cycle;
    wait_idle;
    check(interval(100) == interval(120), "merge case shares an interval");
    check(return_cycle[0] == return_cycle[2] && latency[0] == 7, "merged lanes served together");
    post(0, 500, 9);
    post(1, 500, 9);
    post(2, 500, 9);
    post(3, 500, 9);
    next_cycle;
    wait_idle;
    check(return_cycle[0] == return_cycle[1] && return_cycle[1] == return_cycle[2] && return_cycle[2] == return_cycle[3],
          "four merged lanes served together");
    check(conflict_pulses == count, "no conflict for merged requests");

    // Disjoint banks are served together
    post(1, knot_value[0], 30);
    post(3, knot_value[2], 44);
    next_cycle;
    wait_idle;
    check(return_cycle[1] == return_cycle[3], "disjoint banks served together");
    check(conflict_pulses == count, "no conflict for disjoint banks");

    // Same banks at different addresses are served one after the other
    $display("Conflicting requests");
    post(1, knot_value[2], 30);
    post(3, knot_value[6], 30);
    next_cycle;
    wait_idle;
    check(clash(2, 30, 6, 30), "conflict case needs one bank twice");
    check(return_cycle[1] - return_cycle[3] == 1 || return_cycle[3] - return_cycle[1] == 1, "conflicting lanes served in turn");
    check(conflict_pulses == count + 1, "one conflict cycle");
    $display("  latencies %0d and %0d", latency[1], latency[3]);

    // Bursts and random traffic on all lanes
    $display("Random traffic");
    for (k = 0; k < 8; k = k + 1)
      spot[k] = knot_value[12 + k] + 37 * k;
    count = 0;
    while (count < 4000) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (credits[lane] > 0 && ($random(seed) & 3) != 0) begin
          x = (($random(seed) & 7) == 0) ? $random(seed) % 32768 : spot[$random(seed) & 7] + ($random(seed) % 64);
          j = (($random(seed) & 3) == 0) ? ($random(seed) & 63) % 63 : 20 + ($random(seed) & 3);
          post(lane, x, j);
          count = count + 1;
        end
      end
      next_cycle;
    end
    wait_idle;
    for (lane = 0; lane < 4; lane = lane + 1)
      check(credits[lane] == 4 && return_count[lane] == sent_count[lane], "all credits back after traffic");
    $display("  %0d requests, %0d arbiter cycles, %0d conflict cycles", count, arbiter_cycles, conflict_pulses);

    // Knots out of order still give a defined interval
    $display("Swapped knots");
    x = knot_value[10];
    write_knot(10, knot_value[11], reciprocal[11]);
    write_knot(11, x, reciprocal[10]);
    for (lane = 0; lane < 4; lane = lane + 1) begin
      single(lane, knot_value[10], 3);
      single(lane, knot_value[11], 4);
      single(lane, (knot_value[10] + knot_value[11]) / 2, 5);
      single(lane, knot_value[12] - 1, 6);
    end

    // Core reset in mid-traffic keeps knots and grid
    $display("Reset in mid-traffic");
    for (lane = 0; lane < 4; lane = lane + 1)
      post(lane, spot[lane], 21);
    next_cycle;
    for (lane = 0; lane < 4; lane = lane + 1)
      post(lane, spot[lane + 4], 22);
    next_cycle;
    checking = 1'b0;
    rst_n = 1'b0;
    repeat (24) next_cycle;
    check(ret_valid === 4'b0000 && credit === 4'b0000 && cfg_conflict === 1'b0, "reset clears returns and credits");
    for (lane = 0; lane < 4; lane = lane + 1) begin
      return_count[lane] = sent_count[lane];
      grant_count[lane] = sent_count[lane];
      credits[lane] = 4;
    end
    previous_grant = 4'b0000;
    previous_conflict = 1'b0;
    previous_pointer = -1;
    rst_n = 1'b1;
    next_cycle;
    check(ret_valid === 4'b0000 && credit === 4'b0000, "nothing returns after reset");
    checking = 1'b1;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      single(lane, spot[lane], 21);
      single(lane, knot_value[25] + 3, 50);
    end

    // Cycle by cycle checks
    $display("Checked the arbiter on %0d cycles with valid heads", arbiter_cycles);
    check(grant_errors == 0, "arbiter rule in every cycle");
    check(pulse_errors == 0, "credit and conflict pulses follow the grants");
    check(credit_errors == 0, "never more than four credits");
    check(pointer_errors == 0, "pointer moves to the next lane every cycle");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
