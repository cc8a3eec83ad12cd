// Logic added by the minimum peak ECO, with ports on nets of release 1.1's layout.
module peak_min_logic (
  input  logic        clk_cfg,         // the new leaf of the clk_cfg tree
  input  logic        reset_cfg_n,

  // WRITE CHANNELS
  input  logic [11:0] awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        aw_held,
  input  logic        w_held,
  input  logic        aw_mapped,
  input  logic [3:0]  aw_index,
  input  logic [14:0] w_data,
  input  logic [1:0]  w_strobe,

  // READ CHANNEL
  input  logic [11:0] araddr,
  input  logic        arvalid,
  input  logic        arready,
  input  logic        ar_held,
  input  logic        ar_mapped,
  input  logic [3:0]  ar_index,

  // PEAK SEARCH
  input  logic [15:0] best_value,      // u_peak.best[25:10], the peak in offset binary

  // RELEASE 1.1'S NETS, CUT FROM THEIR LOADS
  input  logic        aw_mapped_next_old,   // into u_regs.aw_mapped
  input  logic        ar_mapped_next_old,   // into u_regs.ar_mapped
  input  logic [14:0] read_next_old,        // into u_regs.s_axil_rdata[14:0]
  input  logic        no_estimate_old,

  // THE SAME LOADS, WITH THE NEW TERMS OR-ED IN
  output logic        aw_mapped_next,
  output logic        ar_mapped_next,
  output logic [14:0] read_next,
  output logic        no_estimate
);

  localparam logic [11:0] PEAK_MIN_ADDRESS = 12'h030;
  localparam logic [3:0]  PEAK_MIN_INDEX   = 4'd12;

  // ADDRESS DECODE
  assign aw_mapped_next = aw_mapped_next_old || (awvalid && awready && awaddr == PEAK_MIN_ADDRESS);
  assign ar_mapped_next = ar_mapped_next_old || (arvalid && arready && araddr == PEAK_MIN_ADDRESS);

  // REGISTER
  logic [14:0] min_peak;
  logic        write_peak_min;

  assign write_peak_min = aw_held && w_held && aw_mapped && aw_index == PEAK_MIN_INDEX;

  always_ff @(posedge clk_cfg) begin
    if (!reset_cfg_n) begin
      min_peak <= '0;
    end else if (write_peak_min) begin
      if (w_strobe[0]) begin
        min_peak[7:0] <= w_data[7:0];
      end
      if (w_strobe[1]) begin
        min_peak[14:8] <= w_data[14:8];
      end
    end
  end

  // READ DATA
  logic read_peak_min;

  assign read_peak_min = reset_cfg_n && ar_held && ar_mapped && ar_index == PEAK_MIN_INDEX;
  assign read_next     = read_next_old | (read_peak_min ? min_peak : 15'd0);

  // NO ESTIMATE
  // A peak at or below zero is flagged by release 1.1's logic already, so the term
  // covers positive peaks (offset-binary top bit set) up to min_peak.
  assign no_estimate = no_estimate_old || (best_value[15] && best_value[14:0] <= min_peak);

endmodule
