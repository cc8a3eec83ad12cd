// Blender of camera B onto camera A, with line delays, shift schedule, ramp and pixel stream.
module pcs_blend #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        reset_n,

  input  logic        a_pix_valid,
  input  logic [7:0]  a_pix_data,
  input  logic        a_pix_line_start,
  input  logic        a_pix_frame_start,
  input  logic        a_line_end,
  input  logic        a_resync,
  input  logic        b_pix_valid,
  input  logic [7:0]  b_pix_data,
  input  logic        b_pix_line_start,
  input  logic        b_pix_frame_start,
  input  logic        b_line_end,
  input  logic        b_resync,

  input  logic        result_valid,
  input  logic [4:0]  result_dx,
  input  logic [4:0]  result_dy,
  input  logic        result_no_estimate,
  input  logic [15:0] est_line,
  input  logic        blend_enable,
  input  logic [11:0] gain,
  input  logic [9:0]  offset,

  output logic [7:0]  m_axis_pix_tdata,
  output logic        m_axis_pix_tvalid,
  input  logic        m_axis_pix_tready,
  output logic        m_axis_pix_tlast,
  output logic        m_axis_pix_tuser,
  output logic        pix_overflow,
  output logic        busy,

  output logic        delay_a_p0_en,
  output logic        delay_a_p0_we,
  output logic        delay_a_p0_mask,
  output logic [9:0]  delay_a_p0_addr,
  output logic [7:0]  delay_a_p0_wdata,
  output logic        delay_a_p1_en,
  output logic [9:0]  delay_a_p1_addr,
  input  logic [7:0]  delay_a_p1_rdata,
  output logic        delay_b_p0_en,
  output logic        delay_b_p0_we,
  output logic        delay_b_p0_mask,
  output logic [9:0]  delay_b_p0_addr,
  output logic [7:0]  delay_b_p0_wdata,
  output logic        delay_b_p1_en,
  output logic [9:0]  delay_b_p1_addr,
  input  logic [7:0]  delay_b_p1_rdata
);

  localparam int SLOTS       = 21;
  localparam int SLOT_SPACE  = 32;    // slot flags are sized for the 5-bit slot index
  localparam int LAST_COLUMN = 47;
  // An estimate ends within 1,300 cycles with two lanes and about 2,600 with one.
  localparam int SHIFT_DELAY = (LANES == 1) ? 9 : 5;

  // Camera A's frame counts as ended when no line has started for this much longer than
  // the spacing of its last two line starts. Lines waiting for B lines beyond the frame
  // then go out with A alone, within the latency bound.
  localparam int END_MARGIN  = 256;

  function automatic logic [4:0] slot_next(input logic [4:0] slot);
    return (slot == 5'(SLOTS - 1)) ? 5'd0 : slot + 5'd1;
  endfunction

  function automatic logic [9:0] slot_base(input logic [4:0] slot);
    return {slot, 5'd0} + {1'b0, slot, 4'd0};
  endfunction

  // RESULT HOLD
  // pcs_peak's result can come while the blend region is closed, so it is held on the
  // free trunk until the gated part has taken it. Only the rising edge of result_valid
  // counts, because a closed peak region holds its pulse high.
  logic        hold_toggle;
  logic [4:0]  hold_dx;
  logic [4:0]  hold_dy;
  logic [15:0] hold_line;
  logic        seen_toggle;
  logic        take_result;
  logic        result_seen;

  always_ff @(posedge clk_free) begin
    if (!reset_n) begin
      result_seen <= 1'b0;
      hold_toggle <= 1'b0;
      hold_dx     <= '0;
      hold_dy     <= '0;
      hold_line   <= '0;
    end else begin
      result_seen <= result_valid;
      if (result_valid & ~result_seen & ~result_no_estimate) begin
        hold_toggle <= ~hold_toggle;
        hold_dx     <= result_dx;
        hold_dy     <= result_dy;
        hold_line   <= est_line;
      end
    end
  end

  assign take_result = hold_toggle != seen_toggle;

  // CAMERA A WRITE
  logic        a_writing;
  logic [4:0]  a_current;
  logic [5:0]  a_column;
  logic [4:0]  a_tail;
  logic [4:0]  a_head;
  logic [4:0]  a_used;
  logic [4:0]  a_ready;
  logic        a_drop;
  logic [1:0]  a_frame;
  logic        a_frame_open;
  logic [15:0] a_frame_lines;
  logic [SLOT_SPACE-1:0] a_first;
  logic [1:0]  a_frame_tag [SLOT_SPACE];
  logic        a_start;
  logic        a_abandon;
  logic        a_full;
  logic        a_store;
  logic        a_commit;
  logic [4:0]  a_claim;
  logic        a_free;
  logic        a_line_first;
  logic        output_take;
  logic [15:0] a_since;
  logic [15:0] a_spacing;
  logic        a_frame_done;

  assign a_start   = a_pix_valid & a_pix_line_start;
  assign a_abandon = a_writing & (a_start | a_resync);
  assign a_full    = (a_used - {4'd0, a_abandon}) == 5'(SLOTS);
  assign a_store   = a_start & (a_pix_frame_start | ~a_drop) & ~a_full;
  assign a_claim   = a_abandon ? a_current : a_tail;
  assign a_commit  = a_writing & a_pix_valid & a_line_end & ~a_resync;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_writing     <= 1'b0;
      a_current     <= '0;
      a_column      <= '0;
      a_tail        <= '0;
      a_used        <= '0;
      a_ready       <= '0;
      a_drop        <= 1'b0;
      a_frame       <= '0;
      a_frame_open  <= 1'b0;
      a_frame_lines <= '0;
      a_line_first  <= 1'b0;
    end else begin
      if (a_store) begin
        a_writing    <= 1'b1;
        a_current    <= a_claim;
        a_tail       <= slot_next(a_claim);
        a_line_first <= a_pix_frame_start;
      end else if (a_abandon | a_commit) begin
        a_writing <= 1'b0;
        if (a_abandon) begin
          a_tail <= a_current;
        end
      end

      if (a_pix_valid) begin
        a_column <= a_start ? 6'd1 : a_column + 6'd1;
      end

      a_used  <= a_used + {4'd0, a_store} - {4'd0, a_abandon} - {4'd0, a_free};
      a_ready <= a_ready + {4'd0, a_commit} - {4'd0, output_take};

      if (a_start & a_pix_frame_start) begin
        a_drop <= a_full;
      end else if (a_start & a_full) begin
        a_drop <= 1'b1;
      end

      if (a_start & a_pix_frame_start) begin
        a_frame       <= a_frame + 2'd1;
        a_frame_open  <= 1'b1;
        a_frame_lines <= '0;
      end else if (a_resync) begin
        a_frame_open <= 1'b0;
      end else if (a_pix_valid & a_line_end) begin
        a_frame_lines <= a_frame_lines + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_commit) begin
      a_first[a_current]     <= a_line_first;
      a_frame_tag[a_current] <= a_frame;
    end
  end

  // FRAME END OF CAMERA A
  // The gap since camera A's last line start is counted on the free trunk, because the
  // blend region can close between lines and its own edges would undercount the gap. The
  // gated side flips a toggle at each line start, which restarts the count one cycle
  // later. A frame's first line has no spacing yet, so the end is not sought before its
  // second line starts.
  logic a_start_toggle;
  logic a_start_frame;
  logic a_start_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_start_toggle <= 1'b0;
      a_start_frame  <= 1'b0;
    end else if (a_start) begin
      a_start_toggle <= ~a_start_toggle;
      a_start_frame  <= a_pix_frame_start;
    end
  end

  always_ff @(posedge clk_free) begin
    if (!reset_n) begin
      a_start_seen <= 1'b0;
      a_since      <= '0;
      a_spacing    <= '1;
    end else begin
      a_start_seen <= a_start_toggle;
      if (a_start_toggle != a_start_seen) begin
        a_since   <= '0;
        a_spacing <= a_start_frame ? 16'hFFFF : a_since;
      end else if (a_since != 16'hFFFF) begin
        a_since <= a_since + 16'd1;
      end
    end
  end

  assign a_frame_done = ~a_frame_open | ({1'b0, a_since} > {1'b0, a_spacing} + 17'(END_MARGIN));

  // Writes are registered so that the macro pins see flops.
  logic [9:0] a_line_base;

  always_ff @(posedge clk) begin
    if (a_store) begin
      a_line_base <= slot_base(a_claim);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_a_p0_en <= 1'b0;
    end else begin
      delay_a_p0_en <= (a_store | (a_writing & ~a_abandon)) & a_pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay_a_p0_addr  <= a_start ? slot_base(a_claim) : a_line_base + {4'd0, a_column};
    delay_a_p0_wdata <= a_pix_data;
  end

  assign delay_a_p0_we   = 1'b1;
  assign delay_a_p0_mask = 1'b1;

  // CAMERA B WRITE
  // B passes the gain stage first, and all of its line bookkeeping follows the stage
  // outputs, so that a line counts only once its last pixel is written.
  logic       b_valid;
  logic [7:0] b_data;
  logic       b_line_start;
  logic       b_frame_start;
  logic       b_end;
  logic       b_discarding;
  logic       gain_busy;

  pcs_blend_gain u_gain (
    .clk             (clk),
    .reset_n         (reset_n),
    .pix_valid       (b_pix_valid),
    .pix_data        (b_pix_data),
    .pix_line_start  (b_pix_line_start),
    .pix_frame_start (b_pix_frame_start),
    .line_end        (b_line_end),
    .resync          (b_resync),
    .gain            (gain),
    .offset          (offset),
    .out_valid       (b_valid),
    .out_data        (b_data),
    .out_line_start  (b_line_start),
    .out_frame_start (b_frame_start),
    .out_line_end    (b_end),
    .out_resync      (b_discarding),
    .busy            (gain_busy)
  );

  logic             b_writing;
  logic             b_storing;
  logic [4:0]       b_newest_slot;
  logic [7:0]       b_newest_seq;
  logic [5:0]       b_column;
  logic [9:0]       b_line_base;
  logic [SLOT_SPACE-1:0] b_ok;
  logic [4:0]       b_claim;
  logic             b_claim_free;
  logic             b_commit;
  logic             out_b_active;
  logic [4:0]       out_b_slot;
  logic             b_claim_taken;     // the output line takes the claimed slot in this cycle

  // Frame records: the current frame of camera B and the one before it.
  logic        current_started;
  logic        current_open;
  logic [1:0]  current_frame;
  logic [7:0]  current_base;
  logic [15:0] current_lines;
  logic        previous_valid;
  logic [1:0]  previous_frame;
  logic [7:0]  previous_base;
  logic [15:0] previous_lines;
  logic        pair_current;

  assign b_claim      = slot_next(b_newest_slot);
  assign b_claim_free = ~(out_b_active & (out_b_slot == b_claim)) & ~b_claim_taken;
  assign b_commit     = b_writing & b_valid & b_end;

  // Camera B's frame goes with camera A's current frame while camera A has ended at
  // most one line of it, because the frame starts lie within the offset bound.
  assign pair_current = a_frame_open & (a_frame_lines < 16'd2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_writing       <= 1'b0;
      b_storing       <= 1'b0;
      b_newest_slot   <= 5'(SLOTS - 1);
      b_newest_seq    <= '0;
      b_column        <= '0;
      b_ok            <= '0;
      current_started <= 1'b0;
      current_open    <= 1'b0;
      current_frame   <= '0;
      current_base    <= '0;
      current_lines   <= '0;
      previous_valid  <= 1'b0;
      previous_frame  <= '0;
      previous_base   <= '0;
      previous_lines  <= '0;
    end else begin
      if (b_valid & b_line_start) begin
        b_writing     <= 1'b1;
        b_storing     <= b_claim_free;
        b_newest_slot <= b_claim;
        b_newest_seq  <= b_newest_seq + 8'd1;
        b_ok[b_claim] <= 1'b0;
      end else if (b_commit | b_discarding) begin
        b_writing <= 1'b0;
      end

      if (b_commit & b_storing) begin
        b_ok[b_newest_slot] <= 1'b1;
      end

      if (b_valid) begin
        b_column <= b_line_start ? 6'd1 : b_column + 6'd1;
      end

      if (b_valid & b_frame_start) begin
        previous_valid  <= current_started;
        previous_frame  <= current_frame;
        previous_base   <= current_base;
        previous_lines  <= current_lines;
        current_started <= 1'b1;
        current_open    <= 1'b1;
        current_frame   <= pair_current ? a_frame : a_frame + 2'd1;
        current_base    <= b_newest_seq + 8'd1;
        current_lines   <= '0;
      end else begin
        if (b_discarding) begin
          current_open <= 1'b0;
        end
        if (b_commit) begin
          current_lines <= current_lines + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid & b_line_start) begin
      b_line_base <= slot_base(b_claim);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_b_p0_en <= 1'b0;
      pix_overflow  <= 1'b0;
    end else begin
      delay_b_p0_en <= b_valid & (b_line_start ? b_claim_free : b_writing & b_storing);
      pix_overflow  <= (a_start & a_full & (a_pix_frame_start | ~a_drop))
                     | (b_valid & b_line_start & ~b_claim_free);
    end
  end

  always_ff @(posedge clk) begin
    delay_b_p0_addr  <= b_line_start ? slot_base(b_claim) : b_line_base + {4'd0, b_column};
    delay_b_p0_wdata <= b_data;
  end

  assign delay_b_p0_we   = 1'b1;
  assign delay_b_p0_mask = 1'b1;

  // SHIFT QUEUE
  logic        queue_push;
  logic [1:0]  queue_frame;
  logic [3:0]  queue_dy;
  logic        queue_pop;
  logic        queue_not_empty;
  logic [4:0]  head_dx;
  logic [3:0]  head_dy;
  logic [15:0] head_line;
  logic [1:0]  head_frame;

  // The trigger line lies in camera A's current frame unless camera A has already
  // started a new frame, which then has ended fewer lines than the trigger's number.
  // A resync or reset of camera A starts no frame, so it leaves the current frame as
  // it is.
  assign queue_push  = take_result;
  assign queue_frame = (a_frame_lines > hold_line) ? a_frame : a_frame - 2'd1;

  always_comb begin
    if (signed'(hold_dy) > 5'sd7) begin
      queue_dy = 4'd7;
    end else if (signed'(hold_dy) < -5'sd7) begin
      queue_dy = 4'b1001;
    end else begin
      queue_dy = hold_dy[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seen_toggle <= 1'b0;
    end else begin
      seen_toggle <= hold_toggle;
    end
  end

  pcs_blend_shift u_shift (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (queue_push),
    .push_dx    (hold_dx),
    .push_dy    (queue_dy),
    .push_line  (hold_line + 16'(SHIFT_DELAY)),
    .push_frame (queue_frame),
    .pop        (queue_pop),
    .not_empty  (queue_not_empty),
    .head_dx    (head_dx),
    .head_dy    (head_dy),
    .head_line  (head_line),
    .head_frame (head_frame)
  );

  // OUTPUT LINE CONTROL
  typedef enum logic [2:0] {
    IDLE,
    LINE,
    SHIFT,
    STEP,
    LOOKUP,
    CHECK,
    SEND
  } state_t;

  state_t            state;
  logic [4:0]        out_slot;
  logic [15:0]       out_line;
  logic [1:0]        out_frame;
  logic              out_first;
  logic              out_enable;
  logic signed [4:0] dx;
  logic signed [3:0] dy;
  logic signed [3:0] dy_target;
  logic signed [16:0] source;

  assign output_take = (state == IDLE) & (a_ready != 5'd0);
  assign queue_pop   = (state == SHIFT) & queue_not_empty
                     & ((head_frame != out_frame) | (out_line >= head_line));

  // B line lookup, first half: which frame record holds the source line.
  logic        use_current;
  logic        use_previous;
  logic        lookup_missing;
  logic        lookup_wait;
  logic [7:0]  lookup_seq;
  logic [15:0] source_line;
  logic [7:0]  found_seq;
  logic        found_missing;
  logic        found_wait;

  assign source_line  = source[15:0];
  assign use_current  = current_started & (current_frame == out_frame);
  assign use_previous = ~use_current & previous_valid & (previous_frame == out_frame);

  always_comb begin
    lookup_missing = 1'b0;
    lookup_wait    = 1'b0;
    lookup_seq     = current_base + source_line[7:0];
    if (!out_enable || source[16]) begin
      lookup_missing = 1'b1;
    end else if (use_current) begin
      if (source_line < current_lines) begin
        lookup_seq = current_base + source_line[7:0];
      end else if (current_open & ~(a_frame_done & (out_frame == a_frame) & (source_line >= a_frame_lines))) begin
        lookup_wait = 1'b1;
      end else begin
        lookup_missing = 1'b1;
      end
    end else if (use_previous) begin
      lookup_seq = previous_base + source_line[7:0];
      if (source_line >= previous_lines) begin
        lookup_missing = 1'b1;
      end
    end else if (b_discarding) begin
      lookup_missing = 1'b1;
    end else if (!current_started || (current_frame - out_frame == 2'd3)) begin
      lookup_wait = 1'b1;
    end else begin
      lookup_missing = 1'b1;
    end
  end

  // B line lookup, second half: the slot of the line and whether it still holds it.
  logic [7:0]        age;
  logic signed [5:0] slot_difference;
  logic [4:0]        found_slot;
  logic              found_present;

  assign age             = b_newest_seq - found_seq;
  assign slot_difference = signed'({1'b0, b_newest_slot}) - signed'({1'b0, age[4:0]});
  assign found_slot      = slot_difference[5] ? 5'(slot_difference + 6'sd21) : slot_difference[4:0];
  assign found_present   = (age <= 8'd20) & b_ok[found_slot];

  // A camera B line that starts while CHECK hands its slot to the output line would
  // overwrite the slot as it is read, so that line is refused like one that meets
  // an active output line.
  assign b_claim_taken   = (state == CHECK) & ~found_wait & ~found_missing & found_present & (found_slot == b_claim);

  // RAMP
  logic [5:0]  first_column;
  logic [5:0]  last_column;
  logic [5:0]  span;
  logic [3:0]  step_whole;
  logic [5:0]  step_rest;
  logic [8:0]  weight;
  logic [5:0]  weight_rest;
  logic        blend_line;
  logic [5:0]  column;
  logic [9:0]  a_read_base;
  logic [10:0] b_read_base;
  logic        in_overlap;
  logic [6:0]  rest_sum;
  logic        issue;
  logic        can_issue;

  // 256 = step_whole * span + step_rest for spans of 31 to 47.
  always_comb begin
    if (span <= 6'd32) begin
      step_whole = 4'd8;
    end else if (span <= 6'd36) begin
      step_whole = 4'd7;
    end else if (span <= 6'd42) begin
      step_whole = 4'd6;
    end else begin
      step_whole = 4'd5;
    end
  end

  assign step_rest  = 6'(9'd256 - 9'(step_whole * span));
  assign in_overlap = blend_line & (column >= first_column) & (column <= last_column);
  assign rest_sum   = {1'b0, weight_rest} + {1'b0, step_rest};
  assign issue      = (state == SEND) & can_issue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      out_slot     <= '0;
      out_line     <= '0;
      out_frame    <= '0;
      out_first    <= 1'b0;
      out_enable   <= 1'b0;
      out_b_active <= 1'b0;
      out_b_slot   <= '0;
      dx           <= '0;
      dy           <= '0;
      dy_target    <= '0;
      source       <= '0;
      found_seq    <= '0;
      found_missing <= 1'b0;
      found_wait   <= 1'b0;
      blend_line   <= 1'b0;
      column       <= '0;
      weight       <= '0;
      weight_rest  <= '0;
      first_column <= '0;
      last_column  <= 6'(LAST_COLUMN);
      span         <= 6'(LAST_COLUMN);
      a_head       <= '0;
      a_read_base  <= '0;
      b_read_base  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (output_take) begin
            state    <= LINE;
            out_slot <= a_head;
          end
        end
        LINE: begin
          state      <= SHIFT;
          out_first  <= a_first[out_slot];
          out_frame  <= a_frame_tag[out_slot];
          out_line   <= a_first[out_slot] ? 16'd0 : out_line + 16'd1;
          out_enable <= blend_enable;
        end
        SHIFT: begin
          state <= STEP;
          if (queue_pop) begin
            dx        <= signed'(head_dx);
            dy_target <= signed'(head_dy);
          end
        end
        STEP: begin
          state <= LOOKUP;
          if (dy < dy_target) begin
            dy     <= dy + 4'sd1;
            source <= signed'({1'b0, out_line}) - 17'(dy + 4'sd1);
          end else if (dy > dy_target) begin
            dy     <= dy - 4'sd1;
            source <= signed'({1'b0, out_line}) - 17'(dy - 4'sd1);
          end else begin
            source <= signed'({1'b0, out_line}) - 17'(dy);
          end
          first_column <= (dx > 5'sd0) ? 6'(dx) : 6'd0;
          last_column  <= (dx < 5'sd0) ? 6'(6'sd47 + 6'(dx)) : 6'(LAST_COLUMN);
          span         <= (dx < 5'sd0) ? 6'(6'sd47 + 6'(dx)) : 6'(6'sd47 - 6'(dx));
          a_read_base  <= slot_base(out_slot);
        end
        LOOKUP: begin
          state         <= CHECK;
          found_seq     <= lookup_seq;
          found_missing <= lookup_missing;
          found_wait    <= lookup_wait;
        end
        CHECK: begin
          if (found_wait) begin
            state <= LOOKUP;
          end else begin
            state        <= SEND;
            blend_line   <= ~found_missing & found_present;
            out_b_active <= ~found_missing & found_present;
            out_b_slot   <= found_slot;
            b_read_base  <= 11'(slot_base(found_slot)) - 11'(dx);
            column       <= '0;
            weight       <= '0;
            weight_rest  <= {1'b0, span[5:1]};
          end
        end
        default: begin
          if (issue) begin
            column <= column + 6'd1;
            if (in_overlap) begin
              if (rest_sum >= {1'b0, span}) begin
                weight      <= weight + {5'd0, step_whole} + 9'd1;
                weight_rest <= 6'(rest_sum - {1'b0, span});
              end else begin
                weight      <= weight + {5'd0, step_whole};
                weight_rest <= rest_sum[5:0];
              end
            end
            if (column == 6'(LAST_COLUMN)) begin
              state        <= IDLE;
              out_b_active <= 1'b0;
              a_head       <= slot_next(out_slot);
            end
          end
        end
      endcase
    end
  end

  assign a_free = issue & (column == 6'(LAST_COLUMN));

  // READS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_a_p1_en <= 1'b0;
      delay_b_p1_en <= 1'b0;
    end else begin
      delay_a_p1_en <= issue;
      delay_b_p1_en <= issue & in_overlap;
    end
  end

  always_ff @(posedge clk) begin
    delay_a_p1_addr <= a_read_base + {4'd0, column};
    delay_b_p1_addr <= 10'(b_read_base + {5'd0, column});
  end

  // MIX AND STREAM
  logic mix_busy;

  pcs_blend_mix u_mix (
    .clk               (clk),
    .reset_n           (reset_n),
    .issue             (issue),
    .issue_overlap     (in_overlap),
    .issue_weight      (weight),
    .issue_last        (column == 6'(LAST_COLUMN)),
    .issue_first       ((column == 6'd0) & out_first),
    .a_rdata           (delay_a_p1_rdata),
    .b_rdata           (delay_b_p1_rdata),
    .can_issue         (can_issue),
    .busy              (mix_busy),
    .m_axis_pix_tdata  (m_axis_pix_tdata),
    .m_axis_pix_tvalid (m_axis_pix_tvalid),
    .m_axis_pix_tready (m_axis_pix_tready),
    .m_axis_pix_tlast  (m_axis_pix_tlast),
    .m_axis_pix_tuser  (m_axis_pix_tuser)
  );

  // REGION ACTIVITY
  assign busy = take_result | a_writing | (a_used != 5'd0) | b_writing | gain_busy
              | (state != IDLE) | mix_busy | pix_overflow;

endmodule
