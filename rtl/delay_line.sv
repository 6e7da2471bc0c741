// ------------------------------------------------------------------
// delay_line.sv    Wiped sample delay line shared by the banks
// ------------------------------------------------------------------

module delay_line
  import acq_pkg::*;
(
  input  logic              clk,
  input  logic [3:0]        head_i,
  input  logic [3:0]        head_q,
  // unused when TAPS divides the code period
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              tail_next,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*TAPS-1:0] taps_i,
  output logic [4*TAPS-1:0] taps_q
);

  localparam int REMAINDER = 2048 - (SEGMENTS - 1) * TAPS;

  // Packed, so that synthesis keeps one register per stage under the
  // stage's own name instead of folding the first stages into a memory.
  logic [TAPS-2:0][3:0] stage_i;
  logic [TAPS-2:0][3:0] stage_q;
  logic [3:0] line_i  [TAPS];
  logic [3:0] line_q  [TAPS];

  // ------------------------------------------------------------------
  // Shift register
  // ------------------------------------------------------------------

  // The carrier NCO output register is the head of the line, so only
  // TAPS - 1 stages are held here. The line shifts every cycle. Outside
  // a segment it fills with the last value held by the NCO and stops
  // toggling.
  always_ff @(posedge clk) begin
    stage_i[0] <= head_i;
    stage_q[0] <= head_q;
    for (int s = 1; s < TAPS - 1; s++) begin
      stage_i[s] <= stage_i[s-1];
      stage_q[s] <= stage_q[s-1];
    end
  end

  // position p of the line is p samples behind the head
  assign line_i[0] = head_i;
  assign line_q[0] = head_q;

  for (genvar p = 1; p < TAPS; p++) begin : g_line
    assign line_i[p] = stage_i[p-1];
    assign line_q[p] = stage_q[p-1];
  end

  // ------------------------------------------------------------------
  // Tap order
  // ------------------------------------------------------------------

  // Tap t sees the sample t places after the oldest one. Taps past the
  // code period in the last segment read zero. Their flag is passed along
  // a chain of registers, one per group of eight masked taps, so no
  // single net drives them all. Group g sees the flag g cycles late,
  // which stays inside the TAPS - 1 fill cycles of a segment, whose
  // outputs are not used.
  if (REMAINDER < TAPS) begin : g_mask
    localparam int GROUPS = (TAPS - REMAINDER + 7) / 8;

    logic [GROUPS-1:0] tail;

    always_ff @(posedge clk) begin
      tail <= GROUPS'({tail, tail_next});
    end

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      if (t < REMAINDER) begin : g_live
        assign taps_i[4*t +: 4] = line_i[TAPS-1-t];
        assign taps_q[4*t +: 4] = line_q[TAPS-1-t];
      end else begin : g_tail
        assign taps_i[4*t +: 4] = tail[(t - REMAINDER) / 8] ? 4'd0 : line_i[TAPS-1-t];
        assign taps_q[4*t +: 4] = tail[(t - REMAINDER) / 8] ? 4'd0 : line_q[TAPS-1-t];
      end
    end
  end else begin : g_whole
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      assign taps_i[4*t +: 4] = line_i[TAPS-1-t];
      assign taps_q[4*t +: 4] = line_q[TAPS-1-t];
    end
  end

endmodule
