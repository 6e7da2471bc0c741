// ------------------------------------------------------------------
// sram_2p_256x32.sv    Coherent sum macro, read A and write B
// ------------------------------------------------------------------

module sram_2p_256x32 (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                a_read,
  input  logic [7:0]          a_addr,
  output logic [31:0]         a_rdata,
  input  logic                b_write,
  input  logic [7:0]          b_addr,
  input  logic [31:0]         b_wdata,
  input  acq_pkg::mbist_bus_t bist,
  output logic                bist_fail
);

  logic        test_enable;
  logic        test_port_b;
  logic        test_write;
  logic        test_read;
  logic [7:0]  test_addr;
  logic [31:0] test_data;
  logic        test_access;
  logic [31:0] macro_dout_a;
  logic [31:0] macro_dout_b;
  logic        read_capture;
  logic        read_from_b;

  // ------------------------------------------------------------------
  // BIST collar
  // ------------------------------------------------------------------

  mbist_collar #(
    .WIDTH (32)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist        (bist),
    .read_data   (a_rdata),
    .test_enable (test_enable),
    .test_port_b (test_port_b),
    .test_write  (test_write),
    .test_read   (test_read),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (bist_fail)
  );

  assign test_access = test_write | test_read;

  // ------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------

  // Both BIST enables follow the collar, so neither functional port can
  // reach the array during a test of the other port.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_read),
    .A_WEN       (1'b0),
    .A_REN       (a_read),
    .A_ADDR      (a_addr),
    .A_DIN       ({32{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_enable),
    .A_BIST_MEN  (test_access & ~test_port_b),
    .A_BIST_WEN  (test_write),
    .A_BIST_REN  (test_read),
    .A_BIST_ADDR (test_addr),
    .A_BIST_DIN  (test_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_write),
    .B_WEN       (b_write),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (test_enable),
    .B_BIST_MEN  (test_access & test_port_b),
    .B_BIST_WEN  (test_write),
    .B_BIST_REN  (test_read),
    .B_BIST_ADDR (test_addr),
    .B_BIST_DIN  (test_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  // Port B output is only read by the BIST pass through port B. Its
  // select is taken with the read, so a pass change cannot steer it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
      read_from_b  <= 1'b0;
    end else begin
      read_capture <= test_enable ? test_read : a_read;
      read_from_b  <= test_enable & test_port_b;
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      a_rdata <= read_from_b ? macro_dout_b : macro_dout_a;
    end
  end

endmodule
