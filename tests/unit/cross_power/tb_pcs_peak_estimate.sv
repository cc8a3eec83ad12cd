// Unit testbench of pcs_peak and pcs_estimate_out against the reference model's vectors.
`timescale 1ns / 1ps
module tb_pcs_peak_estimate;

  localparam int PEAK_LATENCY = 4;
  localparam int SURFACE_WORDS = 1024 + 1 + 9 + 7;
  localparam int MAX_WORDS = 64 * SURFACE_WORDS;

  logic              clk = 1'b0;
  logic              reset_n = 1'b0;
  logic              start = 1'b0;
  logic [3:0]        in_valid = '0;
  logic [3:0][15:0]  in_value = '0;
  logic [3:0][4:0]   in_row = '0;
  logic [3:0][4:0]   in_col = '0;
  logic [4:0]        peak_row;
  logic [4:0]        peak_col;
  logic signed [15:0] peak_value;
  logic              nb_valid = 1'b0;
  logic [3:0]        nb_index = '0;
  logic signed [15:0] nb_value = '0;
  logic              result_valid;
  logic signed [4:0] dx;
  logic signed [4:0] dy;
  logic              no_estimate;
  logic [8:0][15:0]  result_values;
  logic [31:0]       m_axis_est_tdata;
  logic              m_axis_est_tvalid;
  logic              m_axis_est_tlast;
  logic              m_axis_est_tready = 1'b0;
  logic              last_offered;
  logic [31:0]       est_count_word;
  logic [31:0]       shift_word;
  logic              est_dropped;

  pcs_peak u_peak (
    .clk           (clk),
    .reset_n       (reset_n),
    .start         (start),
    .in_valid      (in_valid),
    .in_value      (in_value),
    .in_row        (in_row),
    .in_col        (in_col),
    .peak_row      (peak_row),
    .peak_col      (peak_col),
    .peak_value    (peak_value),
    .nb_valid      (nb_valid),
    .nb_index      (nb_index),
    .nb_value      (nb_value),
    .result_valid  (result_valid),
    .dx            (dx),
    .dy            (dy),
    .no_estimate   (no_estimate),
    .result_values (result_values)
  );

  pcs_estimate_out u_estimate (
    .clk               (clk),
    .reset_n           (reset_n),
    .result_valid      (result_valid),
    .dx                (dx),
    .dy                (dy),
    .no_estimate       (no_estimate),
    .result_values     (result_values),
    .m_axis_est_tdata  (m_axis_est_tdata),
    .m_axis_est_tvalid (m_axis_est_tvalid),
    .m_axis_est_tlast  (m_axis_est_tlast),
    .m_axis_est_tready (m_axis_est_tready),
    .last_offered      (last_offered),
    .est_count_word    (est_count_word),
    .shift_word        (shift_word),
    .est_dropped       (est_dropped)
  );

  always #6.6665 clk = ~clk;

  // VECTORS
  logic [31:0] vectors [0:MAX_WORDS];
  int          surfaces;
  string       path;
  int          passed = 0;
  int          failed = 0;

  function automatic int base(int surface);
    return 1 + surface * SURFACE_WORDS;
  endfunction

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s: %h, model %h", what, got, want);
      end
    end else begin
      passed++;
    end
  endtask

  // STREAM MONITOR
  // Every word taken is queued, and an offered word must hold until it is taken.
  logic [31:0] taken_words [$];
  logic        taken_last [$];
  logic [31:0] offered_data;
  logic        offered_wait = 1'b0;
  int          last_offers = 0;
  int          dropped_pulses = 0;

  always @(posedge clk) begin
    if (reset_n) begin
      if (offered_wait && (!m_axis_est_tvalid || m_axis_est_tdata !== offered_data)) begin
        failed++;
        $display("FAIL stream word changed before it was taken");
      end
      offered_wait <= m_axis_est_tvalid && !m_axis_est_tready;
      offered_data <= m_axis_est_tdata;
      if (m_axis_est_tvalid && m_axis_est_tready) begin
        taken_words.push_back(m_axis_est_tdata);
        taken_last.push_back(m_axis_est_tlast);
      end
      if (last_offered) begin
        last_offers++;
        if (!(m_axis_est_tvalid && m_axis_est_tlast)) begin
          failed++;
          $display("FAIL last_offered without the last word on the stream");
        end
      end
      if (est_dropped) begin
        dropped_pulses++;
      end
    end
  end

  // SURFACE
  task automatic send_surface(int surface);
    int order [1024];
    int position;
    for (int i = 0; i < 1024; i++) begin
      order[i] = i;
    end
    order.shuffle();
    position = 0;
    @(posedge clk);
    start <= 1'b1;
    while (position < 1024) begin
      logic [3:0] pattern;
      pattern = 4'($urandom_range(15));
      for (int slot = 0; slot < 4; slot++) begin
        in_valid[slot] <= 1'b0;
        in_value[slot] <= 16'($urandom);
        in_row[slot]   <= 5'($urandom);
        in_col[slot]   <= 5'($urandom);
        if (pattern[slot] && position < 1024) begin
          in_valid[slot] <= 1'b1;
          in_value[slot] <= vectors[base(surface) + order[position]][15:0];
          in_row[slot]   <= 5'(order[position] / 32);
          in_col[slot]   <= 5'(order[position] % 32);
          position++;
        end
      end
      @(posedge clk);
      start <= 1'b0;
    end
    in_valid <= '0;
    repeat (PEAK_LATENCY) @(posedge clk);
  endtask

  task automatic send_neighbourhood(int surface);
    int order [9];
    for (int i = 0; i < 8; i++) begin
      order[i] = i;
    end
    order[0:7].shuffle();
    order[8] = 8;
    for (int i = 0; i < 9; i++) begin
      int row;
      int col;
      row = (int'(peak_row) + order[i] / 3 + 31) % 32;
      col = (int'(peak_col) + order[i] % 3 + 31) % 32;
      @(posedge clk);
      nb_valid <= 1'b1;
      nb_index <= 4'(order[i]);
      nb_value <= vectors[base(surface) + 32 * row + col][15:0];
    end
    @(posedge clk);
    nb_valid <= 1'b0;
  endtask

  task automatic check_packet(int surface, int number);
    int wait_cycles;
    wait_cycles = 0;
    while (taken_words.size() < 7 && wait_cycles < 200) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (taken_words.size() < 7) begin
      failed++;
      $display("FAIL packet of surface %0d did not arrive", surface);
      return;
    end
    for (int w = 0; w < 7; w++) begin
      logic [31:0] want;
      want = vectors[base(surface) + 1034 + w];
      if (w == 0) begin
        want[31:16] = 16'(number);
      end
      check($sformatf("surface %0d word %0d", surface, w), taken_words.pop_front(), want);
      check($sformatf("surface %0d tlast %0d", surface, w), 32'(taken_last.pop_front()),
            32'(w == 6));
    end
  endtask

  // TREADY
  // tready is random, and held low where a test needs it.
  logic hold_ready = 1'b0;

  always @(posedge clk) begin
    m_axis_est_tready <= !hold_ready && ($urandom_range(3) != 0);
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "peak.hex";
    end
    $readmemh(path, vectors);
    surfaces = int'(vectors[0]) / SURFACE_WORDS;
    if (surfaces <= 0 || int'(vectors[0]) % SURFACE_WORDS != 0) begin
      $fatal(1, "no surfaces in %s", path);
    end

    repeat (3) @(posedge clk);
    reset_n <= 1'b1;

    for (int s = 0; s < surfaces; s++) begin
      send_surface(s);
      check($sformatf("surface %0d peak", s), {22'b0, peak_row, peak_col},
            vectors[base(s) + 1024]);
      send_neighbourhood(s);
      check_packet(s, s);
      check($sformatf("surface %0d count", s), est_count_word, 32'(s + 1));
    end

    // DROP
    // A second result while the first packet waits is dropped, counted and flagged,
    // and the next packet shows the gap in its sequence number.
    hold_ready <= 1'b1;
    send_neighbourhood(surfaces - 1);
    send_neighbourhood(surfaces - 1);
    repeat (3) @(posedge clk);
    hold_ready <= 1'b0;
    check_packet(surfaces - 1, surfaces);
    check("drop count", est_count_word, {16'd1, 16'(surfaces + 2)});
    check("drop pulses", 32'(dropped_pulses), 32'd1);
    send_neighbourhood(surfaces - 1);
    check_packet(surfaces - 1, surfaces + 2);
    check("last_offered pulses", 32'(last_offers), 32'(surfaces + 2));

    // RESET
    hold_ready <= 1'b1;
    send_neighbourhood(surfaces - 1);
    repeat (3) @(posedge clk);
    reset_n <= 1'b0;
    @(posedge clk);
    reset_n <= 1'b1;
    @(posedge clk);
    check("tvalid after reset", 32'(m_axis_est_tvalid), 32'd0);
    check("count after reset", est_count_word, 32'd0);
    check("peak after reset", {peak_value, 6'b0, peak_row, peak_col}, 32'h8000_03ff);

    $display("pcs_peak and pcs_estimate_out: %0d surfaces", surfaces);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("pcs_peak or pcs_estimate_out differs from the model");
    end
    $finish;
  end

endmodule
