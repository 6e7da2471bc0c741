// ------------------------------------------------------------------
// tap_bank.sv    Code segment buffer, sign multiply and adder trees
// ------------------------------------------------------------------

module tap_bank
  import acq_pkg::*;
#(
  parameter  int LEVELS_PER_STAGE = 3,
  localparam int PARTIAL_WIDTH    = 5 + $clog2(TAPS)
) (
  input  logic                            clk,
  input  logic [4*TAPS-1:0]               taps_i,
  input  logic [4*TAPS-1:0]               taps_q,
  // unused when TAPS divides the code period
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            tail_next,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            code_shift,
  input  logic                            code_chip,
  input  logic                            code_swap,
  output logic signed [PARTIAL_WIDTH-1:0] partial_i,
  output logic signed [PARTIAL_WIDTH-1:0] partial_q
);

  localparam int REMAINDER = 2048 - (SEGMENTS - 1) * TAPS;
  localparam int LEVELS    = $clog2(TAPS);
  localparam int STAGES    = (LEVELS + LEVELS_PER_STAGE - 1) / LEVELS_PER_STAGE;
  localparam int SUM_WIDTH = 4 + LEVELS;

  logic [TAPS-1:0]             code_idle;
  logic [TAPS-1:0]             code_active;
  logic [4*TAPS-1:0]           leaves_i;
  logic [4*TAPS-1:0]           leaves_q;
  logic signed [SUM_WIDTH-1:0] offset;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic                        odd_taps;

  // ------------------------------------------------------------------
  // Code buffer
  // ------------------------------------------------------------------

  // chip of tap 0 arrives first and ends at the bottom
  always_ff @(posedge clk) begin
    if (code_shift) begin
      code_idle <= {code_chip, code_idle[TAPS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (code_swap) begin
      code_active <= code_idle;
    end
  end

  // ------------------------------------------------------------------
  // Sign multiply
  // ------------------------------------------------------------------

  // A wiped value v is odd, so the delay line carries h = (v - 1) / 2.
  // Multiplying by -1 turns h into its complement, and the sum of the
  // segment is 2 * sum(h) plus the count of live taps.
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    assign leaves_i[4*t +: 4] = taps_i[4*t +: 4] ^ {4{code_active[t]}};
    assign leaves_q[4*t +: 4] = taps_q[4*t +: 4] ^ {4{code_active[t]}};
  end

  // ------------------------------------------------------------------
  // Live tap count
  // ------------------------------------------------------------------

  // Half of the count enters the trees, REMAINDER / 2 as carries of the
  // first level and the rest at the root outside the last segment. The
  // odd bit becomes the LSB of the partial sum. The last segment flag is
  // registered here and follows the tree stages.
  if (REMAINDER < TAPS) begin : g_tail
    logic [STAGES:0] tail_pipe;

    always_ff @(posedge clk) begin
      tail_pipe <= {tail_pipe[STAGES-1:0], tail_next};
    end

    assign offset   = tail_pipe[STAGES-1] ? '0 : SUM_WIDTH'(TAPS / 2 - REMAINDER / 2);
    assign odd_taps = tail_pipe[STAGES] ? 1'(REMAINDER % 2) : 1'(TAPS % 2);
  end else begin : g_whole
    assign offset   = '0;
    assign odd_taps = 1'(TAPS % 2);
  end

  // ------------------------------------------------------------------
  // Adder trees
  // ------------------------------------------------------------------

  adder_tree #(
    .INPUTS           (TAPS),
    .WIDTH            (4),
    .LEVELS_PER_STAGE (LEVELS_PER_STAGE),
    .BIAS             (REMAINDER / 2)
  ) u_tree_i (
    .clk    (clk),
    .leaves (leaves_i),
    .offset (offset),
    .sum    (sum_i)
  );

  adder_tree #(
    .INPUTS           (TAPS),
    .WIDTH            (4),
    .LEVELS_PER_STAGE (LEVELS_PER_STAGE),
    .BIAS             (REMAINDER / 2)
  ) u_tree_q (
    .clk    (clk),
    .leaves (leaves_q),
    .offset (offset),
    .sum    (sum_q)
  );

  assign partial_i = {sum_i, odd_taps};
  assign partial_q = {sum_q, odd_taps};

endmodule
