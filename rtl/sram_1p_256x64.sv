// ------------------------------------------------------------------
// sram_1p_256x64.sv    Sample memory macro with registered output
// ------------------------------------------------------------------

module sram_1p_256x64 (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                read,
  input  logic                write,
  input  logic [7:0]          addr,
  input  logic [63:0]         wdata,
  output logic [63:0]         rdata,
  input  acq_pkg::mbist_bus_t bist,
  output logic                bist_fail
);

  logic        test_enable;
  logic        test_port_b;
  logic        test_write;
  logic        test_read;
  logic [7:0]  test_addr;
  logic [63:0] test_data;
  logic [63:0] macro_dout;
  logic        read_capture;

  // ------------------------------------------------------------------
  // BIST collar
  // ------------------------------------------------------------------

  // single port, tested in the port A pass only
  mbist_collar #(
    .WIDTH    (64),
    .TWO_PORT (1'b0)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist        (bist),
    .read_data   (rdata),
    .test_enable (test_enable),
    .test_port_b (test_port_b),
    .test_write  (test_write),
    .test_read   (test_read),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .fail        (bist_fail)
  );

  // ------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read | write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_enable),
    .A_BIST_MEN  ((test_write | test_read) & ~test_port_b),
    .A_BIST_WEN  (test_write),
    .A_BIST_REN  (test_read),
    .A_BIST_ADDR (test_addr),
    .A_BIST_DIN  (test_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
    end else begin
      read_capture <= test_enable ? (test_read & ~test_port_b) : read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      rdata <= macro_dout;
    end
  end

endmodule
