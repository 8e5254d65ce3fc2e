// Bank arbiter

module mcs_surface_arbiter (
  input  wire        clk,
  input  wire        reset,
  input  wire [3:0]  valid,
  input  wire [15:0] need,
  input  wire [47:0] high,
  input  wire [19:0] time_even,
  input  wire [19:0] time_odd,
  input  wire        config_take,
  input  wire        config_write,
  input  wire [2:0]  config_bank,
  input  wire [7:0]  config_address,
  output wire [3:0]  grant,
  output reg  [3:0]  granted,
  output reg         conflict_cycle,
  output wire [7:0]  bank_enable,
  output wire [7:0]  bank_write,
  output wire [63:0] bank_address
);

  // Compare every pair of heads bank by bank
  wire [15:0] clash;

  genvar a;
  genvar b;
  genvar r;
  generate
    for (a = 0; a < 4; a = a + 1) begin : gen_first
      assign clash[5*a] = 1'b0;
      for (b = a + 1; b < 4; b = b + 1) begin : gen_second
        wire [3:0] shared = need[4*a +: 4] & need[4*b +: 4];
        wire even_match = (time_even[5*a +: 5] == time_even[5*b +: 5]);
        wire odd_match = (time_odd[5*a +: 5] == time_odd[5*b +: 5]);
        wire [3:0] same_address;
        for (r = 0; r < 4; r = r + 1) begin : gen_residue
          assign same_address[r] = (high[12*a+3*r +: 3] == high[12*b+3*r +: 3]) & even_match & odd_match;
        end
        assign clash[4*a+b] = |(shared & ~same_address);
        assign clash[4*b+a] = clash[4*a+b];
      end
    end
  endgenerate

  // Rotate the priority pointer every cycle
  reg [3:0] pointer;

  always @(posedge clk) begin
    if (reset)
      pointer <= 4'b0001;
    else
      pointer <= {pointer[2:0], pointer[3]};
  end

  // Choose a grant set for each pointer position
  wire [15:0] choice;

  genvar p;
  genvar k;
  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_pointer
      localparam L0 = p;
      localparam L1 = (p + 1) % 4;
      localparam L2 = (p + 2) % 4;
      localparam L3 = (p + 3) % 4;
      wire [3:0] rotated_grant;

      mcs_surface_priority u_priority (
        .valid    ({valid[L3], valid[L2], valid[L1], valid[L0]}),
        .conflict ({clash[4*L2+L3], clash[4*L1+L3], clash[4*L1+L2], clash[4*L0+L3], clash[4*L0+L2], clash[4*L0+L1]}),
        .grant    (rotated_grant)
      );

      for (k = 0; k < 4; k = k + 1) begin : gen_lane
        assign choice[4*p + (p+k)%4] = rotated_grant[k];
      end
    end
  endgenerate

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : gen_grant
      assign grant[n] = |(pointer & {choice[12+n], choice[8+n], choice[4+n], choice[n]});
    end
  endgenerate

  // Register the grants, which are also the credits
  always @(posedge clk) begin
    if (reset)
      granted <= 4'b0000;
    else
      granted <= grant;
  end

  always @(posedge clk) begin
    if (reset)
      conflict_cycle <= 1'b0;
    else
      conflict_cycle <= |(valid & ~grant);
  end

  // Drive each bank from the granted heads that need it
  generate
    for (b = 0; b < 8; b = b + 1) begin : gen_bank
      localparam RESIDUE = b % 4;
      localparam [2:0] BANK = b;
      wire [3:0]  user;
      wire [31:0] masked;
      reg         enable;
      reg         write;
      reg  [7:0]  address;

      for (k = 0; k < 4; k = k + 1) begin : gen_lane
        wire [4:0] time_index = (b < 4) ? time_even[5*k +: 5] : time_odd[5*k +: 5];
        assign user[k] = grant[k] & need[4*k + RESIDUE];
        assign masked[8*k +: 8] = {8{user[k]}} & {high[12*k+3*RESIDUE +: 3], time_index};
      end

      // Configuration accesses take the banks
      always @(posedge clk) begin
        enable <= config_take ? (config_bank == BANK) : (|user);
        write <= config_take & config_write & (config_bank == BANK);
        address <= config_take ? config_address : (masked[7:0] | masked[15:8] | masked[23:16] | masked[31:24]);
      end

      assign bank_enable[b] = enable;
      assign bank_write[b] = write;
      assign bank_address[8*b +: 8] = address;
    end
  endgenerate

endmodule
