// Camera input unit with its FIFO, line rules, three-line buffer and cross-track window.
module pcs_input (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic [7:0]  cam_data,
  input  logic        cam_valid,
  input  logic        cam_line_start,
  input  logic        cam_frame_start,

  input  logic        clk_core,
  input  logic        clk_region,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        region_enable,

  output logic        fifo_not_empty,
  output logic        busy,
  output logic        pix_valid,
  output logic [7:0]  pix_data,
  output logic [5:0]  pix_col,
  output logic        pix_line_start,
  output logic        pix_frame_start,
  output logic        line_end,
  output logic [15:0] line_number,
  output logic        pair_ready,
  output logic [14:0] pair_m,
  input  logic        rd_valid,
  input  logic [4:0]  rd_col,
  output logic [15:0] rd_re,
  output logic [15:0] rd_im,
  input  logic        pair_release,
  output logic        resync,
  output logic        fifo_overflow
);

  localparam int LAST_COLUMN  = 47;
  localparam int FIRST_KEPT   = 8;
  localparam int KEPT_COLUMNS = 32;
  localparam int SLOTS        = 3;

  // FIFO entry: abort mark, frame start, line start, pixel
  localparam int ENTRY_WIDTH = 11;

  logic                   pix_reset_n;
  logic                   core_reset_n;
  logic                   read_reset_n;   // core reset alone
  logic                   fifo_full;
  logic                   fifo_write;
  logic [ENTRY_WIDTH-1:0] fifo_write_data;
  logic [ENTRY_WIDTH-1:0] fifo_read_data;
  logic                   pop;
  logic                   stall;

  logic                   capture_valid;
  logic                   capture_line_start;
  logic                   capture_frame_start;
  logic [7:0]             capture_data;
  logic                   mark_pending;
  logic                   write_mark;
  logic                   write_pixel;
  logic                   lost;

  // PIXEL SIDE
  always_ff @(posedge clk_pix or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      capture_valid       <= 1'b0;
      capture_line_start  <= 1'b0;
      capture_frame_start <= 1'b0;
      capture_data        <= '0;
      mark_pending        <= 1'b0;
    end else begin
      capture_valid       <= cam_valid;
      capture_line_start  <= cam_line_start;
      capture_frame_start <= cam_frame_start;
      capture_data        <= cam_data;
      mark_pending        <= (mark_pending & fifo_full) | lost;
    end
  end

  // A lost pixel is replaced by an abort mark as soon as there is room, and every
  // pixel up to that point is dropped, so the read side sees where the loss was.
  assign write_mark      = mark_pending & ~fifo_full;
  assign write_pixel     = ~mark_pending & capture_valid & ~fifo_full;
  assign lost            = ~mark_pending & capture_valid & fifo_full;
  assign fifo_write      = write_mark | write_pixel;
  assign fifo_write_data = write_mark ? {1'b1, 10'd0}
                                      : {1'b0, capture_frame_start, capture_line_start, capture_data};

  // FIFO
  pcs_async_fifo #(.WIDTH(ENTRY_WIDTH), .DEPTH_LOG2(4)) u_fifo (
    .wr_clk        (clk_pix),
    .wr_reset_in_n (rst_pix_n),
    .rd_clk        (clk_core),
    .rd_reset_in_n (rst_core_n),
    .test_mode     (test_mode),
    .wr_reset_n    (pix_reset_n),
    .wr_en         (fifo_write),
    .wr_data       (fifo_write_data),
    .wr_full       (fifo_full),
    .rd_reset_n    (core_reset_n),
    .rd_en         (pop),
    .rd_data       (fifo_read_data),
    .rd_not_empty  (fifo_not_empty)
  );

  // The ring reads a pair until 38 cycles after the sequencer has taken it, and the
  // camera can be reset at any time. head and the read registers therefore follow the
  // core reset alone, so that a row pass always reads the pair that it took.
  pcs_reset_sync #(.SYNC_ASSERT(1'b1)) u_read_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (read_reset_n)
  );

  // Reads are made only in cycles whose edge reaches the gated part.
  assign pop = region_enable & ~stall;

  // ENTRY STAGE
  logic                   entry_valid;
  logic [ENTRY_WIDTH-1:0] entry;

  always_ff @(posedge clk_region) begin
    if (!core_reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= pop & fifo_not_empty;
    end
  end

  always_ff @(posedge clk_region) begin
    if (pop & fifo_not_empty) begin
      entry <= fifo_read_data;
    end
  end

  // LINE RULES
  logic        in_line;
  logic [5:0]  column;
  logic [15:0] line_count;
  logic        take_abort;
  logic        take_frame;
  logic        take_line;
  logic        take_pixel;
  logic        abandon;
  logic        start_line;
  logic        accept;
  logic [5:0]  accept_column;
  logic        last_column;
  logic        enter_resync;

  assign take_abort    = entry_valid & entry[10];
  assign take_frame    = entry_valid & ~entry[10] & entry[9];
  assign take_line     = entry_valid & ~entry[10] & ~entry[9] & entry[8] & ~resync;
  assign take_pixel    = entry_valid & ~entry[10] & ~entry[9] & ~entry[8] & ~resync & in_line;
  assign abandon       = in_line & (take_abort | take_frame | take_line);
  assign start_line    = take_frame | (take_line & ~in_line);
  assign accept        = start_line | take_pixel;
  assign accept_column = start_line ? 6'd0 : column + 6'd1;
  assign last_column   = accept & (accept_column == 6'(LAST_COLUMN));
  assign enter_resync  = take_abort | (take_line & in_line);

  always_ff @(posedge clk_region) begin
    if (!core_reset_n) begin
      resync          <= 1'b1;
      in_line         <= 1'b0;
      column          <= '0;
      line_count      <= '0;
      line_number     <= '0;
      pix_valid       <= 1'b0;
      pix_data        <= '0;
      pix_col         <= '0;
      pix_line_start  <= 1'b0;
      pix_frame_start <= 1'b0;
      line_end        <= 1'b0;
      fifo_overflow   <= 1'b0;
    end else begin
      if (enter_resync) begin
        resync <= 1'b1;
      end else if (take_frame) begin
        resync <= 1'b0;
      end

      if (enter_resync | last_column) begin
        in_line <= 1'b0;
      end else if (start_line) begin
        in_line <= 1'b1;
      end

      if (accept) begin
        column <= accept_column;
      end

      if (start_line) begin
        line_number <= take_frame ? 16'd0 : line_count;
      end
      if (last_column) begin
        line_count <= line_number + 16'd1;
      end

      pix_valid       <= accept;
      pix_data        <= entry[7:0];
      pix_col         <= accept_column;
      pix_line_start  <= start_line;
      pix_frame_start <= take_frame;
      line_end        <= last_column;
      fifo_overflow   <= take_abort;
    end
  end

  // LINE BUFFER
  // Slots fill in line order from head. The line being written is the last one, and a
  // ready pair is always the two lines at head.
  logic [7:0]  slot_pixels [SLOTS][KEPT_COLUMNS];
  logic [15:0] slot_line [SLOTS];
  logic [3:0]  slot_done;      // entry 3 is never used
  logic [1:0]  head;
  logic [1:0]  count;
  logic [1:0]  write_slot;
  logic [1:0]  head_next;
  logic [1:0]  second_slot;
  logic        release_pair;
  logic [1:0]  kept_count;
  logic [1:0]  tail_count;
  logic [1:0]  claim_slot;
  logic [1:0]  pixel_slot;
  logic        keep_pixel;
  logic [4:0]  keep_index;

  function automatic logic [1:0] slot_add(input logic [1:0] slot, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, slot} + {1'b0, step};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  assign second_slot  = slot_add(head, 2'd1);
  assign pair_ready   = (count >= 2'd2) & slot_done[head] & slot_done[second_slot];
  assign release_pair = pair_release & pair_ready;
  assign head_next    = release_pair ? slot_add(head, 2'd2) : head;
  assign kept_count   = (release_pair ? count - 2'd2 : count) - {1'b0, abandon};

  // Reads of the three slots go through explicit selects, so that no index runs past
  // the last slot.
  always_comb begin
    case (head)
      2'd0:    pair_m = slot_line[0][15:1];
      2'd1:    pair_m = slot_line[1][15:1];
      default: pair_m = slot_line[2][15:1];
    endcase
  end

  // A frame start drops an unpaired even line of the old frame.
  assign tail_count   = kept_count - {1'b0, take_frame & kept_count[0]};
  assign claim_slot   = slot_add(head_next, tail_count);
  assign pixel_slot   = start_line ? claim_slot : write_slot;
  assign keep_pixel   = accept & (accept_column >= 6'(FIRST_KEPT))
                      & (accept_column < 6'(FIRST_KEPT + KEPT_COLUMNS));
  assign keep_index   = 5'(accept_column - 6'(FIRST_KEPT));

  // A line start waits in the FIFO while every slot is taken. Two columns of margin
  // cover the entry stage, whose line end the state has not seen yet.
  assign stall = (count == 2'd3) & ~(in_line & (column <= 6'd45));

  always_ff @(posedge clk_region) begin
    if (!read_reset_n) begin
      head <= '0;
    end else begin
      head <= head_next;
    end
  end

  always_ff @(posedge clk_region) begin
    if (!core_reset_n) begin
      count      <= '0;
      write_slot <= '0;
      slot_done  <= '0;
    end else begin
      if (enter_resync) begin
        count <= '0;
      end else begin
        count <= tail_count + {1'b0, start_line};
      end
      if (start_line) begin
        write_slot            <= claim_slot;
        slot_done[claim_slot] <= 1'b0;
      end
      if (last_column) begin
        slot_done[write_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_region) begin
    if (start_line) begin
      slot_line[claim_slot] <= take_frame ? 16'd0 : line_count;
    end
    if (keep_pixel) begin
      slot_pixels[pixel_slot][keep_index] <= entry[7:0];
    end
  end

  // WINDOWED READ
  logic               read_valid;
  logic [7:0]         even_pixel;
  logic [7:0]         odd_pixel;
  logic [7:0]         weight;
  logic signed [8:0]  even_centered;
  logic signed [8:0]  odd_centered;
  logic signed [8:0]  weight_signed;
  logic signed [15:0] even_product;
  logic signed [15:0] odd_product;

  logic [7:0] even_select [KEPT_COLUMNS];
  logic [7:0] odd_select [KEPT_COLUMNS];

  always_comb begin
    case (head)
      2'd0: begin
        even_select = slot_pixels[0];
        odd_select  = slot_pixels[1];
      end
      2'd1: begin
        even_select = slot_pixels[1];
        odd_select  = slot_pixels[2];
      end
      default: begin
        even_select = slot_pixels[2];
        odd_select  = slot_pixels[0];
      end
    endcase
  end

  assign even_centered = signed'({1'b0, even_pixel} - 9'd128);
  assign odd_centered  = signed'({1'b0, odd_pixel} - 9'd128);
  assign weight_signed = signed'({1'b0, weight});
  assign even_product  = 16'(even_centered) * 16'(weight_signed);
  assign odd_product   = 16'(odd_centered) * 16'(weight_signed);

  function automatic logic [7:0] window(input logic [4:0] index);
    case (index)
      5'd0, 5'd31:  return 8'd1;
      5'd1, 5'd30:  return 8'd5;
      5'd2, 5'd29:  return 8'd15;
      5'd3, 5'd28:  return 8'd29;
      5'd4, 5'd27:  return 8'd47;
      5'd5, 5'd26:  return 8'd67;
      5'd6, 5'd25:  return 8'd90;
      5'd7, 5'd24:  return 8'd115;
      5'd8, 5'd23:  return 8'd140;
      5'd9, 5'd22:  return 8'd165;
      5'd10, 5'd21: return 8'd188;
      5'd11, 5'd20: return 8'd208;
      5'd12, 5'd19: return 8'd226;
      5'd13, 5'd18: return 8'd240;
      5'd14, 5'd17: return 8'd250;
      default:      return 8'd254;
    endcase
  endfunction

  always_ff @(posedge clk_region) begin
    if (!read_reset_n) begin
      read_valid <= 1'b0;
      even_pixel <= '0;
      odd_pixel  <= '0;
      weight     <= '0;
      rd_re      <= '0;
      rd_im      <= '0;
    end else begin
      read_valid <= rd_valid;
      if (rd_valid) begin
        even_pixel <= even_select[rd_col];
        odd_pixel  <= odd_select[rd_col];
        weight     <= window(rd_col);
      end
      if (read_valid) begin
        rd_re <= even_product;
        rd_im <= odd_product;
      end
    end
  end

  // REGION ACTIVITY
  // The camera's reset holds busy only until one edge has reached the gated part, so
  // that a camera held in reset while stopped lets the region close. The core reset
  // holds it throughout, because its own synchronizer may fall a cycle after the
  // FIFO's and must still reach head and the read registers.
  logic reset_seen;

  always_ff @(posedge clk_core) begin
    if (core_reset_n) begin
      reset_seen <= 1'b0;
    end else if (region_enable) begin
      reset_seen <= 1'b1;
    end
  end

  assign busy = (~core_reset_n & ~reset_seen) | ~read_reset_n | entry_valid | pix_valid | fifo_overflow
              | rd_valid | read_valid;

endmodule
