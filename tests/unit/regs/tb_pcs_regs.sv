// Unit testbench of pcs_regs, checked against the register map of the interface specification.
`timescale 1ns / 1ps
module tb_pcs_regs;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS
  // Both clocks toggle from the same time base, so their rising edges coincide as in
  // the 2:1 PLL pair.
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  always #6.666 clk_core = ~clk_core;
  always #13.332 clk_cfg = ~clk_cfg;

  logic        reset_cfg_n = 1'b0;
  logic        reset_core_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        est_enable;
  logic        blend_enable;
  logic        gain_auto;
  logic [10:0] hist_period;
  logic [7:0]  hist_low;
  logic [7:0]  hist_high;
  logic [11:0] gain_manual;
  logic [9:0]  offset_manual;
  logic [6:0]  status = '0;
  logic [31:0] gain_applied = '0;
  logic [31:0] percentiles = '0;
  logic [31:0] shift = '0;
  logic [31:0] est_count = '0;
  logic [31:0] line_count = '0;
  logic        pix_overflow = 1'b0;
  logic        est_dropped = 1'b0;
  logic        fifo_a_overflow = 1'b0;
  logic        fifo_b_overflow = 1'b0;

  pcs_regs dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      failed++;
      if (failed < 30) begin
        $display("FAIL %s: %h, expected %h at %0t", what, got, want, $time);
      end
    end else begin
      passed++;
    end
  endtask

  // REFERENCE BANK
  logic [31:0] bank [12];

  function automatic logic [31:0] reset_value(int index);
    case (index)
      0:       return $test$plusargs("spoil") ? 32'h5043_5300 : 32'h5043_5301;
      1:       return 32'h0000_0007;
      4:       return 32'd1024;
      5:       return 32'h0000_F30D;
      6:       return 32'h0000_0100;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] expected_read(int index);
    case (index)
      2:       return {25'b0, status};
      7:       return gain_applied & 32'h03FF_0FFF;
      8:       return percentiles;
      9:       return shift & 32'h03FF_FFFF;
      10:      return est_count;
      11:      return line_count;
      default: return bank[index];
    endcase
  endfunction

  function automatic void reference_write(int index, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    logic [31:0] mask;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : bank[index][8*b +: 8];
    end
    case (index)
      1: mask = 32'h0000_0007;
      3: mask = 32'h0000_000F;
      4: mask = 32'h0000_07FF;
      5: mask = 32'h0000_FFFF;
      6: mask = 32'h03FF_0FFF;
      default: mask = 32'h0;
    endcase
    if (index == 3) begin
      if (strobe[0]) begin
        bank[3] = bank[3] & ~(data & mask);
      end
    end else if (index == 4) begin
      bank[4] = merged == 0 ? 32'd1 : (merged > 1365 ? 32'd1365 : merged);
    end else begin
      bank[index] = (bank[index] & ~mask) | (merged & mask);
    end
  endfunction

  function automatic void reference_reset();
    for (int i = 0; i < 12; i++) begin
      bank[i] = reset_value(i);
    end
  endfunction

  // BUS MASTER
  // Every wait is random, and AW and W go in either order or together.
  task automatic idle(int most);
    repeat ($urandom_range(most)) @(posedge clk_cfg);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                       output logic [1:0] response);
    int order;
    order = $urandom_range(2);
    fork
      begin
        if (order == 1) idle(3);
        s_axil_awaddr  <= address;
        s_axil_awvalid <= 1'b1;
        do @(posedge clk_cfg); while (!s_axil_awready);
        s_axil_awvalid <= 1'b0;
      end
      begin
        if (order == 2) idle(3);
        s_axil_wdata  <= data;
        s_axil_wstrb  <= strobe;
        s_axil_wvalid <= 1'b1;
        do @(posedge clk_cfg); while (!s_axil_wready);
        s_axil_wvalid <= 1'b0;
      end
    join
    idle(2);
    s_axil_bready <= 1'b1;
    do @(posedge clk_cfg); while (!s_axil_bvalid);
    response = s_axil_bresp;
    s_axil_bready <= 1'b0;
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    do @(posedge clk_cfg); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    idle(2);
    s_axil_rready <= 1'b1;
    do @(posedge clk_cfg); while (!s_axil_rvalid);
    data = s_axil_rdata;
    response = s_axil_rresp;
    s_axil_rready <= 1'b0;
  endtask

  task automatic check_register(int index);
    logic [31:0] data;
    logic [1:0]  response;
    read(12'(4 * index), data, response);
    check($sformatf("read %03h", 4 * index), data, expected_read(index));
    check($sformatf("read %03h response", 4 * index), 32'(response), 32'(OKAY));
  endtask

  task automatic check_outputs();
    check("core outputs", {est_enable, blend_enable, gain_auto, hist_period, hist_high, hist_low},
          {bank[1][0], bank[1][1], bank[1][2], bank[4][10:0], bank[5][15:8], bank[5][7:0]});
    check("gain outputs", {offset_manual, gain_manual}, {bank[6][25:16], bank[6][11:0]});
  endtask

  // CORE EVENTS
  task automatic core_event(int which);
    @(posedge clk_core);
    {fifo_b_overflow, fifo_a_overflow, est_dropped, pix_overflow} <= 4'(1 << which);
    @(posedge clk_core);
    {fifo_b_overflow, fifo_a_overflow, est_dropped, pix_overflow} <= '0;
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $error("pcs_regs testbench did not finish");
    $finish;
  end

  // STIMULUS
  logic [11:0] unmapped [6] = '{12'h030, 12'h034, 12'hFFC, 12'h005, 12'h006, 12'h807};

  initial begin
    logic [31:0] data;
    logic [1:0]  response;

    reference_reset();
    repeat (4) @(posedge clk_cfg);
    check("ready in reset", {s_axil_awready, s_axil_wready, s_axil_arready}, 0);
    reset_core_n <= 1'b1;
    reset_cfg_n  <= 1'b1;

    // RESET VALUES, FIRST CYCLE AFTER RESET
    status       <= 7'h2A;
    gain_applied <= 32'hFFFF_FFFF;
    percentiles  <= 32'hDEAD_BEEF;
    shift        <= 32'hFFFF_FFFF;
    est_count    <= 32'h0003_0102;
    line_count   <= 32'h0020_0021;
    check_outputs();
    for (int i = 0; i < 12; i++) begin
      check_register(i);
    end

    // RANDOM WRITES AND READS
    for (int n = 0; n < 400; n++) begin
      int          index;
      logic [31:0] value;
      logic [3:0]  strobe;
      index  = $urandom_range(11);
      value  = $urandom;
      strobe = 4'($urandom);
      case ($urandom_range(5))
        0: value = 0;
        1: value = 32'(1365 + $urandom_range(2) - 1);
        2: value = 32'h0000_0800;
        default: ;
      endcase
      if ($urandom_range(1) == 0) begin
        strobe = 4'hF;
      end
      write(12'(4 * index), value, strobe, response);
      reference_write(index, value, strobe);
      check("write response", 32'(response), 32'(OKAY));
      check_register(index);
      check_outputs();
      status    <= 7'($urandom);
      est_count <= $urandom;
    end

    // UNMAPPED AND UNALIGNED
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = unmapped[i];
      write(address, 32'hFFFF_FFFF, 4'hF, response);
      check($sformatf("write %03h response", address), 32'(response), 32'(SLVERR));
      read(address, data, response);
      check($sformatf("read %03h response", address), 32'(response), 32'(SLVERR));
      check($sformatf("read %03h data", address), data, 0);
    end
    for (int i = 0; i < 12; i++) begin
      check_register(i);
    end

    // STICKY EVENTS AT BOTH PHASES
    for (int which = 0; which < 4; which++) begin
      for (int phase = 0; phase < 2; phase++) begin
        write(12'h00C, 32'hF, 4'h1, response);
        bank[3] = 0;
        // Phase 0 raises the event in the middle of a clk_cfg cycle, phase 1 at a
        // clk_cfg edge, where only its held copy is sampled.
        @(posedge clk_cfg);
        @(negedge clk_core);
        repeat (phase) @(negedge clk_core);
        core_event(which);
        repeat (2) @(posedge clk_cfg);
        bank[3] = 32'(1 << which);
        check_register(3);
      end
    end

    // A CLEAR MEETS AN EVENT
    // The write is taken at the first edge and acts at the second, and the event is
    // held for the clk_core cycle that ends there.
    write(12'h00C, 32'hF, 4'h1, response);
    @(posedge clk_cfg);
    s_axil_awaddr  <= 12'h00C;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= 32'hF;
    s_axil_wstrb   <= 4'h1;
    s_axil_wvalid  <= 1'b1;
    s_axil_bready  <= 1'b1;
    @(posedge clk_cfg);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    @(negedge clk_core);
    @(posedge clk_core);
    pix_overflow <= 1'b1;
    @(posedge clk_core);
    pix_overflow <= 1'b0;
    do @(posedge clk_cfg); while (!s_axil_bvalid);
    s_axil_bready <= 1'b0;
    bank[3] = 32'h1;
    check_register(3);
    write(12'h00C, 32'h1, 4'h0, response);
    check_register(3);
    write(12'h00C, 32'h1, 4'h1, response);
    bank[3] = 0;
    check_register(3);

    // A WRITE AND A READ MEET ON ONE REGISTER
    // Address, data and read address in one cycle put the write and the read in the
    // same cycle, and the read returns the value from before the write.
    @(posedge clk_cfg);
    s_axil_awaddr  <= 12'h018;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= 32'h0155_0ABC;
    s_axil_wstrb   <= 4'hF;
    s_axil_wvalid  <= 1'b1;
    s_axil_araddr  <= 12'h018;
    s_axil_arvalid <= 1'b1;
    s_axil_bready  <= 1'b1;
    s_axil_rready  <= 1'b1;
    #1;
    check("ready together", {s_axil_awready, s_axil_wready, s_axil_arready}, 32'h7);
    @(posedge clk_cfg);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    s_axil_arvalid <= 1'b0;
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    check("meeting responses", {s_axil_bvalid, s_axil_rvalid}, 32'h3);
    check("meeting read", s_axil_rdata, bank[6]);
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    reference_write(6, 32'h0155_0ABC, 4'hF);
    check_register(6);

    // CFG RESET IN MID-TRANSFER
    // The write whose data has not come is abandoned, and the bank returns to its
    // reset values while the core side runs on.
    write(12'h004, 32'h0, 4'hF, response);
    reference_write(1, 32'h0, 4'hF);
    @(posedge clk_cfg);
    s_axil_awaddr  <= 12'h010;
    s_axil_awvalid <= 1'b1;
    @(posedge clk_cfg);
    s_axil_awvalid <= 1'b0;
    reset_cfg_n <= 1'b0;
    @(posedge clk_cfg);
    check("ready in cfg reset", {s_axil_awready, s_axil_wready, s_axil_arready}, 0);
    reset_cfg_n <= 1'b1;
    reference_reset();
    repeat (3) @(posedge clk_cfg);
    check("no response after reset", {s_axil_bvalid, s_axil_rvalid}, 0);
    check_outputs();
    for (int i = 0; i < 12; i++) begin
      check_register(i);
    end

    // CORE RESET ALONE
    // The bank keeps its values, and events are lost only while the core reset acts.
    write(12'h014, 32'h0000_8040, 4'hF, response);
    reference_write(5, 32'h0000_8040, 4'hF);
    @(posedge clk_core);
    reset_core_n <= 1'b0;
    @(posedge clk_core);
    reset_core_n <= 1'b1;
    check_outputs();
    check_register(5);
    core_event(2);
    repeat (2) @(posedge clk_cfg);
    bank[3] = 32'h4;
    check_register(3);

    $display("pcs_regs: register map, strobes, errors, events and resets");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("pcs_regs differs from the register map");
    end
    $finish;
  end

endmodule
