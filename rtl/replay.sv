// ------------------------------------------------------------------
// replay.sv    Sample stream from the snapshot memory
// ------------------------------------------------------------------

module replay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        jump,
  input  logic        advance,
  input  logic        mark,
  input  logic [13:0] window,
  output logic        read,
  output logic [9:0]  read_word,
  input  logic [63:0] word,
  output logic [3:0]  sample
);

  logic [13:0] position;
  logic [13:0] marked_position;
  logic        active;
  logic        fresh;
  logic [3:0]  offset_read;
  logic [3:0]  offset_select;

  // ------------------------------------------------------------------
  // Sample position
  // ------------------------------------------------------------------

  // The start of the next segment is taken as the position passes it
  // (mark). The 14-bit position wraps at the end of the snapshot.
  always_ff @(posedge clk) begin
    if (load) begin
      position <= window;
    end else if (jump) begin
      position <= marked_position;
    end else if (advance) begin
      position <= position + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (mark) begin
      marked_position <= position;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      fresh  <= 1'b0;
    end else begin
      active <= load | jump | advance;
      fresh  <= load | jump;
    end
  end

  // ------------------------------------------------------------------
  // Word read
  // ------------------------------------------------------------------

  // A word is read only at a segment start and at each word boundary.
  // The memory holds its output between reads.
  assign read      = active & (fresh | (position[3:0] == 4'd0));
  assign read_word = position[13:4];

  // ------------------------------------------------------------------
  // Sample select
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    offset_read   <= position[3:0];
    offset_select <= offset_read;
    sample        <= word[4*offset_select +: 4];
  end

endmodule
