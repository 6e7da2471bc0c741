// ------------------------------------------------------------------
// burnet_acq.sv    Chip top with pad ring and core
// ------------------------------------------------------------------

module burnet_acq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fe_clk,
  input  logic [1:0] fe_i,
  input  logic [1:0] fe_q,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output wire  [3:0] scan_out
);

  logic       clk_core;
  logic       rst_n_core;
  logic       fe_clk_core;
  logic [1:0] fe_i_core;
  logic [1:0] fe_q_core;
  logic       spi_sck_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       spi_miso_en_core;
  logic       irq_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [3:0] scan_in_core;
  logic [3:0] scan_out_core;

  // ------------------------------------------------------------------
  // West side, front end
  // ------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_fe_clk (
    .pad (fe_clk),
    .p2c (fe_clk_core)
  );

  sg13g2_IOPadIn u_pad_fe_i_0 (
    .pad (fe_i[0]),
    .p2c (fe_i_core[0])
  );

  sg13g2_IOPadIn u_pad_fe_i_1 (
    .pad (fe_i[1]),
    .p2c (fe_i_core[1])
  );

  sg13g2_IOPadIn u_pad_fe_q_0 (
    .pad (fe_q[0]),
    .p2c (fe_q_core[0])
  );

  sg13g2_IOPadIn u_pad_fe_q_1 (
    .pad (fe_q[1]),
    .p2c (fe_q_core[1])
  );

  // ------------------------------------------------------------------
  // North side, SPI and interrupt
  // ------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (spi_miso_core),
    .c2p_en (spi_miso_en_core)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_core)
  );

  // ------------------------------------------------------------------
  // East side, clock and reset
  // ------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  // ------------------------------------------------------------------
  // South side, test
  // ------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  // scan inputs stay unread until scan insertion
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (scan_in_core[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (scan_in_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_out_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_out_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (scan_out_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (scan_out_core[3])
  );

  // ------------------------------------------------------------------
  // Supply pads
  // ------------------------------------------------------------------

  // supply pins are joined by the flow, not in RTL
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north1 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south2 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west1 ();

  // ------------------------------------------------------------------
  // Core
  // ------------------------------------------------------------------

  acq_core u_core (
    .clk         (clk_core),
    .rst_n       (rst_n_core),
    .fe_clk      (fe_clk_core),
    .fe_i        (fe_i_core),
    .fe_q        (fe_q_core),
    .spi_sck     (spi_sck_core),
    .spi_cs_n    (spi_cs_n_core),
    .spi_mosi    (spi_mosi_core),
    .spi_miso    (spi_miso_core),
    .spi_miso_en (spi_miso_en_core),
    .irq         (irq_core),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .scan_in     (scan_in_core),
    .scan_out    (scan_out_core)
  );

endmodule
