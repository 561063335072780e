// ============================================================================
// trc_lane_input.sv  Pixel and coverage acceptance, frame states, slots
// ============================================================================

module trc_lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  // Pixels
  input  logic [19:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser,

  // Coverage and configuration, one FIFO head
  input  logic [15:0] cov_tdata,
  input  logic        cov_tvalid,
  output logic        cov_tready,
  input  logic        cov_tlast,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [11:0] cfg_address,
  input  logic [31:0] cfg_data,

  // Halo columns to the neighbors
  output logic        halo_left_out_valid,
  output logic [1:0]  halo_left_out_row,
  output logic [19:0] halo_left_out_data,
  output logic        halo_right_out_valid,
  output logic [1:0]  halo_right_out_row,
  output logic [19:0] halo_right_out_data,

  // Configuration entry, applied one edge after it leaves the FIFO head
  output logic        config_valid,
  output logic        config_memory_allowed,
  output logic [11:0] config_address,
  output logic [31:0] config_data,

  // Conditions of the next slot
  input  logic        credit_available,
  input  logic        pipeline_empty,
  input  logic        halo_left_ready,
  input  logic        halo_right_ready,
  output logic [1:0]  next_above_tag,
  output logic [1:0]  next_target_tag,
  output logic [1:0]  next_below_tag,

  // Line-buffer read on the accepting edge
  output logic        read_request,
  output logic [7:0]  read_address,

  // Slot accepted on the last edge
  output logic        write_cycle,
  output logic        accept_valid,
  output logic        accept_virtual,
  output logic [8:0]  accept_column,
  output logic        accept_parity,
  output logic [1:0]  accept_row_tag,
  output logic        accept_target_valid,
  output logic [1:0]  accept_target_tag,
  output logic [1:0]  accept_above_tag,
  output logic [1:0]  accept_below_tag,
  output logic        accept_target_first,
  output logic        accept_target_last,
  output logic        accept_line_first,
  output logic        accept_line_last,
  output logic [35:0] accept_pixel,
  output logic [35:0] previous_pixel,

  // Frame
  output logic [11:0] row_minus1,
  output logic [11:0] row_minus2,
  output logic [3:0]  line_framing,
  output logic [6:0]  frame_number
);

  typedef enum logic [2:0] {
    WAIT_RESUME,
    IDLE,
    ARMED,
    RUN,
    DRAIN
  } state_t;

  logic   clear;
  logic   frame_end;
  state_t state;
  state_t state_next;

  assign clear = ~rst_n | restart;

  // ==========================================================================
  // Input holding registers
  // ==========================================================================

  // Two entries per stream absorb the beat that arrives while the
  // registered ready falls.

  typedef struct packed {
    logic        user;
    logic        last;
    logic [19:0] data;
  } pixel_entry_t;

  typedef struct packed {
    logic        is_config;
    logic [43:0] payload;
  } stream_entry_t;

  pixel_entry_t  pixel_entry [2];
  stream_entry_t stream_entry [2];
  logic [1:0]    pixel_count;
  logic [1:0]    stream_count;
  logic          pixel_push;
  logic          pixel_pop;
  logic          stream_push;
  logic          stream_pop;
  logic [1:0]    pixel_count_next;
  logic [1:0]    stream_count_next;
  pixel_entry_t  pixel_incoming;
  stream_entry_t stream_incoming;

  assign pixel_push      = pix_tvalid & pix_tready;
  assign stream_push     = (cov_tvalid | cfg_valid) & cov_tready;

  always_comb begin
    pixel_incoming.user       = pix_tuser;
    pixel_incoming.last       = pix_tlast;
    pixel_incoming.data       = pix_tdata;
    stream_incoming.is_config = cfg_valid;
    stream_incoming.payload   = cfg_valid ? {cfg_address, cfg_data} : {27'b0, cov_tlast, cov_tdata};
  end

  assign pixel_count_next  = pixel_count + {1'b0, pixel_push} - {1'b0, pixel_pop};
  assign stream_count_next = stream_count + {1'b0, stream_push} - {1'b0, stream_pop};

  // A restart keeps the stream entries, which the coverage FIFO has already
  // handed over, and counts the push and pop of its first edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_count  <= '0;
      stream_count <= '0;
      pix_tready   <= 1'b0;
      cov_tready   <= 1'b0;
    end else if (restart) begin
      pixel_count  <= '0;
      stream_count <= stream_count_next;
      pix_tready   <= 1'b0;
      cov_tready   <= 1'b0;
    end else begin
      pixel_count  <= pixel_count_next;
      stream_count <= stream_count_next;
      pix_tready   <= (pixel_count_next != 2'd2) & (state_next != DRAIN);
      cov_tready   <= (stream_count_next != 2'd2) & (state_next != DRAIN);
    end
  end

  assign cfg_ready = cov_tready;

  always_ff @(posedge clk) begin
    if (pixel_pop) begin
      pixel_entry[0] <= pixel_entry[1];
    end
    if (pixel_push) begin
      pixel_entry[pixel_count[0] & ~pixel_pop] <= pixel_incoming;
    end
    if (stream_pop) begin
      stream_entry[0] <= stream_entry[1];
    end
    if (stream_push) begin
      stream_entry[stream_count[0] & ~stream_pop] <= stream_incoming;
    end
  end

  // ==========================================================================
  // Heads
  // ==========================================================================

  pixel_entry_t  pixel_head;
  stream_entry_t stream_head;
  logic          pixel_valid;
  logic          pixel_user;
  logic          pixel_last;
  logic          slice_valid;
  logic          slice_last;
  logic          entry_valid;
  logic [11:0]   entry_address;
  logic [31:0]   entry_data;
  logic          entry_frame_start;
  logic          entry_frame_valid;
  logic          entry_resume;

  assign pixel_head        = pixel_entry[0];
  assign stream_head       = stream_entry[0];
  assign pixel_valid       = pixel_count != '0;
  assign pixel_user        = pixel_head.user;
  assign pixel_last        = pixel_head.last;
  assign slice_valid       = (stream_count != '0) & ~stream_head.is_config;
  assign slice_last        = stream_head.payload[16];
  assign entry_valid       = (stream_count != '0) & stream_head.is_config;
  assign entry_address     = stream_head.payload[43:32];
  assign entry_data        = stream_head.payload[31:0];
  assign entry_frame_start = entry_address == trc_pkg::ADDRESS_FRAME_START;
  assign entry_frame_valid = entry_data[11:0] >= 12'd2;
  assign entry_resume      = entry_address == trc_pkg::ADDRESS_RESUME;

  // ==========================================================================
  // Next slot
  // ==========================================================================

  // The slot that accepts column c of row L solves row L-2 at columns 511
  // and 0 (c = 0 and 1) and row L-1 at column c-1 otherwise. In the drain
  // the counters run on through two virtual rows without pixels.
  logic        slot_phase;
  logic [8:0]  column_next;
  logic [11:0] row_next;
  logic [11:0] last_row;
  logic        minus1_valid;
  logic        minus2_valid;
  logic        drain_second;
  logic        drain_complete;
  logic        early;
  logic [11:0] target_row;
  logic        target_valid;
  logic        target_first;
  logic        target_last;
  logic        line_first;
  logic        line_last;
  logic        halo_ok;
  logic        slot_open;
  logic        real_commit;
  logic        virtual_commit;
  logic        commit;
  logic        row_end;
  logic        framing_error;

  assign early        = column_next <= 9'd1;
  assign target_row   = early ? row_minus2 : row_minus1;
  assign target_valid = early ? minus2_valid : minus1_valid;
  assign target_first = target_row == '0;
  assign target_last  = target_row == last_row;
  assign line_first   = row_minus1 == '0;
  assign line_last    = row_minus1 == last_row;

  assign next_target_tag = target_row[1:0];
  assign next_above_tag  = target_first ? target_row[1:0] : target_row[1:0] - 2'd1;
  assign next_below_tag  = target_last ? target_row[1:0] : target_row[1:0] + 2'd1;

  assign halo_ok   = ~target_valid
                   | ((column_next != 9'd0) | halo_right_ready) & ((column_next != 9'd1) | halo_left_ready);
  assign slot_open = ~slot_phase & halo_ok & (~target_valid | credit_available);

  assign real_commit    = slot_open & pixel_valid & slice_valid
                        & ((state == RUN) | ((state == ARMED) & pixel_user));
  assign virtual_commit = slot_open & (state == DRAIN) & ~drain_complete;
  assign commit         = real_commit | virtual_commit;
  assign row_end        = column_next == 9'd511;

  assign framing_error = (pixel_last != row_end) | (slice_last != row_end)
                       | (pixel_user & ((row_next != '0) | (column_next != '0)));

  assign read_request = commit & ((column_next == 9'd1) | ((column_next[0] == 1'b0) & (column_next != 9'd0)));
  assign read_address = column_next[8:1];

  // ==========================================================================
  // Pops and frame states
  // ==========================================================================

  logic pixel_discard;
  logic slice_discard;
  logic entry_take;
  logic frame_begin;

  assign pixel_discard = pixel_valid & ~pixel_user
                       & ((state == WAIT_RESUME) | (state == IDLE) | (state == ARMED));
  assign slice_discard = slice_valid & ((state == WAIT_RESUME) | (state == IDLE));
  assign entry_take    = entry_valid & (state != DRAIN);
  assign frame_begin   = entry_take & entry_frame_start & entry_frame_valid & (state == IDLE);

  assign pixel_pop  = real_commit | pixel_discard;
  assign stream_pop = real_commit | slice_discard | entry_take;

  assign frame_end = (state == DRAIN) & drain_complete & pipeline_empty & ~accept_valid;

  always_comb begin
    state_next = state;
    case (state)
      WAIT_RESUME: begin
        if (entry_take & entry_resume) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (frame_begin) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (real_commit) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (real_commit & row_end & (row_next == last_row)) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (frame_end) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = WAIT_RESUME;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= WAIT_RESUME;
    end else begin
      state <= state_next;
    end
  end

  // Frame number, assigned by the top to every FRAME_START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_number <= '0;
    end else if (frame_begin) begin
      frame_number <= entry_data[22:16];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_phase     <= 1'b0;
      column_next    <= '0;
      row_next       <= '0;
      minus1_valid   <= 1'b0;
      minus2_valid   <= 1'b0;
      drain_second   <= 1'b0;
      drain_complete <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
      if (frame_begin) begin
        column_next    <= '0;
        row_next       <= '0;
        minus1_valid   <= 1'b0;
        minus2_valid   <= 1'b0;
        drain_second   <= 1'b0;
        drain_complete <= 1'b0;
      end else if (commit) begin
        column_next <= column_next + 9'd1;
        if (row_end) begin
          row_next     <= row_next + 12'd1;
          minus1_valid <= 1'b1;
          minus2_valid <= minus1_valid;
          drain_second <= state == DRAIN;
        end
        if (drain_second & (column_next == 9'd1)) begin
          drain_complete <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      last_row <= entry_data[11:0] - 12'd1;
    end
    if (commit & row_end) begin
      row_minus1 <= row_next;
      row_minus2 <= row_minus1;
    end
  end

  // Framing flags of the rows in flight
  always_ff @(posedge clk) begin
    if (real_commit) begin
      if (column_next == 9'd0) begin
        line_framing[row_next[1:0]] <= framing_error;
      end else if (framing_error) begin
        line_framing[row_next[1:0]] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Accepted slot
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (clear) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      accept_virtual      <= virtual_commit;
      accept_column       <= column_next;
      accept_parity       <= row_next[0];
      accept_row_tag      <= row_next[1:0];
      accept_target_valid <= target_valid;
      accept_target_tag   <= next_target_tag;
      accept_above_tag    <= next_above_tag;
      accept_below_tag    <= next_below_tag;
      accept_target_first <= target_first;
      accept_target_last  <= target_last;
      accept_line_first   <= line_first;
      accept_line_last    <= line_last;
    end
    if (real_commit) begin
      accept_pixel   <= {stream_head.payload[15:0], pixel_head.data};
      previous_pixel <= accept_pixel;
    end
  end

  assign write_cycle = slot_phase;

  // Halo output registers, edge 1 of the halo latency
  always_ff @(posedge clk) begin
    if (clear) begin
      halo_left_out_valid  <= 1'b0;
      halo_right_out_valid <= 1'b0;
    end else begin
      halo_left_out_valid  <= accept_valid & ~accept_virtual & (accept_column == 9'd0);
      halo_right_out_valid <= accept_valid & ~accept_virtual & (accept_column == 9'd511);
    end
    halo_left_out_row   <= accept_row_tag;
    halo_left_out_data  <= accept_pixel[19:0];
    halo_right_out_row  <= accept_row_tag;
    halo_right_out_data <= accept_pixel[19:0];
  end

  // Configuration entry, kept through a restart like the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= entry_take & ~entry_frame_start & ~entry_resume;
    end
    config_memory_allowed <= (state == WAIT_RESUME) | (state == IDLE);
    config_address        <= entry_address;
    config_data           <= entry_data;
  end

endmodule
