// Surface partition bench

`timescale 1ns/1ps

module mcs_surface_bench;

  localparam int LANES = 4;
  localparam int KNOTS = 32;
  localparam int STRIKES = 32;
  localparam int COLUMNS = 64;
  localparam int CREDITS = 4;
  localparam int ERROR_LIMIT = 20;
  localparam int IDLE_LIMIT = 2000;

  // Request choices
  localparam int PICK_SPREAD = 0, PICK_CLASH = 1, PICK_MERGE = 2, PICK_MIXED = 3;

  // Ports
  logic         clk;
  logic         rst_n;
  logic [3:0]   req_valid;
  logic [15:0]  req_x [LANES];
  logic [5:0]   req_j [LANES];
  wire  [3:0]   req_credit;
  wire  [3:0]   ret_valid;
  wire  [255:0] ret_node [LANES];
  wire  [15:0]  ret_u [LANES];
  wire  [15:0]  ret_width [LANES];
  logic         cfg_valid;
  logic         cfg_write;
  logic         cfg_knot;
  logic [10:0]  cfg_addr;
  logic [63:0]  cfg_wdata;
  wire          cfg_done;
  wire  [63:0]  cfg_rdata;
  wire          cfg_conflict;
  wire  [3:0]   scan_out;

  mcs_surface dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (4'b0000),
    .scan_out         (scan_out),
    .lane0_req_valid  (req_valid[0]),
    .lane0_req_x      (req_x[0]),
    .lane0_req_j      (req_j[0]),
    .lane0_req_credit (req_credit[0]),
    .lane0_ret_valid  (ret_valid[0]),
    .lane0_ret_node   (ret_node[0]),
    .lane0_ret_u      (ret_u[0]),
    .lane0_ret_width  (ret_width[0]),
    .lane1_req_valid  (req_valid[1]),
    .lane1_req_x      (req_x[1]),
    .lane1_req_j      (req_j[1]),
    .lane1_req_credit (req_credit[1]),
    .lane1_ret_valid  (ret_valid[1]),
    .lane1_ret_node   (ret_node[1]),
    .lane1_ret_u      (ret_u[1]),
    .lane1_ret_width  (ret_width[1]),
    .lane2_req_valid  (req_valid[2]),
    .lane2_req_x      (req_x[2]),
    .lane2_req_j      (req_j[2]),
    .lane2_req_credit (req_credit[2]),
    .lane2_ret_valid  (ret_valid[2]),
    .lane2_ret_node   (ret_node[2]),
    .lane2_ret_u      (ret_u[2]),
    .lane2_ret_width  (ret_width[2]),
    .lane3_req_valid  (req_valid[3]),
    .lane3_req_x      (req_x[3]),
    .lane3_req_j      (req_j[3]),
    .lane3_req_credit (req_credit[3]),
    .lane3_ret_valid  (ret_valid[3]),
    .lane3_ret_node   (ret_node[3]),
    .lane3_ret_u      (ret_u[3]),
    .lane3_ret_width  (ret_width[3]),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_knot         (cfg_knot),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .cfg_conflict     (cfg_conflict)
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
    limit_us = 200.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR watchdog: %s still running after %0.1f us", test_name, limit_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Clock
  real clk_cycle;

  task automatic start_clock();
    real period_ns;
    int  period_ps;
    period_ns = 1.0667;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_cycle = period_ps / 1000.0;
    $display("clk %0.3f ns", clk_cycle);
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

  // Reference knots and grid
  logic [15:0] knot_value [KNOTS];
  logic [15:0] reciprocal [KNOTS];
  logic [63:0] grid [STRIKES][COLUMNS];

  function automatic int interval(input logic [15:0] x);
    int count;
    count = 0;
    for (int k = 0; k < KNOTS; k++)
      if ($signed(knot_value[k]) <= $signed(x))
        count++;
    if (count < 1)
      return 0;
    if (count > 31)
      return 30;
    return count - 1;
  endfunction

  function automatic logic [15:0] fraction(input logic [15:0] x);
    int     i;
    longint product;
    i = interval(x);
    product = (longint'($signed(x)) - longint'($signed(knot_value[i]))) * longint'(reciprocal[i]);
    product = product >>> 7;
    if (product < 0)
      return 16'd0;
    if (product > 32768)
      return 16'h8000;
    return 16'(product);
  endfunction

  function automatic logic [15:0] interval_width(input logic [15:0] x);
    int     i;
    longint width;
    i = interval(x);
    width = longint'($signed(knot_value[i + 1])) - longint'($signed(knot_value[i]));
    if (width < 0)
      return 16'd0;
    if (width > 65535)
      return 16'hFFFF;
    return 16'(width);
  endfunction

  function automatic logic [255:0] nodes_of(input logic [15:0] x, input logic [5:0] j);
    int i;
    i = interval(x);
    return {grid[i + 1][j + 1], grid[i][j + 1], grid[i + 1][j], grid[i][j]};
  endfunction

  // Bank and address of node (k, t)
  function automatic int bank_of(input int k, input int t);
    return (k % 4) + 4 * (t % 2);
  endfunction

  function automatic int address_of(input int k, input int t);
    return 32 * (k / 4) + t / 2;
  endfunction

  // Two requests clash when they need one bank at different addresses
  function automatic logic clash(input logic [15:0] x0, input logic [5:0] j0, input logic [15:0] x1,
                                 input logic [5:0] j1);
    int i0;
    int i1;
    i0 = interval(x0);
    i1 = interval(x1);
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        if (bank_of(i0 + a % 2, int'(j0) + a / 2) == bank_of(i1 + b % 2, int'(j1) + b / 2)
            && address_of(i0 + a % 2, int'(j0) + a / 2) != address_of(i1 + b % 2, int'(j1) + b / 2))
          return 1'b1;
    return 1'b0;
  endfunction

  // Grant the largest set that holds the first valid head at or after the pointer and clashes nowhere,
  // and among sets of that size the first in pointer order
  function automatic logic [3:0] arbitrate(input logic [3:0] valid, input logic [15:0] clashes, input int pointer);
    int         first;
    int         best_size;
    int         best_key;
    logic [3:0] best;
    first = -1;
    for (int k = 0; k < LANES; k++)
      if (first < 0 && valid[(pointer + k) % LANES])
        first = k;
    if (first < 0)
      return 4'b0000;
    best_size = 0;
    best_key = 0;
    best = 4'b0000;
    for (int set = 1; set < 16; set++) begin
      logic [3:0] lanes;
      logic       fits;
      int         size;
      int         key;
      fits = set[first];
      size = 0;
      key = 0;
      lanes = 4'b0000;
      for (int a = 0; a < LANES; a++)
        if (set[a]) begin
          size++;
          key = key * 4 + a;
          lanes[(pointer + a) % LANES] = 1'b1;
          if (!valid[(pointer + a) % LANES] || a < first)
            fits = 1'b0;
          for (int b = a + 1; b < LANES; b++)
            if (set[b] && clashes[4 * ((pointer + a) % LANES) + (pointer + b) % LANES])
              fits = 1'b0;
        end
      if (fits && (size > best_size || (size == best_size && key < best_key))) begin
        best_size = size;
        best_key = key;
        best = lanes;
      end
    end
    return best;
  endfunction

  // Requests of each lane, waiting for their grant and then for their return
  typedef struct {
    logic [15:0] x;
    logic [5:0]  j;
    longint      arrival;
    longint      granted;
  } request_t;

  request_t waiting [LANES][$];
  request_t returning [LANES][$];
  int       credits [LANES];
  longint   last_grant [LANES];
  logic     phase_open [4];

  // Traffic settings, which the test changes between phases
  logic traffic_on;
  int   send_percent;
  int   pick_mode;
  int   clash_base;
  int   clash_time;

  // Figures
  longint requests_sent;
  longint returns_checked;
  longint conflict_cycles;
  longint merged_grants;
  longint queued_requests;

  // Configuration access in flight
  longint cfg_due;
  logic   checking;

  // Reset control
  int     reset_cycles;
  int     reset_count;
  longint reset_edge;
  longint resume_edge;

  task automatic clear_model();
    for (int lane = 0; lane < LANES; lane++) begin
      waiting[lane].delete();
      returning[lane].delete();
      credits[lane] = CREDITS;
      last_grant[lane] = -1;
    end
    for (int p = 0; p < 4; p++)
      phase_open[p] = 1'b1;
  endtask

  function automatic logic model_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (waiting[lane].size() != 0 || returning[lane].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Pick the interval and the time index of a request
  function automatic logic [15:0] x_in(input int i);
    longint low;
    longint high;
    low = $signed(knot_value[i]);
    high = $signed(knot_value[i + 1]);
    if ($urandom % 8 == 0)
      return knot_value[i];
    if (high <= low + 1)
      return knot_value[i];
    return 16'(low + longint'($urandom % 32'(high - low)));
  endfunction

  task automatic pick_request(input int mode, output logic [15:0] x, output logic [5:0] j);
    int i;
    case (mode)
      PICK_CLASH: begin
        // Keep to a few intervals of one residue and a few columns, so that heads clash or merge
        i = (clash_base + 4 * ($urandom % 4) + ($urandom % 3 == 0 ? 1 : 0)) % 31;
        x = x_in(i);
        j = 6'((clash_time + $urandom % 3) % 63);
      end
      default: begin
        case ($urandom % 16)
          0:       x = 16'h8000 + 16'($urandom % 4);
          1:       x = 16'h7FFF - 16'($urandom % 4);
          2, 3:    x = knot_value[$urandom % KNOTS];
          default: x = 16'($urandom);
        endcase
        j = 6'($urandom % 63);
      end
    endcase
  endtask

  // Check the lane ports at every falling edge and drive the next requests
  always @(negedge clk) begin
    logic [3:0]   eligible;
    logic [15:0]  clashes;
    logic [3:0]   granted;
    logic [3:0]   predicted;
    logic         any_phase;
    logic [15:0]  shared_x;
    logic [5:0]   shared_j;
    int           mode;
    longint       n;
    n = edge_count;

    // Forget everything in flight once the reset has acted
    if (reset_edge >= 0 && n == reset_edge + 2)
      clear_model();

    // Find the heads that have finished their search
    eligible = 4'b0000;
    for (int lane = 0; lane < LANES; lane++)
      if (waiting[lane].size() != 0) begin
        longint ready;
        ready = waiting[lane][0].arrival + 3;
        if (last_grant[lane] + 1 > ready)
          ready = last_grant[lane] + 1;
        eligible[lane] = ready <= n;
      end
    clashes = 16'h0000;
    for (int a = 0; a < LANES; a++)
      for (int b = 0; b < LANES; b++)
        if (a != b && eligible[a] && eligible[b])
          clashes[4 * a + b] = clash(waiting[a][0].x, waiting[a][0].j, waiting[b][0].x, waiting[b][0].j);

    // Check the grants against every pointer position still open
    granted = checking ? req_credit : 4'b0000;
    any_phase = 1'b0;
    for (int p = 0; p < 4; p++)
      if (phase_open[p]) begin
        predicted = arbitrate(eligible, clashes, int'((n + p) % 4));
        if (predicted != granted)
          phase_open[p] = 1'b0;
        else
          any_phase = 1'b1;
      end
    if (!any_phase) begin
      fail($sformatf("credits %b fit no pointer position; heads ready %b, clashes %04x", granted, eligible, clashes));
      for (int p = 0; p < 4; p++)
        phase_open[p] = arbitrate(eligible, clashes, int'((n + p) % 4)) == granted;
    end
    if (checking && cfg_conflict !== |(eligible & ~granted))
      fail($sformatf("cfg_conflict is %b with heads ready %b and credits %b", cfg_conflict, eligible, granted));
    if (eligible != 4'b0000 && (eligible & ~granted) != 4'b0000)
      conflict_cycles++;
    if ($countones(granted) > 1)
      merged_grants++;

    // Move the granted heads to the return queues
    for (int lane = 0; lane < LANES; lane++)
      if (granted[lane] && eligible[lane]) begin
        request_t request;
        request = waiting[lane].pop_front();
        request.granted = n;
        returning[lane].push_back(request);
        last_grant[lane] = n;
        credits[lane]++;
        if (credits[lane] > CREDITS)
          fail($sformatf("lane %0d holds %0d credits", lane, credits[lane]));
      end

    // Check the returns, which follow their grant by two cycles
    for (int lane = 0; lane < LANES; lane++) begin
      logic due;
      due = returning[lane].size() != 0 && returning[lane][0].granted + 2 == n;
      if (checking && ret_valid[lane] !== due) begin
        fail($sformatf("lane %0d ret_valid is %b, %s", lane, ret_valid[lane],
                       due ? "a return is due" : "no return is due"));
        if (!due)
          continue;
      end
      if (due) begin
        request_t   request;
        logic [255:0] nodes;
        logic [15:0]  u;
        logic [15:0]  width;
        request = returning[lane].pop_front();
        nodes = nodes_of(request.x, request.j);
        u = fraction(request.x);
        width = interval_width(request.x);
        if (ret_node[lane] !== nodes || ret_u[lane] !== u || ret_width[lane] !== width)
          fail($sformatf("lane %0d return for x %04x j %0d: u %04x width %04x node %064x, expected u %04x width %04x node %064x",
                         lane, request.x, request.j, ret_u[lane], ret_width[lane], ret_node[lane], u, width, nodes));
        returns_checked++;
      end
    end

    // Check configuration completions
    if (checking && cfg_done !== (n == cfg_due))
      fail($sformatf("cfg_done is %b, %s", cfg_done, n == cfg_due ? "an access is due" : "no access is due"));

    // Drive or release the reset
    if (reset_cycles > 0 && reset_edge < 0) begin
      rst_n <= 1'b0;
      reset_edge = n;
      reset_count = reset_cycles;
      $display("%0.3f ns: rst_n low for %0d cycles with %0d requests in flight", $realtime, reset_cycles,
               waiting[0].size() + waiting[1].size() + waiting[2].size() + waiting[3].size()
               + returning[0].size() + returning[1].size() + returning[2].size() + returning[3].size());
    end else if (reset_edge >= 0 && reset_count > 0) begin
      if (--reset_count == 0) begin
        rst_n <= 1'b1;
        resume_edge = n + 2;
      end
    end else if (reset_edge >= 0 && n >= resume_edge && n >= reset_edge + 2) begin
      reset_edge = -1;
      reset_cycles = 0;
    end

    // Send requests while credits allow, one shared choice for merging lanes
    pick_request(pick_mode == PICK_MIXED ? ($urandom % 2 == 0 ? PICK_CLASH : PICK_SPREAD) : pick_mode,
                 shared_x, shared_j);
    for (int lane = 0; lane < LANES; lane++) begin
      logic send;
      send = traffic_on && reset_edge < 0 && credits[lane] > 0 && ($urandom % 100) < send_percent;
      req_valid[lane] <= send;
      if (send) begin
        request_t request;
        mode = pick_mode;
        if (mode == PICK_MIXED)
          mode = $urandom % 3;
        if (mode == PICK_MERGE) begin
          request.x = shared_x;
          request.j = shared_j;
        end else
          pick_request(mode, request.x, request.j);
        request.arrival = n + 1;
        request.granted = -1;
        if (waiting[lane].size() >= 2)
          queued_requests++;
        waiting[lane].push_back(request);
        credits[lane]--;
        requests_sent++;
        req_x[lane] <= request.x;
        req_j[lane] <= request.j;
      end else begin
        req_x[lane] <= 16'($urandom);
        req_j[lane] <= 6'($urandom);
      end
    end
  end

  // Configuration port

  task automatic cfg_access(input logic write, input logic knot, input logic [10:0] address,
                            input logic [63:0] data, output logic [63:0] read_data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_knot = knot;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_due = edge_count + 4;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_knot = 1'($urandom);
    cfg_addr = 11'($urandom);
    cfg_wdata = {$urandom, $urandom};
    while (edge_count < cfg_due)
      @(negedge clk);
    read_data = cfg_rdata;
    if (write) begin
      if (knot)
        {reciprocal[address[4:0]], knot_value[address[4:0]]} = data[31:0];
      else
        grid[address[10:6]][address[5:0]] = data;
    end
  endtask

  task automatic write_knot(input int k, input logic [15:0] value, input logic [15:0] recip);
    logic [63:0] unused;
    cfg_access(1'b1, 1'b1, 11'(k), {$urandom, recip, value}, unused);
  endtask

  task automatic write_node(input int k, input int t, input logic [63:0] node);
    logic [63:0] unused;
    cfg_access(1'b1, 1'b0, 11'(64 * k + t), node, unused);
  endtask

  task automatic check_knots(input string what);
    logic [63:0] data;
    for (int k = 0; k < KNOTS; k++) begin
      cfg_access(1'b0, 1'b1, 11'(k), {$urandom, $urandom}, data);
      if (data !== {32'h0, reciprocal[k], knot_value[k]})
        fail($sformatf("%s: knot %0d reads %016x, expected %016x", what, k, data, {32'h0, reciprocal[k], knot_value[k]}));
    end
  endtask

  task automatic check_nodes(input int count, input string what);
    logic [63:0] data;
    int k;
    int t;
    for (int n = 0; n < count; n++) begin
      k = n < 4 ? (n % 2) * 31 : $urandom % STRIKES;
      t = n < 4 ? (n / 2) * 63 : $urandom % COLUMNS;
      cfg_access(1'b0, 1'b0, 11'(64 * k + t), {$urandom, $urandom}, data);
      if (data !== grid[k][t])
        fail($sformatf("%s: node (%0d, %0d) reads %016x, expected %016x", what, k, t, data, grid[k][t]));
    end
  endtask

  // Rising knots with a reciprocal near 1 / width, and now and then off it so that u clamps
  task automatic rising_knots();
    logic [15:0] value [KNOTS];
    for (int k = 0; k < KNOTS; k++)
      value[k] = 16'(-30000 + 1900 * k + int'($urandom % 1500));
    for (int k = 0; k < KNOTS; k++) begin
      int width;
      int recip;
      width = k < KNOTS - 1 ? int'($signed(value[k + 1])) - int'($signed(value[k])) : 1900;
      recip = (1 << 22) / width;
      if ($urandom % 6 == 0)
        recip = recip + recip / 4;
      write_knot(k, value[k], 16'(recip));
    end
    $display("%0.3f ns: rising knots written, K[0] %0d, K[31] %0d", $realtime, $signed(knot_value[0]),
             $signed(knot_value[31]));
  endtask

  // Knots in any order, with repeats and extreme values
  task automatic wild_knots();
    for (int k = 0; k < KNOTS; k++) begin
      logic [15:0] value;
      case ($urandom % 8)
        0:       value = 16'h8000;
        1:       value = 16'h7FFF;
        2:       value = k > 0 ? knot_value[k - 1] : 16'h0;
        default: value = 16'($urandom);
      endcase
      write_knot(k, value, 16'($urandom));
    end
    $display("%0.3f ns: unordered knots written", $realtime);
  endtask

  task automatic fill_grid();
    for (int k = 0; k < STRIKES; k++)
      for (int t = 0; t < COLUMNS; t++)
        write_node(k, t, {$urandom, $urandom});
    $display("%0.3f ns: grid written", $realtime);
  endtask

  // Run traffic for a number of cycles, then wait until every return has arrived
  task automatic traffic(input string what, input int cycles, input int mode, input int percent);
    longint sent;
    longint checked;
    longint conflicts;
    longint merged;
    longint queued;
    int     idle;
    sent = requests_sent;
    checked = returns_checked;
    conflicts = conflict_cycles;
    merged = merged_grants;
    queued = queued_requests;
    pick_mode = mode;
    send_percent = percent;
    traffic_on = 1'b1;
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (c % 64 == 0) begin
        clash_base = $urandom % 31;
        clash_time = $urandom % 63;
      end
    end
    traffic_on = 1'b0;
    idle = 0;
    while (!model_idle() || reset_edge >= 0) begin
      @(negedge clk);
      if (++idle > IDLE_LIMIT) begin
        fail($sformatf("%s: requests still in flight %0d cycles after the traffic stopped", what, IDLE_LIMIT));
        clear_model();
      end
    end
    repeat (4) @(negedge clk);
    $display("%0.3f ns: %s: %0d requests, %0d returns checked, %0d conflict cycles, %0d merged grants, %0d queued behind two",
             $realtime, what, requests_sent - sent, returns_checked - checked, conflict_cycles - conflicts,
             merged_grants - merged, queued_requests - queued);
  endtask

  // Pulse rst_n during traffic
  task automatic reset_during_traffic(input string what, input int pulses, input int mode, input int length);
    pick_mode = mode;
    send_percent = 100;
    traffic_on = 1'b1;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      repeat (20 + $urandom % 40) @(negedge clk);
      reset_cycles = length > 0 ? length : 1 + $urandom % 3;
      while (reset_cycles != 0)
        @(negedge clk);
    end
    traffic(what, 50, mode, 100);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    req_valid = 4'b0000;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_knot = 1'b0;
    cfg_addr = 11'd0;
    cfg_wdata = 64'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      req_x[lane] = 16'h0;
      req_j[lane] = 6'd0;
    end
    traffic_on = 1'b0;
    send_percent = 0;
    pick_mode = PICK_SPREAD;
    clash_base = 0;
    clash_time = 0;
    cfg_due = -1;
    reset_cycles = 0;
    reset_count = 0;
    resume_edge = 0;
    requests_sent = 0;
    returns_checked = 0;
    conflict_cycles = 0;
    merged_grants = 0;
    queued_requests = 0;
    edge_count = 0;
    clear_model();

    reset_edge = -1;
    checking = 1'b0;
    start_clock();

    // Judge the outputs only once the reset has acted
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    $display("%0.3f ns: out of reset", $realtime);
  endtask

  // Tests

  task automatic test_queues();
    rising_knots();
    fill_grid();
    check_knots("knots");
    check_nodes(16, "nodes");
    traffic("clashes, back to back", 3000, PICK_CLASH, 100);
    traffic("merges, back to back", 600, PICK_MERGE, 100);
    traffic("mixed, back to back", 2000, PICK_MIXED, 100);
    traffic("mixed, with gaps", 1500, PICK_MIXED, 40);
    traffic("spread, back to back", 1000, PICK_SPREAD, 100);
  endtask

  task automatic test_knots();
    wild_knots();
    fill_grid();
    check_knots("unordered knots");
    traffic("unordered knots, mixed", 1500, PICK_MIXED, 100);
    traffic("unordered knots, spread", 1500, PICK_SPREAD, 70);
    rising_knots();
    check_knots("rising knots");
    check_nodes(64, "nodes");
    traffic("rising knots, clashes", 1500, PICK_CLASH, 100);
    traffic("rising knots, mixed with gaps", 1000, PICK_MIXED, 25);
  endtask

  task automatic test_resets();
    rising_knots();
    fill_grid();
    traffic("before the resets", 500, PICK_MIXED, 100);
    reset_during_traffic("one-cycle resets in merged traffic", 8, PICK_MERGE, 1);
    reset_during_traffic("one-cycle resets in clashing traffic", 6, PICK_CLASH, 1);
    reset_during_traffic("longer resets", 6, PICK_MIXED, 0);
    check_knots("knots after the resets");
    check_nodes(32, "nodes after the resets");
    traffic("after the resets", 1000, PICK_MIXED, 100);
  endtask

  // Main sequence

  initial begin
    errors = 0;
    test_name = "queues";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    clk = 1'b0;
    power_up();

    case (test_name)
      "queues": test_queues();
      "knots":  test_knots();
      "resets": test_resets();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (8) @(negedge clk);
    $display("%0.3f ns: %s finished, %0d requests, %0d returns checked, %0d conflict cycles", $realtime, test_name,
             requests_sent, returns_checked, conflict_cycles);
    finish_test();
  end

endmodule
