// Histogram of both strips, with per-period percentiles, gain and offset.
module pcs_histogram (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        a_pix_valid,
  input  logic [7:0]  a_pix_data,
  input  logic        a_pix_line_start,
  input  logic        a_line_end,
  input  logic        b_pix_valid,
  input  logic [7:0]  b_pix_data,
  input  logic        b_pix_line_start,
  input  logic        b_line_end,

  input  logic [10:0] period,
  input  logic [7:0]  pct_low,
  input  logic [7:0]  pct_high,
  input  logic        gain_auto,
  input  logic [11:0] manual_gain,
  input  logic [9:0]  manual_offset,
  output logic [11:0] gain,
  output logic [9:0]  offset,
  output logic [31:0] percentiles,
  output logic        busy,

  output logic        hist_p0_en,
  output logic        hist_p0_we,
  output logic [3:0]  hist_p0_mask,
  output logic [7:0]  hist_p0_addr,
  output logic [31:0] hist_p0_wdata,
  output logic        hist_p1_en,
  output logic [7:0]  hist_p1_addr,
  input  logic [31:0] hist_p1_rdata
);

  typedef enum logic [2:0] {
    CLEAR,
    COUNT,
    THRESHOLD,
    SCAN,
    DIVIDE,
    OFFSET
  } state_t;

  state_t      state;
  logic [8:0]  step;
  logic        period_now;
  logic        period_end;
  logic        start_scan;
  logic        pipeline_busy;

  // CAMERAS
  logic [7:0]  a_head;
  logic [7:0]  b_head;
  logic        a_not_empty;
  logic        b_not_empty;
  logic        a_done;
  logic        b_done;
  logic [15:0] a_total;
  logic [15:0] b_total;
  logic        a_pop;
  logic        b_pop;
  logic        a_period;
  logic        b_period;

  pcs_hist_camera u_camera_a (
    .clk            (clk),
    .reset_n        (reset_n),
    .active         (state != CLEAR),
    .period_now     (period_now),
    .period_end     (period_end),
    .period         (period),
    .pix_valid      (a_pix_valid),
    .pix_data       (a_pix_data),
    .pix_line_start (a_pix_line_start),
    .line_end       (a_line_end),
    .pop            (a_pop),
    .head           (a_head),
    .not_empty      (a_not_empty),
    .done           (a_done),
    .camera_period  (a_period),
    .total          (a_total)
  );

  pcs_hist_camera u_camera_b (
    .clk            (clk),
    .reset_n        (reset_n),
    .active         (state != CLEAR),
    .period_now     (period_now),
    .period_end     (period_end),
    .period         (period),
    .pix_valid      (b_pix_valid),
    .pix_data       (b_pix_data),
    .pix_line_start (b_pix_line_start),
    .line_end       (b_line_end),
    .pop            (b_pop),
    .head           (b_head),
    .not_empty      (b_not_empty),
    .done           (b_done),
    .camera_period  (b_period),
    .total          (b_total)
  );

  // ARBITER
  logic       last_b;
  logic       take_b;
  logic       take;
  logic [7:0] take_bin;

  assign take_b   = b_not_empty & (~a_not_empty | ~last_b);
  assign take     = (state == COUNT) & (a_not_empty | b_not_empty);
  assign a_pop    = take & ~take_b;
  assign b_pop    = take & take_b;
  assign take_bin = take_b ? b_head : a_head;

  // INCREMENT PIPELINE
  // Issue, wait, data and write stages, with the last three written words kept for
  // forwarding, since a read misses the writes of the three pixels before it.
  logic        issue_valid;
  logic        issue_b;
  logic [7:0]  issue_bin;
  logic        issue_suppress;
  logic        wait_valid;
  logic        wait_b;
  logic [7:0]  wait_bin;
  logic        data_valid;
  logic        data_b;
  logic [7:0]  data_bin;
  logic [2:0]  data_match;
  logic        write_valid;
  logic [7:0]  write_bin;
  logic [31:0] write_word;
  logic        older_valid;
  logic [7:0]  older_bin;
  logic [31:0] older_word;
  logic [31:0] oldest_word;
  logic [31:0] base_word;
  logic [31:0] next_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_b       <= 1'b0;
      issue_valid  <= 1'b0;
      wait_valid   <= 1'b0;
      data_valid   <= 1'b0;
      write_valid  <= 1'b0;
      older_valid  <= 1'b0;
    end else begin
      if (take) begin
        last_b <= take_b;
      end
      issue_valid  <= take;
      wait_valid   <= issue_valid;
      data_valid   <= wait_valid;
      write_valid  <= data_valid;
      older_valid  <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_b        <= take_b;
    issue_bin      <= take_bin;
    // The word being written in the issue cycle is the data stage's result now, and
    // the macro must not read and write one address in one cycle.
    issue_suppress <= data_valid & (data_bin == take_bin);
    wait_b         <= issue_b;
    wait_bin       <= issue_bin;
    data_b         <= wait_b;
    data_bin       <= wait_bin;
    data_match[0]  <= data_valid & (data_bin == wait_bin);
    data_match[1]  <= write_valid & (write_bin == wait_bin);
    data_match[2]  <= older_valid & (older_bin == wait_bin);
    write_bin      <= data_bin;
    write_word     <= next_word;
    older_bin      <= write_bin;
    older_word     <= write_word;
    oldest_word    <= older_word;
  end

  always_comb begin
    if (data_match[0]) begin
      base_word = write_word;
    end else if (data_match[1]) begin
      base_word = older_word;
    end else if (data_match[2]) begin
      base_word = oldest_word;
    end else begin
      base_word = hist_p1_rdata;
    end
  end

  assign next_word = {base_word[31:16] + {15'd0, ~data_b}, base_word[15:0] + {15'd0, data_b}};

  assign pipeline_busy = issue_valid | wait_valid | data_valid | write_valid | older_valid;

  // PERIOD END
  assign start_scan = (state == COUNT) & a_done & b_done & ~a_not_empty & ~b_not_empty & ~pipeline_busy;

  // THRESHOLDS
  // The settings follow HIST_PCT until both cameras are done with the period, and the
  // threshold steps then shift out that copy, so that one write never splits a scan.
  logic [7:0]  scan_pct_low;
  logic [7:0]  scan_pct_high;

  always_ff @(posedge clk) begin
    if (!(a_done & b_done)) begin
      scan_pct_low  <= pct_low;
      scan_pct_high <= pct_high;
    end else if (state == THRESHOLD) begin
      scan_pct_low  <= scan_pct_low >> 1;
      scan_pct_high <= scan_pct_high >> 1;
    end
  end

  // T = max(1, (N * p + 255) >> 8), by shift and add over the eight bits of p.
  logic [23:0] low_a_sum;
  logic [23:0] high_a_sum;
  logic [23:0] low_b_sum;
  logic [23:0] high_b_sum;
  logic [15:0] low_a_threshold;
  logic [15:0] high_a_threshold;
  logic [15:0] low_b_threshold;
  logic [15:0] high_b_threshold;
  logic [23:0] a_shifted;
  logic [23:0] b_shifted;
  logic [2:0]  bit_index;

  assign bit_index = step[2:0];
  assign a_shifted = {8'd0, a_total} << bit_index;
  assign b_shifted = {8'd0, b_total} << bit_index;

  function automatic logic [15:0] threshold(input logic [23:0] sum);
    logic [15:0] rounded;
    rounded = 16'((sum + 24'd255) >> 8);
    return (rounded == 16'd0) ? 16'd1 : rounded;
  endfunction

  always_ff @(posedge clk) begin
    if (start_scan) begin
      low_a_sum  <= '0;
      high_a_sum <= '0;
      low_b_sum  <= '0;
      high_b_sum <= '0;
    end else if (state == THRESHOLD) begin
      low_a_sum  <= low_a_sum + (scan_pct_low[0] ? a_shifted : 24'd0);
      high_a_sum <= high_a_sum + (scan_pct_high[0] ? a_shifted : 24'd0);
      low_b_sum  <= low_b_sum + (scan_pct_low[0] ? b_shifted : 24'd0);
      high_b_sum <= high_b_sum + (scan_pct_high[0] ? b_shifted : 24'd0);
    end
  end

  assign low_a_threshold  = threshold(low_a_sum);
  assign high_a_threshold = threshold(high_a_sum);
  assign low_b_threshold  = threshold(low_b_sum);
  assign high_b_threshold = threshold(high_b_sum);

  // SCAN
  // Bin v is read in step v, its data is summed two cycles later and compared in the
  // cycle after that, so the last compare is in step 258.
  localparam int SCAN_LAST = 258;

  logic        scan_read;
  logic        clear_valid;
  logic [7:0]  clear_bin;
  logic        sum_valid;
  logic [7:0]  sum_bin;
  logic [7:0]  compare_bin;
  logic [15:0] a_cumulative;
  logic [15:0] b_cumulative;
  logic [3:0]  found;
  logic [7:0]  low_a;
  logic [7:0]  high_a;
  logic [7:0]  low_b;
  logic [7:0]  high_b;
  logic        scan_wait;
  logic        scan_data;
  logic [7:0]  scan_wait_bin;

  assign scan_read = (state == SCAN) & (step < 9'd256);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_valid   <= 1'b0;
      scan_wait     <= 1'b0;
      scan_data     <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      clear_valid   <= scan_read;
      scan_wait     <= scan_read;
      scan_data     <= scan_wait;
      sum_valid     <= scan_data;
    end
  end

  always_ff @(posedge clk) begin
    clear_bin     <= step[7:0];
    scan_wait_bin <= step[7:0];
    sum_bin       <= scan_wait_bin;
    compare_bin   <= sum_bin;
  end

  always_ff @(posedge clk) begin
    if (start_scan) begin
      a_cumulative <= '0;
      b_cumulative <= '0;
      found        <= '0;
    end else begin
      if (scan_data) begin
        a_cumulative <= a_cumulative + hist_p1_rdata[31:16];
        b_cumulative <= b_cumulative + hist_p1_rdata[15:0];
      end
      if (sum_valid) begin
        if (!found[0] && a_cumulative >= low_a_threshold) begin
          found[0] <= 1'b1;
          low_a    <= compare_bin;
        end
        if (!found[1] && a_cumulative >= high_a_threshold) begin
          found[1] <= 1'b1;
          high_a   <= compare_bin;
        end
        if (!found[2] && b_cumulative >= low_b_threshold) begin
          found[2] <= 1'b1;
          low_b    <= compare_bin;
        end
        if (!found[3] && b_cumulative >= high_b_threshold) begin
          found[3] <= 1'b1;
          high_b   <= compare_bin;
        end
      end
    end
  end

  // GAIN
  // Restoring division of (hiA - loA) << 8 by hiB - loB, one quotient bit a step.
  logic signed [8:0] a_range;
  logic signed [8:0] b_range;
  logic [15:0]       quotient;
  logic [8:0]        remainder;
  logic [9:0]        trial;
  logic [15:0]       dividend;
  logic [11:0]       gain_result;
  logic [19:0]       product;
  logic [11:0]       product_gain;
  logic [7:0]        product_low_b;
  logic [2:0]        product_shift;
  logic signed [12:0] offset_wide;
  logic [9:0]        offset_result;

  assign a_range = signed'({1'b0, high_a}) - signed'({1'b0, low_a});
  assign b_range = signed'({1'b0, high_b}) - signed'({1'b0, low_b});
  assign trial   = {remainder, dividend[15]} - {2'b00, b_range[7:0]};
  assign product_shift = 3'(step - 9'd1);

  always_ff @(posedge clk) begin
    if ((state == DIVIDE) && (step == 9'd0)) begin
      quotient  <= '0;
      remainder <= '0;
      dividend  <= {a_range[7:0], 8'd0};
    end else if (state == DIVIDE) begin
      dividend <= dividend << 1;
      if (!trial[9]) begin
        remainder <= trial[8:0];
        quotient  <= {quotient[14:0], 1'b1};
      end else begin
        remainder <= {remainder[7:0], dividend[15]};
        quotient  <= {quotient[14:0], 1'b0};
      end
    end
  end

  always_comb begin
    if (b_range <= 9'sd0) begin
      gain_result = 12'd256;
    end else if (a_range < 9'sd0) begin
      gain_result = 12'd0;
    end else if (quotient > 16'd4095) begin
      gain_result = 12'd4095;
    end else begin
      gain_result = quotient[11:0];
    end
  end

  // Offset product loB * gain by shift and add, then the rounding and the clamp.
  always_ff @(posedge clk) begin
    if ((state == OFFSET) && (step == 9'd0)) begin
      product       <= '0;
      product_gain  <= gain_result;
      product_low_b <= low_b;
    end else if (state == OFFSET) begin
      product_low_b <= product_low_b >> 1;
      if (product_low_b[0]) begin
        product <= product + ({8'd0, product_gain} << product_shift);
      end
    end
  end

  assign offset_wide = signed'({5'd0, low_a}) - signed'(13'((product + 20'd128) >> 8));

  always_comb begin
    if (offset_wide > 13'sd511) begin
      offset_result = 10'd511;
    end else if (offset_wide < -13'sd512) begin
      offset_result = 10'h200;
    end else begin
      offset_result = offset_wide[9:0];
    end
  end

  // STATE
  logic [11:0] gain_value;
  logic [9:0]  offset_value;
  logic        pending;
  logic        pending_period;
  logic [11:0] pending_gain;
  logic [9:0]  pending_offset;

  assign period_end = (state == OFFSET) & (step == 9'd9);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= CLEAR;
      step         <= '0;
      period_now   <= 1'b0;
      gain_value   <= 12'd256;
      offset_value <= '0;
      percentiles  <= '0;
      pending      <= 1'b0;
    end else begin
      // A period's gain and offset take effect once both cameras have started their line
      // P, which is not counted, so that they apply from line 0 of camera B's next period.
      if (pending && a_period != pending_period && b_period != pending_period) begin
        pending      <= 1'b0;
        gain_value   <= pending_gain;
        offset_value <= pending_offset;
      end

      case (state)
        CLEAR: begin
          step <= step + 9'd1;
          if (step == 9'd255) begin
            state <= COUNT;
            step  <= '0;
          end
        end
        COUNT: begin
          if (start_scan) begin
            state <= THRESHOLD;
            step  <= '0;
          end
        end
        THRESHOLD: begin
          step <= step + 9'd1;
          if (step == 9'd7) begin
            state <= SCAN;
            step  <= '0;
          end
        end
        SCAN: begin
          step <= step + 9'd1;
          if (step == 9'(SCAN_LAST)) begin
            state <= DIVIDE;
            step  <= '0;
          end
        end
        DIVIDE: begin
          step <= step + 9'd1;
          if (step == 9'd16) begin
            state <= OFFSET;
            step  <= '0;
          end
        end
        default: begin
          step <= step + 9'd1;
          if (period_end) begin
            state      <= COUNT;
            step       <= '0;
            period_now <= ~period_now;
            if ((a_total != 16'd0) && (b_total != 16'd0)) begin
              pending        <= 1'b1;
              pending_period <= period_now;
              pending_gain   <= product_gain;
              pending_offset <= offset_result;
              percentiles    <= {high_b, low_b, high_a, low_a};
            end
          end
        end
      endcase
    end
  end

  assign gain   = gain_auto ? gain_value : manual_gain;
  assign offset = gain_auto ? offset_value : manual_offset;

  // MEMORY PORTS
  // Port 1 reads for increments and the scan. Port 0 writes increments, the clear
  // after reset and the clear that follows each scan read.
  assign hist_p1_en    = (issue_valid & ~issue_suppress) | scan_read;
  assign hist_p1_addr  = (state == SCAN) ? step[7:0] : issue_bin;
  assign hist_p0_en    = write_valid | clear_valid | (state == CLEAR);
  assign hist_p0_we    = 1'b1;
  assign hist_p0_mask  = 4'hF;
  assign hist_p0_addr  = (state == CLEAR) ? step[7:0] : (clear_valid ? clear_bin : write_bin);
  assign hist_p0_wdata = write_valid ? write_word : 32'd0;

  // REGION ACTIVITY
  assign busy = (state != COUNT) | start_scan | a_not_empty | b_not_empty | pipeline_busy;

endmodule
