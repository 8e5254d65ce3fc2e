// Scan shift bench

`timescale 1ns/10ps

module shift_bench;

  // Design instance, scan width and cycle count, written for each run
  `include "shift_dut.vh"

  reg [SCAN_WIDTH-1:0] stimulus [0:CYCLES-1];
  reg [8*1024-1:0] stimulus_path;
  reg [8*1024-1:0] observed_path;
  integer observed;
  integer cycle;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("observed=%s", observed_path))
      $fatal(1, "shift_bench: +stimulus=FILE and +observed=FILE are required");
    $readmemb(stimulus_path, stimulus);
    observed = $fopen(observed_path, "w");
    if (observed == 0)
      $fatal(1, "shift_bench: cannot write %0s", observed_path);
    clock = 1'b0;

    // Set the scan inputs in the low phase and sample the outputs just before the rising edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #4 $fdisplay(observed, "%b", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
      if (cycle % 250 == 0)
        $display("shift_bench: cycle %0d of %0d", cycle, CYCLES);
    end
    $fclose(observed);
    $display("shift_bench: %0d cycles done", CYCLES);
    $finish;
  end

endmodule
