// ------------------------------------------------------------------
// bist_faults_tb.sv    Memory BIST and its interrupt with stuck read bits
// ------------------------------------------------------------------

`timescale 1ns/1ps

module bist_faults_tb;

  localparam real CLK_PERIOD  = 7.1428;
  localparam real SPI_HALF    = 25.0;
  localparam int  BIST_LIMIT  = 30000;
  localparam int  FAULT_LIMIT = 16;
  localparam int  IRQ_ITEMS   = 30;

  // a STATUS read takes about 340 clk cycles, so 100 reads outlast BIST_LIMIT
  localparam int  POLL_LIMIT  = 100;

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CONTROL     = 7'h01;
  localparam logic [6:0] REG_COMMAND     = 7'h02;
  localparam logic [6:0] REG_STATUS      = 7'h03;
  localparam logic [6:0] REG_INT_ENABLE  = 7'h04;
  localparam logic [6:0] REG_BIST_RESULT = 7'h0D;

  localparam logic [31:0] SOFT_RESET   = 32'h0000_0001;
  localparam logic [31:0] START_BIST   = 32'h0000_0002;
  localparam logic [31:0] BIST_BUSY    = 32'h0000_0004;
  localparam logic [31:0] BIST_DONE    = 32'h0000_0040;
  localparam logic [31:0] BIST_FAIL    = 32'h0000_1000;
  localparam logic [31:0] OTHER_EVENTS = 32'h0000_0330;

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
  // synthesized netlists name every bus bit as a port of its own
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
  // Faults
  // ------------------------------------------------------------------

  // scripts/bist_faults.sh writes the fault list with the macro paths
  // of the RTL or of the netlist under test, and the inject and
  // remove tasks that force and release one read data bit.
  string fault_name   [FAULT_LIMIT];
  string fault_memory [FAULT_LIMIT];
  int    fault_result [FAULT_LIMIT];

  `include "bist_faults_table.svh"

  // ------------------------------------------------------------------
  // Clock and results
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
      $display("PASS  %-28s %s", item, detail);
      passes++;
    end else begin
      $display("FAIL  %-28s %s", item, detail);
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
  // One BIST run
  // ------------------------------------------------------------------

  // START_BIST, BIST_DONE on irq, then STATUS and BIST_RESULT, which
  // must name exactly the faulty memory and no other.
  task automatic run_bist(input string item, input int result_bit);
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] result;
    int          cycles;

    expected = (result_bit < 0) ? 32'h0 : (32'h1 << result_bit);
    spi_write(REG_STATUS, BIST_DONE);
    spi_write(REG_COMMAND, START_BIST);
    cycles = 0;
    while (irq !== 1'b1 && cycles < BIST_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    spi_read(REG_STATUS, status);
    spi_read(REG_BIST_RESULT, result);

    if (irq !== 1'b1) begin
      check(1'b0, item, $sformatf("no BIST_DONE within %0d cycles", BIST_LIMIT));
    end else if (result_bit < 0) begin
      check(status === BIST_DONE && result === 32'h0, item,
            $sformatf("STATUS 0x%08h, BIST_RESULT 0x%08h, all memories pass", status, result));
    end else begin
      check(status === (BIST_DONE | BIST_FAIL) && result === expected, item,
            $sformatf("STATUS 0x%08h, BIST_RESULT 0x%08h, expected 0x%08h with BIST_FAIL",
                      status, result, expected));
    end
  endtask

  // ------------------------------------------------------------------
  // BIST_FAIL interrupt
  // ------------------------------------------------------------------

  // START_BIST, then STATUS polled until BIST_DONE, so that irq is free
  // to stay low.
  task automatic bist_polled(input string item, output logic [31:0] status);
    int polls;

    spi_write(REG_STATUS, BIST_DONE);
    spi_write(REG_COMMAND, START_BIST);
    polls = 0;
    do begin
      spi_read(REG_STATUS, status);
      polls++;
    end while (status[6] !== 1'b1 && polls < POLL_LIMIT);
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

  task automatic check_no_rise(input string item, input int rises);
    check(irq_rises == rises && irq === 1'b0, item,
          $sformatf("%0d irq rises, irq %b", irq_rises - rises, irq));
  endtask

  // BIST_FAIL is a level that only a BIST start, a soft reset or the
  // chip reset clears. The fault stays in until the last, passing BIST.
  task automatic run_fail_interrupt(input int index);
    logic [31:0] status;
    logic [31:0] result;
    int          rises;

    result = 32'h1 << fault_result[index];
    inject(index);

    // failing BIST with every other source enabled
    spi_write(REG_INT_ENABLE, OTHER_EVENTS);
    rises = irq_rises;
    bist_polled("irq_disabled_done", status);
    check_word("irq_disabled_status", status, BIST_DONE | BIST_FAIL);
    expect_reg("irq_disabled_result", REG_BIST_RESULT, result);
    check_no_rise("irq_disabled_no_irq", rises);
    spi_write(REG_STATUS, BIST_DONE);
    expect_reg("irq_disabled_fail_kept", REG_STATUS, BIST_FAIL);
    check_irq("irq_disabled_irq_low", 1'b0);

    // enable on the standing fail, write 1, disable
    spi_write(REG_INT_ENABLE, BIST_FAIL);
    check_irq("irq_enable_raises", 1'b1);
    spi_write(REG_STATUS, BIST_DONE | BIST_FAIL);
    check_irq("irq_write_one_keeps_irq", 1'b1);
    expect_reg("irq_write_one_keeps_fail", REG_STATUS, BIST_FAIL);
    spi_write(REG_INT_ENABLE, 32'h0);
    check_irq("irq_disable_lowers", 1'b0);

    // a start clears BIST_RESULT, and the failing end raises irq again
    spi_write(REG_INT_ENABLE, BIST_FAIL);
    check_irq("irq_reenable_raises", 1'b1);
    spi_write(REG_COMMAND, START_BIST);
    check_irq("irq_start_lowers", 1'b0);
    expect_reg("irq_start_status", REG_STATUS, BIST_BUSY);
    wait_irq("irq_fail_end_raises");
    spi_read(REG_STATUS, status);
    check_word("irq_fail_end_status", status, BIST_DONE | BIST_FAIL);
    expect_reg("irq_fail_end_result", REG_BIST_RESULT, result);
    spi_write(REG_STATUS, BIST_DONE);
    check_irq("irq_done_cleared_irq_stays", 1'b1);

    // soft reset clears BIST_RESULT and keeps the enable
    spi_write(REG_CONTROL, SOFT_RESET);
    check_irq("irq_soft_reset_lowers", 1'b0);
    spi_write(REG_CONTROL, 32'h0);
    expect_reg("irq_soft_reset_status", REG_STATUS, 32'h0);
    expect_reg("irq_soft_reset_result", REG_BIST_RESULT, 32'h0);
    expect_reg("irq_soft_reset_int_enable", REG_INT_ENABLE, BIST_FAIL);

    // the chip reset clears BIST_RESULT and the enable with the fault in
    spi_write(REG_COMMAND, START_BIST);
    wait_irq("irq_chip_reset_fail_raises");
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    check_irq("irq_chip_reset_lowers", 1'b0);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    #(100.0);
    expect_reg("irq_chip_reset_status", REG_STATUS, 32'h0);
    expect_reg("irq_chip_reset_result", REG_BIST_RESULT, 32'h0);
    expect_reg("irq_chip_reset_int_enable", REG_INT_ENABLE, 32'h0);

    // passing BIST once the fault is removed
    remove(index);
    rises = irq_rises;
    bist_polled("irq_repaired_done", status);
    check_word("irq_repaired_status", status, BIST_DONE);
    expect_reg("irq_repaired_result", REG_BIST_RESULT, 32'h0);
    check_no_rise("irq_repaired_no_irq", rises);
    spi_write(REG_STATUS, BIST_DONE);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin : main
    logic [31:0] id;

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

    spi_read(REG_ID, id);
    check(id[31:8] === 24'h4241_02, "id", $sformatf("0x%08h", id));
    spi_write(REG_INT_ENABLE, BIST_DONE);

    run_bist("bist_clean_first", -1);
    for (int index = 0; index < `FAULT_COUNT; index++) begin
      inject(index);
      run_bist($sformatf("bist_%s", fault_name[index]), fault_result[index]);
      remove(index);
    end

    // the list's last fault, and BIST_DONE back on irq for the last run
    run_fail_interrupt(`FAULT_COUNT - 1);
    spi_write(REG_INT_ENABLE, BIST_DONE);
    run_bist("bist_clean_last", -1);

    if (failures == 0 && passes == `FAULT_COUNT + 3 + IRQ_ITEMS) begin
      $display("BIST FAULTS PASS");
    end else begin
      $display("BIST FAULTS FAIL (%0d failed, %0d passed)", failures, passes);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2.0e6);
    $display("FAIL  watchdog                     simulation did not finish");
    $display("BIST FAULTS FAIL (watchdog)");
    $finish;
  end

endmodule
