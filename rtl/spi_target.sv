// ------------------------------------------------------------------
// spi_target.sv    SPI mode 0 target and core bus crossing
// ------------------------------------------------------------------

module spi_target (
  input  logic        spi_clk,
  input  logic        spi_frame_rst_n,
  input  logic        spi_chip_rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  input  logic        clk,
  input  logic        chip_rst_n,
  output logic        bus_write,
  output logic        bus_read,
  output logic [6:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata
);

  localparam logic [1:0] PHASE_COMMAND    = 2'd0;
  localparam logic [1:0] PHASE_TURNAROUND = 2'd1;
  localparam logic [1:0] PHASE_DATA       = 2'd2;

  // frame state, spi_clk
  logic [30:0] shift_in;
  logic [4:0]  bit_count;
  logic [1:0]  phase;
  logic        read_frame;
  logic [6:0]  word_addr;
  logic [31:0] shift_out;
  logic        command_end;
  logic        turnaround_end;
  logic        word_end;
  logic        load_edge;
  logic        miso_bit;

  // held across frames, spi_clk
  logic        write_toggle;
  logic [6:0]  write_address;
  logic [31:0] write_word;
  logic        read_toggle;
  logic [6:0]  read_address;
  logic        read_ack_sync;

  // core side, clk
  logic        write_toggle_sync;
  logic        write_seen;
  logic        read_toggle_sync;
  logic        read_seen;
  logic        write_pending;
  logic        read_pending;
  logic        read_issued;
  logic        read_returned;
  logic [31:0] read_data;
  logic        read_ack;

  // ==================================================================
  // SPI clock domain
  // ==================================================================

  // ------------------------------------------------------------------
  // Frame decode
  // ------------------------------------------------------------------

  assign command_end    = (phase == PHASE_COMMAND) && (bit_count == 5'd7);
  assign turnaround_end = (phase == PHASE_TURNAROUND) && (bit_count == 5'd7);
  assign word_end       = (phase == PHASE_DATA) && (bit_count == 5'd31);
  assign load_edge      = turnaround_end || (word_end && read_frame);

  // Released by spi_cs_n falling, so the first rising spi_clk edge of a
  // frame already samples the read bit.
  always_ff @(posedge spi_clk or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      shift_in   <= 31'd0;
      bit_count  <= 5'd0;
      phase      <= PHASE_COMMAND;
      read_frame <= 1'b0;
      word_addr  <= 7'd0;
    end else begin
      shift_in  <= {shift_in[29:0], spi_mosi};
      bit_count <= bit_count + 5'd1;
      if (command_end) begin
        bit_count  <= 5'd0;
        read_frame <= shift_in[6];
        word_addr  <= {shift_in[5:0], spi_mosi};
        phase      <= shift_in[6] ? PHASE_TURNAROUND : PHASE_DATA;
      end
      if (turnaround_end) begin
        bit_count <= 5'd0;
        phase     <= PHASE_DATA;
      end
      if (word_end) begin
        word_addr <= word_addr + 7'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Write request
  // ------------------------------------------------------------------

  // Outside the frame reset, because spi_cs_n may rise before the core
  // has taken the word.
  always_ff @(posedge spi_clk or negedge spi_chip_rst_n) begin
    if (!spi_chip_rst_n) begin
      write_toggle  <= 1'b0;
      write_address <= 7'd0;
      write_word    <= 32'd0;
    end else if (word_end && !read_frame) begin
      write_toggle  <= !write_toggle;
      write_address <= word_addr;
      write_word    <= {shift_in, spi_mosi};
    end
  end

  // ------------------------------------------------------------------
  // Read request and prefetch
  // ------------------------------------------------------------------

  // The first word is requested with the command byte. Each load asks
  // for the next word at once, so a burst never waits for the core.
  always_ff @(posedge spi_clk or negedge spi_chip_rst_n) begin
    if (!spi_chip_rst_n) begin
      read_toggle  <= 1'b0;
      read_address <= 7'd0;
    end else if (command_end && shift_in[6]) begin
      read_toggle  <= !read_toggle;
      read_address <= {shift_in[5:0], spi_mosi};
    end else if (load_edge) begin
      read_toggle  <= !read_toggle;
      read_address <= read_address + 7'd1;
    end
  end

  sync_bit u_ack_sync (
    .clk   (spi_clk),
    .rst_n (spi_chip_rst_n),
    .d     (read_ack),
    .q     (read_ack_sync)
  );

  // a word that has not arrived by its load edge is sent as zero
  always_ff @(posedge spi_clk or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      shift_out <= 32'd0;
    end else if (load_edge) begin
      shift_out <= (read_ack_sync == read_toggle) ? read_data : 32'd0;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  // ------------------------------------------------------------------
  // Output
  // ------------------------------------------------------------------

  always_ff @(negedge spi_clk or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      miso_bit <= 1'b0;
    end else begin
      miso_bit <= shift_out[31];
    end
  end

  assign spi_miso    = miso_bit;
  assign spi_miso_en = !spi_cs_n && spi_chip_rst_n;

  // ==================================================================
  // Core clock domain
  // ==================================================================

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------

  sync_bit u_write_sync (
    .clk   (clk),
    .rst_n (chip_rst_n),
    .d     (write_toggle),
    .q     (write_toggle_sync)
  );

  sync_bit u_read_sync (
    .clk   (clk),
    .rst_n (chip_rst_n),
    .d     (read_toggle),
    .q     (read_toggle_sync)
  );

  // ------------------------------------------------------------------
  // Bus requests
  // ------------------------------------------------------------------

  assign write_pending = write_toggle_sync != write_seen;
  assign read_pending  = read_toggle_sync != read_seen;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      write_seen        <= 1'b0;
      read_seen         <= 1'b0;
      bus_write         <= 1'b0;
      bus_read          <= 1'b0;
      bus_addr          <= 7'd0;
      bus_wdata         <= 32'd0;
      read_issued       <= 1'b0;
    end else begin
      bus_write         <= 1'b0;
      bus_read          <= 1'b0;
      read_issued       <= 1'b0;
      if (write_pending) begin
        write_seen <= write_toggle_sync;
        bus_write  <= 1'b1;
        bus_addr   <= write_address;
        bus_wdata  <= write_word;
      end else if (read_pending) begin
        read_seen         <= read_toggle_sync;
        bus_read          <= 1'b1;
        bus_addr          <= read_address;
        read_issued       <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Read return
  // ------------------------------------------------------------------

  // bus_rdata is valid in the cycle after bus_read
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      read_returned       <= 1'b0;
      read_data           <= 32'd0;
      read_ack            <= 1'b0;
    end else begin
      read_returned       <= read_issued;
      if (read_returned) begin
        read_data <= bus_rdata;
        read_ack  <= !read_ack;
      end
    end
  end

endmodule
