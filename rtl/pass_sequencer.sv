// ------------------------------------------------------------------
// pass_sequencer.sv    Segment, millisecond and dump schedule of a search
// ------------------------------------------------------------------

module pass_sequencer
  import acq_pkg::*;
#(
  parameter int TREE_STAGES = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [2:0] dumps,
  input  logic [2:0] dump_ms,
  input  logic       code_ready,
  output logic       busy,
  output logic       done,
  output logic       head_load,
  output logic       head_jump,
  output logic       head_advance,
  output logic       head_mark,
  output logic       nco_load,
  output logic       nco_jump,
  output logic       nco_advance,
  output logic       nco_mark,
  output logic       code_swap,
  output logic       tail_next,
  output logic       coherent_read,
  output logic [7:0] coherent_read_phase,
  output logic       coherent_write,
  output logic [7:0] coherent_write_phase,
  output logic       coherent_overwrite,
  output logic       square_next,
  output logic       noncoherent_accumulate,
  output logic       noncoherent_read,
  output logic       noncoherent_write,
  output logic [7:0] noncoherent_address,
  output logic       peak_clear,
  output logic       peak_update,
  output logic       peak_flush,
  output logic [7:0] peak_phase
);

  // ------------------------------------------------------------------
  // Schedule
  // ------------------------------------------------------------------

  // Ages count clock edges from the replay position register. The
  // sample is selected at age 3, wiped into the head of the delay line
  // at 4, and its partial sum leaves the tree at 4 + TREE_STAGES.
  localparam int REMAINDER     = 2048 - (SEGMENTS - 1) * TAPS;
  localparam int SEGMENT_END   = TAPS + 254;
  localparam int FIRST_OUTPUT  = TAPS - 1;
  localparam int NCO_AGE       = 3;
  localparam int DELAY_AGE     = 4;
  localparam int READ_AGE      = 2 + TREE_STAGES;
  localparam int WRITE_AGE     = 4 + TREE_STAGES;
  localparam int SEGMENT_WIDTH = $clog2(SEGMENTS);
  localparam int INDEX_WIDTH   = $clog2(SEGMENT_END + 1);

  // Dump cycles count from the first noncoherent read of the coherent
  // memory (cycle 0). The dump state is entered READ_AGE cycles earlier,
  // right after the last sample address, while the last accumulate
  // reads drain. Phase p is read at 2p, squared from 2p + 2, and
  // written and sorted at 2p + 5.
  localparam int DUMP_FIRST    = -READ_AGE;
  localparam int LAST_READ     = 510;
  localparam int FIRST_SQUARE  = 2;
  localparam int LAST_SQUARE   = 512;
  localparam int FIRST_WRITE   = 5;
  localparam int LAST_WRITE    = 515;
  localparam int FLUSH         = 516;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CODE,
    STREAM,
    DUMP
  } state_t;

  state_t                   state;
  logic [INDEX_WIDTH-1:0]   index;
  logic [SEGMENT_WIDTH-1:0] segment;
  logic [2:0]               millisecond;
  logic [2:0]               dump;
  logic signed [10:0]       dump_cycle;

  logic                     launch;
  logic                     streaming;
  logic                     last_segment;
  logic                     segment_end;
  logic                     dump_end;
  logic                     last_dump;
  logic                     output_valid;
  logic                     first_segment;
  logic                     dump_finish;
  logic                     in_dump;

  // ------------------------------------------------------------------
  // Stream position
  // ------------------------------------------------------------------

  assign launch        = ((state == IDLE) && start || (state == WAIT_CODE)) && code_ready;
  assign streaming     = state == STREAM;
  assign last_segment  = segment == SEGMENT_WIDTH'(SEGMENTS - 1);
  assign segment_end   = streaming && (index == INDEX_WIDTH'(SEGMENT_END));
  assign dump_end      = segment_end && last_segment && (millisecond == dump_ms - 3'd1);
  assign last_dump     = dump == dumps - 3'd1;
  assign output_valid  = streaming && (index >= INDEX_WIDTH'(FIRST_OUTPUT));
  assign first_segment = (segment == '0) && (millisecond == 3'd0);
  assign in_dump       = state == DUMP;
  assign dump_finish   = in_dump && (dump_cycle == 11'(FLUSH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      index       <= '0;
      segment     <= '0;
      millisecond <= '0;
      dump        <= '0;
      dump_cycle  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= STREAM;
          end else if (start) begin
            state <= WAIT_CODE;
          end
          index       <= '0;
          segment     <= '0;
          millisecond <= '0;
          dump        <= '0;
        end

        WAIT_CODE: begin
          if (launch) begin
            state <= STREAM;
          end
        end

        STREAM: begin
          if (dump_end) begin
            state      <= DUMP;
            dump_cycle <= 11'(DUMP_FIRST);
          end
          if (segment_end) begin
            index <= '0;
            if (last_segment) begin
              segment     <= '0;
              millisecond <= (millisecond == dump_ms - 3'd1) ? 3'd0 : millisecond + 3'd1;
            end else begin
              segment <= segment + 1'b1;
            end
          end else begin
            index <= index + 1'b1;
          end
        end

        default: begin
          dump_cycle <= dump_cycle + 11'sd1;
          if (dump_finish) begin
            if (last_dump) begin
              state <= IDLE;
            end else begin
              state <= STREAM;
              dump  <= dump + 3'd1;
            end
          end
        end
      endcase
    end
  end

  // The search ends at the edge that sets SEARCH_DONE: busy holds
  // through the cycle of the done pulse, so a request in that cycle
  // still sees the search running.
  assign busy = (state != IDLE) || done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= dump_finish && last_dump;
    end
  end

  // ------------------------------------------------------------------
  // Replay controls
  // ------------------------------------------------------------------

  // head_load, head_jump and head_advance act on the next sample, and
  // head_mark on the current one as it passes the next segment start.
  assign head_load    = launch;
  assign head_jump    = segment_end && !dump_end || dump_finish && !last_dump;
  assign head_advance = streaming && !segment_end;
  assign head_mark    = streaming && (index == INDEX_WIDTH'(last_segment ? REMAINDER : TAPS));

  // ------------------------------------------------------------------
  // Control pipeline
  // ------------------------------------------------------------------

  logic [3:0] nco_pipe   [NCO_AGE];
  logic       swap_pipe  [DELAY_AGE];
  logic       tail_pipe  [DELAY_AGE-1];
  logic [1:0] phase_pipe [WRITE_AGE];
  logic       read_valid;
  logic       read_overwrite;
  logic       write_valid;
  logic [7:0] read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < NCO_AGE; a++) begin
        nco_pipe[a] <= '0;
      end
      for (int a = 0; a < DELAY_AGE; a++) begin
        swap_pipe[a] <= 1'b0;
      end
      for (int a = 0; a < DELAY_AGE - 1; a++) begin
        tail_pipe[a] <= 1'b0;
      end
      for (int a = 0; a < WRITE_AGE; a++) begin
        phase_pipe[a] <= '0;
      end
    end else begin
      nco_pipe[0]   <= {head_load, head_jump, head_advance, head_mark};
      swap_pipe[0]  <= head_load | head_jump;
      tail_pipe[0]  <= streaming & last_segment;
      phase_pipe[0] <= {output_valid, first_segment};
      for (int a = 1; a < NCO_AGE; a++) begin
        nco_pipe[a] <= nco_pipe[a-1];
      end
      for (int a = 1; a < DELAY_AGE; a++) begin
        swap_pipe[a] <= swap_pipe[a-1];
      end
      for (int a = 1; a < DELAY_AGE - 1; a++) begin
        tail_pipe[a] <= tail_pipe[a-1];
      end
      for (int a = 1; a < WRITE_AGE; a++) begin
        phase_pipe[a] <= phase_pipe[a-1];
      end
    end
  end

  assign {nco_load, nco_jump, nco_advance, nco_mark} = nco_pipe[NCO_AGE-1];

  // The last segment flag leaves one cycle early, because the delay line
  // and every bank register their own copy next to its many loads.
  assign code_swap = swap_pipe[DELAY_AGE-1];
  assign tail_next = tail_pipe[DELAY_AGE-2];

  assign {read_valid, read_overwrite}      = phase_pipe[READ_AGE-1];
  assign {write_valid, coherent_overwrite} = phase_pipe[WRITE_AGE-1];

  // ------------------------------------------------------------------
  // Coherent accumulate
  // ------------------------------------------------------------------

  // Every segment gives exactly 256 outputs, so free-running phase
  // counters stay aligned with them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count           <= 8'd0;
      coherent_write_phase <= 8'd0;
    end else if (launch) begin
      read_count           <= 8'd0;
      coherent_write_phase <= 8'd0;
    end else begin
      if (read_valid) begin
        read_count <= read_count + 8'd1;
      end
      if (write_valid) begin
        coherent_write_phase <= coherent_write_phase + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Noncoherent phase
  // ------------------------------------------------------------------

  // Dump controls are decoded from the coming dump cycle and registered,
  // so they reach the four banks straight from flops. square_next leads
  // the squaring of I by one cycle, because each bank registers it again
  // next to its squarer.
  logic signed [10:0] upcoming;
  logic [7:0]         upcoming_half;
  logic               upcoming_read;
  logic               upcoming_lead;
  logic               upcoming_square;
  logic               upcoming_write;
  logic               dump_read;
  logic [7:0]         dump_read_phase;

  assign upcoming        = dump_cycle + 11'sd1;
  assign upcoming_half   = upcoming[8:1];
  assign upcoming_read   = in_dump && !upcoming[0] && (upcoming >= 0) && (upcoming <= 11'(LAST_READ));
  assign upcoming_lead   = in_dump && upcoming[0] && (upcoming >= 11'(FIRST_SQUARE - 1)) && (upcoming <= 11'(LAST_SQUARE - 1));
  assign upcoming_square = in_dump && !upcoming[0] && (upcoming >= 11'(FIRST_SQUARE)) && (upcoming <= 11'(LAST_SQUARE));
  assign upcoming_write  = in_dump && upcoming[0] && (upcoming >= 11'(FIRST_WRITE)) && (upcoming <= 11'(LAST_WRITE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_read              <= 1'b0;
      dump_read_phase        <= 8'd0;
      square_next            <= 1'b0;
      noncoherent_accumulate <= 1'b0;
      noncoherent_read       <= 1'b0;
      noncoherent_write      <= 1'b0;
      noncoherent_address    <= 8'd0;
      peak_clear             <= 1'b0;
      peak_update            <= 1'b0;
      peak_flush             <= 1'b0;
      peak_phase             <= 8'd0;
    end else begin
      dump_read              <= upcoming_read;
      dump_read_phase        <= upcoming_half;
      square_next            <= upcoming_lead;
      noncoherent_accumulate <= dump != 3'd0;
      noncoherent_read       <= upcoming_square && (dump != 3'd0);
      noncoherent_write      <= upcoming_write;
      noncoherent_address    <= upcoming[0] ? upcoming_half - 8'd2 : upcoming_half - 8'd1;
      peak_clear             <= dump_end && last_dump;
      peak_update            <= upcoming_write && last_dump;
      peak_flush             <= in_dump && last_dump && (upcoming == 11'(FLUSH));
      peak_phase             <= upcoming_half - 8'd2;
    end
  end

  assign coherent_read       = read_valid && !read_overwrite || dump_read;
  assign coherent_read_phase = dump_read ? dump_read_phase : read_count;
  assign coherent_write      = write_valid;

endmodule
