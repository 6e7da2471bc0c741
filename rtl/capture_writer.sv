// ------------------------------------------------------------------
// capture_writer.sv    Front-end words into the sample memories
// ------------------------------------------------------------------

module capture_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture_enable,
  input  logic [9:0]  capture_last_word,
  input  logic [63:0] fe_word,
  input  logic        fe_word_flag,
  output logic        wr_en,
  output logic [9:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        word_written,
  output logic        capture_busy,
  output logic        capture_done
);

  logic       flag_sync;
  logic       flag_seen;
  logic       word_arrived;
  logic       complete;
  logic [9:0] word_count;

  // ------------------------------------------------------------------
  // Word flag crossing
  // ------------------------------------------------------------------

  sync_bit u_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fe_word_flag),
    .q     (flag_sync)
  );

  // The flag is followed even while idle, so a toggle from before the
  // start never writes a word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_seen <= 1'b0;
    end else begin
      flag_seen <= flag_sync;
    end
  end

  assign word_arrived = flag_sync != flag_seen;

  // ------------------------------------------------------------------
  // Word counter
  // ------------------------------------------------------------------

  // every capture starts again at word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count   <= 10'd0;
      complete     <= 1'b0;
      wr_en        <= 1'b0;
      wr_addr      <= 10'd0;
      word_written <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      wr_en        <= 1'b0;
      word_written <= 1'b0;
      capture_done <= 1'b0;
      if (!capture_enable) begin
        word_count <= 10'd0;
        complete   <= 1'b0;
      end else if (!complete && word_arrived) begin
        wr_en        <= 1'b1;
        wr_addr      <= word_count;
        word_written <= 1'b1;
        word_count   <= word_count + 10'd1;
        if (word_count == capture_last_word) begin
          complete     <= 1'b1;
          capture_done <= 1'b1;
        end
      end
    end
  end

  // held word is stable for 16 fe_clk periods after its flag toggles
  always_ff @(posedge clk) begin
    if (word_arrived) begin
      wr_data <= fe_word;
    end
  end

  // The capture ends at the edge at which reg_file counts the last word
  // and sets CAPTURE_DONE: busy holds through the cycle of the done
  // pulse, so a request in that cycle still sees the capture running.
  assign capture_busy = capture_enable && (!complete || capture_done);

endmodule
