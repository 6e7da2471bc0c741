// ------------------------------------------------------------------
// gold_code.sv    C/A code generator filling one bank's code buffer
// ------------------------------------------------------------------

module gold_code
  import acq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] prn,
  input  logic       advance,
  output logic       chip,
  output logic       shift,
  output logic       ready
);

  localparam int REMAINDER     = 2048 - (SEGMENTS - 1) * TAPS;
  localparam int SEGMENT_WIDTH = $clog2(SEGMENTS);
  localparam int TAP_WIDTH     = $clog2(TAPS);

  logic [4:0]               prn_held;
  logic                     restart;
  logic                     filling;
  logic [SEGMENT_WIDTH-1:0] segment;
  logic [TAP_WIDTH-1:0]     tap;
  logic [10:1]              g1;
  logic [10:1]              g2;
  logic [10:1]              g2_select;
  logic [10:0]              residue;
  logic [11:0]              residue_next;
  logic                     past_code;

  // ------------------------------------------------------------------
  // G2 output taps
  // ------------------------------------------------------------------

  function automatic logic [10:1] stages(input int first, input int second);
    return (10'd1 << (first - 1)) | (10'd1 << (second - 1));
  endfunction

  // PRN 1 to 32, IS-GPS-200 Table 3-Ia
  always_comb begin
    case (prn_held)
      5'd0:    g2_select = stages(2, 6);
      5'd1:    g2_select = stages(3, 7);
      5'd2:    g2_select = stages(4, 8);
      5'd3:    g2_select = stages(5, 9);
      5'd4:    g2_select = stages(1, 9);
      5'd5:    g2_select = stages(2, 10);
      5'd6:    g2_select = stages(1, 8);
      5'd7:    g2_select = stages(2, 9);
      5'd8:    g2_select = stages(3, 10);
      5'd9:    g2_select = stages(2, 3);
      5'd10:   g2_select = stages(3, 4);
      5'd11:   g2_select = stages(5, 6);
      5'd12:   g2_select = stages(6, 7);
      5'd13:   g2_select = stages(7, 8);
      5'd14:   g2_select = stages(8, 9);
      5'd15:   g2_select = stages(9, 10);
      5'd16:   g2_select = stages(1, 4);
      5'd17:   g2_select = stages(2, 5);
      5'd18:   g2_select = stages(3, 6);
      5'd19:   g2_select = stages(4, 7);
      5'd20:   g2_select = stages(5, 8);
      5'd21:   g2_select = stages(6, 9);
      5'd22:   g2_select = stages(1, 3);
      5'd23:   g2_select = stages(4, 6);
      5'd24:   g2_select = stages(5, 7);
      5'd25:   g2_select = stages(6, 8);
      5'd26:   g2_select = stages(7, 9);
      5'd27:   g2_select = stages(8, 10);
      5'd28:   g2_select = stages(1, 6);
      5'd29:   g2_select = stages(2, 7);
      5'd30:   g2_select = stages(3, 8);
      default: g2_select = stages(4, 9);
    endcase
  end

  // ------------------------------------------------------------------
  // Fill sequence
  // ------------------------------------------------------------------

  // A new PRN restarts the code at sample 0. Each fill writes one
  // segment of TAPS samples, and the code restarts after the last
  // segment, so the idle half holds segment 0 again when a search ends.
  assign restart      = prn != prn_held;
  assign residue_next = {1'b0, residue} + 12'd1023;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prn_held <= 5'd0;
      filling  <= 1'b1;
      segment  <= '0;
      tap      <= '0;
      g1       <= '1;
      g2       <= '1;
      residue  <= '0;
    end else if (restart) begin
      prn_held <= prn;
      filling  <= 1'b1;
      segment  <= '0;
      tap      <= '0;
      g1       <= '1;
      g2       <= '1;
      residue  <= '0;
    end else if (filling) begin
      residue <= residue_next[10:0];

      // one chip every 2048/1023 samples
      if (residue_next[11]) begin
        g1 <= {g1[9:1], g1[3] ^ g1[10]};
        g2 <= {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
      end

      if (tap == TAP_WIDTH'(TAPS - 1)) begin
        filling <= 1'b0;
        tap     <= '0;
        if (segment == SEGMENT_WIDTH'(SEGMENTS - 1)) begin
          segment <= '0;
          g1      <= '1;
          g2      <= '1;
          residue <= '0;
        end else begin
          segment <= segment + 1'b1;
        end
      end else begin
        tap <= tap + 1'b1;
      end
    end else if (advance) begin
      filling <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Chip output
  // ------------------------------------------------------------------

  // Code samples past 2047 in the last segment weigh zero. The delay
  // line zeroes their data, and a 0 here leaves that zero unchanged.
  if (REMAINDER < TAPS) begin : g_tail
    assign past_code = (segment == SEGMENT_WIDTH'(SEGMENTS - 1)) && (tap >= TAP_WIDTH'(REMAINDER));
  end else begin : g_whole
    assign past_code = 1'b0;
  end

  assign chip      = ~past_code & (g1[10] ^ (^(g2 & g2_select)));
  assign shift     = filling;
  assign ready     = ~filling & ~restart;

endmodule
