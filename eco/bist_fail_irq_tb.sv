// ------------------------------------------------------------------
// bist_fail_irq_tb.sv    VERSION 0x02 and the BIST_FAIL interrupt
// ------------------------------------------------------------------

`timescale 1ns/1ps

module bist_fail_irq_tb;

  localparam real CLK_PERIOD = 7.1428;
  localparam real SPI_HALF   = 25.0;
  localparam int  BIST_LIMIT = 30000;

  // a STATUS read takes about 340 clk cycles, so 100 reads outlast BIST_LIMIT
  localparam int  POLL_LIMIT = 100;

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CONTROL     = 7'h01;
  localparam logic [6:0] REG_COMMAND     = 7'h02;
  localparam logic [6:0] REG_STATUS      = 7'h03;
  localparam logic [6:0] REG_INT_ENABLE  = 7'h04;
  localparam logic [6:0] REG_BIST_RESULT = 7'h0D;

  localparam logic [31:0] ID_VALUE     = 32'h4241_0230;
  localparam logic [31:0] SOFT_RESET   = 32'h0000_0001;
  localparam logic [31:0] START_BIST   = 32'h0000_0002;
  localparam logic [31:0] BIST_BUSY    = 32'h0000_0004;
  localparam logic [31:0] BIST_DONE    = 32'h0000_0040;
  localparam logic [31:0] BIST_FAIL    = 32'h0000_1000;
  localparam logic [31:0] OTHER_EVENTS = 32'h0000_0330;
  localparam logic [31:0] ALL_ENABLES  = 32'h0000_1370;

  // noncoherent memory 0, A_DOUT[12] stuck at 1, as in the BIST fault run
  localparam logic [31:0] FAULT_RESULT = 32'h0000_0100;

  // ------------------------------------------------------------------
  // Pads
  // ------------------------------------------------------------------

  logic       clk;
  logic       rst_n;
  logic       fe_clk;
  logic [1:0] fe_i;
  logic [1:0] fe_q;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        irq;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

`ifdef SCALAR_PORTS
  burnet_acq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_clk        (fe_clk),
    .\fe_i[0]      (fe_i[0]),
    .\fe_i[1]      (fe_i[1]),
    .\fe_q[0]      (fe_q[0]),
    .\fe_q[1]      (fe_q[1]),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .\scan_in[0]   (scan_in[0]),
    .\scan_in[1]   (scan_in[1]),
    .\scan_in[2]   (scan_in[2]),
    .\scan_in[3]   (scan_in[3]),
    .\scan_out[0]  (scan_out[0]),
    .\scan_out[1]  (scan_out[1]),
    .\scan_out[2]  (scan_out[2]),
    .\scan_out[3]  (scan_out[3])
  );
`else
  burnet_acq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fe_clk    (fe_clk),
    .fe_i      (fe_i),
    .fe_q      (fe_q),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ------------------------------------------------------------------
  // Fault
  // ------------------------------------------------------------------

  // A netlist keeps the macro's RTL path as one escaped name.
  task automatic inject_fault();
`ifdef NETLIST
    force dut.\u_core.g_bank[0].u_noncoherent_acc.u_ram.u_macro .A_DOUT[12] = 1'b1;
`else
    force dut.u_core.g_bank[0].u_noncoherent_acc.u_ram.u_macro.A_DOUT[12] = 1'b1;
`endif
  endtask

  task automatic remove_fault();
`ifdef NETLIST
    release dut.\u_core.g_bank[0].u_noncoherent_acc.u_ram.u_macro .A_DOUT[12];
`else
    release dut.u_core.g_bank[0].u_noncoherent_acc.u_ram.u_macro.A_DOUT[12];
`endif
  endtask

  // ------------------------------------------------------------------
  // Clock, irq monitor and results
  // ------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = !clk;
  end

  int irq_rises;

  initial irq_rises = 0;

  always @(posedge irq) irq_rises++;

  int failures;
  int passes;

  task automatic check(input bit good, input string item, input string detail);
    if (good) begin
      $display("PASS  %-34s %s", item, detail);
      passes++;
    end else begin
      $display("FAIL  %-34s %s", item, detail);
      failures++;
    end
  endtask

  task automatic check_word(input string item, input logic [31:0] got, input logic [31:0] expected);
    check(got === expected, item, $sformatf("0x%08h, expected 0x%08h", got, expected));
  endtask

  // irq is registered on clk behind the write's own crossing, so it is
  // sampled well after the frame.
  task automatic check_irq(input string item, input logic expected);
    #(50.0);
    check(irq === expected, item, $sformatf("irq %b, expected %b", irq, expected));
  endtask

  // ------------------------------------------------------------------
  // SPI host, mode 0 at 20 MHz
  // ------------------------------------------------------------------

  task automatic spi_frame(input logic [7:0] command, input logic [31:0] data_out,
                           output logic [31:0] data_in);
    logic [47:0] bits_out;
    int          total;

    // a read has eight turnaround clocks before its data
    total    = command[7] ? 48 : 40;
    bits_out = command[7] ? {command, 40'd0} : {command, data_out, 8'd0};
    data_in  = 32'd0;

    spi_cs_n = 1'b0;
    for (int index = 0; index < total; index++) begin
      spi_mosi = bits_out[47 - index];
      #(SPI_HALF);
      if (index >= total - 32)
        data_in = {data_in[30:0], spi_miso};
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    spi_cs_n = 1'b1;
    #(2.0 * SPI_HALF);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    spi_frame({1'b1, address}, 32'd0, value);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    spi_frame({1'b0, address}, value, ignored);
  endtask

  task automatic expect_reg(input string item, input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] value;
    spi_read(address, value);
    check_word(item, value, expected);
  endtask

  // ------------------------------------------------------------------
  // BIST runs
  // ------------------------------------------------------------------

  // Polls STATUS until BIST_DONE, so that irq is free to stay low.
  task automatic bist_until_done(input string item, output logic [31:0] status);
    int polls;

    spi_write(REG_COMMAND, START_BIST);
    polls = 0;
    do begin
      spi_read(REG_STATUS, status);
      polls++;
    end while (!status[6] && polls < POLL_LIMIT);
    check(status[6] === 1'b1, item, $sformatf("STATUS 0x%08h after %0d polls", status, polls));
  endtask

  task automatic wait_irq(input string item);
    int cycles;

    cycles = 0;
    while (irq !== 1'b1 && cycles < BIST_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    check(irq === 1'b1, item, $sformatf("irq %b after %0d clk cycles", irq, cycles));
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin : main
    logic [31:0] status;
    int          rises;

    failures  = 0;
    passes    = 0;
    rst_n     = 1'b0;
    fe_clk    = 1'b0;
    fe_i      = 2'b00;
    fe_q      = 2'b00;
    spi_sck   = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 4'b0000;

    repeat (8) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    #(100.0);

    // identity and enable bit
    expect_reg("id", REG_ID, ID_VALUE);
    spi_write(REG_INT_ENABLE, BIST_FAIL);
    expect_reg("int_enable_12_alone", REG_INT_ENABLE, BIST_FAIL);
    spi_write(REG_INT_ENABLE, 32'hFFFF_FFFF);
    expect_reg("int_enable_all_ones", REG_INT_ENABLE, ALL_ENABLES);
    spi_write(REG_INT_ENABLE, 32'h0);
    expect_reg("int_enable_cleared", REG_INT_ENABLE, 32'h0);
    check_irq("irq_idle", 1'b0);

    // passing BIST with the enable set
    spi_write(REG_INT_ENABLE, BIST_FAIL);
    rises = irq_rises;
    bist_until_done("pass_done", status);
    check_word("pass_status", status, BIST_DONE);
    check(irq_rises == rises && irq === 1'b0, "pass_no_irq",
          $sformatf("%0d irq rises, irq %b", irq_rises - rises, irq));
    spi_write(REG_STATUS, BIST_DONE);

    // failing BIST with every other source enabled
    inject_fault();
    spi_write(REG_INT_ENABLE, OTHER_EVENTS);
    rises = irq_rises;
    bist_until_done("fail_disabled_done", status);
    check_word("fail_disabled_status", status, BIST_DONE | BIST_FAIL);
    expect_reg("fail_disabled_result", REG_BIST_RESULT, FAULT_RESULT);
    check(irq_rises == rises && irq === 1'b0, "fail_disabled_no_irq",
          $sformatf("%0d irq rises, irq %b", irq_rises - rises, irq));
    spi_write(REG_STATUS, BIST_DONE);
    expect_reg("fail_flag_kept", REG_STATUS, BIST_FAIL);
    check_irq("fail_disabled_irq_low", 1'b0);

    // enable on a standing fail, then write 1 to clear and disable
    spi_write(REG_INT_ENABLE, BIST_FAIL);
    check_irq("enable_on_fail_raises", 1'b1);
    spi_write(REG_STATUS, BIST_DONE | BIST_FAIL);
    check_irq("clear_write_keeps_irq", 1'b1);
    expect_reg("clear_write_keeps_fail", REG_STATUS, BIST_FAIL);
    spi_write(REG_INT_ENABLE, 32'h0);
    check_irq("disable_lowers_irq", 1'b0);

    // a start clears BIST_RESULT, and the failing end raises irq again
    spi_write(REG_INT_ENABLE, BIST_FAIL);
    check_irq("reenable_raises", 1'b1);
    spi_write(REG_COMMAND, START_BIST);
    check_irq("start_lowers_irq", 1'b0);
    expect_reg("start_status", REG_STATUS, BIST_BUSY);
    wait_irq("fail_enabled_irq");
    spi_read(REG_STATUS, status);
    check_word("fail_enabled_status", status, BIST_DONE | BIST_FAIL);
    expect_reg("fail_enabled_result", REG_BIST_RESULT, FAULT_RESULT);
    spi_write(REG_STATUS, BIST_DONE);
    check_irq("fail_enabled_irq_stays", 1'b1);

    // soft reset clears BIST_RESULT and leaves the enable
    spi_write(REG_CONTROL, SOFT_RESET);
    check_irq("soft_reset_lowers_irq", 1'b0);
    spi_write(REG_CONTROL, 32'h0);
    expect_reg("soft_reset_status", REG_STATUS, 32'h0);
    expect_reg("soft_reset_int_enable", REG_INT_ENABLE, BIST_FAIL);

    // passing BIST after the fault is removed
    remove_fault();
    rises = irq_rises;
    bist_until_done("repaired_done", status);
    check_word("repaired_status", status, BIST_DONE);
    expect_reg("repaired_result", REG_BIST_RESULT, 32'h0);
    check(irq_rises == rises && irq === 1'b0, "repaired_no_irq",
          $sformatf("%0d irq rises, irq %b", irq_rises - rises, irq));

    if (failures == 0 && passes > 0) begin
      $display("ECO TEST PASS (%0d checks)", passes);
    end else begin
      $display("ECO TEST FAIL (%0d failed, %0d passed)", failures, passes);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2.0e6);
    $display("FAIL  watchdog                           simulation did not finish");
    $display("ECO TEST FAIL (watchdog)");
    $finish;
  end

endmodule
