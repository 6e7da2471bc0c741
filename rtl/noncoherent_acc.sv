// ------------------------------------------------------------------
// noncoherent_acc.sv    Power of each phase added into the sum memory
// ------------------------------------------------------------------

module noncoherent_acc
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               square_next,
  input  logic               accumulate,
  input  logic               read,
  input  logic               write,
  input  logic [7:0]         address,
  input  logic signed [15:0] coherent_i,
  input  logic signed [15:0] coherent_q,
  output logic [31:0]        power,
  input  mbist_bus_t         bist,
  output logic               bist_fail
);

  localparam int ROWS = 16;

  // rows left after each level of 3:2 compression
  function automatic int row_count(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int csa_levels();
    int level;
    level = 0;
    while (row_count(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = csa_levels();

  logic        square_first;
  logic        square_second;
  logic        accumulate_held;
  logic [15:0] operand;
  logic        negative;
  logic [14:0] magnitude;
  logic [30:0] rows [ROWS];
  logic [30:0] rows_sum;
  logic [30:0] rows_carry;
  logic [30:0] square_i;
  logic [31:0] stored;
  logic [31:0] addend;
  logic [32:0] total;

  // ------------------------------------------------------------------
  // Sum memory
  // ------------------------------------------------------------------

  sram_1p_256x32 u_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (read),
    .write     (write),
    .addr      (address),
    .wdata     (power),
    .rdata     (stored),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // ------------------------------------------------------------------
  // Operand select
  // ------------------------------------------------------------------

  // I is squared in the first cycle of a phase and Q in the second.
  // Outside the dump both are held at zero, so the squarer stays quiet
  // while the coherent read data changes every cycle. The select and the
  // accumulate flag are registered here to keep the sequencer's long
  // wires out of the squarer and adder paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_first    <= 1'b0;
      square_second   <= 1'b0;
      accumulate_held <= 1'b0;
    end else begin
      square_first    <= square_next;
      square_second   <= square_first;
      accumulate_held <= accumulate;
    end
  end

  assign operand = ({16{square_first}} & coherent_i) | ({16{square_second}} & coherent_q);

  // ------------------------------------------------------------------
  // Partial products
  // ------------------------------------------------------------------

  // The one's complement m of a negative operand gives
  // x^2 = m^2 + 2m + 1, and the last row adds 2m + 1.
  assign negative  = operand[15];
  assign magnitude = operand[14:0] ^ {15{negative}};

  for (genvar j = 0; j < ROWS - 1; j++) begin : g_row
    assign rows[j] = magnitude[j] ? ((31'(magnitude >> (j + 1)) << (2*j + 2)) | (31'd1 << (2*j))) : 31'd0;
  end

  assign rows[ROWS-1] = negative ? 31'({magnitude, 1'b1}) : 31'd0;

  // ------------------------------------------------------------------
  // Carry-save reduction
  // ------------------------------------------------------------------

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = row_count(level);

    logic [30:0] row [COUNT];

    if (level == 0) begin : g_rows
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign row[r] = rows[r];
      end
    end else begin : g_compress
      localparam int PREVIOUS = row_count(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [30:0] a;
        logic [30:0] b;
        logic [30:0] c;

        assign a            = g_level[level-1].row[3*g];
        assign b            = g_level[level-1].row[3*g+1];
        assign c            = g_level[level-1].row[3*g+2];
        assign row[2*g]     = a ^ b ^ c;
        assign row[2*g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign row[2*GROUPS + r] = g_level[level-1].row[3*GROUPS + r];
      end
    end
  end

  // ------------------------------------------------------------------
  // Square pipeline
  // ------------------------------------------------------------------

  // The I square is completed while the Q rows are formed, and the Q
  // rows go straight into the final sum. Every register here loads each
  // cycle and is read in the one cycle where it holds the right value.
  always_ff @(posedge clk) begin
    rows_sum   <= g_level[LEVELS].row[0];
    rows_carry <= g_level[LEVELS].row[1];
    square_i   <= rows_sum + rows_carry;
  end

  // ------------------------------------------------------------------
  // Accumulate and saturate
  // ------------------------------------------------------------------

  // The first dump of a search does not read, so nothing from an
  // earlier search or from power-up enters the sum.
  assign addend = accumulate_held ? stored : 32'd0;
  assign total  = 33'(rows_sum) + 33'(rows_carry) + 33'(square_i) + 33'(addend);

  always_ff @(posedge clk) begin
    power <= total[32] ? 32'hffff_ffff : total[31:0];
  end

endmodule
