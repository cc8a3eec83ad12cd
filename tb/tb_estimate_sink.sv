// Estimate stream sink that checks every packet against the case.
`timescale 1ns / 1ps

module tb_estimate_sink #(
  parameter int MAX_PACKETS = 256
) (
  input  logic        clk,
  input  logic        reset_n,       // rst_core_n as driven at the port
  input  longint      cycle,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast
);

  localparam int WORDS = 7;

  logic [31:0] packets [0:MAX_PACKETS*WORDS];
  logic [31:0] triggers [0:MAX_PACKETS];
  int          packet_count = 0;
  int          ready_percent = 100;
  bit          checking = 1'b0;
  int          packet = 0;               // expected packet
  int          absent = 0;               // packets left out that a reset could abandon
  int          errors = 0;
  int          received = 0;
  logic [31:0] words [0:WORDS-1];
  logic [31:0] arrived [0:MAX_PACKETS*WORDS-1];   // every packet taken, in order
  int          word = 0;
  longint      offer_cycle [0:MAX_PACKETS-1];   // first cycle with tvalid and tlast
  bit          offered [0:MAX_PACKETS-1];
  bit          last_offered = 1'b0;
  longint      last_offer;

  logic [31:0] held_data;
  logic        held_last;
  bit          holding = 1'b0;

  initial begin
    tready = 1'b1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %0t estimate stream: %s", $realtime, message);
  endtask

  // CASE FILES
  task automatic load(input string packet_file, input string trigger_file);
    packets[0] = 32'hDEAD_BEEF;
    triggers[0] = 32'hDEAD_BEEF;
    $readmemh(packet_file, packets);
    $readmemh(trigger_file, triggers);
    packet_count = (packets[0] === 32'hDEAD_BEEF || $isunknown(packets[0])) ? -1
                   : int'(packets[0]);
    if (packet_count > MAX_PACKETS) packet_count = -1;
    if (triggers[0] !== packets[0]) packet_count = -1;
    restart();
  endtask

  task automatic expect_none();
    packets[0] = '0;
    triggers[0] = '0;
    packet_count = 0;
    restart();
  endtask

  task automatic restart();
    packet = 0;
    absent = 0;
    word = 0;
    received = 0;
    for (int index = 0; index < MAX_PACKETS; index++) offered[index] = 1'b0;
  endtask

  function automatic logic [31:0] expected_word(input int index, input int at_word);
    return packets[1 + (index * WORDS) + at_word];
  endfunction

  function automatic logic [31:0] trigger(input int index);
    return triggers[1 + index];
  endfunction

  function automatic bit may_drop(input int index);
    return trigger(index)[30];
  endfunction

  function automatic bit may_be_missing(input int index);
    return trigger(index)[29];
  endfunction

  // A missing packet takes no sequence number, so each one before a packet lowers its
  // number by one.
  function automatic logic [31:0] numbered_word(input int index, input int at_word,
                                                input int missing);
    logic [31:0] value;
    value = expected_word(index, at_word);
    if (at_word == 0) value[31:16] = value[31:16] - 16'(missing);
    return value;
  endfunction

  function automatic bit packet_matches(input int index, input int missing);
    for (int at_word = 0; at_word < WORDS; at_word++)
      if (words[at_word] !== numbered_word(index, at_word, missing)) return 1'b0;
    return 1'b1;
  endfunction

  // Sum of the differences of the neighbourhood values
  function automatic longint packet_distance(input int index);
    longint sum;
    sum = 0;
    for (int at_word = 2; at_word < WORDS; at_word++)
      for (int half = 0; half < 2; half++)
        sum += value_difference(words[at_word][16*half +: 16],
                                expected_word(index, at_word)[16*half +: 16]);
    return sum;
  endfunction

  function automatic longint value_difference(input logic [15:0] first,
                                               input logic [15:0] second);
    longint difference;
    difference = longint'($signed(first)) - longint'($signed(second));
    return (difference < 0) ? -difference : difference;
  endfunction

  function automatic bit packet_equals(input int index);
    return packet_matches(index, absent);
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
        if (tdata !== held_data || tlast !== held_last)
          fail("tdata or tlast changed while tvalid waited for tready");
      end
      holding = tvalid && !tready;
      held_data = tdata;
      held_last = tlast;

      // A packet cut by a reset is not counted
      if ((!reset_n && reset_edges >= 2) || (reset_n && release_edges < 2)) begin
        word = 0;
        last_offered = 1'b0;
        holding = 1'b0;
      end

      if ($isunknown(tvalid) && reset_n) fail("tvalid unknown");

      // Estimate time ends at the first cycle that offers the last word.
      if (tvalid === 1'b1 && tlast === 1'b1 && !last_offered) begin
        last_offer = cycle;
        last_offered = 1'b1;
      end

      if (tvalid === 1'b1 && tready) begin
        if (word < WORDS) words[word] = tdata;
        word++;
        if (tlast === 1'b1) begin
          last_offered = 1'b0;
          if (word != WORDS) fail($sformatf("packet of %0d words", word));
          else if (checking) take_packet();
          word = 0;
        end else if (word >= WORDS) begin
          fail("no tlast on word 6");
          word = 0;
        end
      end
    end
  end

  task automatic take_packet();
    int next;
    int missing;
    int nearest;
    if (received < MAX_PACKETS)
      for (int at_word = 0; at_word < WORDS; at_word++)
        arrived[(received * WORDS) + at_word] = words[at_word];
    received++;
    if (packet >= packet_count) begin
      fail($sformatf("packet beyond the %0d expected, word 0 0x%08h", packet_count, words[0]));
      return;
    end

    // A packet that a reset can abandon is either missing or exact. One that matches
    // none is reported against the nearest of them.
    if (!packet_equals(packet) && may_be_missing(packet)) begin
      next = packet;
      missing = absent;
      nearest = packet;
      while (next < packet_count && may_be_missing(next) && !packet_matches(next, missing)) begin
        if (packet_distance(next) < packet_distance(nearest)) nearest = next;
        next++;
        missing++;
      end
      if (next < packet_count && packet_matches(next, missing)) begin
        absent = missing;
        packet = next;
      end else begin
        absent = absent + nearest - packet;
        packet = nearest;
      end
    end

    // A reset may remove or change the packets that the case marks.
    if (!packet_equals(packet) && may_drop(packet)) begin
      next = packet;
      while (next < packet_count && may_drop(next) && !packet_equals(next)) next++;
      if (next < packet_count && packet_equals(next)) packet = next;
      else begin
        packet++;
        return;
      end
    end

    if (!packet_equals(packet)) begin
      for (int at_word = 0; at_word < WORDS; at_word++)
        if (words[at_word] !== numbered_word(packet, at_word, absent))
          fail($sformatf("packet %0d word %0d: 0x%08h, expected 0x%08h", packet, at_word,
                         words[at_word], numbered_word(packet, at_word, absent)));
    end
    offer_cycle[packet] = last_offer;
    offered[packet] = 1'b1;
    packet++;
  endtask

  // END OF CASE
  function automatic int missing_packets();
    int missing;
    if (packet_count < 0) return 1;
    missing = 0;
    for (int index = packet; index < packet_count; index++)
      if (!may_drop(index) && !may_be_missing(index)) missing++;
    return missing;
  endfunction

endmodule
