// Pixel stream sink that checks every line against the case and keeps each pixel's cycle.
`timescale 1ns / 1ps

module tb_pixel_sink #(
  parameter int MAX_LINES = 2048
) (
  input  logic       clk,
  input  logic       reset_n,        // rst_core_n as driven at the port
  input  longint     cycle,
  input  logic [7:0] tdata,
  input  logic       tvalid,
  output logic       tready,
  input  logic       tlast,
  input  logic       tuser
);

  localparam int COLUMNS = 48;
  localparam int WORDS = 4;

  logic [31:0] lines [0:MAX_LINES*WORDS];
  logic [7:0]  pixels [0:MAX_LINES*COLUMNS-1];
  logic [7:0]  alternates [0:MAX_LINES*COLUMNS-1];    // second allowed line, where marked
  int          outcome [0:MAX_LINES-1];               // 1 first pixels, 2 alternate, 0 neither
  int          line_count = 0;
  int          ready_percent = 100;
  bit          checking = 1'b0;
  int          line = 0;                 // expected output line
  int          column = 0;
  int          errors = 0;
  int          beats = 0;
  int          lines_received = 0;
  longint      output_cycle [0:MAX_LINES*COLUMNS-1];   // cycle of each checked pixel

  bit          first_matches;
  bit          alternate_matches;

  logic [7:0]  held_data;
  logic        held_last;
  logic        held_user;
  bit          holding = 1'b0;

  initial begin
    tready = 1'b1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %0t pixel stream: %s", $realtime, message);
  endtask

  // CASE FILES
  task automatic load(input string line_file, input string pixel_file);
    lines[0] = 32'hDEAD_BEEF;
    $readmemh(line_file, lines);
    $readmemh(pixel_file, pixels);
    line_count = (lines[0] === 32'hDEAD_BEEF || $isunknown(lines[0])) ? -1 : int'(lines[0]);
    if (line_count > MAX_LINES) line_count = -1;
    restart();
  endtask

  // Expected lines that the bench writes itself
  task automatic set_line(input int index, input logic [31:0] line_words [WORDS],
                          input logic [7:0] line_pixels [COLUMNS]);
    for (int word = 0; word < WORDS; word++) lines[1 + (index * WORDS) + word] = line_words[word];
    for (int position = 0; position < COLUMNS; position++)
      pixels[(index * COLUMNS) + position] = line_pixels[position];
  endtask

  // A line that may come out either way, as the expected pixels or these
  task automatic set_alternate(input int index, input logic [7:0] line_pixels [COLUMNS]);
    for (int position = 0; position < COLUMNS; position++)
      alternates[(index * COLUMNS) + position] = line_pixels[position];
  endtask

  task automatic set_count(input int count);
    lines[0] = 32'(count);
    line_count = count;
    restart();
  endtask

  task automatic restart();
    line = 0;
    column = 0;
    lines_received = 0;
    for (int index = 0; index < MAX_LINES * COLUMNS; index++) output_cycle[index] = -1;
    for (int index = 0; index < MAX_LINES; index++) outcome[index] = 0;
  endtask

  function automatic logic [31:0] line_word(input int index, input int word);
    return lines[1 + (index * WORDS) + word];
  endfunction

  function automatic bit expect_frame_start(input int index);
    return line_word(index, 0)[31];
  endfunction

  function automatic bit may_drop(input int index);
    return line_word(index, 0)[30];
  endfunction

  function automatic bit has_alternate(input int index);
    return line_word(index, 0)[29];
  endfunction

  // BACKPRESSURE
  always @(posedge clk) begin
    #1.0;
    tready = ($urandom_range(99) < ready_percent);
  end

  // RESETS
  // The synchronized core reset clears the stream at the third clk_core edge after
  // the port falls and at the first two after it rises. tvalid must be low after
  // every such edge.
  int  reset_edges = 0;
  int  release_edges = 1000;
  bit  clearing = 1'b0;
  bit  cleared = 1'b0;
  bit  judged = 1'b0;                  // the first reset has acted

  always @(posedge clk) begin
    cleared = clearing;
    clearing = (!reset_n && reset_edges >= 2) || (reset_n && release_edges < 2);
    if (!reset_n) begin
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
    end else begin
      reset_edges <= 0;
      release_edges <= release_edges + 1;
    end
    if (cleared && tvalid !== 1'b0) fail("tvalid high while the stream is in reset");
    if (cleared) judged = 1'b1;
  end

  // BEATS
  // Nothing is judged before the first reset has reached the stream registers, since
  // they start from any state.
  always @(posedge clk) begin
    if (!judged) begin
      holding = 1'b0;
    end else begin
      if (reset_n && tvalid && holding) begin
        if (tdata !== held_data || tlast !== held_last || tuser !== held_user)
          fail("tdata, tlast or tuser changed while tvalid waited for tready");
      end
      holding = tvalid && !tready;
      held_data = tdata;
      held_last = tlast;
      held_user = tuser;

      if ($isunknown(tvalid) && reset_n) fail("tvalid unknown");

      // With tready high a line leaves in 48 consecutive cycles
      if (checking && ready_percent == 100 && column != 0 && line < line_count
          && !may_drop(line) && tvalid !== 1'b1)
        fail($sformatf("line %0d: tvalid low before column %0d", line, column));

      if (tvalid === 1'b1 && tready) begin
        beats++;
        if (checking) take_beat();
      end
    end
  end

  task automatic take_beat();
    if (tuser === 1'b1 && !(column == 0 && line < line_count && expect_frame_start(line)))
      realign();
    if (line >= line_count) begin
      if (column == 0) fail($sformatf("line beyond the %0d expected lines", line_count));
      column = (column + 1) % COLUMNS;
      return;
    end
    if (column == 0 && tuser !== expect_frame_start(line))
      fail($sformatf("line %0d: tuser %b, expected %b", line, tuser, expect_frame_start(line)));
    if (column != 0 && tuser !== 1'b0)
      fail($sformatf("line %0d column %0d: tuser high after column 0", line, column));
    if (tlast !== (column == COLUMNS - 1))
      fail($sformatf("line %0d column %0d: tlast %b", line, column, tlast));
    if (has_alternate(line)) begin
      take_either();
    end else if (!may_drop(line) && tdata !== pixels[(line * COLUMNS) + column]) begin
      fail($sformatf("line %0d (camera A line %0d) column %0d: pixel 0x%02h, expected 0x%02h",
                     line, line_word(line, 0)[15:0], column, tdata,
                     pixels[(line * COLUMNS) + column]));
    end
    output_cycle[(line * COLUMNS) + column] = cycle;
    column++;
    if (column == COLUMNS) begin
      if (has_alternate(line)) outcome[line] = first_matches ? 1 : alternate_matches ? 2 : 0;
      column = 0;
      line++;
      lines_received++;
    end
  endtask

  // A marked line must match one of its two versions over all 48 pixels. The first
  // pixel that matches neither is reported, once a line.
  task automatic take_either();
    logic [7:0] first_pixel;
    logic [7:0] alternate_pixel;
    bit         matched_before;
    first_pixel = pixels[(line * COLUMNS) + column];
    alternate_pixel = alternates[(line * COLUMNS) + column];
    if (column == 0) begin
      first_matches = 1'b1;
      alternate_matches = 1'b1;
    end
    matched_before = first_matches || alternate_matches;
    if (tdata !== first_pixel) first_matches = 1'b0;
    if (tdata !== alternate_pixel) alternate_matches = 1'b0;
    if (matched_before && !first_matches && !alternate_matches)
      fail($sformatf("line %0d (camera A line %0d) column %0d: pixel 0x%02h, neither 0x%02h nor 0x%02h of the other version",
                     line, line_word(line, 0)[15:0], column, tdata, first_pixel,
                     alternate_pixel));
  endtask

  // REALIGNMENT
  // A reset may cut a line short or remove the lines that the case marks. A frame start
  // in the wrong place is accepted only when every line that it skips is marked.
  task automatic realign();
    int next;
    bit allowed;
    next = line;
    allowed = 1'b1;
    if (column != 0 && next < line_count) begin
      allowed = may_drop(next);
      next++;
    end
    while (next < line_count && !expect_frame_start(next)) begin
      if (!may_drop(next)) allowed = 1'b0;
      next++;
    end
    if (!allowed)
      fail($sformatf("frame start at line %0d column %0d skips lines that must appear",
                     line, column));
    line = next;
    column = 0;
  endtask

  // END OF CASE
  function automatic int missing_lines();
    int missing;
    if (line_count < 0) return 1;
    missing = 0;
    for (int index = line; index < line_count; index++)
      if (!may_drop(index)) missing++;
    return missing;
  endfunction

endmodule
