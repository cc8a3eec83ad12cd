// Transform engine sequencer: line counts, triggers, lane frame schedule and region enables.
module pcs_sequencer #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        est_enable,

  // INPUT UNIT A
  input  logic        in_a_fifo_not_empty,
  input  logic        in_a_busy,
  input  logic        in_a_pix_valid,
  input  logic        in_a_pix_frame_start,
  input  logic        in_a_line_end,
  input  logic [15:0] in_a_line_number,
  input  logic        in_a_pair_ready,
  input  logic [14:0] in_a_pair_m,
  input  logic        in_a_resync,

  // INPUT UNIT B
  input  logic        in_b_fifo_not_empty,
  input  logic        in_b_busy,
  input  logic        in_b_pix_valid,
  input  logic        in_b_pix_frame_start,
  input  logic        in_b_line_end,
  input  logic [15:0] in_b_line_number,
  input  logic        in_b_pair_ready,
  input  logic [14:0] in_b_pair_m,
  input  logic        in_b_resync,

  // PIXEL SIDE
  input  logic        hist_busy,
  input  logic        blend_busy,

  // ENGINE COMMANDS
  output logic        ring_a_cmd_valid,
  output logic        ring_a_cmd_row,
  output logic [4:0]  ring_a_cmd_slot,
  output logic [4:0]  ring_a_cmd_k,
  output logic        ring_b_cmd_valid,
  output logic        ring_b_cmd_row,
  output logic [4:0]  ring_b_cmd_slot,
  output logic [4:0]  ring_b_cmd_k,
  output logic        xpose_cmd_valid,
  output logic        xpose_cmd_row,
  output logic [3:0]  xpose_cmd_index,
  output logic        peak_start,
  output logic        nb_start,
  input  logic        peak_result_valid,

  // STATUS
  output logic        est_pending,
  output logic        core_idle,
  output logic        window_full,
  output logic [15:0] est_line,

  // REGIONAL CLOCK ENABLES
  output logic [9:0]  region_enable
);

  localparam int REFRESH_BITS = (LANES == 2) ? 2 : 3;     // refresh of 4 or 8 lines
  localparam int CP_DELAY     = (LANES == 1) ? 4 : 1;
  localparam logic [5:0] COLUMN_FRAMES  = (LANES == 2) ? 6'd17 : 6'd34;
  localparam logic [5:0] INVERSE_FRAMES = (LANES == 2) ? 6'd8 : 6'd16;
  localparam logic [6:0] FRAME_WAIT     = 7'd31;                // next frame 32 cycles on
  localparam logic [6:0] REST_WAIT      = 7'd15;                // 16 idle lane cycles
  localparam logic [6:0] I1_WAIT        = 7'(25 + CP_DELAY);    // first G write after last R write
  localparam logic [6:0] I2_WAIT        = 7'd47;                // reserved row pass and its rests
  localparam logic [6:0] PEAK_WAIT      = 7'd58;                // last surface value and PEAK_LATENCY
  localparam logic [6:0] CP_OPEN        = 7'(55 + CP_DELAY);    // first F value at the cross-power
  localparam logic [6:0] CP_HOLD        = 7'(110 + CP_DELAY);   // last R value out of the cross-power
  localparam logic [6:0] LANE_HOLD      = 7'd79;                // 32 samples and the lane latency
  localparam logic [6:0] RING_HOLD      = 7'd92;                // last ring write after a command
  localparam logic [5:0] ROW_LOCK       = 6'd44;                // pair_release taken by the input
  localparam logic [5:0] INPUT_HOLD     = 6'd38;                // pair_release at command + 37

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ROWS,
    COLUMNS,
    TO_I1,
    INVERSE_COLUMNS,
    TO_I2,
    INVERSE_ROWS,
    TAIL
  } state_t;

  // SEQUENCER CLOCK
  // The sequencer's own registers stop once every region has been closed for
  // IDLE_CYCLES, which outlasts every hold count below, so nothing in them changes while
  // the clock is stopped. A FIFO that fills again restarts the clock in the same cycle,
  // so a camera that starts again is seen at the same edge as with a free clock.
  localparam int IDLE_CYCLES = 255;

  logic       sequencer_clk;
  logic       activity;
  logic [7:0] idle_count;
  logic       sequencer_enable;

  assign activity = region_enable != '0 || est_pending
                 || in_a_fifo_not_empty || in_b_fifo_not_empty
                 || in_a_busy || in_b_busy || hist_busy || blend_busy;

  always_ff @(posedge clk) begin
    if (!reset_n || activity) begin
      idle_count <= '0;
    end else if (idle_count != 8'(IDLE_CYCLES)) begin
      idle_count <= idle_count + 8'd1;
    end
  end

  assign sequencer_enable = !reset_n || activity || idle_count != 8'(IDLE_CYCLES);

  // The stopped state reaches STATUS through a register, which keeps the gate's enable
  // logic off the register bank's read paths.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= !sequencer_enable;
    end
  end

  pcs_clock_gate u_gate_sequencer (
    .clk         (clk),
    .enable      (sequencer_enable),
    .test_enable (scan_en),
    .gclk        (sequencer_clk)
  );

  // EVENTS FROM GATED UNITS
  // A stopped region holds its outputs, so a pulse counts only in a cycle whose edge
  // reached the unit.
  logic [7:5] enable_seen;
  logic       a_line_end;
  logic       b_line_end;
  logic       a_frame_start;
  logic       b_frame_start;
  logic       result_seen;

  always_ff @(posedge sequencer_clk) begin
    if (!reset_n) begin
      enable_seen <= '1;
    end else begin
      enable_seen <= region_enable[7:5];
    end
  end

  assign a_line_end    = in_a_line_end & enable_seen[6];
  assign b_line_end    = in_b_line_end & enable_seen[7];
  assign a_frame_start = in_a_pix_valid & in_a_pix_frame_start & enable_seen[6];
  assign b_frame_start = in_b_pix_valid & in_b_pix_frame_start & enable_seen[7];
  assign result_seen   = peak_result_valid & enable_seen[5];

  // LINE COUNTS
  logic [15:0] count_a;
  logic [15:0] count_b;
  logic [15:0] count_a_next;
  logic [15:0] count_b_next;
  logic        trigger;
  logic        accept;

  always_comb begin
    count_a_next = count_a;
    count_b_next = count_b;
    if (in_a_resync || a_frame_start) begin
      count_a_next = '0;
    end else if (a_line_end) begin
      count_a_next = in_a_line_number + 16'd1;
    end
    if (in_b_resync || b_frame_start) begin
      count_b_next = '0;
    end else if (b_line_end) begin
      count_b_next = in_b_line_number + 16'd1;
    end
  end

  assign trigger = (a_line_end | b_line_end)
                 && count_a_next == count_b_next
                 && count_a_next >= 16'd32
                 && count_a_next[REFRESH_BITS-1:0] == '0;
  assign accept  = trigger && est_enable && !in_a_resync && !in_b_resync && !est_pending;

  always_ff @(posedge sequencer_clk) begin
    if (!reset_n) begin
      count_a     <= '0;
      count_b     <= '0;
      window_full <= 1'b0;
    end else begin
      count_a     <= count_a_next;
      count_b     <= count_b_next;
      window_full <= count_a_next >= 16'd32 && count_b_next >= 16'd32;
    end
  end

  // ROW PAIRS
  logic       a_pending;
  logic       b_pending;
  logic [5:0] a_lock;
  logic [5:0] b_lock;
  logic       issue_row_a;
  logic       issue_row_b;
  logic [4:0] a_write_slot;
  logic [4:0] b_write_slot;
  logic [4:0] a_frame_slot;
  logic [4:0] b_frame_slot;
  logic [4:0] a_pair_slot;
  logic [4:0] b_pair_slot;
  logic [14:0] a_pairs_done;
  logic [14:0] b_pairs_done;

  assign a_pending = in_a_pair_ready && a_lock == '0;
  assign b_pending = in_b_pair_ready && b_lock == '0;

  // Pair m of a frame goes to the frame's first slot plus m, and the write pointer
  // runs on across frames so that a new frame never lands on a running estimate. A
  // ready pair of the old frame that is still waiting at a frame start is written to
  // the next free slot without taking it, and the new frame's first pair overwrites it.
  logic a_stale;
  logic b_stale;

  assign a_stale     = in_a_pair_m != a_pairs_done;
  assign b_stale     = in_b_pair_m != b_pairs_done;
  assign a_pair_slot = a_stale ? a_write_slot : a_frame_slot + in_a_pair_m[4:0];
  assign b_pair_slot = b_stale ? b_write_slot : b_frame_slot + in_b_pair_m[4:0];

  always_ff @(posedge sequencer_clk) begin
    if (!reset_n) begin
      a_lock       <= '0;
      b_lock       <= '0;
      a_write_slot <= '0;
      b_write_slot <= '0;
      a_frame_slot <= '0;
      b_frame_slot <= '0;
      a_pairs_done <= '0;
      b_pairs_done <= '0;
    end else begin
      if (issue_row_a) begin
        a_lock <= ROW_LOCK;
      end else if (a_lock != '0) begin
        a_lock <= a_lock - 6'd1;
      end
      if (issue_row_b) begin
        b_lock <= ROW_LOCK;
      end else if (b_lock != '0) begin
        b_lock <= b_lock - 6'd1;
      end
      if (a_frame_start || in_a_resync) begin
        a_frame_slot <= a_write_slot;
        a_pairs_done <= '0;
      end else if (issue_row_a && !a_stale) begin
        a_write_slot <= a_pair_slot + 5'd1;
        a_pairs_done <= a_pairs_done + 15'd1;
      end
      if (b_frame_start || in_b_resync) begin
        b_frame_slot <= b_write_slot;
        b_pairs_done <= '0;
      end else if (issue_row_b && !b_stale) begin
        b_write_slot <= b_pair_slot + 5'd1;
        b_pairs_done <= b_pairs_done + 15'd1;
      end
    end
  end

  // ESTIMATE STATE
  state_t      state;
  logic [5:0]  frame;
  logic [6:0]  slot_wait;
  logic [14:0] est_pairs;
  logic [4:0]  a_window;
  logic [4:0]  b_window;
  logic        inserting;
  logic        inserted;
  logic        insert_rest;
  logic [6:0]  lane_wait [2];
  logic        slot_now;
  logic        lanes_free;
  logic        window_ready;
  logic        start_columns;
  logic        abandon;

  // A camera's window is complete once its last pair has had its row pass, and a
  // frame start after that no longer matters. One before it would leave the pair
  // waiting as an old-frame pair, so the estimate is then abandoned.
  logic a_window_done;
  logic b_window_done;
  logic a_window_seen;
  logic b_window_seen;

  assign a_window_done = a_window_seen || a_pairs_done >= est_pairs;
  assign b_window_done = b_window_seen || b_pairs_done >= est_pairs;

  assign slot_now      = slot_wait == '0;
  assign lanes_free    = lane_wait[0] == '0 && (LANES == 1 || lane_wait[1] == '0);
  assign window_ready  = a_window_done && b_window_done;
  assign start_columns = state == WAIT_ROWS && window_ready && lanes_free;
  assign abandon       = state == WAIT_ROWS
                      && (((a_frame_start || in_a_resync) && !a_window_done)
                       || ((b_frame_start || in_b_resync) && !b_window_done));

  always_ff @(posedge sequencer_clk) begin
    if (!reset_n || state != WAIT_ROWS) begin
      a_window_seen <= 1'b0;
      b_window_seen <= 1'b0;
    end else begin
      a_window_seen <= a_window_done;
      b_window_seen <= b_window_done;
    end
  end

  // FRAME DECISIONS
  // Row passes take a free lane outside the locked passes. Inside an estimate they
  // take only the slots that the schedule leaves for them.
  logic       free_rows;
  logic       any_pending;
  logic       row_slot;
  logic       column_slot;
  logic       inverse_slot;
  logic       column_b;
  logic [4:0] column_k;
  logic [5:0] column_index;

  assign free_rows   = state == IDLE || state == TAIL || (state == WAIT_ROWS && !window_ready);
  assign any_pending = a_pending || b_pending;

  always_comb begin
    row_slot     = 1'b0;
    column_slot  = 1'b0;
    inverse_slot = 1'b0;
    if (slot_now) begin
      case (state)
        COLUMNS: begin
          if (frame != COLUMN_FRAMES) begin
            if (LANES == 1 && !frame[0] && frame != '0 && any_pending) begin
              row_slot = 1'b1;
            end else begin
              column_slot = 1'b1;
            end
          end
        end
        TO_I1: begin
          inverse_slot = 1'b1;
        end
        INVERSE_COLUMNS, INVERSE_ROWS: begin
          if (inserting) begin
            if (insert_rest) begin
              row_slot = any_pending;
            end else begin
              inverse_slot = 1'b1;
            end
          end else if (frame != INVERSE_FRAMES) begin
            inverse_slot = LANES == 2 || frame != 6'd8 || inserted || !any_pending;
          end
        end
        TO_I2: begin
          if (LANES == 2) begin
            row_slot     = frame == '0;
            inverse_slot = frame != '0;
          end else if (any_pending) begin
            row_slot = 1'b1;
          end else if (!(inserting && insert_rest)) begin
            inverse_slot = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  if (LANES == 2) begin : g_rows_two
    assign issue_row_a = a_pending && ((free_rows && lane_wait[0] == '0) || row_slot);
    assign issue_row_b = b_pending && ((free_rows && lane_wait[1] == '0) || row_slot);
  end else begin : g_rows_one
    logic row_lane;

    assign row_lane    = (free_rows && lane_wait[0] == '0) || row_slot;
    assign issue_row_a = a_pending && row_lane;
    assign issue_row_b = b_pending && !a_pending && row_lane;
  end

  // Column order 0, 16, 1 to 15, so that column 16 follows column 0 for the fold.
  always_comb begin
    if (LANES == 1) begin
      column_b     = frame[0];
      column_index = {1'b0, frame[5:1]};
    end else begin
      column_b     = 1'b0;
      column_index = frame;
    end
    if (column_index == 6'd0) begin
      column_k = 5'd0;
    end else if (column_index == 6'd1) begin
      column_k = 5'd16;
    end else begin
      column_k = 5'(column_index - 6'd1);
    end
  end

  // ESTIMATE SEQUENCE
  logic first_column;

  assign first_column = start_columns;

  always_ff @(posedge sequencer_clk) begin
    if (!reset_n) begin
      state       <= IDLE;
      frame       <= '0;
      slot_wait   <= '0;
      est_pending <= 1'b0;
      est_pairs   <= '0;
      est_line    <= '0;
      a_window    <= '0;
      b_window    <= '0;
      inserting   <= 1'b0;
      inserted    <= 1'b0;
      insert_rest <= 1'b0;
    end else begin
      if (!slot_now) begin
        slot_wait <= slot_wait - 7'd1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state       <= WAIT_ROWS;
            frame       <= '0;
            est_pending <= 1'b1;
            est_pairs   <= count_a_next[15:1];
            est_line    <= count_a_next - 16'd1;
            a_window    <= a_frame_slot + count_a_next[5:1] + 5'd16;
            b_window    <= b_frame_slot + count_a_next[5:1] + 5'd16;
          end
        end

        WAIT_ROWS: begin
          if (abandon) begin
            state       <= IDLE;
            est_pending <= 1'b0;
          end else if (start_columns) begin
            state     <= COLUMNS;
            frame     <= 6'd1;
            slot_wait <= FRAME_WAIT;
          end
        end

        COLUMNS: begin
          if (slot_now) begin
            if (frame == COLUMN_FRAMES) begin
              state     <= TO_I1;
              slot_wait <= I1_WAIT;
            end else begin
              slot_wait <= FRAME_WAIT;
              if (column_slot) begin
                frame <= frame + 6'd1;
              end
            end
          end
        end

        TO_I1: begin
          if (slot_now) begin
            state     <= INVERSE_COLUMNS;
            frame     <= 6'd1;
            slot_wait <= FRAME_WAIT;
            inserted  <= 1'b0;
          end
        end

        INVERSE_COLUMNS, INVERSE_ROWS: begin
          if (slot_now) begin
            if (row_slot) begin
              slot_wait <= FRAME_WAIT;
            end else if (inserting && insert_rest) begin
              insert_rest <= 1'b0;
              slot_wait   <= REST_WAIT;
            end else if (inverse_slot) begin
              inserting <= 1'b0;
              if (inserting) begin
                inserted <= 1'b1;
              end
              frame     <= frame + 6'd1;
              slot_wait <= FRAME_WAIT;
            end else if (frame == INVERSE_FRAMES) begin
              if (state == INVERSE_COLUMNS) begin
                state     <= TO_I2;
                frame     <= '0;
                slot_wait <= REST_WAIT;
              end else begin
                state     <= TAIL;
                slot_wait <= PEAK_WAIT;
              end
            end else begin
              inserting   <= 1'b1;
              insert_rest <= 1'b1;
              slot_wait   <= REST_WAIT;
            end
          end
        end

        TO_I2: begin
          if (slot_now) begin
            if (row_slot) begin
              frame       <= 6'd1;
              inserting   <= LANES == 1;
              insert_rest <= LANES == 1;
              slot_wait   <= (LANES == 2) ? I2_WAIT : FRAME_WAIT;
            end else if (inserting && insert_rest) begin
              insert_rest <= 1'b0;
              slot_wait   <= REST_WAIT;
            end else if (inverse_slot) begin
              state     <= INVERSE_ROWS;
              frame     <= 6'd1;
              inserting <= 1'b0;
              inserted  <= 1'b0;
              slot_wait <= FRAME_WAIT;
            end
          end
        end

        TAIL: begin
          if (result_seen) begin
            state       <= IDLE;
            est_pending <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // NEIGHBOURHOOD START
  logic nb_sent;
  logic nb_start_next;

  assign nb_start_next = state == TAIL && slot_now && !nb_sent;

  always_ff @(posedge sequencer_clk) begin
    if (!reset_n) begin
      nb_sent <= 1'b0;
    end else if (state != TAIL) begin
      nb_sent <= 1'b0;
    end else if (nb_start_next) begin
      nb_sent <= 1'b1;
    end
  end

  // FRAME COMMANDS
  logic ring_a_column;
  logic ring_b_column;
  logic columns_now;
  logic last_inverse_row;

  assign columns_now   = first_column || (state == COLUMNS && column_slot);
  assign ring_a_column = columns_now && (LANES == 2 || !column_b);
  assign ring_b_column = columns_now && (LANES == 2 || column_b);
  assign last_inverse_row = state == INVERSE_ROWS && slot_now && !inserting
                         && frame == INVERSE_FRAMES;

  always_ff @(posedge sequencer_clk) begin
    if (!reset_n) begin
      ring_a_cmd_valid <= 1'b0;
      ring_a_cmd_row   <= 1'b0;
      ring_a_cmd_slot  <= '0;
      ring_a_cmd_k     <= '0;
      ring_b_cmd_valid <= 1'b0;
      ring_b_cmd_row   <= 1'b0;
      ring_b_cmd_slot  <= '0;
      ring_b_cmd_k     <= '0;
      xpose_cmd_valid  <= 1'b0;
      xpose_cmd_row    <= 1'b0;
      xpose_cmd_index  <= '0;
      peak_start       <= 1'b0;
      nb_start         <= 1'b0;
    end else begin
      ring_a_cmd_valid <= issue_row_a | ring_a_column;
      ring_a_cmd_row   <= issue_row_a;
      ring_a_cmd_slot  <= issue_row_a ? a_pair_slot : a_window;
      ring_a_cmd_k     <= column_k;
      ring_b_cmd_valid <= issue_row_b | ring_b_column;
      ring_b_cmd_row   <= issue_row_b;
      ring_b_cmd_slot  <= issue_row_b ? b_pair_slot : b_window;
      ring_b_cmd_k     <= column_k;
      xpose_cmd_valid  <= inverse_slot;
      xpose_cmd_row    <= state != TO_I1 && state != INVERSE_COLUMNS;
      xpose_cmd_index  <= (state == TO_I1 || state == TO_I2) ? 4'd0 : frame[3:0];
      peak_start       <= inverse_slot && state == TO_I2;
      nb_start         <= nb_start_next;
    end
  end

  // LANE AVAILABILITY
  logic lane_a_frame;
  logic lane_b_frame;

  assign lane_a_frame = issue_row_a || ring_a_column || inverse_slot
                     || (LANES == 1 && (issue_row_b || ring_b_column));
  assign lane_b_frame = issue_row_b || ring_b_column || inverse_slot;

  always_ff @(posedge sequencer_clk) begin
    if (!reset_n) begin
      lane_wait[0] <= '0;
      lane_wait[1] <= '0;
    end else begin
      if (lane_a_frame) begin
        lane_wait[0] <= FRAME_WAIT;
      end else if (last_inverse_row) begin
        lane_wait[0] <= REST_WAIT;
      end else if (lane_wait[0] != '0) begin
        lane_wait[0] <= lane_wait[0] - 7'd1;
      end
      if (lane_b_frame) begin
        lane_wait[1] <= FRAME_WAIT;
      end else if (last_inverse_row) begin
        lane_wait[1] <= REST_WAIT;
      end else if (lane_wait[1] != '0) begin
        lane_wait[1] <= lane_wait[1] - 7'd1;
      end
    end
  end

  // REGION ENABLES
  // Each enable is a register that is high in the cycle before every active edge of
  // its region. During the core reset and for four cycles after it every region is
  // open, so the synchronous reset reaches all of them. After that an enable holds
  // only while work is under way. The transpose region also needs est_pending,
  // because no peak result follows the reset.
  logic [2:0] reset_hold;
  logic [6:1] lane_a_delay;
  logic [6:1] lane_b_delay;
  logic [6:0] lane_a_hold;
  logic [6:0] lane_b_hold;
  logic [6:0] ring_a_hold;
  logic [6:0] ring_b_hold;
  logic [6:0] cp_open;
  logic [6:0] cp_hold;
  logic [5:0] in_a_hold;
  logic [5:0] in_b_hold;
  logic [1:0] pixel_hold;
  logic       ring_a_event;
  logic       ring_b_event;
  logic       in_a_open;
  logic       in_b_open;
  logic       pixels_open;

  assign ring_a_event = lane_a_frame || (LANES == 1 && lane_b_frame);
  assign ring_b_event = lane_b_frame || (LANES == 1 && lane_a_frame);
  assign in_a_open    = in_a_fifo_not_empty || in_a_busy || issue_row_a || in_a_hold != '0;
  assign in_b_open    = in_b_fifo_not_empty || in_b_busy || issue_row_b || in_b_hold != '0;
  assign pixels_open  = in_a_open || in_b_open || region_enable[6] || region_enable[7]
                     || pixel_hold != '0;

  always_ff @(posedge sequencer_clk) begin
    if (!reset_n) begin
      reset_hold    <= 3'd4;
      region_enable <= '1;
      lane_a_delay  <= '0;
      lane_b_delay  <= '0;
      lane_a_hold   <= '0;
      lane_b_hold   <= '0;
      ring_a_hold   <= '0;
      ring_b_hold   <= '0;
      cp_open       <= '0;
      cp_hold       <= '0;
      in_a_hold     <= '0;
      in_b_hold     <= '0;
      pixel_hold    <= '0;
    end else begin
      if (reset_hold != '0) begin
        reset_hold <= reset_hold - 3'd1;
      end

      // lanes, from the first sample to the last output
      lane_a_delay <= {lane_a_delay[5:1], ring_a_cmd_valid | xpose_cmd_valid
                                          | (LANES == 1 && ring_b_cmd_valid)};
      lane_b_delay <= {lane_b_delay[5:1], ring_b_cmd_valid | xpose_cmd_valid};
      if (lane_a_delay[6]) begin
        lane_a_hold <= LANE_HOLD;
      end else if (lane_a_hold != '0) begin
        lane_a_hold <= lane_a_hold - 7'd1;
      end
      if (lane_b_delay[6]) begin
        lane_b_hold <= LANE_HOLD;
      end else if (lane_b_hold != '0) begin
        lane_b_hold <= lane_b_hold - 7'd1;
      end

      // rings, from the command to the last write
      if (ring_a_event || nb_start_next) begin
        ring_a_hold <= RING_HOLD;
      end else if (ring_a_hold != '0) begin
        ring_a_hold <= ring_a_hold - 7'd1;
      end
      if (ring_b_event || nb_start_next) begin
        ring_b_hold <= RING_HOLD;
      end else if (ring_b_hold != '0) begin
        ring_b_hold <= ring_b_hold - 7'd1;
      end

      // cross-power, from the first F value to the last R value
      if (first_column) begin
        cp_open <= CP_OPEN;
      end else if (cp_open != '0) begin
        cp_open <= cp_open - 7'd1;
      end
      if (columns_now) begin
        cp_hold <= CP_HOLD;
      end else if (cp_hold != '0) begin
        cp_hold <= cp_hold - 7'd1;
      end

      // inputs, while data is held and during a row pass
      if (issue_row_a) begin
        in_a_hold <= INPUT_HOLD;
      end else if (in_a_hold != '0) begin
        in_a_hold <= in_a_hold - 6'd1;
      end
      if (issue_row_b) begin
        in_b_hold <= INPUT_HOLD;
      end else if (in_b_hold != '0) begin
        in_b_hold <= in_b_hold - 6'd1;
      end
      if (region_enable[6] || region_enable[7]) begin
        pixel_hold <= 2'd2;
      end else if (pixel_hold != '0) begin
        pixel_hold <= pixel_hold - 2'd1;
      end

      if (reset_hold != '0) begin
        region_enable <= '1;
      end else begin
        region_enable[0] <= lane_a_delay[6] || (region_enable[0] && lane_a_hold != '0);
        region_enable[1] <= LANES == 2
                         && (lane_b_delay[6] || (region_enable[1] && lane_b_hold != '0));
        region_enable[2] <= ring_a_event || nb_start_next || ring_a_hold != '0;
        region_enable[3] <= ring_b_event || nb_start_next || ring_b_hold != '0;
        region_enable[4] <= cp_open == 7'd1 || (region_enable[4] && cp_hold != '0);
        region_enable[5] <= cp_open == 7'd1 || (region_enable[5] && est_pending && !result_seen);
        region_enable[6] <= in_a_open;
        region_enable[7] <= in_b_open;
        region_enable[8] <= pixels_open || hist_busy;
        region_enable[9] <= pixels_open || blend_busy;
      end
    end
  end

endmodule
