// Lane deskew, line framing, checks and header decode in the sensor clock.
module sensor_deframe #(
  parameter int IMAGE_ROWS    = 480,
  parameter int RETRAIN_LINES = 4,   // consecutive bad lines that ask for training
  parameter int LOST_LINES    = 16,  // consecutive bad lines that force it at once
  parameter int MAX_SKEW      = 3    // words
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   rst_copy,
  input  logic [95:0]  lane_words,   // lane l in bits 12l+11 to 12l
  input  logic [23:0]  lane_locked,  // copy c in bits 8c+7 to 8c
  input  logic         hold,         // pixel FIFO in reset, deliver nothing
  output logic         slot,         // word slot, one cycle in three
  output logic [1:0]   phase,        // cycle of the word slot, 2 in the slot cycle
  output logic [2:0]   slot_copy,
  output logic [2:0]   train_copy,   // pulse, restart every lane
  output logic [2:0]   aligned_copy,
  output logic         fifo_write,
  output logic [114:0] fifo_data     // {kind, row, group, data}
);
  localparam logic [11:0] TRAINING   = 12'h6B5;
  localparam logic [11:0] SYNC0      = 12'hFFF;
  localparam logic [11:0] SYNC1      = 12'h000;
  localparam int          LINE_WORDS = 164;

  localparam logic [1:0] ENTRY_PIXELS = 2'd0;
  localparam logic [1:0] ENTRY_LINE   = 2'd1;
  localparam logic [1:0] ENTRY_HEADER = 2'd2;

  function automatic logic [11:0] crc12(input logic [11:0] crc, input logic [11:0] data);
    logic [11:0] c;
    logic        feedback;
    c = crc;
    for (int i = 11; i >= 0; i--) begin
      feedback = c[11] ^ data[i];
      c = {c[10:0], 1'b0} ^ (feedback ? 12'h80F : 12'h000);
    end
    return c;
  endfunction

  // A word takes three cycles of one slot each: the delay line and the
  // deskew run in the slot cycle (first), the deskewed word is registered
  // in the second, its compare flags in the third, its error terms in the
  // next first and the line state in the next second.
  logic second, third;

  always_ff @(posedge clk or posedge rst)
    if (rst) {second, third} <= '0;
    else     {second, third} <= {slot, second};

  localparam logic [1:0] D_RUN = 2'd2;

  // TRAINING COPIES
  // The word slot, the training state and the deskew settings are protected.
  // The retrain request from the line checks below is registered by each copy
  // and acted on in the next cycle. The copies take the skew measurement from
  // the single registers further down.
  localparam int WIDTH = 25;

  logic [11:0]      raw [8];
  logic [7:0]       raw_sync;
  logic             retrain_request;
  logic [WIDTH-1:0] copy_state [3];
  logic             seen_none, seen_all, skew_timeout;
  logic [15:0]      skew_measured;

  always_comb
    for (int l = 0; l < 8; l++) begin
      raw[l]      = lane_words[12*l +: 12];
      raw_sync[l] = raw[l] == SYNC0;
    end

  for (genvar c = 0; c < 3; c++) begin : g_tmr
    sensor_train_copy #(.COPY(c), .WIDTH(WIDTH)) u_copy (
      .clk(clk), .rst(rst_copy[c]), .all_sync(raw_sync == 8'hFF), .lane_locked(lane_locked[8*c +: 8]),
      .retrain_request(retrain_request),
      .seen_none(seen_none), .seen_all(seen_all), .skew_timeout(skew_timeout),
      .skew_measured(skew_measured),
      .state_in(copy_state), .state(copy_state[c]), .slot(slot_copy[c]), .train(train_copy[c])
    );

    assign aligned_copy[c] = copy_state[c][16];
  end

  // CONSUMER VOTER
  logic [WIDTH-1:0] vote;
  logic [1:0]       state;
  logic             retrain;
  logic [15:0]      skew_bits;
  logic [1:0]       skew [8];
  logic [3:0]       unused_vote;

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(copy_state[0]), .b(copy_state[1]), .c(copy_state[2]), .y(vote));

  // same field order as the copies
  assign {phase, state, retrain, unused_vote, skew_bits} = vote;
  assign slot = phase == 2'd2;

  always_comb
    for (int l = 0; l < 8; l++) skew[l] = skew_bits[2*l +: 2];

  // SKEW MEASUREMENT
  // The lanes seen with SYNC0 and the slot each was first seen in are
  // single. An upset here spoils one deskew, which the line checks see as
  // sync errors and retrain. The last lane to show SYNC0 gets no delay, each
  // earlier lane is delayed by the words it was early.
  localparam logic [1:0] D_TRAIN = 2'd0, D_DESKEW = 2'd1;

  logic [7:0]  seen, seen_next;
  logic [1:0]  skew_count;
  logic [15:0] seen_at;

  assign seen_next    = seen | raw_sync;
  assign seen_none    = seen == '0;
  assign seen_all     = seen_next == 8'hFF;
  assign skew_timeout = skew_count == 2'(MAX_SKEW);

  always_comb
    for (int l = 0; l < 8; l++)
      skew_measured[2*l +: 2] = seen[l] ? skew_count + 2'd1 - seen_at[2*l +: 2] : 2'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seen       <= '0;
      skew_count <= '0;
      seen_at    <= '0;
    end else if (slot && !retrain) begin
      case (state)
        D_TRAIN: begin
          seen       <= '0;
          skew_count <= '0;
        end

        D_DESKEW:
          if (seen_none) begin
            seen       <= raw_sync;
            skew_count <= '0;
            seen_at    <= '0;
          end else if (!skew_timeout) begin
            seen       <= seen_next;
            skew_count <= skew_count + 2'd1;
            for (int l = 0; l < 8; l++)
              if (raw_sync[l] && !seen[l]) seen_at[2*l +: 2] <= skew_count + 2'd1;
          end

        default: ;
      endcase
    end

  // SKEW CHECK
  // In the run state every lane's line start is timed against the first
  // lane's. A line start is SYNC0, SYNC1 and a header or image type on one
  // lane, a sequence that no payload or CRC word can make, so a lane whose
  // SYNC0 is spoiled is missed and not taken as late. A lane that starts more
  // than MAX_SKEW words after the first asks for training. The window closes
  // before the next line can start, so a lane late by more than
  // SKEW_WINDOW words is left to the line errors.
  localparam int SKEW_WINDOW = LINE_WORDS - 8;

  logic [7:0] after_sync0, after_sync1, line_start;
  logic [7:0] started, started_next;
  logic [7:0] window;
  logic       skew_lost;

  for (genvar l = 0; l < 8; l++) begin : g_start
    assign line_start[l] = after_sync1[l] && lane_words[12*l + 10 +: 2] == 2'b10;
  end

  assign started_next = started | line_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      after_sync0 <= '0;
      after_sync1 <= '0;
      started     <= '1;
      window      <= '0;
      skew_lost   <= 1'b0;
    end else begin
      if (slot) begin
        after_sync0 <= raw_sync;
        for (int l = 0; l < 8; l++) after_sync1[l] <= after_sync0[l] && raw[l] == SYNC1;
      end

      if (retrain || state != D_RUN) begin
        window    <= '0;
        skew_lost <= 1'b0;
      end else if (slot) begin
        if (window == '0) begin
          // all lanes together open no window
          if (line_start != '0 && line_start != '1) begin
            started <= line_start;
            window  <= 8'd1;
          end
        end else begin
          if (window > 8'(MAX_SKEW) && (line_start & ~started) != '0) skew_lost <= 1'b1;
          if (started_next == '1 || window == 8'(SKEW_WINDOW)) begin
            started <= '1;
            window  <= '0;
          end else begin
            started <= started_next;
            window  <= window + 8'd1;
          end
        end
      end
    end

  // DESKEW
  // Each lane keeps its last four words in distributed RAM, written in turn
  // at every slot. The word that was delay[k] of a shift register is read
  // k + 1 places behind the write address.
  localparam int DELAY_DEPTH = MAX_SKEW + 1;

  logic [1:0]  delay_write;
  logic [11:0] delayed [8];

  always_ff @(posedge clk or posedge rst)
    if (rst)       delay_write <= '0;
    else if (slot) delay_write <= delay_write + 2'd1;

  for (genvar l = 0; l < 8; l++) begin : g_delay
    logic [11:0] delay [DELAY_DEPTH];

    always_ff @(posedge clk)
      if (slot) delay[delay_write] <= raw[l];

    assign delayed[l] = delay[delay_write - 2'd1 - skew[l]];
  end

  // WORD, FLAGS AND ERROR TERMS
  // A lane that differs from the majority code differs from lane 0 as well,
  // and the reverse, so one check of agreement serves the code and the header
  // words, and all lanes hold a given word exactly when they agree and lane 0
  // holds it. The row field is read only where a disagreement is already a
  // line error, so lane 0 stands in for its majority, and only the type field
  // takes the vote of the lanes. A CRC register equals its CRC word exactly
  // when the CRC of that word is zero, which shares the update logic.
  logic [11:0] words [8];
  logic        words_valid;
  logic        lane0_training, lane0_sync0, lane0_sync1, lanes_agree, lanes_crc_bad;
  logic [11:0] code;
  logic        flags_valid;

  logic        terms_valid;
  logic        all_training;
  logic        error_sync0, error_sync1, error_code, error_crc;
  logic        error_subframe, error_frame, error_zero;
  logic [11:0] line_code;

  logic [11:0] crc [8];
  logic [11:0] crc_next [8];

  for (genvar l = 0; l < 8; l++) begin : g_crc
    assign crc_next[l] = crc12(crc[l], words[l]);
  end

  always_ff @(posedge clk) begin
    if (second)
      for (int l = 0; l < 8; l++) words[l] <= delayed[l];

    if (third) begin
      lane0_training <= words[0] == TRAINING;
      lane0_sync0    <= words[0] == SYNC0;
      lane0_sync1    <= words[0] == SYNC1;
      lanes_agree    <= 1'b1;
      lanes_crc_bad  <= 1'b0;
      for (int l = 0; l < 8; l++)
        if (crc_next[l] != '0) lanes_crc_bad <= 1'b1;
      // bitwise majority of the type, so one bad lane cannot change the line kind
      for (int b = 0; b < 12; b++) begin
        logic [7:0] column;
        logic [3:0] ones;
        ones = '0;
        for (int l = 0; l < 8; l++) begin
          column[l] = words[l][b];
          ones      = ones + {3'd0, words[l][b]};
        end
        code[b] <= b < 9 ? words[0][b] : ones >= 4'd5;
        if (column != 8'h00 && column != 8'hFF) lanes_agree <= 1'b0;
      end
    end

    if (slot) begin
      all_training   <= lanes_agree && lane0_training;
      error_sync0    <= !(lanes_agree && lane0_sync0);
      error_sync1    <= !(lanes_agree && lane0_sync1);
      error_code     <= !lanes_agree;
      error_crc      <= lanes_crc_bad;
      error_subframe <= !lanes_agree || words[0] > 12'd7;
      error_frame    <= !lanes_agree;
      error_zero     <= !(lanes_agree && lane0_sync1);
      line_code      <= code;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      words_valid <= 1'b0;
      flags_valid <= 1'b0;
      terms_valid <= 1'b0;
    end else begin
      if (second) words_valid <= state == D_RUN && !retrain;
      if (third)  flags_valid <= words_valid && state == D_RUN;
      if (slot)   terms_valid <= flags_valid && state == D_RUN;
    end

  // LINE STATE
  typedef enum logic [1:0] {K_IMAGE, K_HEADER, K_DROP} kind_t;

  logic        in_line;
  logic [7:0]  index;           // word of the line
  kind_t       kind;
  logic        line_error;
  logic [2:0]  header_subframe;
  logic [11:0] header_frame;
  logic [8:0]  expect_row;
  logic        expect_header;
  logic        discard;
  logic [2:0]  last_subframe;
  logic [4:0]  error_run;
  logic        retrain_pending;

  logic        line_active;
  logic [7:0]  word_index;

  assign line_active = terms_valid && (in_line || !all_training);
  assign word_index  = in_line ? index : 8'd0;

  // line kind from the majority type
  logic  type_header, type_image;
  kind_t start_kind;
  logic  start_error;

  always_comb begin
    type_header = line_code[11:9] == 3'b100;
    type_image  = line_code[11:9] == 3'b101;
    start_error = error_code;
    if (type_header) begin
      start_kind  = K_HEADER;
      start_error = start_error || line_code[8:0] != 9'd0 || !expect_header;
    end else if (type_image) begin
      if (discard || expect_header) begin
        start_kind  = K_DROP;
        start_error = start_error || !discard;
      end else begin
        start_kind  = K_IMAGE;
        start_error = start_error || line_code[8:0] != expect_row;
      end
    end else begin
      start_error = 1'b1;
      if (discard)            start_kind = K_DROP;
      else if (expect_header) start_kind = K_HEADER;
      else                    start_kind = K_IMAGE;
    end
  end

  logic word_error;

  always_comb begin
    word_error = 1'b0;
    if (word_index == 8'd0)                          word_error = error_sync0;
    else if (word_index == 8'd1)                     word_error = error_sync1;
    else if (word_index == 8'd2)                     word_error = start_error;
    else if (word_index == 8'(LINE_WORDS - 1))       word_error = error_crc;
    else if (kind == K_HEADER && word_index == 8'd3) word_error = error_subframe;
    else if (kind == K_HEADER && word_index == 8'd4) word_error = error_frame;
    else if (kind == K_HEADER)                       word_error = error_zero;
  end

  logic       line_last;
  logic       error_total;
  logic [4:0] error_run_next;
  logic       last_row;
  logic       payload;

  assign line_last      = word_index == 8'(LINE_WORDS - 1);
  assign payload        = word_index > 8'd2 && !line_last;
  assign error_total    = (word_index != 8'd0 && line_error) || word_error;
  assign error_run_next = !error_total ? 5'd0 : (error_run == 5'd31) ? error_run : error_run + 5'd1;
  assign last_row       = expect_row == 9'(IMAGE_ROWS - 1);

  // Training waits for the end of subframe 7, unless the lanes are plainly
  // lost. A lost skew ends the line in flight first, so that it still
  // reaches the core whole and no late lane starts a line of its own.
  assign retrain_request = !retrain && second
                           && ((line_active && line_last
                                && (skew_lost || error_run_next >= 5'(LOST_LINES)
                                    || ((retrain_pending || error_run_next >= 5'(RETRAIN_LINES))
                                        && kind == K_IMAGE && last_row && last_subframe == 3'd7)))
                               || (skew_lost && !in_line));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_line         <= 1'b0;
      index           <= '0;
      kind            <= K_DROP;
      line_error      <= 1'b0;
      expect_row      <= '0;
      expect_header   <= 1'b1;
      discard         <= 1'b1;
      last_subframe   <= '0;
      error_run       <= '0;
      retrain_pending <= 1'b0;
      header_subframe <= '0;
      header_frame    <= '0;
      fifo_write      <= 1'b0;
    end else begin
      fifo_write <= 1'b0;

      if (hold) begin
        discard       <= 1'b1;
        expect_header <= 1'b1;
        if (in_line) kind <= K_DROP;
      end

      if (retrain) begin
        in_line         <= 1'b0;
        discard         <= 1'b1;
        expect_header   <= 1'b1;
        error_run       <= '0;
        retrain_pending <= 1'b0;
      end else if (second && line_active) begin
        in_line    <= !line_last;
        index      <= word_index + 8'd1;
        line_error <= error_total;

        if (word_index == 8'd2) begin
          if (hold) kind <= K_DROP;
          else      kind <= start_kind;
        end

        if (kind == K_HEADER && word_index == 8'd3) header_subframe <= words[0][2:0];
        if (kind == K_HEADER && word_index == 8'd4) header_frame    <= words[0];

        // pixel groups of an image line
        if (kind == K_IMAGE && !hold && payload) fifo_write <= 1'b1;

        if (line_last) begin
          error_run <= error_run_next;
          if (error_run_next >= 5'(RETRAIN_LINES)) retrain_pending <= 1'b1;

          case (kind)
            K_IMAGE: begin
              if (!hold) fifo_write <= 1'b1;
              expect_row <= expect_row + 9'd1;
              if (last_row) expect_header <= 1'b1;
            end
            K_HEADER: begin
              if (!hold) begin
                fifo_write    <= 1'b1;
                expect_header <= 1'b0;
                expect_row    <= '0;
                discard       <= 1'b0;
                last_subframe <= header_subframe;
              end
            end
            default: ;
          endcase
        end
      end
    end

  // CRC AND FIFO ENTRY
  // Neither has a reset. A CRC is set at word 2 before it is checked at the
  // last word, and an entry is read only with its write. Without the reset
  // the set of the CRC and the zero fields of an entry use the flop's own
  // synchronous set and reset.
  logic line_step;

  assign line_step = !retrain && second && line_active;

  always_ff @(posedge clk)
    if (line_step) begin
      if (word_index == 8'd2)
        for (int l = 0; l < 8; l++) crc[l] <= 12'hFFF;
      else if (payload)
        for (int l = 0; l < 8; l++) crc[l] <= crc_next[l];

      if (kind == K_IMAGE && payload)
        fifo_data <= {ENTRY_PIXELS, expect_row, word_index - 8'd3,
                      words[7], words[6], words[5], words[4],
                      words[3], words[2], words[1], words[0]};
      else if (kind == K_IMAGE && line_last)
        fifo_data <= {ENTRY_LINE, expect_row, 8'd0, 95'd0, error_total};
      else if (kind == K_HEADER && line_last)
        fifo_data <= {ENTRY_HEADER, 9'd0, 8'd0, 80'd0, error_total, header_frame, header_subframe};
    end

  logic unused;
  assign unused = ^unused_vote;
endmodule
