// Weighted mix of camera A and B' pixels and the output skid buffer of the pixel stream.
module pcs_blend_mix (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       issue,          // read addresses registered this cycle
  input  logic       issue_overlap,
  input  logic [8:0] issue_weight,
  input  logic       issue_last,
  input  logic       issue_first,
  input  logic [7:0] a_rdata,
  input  logic [7:0] b_rdata,
  output logic       can_issue,
  output logic       busy,
  output logic [7:0] m_axis_pix_tdata,
  output logic       m_axis_pix_tvalid,
  input  logic       m_axis_pix_tready,
  output logic       m_axis_pix_tlast,
  output logic       m_axis_pix_tuser
);

  localparam int STAGES = 6;

  // STAGE FLAGS
  // Flags follow the reads through the address register, the two-cycle memory
  // latency and three mix stages.
  logic [STAGES-1:0] valid_pipe;
  logic [2:0]        overlap_pipe;
  logic [STAGES-1:0] last_pipe;
  logic [STAGES-1:0] first_pipe;
  logic [8:0]        weight_pipe [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    overlap_pipe   <= {overlap_pipe[1:0], issue_overlap};
    last_pipe      <= {last_pipe[STAGES-2:0], issue_last};
    first_pipe     <= {first_pipe[STAGES-2:0], issue_first};
    weight_pipe[0] <= issue_weight;
    weight_pipe[1] <= weight_pipe[0];
    weight_pipe[2] <= weight_pipe[1];
    weight_pipe[3] <= weight_pipe[2];
  end

  // MIX
  // out = A + ((B' - A) * w + 128) >> 8, which equals the weighted sum for w from 0
  // to 256. Outside the overlap B' is replaced by A, so the product is zero.
  logic [7:0]        a_pixel;
  logic signed [8:0] difference;
  logic signed [13:0] low_part;
  logic signed [13:0] high_part;
  logic [7:0]        a_held;
  logic signed [18:0] total;
  logic [7:0]        a_final;
  logic [7:0]        mixed;

  always_ff @(posedge clk) begin
    a_pixel    <= a_rdata;
    difference <= signed'({1'b0, overlap_pipe[2] ? b_rdata : a_rdata}) - signed'({1'b0, a_rdata});
    low_part   <= 14'(difference * signed'({5'd0, weight_pipe[3][3:0]}));
    high_part  <= 14'(difference * signed'({4'd0, weight_pipe[3][8:4]}));
    a_held     <= a_pixel;
    total      <= (19'(high_part) <<< 4) + 19'(low_part) + 19'sd128;
    a_final    <= a_held;
  end

  assign mixed = 8'(signed'({11'd0, a_final}) + (total >>> 8));

  // SKID BUFFER
  // Reads are issued only while the pixels in flight and queued stay below the depth,
  // so the buffer absorbs every pixel when tready falls.
  localparam int DEPTH = 8;

  logic [9:0] storage [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] outstanding;
  logic       push;
  logic       pop;
  logic [9:0] head;

  assign push = valid_pipe[STAGES-1];
  assign pop  = m_axis_pix_tvalid & m_axis_pix_tready;

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer[2:0]] <= {first_pipe[STAGES-1], last_pipe[STAGES-1], mixed};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      outstanding   <= '0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer  <= read_pointer + {3'd0, pop};
      outstanding   <= outstanding + {3'd0, issue} - {3'd0, pop};
    end
  end

  assign m_axis_pix_tvalid = write_pointer != read_pointer;
  assign head = storage[read_pointer[2:0]];

  // The storage has no reset, so the sideband bits are qualified by tvalid to keep the
  // control outputs known from the first cycle after reset.
  assign m_axis_pix_tdata = head[7:0];
  assign m_axis_pix_tlast = m_axis_pix_tvalid & head[8];
  assign m_axis_pix_tuser = m_axis_pix_tvalid & head[9];
  assign can_issue = outstanding < 4'(DEPTH);
  assign busy      = outstanding != 4'd0;

endmodule
