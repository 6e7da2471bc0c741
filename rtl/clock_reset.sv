// ------------------------------------------------------------------
// clock_reset.sv    Test clock selection and domain resets
// ------------------------------------------------------------------

module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic fe_clk,
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic test_mode,
  input  logic soft_reset,
  input  logic capture_enable,
  output logic fe_clk_int,
  output logic spi_clk_int,
  output logic chip_rst_n,
  output logic core_rst_n,
  output logic fe_rst_n,
  output logic spi_chip_rst_n,
  output logic spi_frame_rst_n
);

  logic core_source_n;
  logic fe_source_n;
  logic chip_sync_n;
  logic core_sync_n;
  logic fe_sync_n;
  logic frame_idle_n;
  logic frame_armed;
  logic frame_armed_n;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // every chain shifts on the core clock pad in test mode
  clock_mux u_fe_clock_mux (
    .clk_func    (fe_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (fe_clk_int)
  );

  clock_mux u_spi_clock_mux (
    .clk_func    (spi_sck),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (spi_clk_int)
  );

  // ------------------------------------------------------------------
  // Reset sources
  // ------------------------------------------------------------------

  // Soft reset, capture disable and spi_cs_n come from scan flops or a
  // free pin, so test mode masks them to keep the chains shifting.
  assign core_source_n = rst_n && (test_mode || !soft_reset);
  assign fe_source_n   = rst_n && (test_mode || capture_enable);

  // ------------------------------------------------------------------
  // Synchronized releases
  // ------------------------------------------------------------------

  reset_sync u_chip_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (chip_sync_n)
  );

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (core_source_n),
    .rst_sync_n (core_sync_n)
  );

  reset_sync u_fe_reset_sync (
    .clk        (fe_clk_int),
    .rst_n      (fe_source_n),
    .rst_sync_n (fe_sync_n)
  );

  // synchronizer flops are bypassed so the pad controls every reset in test
  assign chip_rst_n = test_mode ? rst_n : chip_sync_n;
  assign core_rst_n = test_mode ? rst_n : core_sync_n;
  assign fe_rst_n   = test_mode ? rst_n : fe_sync_n;

  // ------------------------------------------------------------------
  // SPI resets
  // ------------------------------------------------------------------

  // A chip reset can end inside a frame. The frame reset then holds until
  // spi_cs_n has been high once, so the rest of that frame is ignored.
  // The kit's flop with set and reset keeps this without a spi_sck edge.
  assign frame_idle_n = !(spi_cs_n && rst_n && !test_mode);

  sg13g2_sdfbbp_1 u_frame_armed (
    .CLK     (spi_clk_int),
    .D       (frame_armed),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .RESET_B (rst_n),
    .SET_B   (frame_idle_n),
    .Q       (frame_armed),
    .Q_N     (frame_armed_n)
  );

  // Both release without a spi_clk edge, because spi_sck idles low and
  // its first rising edge already carries the read bit.
  assign spi_chip_rst_n  = rst_n;
  assign spi_frame_rst_n = rst_n && (test_mode || (!spi_cs_n && frame_armed));

endmodule
