// Four-state check that no control output is unknown once the resets have acted.
`timescale 1ns / 1ps

module reset_outputs_bench;

  localparam real CORE_NS = 13.333;
  localparam real PIXEL_NS = 11.764;
  localparam int  CORE_RESET_CYCLES = 5;    // rst_core_n, rst_pix_a_n, rst_pix_b_n
  localparam int  CFG_RESET_CYCLES = 6;     // rst_cfg_n, 3 clk_cfg cycles
  localparam int  CHECKED_CYCLES = 300;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        clk_pix_a = 1'b0;
  logic        clk_pix_b = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        rst_pix_a_n = 1'b0;
  logic        rst_pix_b_n = 1'b0;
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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  siarnaq_pcs dut (.*);

  // CLOCKS
  // clk_cfg toggles on every rising edge of clk_core, as the divided PLL clock does.
  always begin
    #(CORE_NS / 2.0);
    clk_core = 1'b1;
    clk_cfg = ~clk_cfg;
    #(CORE_NS / 2.0);
    clk_core = 1'b0;
  end

  always #(PIXEL_NS / 2.0) clk_pix_a = ~clk_pix_a;

  initial begin
    #(PIXEL_NS / 3.0);
    forever #(PIXEL_NS / 2.0) clk_pix_b = ~clk_pix_b;
  end

  // CONTROL OUTPUTS
  // Every output but the data buses (both tdata, rdata and the scan outputs).
  localparam int OUTPUTS = 12;
  localparam string NAMES [OUTPUTS] = '{
    "m_axis_pix_tvalid", "m_axis_pix_tlast", "m_axis_pix_tuser",
    "m_axis_est_tvalid", "m_axis_est_tlast",
    "s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid",
    "s_axil_arready", "s_axil_rresp", "s_axil_rvalid"};

  function automatic logic [1:0] control_output(input int index);
    case (index)
      0: return {1'b0, m_axis_pix_tvalid};
      1: return {1'b0, m_axis_pix_tlast};
      2: return {1'b0, m_axis_pix_tuser};
      3: return {1'b0, m_axis_est_tvalid};
      4: return {1'b0, m_axis_est_tlast};
      5: return {1'b0, s_axil_awready};
      6: return {1'b0, s_axil_wready};
      7: return s_axil_bresp;
      8: return {1'b0, s_axil_bvalid};
      9: return {1'b0, s_axil_arready};
      10: return s_axil_rresp;
      default: return {1'b0, s_axil_rvalid};
    endcase
  endfunction

  localparam int FIRST_CFG_OUTPUT = 5;

  int unknown_cycles [OUTPUTS];
  real first_unknown [OUTPUTS];
  bit checking_core = 1'b0;
  bit checking_cfg = 1'b0;

  always @(negedge clk_core) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index < FIRST_CFG_OUTPUT ? checking_core : checking_cfg) begin
        if ($isunknown(control_output(index))) begin
          if (unknown_cycles[index] == 0) first_unknown[index] = $realtime;
          unknown_cycles[index]++;
        end
      end
    end
  end

  // SEQUENCE
  // All resets fall together and rise at their minimum lengths. Each output is checked
  // from the last cycle of its own domain's reset on, through a few register reads.
  initial begin
    int failures;
    for (int index = 0; index < OUTPUTS; index++) unknown_cycles[index] = 0;

    repeat (CORE_RESET_CYCLES - 1) @(posedge clk_core);
    checking_core = 1'b1;
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    rst_pix_a_n = 1'b1;
    rst_pix_b_n = 1'b1;
    repeat (CFG_RESET_CYCLES - CORE_RESET_CYCLES - 1) @(posedge clk_core);
    checking_cfg = 1'b1;
    @(posedge clk_core);
    #1.0;
    rst_cfg_n = 1'b1;

    repeat (20) @(posedge clk_cfg);
    #1.0;
    s_axil_arvalid = 1'b1;
    repeat (4) @(posedge clk_cfg);
    #1.0;
    s_axil_arvalid = 1'b0;
    repeat (CHECKED_CYCLES) @(posedge clk_core);

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        failures++;
        $display("reset outputs: %s unknown in %0d cycles, first at %0.3f ns",
                 NAMES[index], unknown_cycles[index], first_unknown[index]);
      end
    end
    if (failures != 0) begin
      $display("FAIL reset outputs: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
      $fatal(1);
    end
    $display("PASS reset outputs: %0d control outputs known from the last cycle of their reset through %0d cycles and register reads",
             OUTPUTS, CHECKED_CYCLES);
    $finish;
  end

endmodule
