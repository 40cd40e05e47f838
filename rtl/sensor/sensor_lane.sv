// One sensor lane: eye search on the input delay and word alignment.
module sensor_lane #(
  parameter int HALF_UI_TAPS = 66,  // half a 300 Mb/s bit in 25 ps delay steps
  parameter int CHECK_WORDS  = 8,
  parameter int MIN_EYE_TAPS = 8,
  parameter int MAX_BAD_TAPS = 40   // 1 ns of closed eye
) (
  input  logic        clk,
  input  logic [2:0]  rst_copy,
  input  logic [3:0]  nibble,       // from IDDRX2F, first bit received in bit 3
  input  logic        slot,         // one cycle in three, word boundary
  input  logic [2:0]  slot_copy,
  input  logic [2:0]  train_copy,   // restart the eye search
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_down,
  output logic [11:0] word,         // aligned word, updated on slot
  output logic [2:0]  locked_copy   // each copy's vote
);
  localparam logic [11:0] TRAINING = 12'h6B5;

  // Newest bit in bit 0. A window of 12 bits starting at any of 12 offsets is
  // available at every slot, which covers one whole word period.
  logic [22:0] history;

  always_ff @(posedge clk)
    history <= {history[18:0], nibble};

  logic [11:0] match;
  logic        single_match;
  logic [3:0]  match_offset;

  always_comb begin
    match_offset = '0;
    for (int b = 0; b < 12; b++) begin
      match[b] = history[b +: 12] == TRAINING;
      if (match[b]) match_offset = 4'(b);
    end
    single_match = match != '0 && (match & (match - 12'd1)) == '0;
  end

  // EYE SEARCH COPIES
  localparam int WIDTH = 77;

  logic [WIDTH-1:0] copy_state [3];

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    sensor_lane_copy #(
      .COPY(c), .HALF_UI_TAPS(HALF_UI_TAPS), .CHECK_WORDS(CHECK_WORDS),
      .MIN_EYE_TAPS(MIN_EYE_TAPS), .MAX_BAD_TAPS(MAX_BAD_TAPS), .WIDTH(WIDTH)
    ) u_copy (
      .clk(clk), .rst(rst_copy[c]), .slot(slot_copy[c]), .train(train_copy[c]),
      .match(match), .single_match(single_match), .match_offset(match_offset),
      .state_in(copy_state), .state(copy_state[c]), .locked_vote(locked_copy[c])
    );
  end

  // CONSUMER VOTER
  // The delay controls leave the fabric unregistered. With one copy upset the
  // other two hold the vote, so MOVE cannot see a false edge.
  logic [WIDTH-1:0] vote;
  logic [3:0]       offset;
  logic [6:0]       tap;   // delay code
  logic [WIDTH-15:0] unused_vote;

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(copy_state[0]), .b(copy_state[1]), .c(copy_state[2]), .y(vote));

  // same field order as the copies
  assign {unused_vote[62:50], offset, unused_vote[49:43], tap, unused_vote[42:0],
          delay_loadn, delay_move, delay_down} = vote;

  // ALIGNED WORD
  always_ff @(posedge clk)
    if (slot) word <= history[5'(offset) +: 12];

  logic unused;
  assign unused = ^{unused_vote, tap};
endmodule
