// Unit testbench of pcs_fft_lane against the model's vectors, two lanes in lockstep.
module tb_pcs_fft_lane;

  localparam int MAX_CYCLES = 16384;

  logic        clk;
  logic        reset_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_inverse = 1'b0;
  logic [7:0]  in_tag = '0;
  logic [15:0] in_re = '0;
  logic [15:0] in_im = '0;

  logic [1:0]       out_valid;
  logic [1:0]       out_first;
  logic [1:0][4:0]  out_index;
  logic [1:0][7:0]  out_tag;
  logic [1:0][15:0] out_re;
  logic [1:0][15:0] out_im;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // LANES
  for (genvar i = 0; i < 2; i++) begin : g_lane
    pcs_fft_lane u_lane (
      .clk        (clk),
      .reset_n    (reset_n),
      .in_valid   (in_valid),
      .in_first   (in_first),
      .in_inverse (in_inverse),
      .in_tag     (in_tag),
      .in_re      (in_re),
      .in_im      (in_im),
      .out_valid  (out_valid[i]),
      .out_first  (out_first[i]),
      .out_index  (out_index[i]),
      .out_tag    (out_tag[i]),
      .out_re     (out_re[i]),
      .out_im     (out_im[i])
    );
  end

  // VECTORS
  logic [47:0] stimulus [MAX_CYCLES];
  logic [47:0] expected [MAX_CYCLES];
  string       stimulus_file;
  string       expected_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      stimulus_file = "stimulus.hex";
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      expected_file = "expected.hex";
    end
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stimulus[i] = '0;
      expected[i] = '0;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
  end

  // RUN
  int cycles;
  int samples;
  int errors;

  function automatic bit lane_matches(int lane, logic [46:0] want);
    logic       valid;
    logic       first;
    logic [4:0] index;
    valid = want[46];
    first = want[45];
    index = want[44:40];
    if (out_valid[lane] !== valid || out_first[lane] !== first) return 1'b0;
    if (out_tag[lane] !== want[39:32]) return 1'b0;
    if (out_re[lane] !== want[31:16] || out_im[lane] !== want[15:0]) return 1'b0;
    if (valid && out_index[lane] !== index) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    cycles = 0;
    samples = 0;
    errors = 0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    while (cycles < MAX_CYCLES && stimulus[cycles][47] === 1'b1) begin
      {in_valid, in_first, in_inverse} = stimulus[cycles][42:40];
      in_tag = stimulus[cycles][39:32];
      in_re  = stimulus[cycles][31:16];
      in_im  = stimulus[cycles][15:0];
      for (int lane = 0; lane < 2; lane++) begin
        if (!lane_matches(lane, expected[cycles][46:0])) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d lane %0d: valid %b first %b index %0d tag %02x re %04x im %04x, expected %012x",
                     cycles, lane, out_valid[lane], out_first[lane], out_index[lane], out_tag[lane],
                     out_re[lane], out_im[lane], expected[cycles]);
          end
        end
      end
      if (expected[cycles][46] === 1'b1) begin
        samples++;
      end
      cycles++;
      @(negedge clk);
    end
    $display("fft_lane: %0d cycles, %0d output samples, %0d mismatches", cycles, samples, errors);
    if (samples == 0 || errors != 0) begin
      $error("fft_lane unit test FAILED");
    end else begin
      $display("fft_lane unit test PASSED");
    end
    $finish;
  end

endmodule
