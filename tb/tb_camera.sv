// Camera Link strip source that plays a case's lines on its own pixel clock.
`timescale 1ns / 1ps

module tb_camera #(
  parameter int MAX_LINES = 2048
) (
  input  logic        clk,
  input  longint      cycle,         // clk_core cycles since the case's cycle 0
  output logic [7:0]  data,
  output logic        valid,
  output logic        line_start,
  output logic        frame_start
);

  localparam int COLUMNS = 48;

  logic [31:0] lines [0:MAX_LINES];
  logic [7:0]  pixels [0:MAX_LINES*COLUMNS-1];
  longint      capture_cycle [0:MAX_LINES*COLUMNS-1];
  int          frame_of [0:MAX_LINES-1];
  int          number_of [0:MAX_LINES-1];    // line number since the frame start
  int          line_count = 0;
  int          lines_sent = 0;
  realtime     output_delay = 2.0;
  bit          running = 1'b0;

  initial begin
    data = '0;
    valid = 1'b0;
    line_start = 1'b0;
    frame_start = 1'b0;
  end

  // CASE FILES
  task automatic load(input string line_file, input string pixel_file);
    lines[0] = 32'hDEAD_BEEF;
    $readmemh(line_file, lines);
    $readmemh(pixel_file, pixels);
    line_count = (lines[0] === 32'hDEAD_BEEF || $isunknown(lines[0])) ? -1 : int'(lines[0]);
    if (line_count > MAX_LINES) line_count = -1;
    number_lines();
  endtask

  // Lines that the bench writes itself
  task automatic set_line(input int index, input logic [31:0] word,
                          input logic [7:0] line_pixels [COLUMNS]);
    lines[index + 1] = word;
    for (int column = 0; column < COLUMNS; column++)
      pixels[(index * COLUMNS) + column] = line_pixels[column];
  endtask

  task automatic set_count(input int count);
    lines[0] = 32'(count);
    line_count = count;
    number_lines();
  endtask

  task automatic number_lines();
    lines_sent = 0;
    for (int index = 0; index < line_count; index++) begin
      if (index == 0 || line_frame_start(index)) begin
        frame_of[index] = (index == 0) ? 0 : frame_of[index - 1] + 1;
        number_of[index] = 0;
      end else begin
        frame_of[index] = frame_of[index - 1];
        number_of[index] = number_of[index - 1] + 1;
      end
    end
  endtask

  // Index of the line with the given number in the given frame, or -1
  function automatic int index_of(input int frame, input int number);
    for (int index = 0; index < line_count; index++)
      if (frame_of[index] == frame && number_of[index] == number) return index;
    return -1;
  endfunction

  function automatic longint line_end(input int index);
    return capture_cycle[(index * COLUMNS) + COLUMNS - 1];
  endfunction

  function automatic longint line_cycle(input int index);
    return longint'(lines[index + 1][23:0]);
  endfunction

  function automatic bit line_frame_start(input int index);
    return lines[index + 1][31];
  endfunction

  // A cut line sends only its first pixels, so the next line start abandons it.
  function automatic int line_length(input int index);
    return (lines[index + 1][29:24] == 6'd0) ? COLUMNS : int'(lines[index + 1][29:24]);
  endfunction

  // LINE PLAYBACK
  // Pixels change output_delay after the rising edge, as the receiver drives them. A
  // pixel is taken by the block at the next edge, which is the time kept for it.
  task automatic play();
    int length;
    running = 1'b1;
    for (int index = 0; index < line_count && running; index++) begin
      while (cycle < line_cycle(index) && running)
        @(posedge clk);
      if (!running) break;
      length = line_length(index);
      for (int column = 0; column < length; column++) begin
        @(posedge clk);
        if (column > 0) capture_cycle[(index * COLUMNS) + column - 1] = cycle;
        #(output_delay);
        data = pixels[(index * COLUMNS) + column];
        valid = 1'b1;
        line_start = (column == 0);
        frame_start = (column == 0) && line_frame_start(index);
      end
      @(posedge clk);
      capture_cycle[(index * COLUMNS) + length - 1] = cycle;
      for (int column = length; column < COLUMNS; column++)
        capture_cycle[(index * COLUMNS) + column] = -1;
      lines_sent = index + 1;
      #(output_delay);
      valid = 1'b0;
      line_start = 1'b0;
      frame_start = 1'b0;
      data = '0;
    end
    running = 1'b0;
  endtask

  // RANDOM TRAFFIC
  // Pixels, line starts and frame starts at random, to leave the block in an arbitrary
  // state before a reset.
  task automatic noise();
    running = 1'b1;
    while (running) begin
      @(posedge clk);
      #(output_delay);
      if (!running) break;
      valid = ($urandom_range(3) != 0);
      data = 8'($urandom);
      line_start = ($urandom_range(40) == 0);
      frame_start = line_start && ($urandom_range(3) == 0);
    end
    valid = 1'b0;
    line_start = 1'b0;
    frame_start = 1'b0;
    data = '0;
  endtask

  task automatic stop();
    running = 1'b0;
  endtask

endmodule
