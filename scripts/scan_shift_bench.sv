// Scan shift through the eight chains of the final netlist, one clock at a time and then all together.
`timescale 1ns / 1ps

module scan_shift_bench;

  localparam real PERIOD_NS = 40.0;   // shift at 25 MHz
  localparam int  EXTRA_BITS = 256;   // checked bits beyond each chain's length

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        clk_pix_a = 1'b0;
  logic        clk_pix_b = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        rst_pix_a_n = 1'b1;
  logic        rst_pix_b_n = 1'b1;
  logic [7:0]  cam_a_data = '0;
  logic        cam_a_valid = 1'b0;
  logic        cam_a_line_start = 1'b0;
  logic        cam_a_frame_start = 1'b0;
  logic [7:0]  cam_b_data = '0;
  logic        cam_b_valid = 1'b0;
  logic        cam_b_line_start = 1'b0;
  logic        cam_b_frame_start = 1'b0;
  logic [7:0]  m_axis_pix_tdata;
  logic        m_axis_pix_tvalid;
  logic        m_axis_pix_tlast;
  logic        m_axis_pix_tuser;
  logic        m_axis_pix_tready = 1'b0;
  logic [31:0] m_axis_est_tdata;
  logic        m_axis_est_tvalid;
  logic        m_axis_est_tlast;
  logic        m_axis_est_tready = 1'b0;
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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  siarnaq_pcs dut (.*);

  // CHAINS
  // Chains 0 to 4 shift on clk_core, 5 on clk_cfg, 6 on clk_pix_a, 7 on clk_pix_b.
  localparam logic [3:0] CHAIN_CLOCKS [8] = '{4'b0001, 4'b0001, 4'b0001, 4'b0001, 4'b0001,
                                              4'b0010, 4'b0100, 4'b1000};
  int lengths [8];
  int inverted [8];                   // chains with an odd number of inverters
  int failures = 0;
  int checked_bits = 0;

  // One shift cycle on the clocks of the mask: scan_out is read and scan_in set
  // while the clocks are low, then the clocks rise and fall.
  task automatic shift_cycle(input logic [3:0] clocks);
    #(PERIOD_NS / 2.0);
    {clk_pix_b, clk_pix_a, clk_cfg, clk_core} = clocks;
    #(PERIOD_NS / 2.0);
    {clk_pix_b, clk_pix_a, clk_cfg, clk_core} = 4'b0000;
  endtask

  // SHIFT
  // Every chain on the given clocks takes random bits, and each bit must leave at
  // scan_out exactly the chain's length of cycles later.
  task automatic shift_chains(input logic [3:0] clocks, input string label);
    bit pattern [8][$];
    int cycles;
    int mismatches [8];
    int first_bad [8];
    logic [7:0] sampled;

    cycles = 0;
    for (int chain = 0; chain < 8; chain++) begin
      mismatches[chain] = 0;
      first_bad[chain] = -1;
      if ((CHAIN_CLOCKS[chain] & clocks) != 0 && lengths[chain] + EXTRA_BITS > cycles)
        cycles = lengths[chain] + EXTRA_BITS;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      sampled = scan_out;
      for (int chain = 0; chain < 8; chain++) begin
        if ((CHAIN_CLOCKS[chain] & clocks) == 0) continue;
        if (cycle >= lengths[chain] && cycle < lengths[chain] + EXTRA_BITS) begin
          checked_bits++;
          if (sampled[chain] !== (pattern[chain][cycle - lengths[chain]] ^ 1'(inverted[chain]))) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      shift_cycle(clocks);
    end

    for (int chain = 0; chain < 8; chain++) begin
      if ((CHAIN_CLOCKS[chain] & clocks) == 0) continue;
      if (mismatches[chain] != 0) begin
        failures++;
        $display("scan shift (%s): chain %0d, %0d flops: %0d of %0d bits wrong, first at cycle %0d",
                 label, chain, lengths[chain], mismatches[chain], EXTRA_BITS, first_bad[chain]);
      end else begin
        $display("scan shift (%s): chain %0d, %0d flops: %0d bits out after %0d cycles",
                 label, chain, lengths[chain], EXTRA_BITS, lengths[chain]);
      end
    end
  endtask

  // MAIN
  initial begin
    string name;
    for (int chain = 0; chain < 8; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 1) begin
        $display("FAIL scan shift: no length for chain %0d", chain);
        $fatal(1);
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, inverted[chain])) begin
        $display("FAIL scan shift: no polarity for chain %0d", chain);
        $fatal(1);
      end
    end
    void'($urandom(7));
    #(PERIOD_NS);

    shift_chains(4'b0001, "clk_core alone");
    shift_chains(4'b0010, "clk_cfg alone");
    shift_chains(4'b0100, "clk_pix_a alone");
    shift_chains(4'b1000, "clk_pix_b alone");
    shift_chains(4'b1111, "all clocks");

    if (failures != 0) begin
      $display("FAIL scan shift: %0d chain runs lost or moved bits", failures);
      $fatal(1);
    end
    $display("PASS scan shift: %0d bits through chains of %0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d flops, each on its own clock alone and on all clocks",
             checked_bits, lengths[0], lengths[1], lengths[2], lengths[3], lengths[4], lengths[5],
             lengths[6], lengths[7]);
    $finish;
  end

endmodule
