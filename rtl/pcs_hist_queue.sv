// Pixel queue of one camera ahead of the histogram memory.
module pcs_hist_queue #(
  parameter int DEPTH_LOG2 = 5
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       push,
  input  logic [7:0] push_data,
  input  logic       pop,
  output logic [7:0] head,
  output logic       not_empty,
  output logic       full
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [7:0]          storage [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic                accept;
  logic                take;

  assign not_empty = write_pointer != read_pointer;
  assign full      = write_pointer == {~read_pointer[DEPTH_LOG2], read_pointer[DEPTH_LOG2-1:0]};
  assign accept    = push & ~full;
  assign take      = pop & not_empty;
  assign head      = storage[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + {{DEPTH_LOG2{1'b0}}, accept};
      read_pointer  <= read_pointer + {{DEPTH_LOG2{1'b0}}, take};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      storage[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
    end
  end

endmodule
