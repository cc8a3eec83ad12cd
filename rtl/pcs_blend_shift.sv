// Queue of estimated shifts waiting for the output line at which they apply.
module pcs_blend_shift (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        push,
  input  logic [4:0]  push_dx,
  input  logic [3:0]  push_dy,        // already clamped to -7 to 7
  input  logic [15:0] push_line,      // first output line of the trigger's frame
  input  logic [1:0]  push_frame,
  input  logic        pop,
  output logic        not_empty,
  output logic [4:0]  head_dx,
  output logic [3:0]  head_dy,
  output logic [15:0] head_line,
  output logic [1:0]  head_frame
);

  localparam int DEPTH_LOG2 = 3;
  localparam int DEPTH      = 1 << DEPTH_LOG2;
  localparam int ENTRY      = 27;

  logic [ENTRY-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2-1:0] newest;
  logic                full;
  logic                take;

  assign not_empty = write_pointer != read_pointer;
  assign full      = write_pointer == {~read_pointer[DEPTH_LOG2], read_pointer[DEPTH_LOG2-1:0]};
  assign take      = pop & not_empty;
  assign newest    = write_pointer[DEPTH_LOG2-1:0] - 1'b1;
  assign {head_dx, head_dy, head_line, head_frame} = storage[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + {{DEPTH_LOG2{1'b0}}, push & (~full | take)};
      read_pointer  <= read_pointer + {{DEPTH_LOG2{1'b0}}, take};
    end
  end

  // A result that finds the queue full replaces the newest entry.
  always_ff @(posedge clk) begin
    if (push & full & ~take) begin
      storage[newest] <= {push_dx, push_dy, push_line, push_frame};
    end else if (push) begin
      storage[write_pointer[DEPTH_LOG2-1:0]] <= {push_dx, push_dy, push_line, push_frame};
    end
  end

endmodule
