// AXI4-Lite master with protocol checks on the slave's responses.
`timescale 1ns / 1ps

module tb_axil_master (
  input  logic        clk,
  input  logic        reset_n,       // rst_cfg_n as driven at the port
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam realtime DRIVE_DELAY = 1.0;
  localparam int TIMEOUT = 64;

  int errors = 0;
  int writes_pending = 0;
  int reads_pending = 0;
  int reset_edges = 0;          // clk_cfg edges since rst_cfg_n was last asserted
  int release_edges = 1000;     // clk_cfg edges since rst_cfg_n was last released
  bit write_aborted = 1'b0;
  bit read_aborted = 1'b0;
  bit write_busy = 1'b0;         // one write and one read at a time, callers queue
  bit read_busy = 1'b0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %0t axil: %s", $realtime, message);
  endtask

  // WRITE
  // Address and data are offered together in the cycle after the call. The response is
  // returned with its own handshake, and a missing one fails after TIMEOUT cycles. A
  // reset at the port abandons the transfer with response 2'b11 and no failure.
  task automatic write(input logic [11:0] address, input logic [31:0] value,
                       input logic [3:0] strobe, output logic [1:0] response);
    int waited;
    bit address_done;
    bit data_done;
    bit aborted;
    while (write_busy) @(posedge clk);
    write_busy = 1'b1;
    aborted = 1'b0;
    writes_pending++;
    #(DRIVE_DELAY);
    awaddr = address;
    awvalid = 1'b1;
    wdata = value;
    wstrb = strobe;
    wvalid = 1'b1;
    bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < TIMEOUT && !aborted) begin
      @(posedge clk);
      waited++;
      aborted = !reset_n;
      if (awvalid && awready) address_done = 1'b1;
      if (wvalid && wready) data_done = 1'b1;
      #(DRIVE_DELAY);
      if (address_done) awvalid = 1'b0;
      if (data_done) wvalid = 1'b0;
    end
    response = 2'b11;
    while (waited < TIMEOUT && !aborted) begin
      @(posedge clk);
      waited++;
      aborted = !reset_n;
      if (bvalid && bready) begin
        response = bresp;
        break;
      end
    end
    #(DRIVE_DELAY);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    write_aborted = aborted;
    if (waited >= TIMEOUT && !aborted)
      fail($sformatf("write of 0x%03h got no response", address));
    writes_pending--;
    write_busy = 1'b0;
  endtask

  // READ
  task automatic read(input logic [11:0] address, output logic [31:0] value,
                      output logic [1:0] response);
    int waited;
    bit aborted;
    while (read_busy) @(posedge clk);
    read_busy = 1'b1;
    aborted = 1'b0;
    reads_pending++;
    #(DRIVE_DELAY);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    waited = 0;
    while (waited < TIMEOUT && !aborted) begin
      @(posedge clk);
      waited++;
      aborted = !reset_n;
      if (arvalid && arready) begin
        #(DRIVE_DELAY);
        arvalid = 1'b0;
        break;
      end
    end
    value = 'x;
    response = 2'b11;
    while (waited < TIMEOUT && !aborted) begin
      @(posedge clk);
      waited++;
      aborted = !reset_n;
      if (rvalid && rready) begin
        value = rdata;
        response = rresp;
        break;
      end
    end
    #(DRIVE_DELAY);
    arvalid = 1'b0;
    rready = 1'b0;
    read_aborted = aborted;
    if (waited >= TIMEOUT && !aborted)
      fail($sformatf("read of 0x%03h got no data", address));
    reads_pending--;
    read_busy = 1'b0;
  endtask

  // CHECKED ACCESSES
  task automatic write_check(input logic [11:0] address, input logic [31:0] value);
    logic [1:0] response;
    write(address, value, 4'hF, response);
    if (response !== 2'b00 && !write_aborted)
      fail($sformatf("write of 0x%03h answered %b", address, response));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] value;
    logic [1:0] response;
    read(address, value, response);
    if (read_aborted) return;
    if (response !== 2'b00)
      fail($sformatf("read of 0x%03h answered %b", address, response));
    else if ((value & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, value, expected, mask));
  endtask

  // PROTOCOL
  // The synchronized reset clears the bank at the third clk_cfg edge after the port
  // falls, and at the first two edges after it rises. No handshake may complete at
  // such an edge, and no response may come without a request.
  bit clearing;

  always @(posedge clk) begin
    clearing = (!reset_n && reset_edges >= 2) || (reset_n && release_edges < 2);
    if (!reset_n) begin
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
    end else begin
      reset_edges <= 0;
      release_edges <= release_edges + 1;
    end
    if (clearing) begin
      if (awvalid && awready) fail("write address taken during reset");
      if (wvalid && wready) fail("write data taken during reset");
      if (arvalid && arready) fail("read address taken during reset");
    end
    if (reset_n && release_edges >= 2) begin
      if (bvalid && writes_pending == 0) fail("write response with no write");
      if (rvalid && reads_pending == 0) fail("read data with no read");
      if ($isunknown({awready, wready, bvalid, arready, rvalid}))
        fail("unknown handshake signal");
    end
  end

endmodule
