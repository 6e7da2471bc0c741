// ------------------------------------------------------------------
// carrier_nco.sv    Carrier phase accumulator and wipe-off
// ------------------------------------------------------------------

module carrier_nco (
  input  logic        clk,
  input  logic        load,
  input  logic        jump,
  input  logic        advance,
  input  logic        mark,
  input  logic [31:0] doppler_phase,
  input  logic [31:0] doppler_step,
  input  logic [3:0]  sample,
  output logic [3:0]  wiped_i,
  output logic [3:0]  wiped_q
);

  logic [31:0]       phase;
  logic [31:0]       marked_phase;
  logic [2:0]        octant;
  logic signed [2:0] level_i;
  logic signed [2:0] level_q;
  logic signed [2:0] cosine;
  logic signed [2:0] sine;
  logic signed [4:0] rotated_i;
  logic signed [4:0] rotated_q;

  // ------------------------------------------------------------------
  // Phase accumulator
  // ------------------------------------------------------------------

  // The phase at the next segment start is taken from the running phase
  // as it passes that sample (mark), so no multiply by the segment
  // length is needed.
  always_ff @(posedge clk) begin
    if (load) begin
      phase <= doppler_phase;
    end else if (jump) begin
      phase <= marked_phase;
    end else if (advance) begin
      phase <= phase + doppler_step;
    end
  end

  always_ff @(posedge clk) begin
    if (mark) begin
      marked_phase <= phase;
    end
  end

  // ------------------------------------------------------------------
  // Wipe-off
  // ------------------------------------------------------------------

  assign level_i = sample[3] ? (sample[2] ? -3'sd3 : -3'sd1) : (sample[2] ? 3'sd3 : 3'sd1);
  assign level_q = sample[1] ? (sample[0] ? -3'sd3 : -3'sd1) : (sample[0] ? 3'sd3 : 3'sd1);

  assign octant = phase[31:29];

  // cos and sin of the octant, scaled to 1 and 2
  always_comb begin
    case (octant)
      3'd0:    cosine =  3'sd2;
      3'd1:    cosine =  3'sd1;
      3'd2:    cosine = -3'sd1;
      3'd3:    cosine = -3'sd2;
      3'd4:    cosine = -3'sd2;
      3'd5:    cosine = -3'sd1;
      3'd6:    cosine =  3'sd1;
      default: cosine =  3'sd2;
    endcase
  end

  always_comb begin
    case (octant)
      3'd0:    sine =  3'sd1;
      3'd1:    sine =  3'sd2;
      3'd2:    sine =  3'sd2;
      3'd3:    sine =  3'sd1;
      3'd4:    sine = -3'sd1;
      3'd5:    sine = -3'sd2;
      3'd6:    sine = -3'sd2;
      default: sine = -3'sd1;
    endcase
  end

  assign rotated_i = 5'(level_i) * 5'(cosine) + 5'(level_q) * 5'(sine);
  assign rotated_q = 5'(level_q) * 5'(cosine) - 5'(level_i) * 5'(sine);

  // Wiped values are odd, so only (v - 1) / 2 is kept.
  always_ff @(posedge clk) begin
    wiped_i <= 4'(rotated_i >>> 1);
    wiped_q <= 4'(rotated_q >>> 1);
  end

endmodule
