// One sensor lane: eye search on the input delay and word alignment.
module sensor_lane
  import sensor_lane_pkg::*;
#(
  parameter int HALF_UI_TAPS = 66,  // half a 300 Mb/s bit in 25 ps delay steps
  parameter int CHECK_WORDS  = 8,
  parameter int MIN_EYE_TAPS = 8,
  parameter int MAX_BAD_TAPS = 40   // 1 ns of closed eye
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  rst_copy,
  input  logic [3:0]  nibble,       // from IDDRX2F, first bit received in bit 3
  input  logic        slot,         // one cycle in three, word boundary
  input  logic [1:0]  phase,        // cycle of the word, 2 in the slot cycle
  input  logic [2:0]  slot_copy,
  input  logic [2:0]  train_copy,   // restart the eye search
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_down,
  output logic [11:0] word,         // aligned word, updated on slot
  output logic [2:0]  locked_copy   // each copy's vote
);
  localparam logic [11:0] TRAINING = 12'h6B5;

  // Newest bit in bit 0. Windows start at offsets 0 to 3 only, the later
  // offsets are the same windows taken in earlier cycles.
  logic [14:0] history;

  always_ff @(posedge clk)
    history <= {history[10:0], nibble};

  // TRAINING WORD MATCH
  // The history moves four bits a cycle, so the window at offset b + 4 is the
  // window at offset b one cycle earlier. Only offsets 0 to 3 are compared and
  // their results are delayed for the other eight.
  logic [3:0]  match_now;
  logic [7:0]  match_late;
  logic [11:0] match;
  logic        single_match;
  logic [3:0]  match_offset;

  always_comb
    for (int b = 0; b < 4; b++) match_now[b] = history[b +: 12] == TRAINING;

  always_ff @(posedge clk)
    match_late <= {match_late[3:0], match_now};

  assign match = {match_late, match_now};

  always_comb begin
    logic seen, again;
    match_offset = '0;
    seen         = 1'b0;
    again        = 1'b0;
    for (int b = 0; b < 12; b++)
      if (match[b]) begin
        match_offset = 4'(b);
        again        = again || seen;
        seen         = 1'b1;
      end
    single_match = seen && !again;
  end

  // SEARCH CONTROL COPIES
  // The step, the delay code, the eye target and the word offset are
  // protected. The copies take the scan counters and the eye centre from the
  // single search engine below.
  localparam int WIDTH = 26;

  logic [WIDTH-1:0] copy_state [3];
  logic [3:0]       count, check_offset;
  logic             check_ok, eye_ok;
  logic [6:0]       pick_tap;

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    sensor_lane_copy #(.COPY(c), .CHECK_WORDS(CHECK_WORDS), .WIDTH(WIDTH)) u_copy (
      .clk(clk), .rst(rst_copy[c]), .slot(slot_copy[c]), .train(train_copy[c]),
      .count(count), .check_ok(check_ok), .check_offset(check_offset), .pick_tap(pick_tap),
      .eye_ok(eye_ok),
      .state_in(copy_state), .state(copy_state[c]), .locked_vote(locked_copy[c])
    );
  end

  // CONSUMER VOTER
  // The delay controls leave the fabric unregistered. With one copy upset the
  // other two hold the vote, so MOVE cannot see a false edge.
  logic [WIDTH-1:0] vote;
  step_t            step;
  logic [3:0]       offset;
  logic [6:0]       tap;      // delay code
  logic [7:0]       unused_vote;

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(copy_state[0]), .b(copy_state[1]), .c(copy_state[2]), .y(vote));

  // same field order as the copies
  assign step = step_t'(vote[25:22]);
  assign {unused_vote[7:1], tap, offset, unused_vote[0], delay_loadn, delay_move, delay_down} = vote[21:0];

  // SEARCH ENGINE
  sensor_eye_search #(
    .HALF_UI_TAPS(HALF_UI_TAPS), .CHECK_WORDS(CHECK_WORDS),
    .MIN_EYE_TAPS(MIN_EYE_TAPS), .MAX_BAD_TAPS(MAX_BAD_TAPS)
  ) u_search (
    .clk(clk), .rst(rst), .slot(slot), .step(step), .tap(tap),
    .match(match), .single_match(single_match), .match_offset(match_offset),
    .count(count), .check_ok(check_ok), .check_offset(check_offset), .pick_tap(pick_tap),
    .eye_ok(eye_ok)
  );

  // ALIGNED WORD
  // An offset of 4q + r is the window at r taken q cycles earlier, so only a
  // four-way select is needed. For q of 1 or 2 the window is held from the
  // cycle that has it until the slot.
  logic [11:0] window, early_window;
  logic        load_early;

  assign window = history[4'(offset[1:0]) +: 12];

  assign load_early = (offset[3:2] == 2'd1 && phase == 2'd1) || (offset[3:2] == 2'd2 && phase == 2'd0);

  always_ff @(posedge clk) begin
    if (load_early) early_window <= window;
    if (slot)       word <= offset[3:2] == 2'd0 ? window : early_window;
  end

  logic unused;
  assign unused = ^unused_vote;
endmodule
