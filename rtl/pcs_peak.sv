// Peak search over the correlation surface and collection of its 3 x 3 neighbourhood.
module pcs_peak (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  start,
  input  logic [3:0]            in_valid,
  input  logic [3:0][15:0]      in_value,
  input  logic [3:0][4:0]       in_row,
  input  logic [3:0][4:0]       in_col,
  output logic [4:0]            peak_row,
  output logic [4:0]            peak_col,
  output logic signed [15:0]    peak_value,
  input  logic                  nb_valid,
  input  logic [3:0]            nb_index,
  input  logic signed [15:0]    nb_value,
  output logic                  result_valid,
  output logic signed [4:0]     dx,
  output logic signed [4:0]     dy,
  output logic                  no_estimate,
  output logic [8:0][15:0]      result_values
);

  // A key orders the values with ties to the lower index: the value in offset binary
  // above the inverted index 32 * row + column. Key 0 is the least and marks an empty
  // slot, which is the same as value -32768 at (31, 31).
  localparam int KEY_BITS = 26;

  // STAGE 1: KEYS
  logic [3:0][KEY_BITS-1:0] key_1;
  logic                     start_1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_1   <= '0;
      start_1 <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        key_1[i] <= in_valid[i] ? {~in_value[i][15], in_value[i][14:0], ~in_row[i], ~in_col[i]} : '0;
      end
      start_1 <= start;
    end
  end

  // STAGE 2: PAIRS
  logic [1:0][KEY_BITS-1:0] key_2;
  logic                     start_2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_2   <= '0;
      start_2 <= 1'b0;
    end else begin
      key_2[0] <= (key_1[0] > key_1[1]) ? key_1[0] : key_1[1];
      key_2[1] <= (key_1[2] > key_1[3]) ? key_1[2] : key_1[3];
      start_2  <= start_1;
    end
  end

  // STAGE 3: CANDIDATE
  logic [KEY_BITS-1:0] key_3;
  logic                start_3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_3   <= '0;
      start_3 <= 1'b0;
    end else begin
      key_3   <= (key_2[0] > key_2[1]) ? key_2[0] : key_2[1];
      start_3 <= start_2;
    end
  end

  // STAGE 4: MAXIMUM
  logic [KEY_BITS-1:0] best;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      best <= '0;
    end else if (start_3 || key_3 > best) begin
      best <= key_3;
    end
  end

  assign peak_value = {~best[25], best[24:10]};
  assign peak_row   = ~best[9:5];
  assign peak_col   = ~best[4:0];

  // NEIGHBOURHOOD
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_values <= '0;
      result_valid  <= 1'b0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        if (nb_valid && nb_index == 4'(i)) begin
          result_values[i] <= nb_value;
        end
      end
      result_valid <= nb_valid && nb_index == 4'd8;
    end
  end

  // RESULT
  assign dx          = peak_col;
  assign dy          = peak_row;
  assign no_estimate = peak_value[15] || peak_value == '0;

endmodule
