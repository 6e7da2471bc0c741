// ------------------------------------------------------------------
// adder_tree.sv    Pipelined binary tree of signed adders
// ------------------------------------------------------------------

module adder_tree #(
  parameter  int INPUTS           = 64,
  parameter  int WIDTH            = 4,
  parameter  int LEVELS_PER_STAGE = 3,
  parameter  int BIAS             = 0,
  localparam int LEVELS           = $clog2(INPUTS),
  localparam int SUM_WIDTH        = WIDTH + LEVELS
) (
  input  logic                        clk,
  input  logic [INPUTS*WIDTH-1:0]     leaves,
  input  logic signed [SUM_WIDTH-1:0] offset,
  output logic signed [SUM_WIDTH-1:0] sum
);

  // ------------------------------------------------------------------
  // Levels
  // ------------------------------------------------------------------

  // Level 0 holds the leaves. Every later level adds pairs and widens by
  // one bit, an odd node passes through. A constant BIAS enters as carries
  // of the first BIAS pairs, and the root adds the offset, which the
  // caller presents in the cycle of the last stage.
  // Registers close a stage every LEVELS_PER_STAGE levels counted from
  // the leaves, where the node count has already fallen, and at the
  // root.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES      = (INPUTS + (1 << level) - 1) >> level;
    localparam int NODE_WIDTH = WIDTH + level;
    localparam bit REGISTERED = (level > 0) && ((level % LEVELS_PER_STAGE == 0) || (level == LEVELS));

    logic signed [NODE_WIDTH-1:0] node [NODES];

    if (level == 0) begin : g_leaves
      for (genvar n = 0; n < NODES; n++) begin : g_node
        assign node[n] = leaves[n*WIDTH +: WIDTH];
      end
    end else begin : g_adders
      localparam int PREVIOUS = (INPUTS + (1 << (level - 1)) - 1) >> (level - 1);

      for (genvar n = 0; n < NODES; n++) begin : g_node
        logic signed [NODE_WIDTH-1:0] left;
        logic signed [NODE_WIDTH-1:0] total;

        assign left = NODE_WIDTH'(g_level[level-1].node[2*n]);

        if (2*n + 1 < PREVIOUS) begin : g_pair
          logic signed [NODE_WIDTH-1:0] right;

          assign right = NODE_WIDTH'(g_level[level-1].node[2*n+1]);
          if (level == LEVELS) begin : g_root
            assign total = left + right + offset;
          end else if ((level == 1) && (n < BIAS)) begin : g_carry
            assign total = left + right + NODE_WIDTH'(1);
          end else begin : g_plain
            assign total = left + right;
          end
        end else begin : g_single
          assign total = left;
        end

        if (REGISTERED) begin : g_register
          always_ff @(posedge clk) begin
            node[n] <= total;
          end
        end else begin : g_wire
          assign node[n] = total;
        end
      end
    end
  end

  assign sum = g_level[LEVELS].node[0];

endmodule
