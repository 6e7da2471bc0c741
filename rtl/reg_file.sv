// ------------------------------------------------------------------
// reg_file.sv    Register map, request checks and interrupt
// ------------------------------------------------------------------

module reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_write,
  input  logic         bus_read,
  input  logic [6:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic [31:0]  bus_rdata,
  output logic         soft_reset,
  output logic         capture_enable,
  output logic [9:0]   capture_last_word,
  output logic [13:0]  search_window,
  output logic [2:0]   search_dumps,
  output logic [2:0]   dump_ms,
  output logic [31:0]  doppler_step,
  output logic [31:0]  doppler_phase,
  output logic [19:0]  bank_prn,
  output logic [3:0]   bank_enable,
  output logic         start_search,
  output logic         start_bist,
  input  logic         search_busy,
  input  logic         search_done,
  input  logic         word_written,
  input  logic         capture_busy,
  input  logic         capture_done,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [11:0]  bist_result,
  input  logic [511:0] peak_power,
  input  logic [127:0] peak_phase,
  output logic         irq
);

  // ------------------------------------------------------------------
  // Address map
  // ------------------------------------------------------------------

  localparam logic [6:0] ADDR_ID                = 7'h00;
  localparam logic [6:0] ADDR_CONTROL           = 7'h01;
  localparam logic [6:0] ADDR_COMMAND           = 7'h02;
  localparam logic [6:0] ADDR_STATUS            = 7'h03;
  localparam logic [6:0] ADDR_INT_ENABLE        = 7'h04;
  localparam logic [6:0] ADDR_CAPTURE_LAST_WORD = 7'h05;
  localparam logic [6:0] ADDR_SNAPSHOT_WORDS    = 7'h06;
  localparam logic [6:0] ADDR_SEARCH_WINDOW     = 7'h07;
  localparam logic [6:0] ADDR_SEARCH_DUMPS      = 7'h08;
  localparam logic [6:0] ADDR_DOPPLER_STEP      = 7'h09;
  localparam logic [6:0] ADDR_DOPPLER_PHASE     = 7'h0A;
  localparam logic [6:0] ADDR_BANK_PRN          = 7'h0B;
  localparam logic [6:0] ADDR_BANK_ENABLE       = 7'h0C;
  localparam logic [6:0] ADDR_BIST_RESULT       = 7'h0D;
  localparam logic [6:0] ADDR_PEAK_FIRST        = 7'h10;
  localparam logic [6:0] ADDR_PEAK_LAST         = 7'h2F;

  localparam logic [15:0] ID_CODE    = 16'h4241;

  // VERSION (0x02) comes from tie cells that a metal-only change can
  // rewire (id_version)
  logic [7:0] id_version_value;

  // ------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------

  id_version u_id_version (.version(id_version_value));

  logic        write_control;
  logic        write_command;
  logic        write_status;
  logic        write_int_enable;
  logic        write_config;
  logic        operation_active;
  logic        capture_blocked;
  logic        capture_start;
  logic        capture_refused;
  logic        search_request;
  logic        search_refused_busy;
  logic        search_refused_bound;
  logic        search_accept;
  logic        bist_request;
  logic        bist_refused;
  logic        bist_accept;
  logic        config_refused;
  logic        busy_error_event;
  logic        bound_fail;
  logic [5:0]  search_ms;
  logic [16:0] search_span;
  logic [10:0] snapshot_words;
  logic        search_done_flag;
  logic        capture_done_flag;
  logic        bist_done_flag;
  logic        bound_error;
  logic        busy_error;
  logic [5:0]  int_enable;
  logic [4:0]  event_flags;
  logic        bist_fail;
  logic [31:0] status_value;
  logic [31:0] int_enable_value;
  logic [31:0] bank_prn_value;
  logic [31:0] peak_value;
  logic        peak_selected;
  logic [31:0] read_value;
  logic [3:0]  peak_index;
  logic [4:0]  peak_offset;

  // ------------------------------------------------------------------
  // Write decode
  // ------------------------------------------------------------------

  assign write_control    = bus_write && (bus_addr == ADDR_CONTROL);
  assign write_command    = bus_write && (bus_addr == ADDR_COMMAND);
  assign write_status     = bus_write && (bus_addr == ADDR_STATUS);
  assign write_int_enable = bus_write && (bus_addr == ADDR_INT_ENABLE);

  always_comb begin
    case (bus_addr)
      ADDR_CAPTURE_LAST_WORD: write_config = bus_write;
      ADDR_SEARCH_WINDOW:     write_config = bus_write;
      ADDR_SEARCH_DUMPS:      write_config = bus_write;
      ADDR_DOPPLER_STEP:      write_config = bus_write;
      ADDR_DOPPLER_PHASE:     write_config = bus_write;
      ADDR_BANK_PRN:          write_config = bus_write;
      ADDR_BANK_ENABLE:       write_config = bus_write;
      default:                write_config = 1'b0;
    endcase
  end

  // ------------------------------------------------------------------
  // Request checks
  // ------------------------------------------------------------------

  // A start pulse counts as active until the unit's busy flag follows it.
  assign operation_active = search_busy | capture_busy | bist_busy | start_search | start_bist;
  assign capture_blocked  = search_busy | bist_busy | start_search | start_bist | soft_reset;

  // capture enable, refused on a rising write only
  assign capture_start   = write_control && bus_wdata[1] && !bus_wdata[0] && !capture_enable && !capture_blocked;
  assign capture_refused = write_control && bus_wdata[1] && !capture_enable && (capture_blocked || bus_wdata[0]);

  // search start
  assign search_request       = write_command && bus_wdata[0];
  assign search_refused_busy  = search_request && (operation_active || soft_reset);
  assign search_refused_bound = search_request && !search_refused_busy && bound_fail;
  assign search_accept        = search_request && !search_refused_busy && !bound_fail;

  // BIST start, search takes priority
  assign bist_request = write_command && bus_wdata[1];
  assign bist_refused = bist_request && (operation_active || soft_reset || bus_wdata[0]);
  assign bist_accept  = bist_request && !bist_refused;

  // configuration is frozen while anything runs
  assign config_refused = write_config && operation_active;

  assign busy_error_event = capture_refused | search_refused_busy | bist_refused | config_refused;

  // ------------------------------------------------------------------
  // Snapshot bound
  // ------------------------------------------------------------------

  // The span is registered to keep the multiply and add out of the write
  // cycle. It lags a configuration write by one cycle, which no start can
  // hit because bus writes are at least one SPI word apart.
  assign search_ms = search_dumps * dump_ms;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_span <= 17'd0;
    end else begin
      search_span <= 17'(search_window) + 17'd255 + {search_ms, 11'd0};
    end
  end

  assign bound_fail = (search_dumps == 3'd0) || (dump_ms == 3'd0) || (search_span > {2'b00, snapshot_words, 4'b0000});

  // ------------------------------------------------------------------
  // Control and configuration
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset     <= 1'b0;
      capture_enable <= 1'b0;
    end else if (write_control) begin
      soft_reset     <= bus_wdata[0];
      capture_enable <= bus_wdata[1] && !bus_wdata[0] && (capture_enable || !capture_blocked);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_last_word <= 10'h3FF;
      search_window     <= 14'd0;
      search_dumps      <= 3'd1;
      dump_ms           <= 3'd1;
      doppler_step      <= 32'd0;
      doppler_phase     <= 32'd0;
      bank_prn          <= {5'd3, 5'd2, 5'd1, 5'd0};
      bank_enable       <= 4'hF;
    end else if (write_config && !operation_active) begin
      case (bus_addr)
        ADDR_CAPTURE_LAST_WORD: capture_last_word <= bus_wdata[9:0];
        ADDR_SEARCH_WINDOW:     search_window <= bus_wdata[13:0];
        ADDR_SEARCH_DUMPS:      {dump_ms, search_dumps} <= {bus_wdata[10:8], bus_wdata[2:0]};
        ADDR_DOPPLER_STEP:      doppler_step <= bus_wdata;
        ADDR_DOPPLER_PHASE:     doppler_phase <= bus_wdata;
        ADDR_BANK_PRN:          bank_prn <= {bus_wdata[28:24], bus_wdata[20:16], bus_wdata[12:8], bus_wdata[4:0]};
        ADDR_BANK_ENABLE:       bank_enable <= bus_wdata[3:0];
        default:                ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_enable <= 6'd0;
    end else if (write_int_enable) begin
      int_enable <= {bus_wdata[12], bus_wdata[9:8], bus_wdata[6:4]};
    end
  end

  // ------------------------------------------------------------------
  // Start pulses
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_search <= 1'b0;
      start_bist   <= 1'b0;
    end else begin
      start_search <= search_accept;
      start_bist   <= bist_accept;
    end
  end

  // ------------------------------------------------------------------
  // Snapshot length
  // ------------------------------------------------------------------

  // BIST overwrites the sample memories, so its start empties the snapshot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_words <= 11'd0;
    end else if (capture_start || bist_accept) begin
      snapshot_words <= 11'd0;
    end else if (word_written) begin
      snapshot_words <= snapshot_words + 11'd1;
    end
  end

  // ------------------------------------------------------------------
  // Status flags
  // ------------------------------------------------------------------

  // An event in the cycle of its write-1-to-clear wins. A capture whose
  // CAPTURE_ENABLE clear was taken before the cycle of its done pulse
  // was stopped, so it sets no CAPTURE_DONE.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done_flag  <= 1'b0;
      capture_done_flag <= 1'b0;
      bist_done_flag    <= 1'b0;
      bound_error       <= 1'b0;
      busy_error        <= 1'b0;
    end else begin
      search_done_flag  <= search_done || (search_done_flag && !(write_status && bus_wdata[4]));
      capture_done_flag <= (capture_done && capture_enable) || (capture_done_flag && !(write_status && bus_wdata[5]));
      bist_done_flag    <= bist_done || (bist_done_flag && !(write_status && bus_wdata[6]));
      bound_error       <= search_refused_bound || (bound_error && !(write_status && bus_wdata[8]));
      busy_error        <= busy_error_event || (busy_error && !(write_status && bus_wdata[9]));
    end
  end

  assign event_flags = {busy_error, bound_error, bist_done_flag, capture_done_flag, search_done_flag};

  // BIST_FAIL is the level of BIST_RESULT, not a flag, so a write 1 to
  // STATUS[12] leaves it and its interrupt as they are.
  assign bist_fail = |bist_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(event_flags & int_enable[4:0]) || (bist_fail && int_enable[5]);
    end
  end

  // ------------------------------------------------------------------
  // Read mux
  // ------------------------------------------------------------------

  assign status_value = {19'd0, bist_fail, 2'b00, busy_error, bound_error, 1'b0, bist_done_flag, capture_done_flag, search_done_flag, 1'b0, bist_busy, capture_busy, search_busy};

  assign int_enable_value = {19'd0, int_enable[5], 2'b00, int_enable[4:3], 1'b0, int_enable[2:0], 4'd0};
  assign bank_prn_value   = {3'd0, bank_prn[19:15], 3'd0, bank_prn[14:10], 3'd0, bank_prn[9:5], 3'd0, bank_prn[4:0]};

  // peak table, power and phase words interleaved
  assign peak_offset   = bus_addr[4:0] - ADDR_PEAK_FIRST[4:0];
  assign peak_index    = peak_offset[4:1];
  assign peak_selected = (bus_addr >= ADDR_PEAK_FIRST) && (bus_addr <= ADDR_PEAK_LAST);
  assign peak_value    = peak_offset[0] ? {24'd0, peak_phase[peak_index * 8 +: 8]} : peak_power[peak_index * 32 +: 32];

  always_comb begin
    case (bus_addr)
      ADDR_ID:                read_value = {ID_CODE, id_version_value, 8'(acq_pkg::TAPS)};
      ADDR_CONTROL:           read_value = {30'd0, capture_enable, soft_reset};
      ADDR_STATUS:            read_value = status_value;
      ADDR_INT_ENABLE:        read_value = int_enable_value;
      ADDR_CAPTURE_LAST_WORD: read_value = {22'd0, capture_last_word};
      ADDR_SNAPSHOT_WORDS:    read_value = {21'd0, snapshot_words};
      ADDR_SEARCH_WINDOW:     read_value = {18'd0, search_window};
      ADDR_SEARCH_DUMPS:      read_value = {21'd0, dump_ms, 5'd0, search_dumps};
      ADDR_DOPPLER_STEP:      read_value = doppler_step;
      ADDR_DOPPLER_PHASE:     read_value = doppler_phase;
      ADDR_BANK_PRN:          read_value = bank_prn_value;
      ADDR_BANK_ENABLE:       read_value = {28'd0, bank_enable};
      ADDR_BIST_RESULT:       read_value = {20'd0, bist_result};
      default:                read_value = peak_selected ? peak_value : 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= 32'd0;
    end else if (bus_read) begin
      bus_rdata <= read_value;
    end
  end

endmodule
