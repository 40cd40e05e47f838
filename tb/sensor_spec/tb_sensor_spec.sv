// Sensor receiver testbench written from the datapath and unit notes.
`timescale 1ns/1ps
module tb_sensor_spec;
  parameter int H = 16;
  localparam int W = 640;
  localparam int PAYLOAD = 160;
  localparam int LINE = PAYLOAD + 4;
  localparam logic [11:0] TRAINING = 12'h6B5;
  localparam real BIT_NS = 1000.0 / 300.0;

  // CLOCKS
  logic sen_clk = 1'b0, clk_core = 1'b0;
  logic [7:0] sen_data = '0;
  logic clk_sensor, rst_sensor = 1'b1, rst_core = 1'b1;
  always #4.0 clk_core = ~clk_core;

  logic        px_valid, px_sol, px_eol, line_end, line_end_error, hdr_valid, hdr_error, rx_aligned;
  logic [11:0] px_tap_a, px_tap_b, hdr_frame;
  logic [9:0]  px_col;
  logic [8:0]  px_row, line_end_row;
  logic [2:0]  hdr_subframe;

  sensor_rx #(.IMAGE_ROWS(H)) dut (
    .sen_clk(sen_clk), .sen_data(sen_data), .clk_sensor(clk_sensor), .rst_sensor(rst_sensor), .rst_sensor_copy({3{rst_sensor}}),
    .clk_core(clk_core), .rst_core(rst_core), .rst_core_copy({3{rst_core}}),
    .px_valid(px_valid), .px_tap_a(px_tap_a), .px_tap_b(px_tap_b), .px_col(px_col), .px_row(px_row),
    .px_sol(px_sol), .px_eol(px_eol), .line_end(line_end), .line_end_row(line_end_row),
    .line_end_error(line_end_error), .hdr_valid(hdr_valid), .hdr_subframe(hdr_subframe),
    .hdr_frame(hdr_frame), .hdr_error(hdr_error), .rx_aligned(rx_aligned));

  int errors = 0;
  string case_name;
  function automatic void fail(input string what);
    errors++;
    if (errors <= 30) $display("FAIL %0t ns: %s", $time, what);
  endfunction

  // LINE FORMAT
  function automatic logic [11:0] crc12(input logic [11:0] words [PAYLOAD]);
    /* verilator no_inline_task */
    logic [11:0] crc = 12'hFFF;
    for (int i = 0; i < PAYLOAD; i++)
      for (int b = 11; b >= 0; b--) begin
        logic feedback = crc[11] ^ words[i][b];
        crc = {crc[10:0], 1'b0};
        if (feedback) crc ^= 12'h80F;
      end
    return crc;
  endfunction

  // Raw taps never take 0xFFF, as the sync word is reserved.
  function automatic logic [11:0] tap_value(input int seed, input int row, input int x, input int tap);
    /* verilator no_inline_task */
    logic [31:0] h = 32'(seed * 7919 + row * 104729 + x * 31 + tap * 5 + 99);
    h ^= h >> 11;
    h *= 32'h2545F491;
    h ^= h >> 17;
    return h[11:0] == 12'hFFF ? 12'hFFE : h[11:0];
  endfunction

  // SCHEDULE
  // The whole stimulus is built first as word slots of eight lanes, with
  // the events the receiver must deliver, then sent.
  logic [11:0] slots [$][8];

  typedef enum { EV_HEADER, EV_LINE } event_kind_t;
  typedef struct {
    event_kind_t kind;
    int row; bit error;
    int subframe; int frame;
    int seed;
    bit optional;        // a line that may be cut short or missing
  } event_t;
  event_t expected [$];

  task automatic emit_idle(input int words);
    logic [11:0] slot [8];
    for (int l = 0; l < 8; l++) slot[l] = TRAINING;
    repeat (words) slots.push_back(slot);
  endtask

  // Faults of one line, all off by default.
  typedef struct {
    int crc_lane;        // lane with a bad CRC, -1 for none
    int sync_lane;       // lane with a bad SYNC1
    int code_lane;       // lane that sends another line code
    int code_type;       // line type in bits 11:9 when not -1
    int row_field;       // row field when not -1
    int header_word;     // header payload word made nonzero on lane 3 when not -1
    int subframe_field;  // header word 0 on every lane when not -1
  } fault_t;

  function automatic fault_t no_fault();
    fault_t fault;
    fault.crc_lane = -1; fault.sync_lane = -1; fault.code_lane = -1; fault.code_type = -1;
    fault.row_field = -1; fault.header_word = -1; fault.subframe_field = -1;
    return fault;
  endfunction

  task automatic put_line(input logic [11:0] code, input logic [11:0] payload [8][PAYLOAD], input fault_t fault);
    logic [11:0] slot [8];
    logic [11:0] crc [8];
    for (int l = 0; l < 8; l++) crc[l] = crc12(payload[l]) ^ (l == fault.crc_lane ? 12'h010 : 12'h000);
    for (int l = 0; l < 8; l++) slot[l] = 12'hFFF;
    slots.push_back(slot);
    for (int l = 0; l < 8; l++) slot[l] = l == fault.sync_lane ? 12'h001 : 12'h000;
    slots.push_back(slot);
    for (int l = 0; l < 8; l++) slot[l] = l == fault.code_lane ? code ^ 12'h200 : code;
    slots.push_back(slot);
    for (int i = 0; i < PAYLOAD; i++) begin
      for (int l = 0; l < 8; l++) slot[l] = payload[l][i];
      slots.push_back(slot);
    end
    for (int l = 0; l < 8; l++) slot[l] = crc[l];
    slots.push_back(slot);
  endtask

  // One lane sends the line offset words after the others, or before them
  // when offset is negative. Every lane sends the training word outside its
  // own line.
  task automatic put_skewed_line(input logic [11:0] code, input logic [11:0] payload [8][PAYLOAD], input int lane,
                                 input int offset);
    logic [11:0] words [8][LINE];
    logic [11:0] slot [8];
    int          first [8];
    int          spread;
    spread = offset < 0 ? -offset : offset;
    for (int l = 0; l < 8; l++) begin
      words[l][0] = 12'hFFF;
      words[l][1] = 12'h000;
      words[l][2] = code;
      for (int i = 0; i < PAYLOAD; i++) words[l][3 + i] = payload[l][i];
      words[l][LINE - 1] = crc12(payload[l]);
      first[l] = (l == lane) == (offset > 0) ? spread : 0;
    end
    for (int s = 0; s < LINE + spread; s++) begin
      for (int l = 0; l < 8; l++)
        slot[l] = s >= first[l] && s < first[l] + LINE ? words[l][s - first[l]] : TRAINING;
      slots.push_back(slot);
    end
  endtask

  task automatic emit_header(input int subframe, input int frame, input fault_t fault, input bit error);
    logic [11:0] payload [8][PAYLOAD];
    event_t ev;
    for (int l = 0; l < 8; l++)
      for (int i = 0; i < PAYLOAD; i++) payload[l][i] = 12'h000;
    for (int l = 0; l < 8; l++) begin
      payload[l][0] = fault.subframe_field >= 0 ? 12'(fault.subframe_field) : 12'(subframe);
      payload[l][1] = 12'(frame);
    end
    if (fault.header_word >= 0) payload[3][fault.header_word] = 12'h0A5;
    put_line({3'b100, fault.row_field >= 0 ? 9'(fault.row_field) : 9'd0}, payload, fault);
    ev.kind = EV_HEADER;
    ev.subframe = fault.subframe_field >= 0 ? fault.subframe_field : subframe;
    ev.frame = frame;
    ev.error = error;
    expected.push_back(ev);
  endtask

  // An image line. deliver is clear for a line that the receiver must drop.
  task automatic emit_image(input int seed, input int row, input fault_t fault, input bit error,
                            input bit deliver, input int skew_lane = -1, input int skew_words = 0,
                            input bit optional = 1'b0);
    logic [11:0] payload [8][PAYLOAD];
    logic [11:0] code;
    event_t ev;
    for (int g = 0; g < PAYLOAD; g++)
      for (int l = 0; l < 4; l++) begin
        payload[l][g] = tap_value(seed, row, 4 * g + l, 0);
        payload[l + 4][g] = tap_value(seed, row, 4 * g + l, 1);
      end
    code = {fault.code_type >= 0 ? 3'(fault.code_type) : 3'b101, fault.row_field >= 0 ? 9'(fault.row_field) : 9'(row)};
    if (skew_lane >= 0) put_skewed_line(code, payload, skew_lane, skew_words);
    else                put_line(code, payload, fault);
    ev.kind = EV_LINE;
    ev.row = row;
    ev.error = error;
    ev.seed = seed;
    ev.optional = optional;
    if (deliver) expected.push_back(ev);
  endtask

  // The cases describe their lines in a plan, which build() expands once,
  // so the line code is not repeated for every call.
  typedef enum { PLAN_IDLE, PLAN_HEADER, PLAN_IMAGE, PLAN_SKEWED } plan_kind_t;
  typedef struct {
    plan_kind_t kind; int a; int b; fault_t fault; bit error; bit deliver;
    int lane; int words; bit optional;
  } plan_t;
  plan_t plan [$];

  function automatic void idle(input int words);
    plan_t step;
    step.kind = PLAN_IDLE;
    step.a = words;
    plan.push_back(step);
  endfunction

  function automatic void header_line(input int subframe, input int frame, input fault_t fault, input bit error);
    plan_t step;
    step.kind = PLAN_HEADER;
    step.a = subframe;
    step.b = frame;
    step.fault = fault;
    step.error = error;
    plan.push_back(step);
  endfunction

  function automatic void image_line(input int seed, input int row, input fault_t fault, input bit error,
                                     input bit deliver = 1'b1);
    plan_t step;
    step.kind = PLAN_IMAGE;
    step.a = seed;
    step.b = row;
    step.fault = fault;
    step.error = error;
    step.deliver = deliver;
    plan.push_back(step);
  endfunction

  // An image line with one lane skewed. optional marks a line that may be
  // delivered with its error or cut short by a retraining.
  function automatic void skewed_line(input int seed, input int row, input int lane, input int words,
                                      input bit optional);
    plan_t step;
    step.kind = PLAN_SKEWED;
    step.a = seed;
    step.b = row;
    step.fault = no_fault();
    step.error = 1'b1;
    step.deliver = 1'b1;
    step.lane = lane;
    step.words = words;
    step.optional = optional;
    plan.push_back(step);
  endfunction

  task automatic build();
    foreach (plan[i])
      case (plan[i].kind)
        PLAN_IDLE:   emit_idle(plan[i].a);
        PLAN_HEADER: emit_header(plan[i].a, plan[i].b, plan[i].fault, plan[i].error);
        default:     emit_image(plan[i].a, plan[i].b, plan[i].fault, plan[i].error, plan[i].deliver,
                                plan[i].kind == PLAN_SKEWED ? plan[i].lane : -1, plan[i].words, plan[i].optional);
      endcase
    plan.delete();
  endtask

  // A clean subframe: header, H lines, with a gap of training words after
  // each line.
  function automatic void subframe(input int seed, input int index, input int frame, input int gap = 24,
                                   input bit early = 1'b0);
    header_line(index, frame, no_fault(), early);
    idle(gap);
    for (int row = 0; row < H; row++) begin
      image_line(seed + index, row, no_fault(), 1'b0);
      idle(gap);
    end
  endfunction

  // LANE DRIVERS
  // Lane l sends slot words MSB first, skew[l] late. The clock edges sit at
  // phase bits after the data edges of lane 0.
  real     skew [8];
  real     phase = 0.0;
  realtime start_time;
  bit      running = 1'b0;
  int      slots_sent = 0;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    initial begin
      wait (running);
      #(start_time + skew[l] - $realtime);
      for (int s = 0; ; s++) begin
        logic [11:0] word;
        word = s < slots.size() ? slots[s][l] : TRAINING;
        for (int b = 11; b >= 0; b--) begin
          realtime due;
          due = start_time + skew[l] + (12.0 * s + 11 - b) * BIT_NS;
          if (due > $realtime) #(due - $realtime);
          sen_data[l] = word[b];
        end
        if (l == 0) slots_sent = s;
      end
    end
  end

  initial begin
    wait (running);
    #(start_time + phase * BIT_NS - $realtime);
    for (longint n = 1; ; n++) begin
      realtime due;
      due = start_time + phase * BIT_NS + n * BIT_NS;
      sen_clk = ~sen_clk;
      if (due > $realtime) #(due - $realtime);
    end
  end

  // MONITOR
  // Events leave the receiver in order: a header, then each line's W
  // pixels and its line_end. With tail_free set, events after the last
  // expected one are only listed, and lines checked for their length.
  int     pixel_index = 0;
  bit     in_line = 1'b0, in_tail = 1'b0, stray = 1'b0, tail_free = 1'b0;
  int     headers_seen = 0, lines_seen = 0, error_lines = 0;
  string  tail_rows = "";
  event_t current;

  always @(posedge clk_core) begin
    if (px_valid) begin
      if (!in_line) begin
        if (expected.size() == 0 && tail_free) begin
          current.row = px_row;
          current.error = 1'b1;
          in_line = 1'b1;
          in_tail = 1'b1;
          pixel_index = 0;
        end else if (expected.size() == 0 || expected[0].kind != EV_LINE) begin
          if (!stray) fail($sformatf("row %0d reached the core while no line is expected", px_row));
          stray = 1'b1;
        end else begin
          current = expected[0];
          in_line = 1'b1;
          pixel_index = 0;
        end
      end
      if (in_line) begin
        if (px_col != 10'(pixel_index) || px_row != 9'(current.row))
          fail($sformatf("pixel at column %0d row %0d, expected column %0d row %0d", px_col, px_row, pixel_index,
                         current.row));
        if (px_sol != (pixel_index == 0) || px_eol != (pixel_index == W - 1))
          fail($sformatf("sol %b eol %b at column %0d", px_sol, px_eol, pixel_index));
        if (!current.error && pixel_index < W &&
            (px_tap_a != tap_value(current.seed, current.row, pixel_index, 0) ||
             px_tap_b != tap_value(current.seed, current.row, pixel_index, 1)))
          fail($sformatf("row %0d column %0d: taps %h %h, expected %h %h", current.row, pixel_index, px_tap_a,
                         px_tap_b, tap_value(current.seed, current.row, pixel_index, 0),
                         tap_value(current.seed, current.row, pixel_index, 1)));
        pixel_index++;
      end
    end
    if (line_end) begin
      if (stray) stray = 1'b0;
      else if (!in_line) fail($sformatf("line_end of row %0d without pixels", line_end_row));
      else if (in_tail) begin
        if (pixel_index != W) fail($sformatf("row %0d: %0d pixels", current.row, pixel_index));
        tail_rows = $sformatf("%s %0d%s", tail_rows, line_end_row, line_end_error ? "e" : "");
        lines_seen++;
        if (line_end_error) error_lines++;
        in_tail = 1'b0;
      end else begin
        if (pixel_index != W) fail($sformatf("row %0d: %0d pixels", current.row, pixel_index));
        if (line_end_row != 9'(current.row)) fail($sformatf("line_end row %0d, expected %0d", line_end_row, current.row));
        if (line_end_error != current.error)
          fail($sformatf("row %0d: line_end_error %b, expected %b", current.row, line_end_error, current.error));
        void'(expected.pop_front());
        lines_seen++;
        if (line_end_error) error_lines++;
      end
      in_line = 1'b0;
    end
    if (hdr_valid) begin
      while (expected.size() != 0 && expected[0].kind == EV_LINE && expected[0].optional) begin
        void'(expected.pop_front());
        in_line = 1'b0;
      end
      stray = 1'b0;
      if (expected.size() == 0 && tail_free) begin
        tail_rows = $sformatf("%s h%0d%s", tail_rows, hdr_subframe, hdr_error ? "e" : "");
        in_line = 1'b0;
        in_tail = 1'b0;
      end else if (expected.size() == 0 || expected[0].kind != EV_HEADER) fail("header while none is expected");
      else begin
        // The fields of a header with an error are not defined.
        if (hdr_error != expected[0].error ||
            (!expected[0].error && (hdr_subframe != 3'(expected[0].subframe) || hdr_frame != 12'(expected[0].frame))))
          fail($sformatf("header subframe %0d frame %0d error %b, expected %0d %0d %b", hdr_subframe, hdr_frame,
                         hdr_error, expected[0].subframe, expected[0].frame, expected[0].error));
        void'(expected.pop_front());
        headers_seen++;
      end
    end
  end

  // rx_aligned changes, with the slot being sent at the time
  int aligned_falls = 0;
  int fall_slot [$];
  always @(negedge rx_aligned) if (running && $realtime > start_time + 1000.0) begin
    aligned_falls++;
    fall_slot.push_back(slots_sent);
  end

  // RUN
  task automatic run(input realtime limit);
    realtime finish;
    build();
    for (int l = 0; l < 8; l++) if (skew[l] < 0) skew[l] = $urandom_range(0, 39000) / 1000.0;
    start_time = $realtime + 100.0;
    running = 1'b1;
    repeat (20) @(posedge clk_core);
    rst_core <= 1'b0;
    #(200.0);
    @(posedge clk_sensor);
    rst_sensor <= 1'b0;
    finish = start_time + slots.size() * 12.0 * BIT_NS + 30_000.0;
    while ($realtime < finish && $realtime < limit) #1000;
    if (expected.size() != 0) fail($sformatf("%0d events not delivered, the next a %s of row %0d", expected.size(),
                                             expected[0].kind == EV_HEADER ? "header" : "line", expected[0].row));
    $display("%s: %0d headers, %0d lines (%0d with errors), skew %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f ns, phase %0.2f",
             case_name, headers_seen, lines_seen, error_lines, skew[0], skew[1], skew[2], skew[3], skew[4], skew[5],
             skew[6], skew[7], phase);
  endtask

  // CASES
  // Two subframes after training, at the skew and phase given.
  task automatic case_aligned();
    idle(2300);
    subframe(10, 0, 100);
    subframe(10, 1, 100);
    run(5ms);
    if (aligned_falls != 0) fail("rx_aligned fell without a retraining cause");
  endtask

  // Every line error of the datapath note, each on its own line between
  // clean lines, and header errors.
  task automatic case_line_errors();
    fault_t fault;
    idle(2300);
    header_line(0, 5, no_fault(), 1'b0);
    idle(24);
    for (int row = 0; row < H; row++) begin
      fault = no_fault();
      case (row)
        1: fault.crc_lane = 6;
        3: fault.sync_lane = 2;
        5: fault.code_type = 3'b110;
        7: fault.code_lane = 4;
        9: fault.row_field = 2;
        default: ;
      endcase
      image_line(30, row, fault, row inside {1, 3, 5, 7, 9});
      idle(24);
    end
    // a line after row H-1 is dropped
    image_line(30, H, no_fault(), 1'b0, 1'b0);
    idle(24);
    fault = no_fault();
    fault.row_field = 3;
    header_line(1, 5, fault, 1'b1);
    idle(24);
    fault = no_fault();
    fault.header_word = 1;
    header_line(1, 5, fault, 1'b1);
    idle(24);
    fault = no_fault();
    fault.header_word = 77;
    header_line(1, 5, fault, 1'b1);
    idle(24);
    fault = no_fault();
    fault.subframe_field = 9;
    header_line(1, 5, fault, 1'b1);
    idle(24);
    fault = no_fault();
    fault.crc_lane = 0;
    header_line(1, 5, fault, 1'b1);
    idle(24);
    // A header while image lines are due is delivered with hdr_error, so
    // it aborts the frame and does not start the next one.
    subframe(40, 2, 5, 24, 1'b1);
    subframe(41, 3, 5);
    run(5ms);
    if (aligned_falls != 0) fail("rx_aligned fell for isolated line errors");
  endtask

  // Four line errors in a row: retraining after the last row of the next
  // subframe 7, then nothing until the next header.
  task automatic case_retrain_late();
    fault_t fault;
    int seventh_end;
    idle(2300);
    subframe(50, 0, 9, 30);
    header_line(1, 9, no_fault(), 1'b0);
    idle(30);
    for (int row = 0; row < H; row++) begin
      fault = no_fault();
      if (row >= 2 && row < 6) fault.crc_lane = row;
      image_line(51, row, fault, row >= 2 && row < 6);
      idle(30);
    end
    for (int k = 2; k < 8; k++) subframe(50, k, 9, 30);
    build();
    seventh_end = slots.size();
    idle(2300);
    subframe(60, 0, 10, 30);
    run(10ms);
    if (aligned_falls != 1) fail($sformatf("rx_aligned fell %0d times, expected once", aligned_falls));
    else if (fall_slot[0] < seventh_end - 40 || fall_slot[0] > seventh_end + 40)
      fail($sformatf("retraining at slot %0d, subframe 7 ended at slot %0d", fall_slot[0], seventh_end));
  endtask

  // Sixteen line errors in a row retrain at once; the lines sent during the
  // sweep are not delivered, and the next header ends the wait.
  task automatic case_retrain_now();
    fault_t fault;
    idle(2300);
    header_line(0, 3, no_fault(), 1'b0);
    idle(24);
    for (int row = 0; row < H; row++) begin
      fault = no_fault();
      fault.crc_lane = row % 8;
      image_line(70, row, fault, 1'b1, 1'b1);
      idle(24);
    end
    idle(2300);
    subframe(80, 0, 4, 24);
    run(5ms);
    if (aligned_falls != 1) fail($sformatf("rx_aligned fell %0d times, expected once", aligned_falls));
  endtask

  // Row 4 with lane 6 skewed by words against the other lanes, between good
  // rows, with no lane skew of the sensor itself. SYNC0 words more than 3
  // words apart retrain at once, so no row after the skewed one may reach
  // the core and the next subframe-0 header ends the wait. A skew of 3 words
  // is an ordinary line error on row 4, and how the late words frame the
  // rows after it is not given, so the events after it are only listed.
  task automatic case_skew(input int words);
    int skew_start, next_line;
    bit retrain;
    retrain = words > 3 || words < -3;
    for (int l = 0; l < 8; l++) skew[l] = 0.0;
    idle(2300);
    header_line(0, 7, no_fault(), 1'b0);
    idle(24);
    for (int row = 0; row < 4; row++) begin
      image_line(90, row, no_fault(), 1'b0);
      idle(24);
    end
    build();
    skew_start = slots.size();
    skewed_line(90, 4, 6, words, retrain);
    idle(24);
    build();
    next_line = slots.size();
    for (int row = 5; row < 8; row++) begin
      image_line(90, row, no_fault(), 1'b0, 1'b0);
      idle(24);
    end
    if (retrain) begin
      idle(5000);
      subframe(91, 0, 8);
    end else begin
      idle(400);
      tail_free = 1'b1;
    end
    run(5ms);
    if (retrain) begin
      if (aligned_falls != 1) fail($sformatf("rx_aligned fell %0d times, expected once", aligned_falls));
      else begin
        if (fall_slot[0] < skew_start || fall_slot[0] >= next_line)
          fail($sformatf("rx_aligned fell at slot %0d, the skewed line was sent from slot %0d and the next from %0d",
                         fall_slot[0], skew_start, next_line));
        $display("rx_aligned fell %0d words after the skewed line began", fall_slot[0] - skew_start);
      end
    end else begin
      if (aligned_falls != 0) fail($sformatf("rx_aligned fell %0d times on a skew of 3 words", aligned_falls));
      $display("events after row 4:%s", tail_rows);
    end
  endtask

  initial begin
    #20ms;
    fail("simulation time limit");
    $display("RESULT %s fail (%0d errors)", case_name, errors);
    $finish;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "aligned";
    for (int l = 0; l < 8; l++) skew[l] = -1.0;
    if (!$value$plusargs("phase=%f", phase)) phase = 0.0;
    if ($test$plusargs("skew_max")) for (int l = 0; l < 8; l++) skew[l] = l == 5 ? 39.9 : 0.0;
    case (case_name)
      "aligned":      case_aligned();
      "line_errors":  case_line_errors();
      "retrain_late": case_retrain_late();
      "retrain_now":  case_retrain_now();
      // one call site, because Verilator inlines the whole case at each
      "skew_late4", "skew_early4", "skew_late8", "skew_late3", "skew_early3":
        case_skew(case_name == "skew_late4" ? 4 : case_name == "skew_early4" ? -4 :
                  case_name == "skew_late8" ? 8 : case_name == "skew_late3" ? 3 : -3);
      default:        fail({"unknown case ", case_name});
    endcase
    $display("RESULT %s %s (%0d errors)", case_name, errors == 0 ? "pass" : "fail", errors);
    $finish;
  end
endmodule
