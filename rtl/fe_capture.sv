// ------------------------------------------------------------------
// fe_capture.sv    Front-end sample packing into 64-bit words
// ------------------------------------------------------------------

module fe_capture (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  output logic [63:0] word,
  output logic        word_flag
);

  logic [59:0] packed_samples;
  logic [3:0]  sample_count;

  // ------------------------------------------------------------------
  // Packing
  // ------------------------------------------------------------------

  // Samples enter at the top and move down, so sample 0 of a word ends
  // in bits 3:0 when the sixteenth arrives.
  always_ff @(posedge fe_clk) begin
    packed_samples <= {fe_i, fe_q, packed_samples[59:4]};
  end

  // ------------------------------------------------------------------
  // Word hand-over
  // ------------------------------------------------------------------

  // the held word stays put for 16 fe_clk periods after the flag toggles
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      sample_count <= 4'd0;
      word_flag    <= 1'b0;
    end else begin
      sample_count <= sample_count + 4'd1;
      if (sample_count == 4'd15) begin
        word_flag <= !word_flag;
      end
    end
  end

  always_ff @(posedge fe_clk) begin
    if (sample_count == 4'd15) begin
      word <= {fe_i, fe_q, packed_samples};
    end
  end

endmodule
