// Estimate packet stream of seven words per peak result.
module pcs_estimate_out (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               result_valid,
  input  logic signed [4:0]  dx,
  input  logic signed [4:0]  dy,
  input  logic               no_estimate,
  input  logic [8:0][15:0]   result_values,
  output logic [31:0]        m_axis_est_tdata,
  output logic               m_axis_est_tvalid,
  output logic               m_axis_est_tlast,
  input  logic               m_axis_est_tready,
  output logic               last_offered,
  output logic [31:0]        est_count_word,
  output logic [31:0]        shift_word,
  output logic               est_dropped
);

  localparam int LAST_WORD = 6;
  localparam logic signed [4:0] DY_LIMIT = 5'sd7;

  // FIELDS OF THE RESULT
  logic              clamped;
  logic signed [4:0] applied;
  logic              accept;
  logic              taken;

  assign clamped = dy > DY_LIMIT || dy < -DY_LIMIT;
  assign applied = dy > DY_LIMIT ? DY_LIMIT : (dy < -DY_LIMIT ? -DY_LIMIT : dy);
  assign accept  = result_valid && !m_axis_est_tvalid;
  assign taken   = m_axis_est_tvalid && m_axis_est_tready;

  // COUNTS AND SHIFT STATUS
  logic [15:0] sequence_number;
  logic [15:0] drop_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequence_number <= '0;
      drop_count      <= '0;
      shift_word      <= '0;
      est_dropped     <= 1'b0;
    end else begin
      est_dropped <= result_valid && !accept;
      if (result_valid) begin
        sequence_number <= sequence_number + 16'd1;
        shift_word      <= {6'b0, no_estimate, clamped, 8'(applied), 8'(dy), 8'(dx)};
        if (!accept) begin
          drop_count <= drop_count + 16'd1;
        end
      end
    end
  end

  assign est_count_word = {drop_count, sequence_number};

  // PACKET HOLD
  logic [7:0]        header_dx;
  logic [7:0]        header_dy;
  logic [7:0]        header_applied;
  logic [8:0][15:0]  values;

  // The held packet has no reset, so that synthesis can gate its clock on the free
  // trunk. It is read only after an accepted result has loaded it.
  always_ff @(posedge clk) begin
    if (accept) begin
      header_dx      <= 8'(dx);
      header_dy      <= 8'(dy);
      header_applied <= 8'(applied);
      values         <= result_values;
    end
  end

  // WORD SELECT
  logic [2:0]  word_index;
  logic [2:0]  next_index;
  logic [31:0] next_word;

  assign next_index = word_index + 3'd1;

  always_comb begin
    case (next_index)
      3'd1:    next_word = {header_dx, header_dy, header_applied, 8'h00};
      3'd2:    next_word = {values[0], values[1]};
      3'd3:    next_word = {values[2], values[3]};
      3'd4:    next_word = {values[4], values[5]};
      3'd5:    next_word = {values[6], values[7]};
      default: next_word = {values[8], 16'h0000};
    endcase
  end

  // STREAM REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_est_tdata  <= '0;
      m_axis_est_tvalid <= 1'b0;
      m_axis_est_tlast  <= 1'b0;
      word_index        <= '0;
      last_offered      <= 1'b0;
    end else begin
      last_offered <= 1'b0;
      if (accept) begin
        m_axis_est_tdata  <= {sequence_number, 6'b0, clamped, no_estimate, 8'h00};
        m_axis_est_tvalid <= 1'b1;
        m_axis_est_tlast  <= 1'b0;
        word_index        <= '0;
      end else if (taken) begin
        if (m_axis_est_tlast) begin
          m_axis_est_tvalid <= 1'b0;
          m_axis_est_tlast  <= 1'b0;
        end else begin
          m_axis_est_tdata <= next_word;
          m_axis_est_tlast <= next_index == 3'(LAST_WORD);
          last_offered     <= next_index == 3'(LAST_WORD);
          word_index       <= next_index;
        end
      end
    end
  end

endmodule
