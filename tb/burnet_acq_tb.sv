// ------------------------------------------------------------------
// burnet_acq_tb.sv    Self-checking chip testbench at the pads
// ------------------------------------------------------------------

`timescale 1ns/1ps

module burnet_acq_tb;

  // ================================================================
  // Register map
  // ================================================================

  localparam logic [6:0] REG_ID                = 7'h00;
  localparam logic [6:0] REG_CONTROL           = 7'h01;
  localparam logic [6:0] REG_COMMAND           = 7'h02;
  localparam logic [6:0] REG_STATUS            = 7'h03;
  localparam logic [6:0] REG_INT_ENABLE        = 7'h04;
  localparam logic [6:0] REG_CAPTURE_LAST_WORD = 7'h05;
  localparam logic [6:0] REG_SNAPSHOT_WORDS    = 7'h06;
  localparam logic [6:0] REG_SEARCH_WINDOW     = 7'h07;
  localparam logic [6:0] REG_SEARCH_DUMPS      = 7'h08;
  localparam logic [6:0] REG_DOPPLER_STEP      = 7'h09;
  localparam logic [6:0] REG_DOPPLER_PHASE     = 7'h0A;
  localparam logic [6:0] REG_BANK_PRN          = 7'h0B;
  localparam logic [6:0] REG_BANK_ENABLE       = 7'h0C;
  localparam logic [6:0] REG_BIST_RESULT       = 7'h0D;
  localparam logic [6:0] REG_PEAK              = 7'h10;

  localparam logic [31:0] SOFT_RESET     = 32'h0000_0001;
  localparam logic [31:0] CAPTURE_ENABLE = 32'h0000_0002;

  localparam logic [31:0] START_SEARCH   = 32'h0000_0001;
  localparam logic [31:0] START_BIST     = 32'h0000_0002;

  localparam logic [31:0] SEARCH_BUSY    = 32'h0000_0001;
  localparam logic [31:0] CAPTURE_BUSY   = 32'h0000_0002;
  localparam logic [31:0] BIST_BUSY      = 32'h0000_0004;
  localparam logic [31:0] SEARCH_DONE    = 32'h0000_0010;
  localparam logic [31:0] CAPTURE_DONE   = 32'h0000_0020;
  localparam logic [31:0] BIST_DONE      = 32'h0000_0040;
  localparam logic [31:0] BOUND_ERROR    = 32'h0000_0100;
  localparam logic [31:0] BUSY_ERROR     = 32'h0000_0200;
  localparam logic [31:0] BIST_FAIL      = 32'h0000_1000;
  localparam logic [31:0] STATUS_STICKY  = 32'h0000_0370;

  localparam real SPI_HALF_NS     = 25.0;
  localparam real FE_FAST_NS      = 40.0;
  localparam real FE_REAL_NS      = 488.28125;
  localparam real FE_SWEEP_NS     = 60.0;
  localparam real SHIFT_NS        = 40.0;
  localparam int  SNAPSHOT_LIMIT  = 1024;
  localparam int  SEARCH_LIMIT    = 1 + 48 * 20;
  localparam int  CHAIN_LIMIT     = 2048;

  // clk edges from the rising spi_cs_n of the start to the rising irq
  localparam int  BIST_CYCLES_MIN = 10255;
  localparam int  BIST_CYCLES_MAX = 10256;
  localparam int  NONCOHERENT     = 517;
  localparam int  START_TO_IRQ    = 4;

  // ================================================================
  // Pads and design
  // ================================================================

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

  // A comparison with z inside a task always fails in Verilator, so it is made here
  wire        miso_floating = (spi_miso === 1'bz);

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

  // ================================================================
  // Bench state
  // ================================================================

  real         clk_period_ns;
  longint      clk_edges;
  int          errors;
  real         watchdog_ns;
  bit          outputs_watched;
  int          taps;
  int          segments;

  longint      irq_rise_edge;
  int          irq_rises;

  longint      cs_rise_edge;
  real         cs_rise_ns;
  real         spi_gap_ns;
  real         cs_hold_ns;
  int          miso_undriven;
  logic [31:0] busy_status;

  real         fe_period_ns;
  real         case_fe_period_ns;
  bit          fe_busy;

  logic [31:0] write_words [0:127];
  logic [31:0] read_words  [0:127];

  logic [64:0] case_samples [0:SNAPSHOT_LIMIT-1];
  logic [32:0] case_search  [0:SEARCH_LIMIT-1];
  int          sample_words;
  int          search_count;
  string       case_name;

  logic [31:0] previous_peaks [0:31];
  logic [31:0] expected_peaks [0:31];

  typedef enum int {END_NONE, END_SEARCH, END_BIST, END_LAST_WORD, END_CLEAR} end_request_t;

  longint      grid_edge;
  real         grid_ns;
  real         grid_period_ns;
  longint      write_latency [0:1];

  // ================================================================
  // Clock, watchdog and output monitors
  // ================================================================

  initial begin
    clk       = 1'b0;
    clk_edges = 0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.1428;
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      clk_edges = clk_edges + 1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    watchdog_ns = 0.0;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("%0.1f ns  ERROR  watchdog expired after %0.0f ns", $realtime, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge irq) begin
    irq_rise_edge = clk_edges;
    irq_rises     = irq_rises + 1;
  end

  // scan_out is gated by test_mode, so it must stay low outside test mode
  always @(posedge clk) begin
    if (outputs_watched && test_mode === 1'b0 && scan_out !== 4'b0000)
      fail($sformatf("scan_out is %b with test_mode low", scan_out));
  end

  // ================================================================
  // Reporting
  // ================================================================

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 60)
      $display("%0.1f ns  ERROR  %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("%0.1f ns  %s", $realtime, message);
  endtask

  task automatic check_word(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s: expected 0x%08h, got 0x%08h", what, expected, got));
  endtask

  task automatic check_irq(input logic expected, input string what);
    #(50.0);
    if (irq !== expected)
      fail($sformatf("irq is %b, expected %b (%s)", irq, expected, what));
  endtask

  task automatic finish_run();
    #(200.0);
    if (errors == 0) begin
      $display("%0.1f ns  all checks passed", $realtime);
      $display("BENCH PASS");
    end
    else begin
      $display("%0.1f ns  %0d checks failed", $realtime, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ================================================================
  // SPI host, mode 0 at 20 MHz
  // ================================================================

  task automatic spi_select();
    if (!miso_floating)
      fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
    miso_undriven = 0;
    spi_cs_n = 1'b0;
  endtask

  // spi_mosi changes right after each falling edge, and the first bit goes out with spi_cs_n
  task automatic spi_shift(input logic [31:0] data_out, input int count, output logic [31:0] data_in);
    data_in = '0;
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = data_out[i];
      #(SPI_HALF_NS);
      if (miso_floating)
        miso_undriven = miso_undriven + 1;
      data_in[i] = spi_miso;
      spi_sck = 1'b1;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
  endtask

  task automatic spi_deselect();
    #(cs_hold_ns);
    spi_cs_n     = 1'b1;
    cs_rise_edge = clk_edges;
    cs_rise_ns   = $realtime;
    spi_mosi     = 1'b0;
    #(spi_gap_ns);
  endtask

  task automatic spi_write_burst(input logic [6:0] address, input int count);
    logic [31:0] header;
    logic [31:0] ignored;
    spi_select();
    spi_shift({24'h0, 1'b0, address}, 8, header);
    if (miso_undriven != 0 || header !== 32'h0)
      fail($sformatf("spi_miso is 0x%02h with %0d bits undriven during the command of a write to 0x%02h",
                     header[7:0], miso_undriven, address));
    for (int w = 0; w < count; w++)
      spi_shift(write_words[w], 32, ignored);
    spi_deselect();
  endtask

  task automatic spi_read_burst(input logic [6:0] address, input int count);
    logic [31:0] header;
    logic [31:0] data;
    spi_select();
    spi_shift({24'h0, 1'b1, address}, 8, header);
    spi_shift(32'h0, 8, data);
    header = {16'h0, header[7:0], data[7:0]};
    for (int w = 0; w < count; w++) begin
      spi_shift(32'h0, 32, data);
      read_words[w] = data;
    end
    if (miso_undriven != 0)
      fail($sformatf("spi_miso undriven on %0d bits of a read of 0x%02h", miso_undriven, address));
    if (header !== 32'h0)
      fail($sformatf("spi_miso is 0x%04h during the command and turnaround of a read of 0x%02h",
                     header[15:0], address));
    spi_deselect();
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [31:0] value);
    write_words[0] = value;
    spi_write_burst(address, 1);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
    spi_read_burst(address, 1);
    value = read_words[0];
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    check_word($sformatf("%s, register 0x%02h", what, address), value, expected);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    expect_reg(REG_STATUS, expected, $sformatf("STATUS %s", what));
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(REG_STATUS, value);
  endtask

  // ================================================================
  // Front end
  // ================================================================

  // Samples change at the falling edge, half a period before the rising edge that takes them.
  task automatic fe_edge(input logic [3:0] sample);
    {fe_i, fe_q} = sample;
    #(fe_period_ns / 2.0);
    fe_clk = 1'b1;
    #(fe_period_ns / 2.0);
    fe_clk = 1'b0;
  endtask

  task automatic fe_filler(input int count);
    for (int s = 0; s < count; s++)
      fe_edge(4'(4'b0110 + s * 5));
  endtask

  task automatic fe_stream(input int first_sample, input int count);
    for (int s = first_sample; s < first_sample + count; s++)
      fe_edge(case_samples[s >> 4][4 * (s & 15) +: 4]);
  endtask

  // two release edges, the snapshot words, then a few edges to flush the packer
  task automatic fe_capture_stream(input int first_word, input int words, input real period_ns);
    fe_busy      = 1'b1;
    fe_period_ns = period_ns;
    fe_filler(2);
    fe_stream(16 * first_word, 16 * words);
    fe_filler(4);
    fe_busy      = 1'b0;
  endtask

  // Test mode for a number of rising clk edges at the shift period. It
  // starts and ends with clk low, so the clock muxes switch without an
  // edge of their own. The SPI frame state runs on clk in test mode, and
  // only spi_cs_n high after test mode clears it, so the next frame waits.
  task automatic test_mode_edges(input int edges);
    real func_ns;
    func_ns = clk_period_ns;
    @(negedge clk);
    clk_period_ns = SHIFT_NS;
    #(1.0);
    test_mode = 1'b1;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    clk_period_ns = func_ns;
    #(1.0);
    test_mode = 1'b0;
    #(spi_gap_ns);
  endtask

  // ================================================================
  // Waiting
  // ================================================================

  task automatic wait_cycles(input longint cycles);
    longint last;
    last = clk_edges + cycles;
    while (clk_edges < last)
      @(posedge clk);
  endtask

  task automatic wait_irq(input longint cycles, input string what, output bit seen);
    longint last;
    last = clk_edges + cycles;
    while (irq !== 1'b1 && clk_edges < last)
      @(posedge clk);
    seen = (irq === 1'b1);
    if (!seen)
      fail($sformatf("no irq within %0d cycles (%s)", cycles, what));
  endtask

  // STATUS polled until BIST_DONE, so that irq is free to stay low
  task automatic wait_bist_polled(input longint cycles, input string what, output logic [31:0] status);
    longint last;
    last = clk_edges + cycles;
    do
      read_status(status);
    while (status[6] !== 1'b1 && clk_edges < last);
    if (status[6] !== 1'b1)
      fail($sformatf("no BIST_DONE in STATUS within %0d cycles (%s)", cycles, what));
  endtask

  task automatic wait_front_end(input string what);
    longint last;
    last = clk_edges + 400000;
    while (fe_busy && clk_edges < last)
      @(posedge clk);
    if (fe_busy)
      fail($sformatf("front-end stream did not finish (%s)", what));
  endtask

  // ================================================================
  // Resets and identity
  // ================================================================

  task automatic init_pads();
    rst_n           = 1'b0;
    fe_clk          = 1'b0;
    fe_i            = 2'b00;
    fe_q            = 2'b00;
    spi_sck         = 1'b0;
    spi_cs_n        = 1'b1;
    spi_mosi        = 1'b0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = 4'b0000;
    errors          = 0;
    irq_rises       = 0;
    irq_rise_edge   = 0;
    cs_rise_edge    = 0;
    cs_rise_ns      = 0.0;
    spi_gap_ns      = 50.0;
    cs_hold_ns      = 0.0;
    miso_undriven   = 0;
    fe_period_ns    = FE_FAST_NS;
    fe_busy         = 1'b0;
    outputs_watched = 1'b0;
    taps            = 64;
    segments        = 32;
    sample_words    = 0;
    search_count    = 0;
    for (int i = 0; i < 32; i++) begin
      previous_peaks[i] = 32'h0;
      expected_peaks[i] = 32'h0;
    end
  endtask

  // Chip reset with spi_cs_n high throughout, then the earliest legal frame 50 ns after release.
  task automatic chip_reset();
    rst_n    = 1'b0;
    spi_cs_n = 1'b1;
    spi_sck  = 1'b0;
    wait_cycles(6);
    #(clk_period_ns / 3.0);
    if (!miso_floating)
      fail($sformatf("spi_miso is %b during chip reset", spi_miso));
    rst_n = 1'b1;
    outputs_watched = 1'b1;
    for (int i = 0; i < 32; i++)
      previous_peaks[i] = 32'h0;
    #(50.0);
    if (irq !== 1'b0)
      fail($sformatf("irq is %b after chip reset", irq));
  endtask

  task automatic identify();
    logic [31:0] id;
    reg_read(REG_ID, id);
    check_word("ID without its tap count", {id[31:8], 8'h0}, 32'h4241_0200);
    taps = int'(id[7:0]);
    if (taps < 48 || taps > 96) begin
      fail($sformatf("ID reports %0d taps, outside 48 to 96", taps));
      taps = 64;
    end
    segments = (2048 + taps - 1) / taps;
    note($sformatf("ID 0x%08h, %0d taps, %0d segments", id, taps, segments));
  endtask

  function automatic logic [31:0] reset_value(input int address);
    case (address)
      'h00:    return {24'h4241_02, 8'(taps)};
      'h05:    return 32'h0000_03FF;
      'h08:    return 32'h0000_0101;
      'h0B:    return 32'h0302_0100;
      'h0C:    return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input int address);
    case (address)
      'h04:    return 32'h0000_1370;
      'h05:    return 32'h0000_03FF;
      'h07:    return 32'h0000_3FFF;
      'h08:    return 32'h0000_0707;
      'h09:    return 32'hFFFF_FFFF;
      'h0A:    return 32'hFFFF_FFFF;
      'h0B:    return 32'h1F1F_1F1F;
      'h0C:    return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  // ================================================================
  // Case files
  // ================================================================

  function automatic logic [31:0] search_word(input int block, input int offset);
    return case_search[1 + 48 * block + offset][31:0];
  endfunction

  task automatic load_case(input string name);
    int loaded;
    case_name = name;
    for (int i = 0; i < SNAPSHOT_LIMIT; i++)
      case_samples[i] = {1'b1, 64'h0};
    for (int i = 0; i < SEARCH_LIMIT; i++)
      case_search[i] = {1'b1, 32'h0};
    $readmemh({"tests/cases/", name, ".samples.hex"}, case_samples);
    $readmemh({"tests/cases/", name, ".search.hex"}, case_search);

    sample_words = 0;
    while (sample_words < SNAPSHOT_LIMIT && case_samples[sample_words][64] == 1'b0)
      sample_words = sample_words + 1;
    loaded = 0;
    while (loaded < SEARCH_LIMIT && case_search[loaded][32] == 1'b0)
      loaded = loaded + 1;

    search_count = (loaded > 0) ? int'(case_search[0][31:0]) : 0;
    if (sample_words == 0)
      fail($sformatf("case %s has no samples (tests/cases/%s.samples.hex)", name, name));
    if (loaded == 0 || search_count == 0)
      fail($sformatf("case %s has no searches (tests/cases/%s.search.hex)", name, name));
    else if (loaded < 1 + 48 * search_count) begin
      fail($sformatf("case %s lists %0d searches but holds %0d words", name, search_count, loaded));
      search_count = (loaded - 1) / 48;
    end
    note($sformatf("case %s: %0d sample words, %0d searches", name, sample_words, search_count));
  endtask

  // words a search block needs: W + 2048*N*D + 255 samples
  function automatic int words_needed(input int block);
    logic [31:0] dumps;
    int          samples;
    dumps   = search_word(block, 1);
    samples = int'(search_word(block, 0)) + 2048 * int'(dumps[2:0]) * int'(dumps[10:8]) + 255;
    return (samples + 15) / 16;
  endfunction

  // ================================================================
  // Capture
  // ================================================================

  task automatic start_capture(input int words);
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_CAPTURE_LAST_WORD, 32'(words - 1));
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_write(REG_INT_ENABLE, CAPTURE_DONE);
    reg_write(REG_CONTROL, CAPTURE_ENABLE);
    spi_read_burst(REG_CONTROL, 6);
    check_word("CONTROL after capture enable", read_words[0], CAPTURE_ENABLE);
    check_word("STATUS after capture enable", read_words[2], CAPTURE_BUSY);
    check_word("CAPTURE_LAST_WORD", read_words[4], 32'(words - 1));
    check_word("SNAPSHOT_WORDS after capture enable", read_words[5], 32'h0);
  endtask

  task automatic finish_capture(input int words, input logic [31:0] extra_status, input string what);
    bit          seen;
    logic [31:0] status;
    wait_irq(longint'(real'(words * 16) * fe_period_ns / clk_period_ns * 1.25) + 4000,
             $sformatf("CAPTURE_DONE, %s", what), seen);
    wait_front_end(what);
    spi_read_burst(REG_STATUS, 4);
    check_word($sformatf("STATUS after capture (%s)", what), read_words[0], CAPTURE_DONE | extra_status);
    check_word($sformatf("SNAPSHOT_WORDS after capture (%s)", what), read_words[3], 32'(words));
    reg_write(REG_STATUS, CAPTURE_DONE | extra_status);
    check_irq(1'b0, "CAPTURE_DONE cleared");
    read_status(status);
    check_word($sformatf("STATUS after clearing CAPTURE_DONE (%s)", what), status, 32'h0);
  endtask

  // fe_clk stays stopped while the capture is enabled, so the third edge takes sample 0
  task automatic capture_snapshot(input int words, input real period_ns, input string what);
    start_capture(words);
    #(200.0);
    fe_capture_stream(0, words, period_ns);
    finish_capture(words, 32'h0, what);
  endtask

  // ================================================================
  // Search
  // ================================================================

  task automatic write_search_config(input int block, input logic [31:0] window);
    for (int i = 0; i < 6; i++)
      write_words[i] = search_word(block, i);
    write_words[0] = window;
    spi_write_burst(REG_SEARCH_WINDOW, 6);
    spi_read_burst(REG_SEARCH_WINDOW, 6);
    for (int i = 0; i < 6; i++)
      check_word($sformatf("search configuration readback"),
                 read_words[i], write_words[i] & field_mask(int'(REG_SEARCH_WINDOW) + i));
  endtask

  task automatic compare_peaks(input string what, input int first, input int count, input bit against_previous);
    logic [31:0] expected;
    for (int i = first; i < first + count; i++) begin
      expected = against_previous ? previous_peaks[i] : expected_peaks[i];
      if (read_words[i - first] !== expected)
        fail($sformatf("%s: bank %0d entry %0d %s expected 0x%08h, got 0x%08h",
                       what, i / 8, (i % 8) / 2, (i % 2) ? "phase" : "power",
                       expected, read_words[i - first]));
    end
  endtask

  function automatic longint search_timeout(input int block);
    logic [31:0] dumps;
    longint      n;
    longint      d;
    dumps = search_word(block, 1);
    n     = longint'(dumps[2:0]);
    d     = longint'(dumps[10:8]);
    return 2 * (n * d * segments * (taps + 256) + n * 1024) + 4000;
  endfunction

  // START write, then clk rising edges from the rising spi_cs_n to the rising irq
  task automatic start_and_time(input longint timeout, input string what,
                                output longint cycles, output real start_ns, output bit seen);
    int rises;
    longint start_edge;
    rises = irq_rises;
    reg_write(REG_COMMAND, START_SEARCH);
    start_edge = cs_rise_edge;
    start_ns   = cs_rise_ns;
    read_status(busy_status);
    wait_irq(timeout, what, seen);
    cycles = seen ? (irq_rise_edge - start_edge) : -1;
    if (seen && irq_rises != rises + 1)
      fail($sformatf("irq rose %0d times during %s", irq_rises - rises, what));
  endtask

  // N x (D x S x (T + 255) + drain + 517) + 4, with the drain 2 plus one per tree stage
  function automatic longint search_cycles(input longint dumps, input longint dump_ms);
    longint drain;
    drain = 2 + ($clog2(taps) + 2) / 3;
    return dumps * (dump_ms * segments * (taps + 255) + drain + NONCOHERENT) + START_TO_IRQ;
  endfunction

  // The SPI write synchronizer gives a spread of one cycle.
  task automatic check_search_cycles(input longint dumps, input longint dump_ms, input longint cycles,
                                     input string what);
    longint expected;
    expected = search_cycles(dumps, dump_ms);
    if (cycles != expected && cycles != expected - 1)
      fail($sformatf("%s: search of %0d x %0d ms took %0d cycles, expected %0d or %0d",
                     what, dumps, dump_ms, cycles, expected - 1, expected));
  endtask

  task automatic check_pass_cycles(input int block, input longint cycles, input string what);
    logic [31:0] dumps;
    longint      budget;
    longint      bound;
    dumps  = search_word(block, 1);
    check_search_cycles(longint'(dumps[2:0]), longint'(dumps[10:8]), cycles, what);
    bound  = longint'(search_word(block, 7));
    budget = longint'(segments) * (taps + 256) + 512;
    if (dumps[2:0] == 3'd1 && dumps[10:8] == 3'd1) begin
      note($sformatf("%s: pass %0d cycles, budget %0d", what, cycles, budget));
      if (cycles > budget)
        fail($sformatf("%s: pass took %0d cycles, over the budget of %0d", what, cycles, budget));
    end
    else
      note($sformatf("%s: search of %0d x %0d ms took %0d cycles", what, dumps[2:0], dumps[10:8], cycles));
    if (bound != 0 && cycles > bound)
      fail($sformatf("%s: search took %0d cycles, over the case bound of %0d", what, cycles, bound));
  endtask

  task automatic load_expected(input int block);
    for (int i = 0; i < 32; i++)
      expected_peaks[i] = search_word(block, 8 + i);
  endtask

  task automatic accept_expected();
    for (int i = 0; i < 32; i++)
      previous_peaks[i] = expected_peaks[i];
  endtask

  // One block of a case: configure, start, time, check status and the whole peak table.
  task automatic run_search_block(input int block, input bit mask_check, output longint cycles, output real start_ns);
    string       what;
    logic [31:0] error_bits;
    logic [31:0] status;
    bit          seen;
    what       = $sformatf("%s search %0d", case_name, block);
    error_bits = search_word(block, 6);
    cycles     = -1;
    start_ns   = 0.0;
    load_expected(block);

    write_search_config(block, search_word(block, 0));
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_write(REG_INT_ENABLE, SEARCH_DONE | BOUND_ERROR | BUSY_ERROR);
    check_irq(1'b0, $sformatf("%s, before start", what));

    if (error_bits == BOUND_ERROR) begin
      reg_write(REG_COMMAND, START_SEARCH);
      wait_irq(200, $sformatf("BOUND_ERROR, %s", what), seen);
      expect_status(BOUND_ERROR, $sformatf("after a refused start, %s", what));
      spi_read_burst(REG_PEAK, 32);
      compare_peaks($sformatf("%s, table after a refused start", what), 0, 32, 1'b1);
      reg_write(REG_STATUS, BOUND_ERROR);
      check_irq(1'b0, $sformatf("BOUND_ERROR cleared, %s", what));
      expect_status(32'h0, $sformatf("after clearing BOUND_ERROR, %s", what));
      return;
    end
    if (error_bits != 32'h0)
      fail($sformatf("%s: case expects error bits 0x%08h, which the bench does not handle", what, error_bits));

    start_and_time(search_timeout(block), $sformatf("SEARCH_DONE, %s", what), cycles, start_ns, seen);
    if (!seen)
      return;
    check_pass_cycles(block, cycles, what);
    if (busy_status != SEARCH_BUSY)
      fail($sformatf("%s: STATUS read 0x%08h just after the start", what, busy_status));
    expect_status(SEARCH_DONE, $sformatf("after %s", what));
    spi_read_burst(REG_PEAK, 32);
    compare_peaks(what, 0, 32, 1'b0);
    accept_expected();

    if (mask_check) begin
      reg_write(REG_INT_ENABLE, BOUND_ERROR | BUSY_ERROR | CAPTURE_DONE | BIST_DONE);
      check_irq(1'b0, "SEARCH_DONE masked");
      reg_write(REG_INT_ENABLE, SEARCH_DONE);
      check_irq(1'b1, "SEARCH_DONE unmasked");
    end
    reg_write(REG_STATUS, SEARCH_DONE);
    check_irq(1'b0, $sformatf("SEARCH_DONE cleared, %s", what));
    read_status(status);
    check_word($sformatf("STATUS after clearing SEARCH_DONE, %s", what), status, 32'h0);
  endtask

  // ================================================================
  // Runs from the case files
  // ================================================================

  task automatic run_case(input string name);
    longint cycles;
    real    start_ns;
    bit     figures_done;
    bit     chains;
    figures_done = 1'b0;
    chains       = 1'b0;
    load_case(name);
    chip_reset();
    identify();
    if (sample_words == 0 || search_count == 0)
      return;
    // the power run asks for the signed-off fe_clk period
    if (!$value$plusargs("fe_period_ns=%f", case_fe_period_ns))
      case_fe_period_ns = FE_FAST_NS;
    if (name == "gating") begin
      find_chains(chains);
      chip_reset();
    end
    capture_snapshot(sample_words, case_fe_period_ns, name);
    for (int block = 0; block < search_count; block++) begin
      run_search_block(block, block == 0, cycles, start_ns);
      if (name == "workload" && !figures_done && cycles > 0 && search_word(block, 1) == 32'h101) begin
        $display("FIGURE pass_cycles %0d", cycles);
        $display("FIGURE taps %0d", taps);
        $display("FIGURE segments %0d", segments);
        $display("FIGURE stream_from_ns %0.1f", start_ns);
        $display("FIGURE stream_to_ns %0.1f", start_ns + real'(segments * (taps + 255)) * clk_period_ns);
        figures_done = 1'b1;
      end
    end
    if (name == "workload" && !figures_done)
      fail("workload case has no 1 x 1 ms search, so no figures were measured");
    if (name == "gating")
      scan_enable_search(search_count - 1, chains);
  endtask

  // ================================================================
  // Scan enable
  // ================================================================

  // Test mode with scan_en high and ones on scan_in. A netlist with
  // chains shows them at scan_out within one chain length, while the RTL
  // and the synthesized netlist tie scan_out low.
  task automatic find_chains(output bit found);
    real func_ns;
    found   = 1'b0;
    func_ns = clk_period_ns;
    @(negedge clk);
    clk_period_ns = SHIFT_NS;
    #(1.0);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = 4'b1111;
    for (int edges = 0; edges < CHAIN_LIMIT && !found; edges++) begin
      @(posedge clk);
      #(1.0);
      found = (scan_out !== 4'b0000);
    end
    @(negedge clk);
    scan_en       = 1'b0;
    scan_in       = 4'b0000;
    clk_period_ns = func_ns;
    #(1.0);
    test_mode = 1'b0;
    #(spi_gap_ns);
    note(found ? "scan chains found at scan_out" : "no scan chain at scan_out");
  endtask

  // A block with disabled banks run again with scan_en high, which forces
  // every bank clock open. The enabled banks give their expected tables,
  // and each disabled bank clears and refills its own. On a netlist with
  // chains scan_en shifts every flop, so the run is skipped there.
  task automatic scan_enable_search(input int block, input bit chains);
    logic [31:0] enables;
    string       what;
    bit          seen;
    int          changed;
    what    = $sformatf("%s search %0d with scan_en high", case_name, block);
    enables = search_word(block, 5);
    if (chains) begin
      note($sformatf("%s skipped, scan_en shifts the chains", what));
      return;
    end
    if (enables[3:0] == 4'hF)
      fail($sformatf("%s: the block disables no bank", what));

    load_expected(block);
    write_search_config(block, search_word(block, 0));
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_write(REG_INT_ENABLE, SEARCH_DONE);
    scan_en = 1'b1;
    reg_write(REG_COMMAND, START_SEARCH);
    wait_irq(search_timeout(block), $sformatf("SEARCH_DONE, %s", what), seen);
    scan_en = 1'b0;
    expect_status(SEARCH_DONE, $sformatf("after %s", what));
    spi_read_burst(REG_PEAK, 32);

    for (int bank = 0; bank < 4; bank++) begin
      changed = 0;
      for (int i = 8 * bank; i < 8 * bank + 8; i++) begin
        if (enables[bank])
          check_word($sformatf("%s: bank %0d word %0d", what, bank, i % 8), read_words[i], expected_peaks[i]);
        if (read_words[i] !== previous_peaks[i])
          changed = changed + 1;
      end
      if (!enables[bank] && changed == 0)
        fail($sformatf("%s: disabled bank %0d kept its previous table, so its clock stayed gated", what, bank));
    end
    reg_write(REG_STATUS, SEARCH_DONE);
    check_irq(1'b0, $sformatf("SEARCH_DONE cleared, %s", what));
  endtask

  // capture just what the first search of acq_basic needs
  task automatic basic_snapshot(output int words);
    load_case("acq_basic");
    words = (sample_words < words_needed(0)) ? sample_words : words_needed(0);
    load_expected(0);
  endtask

  // ================================================================
  // Run spi_resets
  // ================================================================

  task automatic run_spi_resets();
    logic [31:0] value;
    logic [31:0] ignored;
    logic [31:0] status;
    logic [31:0] config_words [0:7];
    longint      cycles;
    real         start_ns;
    bit          seen;
    int          words;

    // frame ignored when rst_n is released mid-frame
    rst_n = 1'b0;
    wait_cycles(6);
    spi_cs_n = 1'b0;
    spi_shift({24'h0, 1'b0, REG_INT_ENABLE}, 8, ignored);
    spi_shift(32'hF, 4, ignored);
    if (!miso_floating)
      fail($sformatf("spi_miso is %b during chip reset with spi_cs_n low", spi_miso));
    rst_n = 1'b1;
    outputs_watched = 1'b1;
    spi_shift({24'h0, 1'b0, REG_CAPTURE_LAST_WORD}, 8, ignored);
    spi_shift(32'hFFFF_F123, 32, ignored);
    spi_shift(32'hFFFF_FFFF, 32, ignored);
    spi_shift(32'hFFFF_FFFF, 32, ignored);
    spi_deselect();
    identify();
    spi_read_burst(REG_CONTROL, 5);
    check_word("CONTROL after a frame cut by reset", read_words[0], 32'h0);
    check_word("STATUS after a frame cut by reset", read_words[2], 32'h0);
    check_word("INT_ENABLE after a frame cut by reset", read_words[3], 32'h0);
    check_word("CAPTURE_LAST_WORD after a frame cut by reset", read_words[4], 32'h3FF);

    // write while spi_cs_n has not been high since reset
    rst_n    = 1'b0;
    spi_cs_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    #(100.0);
    spi_shift({24'h0, 1'b0, REG_INT_ENABLE}, 8, ignored);
    spi_shift(32'h0000_0370, 32, ignored);
    spi_deselect();
    expect_reg(REG_INT_ENABLE, 32'h0, "INT_ENABLE after a write before spi_cs_n was high");

    // read while spi_cs_n has not been high since reset
    rst_n    = 1'b0;
    spi_cs_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    #(100.0);
    miso_undriven = 0;
    spi_shift({24'h0, 1'b1, REG_ID}, 8, ignored);
    spi_shift(32'h0, 8, ignored);
    spi_shift(32'h0, 32, value);
    if (miso_undriven != 0)
      fail("spi_miso undriven with spi_cs_n low after reset release");
    check_word("ID read before spi_cs_n was high", value, 32'h0);
    spi_deselect();

    // reset pulse shorter than a clk period, spi_cs_n falling with it
    spi_cs_n = 1'b1;
    #(100.0);
    reg_write(REG_INT_ENABLE, 32'h0000_0370);
    reg_write(REG_CAPTURE_LAST_WORD, 32'h0000_0011);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n    = 1'b0;
    spi_cs_n = 1'b0;
    #(clk_period_ns / 3.0);
    rst_n = 1'b1;
    #(100.0);
    spi_shift({24'h0, 1'b0, REG_INT_ENABLE}, 8, ignored);
    spi_shift(32'h0000_0110, 32, ignored);
    spi_deselect();
    spi_read_burst(REG_CONTROL, 5);
    check_word("CONTROL after a short reset", read_words[0], 32'h0);
    check_word("STATUS after a short reset", read_words[2], 32'h0);
    check_word("INT_ENABLE after a short reset and an early write", read_words[3], 32'h0);
    check_word("CAPTURE_LAST_WORD after a short reset", read_words[4], 32'h3FF);

    // BIST_FAIL enable alone, without it and with all ones. INT_ENABLE is
    // left at all ones, so the reset value check after the chip reset
    // below shows that every enable bit is cleared.
    reg_write(REG_INT_ENABLE, BIST_FAIL);
    expect_reg(REG_INT_ENABLE, BIST_FAIL, "INT_ENABLE with BIST_FAIL alone");
    check_irq(1'b0, "BIST_FAIL enabled with no fail");
    reg_write(REG_STATUS, BIST_FAIL);
    expect_status(32'h0, "after writing 1 to BIST_FAIL with no fail");
    check_irq(1'b0, "BIST_FAIL written 1 with no fail");
    reg_write(REG_INT_ENABLE, ~BIST_FAIL);
    expect_reg(REG_INT_ENABLE, ~BIST_FAIL & field_mask(4), "INT_ENABLE with all ones but BIST_FAIL");
    reg_write(REG_INT_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_INT_ENABLE, field_mask(4), "INT_ENABLE written with all ones");
    check_irq(1'b0, "every interrupt enabled with STATUS clear");

    // clean reset, first frame at the earliest time
    chip_reset();
    identify();

    // reset values of the whole map, then a wrapping burst
    spi_read_burst(7'h00, 128);
    for (int a = 0; a < 128; a++)
      check_word($sformatf("reset value of register 0x%02h", a), read_words[a], reset_value(a));
    spi_read_burst(7'h7E, 4);
    check_word("burst read at 0x7E", read_words[0], 32'h0);
    check_word("burst read at 0x7F", read_words[1], 32'h0);
    check_word("burst read wrapped to ID", read_words[2], reset_value(0));
    check_word("burst read wrapped to CONTROL", read_words[3], 32'h0);

    // burst write and readback, two patterns
    for (int pattern = 0; pattern < 2; pattern++) begin
      write_words[0] = pattern ? 32'h0000_0245 : 32'hFFFF_FDBA;
      write_words[1] = pattern ? 32'h0000_0000 : 32'hFFFF_FFFF;
      write_words[2] = pattern ? 32'hA5A5_1C3E : 32'h5A5A_E3C1;
      write_words[3] = pattern ? 32'h0000_0505 : 32'hFFFF_FAFA;
      write_words[4] = pattern ? 32'h1234_5678 : 32'hEDCB_A987;
      write_words[5] = pattern ? 32'h8000_0001 : 32'h7FFF_FFFE;
      write_words[6] = pattern ? 32'h0A15_1F00 : 32'hF5EA_E0FF;
      write_words[7] = pattern ? 32'h0000_0005 : 32'hFFFF_FFFA;
      spi_write_burst(REG_CAPTURE_LAST_WORD, 8);
      spi_read_burst(REG_CAPTURE_LAST_WORD, 8);
      for (int i = 0; i < 8; i++) begin
        if (i == 1)
          check_word("SNAPSHOT_WORDS after a write", read_words[i], 32'h0);
        else
          check_word($sformatf("burst readback pattern %0d", pattern), read_words[i],
                     write_words[i] & field_mask(5 + i));
      end
    end

    // read-only and unlisted addresses ignore writes
    write_words[0] = 32'hFFFF_FFFF;
    write_words[1] = 32'hFFFF_FFFF;
    spi_write_burst(REG_BIST_RESULT, 2);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_PEAK, 32'hFFFF_FFFF);
    reg_write(REG_PEAK + 7'd1, 32'hFFFF_FFFF);
    reg_write(7'h30, 32'hFFFF_FFFF);
    reg_write(7'h7F, 32'hFFFF_FFFF);
    spi_read_burst(REG_BIST_RESULT, 5);
    for (int i = 0; i < 5; i++)
      check_word($sformatf("register 0x%02h after a write", 13 + i), read_words[i], 32'h0);
    expect_reg(REG_ID, reset_value(0), "ID after a write");
    expect_reg(7'h30, 32'h0, "unlisted address after a write");
    expect_reg(7'h7F, 32'h0, "unlisted address after a write");

    // burst write wrapping from 0x7F to INT_ENABLE
    for (int i = 0; i < 6; i++)
      write_words[i] = 32'h0;
    write_words[0] = 32'hFFFF_FFFF;
    write_words[5] = 32'h0000_0350;
    spi_write_burst(7'h7F, 6);
    spi_read_burst(REG_CONTROL, 4);
    check_word("CONTROL after a wrapping burst", read_words[0], 32'h0);
    check_word("COMMAND reads zero", read_words[1], 32'h0);
    check_word("STATUS after a wrapping burst", read_words[2], 32'h0);
    check_word("INT_ENABLE after a wrapping burst", read_words[3], 32'h0000_0350);

    // partial word at spi_cs_n rise is dropped
    reg_write(REG_SEARCH_DUMPS, 32'h0000_0101);
    spi_select();
    spi_shift({24'h0, 1'b0, REG_SEARCH_WINDOW}, 8, ignored);
    spi_shift(32'h0000_1234, 32, ignored);
    spi_shift(32'h0000_0707, 31, ignored);
    spi_deselect();
    spi_read_burst(REG_SEARCH_WINDOW, 2);
    check_word("SEARCH_WINDOW from a frame with a partial word", read_words[0], 32'h0000_1234);
    check_word("SEARCH_DUMPS after a partial word", read_words[1], 32'h0000_0101);

    // read cut short, then a slow spi_cs_n rise
    spi_select();
    spi_shift({24'h0, 1'b1, REG_ID}, 8, ignored);
    spi_shift(32'h0, 20, ignored);
    spi_deselect();
    cs_hold_ns = 200.0;
    reg_write(REG_SEARCH_WINDOW, 32'h0000_0000);
    expect_reg(REG_ID, reset_value(0), "ID after a read cut short");
    cs_hold_ns = 0.0;

    // START_SEARCH refused by the bounds with an empty snapshot
    reg_write(REG_INT_ENABLE, 32'h0);
    reg_write(REG_STATUS, STATUS_STICKY);
    for (int trial = 0; trial < 3; trial++) begin
      reg_write(REG_SEARCH_DUMPS, trial == 0 ? 32'h0000_0101 : (trial == 1 ? 32'h0000_0100 : 32'h0000_0001));
      reg_write(REG_COMMAND, START_SEARCH);
      expect_status(BOUND_ERROR, $sformatf("after a start with SEARCH_DUMPS case %0d", trial));
      check_irq(1'b0, "BOUND_ERROR masked");
      reg_write(REG_STATUS, BOUND_ERROR);
      expect_status(32'h0, "after clearing BOUND_ERROR");
    end
    reg_write(REG_SEARCH_DUMPS, 32'h0000_0101);

    // status bits against interrupt enables
    reg_read(REG_DOPPLER_STEP, value);
    reg_write(REG_COMMAND, START_SEARCH);
    reg_write(REG_CONTROL, CAPTURE_ENABLE);
    reg_write(REG_DOPPLER_STEP, ~value);
    expect_status(CAPTURE_BUSY | BUSY_ERROR | BOUND_ERROR, "with an idle capture and two errors");
    expect_reg(REG_DOPPLER_STEP, value, "DOPPLER_STEP written during a capture");
    check_irq(1'b0, "errors with interrupts disabled");
    reg_write(REG_INT_ENABLE, BOUND_ERROR);
    check_irq(1'b1, "BOUND_ERROR enabled");
    reg_write(REG_INT_ENABLE, SEARCH_DONE | CAPTURE_DONE | BIST_DONE);
    check_irq(1'b0, "only done bits enabled");
    reg_write(REG_INT_ENABLE, BIST_FAIL);
    check_irq(1'b0, "BIST_FAIL enabled with two errors and no fail");
    reg_write(REG_INT_ENABLE, BUSY_ERROR);
    check_irq(1'b1, "BUSY_ERROR enabled");
    reg_write(REG_STATUS, 32'hFFFF_FCFF);
    expect_status(CAPTURE_BUSY | BUSY_ERROR | BOUND_ERROR, "after writing ones to all but the error bits");
    reg_write(REG_STATUS, BOUND_ERROR);
    expect_status(CAPTURE_BUSY | BUSY_ERROR, "after clearing BOUND_ERROR alone");
    check_irq(1'b1, "BUSY_ERROR still set");
    reg_write(REG_STATUS, 32'h0);
    check_irq(1'b1, "writing zero to STATUS");
    reg_write(REG_STATUS, BUSY_ERROR);
    check_irq(1'b0, "BUSY_ERROR cleared");
    reg_write(REG_CONTROL, 32'h0);
    expect_status(32'h0, "after clearing CAPTURE_ENABLE of an idle capture");

    // capture enable refused in the same write as SOFT_RESET
    reg_write(REG_CONTROL, SOFT_RESET | CAPTURE_ENABLE);
    expect_reg(REG_CONTROL, SOFT_RESET, "CONTROL after SOFT_RESET with CAPTURE_ENABLE");
    expect_status(BUSY_ERROR, "after SOFT_RESET with CAPTURE_ENABLE");
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_STATUS, BUSY_ERROR);

    // snapshot and a reference search
    basic_snapshot(words);
    capture_snapshot(words, FE_FAST_NS, "spi_resets");
    write_search_config(0, search_word(0, 0));
    reg_write(REG_INT_ENABLE, SEARCH_DONE);
    start_and_time(search_timeout(0), "reference search", cycles, start_ns, seen);
    check_pass_cycles(0, cycles, "reference search");
    expect_status(SEARCH_DONE, "after the reference search");
    spi_read_burst(REG_PEAK, 32);
    compare_peaks("reference search", 0, 32, 1'b0);
    accept_expected();
    reg_write(REG_STATUS, SEARCH_DONE);
    check_irq(1'b0, "SEARCH_DONE cleared");

    // peak reads and refused writes during a search
    spi_read_burst(REG_CAPTURE_LAST_WORD, 8);
    for (int i = 0; i < 8; i++)
      config_words[i] = read_words[i];
    reg_write(REG_COMMAND, START_SEARCH);
    read_status(status);
    check_word("STATUS at the start of a search", status, SEARCH_BUSY);
    spi_read_burst(REG_PEAK, 8);
    compare_peaks("bank 0 table read during the streaming part", 0, 8, 1'b1);
    for (int i = 0; i < 8; i++)
      write_words[i] = ~config_words[i];
    spi_write_burst(REG_CAPTURE_LAST_WORD, 8);
    read_status(status);
    check_word("STATUS after writes during a search", status, SEARCH_BUSY | BUSY_ERROR);
    reg_write(REG_STATUS, BUSY_ERROR);
    read_status(status);
    check_word("STATUS after clearing BUSY_ERROR during a search", status, SEARCH_BUSY);
    reg_write(REG_COMMAND, START_SEARCH);
    reg_write(REG_INT_ENABLE, SEARCH_DONE | CAPTURE_DONE);
    read_status(status);
    check_word("STATUS after a start during a search", status, SEARCH_BUSY | BUSY_ERROR);
    if (status[0] !== 1'b1)
      fail("search ended before the refused writes were checked");
    wait_irq(search_timeout(0), "SEARCH_DONE after refused writes", seen);
    expect_status(SEARCH_DONE | BUSY_ERROR, "after a search with refused writes");
    spi_read_burst(REG_CAPTURE_LAST_WORD, 8);
    for (int i = 0; i < 8; i++)
      check_word($sformatf("register 0x%02h written during a search", 5 + i), read_words[i], config_words[i]);
    expect_reg(REG_INT_ENABLE, SEARCH_DONE | CAPTURE_DONE, "INT_ENABLE written during a search");
    spi_read_burst(REG_PEAK, 32);
    compare_peaks("search with refused writes", 0, 32, 1'b0);
    reg_write(REG_STATUS, STATUS_STICKY);
    check_irq(1'b0, "status cleared");

    // soft reset in mid-search
    reg_write(REG_INT_ENABLE, SEARCH_DONE);
    reg_write(REG_COMMAND, START_SEARCH);
    read_status(status);
    check_word("STATUS before the soft reset", status, SEARCH_BUSY);
    reg_write(REG_CONTROL, SOFT_RESET | CAPTURE_ENABLE);
    expect_reg(REG_CONTROL, SOFT_RESET, "CONTROL after a soft reset with capture enabled");
    read_status(status);
    check_word("STATUS during soft reset, BUSY_ERROR aside", status & ~BUSY_ERROR, 32'h0);
    reg_write(REG_STATUS, BUSY_ERROR);
    spi_read_burst(REG_SNAPSHOT_WORDS, 8);
    check_word("SNAPSHOT_WORDS kept by soft reset", read_words[0], 32'(words));
    for (int i = 1; i < 7; i++)
      check_word($sformatf("register 0x%02h kept by soft reset", 6 + i), read_words[i], config_words[i + 1]);
    check_word("BIST_RESULT after soft reset", read_words[7], 32'h0);
    spi_read_burst(REG_PEAK, 32);
    for (int i = 0; i < 32; i++)
      check_word($sformatf("peak table word %0d after soft reset", i), read_words[i], 32'h0);
    for (int i = 0; i < 32; i++)
      previous_peaks[i] = 32'h0;

    // requests while SOFT_RESET is held
    reg_write(REG_COMMAND, START_SEARCH);
    expect_status(BUSY_ERROR, "after START_SEARCH during soft reset");
    reg_write(REG_STATUS, BUSY_ERROR);
    reg_write(REG_COMMAND, START_BIST);
    expect_status(BUSY_ERROR, "after START_BIST during soft reset");
    reg_write(REG_STATUS, BUSY_ERROR);
    reg_write(REG_CONTROL, SOFT_RESET | CAPTURE_ENABLE);
    expect_reg(REG_CONTROL, SOFT_RESET, "CONTROL with capture enable refused during soft reset");
    expect_status(BUSY_ERROR, "after capture enable during soft reset");
    reg_write(REG_STATUS, BUSY_ERROR);

    // the aborted search must not resume
    reg_write(REG_CONTROL, 32'h0);
    wait_cycles(longint'(segments) * (taps + 256) + 1000);
    expect_status(32'h0, "after the aborted search's time");
    check_irq(1'b0, "after the aborted search's time");

    // release and start in one burst, table read before the last dump
    reg_write(REG_CONTROL, SOFT_RESET);
    write_words[0] = 32'h0;
    write_words[1] = START_SEARCH;
    spi_write_burst(REG_CONTROL, 2);
    spi_read_burst(REG_PEAK, 8);
    compare_peaks("bank 0 table read during a search after soft reset", 0, 8, 1'b1);
    wait_irq(search_timeout(0), "SEARCH_DONE after soft reset", seen);
    expect_status(SEARCH_DONE, "after the search that followed soft reset");
    spi_read_burst(REG_PEAK, 32);
    compare_peaks("search after soft reset", 0, 32, 1'b0);
    accept_expected();
    reg_write(REG_STATUS, SEARCH_DONE);
    check_irq(1'b0, "SEARCH_DONE cleared");
  endtask

  // ================================================================
  // Run bist
  // ================================================================

  task automatic check_bist_cycles(input longint cycles, input string what);
    note($sformatf("%s took %0d cycles", what, cycles));
    if (cycles < BIST_CYCLES_MIN || cycles > BIST_CYCLES_MAX)
      fail($sformatf("%s took %0d cycles, outside %0d to %0d",
                     what, cycles, BIST_CYCLES_MIN, BIST_CYCLES_MAX));
  endtask

  task automatic run_bist();
    logic [31:0] status;
    longint      start_edge;
    longint      cycles;
    bit          seen;
    int          words;
    int          rises;

    basic_snapshot(words);
    chip_reset();
    identify();
    expect_reg(REG_BIST_RESULT, 32'h0, "BIST_RESULT after reset");

    // refused during a capture
    start_capture(16);
    reg_write(REG_COMMAND, START_BIST);
    expect_status(CAPTURE_BUSY | BUSY_ERROR, "after START_BIST during a capture");
    #(200.0);
    fe_capture_stream(0, 16, FE_FAST_NS);
    finish_capture(16, BUSY_ERROR, "16 words before BIST");

    // full run with refused requests while busy
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_INT_ENABLE, BIST_DONE);
    reg_write(REG_COMMAND, START_BIST);
    start_edge = cs_rise_edge;
    spi_read_burst(REG_STATUS, 4);
    check_word("STATUS at BIST start", read_words[0], BIST_BUSY);
    check_word("SNAPSHOT_WORDS at BIST start", read_words[3], 32'h0);
    reg_write(REG_COMMAND, START_SEARCH);
    reg_write(REG_COMMAND, START_BIST);
    reg_write(REG_SEARCH_WINDOW, 32'h0000_0123);
    reg_write(REG_CONTROL, CAPTURE_ENABLE);
    read_status(status);
    check_word("STATUS after requests during BIST", status, BIST_BUSY | BUSY_ERROR);
    if (status[2] !== 1'b1)
      fail("BIST ended before the refused requests were checked");
    wait_irq(80000, "BIST_DONE", seen);
    cycles = seen ? (irq_rise_edge - start_edge) : -1;
    $display("FIGURE bist_cycles %0d", cycles);
    check_bist_cycles(cycles, "BIST with refused requests");
    spi_read_burst(REG_CONTROL, 13);
    check_word("CONTROL after capture enable during BIST", read_words[0], 32'h0);
    check_word("STATUS after BIST", read_words[2], BIST_DONE | BUSY_ERROR);
    check_word("SNAPSHOT_WORDS after BIST", read_words[5], 32'h0);
    check_word("SEARCH_WINDOW written during BIST", read_words[6], 32'h0);
    check_word("BIST_RESULT", read_words[12], 32'h0);
    if ((read_words[2] & BIST_FAIL) != 32'h0)
      fail("BIST_FAIL is set after a BIST of fault-free memories");
    reg_write(REG_STATUS, BIST_DONE | BUSY_ERROR);
    check_irq(1'b0, "BIST_DONE cleared");

    // empty snapshot after BIST
    write_search_config(0, search_word(0, 0));
    reg_write(REG_COMMAND, START_SEARCH);
    expect_status(BOUND_ERROR, "after a start with the snapshot emptied by BIST");
    reg_write(REG_STATUS, BOUND_ERROR);

    // refused during a search
    capture_snapshot(words, FE_FAST_NS, "bist");
    reg_write(REG_INT_ENABLE, SEARCH_DONE);
    reg_write(REG_COMMAND, START_SEARCH);
    reg_write(REG_COMMAND, START_BIST);
    expect_status(SEARCH_BUSY | BUSY_ERROR, "after START_BIST during a search");
    wait_irq(search_timeout(0), "SEARCH_DONE with a refused BIST", seen);
    expect_status(SEARCH_DONE | BUSY_ERROR, "after a search with a refused BIST");
    spi_read_burst(REG_PEAK, 32);
    compare_peaks("search with a refused BIST", 0, 32, 1'b0);
    accept_expected();
    reg_write(REG_STATUS, STATUS_STICKY);

    // both start bits: the search wins
    reg_write(REG_COMMAND, START_SEARCH | START_BIST);
    expect_status(SEARCH_BUSY | BUSY_ERROR, "after both start bits");
    wait_irq(search_timeout(0), "SEARCH_DONE after both start bits", seen);
    expect_status(SEARCH_DONE | BUSY_ERROR, "after both start bits");
    expect_reg(REG_SNAPSHOT_WORDS, 32'(words), "SNAPSHOT_WORDS after a refused BIST");
    spi_read_burst(REG_PEAK, 32);
    compare_peaks("search started with both bits", 0, 32, 1'b0);
    reg_write(REG_STATUS, STATUS_STICKY);
    check_irq(1'b0, "status cleared");

    // soft reset in mid-BIST
    reg_write(REG_INT_ENABLE, BIST_DONE);
    reg_write(REG_COMMAND, START_BIST);
    expect_status(BIST_BUSY, "at the second BIST start");
    reg_write(REG_CONTROL, SOFT_RESET);
    expect_status(32'h0, "after soft reset in mid-BIST");
    spi_read_burst(REG_PEAK, 32);
    for (int i = 0; i < 32; i++)
      check_word($sformatf("peak table word %0d after soft reset", i), read_words[i], 32'h0);
    reg_write(REG_CONTROL, 32'h0);
    wait_cycles(30000);
    expect_status(32'h0, "after the aborted BIST's time");
    expect_reg(REG_BIST_RESULT, 32'h0, "BIST_RESULT after an aborted BIST");
    check_irq(1'b0, "aborted BIST");

    // clean BIST after the soft reset
    reg_write(REG_COMMAND, START_BIST);
    start_edge = cs_rise_edge;
    wait_irq(80000, "BIST_DONE after soft reset", seen);
    check_bist_cycles(seen ? (irq_rise_edge - start_edge) : -1, "BIST after soft reset");
    spi_read_burst(REG_STATUS, 11);
    check_word("STATUS after the last BIST", read_words[0], BIST_DONE);
    check_word("SNAPSHOT_WORDS after the last BIST", read_words[3], 32'h0);
    check_word("BIST_RESULT after the last BIST", read_words[10], 32'h0);
    reg_write(REG_STATUS, BIST_DONE);
    check_irq(1'b0, "BIST_DONE cleared");

    // passing BIST with BIST_FAIL enabled alone
    reg_write(REG_INT_ENABLE, BIST_FAIL);
    rises = irq_rises;
    reg_write(REG_COMMAND, START_BIST);
    wait_bist_polled(80000, "BIST with BIST_FAIL enabled", status);
    check_word("STATUS after a passing BIST with BIST_FAIL enabled", status, BIST_DONE);
    expect_reg(REG_BIST_RESULT, 32'h0, "BIST_RESULT after a passing BIST with BIST_FAIL enabled");
    if (irq_rises != rises || irq !== 1'b0)
      fail($sformatf("irq rose %0d times and is %b after a passing BIST with BIST_FAIL enabled",
                     irq_rises - rises, irq));
    reg_write(REG_STATUS, BIST_DONE | BIST_FAIL);
    expect_status(32'h0, "after writing 1 to BIST_DONE and BIST_FAIL of a passing BIST");
    check_irq(1'b0, "passing BIST with BIST_FAIL enabled");

    // soft reset keeps the BIST_FAIL enable
    reg_write(REG_CONTROL, SOFT_RESET);
    expect_reg(REG_INT_ENABLE, BIST_FAIL, "INT_ENABLE during soft reset");
    reg_write(REG_CONTROL, 32'h0);
    expect_reg(REG_INT_ENABLE, BIST_FAIL, "INT_ENABLE after soft reset");
    expect_status(32'h0, "after soft reset with BIST_FAIL enabled");
    check_irq(1'b0, "soft reset with BIST_FAIL enabled");

    run_search_ends();
  endtask

  // ================================================================
  // Run capture_edges
  // ================================================================

  task automatic run_capture_edges();
    logic [31:0] dumps;
    longint      cycles;
    real         start_ns;
    bit          seen;
    int          words;
    int          window_limit;

    basic_snapshot(words);
    chip_reset();
    identify();
    write_search_config(0, search_word(0, 0));

    // capture aborted by clearing CAPTURE_ENABLE, partial word dropped
    start_capture(words);
    #(200.0);
    fe_period_ns = FE_FAST_NS;
    fe_filler(2);
    fe_stream(0, 40 * 16 + 5);
    #(200.0);
    spi_read_burst(REG_STATUS, 4);
    check_word("STATUS in mid-capture", read_words[0], CAPTURE_BUSY);
    check_word("SNAPSHOT_WORDS in mid-capture", read_words[3], 32'd40);
    reg_write(REG_CONTROL, 32'h0);
    fe_filler(64);
    spi_read_burst(REG_CONTROL, 6);
    check_word("CONTROL after the abort", read_words[0], 32'h0);
    check_word("STATUS after the abort", read_words[2], 32'h0);
    check_word("SNAPSHOT_WORDS after the abort", read_words[5], 32'd40);
    check_irq(1'b0, "aborted capture");

    // captured length, not the memory size, bounds the search
    reg_write(REG_COMMAND, START_SEARCH);
    expect_status(BOUND_ERROR, "after a start beyond the 40 captured words");
    reg_write(REG_STATUS, BOUND_ERROR);

    // soft reset in mid-capture
    reg_write(REG_CONTROL, CAPTURE_ENABLE);
    #(200.0);
    fe_filler(2);
    fe_stream(0, 20 * 16 + 3);
    reg_write(REG_CONTROL, SOFT_RESET);
    fe_filler(32);
    spi_read_burst(REG_CONTROL, 6);
    check_word("CONTROL after a soft reset in mid-capture", read_words[0], SOFT_RESET);
    check_word("STATUS after a soft reset in mid-capture", read_words[2], 32'h0);
    check_word("SNAPSHOT_WORDS after a soft reset in mid-capture", read_words[5], 32'd20);
    reg_write(REG_CONTROL, 32'h0);

    // restart at 488.28125 ns, search refused while the capture runs
    reg_write(REG_CONTROL, CAPTURE_ENABLE);
    spi_read_burst(REG_STATUS, 4);
    check_word("STATUS after the restart", read_words[0], CAPTURE_BUSY);
    check_word("SNAPSHOT_WORDS after the restart", read_words[3], 32'h0);
    #(200.0);
    fork
      fe_capture_stream(0, words, FE_REAL_NS);
    join_none
    #(FE_REAL_NS * 16.0 * 10.0);
    reg_write(REG_COMMAND, START_SEARCH);
    reg_write(REG_DOPPLER_PHASE, ~search_word(0, 3));
    spi_read_burst(REG_STATUS, 4);
    check_word("STATUS after requests during a capture", read_words[0], CAPTURE_BUSY | BUSY_ERROR);
    if (read_words[3] < 32'd8 || read_words[3] > 32'd12)
      fail($sformatf("SNAPSHOT_WORDS is %0d after about ten words at 488.28125 ns", read_words[3]));
    expect_reg(REG_DOPPLER_PHASE, search_word(0, 3), "DOPPLER_PHASE written during a capture");
    finish_capture(words, BUSY_ERROR, "488.28125 ns capture");

    // fe_clk keeps running after the capture is complete
    fe_period_ns = FE_FAST_NS;
    fe_filler(64);
    spi_read_burst(REG_STATUS, 4);
    check_word("STATUS with fe_clk running after completion", read_words[0], 32'h0);
    check_word("SNAPSHOT_WORDS with fe_clk running after completion", read_words[3], 32'(words));

    // search of the 488.28125 ns snapshot
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_INT_ENABLE, SEARCH_DONE);
    start_and_time(search_timeout(0), "SEARCH_DONE, 488.28125 ns snapshot", cycles, start_ns, seen);
    if (seen) begin
      check_pass_cycles(0, cycles, "488.28125 ns snapshot");
      expect_status(SEARCH_DONE, "after the search of the 488.28125 ns snapshot");
      spi_read_burst(REG_PEAK, 32);
      compare_peaks("search of the 488.28125 ns snapshot", 0, 32, 1'b0);
      accept_expected();
    end
    reg_write(REG_STATUS, SEARCH_DONE);

    // capture enable refused during a search
    reg_write(REG_COMMAND, START_SEARCH);
    reg_write(REG_CONTROL, CAPTURE_ENABLE);
    spi_read_burst(REG_CONTROL, 6);
    check_word("CONTROL after capture enable during a search", read_words[0], 32'h0);
    check_word("STATUS after capture enable during a search", read_words[2], SEARCH_BUSY | BUSY_ERROR);
    check_word("SNAPSHOT_WORDS after capture enable during a search", read_words[5], 32'(words));
    wait_irq(search_timeout(0), "SEARCH_DONE after a refused capture", seen);
    expect_status(SEARCH_DONE | BUSY_ERROR, "after a search with a refused capture");
    spi_read_burst(REG_PEAK, 32);
    compare_peaks("search with a refused capture", 0, 32, 1'b0);
    reg_write(REG_STATUS, STATUS_STICKY);

    // last legal window of the captured length
    dumps        = search_word(0, 1);
    window_limit = 16 * words - 2048 * int'(dumps[2:0]) * int'(dumps[10:8]) - 255;
    if (window_limit < 0 || window_limit > 16383)
      fail($sformatf("acq_basic leaves no legal window (%0d)", window_limit));
    else begin
      reg_write(REG_SEARCH_WINDOW, 32'(window_limit + 1));
      reg_write(REG_COMMAND, START_SEARCH);
      expect_status(BOUND_ERROR, $sformatf("after a start at window %0d", window_limit + 1));
      reg_write(REG_STATUS, BOUND_ERROR);
      reg_write(REG_SEARCH_WINDOW, 32'(window_limit));
      reg_write(REG_COMMAND, START_SEARCH);
      expect_status(SEARCH_BUSY, $sformatf("after a start at window %0d", window_limit));
      wait_irq(search_timeout(0), "SEARCH_DONE at the last legal window", seen);
      expect_status(SEARCH_DONE, "after the search at the last legal window");
      reg_write(REG_STATUS, SEARCH_DONE);
    end

    // single-word capture
    capture_snapshot(1, FE_FAST_NS, "single word");

    // chip reset in mid-capture
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_CAPTURE_LAST_WORD, 32'd11);
    reg_write(REG_CONTROL, CAPTURE_ENABLE);
    #(200.0);
    fork
      fe_capture_stream(0, 12, FE_FAST_NS);
    join_none
    #(FE_FAST_NS * 16.0 * 3.0);
    expect_status(CAPTURE_BUSY, "just before a chip reset in mid-capture");
    chip_reset();
    wait_front_end("chip reset in mid-capture");
    spi_read_burst(REG_ID, 8);
    check_word("ID after a chip reset in mid-capture", read_words[0], reset_value(0));
    check_word("CONTROL after a chip reset in mid-capture", read_words[1], 32'h0);
    check_word("STATUS after a chip reset in mid-capture", read_words[3], 32'h0);
    check_word("INT_ENABLE after a chip reset in mid-capture", read_words[4], 32'h0);
    check_word("CAPTURE_LAST_WORD after a chip reset in mid-capture", read_words[5], 32'h3FF);
    check_word("SNAPSHOT_WORDS after a chip reset in mid-capture", read_words[6], 32'h0);
    check_word("SEARCH_WINDOW after a chip reset", read_words[7], 32'h0);

    // front end on clk in test mode
    reg_write(REG_CAPTURE_LAST_WORD, 32'd1);
    reg_write(REG_INT_ENABLE, CAPTURE_DONE);
    reg_write(REG_CONTROL, CAPTURE_ENABLE);
    #(200.0);
    fe_period_ns = FE_FAST_NS;
    fe_filler(2);
    test_mode_edges(31);
    spi_read_burst(REG_STATUS, 4);
    check_word("STATUS after 31 samples in test mode", read_words[0], CAPTURE_BUSY);
    check_word("SNAPSHOT_WORDS after 31 samples in test mode", read_words[3], 32'd1);
    check_irq(1'b0, "second word not complete in test mode");
    test_mode_edges(1);
    wait_irq(100, "CAPTURE_DONE after 32 samples in test mode", seen);
    spi_read_burst(REG_STATUS, 4);
    check_word("STATUS after 32 samples in test mode", read_words[0], CAPTURE_DONE);
    check_word("SNAPSHOT_WORDS after 32 samples in test mode", read_words[3], 32'd2);
    reg_write(REG_STATUS, CAPTURE_DONE);
    check_irq(1'b0, "CAPTURE_DONE of the test-mode capture cleared");

    run_capture_ends();
  endtask

  // ================================================================
  // Operation ends
  // ================================================================

  // clk edge grid from the pads
  task automatic clk_grid();
    @(posedge clk);
    #(0.01);
    grid_edge = clk_edges;
    grid_ns   = $realtime - 0.01;
    @(posedge clk);
    grid_period_ns = $realtime - grid_ns;
  endtask

  function automatic real edge_ns(input longint index);
    return grid_ns + real'(index - grid_edge) * grid_period_ns;
  endfunction

  // first clk edge after a time that lies between edges
  function automatic longint edge_after(input real time_ns);
    return grid_edge + longint'($floor((time_ns - grid_ns) / grid_period_ns)) + 1;
  endfunction

  // one-word write whose 40th rising spi_sck edge falls at edge40_ns
  task automatic reg_write_at(input logic [6:0] address, input logic [31:0] value, input real edge40_ns);
    real lead_ns;
    lead_ns = edge40_ns - 79.0 * SPI_HALF_NS - $realtime;
    if (lead_ns < 0.0)
      fail($sformatf("write to 0x%02h placed %0.1f ns too late", address, -lead_ns));
    else
      #(lead_ns);
    reg_write(address, value);
  endtask

  // Swept writes put their 40th spi_sck edge a quarter or three quarters
  // of a clk period after an edge. The edge that takes such a write is
  // found once per phase from the irq rise of a refused COMMAND, so that
  // every later verdict rests on the pads alone.
  task automatic measure_write_latency(input logic [31:0] busy);
    real    edge40_ns;
    longint taken;
    int     rises;
    for (int phase = 0; phase < 2; phase++) begin
      clk_grid();
      edge40_ns = edge_ns(grid_edge + 400) + (0.25 + 0.5 * phase) * grid_period_ns;
      rises     = irq_rises;
      reg_write_at(REG_COMMAND, START_SEARCH | START_BIST, edge40_ns);
      wait_cycles(8);
      if (irq_rises != rises + 1) begin
        fail($sformatf("irq rose %0d times after a refused COMMAND", irq_rises - rises));
        write_latency[phase] = 4;
      end
      else begin
        taken                = irq_rise_edge - 1;
        write_latency[phase] = taken - edge_after(edge40_ns);
        if (edge_ns(taken) - edge40_ns > 4.0 * grid_period_ns)
          fail($sformatf("write taken %0.2f ns after its 40th spi_sck edge, over four clk periods",
                         edge_ns(taken) - edge40_ns));
      end
      expect_status(busy | BUSY_ERROR, "after a refused COMMAND");
      reg_write(REG_STATUS, BUSY_ERROR);
      check_irq(1'b0, "BUSY_ERROR of the refused COMMAND cleared");
    end
    note($sformatf("writes taken %0d and %0d edges after the first clk edge past spi_sck edge 40",
                   write_latency[0], write_latency[1]));
  endtask

  // edge that takes a write placed at offset half periods from a quarter period past anchor
  function automatic longint swept_edge(input longint anchor, input int offset);
    return anchor + (offset >>> 1) + 1 + write_latency[offset & 1];
  endfunction

  function automatic real swept_ns(input longint anchor, input int offset);
    return edge_ns(anchor) + (0.25 + 0.5 * real'(offset)) * grid_period_ns;
  endfunction

  // A request is refused exactly when it is taken no later than the edge
  // that sets the DONE bit. With the DONE bit and BUSY_ERROR both on irq,
  // a refusal raises irq one edge after the request, and an acceptance
  // finds irq already raised by the DONE bit.
  task automatic check_end_order(input bit refused, input longint taken, input longint rise, input string what);
    if (rise < 0)
      fail($sformatf("%s: irq did not rise", what));
    else if (refused && rise != taken + 1)
      fail($sformatf("%s: refused, but irq rose %0d edges after the edge that took it, not 1",
                     what, rise - taken));
    else if (!refused && rise > taken)
      fail($sformatf("%s: accepted, but the DONE bit raised irq %0d edges after the edge that took it",
                     what, rise - taken));
  endtask

  task automatic fe_blank_stream(input int words);
    fe_busy      = 1'b1;
    fe_period_ns = FE_SWEEP_NS;
    fe_filler(2 + 16 * words + 4);
    fe_busy      = 1'b0;
  endtask

  task automatic blank_capture(input int words, input string what);
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_CAPTURE_LAST_WORD, 32'(words - 1));
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_write(REG_CONTROL, CAPTURE_ENABLE);
    #(200.0);
    fe_blank_stream(words);
    wait_cycles(8);
    spi_read_burst(REG_STATUS, 4);
    check_word($sformatf("STATUS after %s", what), read_words[0], CAPTURE_DONE);
    check_word($sformatf("SNAPSHOT_WORDS after %s", what), read_words[3], 32'(words));
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_STATUS, STATUS_STICKY);
    check_irq(1'b0, $sformatf("%s cleared", what));
  endtask

  // One capture at 60 ns with a request swept across its end. The last
  // sample's fe_clk edge lies half a clk period before the anchor edge.
  task automatic capture_end_trial(input end_request_t request, input int words, input int offset,
                                   output longint anchor, output longint taken, output longint rise,
                                   output real edge40_ns, output real last_sample_ns);
    real    span_ns;
    real    stream_ns;
    int     rises;

    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_CAPTURE_LAST_WORD, 32'(words - 1));
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_write(REG_CONTROL, CAPTURE_ENABLE);
    check_irq(1'b0, "before a swept capture");

    // sample 0 at the third fe_clk edge
    clk_grid();
    span_ns        = real'(1 + 16 * words) * FE_SWEEP_NS + FE_SWEEP_NS / 2.0;
    anchor         = edge_after($realtime + 2500.0 + span_ns);
    last_sample_ns = edge_ns(anchor) - 0.5 * grid_period_ns;
    stream_ns      = last_sample_ns - span_ns;
    edge40_ns      = swept_ns(anchor, offset);
    taken          = swept_edge(anchor, offset);
    rises          = irq_rises;
    fe_busy        = 1'b1;
    fork
      begin
        #(stream_ns - $realtime);
        fe_blank_stream(words);
      end
    join_none

    case (request)
      END_SEARCH:    reg_write_at(REG_COMMAND, START_SEARCH, edge40_ns);
      END_BIST:      reg_write_at(REG_COMMAND, START_BIST, edge40_ns);
      END_LAST_WORD: reg_write_at(REG_CAPTURE_LAST_WORD, 32'h155, edge40_ns);
      END_CLEAR:     reg_write_at(REG_CONTROL, 32'h0, edge40_ns);
      default:       ;
    endcase
    wait_front_end("swept capture");
    wait_cycles(8);

    rise = (irq_rises == rises) ? -1 : irq_rise_edge;
    if (irq_rises > rises + 1)
      fail($sformatf("irq rose %0d times at the end of a swept capture", irq_rises - rises));
    spi_read_burst(REG_CONTROL, 6);
  endtask

  // Search, BIST start or CAPTURE_LAST_WORD write across a capture's end
  task automatic sweep_capture_end(input end_request_t request, input int words);
    longint      anchor;
    longint      taken;
    longint      rise;
    real         edge40_ns;
    real         last_sample_ns;
    logic [31:0] status;
    logic [31:0] last_word;
    logic [31:0] snapshot;
    logic [31:0] expected;
    bit          refused;
    bit          seen;
    int          refusals;
    int          acceptances;
    string       name;
    string       what;

    case (request)
      END_SEARCH: name = "START_SEARCH";
      END_BIST:   name = "START_BIST";
      default:    name = "CAPTURE_LAST_WORD write";
    endcase
    refusals    = 0;
    acceptances = 0;

    for (int offset = -6; offset <= 5; offset++) begin
      capture_end_trial(request, words, offset, anchor, taken, rise, edge40_ns, last_sample_ns);
      what      = $sformatf("%s at %0.2f ns from the last sample of %0d words",
                            name, edge40_ns - last_sample_ns, words);
      status    = read_words[2];
      last_word = read_words[4];
      snapshot  = read_words[5];
      refused   = status[9];
      refusals    = refusals + int'(refused);
      acceptances = acceptances + int'(!refused);
      if (irq !== 1'b1)
        fail($sformatf("%s: irq is %b with CAPTURE_DONE enabled", what, irq));
      if (status[8])
        fail($sformatf("%s: BOUND_ERROR on a window of exactly the captured length", what));
      check_end_order(refused, taken, rise, what);

      expected = CAPTURE_DONE | (refused ? BUSY_ERROR : 32'h0);
      if (!refused && request == END_SEARCH)
        expected = expected | SEARCH_BUSY;
      if (!refused && request == END_BIST)
        expected = expected | BIST_BUSY;
      check_word($sformatf("STATUS, %s", what), status, expected);
      check_word($sformatf("CAPTURE_LAST_WORD, %s", what), last_word,
                 (request == END_LAST_WORD && !refused) ? 32'h155 : 32'(words - 1));
      check_word($sformatf("SNAPSHOT_WORDS, %s", what), snapshot,
                 (request == END_BIST && !refused) ? 32'h0 : 32'(words));

      // accepted search runs to its end
      if (status[0]) begin
        reg_write(REG_STATUS, CAPTURE_DONE);
        check_irq(1'b0, $sformatf("CAPTURE_DONE cleared, %s", what));
        wait_irq(search_timeout(0), $sformatf("SEARCH_DONE, %s", what), seen);
        expect_status(SEARCH_DONE, $sformatf("after the search, %s", what));
      end

      // accepted BIST stopped by a soft reset
      if (status[2]) begin
        reg_write(REG_CONTROL, SOFT_RESET);
        reg_write(REG_CONTROL, 32'h0);
      end
      reg_write(REG_STATUS, STATUS_STICKY);
      check_irq(1'b0, $sformatf("STATUS cleared, %s", what));
    end

    note($sformatf("%s across the end of %0d words: %0d refused, %0d accepted", name, words, refusals, acceptances));
    if (refusals == 0 || acceptances == 0)
      fail($sformatf("%s sweep did not cross the end of the capture", name));
  endtask

  // CAPTURE_ENABLE cleared across the end of a four-word capture
  task automatic sweep_capture_clear();
    longint      anchor;
    longint      taken;
    longint      rise;
    longint      done_lag;
    longint      done_edge;
    real         edge40_ns;
    real         last_sample_ns;
    logic [31:0] status;
    logic [31:0] snapshot;
    bit          done;
    int          rises;
    int          stopped;
    int          completed;
    string       what;

    // reference end edge
    capture_end_trial(END_NONE, 4, 0, anchor, taken, rise, edge40_ns, last_sample_ns);
    check_word("STATUS after the reference capture", read_words[2], CAPTURE_DONE);
    check_word("SNAPSHOT_WORDS after the reference capture", read_words[5], 32'd4);
    done_lag = rise - 1 - anchor;
    note($sformatf("four-word capture ends %0d edges after the last sample", done_lag + 1));
    reg_write(REG_STATUS, STATUS_STICKY);
    check_irq(1'b0, "reference capture cleared");
    stopped   = 0;
    completed = 0;

    for (int offset = -10; offset <= 7; offset++) begin
      capture_end_trial(END_CLEAR, 4, offset, anchor, taken, rise, edge40_ns, last_sample_ns);
      done_edge = anchor + done_lag;
      what     = $sformatf("clear at %0.2f ns from the last sample, taken %0d edges from the end",
                           edge40_ns - last_sample_ns, taken - done_edge);
      status   = read_words[2];
      snapshot = read_words[5];
      done     = status[5];
      if (done)
        completed = completed + 1;
      else
        stopped = stopped + 1;

      check_word($sformatf("CONTROL, %s", what), read_words[0], 32'h0);
      check_word($sformatf("STATUS, %s", what), status, done ? CAPTURE_DONE : 32'h0);
      if (done != (rise >= 0))
        fail($sformatf("%s: CAPTURE_DONE is %b, but irq %s", what, done, (rise >= 0) ? "rose" : "stayed low"));
      if (done && taken < done_edge)
        fail($sformatf("%s: CAPTURE_DONE set after a clear taken before the capture's end", what));
      if (!done && taken > done_edge)
        fail($sformatf("%s: no CAPTURE_DONE, though the capture ended before the clear", what));
      if (rise > taken + 1)
        fail($sformatf("%s: irq rose %0d edges after the edge that took the clear", what, rise - taken));
      if (rise > taken && edge_ns(rise) - edge40_ns > 5.0 * grid_period_ns)
        fail($sformatf("%s: irq rose %0.2f ns after spi_sck edge 40 of the clear", what, edge_ns(rise) - edge40_ns));
      if (snapshot != 32'd3 && snapshot != 32'd4)
        fail($sformatf("%s: SNAPSHOT_WORDS is %0d, not 3 or 4", what, snapshot));
      if (done && snapshot != 32'd4)
        fail($sformatf("%s: CAPTURE_DONE with SNAPSHOT_WORDS %0d", what, snapshot));
      if (edge_ns(taken) < last_sample_ns && snapshot != 32'd3)
        fail($sformatf("%s: SNAPSHOT_WORDS is %0d after a clear before the last sample", what, snapshot));

      // nothing more after the clear
      rises = irq_rises;
      fe_filler(40);
      spi_read_burst(REG_STATUS, 4);
      check_word($sformatf("STATUS later, %s", what), read_words[0], status);
      check_word($sformatf("SNAPSHOT_WORDS later, %s", what), read_words[3], snapshot);
      if (irq_rises != rises)
        fail($sformatf("%s: irq rose later", what));
      reg_write(REG_STATUS, STATUS_STICKY);
      check_irq(1'b0, $sformatf("STATUS cleared, %s", what));
    end

    note($sformatf("clear across the end of four words: %0d stopped, %0d complete", stopped, completed));
    if (stopped == 0 || completed == 0)
      fail("clear sweep did not cross the end of the capture");
  endtask

  task automatic run_capture_ends();
    chip_reset();
    identify();
    reg_write(REG_SEARCH_WINDOW, 32'd1);
    reg_write(REG_SEARCH_DUMPS, 32'h0000_0101);
    reg_write(REG_INT_ENABLE, STATUS_STICKY);

    // capture held by a stopped fe_clk
    reg_write(REG_CAPTURE_LAST_WORD, 32'd3);
    reg_write(REG_CONTROL, CAPTURE_ENABLE);
    measure_write_latency(CAPTURE_BUSY);

    sweep_capture_clear();
    sweep_capture_end(END_SEARCH, 144);
    sweep_capture_end(END_BIST, 151);
    sweep_capture_end(END_LAST_WORD, 151);
    reg_write(REG_CONTROL, 32'h0);
  endtask

  // START_SEARCH whose edge is known, for a search end that can be predicted
  task automatic timed_search(output longint taken);
    real edge40_ns;
    clk_grid();
    edge40_ns = edge_ns(grid_edge + 400) + 0.25 * grid_period_ns;
    reg_write_at(REG_COMMAND, START_SEARCH, edge40_ns);
    taken = edge_after(edge40_ns) + write_latency[0];
  endtask

  // Search and BIST starts across the end of a search of 144 words
  task automatic run_search_ends();
    longint      taken;
    longint      rise;
    longint      start_edge;
    longint      release_edge;
    longint      duration;
    longint      anchor;
    real         edge40_ns;
    logic [31:0] status;
    logic [31:0] expected;
    bit          running;
    bit          refused;
    bit          seen;
    int          rises;
    int          refusals;
    int          acceptances;
    string       name;
    string       what;

    chip_reset();
    identify();
    reg_write(REG_SEARCH_WINDOW, 32'd1);
    reg_write(REG_SEARCH_DUMPS, 32'h0000_0101);
    reg_write(REG_INT_ENABLE, STATUS_STICKY);
    blank_capture(144, "capture of 144 words");

    reg_write(REG_COMMAND, START_SEARCH);
    measure_write_latency(SEARCH_BUSY);
    wait_irq(search_timeout(0), "SEARCH_DONE of the first search", seen);
    reg_write(REG_STATUS, STATUS_STICKY);
    check_irq(1'b0, "first search cleared");

    // search length
    timed_search(start_edge);
    release_edge = cs_rise_edge;
    wait_irq(search_timeout(0), "SEARCH_DONE of the timed search", seen);
    duration = irq_rise_edge - 1 - start_edge;
    note($sformatf("search of 144 words takes %0d cycles, %0d from the rising spi_cs_n",
                   duration, irq_rise_edge - release_edge));
    check_search_cycles(1, 1, seen ? (irq_rise_edge - release_edge) : -1, "timed search of 144 words");
    expect_status(SEARCH_DONE, "after the timed search");
    reg_write(REG_STATUS, STATUS_STICKY);
    check_irq(1'b0, "timed search cleared");

    for (int kind = 0; kind < 2; kind++) begin
      name        = kind == 0 ? "START_SEARCH" : "START_BIST";
      refusals    = 0;
      acceptances = 0;
      running     = 1'b0;
      for (int offset = -6; offset <= 5; offset++) begin
        if (!running)
          timed_search(start_edge);
        running = 1'b0;
        clk_grid();
        anchor    = start_edge + duration - write_latency[0];
        edge40_ns = swept_ns(anchor, offset);
        taken     = swept_edge(anchor, offset);
        what      = $sformatf("%s at offset %0d, taken %0d edges from the expected SEARCH_DONE edge",
                              name, offset, taken - start_edge - duration);
        rises     = irq_rises;
        reg_write_at(REG_COMMAND, kind == 0 ? START_SEARCH : START_BIST, edge40_ns);
        wait_cycles(8);
        rise = (irq_rises == rises) ? -1 : irq_rise_edge;
        if (irq_rises > rises + 1)
          fail($sformatf("%s: irq rose %0d times", what, irq_rises - rises));
        spi_read_burst(REG_STATUS, 4);
        status  = read_words[0];
        refused = status[9];
        refusals    = refusals + int'(refused);
        acceptances = acceptances + int'(!refused);
        if (irq !== 1'b1)
          fail($sformatf("%s: irq is %b with SEARCH_DONE enabled", what, irq));
        check_end_order(refused, taken, rise, what);

        expected = SEARCH_DONE | (refused ? BUSY_ERROR : (kind == 0 ? SEARCH_BUSY : BIST_BUSY));
        check_word($sformatf("STATUS, %s", what), status, expected);
        check_word($sformatf("SNAPSHOT_WORDS, %s", what), read_words[3],
                   (kind == 1 && !refused) ? 32'h0 : 32'd144);

        // the accepted search is the next one swept
        if (kind == 0 && !refused && status[0]) begin
          start_edge = taken;
          running    = 1'b1;
        end

        // accepted BIST stopped, snapshot taken again
        if (status[2]) begin
          reg_write(REG_CONTROL, SOFT_RESET);
          reg_write(REG_CONTROL, 32'h0);
          blank_capture(144, $sformatf("capture after %s", what));
        end
        reg_write(REG_STATUS, STATUS_STICKY);
        check_irq(1'b0, $sformatf("STATUS cleared, %s", what));
      end
      if (running) begin
        wait_irq(search_timeout(0), "SEARCH_DONE of the last swept search", seen);
        reg_write(REG_STATUS, STATUS_STICKY);
        check_irq(1'b0, "last swept search cleared");
      end
      note($sformatf("%s across a search end: %0d refused, %0d accepted", name, refusals, acceptances));
      if (refusals == 0 || acceptances == 0)
        fail($sformatf("%s sweep did not cross the end of the search", name));
    end
  endtask

  // ================================================================
  // Main
  // ================================================================

  initial begin : main
    string test;
    init_pads();
    if (!$value$plusargs("test=%s", test))
      test = "";
    #(100.0);
    note($sformatf("run %s, clk %0.4f ns", test, clk_period_ns));

    case (test)
      "spi_resets":    begin watchdog_ns = 2.0e6; run_spi_resets();    end
      "bist":          begin watchdog_ns = 8.0e6; run_bist();          end
      "capture_edges": begin watchdog_ns = 1.2e7; run_capture_edges(); end
      "acq_basic",
      "two_searches",
      "dumps2",
      "edges",
      "bound",
      "max_window",
      "saturation",
      "workload",
      "gating":        begin watchdog_ns = 4.0e6; run_case(test);      end
      default:         fail($sformatf("unknown test '%s'", test));
    endcase

    finish_run();
  end

endmodule
