// ------------------------------------------------------------------
// sample_store.sv    Four sample memories, capture write and replay read
// ------------------------------------------------------------------

module sample_store (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                wr_en,
  input  logic [9:0]          wr_addr,
  input  logic [63:0]         wr_data,
  input  logic                rd_en,
  input  logic [9:0]          rd_addr,
  output logic [63:0]         rd_data,
  input  acq_pkg::mbist_bus_t bist,
  output logic [3:0]          bist_fail
);

  logic [3:0]  memory_write;
  logic [3:0]  memory_read;
  logic [7:0]  memory_addr  [4];
  logic [63:0] memory_rdata [4];
  logic        read_pending;
  logic [1:0]  read_select;
  logic [1:0]  output_select;

  // ------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------

  for (genvar m = 0; m < 4; m++) begin : g_sample
    assign memory_write[m] = wr_en && (wr_addr[9:8] == 2'(m));
    assign memory_read[m]  = rd_en && (rd_addr[9:8] == 2'(m)) && !memory_write[m];
    assign memory_addr[m]  = memory_write[m] ? wr_addr[7:0] : rd_addr[7:0];

    sram_1p_256x64 u_ram (
      .clk       (clk),
      .rst_n     (rst_n),
      .read      (memory_read[m]),
      .write     (memory_write[m]),
      .addr      (memory_addr[m]),
      .wdata     (wr_data),
      .rdata     (memory_rdata[m]),
      .bist      (bist),
      .bist_fail (bist_fail[m])
    );
  end

  // ------------------------------------------------------------------
  // Read select pipeline
  // ------------------------------------------------------------------

  // select follows the macro read (edge E) and the wrapper register (E+1)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      read_select   <= 2'd0;
      output_select <= 2'd0;
    end else begin
      read_pending <= rd_en;
      if (rd_en) begin
        read_select <= rd_addr[9:8];
      end
      if (read_pending) begin
        output_select <= read_select;
      end
    end
  end

  assign rd_data = memory_rdata[output_select];

endmodule
