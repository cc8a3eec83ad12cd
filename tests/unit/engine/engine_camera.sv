// Camera line source for the engine bench, driving one camera's pins from a line file.
module engine_camera #(
  parameter string LINE_FILE  = "",
  parameter string PIXEL_FILE = "",
  parameter int    MAX_LINES  = 2048
) (
  input  logic        clk_pix,
  input  logic [31:0] cycle,                    // clk_core cycle count
  output logic [7:0]  cam_data,
  output logic        cam_valid,
  output logic        cam_line_start,
  output logic        cam_frame_start,
  output int          lines_sent
);

  logic [31:0] timing [MAX_LINES + 1];
  logic [7:0]  pixels [MAX_LINES * 48];
  int          line_count;
  int          column;

  initial begin
    $readmemh(LINE_FILE, timing);
    $readmemh(PIXEL_FILE, pixels);
    line_count = int'(timing[0]);
  end

  // Each line starts at the first pixel clock edge at or after its core cycle.
  always_ff @(posedge clk_pix) begin
    cam_valid       <= 1'b0;
    cam_line_start  <= 1'b0;
    cam_frame_start <= 1'b0;
    if (lines_sent < line_count) begin
      if (column != 0 || cycle >= timing[1 + lines_sent][23:0]) begin
        cam_valid       <= 1'b1;
        cam_data        <= pixels[lines_sent * 48 + column];
        cam_line_start  <= column == 0;
        cam_frame_start <= column == 0 && timing[1 + lines_sent][31];
        if (column == 47) begin
          column     <= 0;
          lines_sent <= lines_sent + 1;
        end else begin
          column <= column + 1;
        end
      end
    end
  end

  initial begin
    column     = 0;
    lines_sent = 0;
  end

endmodule
