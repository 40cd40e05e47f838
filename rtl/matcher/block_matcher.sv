// Block matcher with a 16x16 SAD array, a word-interleaved window store and subpixel refinement.
module block_matcher #(
  parameter int IMAGE_ROWS = 480
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        fe_sf_start,
  input  logic [2:0]  fe_subframe,
  input  logic        fe_abort,
  input  logic [16:0] desc_tex_threshold,

  output logic        cur_rd_en,
  output logic [8:0]  cur_rd_row,
  output logic [6:0]  cur_rd_word,
  input  logic [63:0] cur_rd_data,
  output logic        ref_rd_en,
  output logic [8:0]  ref_rd_row,
  output logic [6:0]  ref_rd_word,
  input  logic [63:0] ref_rd_data,
  input  logic [9:0]  cur_rows,
  input  logic [9:0]  ref_rows,
  output logic        mt_blockrow_done,

  output logic        mv_valid,
  output logic [5:0]  mv_bi,
  output logic [4:0]  mv_bj,
  output logic [6:0]  mv_dx,
  output logic [6:0]  mv_dy,
  output logic        mv_textured,

  output logic        ecc_single,
  output logic        ecc_double
);

  localparam int BLOCK_COLS = 40;
  localparam int BLOCK_ROWS = IMAGE_ROWS / 16;
  localparam logic [10:0] BLOCKS = 11'(BLOCK_COLS * BLOCK_ROWS);
  localparam logic [9:0] ROWS = 10'(IMAGE_ROWS);
  localparam int READ_LATENCY = 4;   // line buffer read ports

  localparam logic [1:0] OP_HOLD  = 2'd0;
  localparam logic [1:0] OP_UP    = 2'd1;   // rows move up, new row at the bottom
  localparam logic [1:0] OP_DOWN  = 2'd2;   // rows move down, new row at the top
  localparam logic [1:0] OP_LEFT  = 2'd3;   // column turn

  // SUBFRAME CONTROL

  // Subframe inputs pass a plain register first, because the sequencer
  // drives them from across the die. Every unit state is then cleared by
  // the registered flush.
  logic        sf_start_in, abort_in;
  logic [2:0]  subframe_in;
  logic [16:0] threshold_in;
  logic        flush;
  logic        sf_start_q;
  logic [2:0]  subframe_q;
  logic [16:0] threshold_q;
  logic        active;
  logic [1:0]  start_wait;
  logic [16:0] tex_threshold;

  always_ff @(posedge clk) begin
    sf_start_in  <= fe_sf_start;
    abort_in     <= fe_abort;
    subframe_in  <= fe_subframe;
    threshold_in <= desc_tex_threshold;
  end

  always_ff @(posedge clk) begin
    flush       <= rst | abort_in | sf_start_in;
    sf_start_q  <= sf_start_in && !rst && !abort_in;
    subframe_q  <= subframe_in;
    threshold_q <= threshold_in;
  end

  // The flush reaches every register of the unit, so the loader, the scan,
  // the array and the refinement take their own copies of it.
  logic flush_loader, flush_scan, flush_array, flush_refine;

  control_copy #(.WIDTH(1)) flush_loader_copy (.clk(clk), .d(rst | abort_in | sf_start_in), .q(flush_loader));
  control_copy #(.WIDTH(1)) flush_scan_copy   (.clk(clk), .d(rst | abort_in | sf_start_in), .q(flush_scan));
  control_copy #(.WIDTH(1)) flush_array_copy  (.clk(clk), .d(rst | abort_in | sf_start_in), .q(flush_array));
  control_copy #(.WIDTH(1)) flush_refine_copy (.clk(clk), .d(rst | abort_in | sf_start_in), .q(flush_refine));

  // Loading starts four cycles after the subframe start, by which time the
  // line buffers have cleared their row counts for the new subframe.
  logic active_next;
  logic scan_active;

  always_comb begin
    active_next = active;
    if (flush)
      active_next = 1'b0;
    else if (start_wait == 2'd1)
      active_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    active <= active_next;
    if (flush) begin
      start_wait <= 2'd0;
      if (sf_start_q)
        start_wait <= (subframe_q != 3'd0) ? 2'd2 : 2'd0;
    end else if (start_wait != 2'd0) begin
      start_wait <= start_wait - 2'd1;
    end
  end

  // The threshold is taken a cycle after the start, through a register of
  // its own, because its flops sit beside the texture compare. The first
  // result comes thousands of cycles later.
  logic        threshold_load;
  logic [16:0] threshold_held;

  always_ff @(posedge clk) begin
    threshold_load <= sf_start_q;
    threshold_held <= threshold_q;
    if (threshold_load)
      tex_threshold <= threshold_held;
  end

  // The scan lies far from the loader and takes its own copy of the flag
  control_copy #(.WIDTH(1)) scan_active_copy (
    .clk (clk),
    .d   (active_next),
    .q   (scan_active)
  );

  // BLOCK COUNTERS

  logic [10:0] job_count;      // loads started
  logic [10:0] jobs_done;      // loads complete
  logic [10:0] search_count;   // searches whose first candidate is issued
  logic [10:0] copies_done;    // refinement patches copied out of the store
  logic        copy_done;

  always_ff @(posedge clk)
    if (flush_loader)
      copies_done <= '0;
    else if (copy_done)
      copies_done <= copies_done + 11'd1;

  // LOADER

  // A job loads one block ahead of the search: the 32 words of its current
  // block and the reference words that its window adds, two per store row
  // (four for the first block of a row, none for the last).
  logic        job_busy;
  logic [5:0]  job_i;
  logic [4:0]  job_j;
  logic [4:0]  cur_issue;
  logic        cur_issuing;
  logic [7:0]  ref_left;        // reference reads still to issue
  logic        ref_issuing;
  logic [5:0]  ref_row;
  logic [1:0]  ref_lane;
  logic [1:0]  ref_last_lane;
  logic [6:0]  ref_first_word;
  logic [6:0]  ref_word;
  logic signed [10:0] ref_line;  // image row of the next read, before clamping
  logic [1:0]  job_slot;
  logic [9:0]  job_cur_need;
  logic [9:0]  job_ref_need;
  logic        job_row_ready;
  logic        job_order_ready;
  logic        job_copy_ready;
  logic [1:0]  job_settle;
  logic        job_start;
  logic        job_finish;

  logic [READ_LATENCY:0]   cur_token_valid;
  logic [4:0]              cur_token_place [READ_LATENCY+1];
  logic [READ_LATENCY+1:0] ref_token_valid;
  logic [5:0]              ref_token_row [READ_LATENCY+2];
  logic [2:0]              ref_token_bank [READ_LATENCY+2];
  logic [63:0] cur_word_q;
  logic [63:0] ref_word_q;
  logic [71:0] ref_code, ref_code_q;

  // Readiness is registered in two steps. Every input only grows while a
  // job waits, and a job never starts within three cycles of the last start
  // or finish, so a flag that is up to two cycles old never lets a job start
  // early.
  always_ff @(posedge clk) begin
    job_cur_need    <= {1'b0, job_j, 4'b0000} + 10'd16;
    job_ref_need    <= ({1'b0, job_j, 4'b0000} + 10'd25 > ROWS) ? ROWS
                                                                : {1'b0, job_j, 4'b0000} + 10'd25;
    job_row_ready   <= (cur_rows >= job_cur_need) && (ref_rows >= job_ref_need);
    job_order_ready <= (job_count < BLOCKS) && (job_count == search_count);
    job_copy_ready  <= copies_done + 11'd1 >= job_count;
  end

  // A load overwrites the banks that held the window of the block two back,
  // so it waits until that block's patch is copied. The start is decided a
  // cycle ahead and registered. Nothing else starts a job, and the settle
  // time blocks a second start in the cycle after.
  logic job_go;

  always_ff @(posedge clk)
    job_go <= !flush_loader && active && !job_busy && (job_settle == 2'd0) && !job_go
           && job_row_ready && job_order_ready && job_copy_ready;

  // The job state that job_start moves gives the flush priority, and the
  // read counters are loaded again at every start, so the flush is left out
  // of the start itself.
  assign job_start = job_go;

  // tokens_busy is registered a cycle ahead from the pipes' next state, so
  // the finish is one AND of registers.
  logic tokens_busy;

  assign job_finish = job_busy && !cur_issuing && !ref_issuing && !tokens_busy;

  function automatic logic [8:0] clamp_row(input logic signed [10:0] line);
    if (line < 0)
      clamp_row = 9'd0;
    else if (line > 11'(IMAGE_ROWS - 1))
      clamp_row = 9'(IMAGE_ROWS - 1);
    else
      clamp_row = line[8:0];
  endfunction

  // The first reference row of a job is prepared a cycle ahead. job_j
  // moves only at a finish, and no job starts within three cycles of one.
  logic signed [10:0] start_line;
  logic [8:0]         start_row;

  always_ff @(posedge clk) begin
    start_line <= $signed({2'b00, job_j, 4'b0000}) - 11'sd9;
    start_row  <= clamp_row($signed({2'b00, job_j, 4'b0000}) - 11'sd9);
  end

  always_ff @(posedge clk)
    if (flush_loader)
      job_settle <= 2'd0;
    else if (job_start || job_finish)
      job_settle <= 2'd3;
    else if (job_settle != 2'd0)
      job_settle <= job_settle - 2'd1;

  always_ff @(posedge clk)
    if (flush_loader) begin
      job_busy  <= 1'b0;
      job_count <= '0;
      jobs_done <= '0;
    end else if (job_start) begin
      job_busy  <= 1'b1;
      job_count <= job_count + 11'd1;
    end else if (job_finish) begin
      job_busy  <= 1'b0;
      jobs_done <= jobs_done + 11'd1;
    end

  // The read counters leave the flush out of their enables. A flush clears
  // job_busy, which stops the requests, and the next start loads them all.
  always_ff @(posedge clk)
    if (job_start) begin
      job_slot    <= job_count[1:0];
      cur_issue   <= '0;
      cur_issuing <= 1'b1;
      ref_row     <= '0;
      ref_lane    <= '0;
      ref_line    <= start_line;
      ref_rd_row  <= start_row;
      if (job_i == 6'd0) begin
        ref_first_word <= 7'd0;
        ref_word       <= 7'd0;
        ref_last_lane  <= 2'd3;
        ref_left       <= 8'd136;
        ref_issuing    <= 1'b1;
      end else begin
        ref_first_word <= {job_i, 1'b0} + 7'd2;
        ref_word       <= {job_i, 1'b0} + 7'd2;
        ref_last_lane  <= 2'd1;
        ref_left       <= 8'd68;
        ref_issuing    <= job_i != 6'(BLOCK_COLS - 1);
      end
    end else if (job_busy) begin
      if (cur_issuing) begin
        cur_issue   <= cur_issue + 5'd1;
        cur_issuing <= cur_issue != 5'd31;
      end
      if (ref_issuing) begin
        ref_left    <= ref_left - 8'd1;
        ref_issuing <= ref_left != 8'd1;
        if (ref_lane == ref_last_lane) begin
          ref_lane   <= 2'd0;
          ref_word   <= ref_first_word;
          ref_row    <= ref_row + 6'd1;
          ref_line   <= ref_line + 11'sd1;
          ref_rd_row <= clamp_row(ref_line + 11'sd1);
        end else begin
          ref_lane <= ref_lane + 2'd1;
          ref_word <= ref_word + 7'd1;
        end
      end
    end

  // The block position moves a cycle after the finish, because the finish
  // test sits far from these registers. The settle time covers the cycle,
  // and the readiness flags of the next job see the new row in time.
  logic finish_q;

  always_ff @(posedge clk) begin
    finish_q <= job_finish && !flush_loader;
    if (flush_loader) begin
      job_i <= '0;
      job_j <= '0;
    end else if (finish_q) begin
      if (job_i == 6'(BLOCK_COLS - 1)) begin
        job_i <= '0;
        job_j <= job_j + 5'd1;
      end else begin
        job_i <= job_i + 6'd1;
      end
    end
  end

  // Outputs are held quiet in the cycle after an abort or a subframe start
  logic row_done_q;

  always_ff @(posedge clk)
    row_done_q <= job_finish && (job_i == 6'(BLOCK_COLS - 1));

  assign mt_blockrow_done = row_done_q && !flush_loader;

  // Read requests
  always_comb begin
    cur_rd_en   = cur_issuing && job_busy && !flush_loader;
    cur_rd_row  = {job_j, cur_issue[4:1]};
    cur_rd_word = {job_i, cur_issue[0]};
    ref_rd_en   = ref_issuing && job_busy && !flush_loader;
    ref_rd_word = ref_word;
  end

  // Read returns, exactly READ_LATENCY cycles after the request. A reference
  // word is encoded in the stage after its return and registered once more
  // before it fans out to the banks.
  always_ff @(posedge clk) begin
    if (flush_loader) begin
      cur_token_valid <= '0;
      ref_token_valid <= '0;
    end else begin
      cur_token_valid <= {cur_token_valid[READ_LATENCY-1:0], cur_rd_en};
      ref_token_valid <= {ref_token_valid[READ_LATENCY:0], ref_rd_en};
    end
    tokens_busy <= !flush_loader
                && (cur_token_valid[READ_LATENCY-1:0] != '0 || cur_rd_en
                    || ref_token_valid[READ_LATENCY:0] != '0 || ref_rd_en);
    cur_token_place[0] <= cur_issue;
    ref_token_row[0]   <= ref_row;
    ref_token_bank[0]  <= ref_word[2:0];
    for (int s = 1; s <= READ_LATENCY; s++) begin
      cur_token_place[s] <= cur_token_place[s-1];
      ref_token_row[s]   <= ref_token_row[s-1];
      ref_token_bank[s]  <= ref_token_bank[s-1];
    end
    ref_token_row[READ_LATENCY+1]  <= ref_token_row[READ_LATENCY];
    ref_token_bank[READ_LATENCY+1] <= ref_token_bank[READ_LATENCY];
    cur_word_q <= cur_rd_data;
    ref_word_q <= ref_rd_data;
    ref_code_q <= ref_code;
  end

`ifdef VERILATOR
`define MATCHER_TOKEN_CHECK
`endif
`ifdef __ICARUS__
`define MATCHER_TOKEN_CHECK
`endif
`ifdef MATCHER_TOKEN_CHECK
  always_ff @(posedge clk)
    if (tokens_busy != (cur_token_valid != '0 || ref_token_valid != '0))
      $error("block_matcher: tokens_busy disagrees with the token pipes");
`undef MATCHER_TOKEN_CHECK
`endif

  secded_enc #(.DATA(64)) ref_encoder (
    .data (ref_word_q),
    .code (ref_code)
  );

  // Current block waiting for its search, with the write of each half row
  // decoded one stage ahead
  logic [7:0]  cur_next [16][16];
  logic [31:0] cur_next_write;

  always_ff @(posedge clk)
    for (int k = 0; k < 32; k++)
      cur_next_write[k] <= cur_token_valid[READ_LATENCY-1] && cur_token_place[READ_LATENCY-1] == 5'(k);

  always_ff @(posedge clk)
    for (int k = 0; k < 32; k++)
      if (cur_next_write[k])
        for (int m = 0; m < 8; m++)
          cur_next[k / 2][8 * (k % 2) + m] <= cur_word_q[8*m +: 8];

  // WINDOW STORE

  // Band word w of a store row lives in bank w mod 8, so eight banks hold the
  // windows of the block being refined, the block being searched and the block
  // being loaded. Words outside the image are not stored. The lane selects
  // replicate the first or last image column instead.
  logic [4:0]  bank_row [8];       // search read row of each bank
  logic [5:0]  refine_row;
  logic [71:0] search_codes [8];
  logic [71:0] refine_codes [8];
  logic [575:0] refine_codes_flat;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    // Each copy of each bank registers its own write port from the encoded
    // return
    logic        bank_write;
    logic        search_write;
    logic [4:0]  search_write_row;
    logic [71:0] search_write_code;
    logic        refine_write;
    logic [5:0]  refine_write_row;
    logic [71:0] refine_write_code;

    assign bank_write = ref_token_valid[READ_LATENCY+1] && (ref_token_bank[READ_LATENCY+1] == 3'(b));

    control_copy #(.WIDTH(78)) search_write_copy (
      .clk (clk),
      .d   ({bank_write && ref_token_row[READ_LATENCY+1] != 6'd0 && ref_token_row[READ_LATENCY+1] != 6'd33,
             5'(ref_token_row[READ_LATENCY+1] - 6'd1), ref_code_q}),
      .q   ({search_write, search_write_row, search_write_code})
    );

    control_copy #(.WIDTH(79)) refine_write_copy (
      .clk (clk),
      .d   ({bank_write, ref_token_row[READ_LATENCY+1], ref_code_q}),
      .q   ({refine_write, refine_write_row, refine_write_code})
    );

    window_bank bank (
      .clk               (clk),
      .search_write      (search_write),
      .search_write_row  (search_write_row),
      .search_write_code (search_write_code),
      .refine_write      (refine_write),
      .refine_write_row  (refine_write_row),
      .refine_write_code (refine_write_code),
      .search_row        (bank_row[b]),
      .search_code       (search_codes[b]),
      .refine_row        (refine_row),
      .refine_code       (refine_codes[b])
    );
    assign refine_codes_flat[72*b +: 72] = refine_codes[b];
  end

  // CANDIDATE SCAN

  // Block i scans its 17 columns from dx = -8, down in the columns where
  // k + i is even and up in the others. Its last candidate covers the same
  // pixels as the first candidate of block i + 1, so at a block change the
  // patch holds and only the current block is swapped. The first block of a
  // row fills the patch with 16 rows first.
  logic        scan_busy;
  logic        scan_prefill;
  logic [3:0]  prefill_count;
  logic [4:0]  scan_k;
  logic [4:0]  scan_t;
  logic [5:0]  scan_i;
  logic [4:0]  scan_j;
  logic        scan_start;
  logic        scan_ready;
  logic        scan_down;

  logic               op_valid;
  logic [1:0]         op_kind;
  logic [4:0]         op_row;     // store row minus one
  logic signed [10:0] op_col;
  logic               op_cand;
  logic               op_first;
  logic               op_last;
  logic signed [4:0]  op_dx;
  logic signed [4:0]  op_dy;

  always_ff @(posedge clk)
    scan_ready <= (search_count < BLOCKS) && (jobs_done > search_count);

  logic search_step;

  // The start is decided a cycle ahead and registered. In the last cycle of
  // a scan the scan is free in the next, so a waiting block still starts
  // right after it. scan_ready only falls a few cycles into a scan, so a
  // value one cycle old never starts a scan early.
  logic scan_go, scan_ending;

  assign scan_ending = scan_busy && !scan_prefill && (scan_k == 5'd16) && (scan_t == 5'd16);

  always_ff @(posedge clk)
    scan_go <= !flush_scan && scan_active && scan_ready && ((!scan_busy && !scan_go) || scan_ending);

  assign scan_start = scan_go;
  assign scan_down = ~(scan_k[0] ^ scan_i[0]);

  always_comb begin
    op_valid = 1'b0;
    op_kind  = OP_HOLD;
    op_row   = '0;
    op_cand  = 1'b0;
    op_first = 1'b0;
    op_last  = 1'b0;
    op_dx    = $signed(scan_k) - 5'sd8;
    op_dy    = scan_down ? $signed(scan_t) - 5'sd8 : 5'sd8 - $signed(scan_t);
    if (scan_busy && scan_prefill) begin
      op_valid = 1'b1;
      op_kind  = OP_UP;
      op_row   = {1'b0, prefill_count};
      op_dx    = -5'sd8;
      op_dy    = -5'sd8;
      op_cand  = (prefill_count == 4'd15);
      op_first = (prefill_count == 4'd15);
    end else if (scan_busy) begin
      op_valid = 1'b1;
      op_cand  = 1'b1;
      op_last  = (scan_k == 5'd16) && (scan_t == 5'd16);
      if (scan_t == 5'd0)
        op_kind = OP_LEFT;
      else if (scan_down) begin
        op_kind = OP_UP;
        op_row  = 5'(op_dy) + 5'd23;
      end else begin
        op_kind = OP_DOWN;
        op_row  = 5'(op_dy) + 5'd8;
      end
    end else if (scan_start) begin
      op_valid = 1'b1;
      op_dx    = -5'sd8;
      if (scan_i == 6'd0) begin
        op_kind = OP_UP;
        op_row  = 5'd0;
        op_dy   = -5'sd8;
      end else begin
        op_kind  = OP_HOLD;
        op_dy    = scan_i[0] ? 5'sd8 : -5'sd8;
        op_cand  = 1'b1;
        op_first = 1'b1;
      end
    end
    op_col = $signed({1'b0, scan_i, 4'b0000}) + 11'(op_dx);
  end

  always_ff @(posedge clk) begin
    if (flush_scan) begin
      scan_busy    <= 1'b0;
      scan_prefill <= 1'b0;
      scan_i       <= '0;
      scan_j       <= '0;
      search_count <= '0;
    end else begin
      if (search_step)
        search_count <= search_count + 11'd1;
      if (scan_start) begin
        scan_busy <= 1'b1;
        if (scan_i == 6'd0) begin
          scan_prefill  <= 1'b1;
          prefill_count <= 4'd1;
        end else begin
          scan_k <= 5'd0;
          scan_t <= 5'd1;
        end
      end else if (scan_busy && scan_prefill) begin
        prefill_count <= prefill_count + 4'd1;
        if (prefill_count == 4'd15) begin
          scan_prefill <= 1'b0;
          scan_k       <= 5'd0;
          scan_t       <= 5'd1;
        end
      end else if (scan_busy) begin
        if (scan_t == 5'd16) begin
          scan_t <= 5'd0;
          scan_k <= scan_k + 5'd1;
        end else begin
          scan_t <= scan_t + 5'd1;
        end
        if (op_last) begin
          scan_busy <= 1'b0;
          if (scan_i == 6'(BLOCK_COLS - 1)) begin
            scan_i <= '0;
            scan_j <= scan_j + 5'd1;
          end else begin
            scan_i <= scan_i + 6'd1;
          end
        end
      end
    end
  end

  // SEARCH PIPELINE

  // Candidate tag: {cand, first, last, dx, dy, bi, bj}
  localparam int TAG = 24;
  logic [TAG-1:0] op_tag;
  assign op_tag = {op_cand, op_first, op_last, op_dx, op_dy, scan_i, scan_j};

  logic               s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid, s7_valid, s8_valid;
  logic [1:0]         s1_kind, s2_kind, s3_kind, s4_kind, s5_kind, s6_kind, s7_kind, s8_kind;
  logic signed [10:0] s1_col;
  logic [TAG-1:0]     s1_tag, s2_tag, s3_tag, s4_tag, s5_tag, s6_tag, s7_tag, s8_tag, s9_tag, s10_tag;
  logic [2:0]         s2_bank [3];
  logic [2:0]         s2_edge [3];        // {left, right, inside}
  logic [2:0]         s2_align;
  logic               ram_valid;
  logic [1:0]         ram_kind;
  logic [TAG-1:0]     ram_tag;
  logic [71:0]        ram_codes [8];
  logic [2:0]         ram_bank [3];
  logic [2:0]         ram_edge [3];
  logic [2:0]         ram_align;
  logic [71:0]        s3_codes [8];
  logic [2:0]         s3_bank [3];
  logic [2:0]         s3_edge [3];
  logic [2:0]         s3_align, s4_align, s5_align, s6_align, s7_align, s8_align;
  logic [71:0]        s4_half [3][2];
  logic               s4_upper [3];
  logic [2:0]         s4_edge [3];
  logic [71:0]        s5_code [3];
  logic [2:0]         s5_edge [3];
  logic [2:0]         s6_edge [3];
  logic [63:0]        s7_lanes [3];
  logic [2:0]         s7_edge [3];
  logic [63:0]        s8_lanes [3];
  logic [7:0]         s9_row [17];

  // Each bank reads the store with its own copy of the row, registered
  // with the first stage
  for (genvar b = 0; b < 8; b++) begin : g_bank_row
    control_copy #(.WIDTH(5)) row_copy (
      .clk (clk),
      .d   (op_row),
      .q   (bank_row[b])
    );
  end

  always_ff @(posedge clk) begin
    if (flush_scan) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      ram_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
      s2_valid <= s1_valid;
      ram_valid <= s2_valid;
      s3_valid <= ram_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
    end
    s1_kind <= op_kind;
    s1_col  <= op_col;
    s1_tag  <= op_valid ? op_tag : '0;
    s2_kind <= s1_kind;
    s2_tag  <= s1_valid ? s1_tag : '0;
    ram_kind <= s2_kind;
    ram_tag  <= s2_valid ? s2_tag : '0;
    s3_kind <= ram_kind;
    s3_tag  <= ram_valid ? ram_tag : '0;
    s4_kind <= s3_kind;
    s4_tag  <= s3_valid ? s3_tag : '0;
    s5_kind <= s4_kind;
    s5_tag  <= s4_valid ? s4_tag : '0;
    s6_kind <= s5_kind;
    s6_tag  <= s5_valid ? s5_tag : '0;
    s7_kind <= s6_kind;
    s7_tag  <= s6_valid ? s6_tag : '0;
    s8_kind <= s7_kind;
    s8_tag  <= s7_valid ? s7_tag : '0;
    s9_tag  <= s8_valid ? s8_tag : '0;
    s10_tag <= s9_tag;
  end

  // The search count sits far from the scan, so it counts late, from the
  // first candidate's third stage. The next job then writes the waiting
  // block three cycles after the array has taken it, not in the same cycle.
  // A scan runs for hundreds of cycles after its first candidate, and a late
  // count only holds a job back.
  always_ff @(posedge clk)
    search_step <= s3_valid && s3_tag[TAG-2] && !flush_scan;

  // Word lanes with column replication at the image edges. The lane
  // selects are worked out while the store is read, and each lane picks
  // its bank in two steps because the banks lie far apart. The block RAM
  // outputs go straight into registers next to the RAMs and then through a
  // second register, because their clock to output takes most of a cycle.
  logic signed [8:0] s1_word;

  assign s1_word = 9'(s1_col >>> 3);

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      s2_bank[l] <= s1_word[2:0] + 3'(l);
      s2_edge[l] <= {s1_word < -9'(l), s1_word > 9'sd79 - 9'(l),
                     s1_word >= -9'(l) && s1_word <= 9'sd79 - 9'(l)};
    end
    s2_align <= s1_col[2:0];
    for (int l = 0; l < 3; l++) begin
      ram_bank[l] <= s2_bank[l];
      ram_edge[l] <= s2_edge[l];
      s3_bank[l]  <= ram_bank[l];
      s3_edge[l]  <= ram_edge[l];
    end
    ram_align <= s2_align;
    s3_align  <= ram_align;
    for (int b = 0; b < 8; b++) begin
      ram_codes[b] <= search_codes[b];
      s3_codes[b]  <= ram_codes[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      s4_half[l][0] <= s3_codes[{1'b0, s3_bank[l][1:0]}];
      s4_half[l][1] <= s3_codes[{1'b1, s3_bank[l][1:0]}];
      s4_upper[l]   <= s3_bank[l][2];
      s4_edge[l]    <= s3_edge[l];
    end
    s4_align <= s3_align;
    for (int l = 0; l < 3; l++) begin
      s5_code[l] <= s4_half[l][s4_upper[l]];
      s5_edge[l] <= s4_edge[l];
    end
    s5_align <= s4_align;
  end

  // Only the three lanes in use are corrected
  logic [2:0] lane_single, lane_double;

  for (genvar l = 0; l < 3; l++) begin : g_lane_correct
    word_corrector corrector (
      .clk        (clk),
      .code       (s5_code[l]),
      .data       (s7_lanes[l]),
      .err_single (lane_single[l]),
      .err_double (lane_double[l])
    );
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      s6_edge[l] <= s5_edge[l];
      s7_edge[l] <= s6_edge[l];
    end
    s6_align <= s5_align;
    s7_align <= s6_align;
  end

  // Lane errors count when the lane's word enters the patch, that is in a
  // row shift and inside the image. A double error marks the row. The use of
  // each lane is registered beside the lane's flags, and the events are
  // registered before they are summed.
  logic [2:0] lane_used;
  logic [2:0] lane_event_single, lane_event_double;
  logic [1:0] search_singles, search_doubles;
  logic       s9_spoiled;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++)
      lane_used[l] <= s7_valid && (s7_kind == OP_UP || s7_kind == OP_DOWN) && s7_edge[l][0];
    lane_event_single <= lane_used & lane_single;
    lane_event_double <= lane_used & lane_double;
    search_singles    <= 2'(lane_event_single[0]) + 2'(lane_event_single[1]) + 2'(lane_event_single[2]);
    search_doubles    <= 2'(lane_event_double[0]) + 2'(lane_event_double[1]) + 2'(lane_event_double[2]);
    s9_spoiled        <= (lane_used & lane_double) != '0;
  end

  // A lane left of the image is only ever lane 0, with word 0 in lane 1. A
  // lane right of the image is lane 1 or 2, with word 79 in the lane below
  // or in lane 0.
  logic [7:0] s7_first, s7_last;

  assign s7_first = s7_lanes[1][7:0];
  assign s7_last  = s7_edge[1][1] ? s7_lanes[0][63:56] : s7_lanes[1][63:56];

  always_ff @(posedge clk) begin
    s8_lanes[0] <= s7_edge[0][2] ? {8{s7_first}} : s7_lanes[0];
    s8_lanes[1] <= s7_edge[1][1] ? {8{s7_last}} : s7_lanes[1];
    s8_lanes[2] <= s7_edge[2][1] ? {8{s7_last}} : s7_lanes[2];
    s8_align    <= s7_align;
  end

  logic [191:0] s8_strip;

  assign s8_strip = {s8_lanes[2], s8_lanes[1], s8_lanes[0]};

  always_ff @(posedge clk)
    for (int u = 0; u < 17; u++)
      s9_row[u] <= s8_strip[8*({2'b00, s8_align} + 5'(u)) +: 8];

  // Reference patch and current block of the array
  // Each half of each row of the array gets its own registered copy of the
  // shift controls {shift, up, down, load}, so that no control net spans
  // the array or a whole row. The shift bit is the OR of the three moves, so
  // that it drives the clock enables without a LUT, and a shift that is
  // neither up nor down is the column turn.
  logic [7:0] patch [16][17];
  logic [7:0] cur_active [16][16];
  logic [3:0] s8_control;
  logic [3:0] row_control [16];        // columns 0 to 8
  logic [3:0] row_control_right [16];  // columns 9 to 16

  assign s8_control = {s8_valid && s8_kind != OP_HOLD, s8_valid && s8_kind == OP_UP,
                       s8_valid && s8_kind == OP_DOWN, s8_valid && s8_tag[TAG-2]};

  for (genvar w = 0; w < 16; w++) begin : g_row
    control_copy #(.WIDTH(4)) row_copy (
      .clk (clk),
      .d   (s8_control),
      .q   (row_control[w])
    );

    control_copy #(.WIDTH(4)) right_copy (
      .clk (clk),
      .d   (s8_control),
      .q   (row_control_right[w])
    );
  end

  always_ff @(posedge clk)
    for (int w = 0; w < 16; w++)
      for (int u = 0; u < 17; u++) begin
        logic [3:0] control;
        control = (u < 9) ? row_control[w] : row_control_right[w];
        if (control[3]) begin
          if (control[2])
            patch[w][u] <= (w == 15) ? s9_row[u] : patch[(w < 15) ? w + 1 : w][u];
          else if (control[1])
            patch[w][u] <= (w == 0) ? s9_row[u] : patch[(w > 0) ? w - 1 : w][u];
          else if (u < 16)
            patch[w][u] <= patch[w][(u < 16) ? u + 1 : u];
        end
        if (control[0] && u < 16)
          cur_active[w][(u < 16) ? u : 15] <= cur_next[w][(u < 16) ? u : 15];
      end

  // A patch row read with a double error stays marked while it is in the
  // patch, and every candidate that sums over it is marked.
  logic [15:0] patch_spoiled;

  always_ff @(posedge clk)
    for (int w = 0; w < 16; w++)
      if (flush_array)
        patch_spoiled[w] <= 1'b0;
      else if (row_control[w][2])
        patch_spoiled[w] <= (w == 15) ? s9_spoiled : patch_spoiled[(w < 15) ? w + 1 : w];
      else if (row_control[w][1])
        patch_spoiled[w] <= (w == 0) ? s9_spoiled : patch_spoiled[(w > 0) ? w - 1 : w];

  // Absolute differences and tree
  // A negative difference enters the tree as its ones' complement, and its
  // sign bit enters as the carry into one of the tree's adders. The tree has
  // one adder fewer than signs, so the last sign is the carry into the final
  // add.
  logic [2047:0] diff_magnitude;
  logic [255:0]  diff_sign;
  logic [15:0]   magnitude_sum;
  logic          sign_last;
  logic [15:0]   sad;

  always_ff @(posedge clk)
    for (int w = 0; w < 16; w++)
      for (int u = 0; u < 16; u++) begin
        logic [8:0] diff;
        diff = {1'b0, cur_active[w][u]} - {1'b0, patch[w][u]};
        diff_magnitude[8*(16*w+u) +: 8] <= diff[7:0] ^ {8{diff[8]}};
        diff_sign[16*w+u] <= diff[8];
      end

  adder_tree #(.INPUTS(256), .WIDTH(8)) sad_tree (
    .clk        (clk),
    .leaves     (diff_magnitude),
    .carries    (diff_sign),
    .sum        (magnitude_sum),
    .carry_last (sign_last)
  );

  always_ff @(posedge clk)
    sad <= magnitude_sum + 16'(sign_last);

  // Tags follow the tree, ten stages behind the array
  logic [TAG-1:0] tree_tag [10];

  logic tree_spoiled [10];

  always_ff @(posedge clk) begin
    tree_tag[0]     <= flush_array ? '0 : s10_tag;
    tree_spoiled[0] <= patch_spoiled != '0;
    for (int s = 1; s < 10; s++) begin
      tree_tag[s]     <= flush_array ? '0 : tree_tag[s-1];
      tree_spoiled[s] <= tree_spoiled[s-1];
    end
  end

  // BEST CANDIDATE

  // Key (SAD, |dx|+|dy|, dy, dx), with dx and dy offset by 8 so that the
  // unsigned order of the packed key is the specified order.
  logic               cand_valid, cand_first, cand_last;
  logic [4:0]         cand_mag;
  logic [30:0]        cand_key;
  logic [30:0]        best_key;
  logic [5:0]         cand_bi;
  logic [4:0]         cand_bj;

  assign {cand_valid, cand_first, cand_last} = tree_tag[9][TAG-1 -: 3];
  assign {cand_bi, cand_bj}                   = tree_tag[9][10:0];

  // |dx| + |dy| and the offset fields of the key are worked out one stage
  // ahead, so that the compare starts at registers
  logic signed [4:0] ahead_dx, ahead_dy;
  logic [4:0]        cand_dy_key, cand_dx_key;

  assign ahead_dx = $signed(tree_tag[8][20:16]);
  assign ahead_dy = $signed(tree_tag[8][15:11]);

  always_ff @(posedge clk) begin
    cand_mag    <= 5'(ahead_dx < 0 ? -ahead_dx : ahead_dx) + 5'(ahead_dy < 0 ? -ahead_dy : ahead_dy);
    cand_dy_key <= 5'(ahead_dy + 5'sd8);
    cand_dx_key <= 5'(ahead_dx + 5'sd8);
  end

  assign cand_key = {sad, cand_mag, cand_dy_key, cand_dx_key};

  // The compare only enables the best key, and the block's result is read
  // from the best key a cycle after its last candidate, so that no
  // multiplexer follows the compare.
  logic take_key;

  assign take_key = cand_valid && (cand_first || cand_key < best_key);

  // A block is marked when any of its candidates is
  logic block_spoiled, next_spoiled;

  assign next_spoiled = tree_spoiled[9] || (!cand_first && block_spoiled);

  logic               last_taken;
  logic [5:0]         last_bi;
  logic [4:0]         last_bj;
  logic               d0_valid;
  logic signed [4:0]  d0_dx, d0_dy;
  logic [15:0]        d0_sad;
  logic [5:0]         d0_bi;
  logic [4:0]         d0_bj;
  logic               d0_spoiled;

  always_ff @(posedge clk) begin
    if (take_key)
      best_key <= cand_key;
    if (cand_valid)
      block_spoiled <= next_spoiled;
    last_taken <= !flush_array && cand_valid && cand_last;
    last_bi    <= cand_bi;
    last_bj    <= cand_bj;
    d0_valid   <= !flush_array && last_taken;
    d0_spoiled <= block_spoiled;
    d0_sad     <= best_key[30:15];
    d0_dy      <= $signed(best_key[9:5]) - 5'sd8;
    d0_dx      <= $signed(best_key[4:0]) - 5'sd8;
    d0_bi      <= last_bi;
    d0_bj      <= last_bj;
  end

  // REFINEMENT

  logic       result_valid;
  logic [2:0] refine_singles, refine_doubles;

  assign mv_valid = result_valid && !flush_refine;

  subpixel_refine refine (
    .clk           (clk),
    .flush         (flush_refine),
    .start         (d0_valid),
    .start_dx      (d0_dx),
    .start_dy      (d0_dy),
    .start_sad     (d0_sad),
    .start_bi      (d0_bi),
    .start_bj      (d0_bj),
    .start_spoiled (d0_spoiled),
    .cur_write       (cur_token_valid[READ_LATENCY]),
    .cur_write_slot  (job_slot),
    .cur_write_place (cur_token_place[READ_LATENCY]),
    .cur_write_data  (cur_word_q),
    .tex_threshold (tex_threshold),
    .patch_row     (refine_row),
    .patch_codes   (refine_codes_flat),
    .copy_done     (copy_done),
    .mv_valid      (result_valid),
    .mv_bi         (mv_bi),
    .mv_bj         (mv_bj),
    .mv_dx         (mv_dx),
    .mv_dy         (mv_dy),
    .mv_textured   (mv_textured),
    .err_singles   (refine_singles),
    .err_doubles   (refine_doubles)
  );

  // WINDOW ERROR PULSES
  // Up to seven corrected reads can come in one cycle, so a backlog gives
  // them out one pulse a cycle. It holds 63 and drops events beyond that.
  logic [2:0] new_singles, new_doubles;
  logic [5:0] single_backlog, double_backlog;
  logic [6:0] single_total, double_total;

  always_ff @(posedge clk) begin
    new_singles <= 3'(search_singles) + refine_singles;
    new_doubles <= 3'(search_doubles) + refine_doubles;
  end

  assign single_total = 7'(single_backlog) + 7'(new_singles);
  assign double_total = 7'(double_backlog) + 7'(new_doubles);

  always_ff @(posedge clk)
    if (rst) begin
      single_backlog <= '0;
      double_backlog <= '0;
      ecc_single     <= 1'b0;
      ecc_double     <= 1'b0;
    end else begin
      ecc_single     <= single_total != '0;
      ecc_double     <= double_total != '0;
      single_backlog <= (single_total > 7'd64) ? 6'd63 : (single_total == '0) ? 6'd0 : 6'(single_total - 7'd1);
      double_backlog <= (double_total > 7'd64) ? 6'd63 : (double_total == '0) ? 6'd0 : 6'(double_total - 7'd1);
    end

endmodule
