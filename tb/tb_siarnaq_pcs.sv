// Self-checking top-level testbench of siarnaq_pcs, driven by the reference model's cases.
`timescale 1ns / 1ps

module tb_siarnaq_pcs #(
  parameter int LANES = 1                  // the lane count that the design is built with
);

  localparam int MAX_LINES = 2048;
  localparam int MAX_PACKETS = 64;
  localparam int MAX_PERIODS = 32;                           // histogram records
  localparam int COLUMNS = 48;
  localparam int OFFSET_LIMIT = 300;                          // clk_core cycles between the cameras
  localparam int REFRESH_LINES = (LANES == 2) ? 4 : 8;
  localparam int ESTIMATE_LIMIT = 1300 * REFRESH_LINES / 4;  // 1,300 cycles per 4 lines
  localparam string CASE_SUFFIX = (LANES == 1) ? "" : "_lanes2";
  localparam int MAX_RESETS = 64;
  localparam int MAX_STALLS = 4;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STICKY = 12'h00C;
  localparam logic [11:0] ADDR_HIST_PERIOD = 12'h010;
  localparam logic [11:0] ADDR_HIST_PCT = 12'h014;
  localparam logic [11:0] ADDR_GAIN = 12'h018;
  localparam logic [11:0] ADDR_GAIN_APPLIED = 12'h01C;
  localparam logic [11:0] ADDR_PERCENTILES = 12'h020;
  localparam logic [11:0] ADDR_SHIFT = 12'h024;
  localparam logic [11:0] ADDR_EST_COUNT = 12'h028;
  localparam logic [11:0] ADDR_LINE_COUNT = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h5043_5301;

  // Minimum reset lengths in clk_core cycles
  localparam int RESET_CYCLES_CORE = 5;
  localparam int RESET_CYCLES_CFG = 10;
  localparam int RESET_CYCLES_PIX = 5;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_pix_a = 1'b0;
  logic clk_pix_b = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_pix_a_n = 1'b0;
  logic rst_pix_b_n = 1'b0;
  logic test_mode = 1'b0;                  // raised only while every reset is released

  real     period_ns = 13.333;
  real     pix_a_ns = 11.764;
  real     pix_b_ns = 11.764;
  longint  edges = 0;
  longint  origin = 0;
  longint  cycle;

  assign cycle = edges - origin;

  // clk_cfg toggles on every clk_core rising edge in the same step, so its rising
  // edges coincide with every other clk_core rising edge and neither clock leads.
  bit configured = 1'b0;

  initial begin
    wait (configured);
    #(period_ns);
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk_core) edges <= edges + 1;

  real phase_a_ns;
  real phase_b_ns;

  initial begin
    wait (configured);
    #(phase_a_ns);
    forever #(pix_a_ns / 2.0) clk_pix_a = ~clk_pix_a;
  end

  initial begin
    wait (configured);
    #(phase_b_ns);
    forever #(pix_b_ns / 2.0) clk_pix_b = ~clk_pix_b;
  end

  // DEVICE UNDER TEST
  logic [7:0]  cam_a_data;
  logic        cam_a_valid;
  logic        cam_a_line_start;
  logic        cam_a_frame_start;
  logic [7:0]  cam_b_data;
  logic        cam_b_valid;
  logic        cam_b_line_start;
  logic        cam_b_frame_start;
  logic [7:0]  m_axis_pix_tdata;
  logic        m_axis_pix_tvalid;
  logic        m_axis_pix_tready;
  logic        m_axis_pix_tlast;
  logic        m_axis_pix_tuser;
  logic [31:0] m_axis_est_tdata;
  logic        m_axis_est_tvalid;
  logic        m_axis_est_tready;
  logic        m_axis_est_tlast;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [7:0]  scan_out;

  siarnaq_pcs dut (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .clk_pix_a         (clk_pix_a),
    .clk_pix_b         (clk_pix_b),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .rst_pix_a_n       (rst_pix_a_n),
    .rst_pix_b_n       (rst_pix_b_n),
    .cam_a_data        (cam_a_data),
    .cam_a_valid       (cam_a_valid),
    .cam_a_line_start  (cam_a_line_start),
    .cam_a_frame_start (cam_a_frame_start),
    .cam_b_data        (cam_b_data),
    .cam_b_valid       (cam_b_valid),
    .cam_b_line_start  (cam_b_line_start),
    .cam_b_frame_start (cam_b_frame_start),
    .m_axis_pix_tdata  (m_axis_pix_tdata),
    .m_axis_pix_tvalid (m_axis_pix_tvalid),
    .m_axis_pix_tready (m_axis_pix_tready),
    .m_axis_pix_tlast  (m_axis_pix_tlast),
    .m_axis_pix_tuser  (m_axis_pix_tuser),
    .m_axis_est_tdata  (m_axis_est_tdata),
    .m_axis_est_tvalid (m_axis_est_tvalid),
    .m_axis_est_tready (m_axis_est_tready),
    .m_axis_est_tlast  (m_axis_est_tlast),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .scan_en           (1'b0),
    .test_mode         (test_mode),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // BENCH COMPONENTS
  tb_camera #(.MAX_LINES(MAX_LINES)) u_camera_a (
    .clk         (clk_pix_a),
    .cycle       (cycle),
    .data        (cam_a_data),
    .valid       (cam_a_valid),
    .line_start  (cam_a_line_start),
    .frame_start (cam_a_frame_start)
  );

  tb_camera #(.MAX_LINES(MAX_LINES)) u_camera_b (
    .clk         (clk_pix_b),
    .cycle       (cycle),
    .data        (cam_b_data),
    .valid       (cam_b_valid),
    .line_start  (cam_b_line_start),
    .frame_start (cam_b_frame_start)
  );

  tb_pixel_sink #(.MAX_LINES(MAX_LINES)) u_pixel_sink (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .cycle   (cycle),
    .tdata   (m_axis_pix_tdata),
    .tvalid  (m_axis_pix_tvalid),
    .tready  (m_axis_pix_tready),
    .tlast   (m_axis_pix_tlast),
    .tuser   (m_axis_pix_tuser)
  );

  tb_estimate_sink #(.MAX_PACKETS(MAX_PACKETS)) u_estimate_sink (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .cycle   (cycle),
    .tdata   (m_axis_est_tdata),
    .tvalid  (m_axis_est_tvalid),
    .tready  (m_axis_est_tready),
    .tlast   (m_axis_est_tlast)
  );

  tb_axil_master u_axil (
    .clk     (clk_cfg),
    .reset_n (rst_cfg_n),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  // RUN STATE
  string       test_name;
  string       case_dir;
  string       case_names[$];
  string       only_case;
  int          seed;
  int          errors;
  bit          cameras_on;
  bit          print_figures;
  bit          random_start;
  int          register_traffic;        // 0 none, 1 reads, 2 reads and GAIN writes
  int          pixel_ready_percent;
  int          estimate_ready_percent;
  logic [31:0] setup [0:63];
  logic [31:0] histogram [0:3*MAX_PERIODS];
  logic [31:0] reset_list [0:2*MAX_RESETS];    // count, then two words a reset
  logic [31:0] stalls [0:2*MAX_STALLS];        // count, then first cycle low and first high
  logic [31:0] ctrl_value;
  longint      estimate_worst;
  longint      latency_worst;
  int          lines_unbounded;
  int          estimates_timed;
  int          refresh_lines;
  realtime     deadline;
  bit          traffic_hold = 1'b0;    // register traffic waits while a reset is placed
  logic [3:0]  sticky_expected;        // STICKY at the end of a case
  realtime     activity_from;
  realtime     activity_to;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %0t %s", $realtime, message);
  endtask

  function automatic int all_errors();
    return errors + u_pixel_sink.errors + u_estimate_sink.errors + u_axil.errors;
  endfunction

  // WATCHDOG
  // Every wait in the bench is bounded by time, so a hung block ends the run here.
  initial begin
    deadline = 1.0e6;
    forever begin
      #(10000.0);
      if ($realtime > deadline) begin
        $display("BENCH FAIL %0t watchdog: the run did not finish", $realtime);
        $finish(0);
      end
    end
  end

  // TESTS
  // Each run names a test, which fixes its cases and the traffic around them.
  task automatic choose_test();
    cameras_on = 1'b1;
    print_figures = 1'b0;
    random_start = 1'b0;
    register_traffic = 0;
    pixel_ready_percent = 100;
    estimate_ready_percent = 100;
    case (test_name)
      "workload": begin
        case_names.push_back("workload");
        print_figures = 1'b1;
      end
      "idle_power": begin
        case_names.push_back("workload");
        cameras_on = 1'b0;
        print_figures = 1'b1;
      end
      "idle_restart": case_names.push_back("idle");
      "backpressure": begin
        case_names.push_back("offset_a_leads");
        case_names.push_back("ramp");
        case_names.push_back("ramp_overwrite");
        case_names.push_back("ramp_race");
        pixel_ready_percent = 60;
        estimate_ready_percent = 50;
        register_traffic = 2;
      end
      "resets": begin
        case_names.push_back("resets");
        case_names.push_back("resets_together");
        case_names.push_back("test_mode");
        random_start = 1'b1;
        register_traffic = 1;
      end
      "dy_limits": case_names.push_back("dy_limits");
      "camera_offsets": begin
        case_names.push_back("offset_a_leads");
        case_names.push_back("offset_b_leads");
      end
      "dx_and_peaks": begin
        case_names.push_back("dx_edges");
        case_names.push_back("peak_edges");
        case_names.push_back("texture_shift");
        case_names.push_back("frame_repeat");
      end
      "histogram": begin
        case_names.push_back("hist_reset");
        case_names.push_back("hist_restart");
        case_names.push_back("histogram");
        case_names.push_back("hist_limit");
        case_names.push_back("hist_cut");
        case_names.push_back("hist_camera_reset");
        case_names.push_back("hist_period_write");
        case_names.push_back("hist_pct_write");
      end
      "web": begin
        case_names.push_back("stripes");
        case_names.push_back("shift_change");
        case_names.push_back("fold");
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    // These cases place every reset in a cycle of their own, so each seed's run of the
    // resets test takes one of them and the three runs share their cost.
    if (test_name == "resets") begin
      case (seed)
        1: case_names.push_back("pass_reset_later");
        2: case_names.push_back("pass_reset_earlier");
        default: case_names.push_back("shift_after_reset");
      endcase
    end
  endtask

  // A comma-separated list of cases in place of the test's own
  task automatic split_names(input string names);
    int first;
    first = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        if (index > first) case_names.push_back(names.substr(first, index - 1));
        first = index + 1;
      end
    end
  endtask

  // RESETS
  task automatic assert_resets(input logic [3:0] domains);
    if (domains[0]) rst_core_n = 1'b0;
    if (domains[1]) rst_cfg_n = 1'b0;
    if (domains[2]) rst_pix_a_n = 1'b0;
    if (domains[3]) rst_pix_b_n = 1'b0;
  endtask

  // Each domain is held for its minimum length, plus the given number of clk_core
  // cycles, and released wherever that ends inside a cycle.
  task automatic hold_and_release(input logic [3:0] domains, input int extra_cycles);
    fork
      if (domains[0]) begin
        #((RESET_CYCLES_CORE + extra_cycles) * period_ns);
        rst_core_n = 1'b1;
      end
      if (domains[1]) begin
        #((RESET_CYCLES_CFG + extra_cycles) * period_ns);
        rst_cfg_n = 1'b1;
      end
      if (domains[2]) begin
        #((RESET_CYCLES_PIX + extra_cycles) * period_ns);
        rst_pix_a_n = 1'b1;
      end
      if (domains[3]) begin
        #((RESET_CYCLES_PIX + extra_cycles) * period_ns);
        rst_pix_b_n = 1'b1;
      end
    join
  endtask

  // An access is offered in the first clk_cfg cycle after a reset ends, and must
  // complete once the bank leaves reset.
  task automatic access_after_release();
    u_axil.read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // A case's reset is placed in its window by the seed, so that the three runs of the
  // test assert each reset in three consecutive clk_core cycles of a pixel transfer.
  task automatic case_reset(input int index);
    longint earliest;
    logic [3:0] domains;
    int window;
    int offset;
    earliest = longint'(reset_list[1 + (2 * index)]);
    domains = reset_list[2 + (2 * index)][3:0];
    window = int'(reset_list[2 + (2 * index)][23:8]);
    offset = ((seed - 1) + (3 * index)) % (window + 1);
    while (cycle < earliest + offset) @(posedge clk_core);
    #($urandom_range(999) * period_ns / 1000.0);
    $display("reset %0d of domains %b at cycle %0d", index, domains, cycle);
    traffic_hold = 1'b1;
    assert_resets(domains);
    hold_and_release(domains, 0);
    access_after_release();
    traffic_hold = 1'b0;
  endtask

  // A case's stall holds m_axis_pix_tready low from its first cycle until its second.
  task automatic case_stall(input int index);
    while (cycle < longint'(stalls[1 + (2 * index)])) @(posedge clk_core);
    u_pixel_sink.ready_percent = 0;
    while (cycle < longint'(stalls[2 + (2 * index)])) @(posedge clk_core);
    u_pixel_sink.ready_percent = pixel_ready_percent;
  endtask

  // REGISTER BANK
  // Reset values, as every case starts from them
  task automatic check_reset_values();
    u_axil.read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    u_axil.read_check(ADDR_CTRL, 32'h0000_0007, 32'hFFFF_FFFF);
    u_axil.read_check(ADDR_STICKY, 32'h0000_0000, 32'hFFFF_FFFF);
    u_axil.read_check(ADDR_HIST_PERIOD, 32'd1024, 32'hFFFF_FFFF);
    u_axil.read_check(ADDR_HIST_PCT, 32'h0000_F30D, 32'hFFFF_FFFF);
    u_axil.read_check(ADDR_GAIN, 32'h0000_0100, 32'hFFFF_FFFF);
    u_axil.read_check(ADDR_GAIN_APPLIED, 32'h0000_0100, 32'hFFFF_FFFF);
    u_axil.read_check(ADDR_PERCENTILES, 32'h0000_0000, 32'hFFFF_FFFF);
    u_axil.read_check(ADDR_SHIFT, 32'h0000_0000, 32'hFFFF_FFFF);
    u_axil.read_check(ADDR_EST_COUNT, 32'h0000_0000, 32'hFFFF_FFFF);
  endtask

  // Field limits and read-only registers, restored to their reset values afterwards
  task automatic check_register_fields();
    u_axil.write_check(ADDR_HIST_PERIOD, 32'd0);
    u_axil.read_check(ADDR_HIST_PERIOD, 32'd1, 32'hFFFF_FFFF);
    u_axil.write_check(ADDR_HIST_PERIOD, 32'd1366);
    u_axil.read_check(ADDR_HIST_PERIOD, 32'd1365, 32'hFFFF_FFFF);
    u_axil.write_check(ADDR_HIST_PERIOD, 32'hFFFF_F7FF);
    u_axil.read_check(ADDR_HIST_PERIOD, 32'd1365, 32'hFFFF_FFFF);
    u_axil.write_check(ADDR_HIST_PERIOD, 32'd1365);
    u_axil.read_check(ADDR_HIST_PERIOD, 32'd1365, 32'hFFFF_FFFF);
    u_axil.write_check(ADDR_HIST_PERIOD, 32'd1024);
    u_axil.write_check(ADDR_GAIN, 32'hFFFF_FFFF);
    u_axil.read_check(ADDR_GAIN, 32'h03FF_0FFF, 32'hFFFF_FFFF);
    u_axil.write_check(ADDR_GAIN, 32'h0000_0100);
    u_axil.write_check(ADDR_HIST_PCT, 32'hFFFF_FFFF);
    u_axil.read_check(ADDR_HIST_PCT, 32'h0000_FFFF, 32'hFFFF_FFFF);
    u_axil.write_check(ADDR_HIST_PCT, 32'h0000_F30D);
    u_axil.write_check(ADDR_CTRL, 32'hFFFF_FFF8);
    u_axil.read_check(ADDR_CTRL, 32'h0000_0000, 32'hFFFF_FFFF);
    u_axil.write_check(ADDR_CTRL, 32'h0000_0007);
    u_axil.write_check(ADDR_ID, 32'h0000_0000);
    u_axil.write_check(ADDR_SHIFT, 32'hFFFF_FFFF);
    u_axil.write_check(ADDR_EST_COUNT, 32'hFFFF_FFFF);
    u_axil.write_check(ADDR_STICKY, 32'hFFFF_FFFF);
    check_reset_values();
  endtask

  // Results that the bank keeps of the last estimate
  task automatic check_estimate_registers();
    int packets;
    logic [31:0] flags;
    logic [31:0] shift;
    packets = u_estimate_sink.packet_count;
    u_axil.read_check(ADDR_EST_COUNT, 32'(packets), 32'hFFFF_FFFF);
    if (packets > 0) begin
      flags = u_estimate_sink.expected_word(packets - 1, 0);
      shift = u_estimate_sink.expected_word(packets - 1, 1);
      u_axil.read_check(ADDR_SHIFT, {6'b0, flags[8], flags[9], shift[15:8], shift[23:16],
                                     shift[31:24]}, 32'hFFFF_FFFF);
    end
  endtask

  // After camera resets alone EST_COUNT counts the packets that came, because an
  // abandoned estimate gives no result, and SHIFT shows the last of them.
  function automatic bit camera_resets_only(input int resets);
    for (int index = 0; index < resets; index++)
      if (reset_list[2 + (2 * index)][1:0] != 2'b00) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_received_registers();
    int packets;
    logic [31:0] flags;
    logic [31:0] shift;
    packets = u_estimate_sink.received;
    u_axil.read_check(ADDR_EST_COUNT, 32'(packets), 32'hFFFF_FFFF);
    if (packets > 0) begin
      flags = u_estimate_sink.arrived[(packets - 1) * 7];
      shift = u_estimate_sink.arrived[((packets - 1) * 7) + 1];
      u_axil.read_check(ADDR_SHIFT, {6'b0, flags[8], flags[9], shift[15:8], shift[23:16],
                                     shift[31:24]}, 32'hFFFF_FFFF);
    end
  endtask

  // RANDOM START
  // Random pixels and register writes run for a while, and every reset is then
  // asserted at once for its minimum length at a random point in a cycle.
  task automatic reset_from_random_state();
    logic [1:0] response;
    bit writing;
    writing = 1'b1;
    fork
      u_camera_a.noise();
      u_camera_b.noise();
      while (writing) begin
        repeat ($urandom_range(8, 1)) @(posedge clk_cfg);
        if (writing)
          u_axil.write(12'(4 * $urandom_range(7, 1)), $urandom, 4'hF, response);
      end
      begin
        #($urandom_range(6000, 2000) * 1.0 + $urandom_range(999) * period_ns / 1000.0);
        assert_resets(4'b1111);
        writing = 1'b0;
        u_camera_a.stop();
        u_camera_b.stop();
      end
    join
    hold_and_release(4'b1111, 0);
  endtask

  // REGISTER TRAFFIC
  // Reads, and writes of GAIN, which the blender ignores while CTRL.gain_auto is set.
  task automatic register_traffic_loop(input longint last_cycle, input bit writes_too);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] read_value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    while (cycle < last_cycle - 200) begin
      repeat ($urandom_range(40, 10)) @(posedge clk_cfg);
      while (traffic_hold) @(posedge clk_cfg);
      u_axil.read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
      if (writes_too && ctrl_value[2]) begin
        value = $urandom & 32'h03FF_0FFF;
        u_axil.write_check(ADDR_GAIN, value);
        u_axil.read_check(ADDR_GAIN, value, 32'h03FF_0FFF);

        // A write and a read of one register in the same cycle. The read returns the
        // old or the new value, and the new one stays.
        old_value = value;
        value = $urandom & 32'h03FF_0FFF;
        fork
          u_axil.write(ADDR_GAIN, value, 4'hF, write_response);
          u_axil.read(ADDR_GAIN, read_value, read_response);
        join
        if (write_response !== 2'b00 || read_response !== 2'b00)
          fail("write and read of GAIN in one cycle were not both answered OKAY");
        if (read_value !== old_value && read_value !== value)
          fail($sformatf("read of GAIN meeting a write gave 0x%08h, neither 0x%08h nor 0x%08h",
                         read_value, old_value, value));
        u_axil.read_check(ADDR_GAIN, value, 32'h03FF_0FFF);
      end
    end
  endtask

  // HISTOGRAM RESULTS
  // A record whose cycle word has bit 31 set is followed by the period's other outcome,
  // and both registers must then show the same one of the two.
  task automatic check_histogram();
    int records;
    logic [31:0] percentiles;
    logic [31:0] applied;
    logic [1:0] response;
    logic [1:0] applied_response;
    bit first_outcome;
    bit other_outcome;
    records = int'(histogram[0]);
    for (int record = 0; record < records; record++) begin
      while (cycle < longint'(histogram[3 + (3 * record)][30:0])) @(posedge clk_core);
      if (!histogram[3 + (3 * record)][31]) begin
        u_axil.read_check(ADDR_PERCENTILES, histogram[1 + (3 * record)], 32'hFFFF_FFFF);
        if (ctrl_value[2])
          u_axil.read_check(ADDR_GAIN_APPLIED, histogram[2 + (3 * record)], 32'h03FF_0FFF);
        continue;
      end
      u_axil.read(ADDR_PERCENTILES, percentiles, response);
      u_axil.read(ADDR_GAIN_APPLIED, applied, applied_response);
      if (response !== 2'b00 || applied_response !== 2'b00)
        fail("read of PERCENTILES or GAIN_APPLIED not answered OKAY");
      if (!ctrl_value[2]) applied = histogram[2 + (3 * record)];
      first_outcome = percentiles === histogram[1 + (3 * record)]
                      && (applied & 32'h03FF_0FFF) === histogram[2 + (3 * record)];
      other_outcome = percentiles === histogram[4 + (3 * record)]
                      && (applied & 32'h03FF_0FFF) === histogram[5 + (3 * record)];
      if (!first_outcome && !other_outcome)
        fail($sformatf("PERCENTILES 0x%08h and GAIN_APPLIED 0x%08h, neither 0x%08h and 0x%08h nor 0x%08h and 0x%08h",
                       percentiles, applied, histogram[1 + (3 * record)], histogram[2 + (3 * record)],
                       histogram[4 + (3 * record)], histogram[5 + (3 * record)]));
      record++;
    end
  endtask

  // CASE FILES
  task automatic load_case(input string path);
    setup[0] = 32'hDEAD_BEEF;
    $readmemh({path, "setup.hex"}, setup);
    if (setup[0] !== 32'd1) begin
      fail($sformatf("%ssetup.hex missing or of another format", path));
      return;
    end
    if (setup[1] !== LANES) begin
      fail($sformatf("case assumes LANES = %0d, the bench has %0d", setup[1], LANES));
      return;
    end
    reset_list[0] = setup[56];
    for (int index = 0; index < 6; index++) reset_list[1 + index] = setup[57 + index];
    if (setup[56] > 3) begin
      reset_list[0] = 32'hDEAD_BEEF;
      $readmemh({path, "resets.hex"}, reset_list);
      if (reset_list[0] !== setup[56] || setup[56] > MAX_RESETS)
        fail($sformatf("%sresets.hex missing or not of %0d resets", path, setup[56]));
    end
    stalls[0] = '0;
    if (setup[63] != 0) begin
      stalls[0] = 32'hDEAD_BEEF;
      $readmemh({path, "stalls.hex"}, stalls);
      if (stalls[0] !== setup[63] || setup[63] > MAX_STALLS)
        fail($sformatf("%sstalls.hex missing or not of %0d stalls", path, setup[63]));
    end
    histogram[0] = 32'hDEAD_BEEF;
    $readmemh({path, "histogram.hex"}, histogram);
    if (histogram[0] === 32'hDEAD_BEEF || histogram[0] > MAX_PERIODS)
      fail($sformatf("%shistogram.hex missing or too long", path));
    u_camera_a.load({path, "cam_a_lines.hex"}, {path, "cam_a_pixels.hex"});
    u_camera_b.load({path, "cam_b_lines.hex"}, {path, "cam_b_pixels.hex"});
    u_pixel_sink.load({path, "output_lines.hex"}, {path, "output_pixels.hex"});
    u_estimate_sink.load({path, "estimates.hex"}, {path, "estimate_triggers.hex"});
    if (u_camera_a.line_count < 0 || u_camera_b.line_count < 0)
      fail($sformatf("%scamera line files missing or too long", path));
    if (u_pixel_sink.line_count < 0)
      fail($sformatf("%soutput_lines.hex missing or too long", path));
    if (u_estimate_sink.packet_count < 0)
      fail($sformatf("%sestimates.hex or estimate_triggers.hex missing or inconsistent", path));
  endtask

  // CASES WRITTEN BY THE BENCH
  // Short cases that follow from the rules without the model. In ramp, camera A is 0
  // and each camera B line has its own value, so each output pixel shows the ramp
  // weight of its column and the B line used, under the backpressure run's stalls.
  // Camera B leads by the offset bound into a second frame, and a long stall holds the
  // last lines of the first frame until camera B has started the next.
  //
  // ramp_overwrite has the same lines in one frame of 28. Its stall holds output line 2
  // in the middle of its pixels until camera B has started line 23, whose slot in the
  // B line delay is then the one being read. Line 23 is not stored, so it goes out with
  // camera A alone and sets STICKY.pix_overflow, while line 2 keeps its own B pixels and
  // line 21, which takes the slot of line 0, is stored.
  //
  // ramp_race sweeps the cycle in which output line y settles its B line against the
  // start of B line y + 21, which takes the same slot. Both cameras run in step for a
  // frame of 42 lines, and a stall holds output line 0 until camera A's line 21 finds
  // every slot taken, so the rest of camera A's frame is dropped. This is needed because
  // B line y + 21 starts after camera A's line y + 20, so with camera A storing every
  // line its delay would have to hold lines y - 1 to y + 20, one more than it has.
  // Output lines 1 to 20 then each meet their B line's successor at their own release
  // offset. A line that took its B line first keeps it, and B line y + 21 is refused
  // with a pulse of pix_overflow. Otherwise the B line was overwritten, and the line
  // goes out with camera A alone and no pulse.
  //
  // In texture_shift, camera B sees a noise texture 10 columns to the right of camera A,
  // so every estimate must give dx 10 and dy 0, and a manual gain that makes every
  // camera B pixel 255 shows the weights of the narrower ramp once that shift applies.
  // frame_repeat plays the first 32 lines of a texture frame of 34 lines again as a
  // second frame, with camera B leading by the offset bound and blending off. The
  // second frame's first pairs reach the rings while the first frame's estimate runs,
  // and its estimate must repeat the first packet word for word, apart from the
  // sequence number.
  //
  // In hist_reset, every period counts one line of equal pixels from the first period
  // after a core reset, with a low percentile of 1/256 and a high one of 255/256, so a
  // single stray count below the pixel value moves the low one. Neither camera's value
  // is 0 or 255, which a queue entry left from power-up could also hold. hist_restart
  // follows it in the same run with camera A at 200, so its low percentile of camera A
  // shows any pixel of 128 that stayed queued from hist_reset across the reset.
  //
  // test_mode runs two frames of 8 lines with test_mode high and blending off. Camera A
  // is reset in line 2 and camera B in line 4, as the test mode section below
  // describes, so camera A's lines 2 to 7 are discarded.
  localparam int BUILT_START = 512;
  localparam int BUILT_PERIOD = 375;
  localparam int TEXTURE_SHIFT = 10;
  localparam int RAMP_FRAME = 8;                // lines
  localparam int RAMP_STALL = 800;              // clk_core cycles without tready
  localparam int DELAY_SLOTS = 21;              // lines of each camera in the line delays
  localparam int OVERWRITE_SENT = 2;            // output line held by the stall
  localparam int OVERWRITE_LOST = OVERWRITE_SENT + DELAY_SLOTS;
  localparam int RACE_FIRST_OFFSET = -35;       // release against the scheduled B line start
  localparam int RACE_HOLD_COLUMN = 9;          // pixels of an output line taken before a stall
  localparam int REPEAT_FRAME = 34;             // lines of the first frame
  localparam int TEST_FRAME = 8;                // lines
  localparam int TEST_RESET_A = 2;              // camera A line in which its reset falls
  localparam int TEST_RESET_B = 4;

  function automatic bit built_case(input string name);
    return name == "ramp" || name == "ramp_overwrite" || name == "ramp_race"
           || name == "texture_shift"
           || name == "frame_repeat" || name == "test_mode" || histogram_case(name);
  endfunction

  function automatic bit histogram_case(input string name);
    return name == "hist_reset" || name == "hist_restart";
  endfunction

  // Integer hash of the web position, close to white noise
  function automatic logic [7:0] texture(input int line, input int column);
    int value;
    value = ((column * 32'h9E37) + (line * 32'h85EB) + 32'h1234) & 32'hFFFF;
    value = value ^ (value >> 7);
    value = (value * 32'h2C1B) & 32'hFFFF;
    value = value ^ (value >> 9);
    return 8'(value >> 8);
  endfunction

  task automatic build_case(input string name);
    int          lines;
    int          first_frame;
    int          shift_line;
    int          dx;
    int          first;
    int          span;
    int          weight;
    logic [31:0] start_word;
    logic [31:0] words [4];
    logic [7:0]  a_pixels [COLUMNS];
    logic [7:0]  b_pixels [COLUMNS];
    logic [7:0]  out_pixels [COLUMNS];
    logic [7:0]  blend_pixel;
    bit          frame_start;
    bit          b_leads;
    bit          a_alone;
    bit          may_drop;
    bit          either;                      // blended with its B line or camera A alone
    int          number;

    case (name)
      "ramp": first_frame = RAMP_FRAME;
      "frame_repeat": first_frame = REPEAT_FRAME;
      "test_mode": first_frame = TEST_FRAME;
      default: first_frame = 0;
    endcase
    case (name)
      "ramp": lines = 2 * RAMP_FRAME;
      "ramp_overwrite": lines = OVERWRITE_LOST + 5;
      "ramp_race": lines = 2 * DELAY_SLOTS;
      "texture_shift": lines = 48;
      "frame_repeat": lines = REPEAT_FRAME + 32;
      "test_mode": lines = 2 * TEST_FRAME;
      default: lines = 8;
    endcase
    b_leads = name == "ramp" || name == "ramp_overwrite" || name == "frame_repeat";
    setup = '{default: '0};
    setup[0] = 32'd1;
    setup[1] = 32'(LANES);
    setup[2] = 32'(BUILT_PERIOD);
    if (b_leads) setup[3] = -32'(OFFSET_LIMIT);
    setup[4] = 32'd11764;
    setup[5] = 32'd11764;
    setup[6] = 32'(BUILT_START + (lines * BUILT_PERIOD) + 3000);
    setup[9] = 32'(ADDR_CTRL);
    histogram[0] = '0;
    case (name)
      "ramp", "ramp_overwrite", "ramp_race": begin
        setup[7] = 32'd1;
        setup[10] = 32'h0000_0002;            // blend on, estimates off, manual gain of 1
        if (name == "ramp_overwrite") sticky_expected = 4'b0001;
      end
      "texture_shift": begin
        setup[7] = 32'd2;
        setup[10] = 32'h0000_0003;            // blend and estimates on, manual gain
        setup[12] = 32'(ADDR_GAIN);
        setup[13] = 32'h00FF_0000;
      end
      "frame_repeat": begin
        setup[7] = 32'd1;
        setup[10] = 32'h0000_0005;            // estimates on, blend off
      end
      "test_mode": begin
        setup[7] = 32'd1;
        setup[10] = 32'h0000_0004;            // blend and estimates off
      end
      default: begin
        setup[7] = 32'd3;
        setup[10] = 32'h0000_0005;            // blend off
        setup[12] = 32'(ADDR_HIST_PERIOD);
        setup[13] = 32'd1;
        setup[15] = 32'(ADDR_HIST_PCT);
        setup[16] = 32'h0000_FF01;            // low 1/256, high 255/256
        histogram[0] = 32'd1;
        if (name == "hist_restart") begin
          histogram[1] = 32'h3C3C_C8C8;       // camera A at 200, camera B at 60
          histogram[2] = {6'd0, 10'd140, 4'd0, 12'd256};
        end else begin
          histogram[1] = 32'h3C3C_8080;       // camera A at 128, camera B at 60
          histogram[2] = {6'd0, 10'd68, 4'd0, 12'd256};
        end
        histogram[3] = 32'(BUILT_START + BUILT_PERIOD + 150);
      end
    endcase

    // Estimates follow lines 32, 40 and 48 (32 to 48 by 4 with two lanes), and the first
    // shift applies from output line T + 9 (T + 5) of trigger line 31. The neighbourhood
    // words need the model, so the packets are marked as ones that the sink may skip,
    // and EST_COUNT and SHIFT must still give their number and dx 10 at the end.
    // frame_repeat makes one estimate in each frame, at its line 31.
    u_estimate_sink.expect_none();
    if (name == "texture_shift" || name == "frame_repeat") begin
      u_estimate_sink.packet_count = (name == "frame_repeat") ? 2 : (LANES == 2) ? 5 : 3;
      u_estimate_sink.packets[0] = 32'(u_estimate_sink.packet_count);
      u_estimate_sink.triggers[0] = 32'(u_estimate_sink.packet_count);
      for (int packet = 0; packet < u_estimate_sink.packet_count; packet++) begin
        if (name == "frame_repeat")
          u_estimate_sink.triggers[1 + packet] = {2'b01, 6'd0, 24'(31 + (packet * REPEAT_FRAME))};
        else
          u_estimate_sink.triggers[1 + packet] = {2'b01, 6'd0, 24'(31 + (packet * REFRESH_LINES))};
        u_estimate_sink.packets[1 + (7 * packet)] = {16'(packet), 16'd0};
        u_estimate_sink.packets[2 + (7 * packet)] = {8'(TEXTURE_SHIFT), 24'd0};
      end
    end
    shift_line = 31 + ((LANES == 2) ? 5 : 9);

    for (int line = 0; line < lines; line++) begin
      frame_start = (line == 0) || (line == first_frame);
      number = (first_frame != 0 && line >= first_frame) ? line - first_frame : line;
      for (int column = 0; column < COLUMNS; column++) begin
        case (name)
          "ramp", "ramp_overwrite": begin
            a_pixels[column] = 8'd0;
            b_pixels[column] = 8'(255 - (8 * line));
          end
          "ramp_race": begin
            a_pixels[column] = 8'd0;
            b_pixels[column] = 8'(255 - (6 * line));
          end
          "texture_shift", "frame_repeat", "test_mode": begin
            a_pixels[column] = texture(number, column);
            b_pixels[column] = texture(number, column + TEXTURE_SHIFT);
          end
          "hist_restart": begin
            a_pixels[column] = 8'd200;
            b_pixels[column] = 8'd60;
          end
          default: begin
            a_pixels[column] = 8'd128;
            b_pixels[column] = 8'd60;
          end
        endcase
      end

      // Output pixels, camera A alone or blended with camera B after the gain
      a_alone = histogram_case(name) || name == "frame_repeat" || name == "test_mode"
                || (name == "ramp_overwrite" && line == OVERWRITE_LOST);
      may_drop = name == "test_mode" && line >= TEST_RESET_A && line < TEST_FRAME;
      either = name == "ramp_race" && line > 0;
      dx = (name == "texture_shift" && line >= shift_line) ? TEXTURE_SHIFT : 0;
      first = dx;
      span = 47 - dx;
      blend_pixel = 8'd255;
      for (int column = 0; column < COLUMNS; column++) begin
        weight = ((column - first) * 256 + (span / 2)) / span;
        if (name != "texture_shift") blend_pixel = b_pixels[column];
        if (a_alone || column < first)
          out_pixels[column] = a_pixels[column];
        else
          out_pixels[column] = 8'(((a_pixels[column] * (256 - weight)) + (blend_pixel * weight)
                                   + 128) >> 8);
      end

      start_word = {frame_start, 7'd0, 24'(BUILT_START + (line * BUILT_PERIOD))};
      u_camera_a.set_line(line, start_word, a_pixels);
      if (b_leads) start_word[23:0] = 24'(BUILT_START + (line * BUILT_PERIOD) - OFFSET_LIMIT);
      u_camera_b.set_line(line, start_word, b_pixels);
      words[0] = {frame_start, may_drop, either, 13'd0, 16'(number)};
      words[1] = {8'(dx), 24'd0};
      words[2] = (name == "texture_shift") ? 32'h00FF_0000 : 32'h0000_0100;
      words[3] = {(a_alone ? 16'hFFFF : 16'(line)), 16'(line)};
      u_pixel_sink.set_line(line, words, out_pixels);
      if (either) u_pixel_sink.set_alternate(line, a_pixels);
    end
    u_camera_a.set_count(lines);
    u_camera_b.set_count(lines);
    u_pixel_sink.set_count((name == "ramp_race") ? DELAY_SLOTS : lines);
  endtask

  // The ramp case's stall starts as camera A's line 6 arrives.
  task automatic ramp_stall();
    while (cycle < BUILT_START + (6 * BUILT_PERIOD)) @(posedge clk_core);
    u_pixel_sink.ready_percent = 0;
    repeat (RAMP_STALL) @(posedge clk_core);
    u_pixel_sink.ready_percent = pixel_ready_percent;
  endtask

  // ramp_overwrite's stall starts after column 8 of output line 2 has been taken and
  // ends 60 cycles after camera B's line 23 starts, about 240 cycles before camera A's.
  task automatic overwrite_stall();
    while (u_pixel_sink.line != OVERWRITE_SENT || u_pixel_sink.column < 8) @(posedge clk_core);
    u_pixel_sink.ready_percent = 0;
    while (cycle < BUILT_START + (OVERWRITE_LOST * BUILT_PERIOD) - OFFSET_LIMIT + 60)
      @(posedge clk_core);
    u_pixel_sink.ready_percent = pixel_ready_percent;
  endtask

  // ramp_race releases output line y - 1 at its own offset from the scheduled start of
  // B line y + 21, lets it finish, and stalls line y again once a few of its pixels are
  // taken. STICKY is cleared 150 cycles before each start and read 150 cycles after it,
  // so each offset gets its own pix_overflow.
  int race_overflow [DELAY_SLOTS];              // 1 pulsed, 0 not, -1 unread

  function automatic int race_offset(input int line);
    return RACE_FIRST_OFFSET + line - 1;
  endfunction

  task automatic race_sweep();
    longint b_start;
    logic [31:0] sticky;
    logic [1:0] response;
    u_pixel_sink.ready_percent = 100;
    for (int line = 0; line < DELAY_SLOTS; line++) begin
      b_start = BUILT_START + ((line + DELAY_SLOTS) * BUILT_PERIOD);
      race_overflow[line] = -1;
      if (line > 0) begin
        while (cycle < b_start - 150) @(posedge clk_cfg);
        u_axil.write_check(ADDR_STICKY, 32'h0000_0001);
        while (cycle < b_start + race_offset(line)) @(posedge clk_core);
        u_pixel_sink.ready_percent = 100;
      end
      while ((u_pixel_sink.line < line
              || (u_pixel_sink.line == line && u_pixel_sink.column < RACE_HOLD_COLUMN))
             && cycle < b_start + BUILT_PERIOD - 200)
        @(posedge clk_core);
      u_pixel_sink.ready_percent = 0;
      if (line > 0) begin
        while (cycle < b_start + 150) @(posedge clk_cfg);
        u_axil.read(ADDR_STICKY, sticky, response);
        if (response === 2'b00) race_overflow[line] = sticky[0];
      end
    end
    u_pixel_sink.ready_percent = pixel_ready_percent;
    u_axil.write_check(ADDR_STICKY, 32'h0000_0001);
  endtask

  // Each output line of the sweep must agree with its own pix_overflow, and the sweep
  // must see both outcomes, so the cycle in which the two meet lies inside it.
  task automatic check_race();
    int kept;
    int lost;
    kept = 0;
    lost = 0;
    for (int line = 1; line < DELAY_SLOTS; line++) begin
      case (u_pixel_sink.outcome[line])
        1: begin
          kept++;
          if (race_overflow[line] != 1)
            fail($sformatf("ramp_race offset %0d: output line %0d kept its B line, but pix_overflow was %0d",
                           race_offset(line), line, race_overflow[line]));
        end
        2: begin
          lost++;
          if (race_overflow[line] != 0)
            fail($sformatf("ramp_race offset %0d: output line %0d had camera A alone, but pix_overflow was %0d",
                           race_offset(line), line, race_overflow[line]));
        end
        default:
          fail($sformatf("ramp_race offset %0d: output line %0d is neither blended with B line %0d nor camera A alone",
                         race_offset(line), line, line));
      endcase
    end
    $display("ramp_race: offsets %0d to %0d, %0d lines kept their B line, %0d camera A alone",
             race_offset(1), race_offset(DELAY_SLOTS - 1), kept, lost);
    if (kept == 0 || lost == 0)
      fail("ramp_race: the sweep did not reach both outcomes");
  endtask

  // frame_repeat's second packet must repeat the first, apart from its sequence number.
  task automatic check_repeat();
    logic [31:0] first_word;
    logic [31:0] second_word;
    if (u_estimate_sink.received != 2) begin
      fail($sformatf("frame_repeat: %0d packets, expected 2", u_estimate_sink.received));
      return;
    end
    for (int word = 0; word < 7; word++) begin
      first_word = u_estimate_sink.arrived[word];
      second_word = u_estimate_sink.arrived[7 + word];
      if (word == 0) first_word[31:16] = 16'd1;
      if (second_word !== first_word)
        fail($sformatf("frame_repeat: word %0d of the second packet 0x%08h, of the first 0x%08h",
                       word, u_estimate_sink.arrived[7 + word], u_estimate_sink.arrived[word]));
    end
  endtask

  // TEST MODE
  // With test_mode high the reset synchronizers are bypassed, so a camera reset reaches
  // the read side of its FIFO at once. The input region is open in the middle of a
  // line, so the unit enters resync at the next clk_core edge. The reset falls 2 ns
  // before the third clk_core edge after the clk_cfg edge at which a read of STATUS is
  // offered, and the read samples STATUS as it stood after that edge. Through the two
  // stages of a synchronizer resync would rise two edges later. test_mode changes only
  // while every reset is released.
  task automatic test_mode_resets();
    test_mode = 1'b1;
    test_mode_reset(TEST_RESET_A, 1'b0, 32'h0000_0010);
    test_mode_reset(TEST_RESET_B, 1'b1, 32'h0000_0030);
    while (cycle < BUILT_START + ((TEST_FRAME + 1) * BUILT_PERIOD)) @(posedge clk_core);
    test_mode = 1'b0;
  endtask

  task automatic test_mode_reset(input int line, input bit camera_b, input logic [31:0] status);
    while (cycle < BUILT_START + (line * BUILT_PERIOD) + 8) @(posedge clk_core);
    traffic_hold = 1'b1;
    @(posedge clk_cfg);
    while (u_axil.read_busy) @(posedge clk_cfg);
    repeat (2) @(posedge clk_cfg);
    fork
      u_axil.read_check(ADDR_STATUS, status, 32'h0000_0030);
      begin
        @(posedge clk_cfg);
        #(period_ns - 2.0);
        if (camera_b) rst_pix_b_n = 1'b0;
        else rst_pix_a_n = 1'b0;
        #(RESET_CYCLES_PIX * period_ns);
        rst_pix_a_n = 1'b1;
        rst_pix_b_n = 1'b1;
      end
    join
    traffic_hold = 1'b0;
  endtask

  // ONE CASE
  task automatic run_case(input string name);
    string path;
    longint last_cycle;
    int writes;
    int resets;
    int stall_count;
    logic [11:0] address;
    logic [31:0] value;

    sticky_expected = 4'b0000;
    if (built_case(name)) begin
      $display("case %s, written by the bench", name);
      build_case(name);
    end else begin
      path = {case_dir, "/", name, CASE_SUFFIX, "/"};
      $display("case %s", path);
      load_case(path);
    end
    if (errors > 0) return;

    last_cycle = longint'(setup[6]);
    writes = int'(setup[7]);
    resets = int'(setup[56]);
    stall_count = int'(setup[63]);
    pix_a_ns = setup[4] / 1000.0;
    pix_b_ns = setup[5] / 1000.0;

    // ramp_race runs camera B on the core period, so each B line start reaches the
    // blender a fixed number of cycles after its scheduled cycle and the sweep moves by
    // exactly one cycle per offset.
    if (name == "ramp_race") pix_b_ns = period_ns;

    deadline = $realtime + (last_cycle + 4000) * period_ns + 100000.0;

    u_pixel_sink.ready_percent = pixel_ready_percent;
    u_estimate_sink.ready_percent = estimate_ready_percent;

    // Resets, then the writes at cycle 0
    u_pixel_sink.checking = 1'b0;
    u_estimate_sink.checking = 1'b0;
    if (random_start) begin
      reset_from_random_state();
    end else begin
      assert_resets(4'b1111);
      hold_and_release(4'b1111, 4);
    end
    access_after_release();
    check_reset_values();
    if (register_traffic > 1) check_register_fields();
    ctrl_value = 32'h0000_0007;
    for (int index = 0; index < writes; index++) begin
      if (setup[8 + (3 * index)] == 0) begin
        address = setup[9 + (3 * index)][11:0];
        value = setup[10 + (3 * index)];
        u_axil.write_check(address, value);
        if (address == ADDR_CTRL) ctrl_value = value;
      end
    end
    // The new origin reaches cycle before any process compares it.
    @(posedge clk_core);
    origin = edges;
    activity_from = $realtime;
    #1.0;
    u_pixel_sink.checking = 1'b1;
    u_estimate_sink.checking = 1'b1;

    fork
      if (cameras_on) u_camera_a.play();
      if (cameras_on) u_camera_b.play();
      for (int index = 0; index < writes; index++) begin
        if (setup[8 + (3 * index)] != 0) begin
          while (cycle < longint'(setup[8 + (3 * index)])) @(posedge clk_cfg);
          address = setup[9 + (3 * index)][11:0];
          value = setup[10 + (3 * index)];
          u_axil.write_check(address, value);
          if (address == ADDR_CTRL) ctrl_value = value;
        end
      end
      for (int index = 0; index < resets; index++) case_reset(index);
      for (int index = 0; index < stall_count; index++) case_stall(index);
      if (name == "ramp") ramp_stall();
      if (name == "ramp_overwrite") overwrite_stall();
      if (name == "ramp_race") race_sweep();
      if (name == "test_mode") test_mode_resets();
      if (cameras_on) check_histogram();
      if (register_traffic > 0) register_traffic_loop(last_cycle, register_traffic > 1);
      while (cycle < last_cycle) @(posedge clk_core);
    join
    activity_to = $realtime;

    finish_case(name, resets);
  endtask

  // END OF CASE
  task automatic finish_case(input string name, input int resets);
    longint trigger_cycle;
    longint estimate;
    logic [31:0] trigger;
    int first_packet;
    int last_packet;
    int lines_between;
    longint a_end;

    repeat (20) @(posedge clk_core);
    u_pixel_sink.checking = 1'b0;
    u_estimate_sink.checking = 1'b0;

    // Nothing may overflow or be dropped at these rates, unless the case forces it
    u_axil.read_check(ADDR_STICKY, 32'(sticky_expected), 32'hF);
    if (resets == 0 && cameras_on) check_estimate_registers();

    if (!cameras_on) begin
      // With both cameras stopped the sequencer's clock must have stopped too
      u_axil.read_check(ADDR_STATUS, 32'h0000_0040, 32'h0000_0048);
      if (u_pixel_sink.beats != 0 || u_estimate_sink.received != 0)
        fail($sformatf("%0d pixels and %0d packets with both cameras stopped",
                       u_pixel_sink.beats, u_estimate_sink.received));
      return;
    end

    if (resets != 0 && camera_resets_only(resets)) check_received_registers();

    if (u_pixel_sink.missing_lines() != 0)
      fail($sformatf("%s: %0d expected output lines did not appear", name,
                     u_pixel_sink.missing_lines()));
    if (u_estimate_sink.missing_packets() != 0)
      fail($sformatf("%s: %0d expected packets did not appear", name,
                     u_estimate_sink.missing_packets()));

    check_latency();
    if (name == "frame_repeat") check_repeat();
    if (name == "ramp_race") check_race();

    // Estimate time, from the cycle in which the later camera's last pixel is taken to
    // the first cycle that offers the packet's last word
    first_packet = -1;
    last_packet = -1;
    a_end = u_camera_a.capture_cycle[(u_camera_a.line_count * COLUMNS) - 1];
    for (int packet = 0; packet < u_estimate_sink.packet_count; packet++) begin
      if (!u_estimate_sink.offered[packet] || u_estimate_sink.may_drop(packet)) continue;
      trigger = u_estimate_sink.trigger(packet);
      if (trigger[31]) trigger_cycle = u_camera_b.capture_cycle[int'(trigger[23:0]) * COLUMNS + COLUMNS - 1];
      else trigger_cycle = u_camera_a.capture_cycle[int'(trigger[23:0]) * COLUMNS + COLUMNS - 1];
      estimate = u_estimate_sink.offer_cycle[packet] - trigger_cycle;
      if (estimate > estimate_worst) estimate_worst = estimate;
      estimates_timed++;
      if (estimate > ESTIMATE_LIMIT)
        fail($sformatf("packet %0d took %0d cycles, limit %0d", packet, estimate, ESTIMATE_LIMIT));
      if (estimate < 0)
        fail($sformatf("packet %0d offered before its trigger line ended", packet));
      if (u_estimate_sink.offer_cycle[packet] < a_end) begin
        if (first_packet < 0) first_packet = packet;
        last_packet = packet;
      end
    end

    // Refresh interval, as camera A lines taken between packets while camera A runs
    if (last_packet > first_packet) begin
      lines_between = lines_a_by(u_estimate_sink.offer_cycle[last_packet])
                      - lines_a_by(u_estimate_sink.offer_cycle[first_packet]);
      refresh_lines = (lines_between + (last_packet - first_packet) / 2)
                      / (last_packet - first_packet);
    end

    $display("case %s: %0d of %0d lines, %0d of %0d packets, worst latency %0d cycles, %0d lines outside the offset bound",
             name, u_pixel_sink.lines_received, u_pixel_sink.line_count,
             u_estimate_sink.received, u_estimate_sink.packet_count, latency_worst,
             lines_unbounded);
  endtask

  // LATENCY
  // The output pixel at column c uses camera A's pixel c of its line and, inside the
  // overlap max(0, dx) to 47 + min(0, dx), camera B's pixel c - dx of the paired line.
  // The bound is 8 line periods and 16 cycles from the earlier of the two. It holds
  // only where the cameras keep the specified offset bound at the line numbers used and
  // camera A keeps the line period between them, so other lines are counted apart.
  task automatic check_latency();
    logic [31:0] pairing;
    int a_line;
    int b_line;
    int dx;
    longint earliest;
    longint latency;
    longint limit;
    int failures;
    limit = 8 * longint'(setup[2]) + 16;
    failures = 0;
    latency_worst = 0;
    lines_unbounded = 0;
    for (int line = 0; line < u_pixel_sink.line_count; line++) begin
      pairing = u_pixel_sink.line_word(line, 3);
      a_line = int'(pairing[15:0]);
      b_line = int'(pairing[31:16]);
      dx = int'($signed(u_pixel_sink.line_word(line, 1)[31:24]));
      if (u_pixel_sink.output_cycle[line * COLUMNS] < 0) continue;
      if (!within_offset_bound(a_line, b_line)) begin
        lines_unbounded++;
        continue;
      end
      for (int column = 0; column < COLUMNS; column++) begin
        if (u_pixel_sink.output_cycle[(line * COLUMNS) + column] < 0) continue;
        earliest = u_camera_a.capture_cycle[(a_line * COLUMNS) + column];
        if (b_line != 16'hFFFF && column >= ((dx > 0) ? dx : 0)
            && column <= 47 + ((dx < 0) ? dx : 0)
            && u_camera_b.capture_cycle[(b_line * COLUMNS) + column - dx] < earliest)
          earliest = u_camera_b.capture_cycle[(b_line * COLUMNS) + column - dx];
        latency = u_pixel_sink.output_cycle[(line * COLUMNS) + column] - earliest;
        if (latency > latency_worst) latency_worst = latency;
        if (latency > limit && pixel_ready_percent == 100 && setup[63] == 0) begin
          failures++;
          if (failures <= 5)
            fail($sformatf("output line %0d column %0d: latency %0d cycles, limit %0d",
                           line, column, latency, limit));
        end
      end
    end
    if (failures > 5) fail($sformatf("%0d pixels over the latency limit", failures));
  endtask

  // Frames are paired in order. Pixel clock phases move a line end by up to two cycles.
  function automatic bit within_offset_bound(input int a_line, input int b_line);
    int frame;
    int number;
    int other;
    longint period;
    period = longint'(setup[2]);
    frame = u_camera_a.frame_of[a_line];
    number = u_camera_a.number_of[a_line];
    other = u_camera_b.index_of(frame, number);
    if (other < 0) return 1'b0;
    if (distance(u_camera_a.line_end(a_line), u_camera_b.line_end(other)) > OFFSET_LIMIT + 4)
      return 1'b0;
    if (b_line == 16'hFFFF) return 1'b1;
    other = u_camera_a.index_of(u_camera_b.frame_of[b_line], u_camera_b.number_of[b_line]);
    if (other < 0) return 1'b0;
    if (distance(u_camera_a.line_end(other), u_camera_b.line_end(b_line)) > OFFSET_LIMIT + 4)
      return 1'b0;
    return distance(u_camera_a.line_end(a_line), u_camera_a.line_end(other))
           <= distance(longint'(a_line), longint'(other)) * period + 4;
  endfunction

  function automatic longint distance(input longint first, input longint second);
    return (first > second) ? first - second : second - first;
  endfunction

  // Camera A lines whose last pixel was taken by the given cycle
  function automatic int lines_a_by(input longint at_cycle);
    int count;
    count = 0;
    while (count < u_camera_a.lines_sent
           && u_camera_a.capture_cycle[count * COLUMNS + COLUMNS - 1] <= at_cycle)
      count++;
    return count;
  endfunction

  // MAIN
  initial begin
    errors = 0;
    estimate_worst = 0;
    estimates_timed = 0;
    refresh_lines = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
    void'($urandom(seed));
    phase_a_ns = $urandom_range(11000) / 1000.0;
    phase_b_ns = $urandom_range(11000) / 1000.0;
    u_camera_a.output_delay = 1.0 + $urandom_range(3700) / 1000.0;
    u_camera_b.output_delay = 1.0 + $urandom_range(3700) / 1000.0;
    configured = 1'b1;
    $display("test %s, seed %0d, clk_core %0.3f ns, LANES %0d", test_name, seed, period_ns, LANES);

    choose_test();
    if ($value$plusargs("cases=%s", only_case)) begin
      case_names.delete();
      split_names(only_case);
    end
    foreach (case_names[index]) run_case(case_names[index]);

    if (print_figures && all_errors() == 0) begin
      $display("FIGURE activity_from_ns %0d", longint'(activity_from));
      $display("FIGURE activity_to_ns %0d", longint'(activity_to));
      if (cameras_on) begin
        $display("FIGURE estimate_cycles %0d", estimate_worst);
        $display("FIGURE refresh_lines %0d", refresh_lines);
        if (estimates_timed < 2) fail("the workload gave fewer than two timed estimates");
        if (refresh_lines != REFRESH_LINES)
          fail($sformatf("refresh every %0d lines", refresh_lines));
      end
    end
    if (all_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", all_errors());
    $finish(0);
  end

endmodule
