// Half and quarter pixel refinement of one block on its own copy of the reference patch.
module subpixel_refine (
  input  logic              clk,
  input  logic              flush,

  input  logic              start,
  input  logic signed [4:0] start_dx,
  input  logic signed [4:0] start_dy,
  input  logic [15:0]       start_sad,
  input  logic [5:0]        start_bi,
  input  logic [4:0]        start_bj,
  input  logic              start_spoiled,     // the search read a double error

  input  logic              cur_write,
  input  logic [1:0]        cur_write_slot,
  input  logic [4:0]        cur_write_place,   // {row, half}
  input  logic [63:0]       cur_write_data,
  input  logic [16:0]       tex_threshold,

  output logic [5:0]        patch_row,
  input  logic [575:0]      patch_codes,
  output logic              copy_done,

  output logic              mv_valid,
  output logic [5:0]        mv_bi,
  output logic [4:0]        mv_bj,
  output logic [6:0]        mv_dx,
  output logic [6:0]        mv_dy,
  output logic              mv_textured,

  output logic [2:0]        err_singles,       // corrected reads this cycle
  output logic [2:0]        err_doubles
);

  localparam logic [2:0] ST_IDLE  = 3'd0;
  localparam logic [2:0] ST_COPY  = 3'd1;
  localparam logic [2:0] ST_EVAL  = 3'd2;
  localparam logic [2:0] ST_DRAIN = 3'd3;
  localparam logic [2:0] ST_OUT   = 3'd4;

  logic [2:0]        state;
  logic              spoiled;               // a read of the block had a double error
  logic [1:0]        slot;                  // block number modulo 4
  logic signed [4:0] int_dx;
  logic [5:0]        block_i;
  logic [4:0]        block_j;
  logic signed [6:0] base_qx, base_qy;      // 4 * d0
  logic [5:0]        copy_count;            // two reads per patch row
  logic              phase;                 // half step, then quarter step
  logic [2:0]        pass;
  logic [4:0]        step;
  logic signed [2:0] centre_x, centre_y;    // phase centre relative to 4 * d0

  logic signed [6:0] best_qx, best_qy;

  // BLOCK WORDS
  // The block's words come from the matcher's read register across the
  // unit, so the current blocks and the texture take them through a
  // register of their own.
  logic         tex_write;
  logic [1:0]   tex_slot;
  logic [4:0]   tex_place;
  logic [63:0]  tex_data;

  always_ff @(posedge clk) begin
    tex_write <= cur_write && !flush;
    tex_slot  <= cur_write_slot;
    tex_place <= cur_write_place;
    tex_data  <= cur_write_data;
  end

`ifdef VERILATOR
`define SUBPIXEL_SLOT_CHECK
`endif
`ifdef __ICARUS__
`define SUBPIXEL_SLOT_CHECK
`endif
`ifdef SUBPIXEL_SLOT_CHECK
  // The texture of a block is filed under the slot of its last word. The
  // loader holds the slot for at least two cycles after that word, which the
  // texture tag pipeline relies on.
  logic [1:0] last_slot [3];
  logic       last_word [3];
  always_ff @(posedge clk) begin
    last_word[0] <= tex_write && tex_place == 5'd31;
    last_slot[0] <= tex_slot;
    for (int s = 1; s < 3; s++) begin
      last_word[s] <= last_word[s-1];
      last_slot[s] <= last_slot[s-1];
    end
    if (last_word[1] && !flush && tex_slot != last_slot[1])
      $error("subpixel_refine: slot changed within two cycles of a block's last word");
  end
`undef SUBPIXEL_SLOT_CHECK
`endif

  // CURRENT BLOCKS

  // Four blocks in block RAM, one RAM per half row, written by the loader
  // as the words arrive. Each half registers its own copy of the write port.
  // The read row is taken at the clock edge, so a row is read a cycle after
  // its step, as it was when the row was registered in front of a
  // distributed RAM. The read index is a register that moves with the step
  // and stays one below it, so that no decrement sits in front of the block
  // RAM address.
  logic [3:0]   cur_read_index;
  logic [71:0]  cur_write_code;
  logic [143:0] cur_codes;

  secded_enc #(.DATA(64)) cur_encoder (
    .data (tex_data),
    .code (cur_write_code)
  );

  for (genvar h = 0; h < 2; h++) begin : g_cur_half
    logic        half_write;
    logic [5:0]  half_write_row;
    logic [71:0] half_write_code;

    control_copy #(.WIDTH(79)) write_copy (
      .clk (clk),
      .d   ({tex_write && (tex_place[0] == 1'(h)), tex_slot, tex_place[4:1], cur_write_code}),
      .q   ({half_write, half_write_row, half_write_code})
    );

    window_ram #(.WIDTH(72), .DEPTH(64)) half_store (
      .clk        (clk),
      .write      (half_write),
      .write_row  (half_write_row),
      .write_code (half_write_code),
      .read_row   ({slot, cur_read_index}),
      .read_code  (cur_codes[72*h +: 72])
    );
  end

  // TEXTURE

  // Each half row is taken as it arrives. A half gives its seven
  // horizontal differences, the difference across the half boundary (second
  // half only) and its eight vertical differences (not in row 0), so one
  // set of 16 differences serves both halves. The last row is overwritten
  // half by half, so the second half finds the first half of its own row.
  logic [127:0] texture_last;
  logic [63:0]  texture_above;
  logic [127:0] texture_diff;
  logic [15:0]  texture_sign;
  logic         texture_carry;
  logic [11:0]  texture_half_sum;
  logic [16:0]  texture_sum;
  logic [16:0]  texture [4];
  logic         texture_tag_valid [5];
  logic         texture_tag_first [5];
  logic         texture_tag_last [5];
  logic [1:0]   texture_tag_slot [5];

  assign texture_above = tex_place[0] ? texture_last[127:64] : texture_last[63:0];

  always_ff @(posedge clk) begin
    if (tex_write && !tex_place[0])
      texture_last[63:0] <= tex_data;
    if (tex_write && tex_place[0])
      texture_last[127:64] <= tex_data;
    for (int u = 0; u < 7; u++) begin
      logic [8:0] delta;
      delta = {1'b0, tex_data[8*u+8 +: 8]} - {1'b0, tex_data[8*u +: 8]};
      texture_diff[8*u +: 8] <= delta[7:0] ^ {8{delta[8]}};
      texture_sign[u]        <= delta[8];
    end
    begin
      logic [8:0] delta;
      delta = !tex_place[0] ? 9'd0 : {1'b0, tex_data[7:0]} - {1'b0, texture_last[63:56]};
      texture_diff[63:56] <= delta[7:0] ^ {8{delta[8]}};
      texture_sign[7]     <= delta[8];
    end
    for (int u = 0; u < 8; u++) begin
      logic [8:0] delta;
      delta = (tex_place[4:1] == 4'd0) ? 9'd0
            : {1'b0, tex_data[8*u +: 8]} - {1'b0, texture_above[8*u +: 8]};
      texture_diff[8*(8+u) +: 8] <= delta[7:0] ^ {8{delta[8]}};
      texture_sign[8+u]          <= delta[8];
    end
  end

  // Differences enter as ones' complements with their signs as carries, as
  // in the search array
  adder_tree #(.INPUTS(16), .WIDTH(8)) texture_tree (
    .clk        (clk),
    .leaves     (texture_diff),
    .carries    (texture_sign),
    .sum        (texture_half_sum),
    .carry_last (texture_carry)
  );

  always_ff @(posedge clk) begin
    texture_tag_valid[0] <= !flush && tex_write;
    texture_tag_first[0] <= tex_place == 5'd0;
    texture_tag_last[0]  <= tex_place == 5'd31;
    texture_tag_slot[0]  <= tex_slot;
    for (int s = 1; s < 5; s++) begin
      texture_tag_valid[s] <= !flush && texture_tag_valid[s-1];
      texture_tag_first[s] <= texture_tag_first[s-1];
      texture_tag_last[s]  <= texture_tag_last[s-1];
      texture_tag_slot[s]  <= texture_tag_slot[s-1];
    end
    if (texture_tag_valid[4]) begin
      texture_sum <= (texture_tag_first[4] ? 17'd0 : texture_sum) + 17'(texture_half_sum)
                   + 17'(texture_carry);
      if (texture_tag_last[4])
        texture[texture_tag_slot[4]] <= texture_sum + 17'(texture_half_sum) + 17'(texture_carry);
    end
  end

  // PATCH COPY

  logic         copy_read;
  logic         copy0_valid, copy0_last;
  logic         copy1_valid, copy2_valid, copy3_valid, copy4_valid, copy5_valid, copy6_valid;
  logic         copy7_valid;
  logic         copy0_pair, copy1_pair, copy2_pair, copy3_pair, copy4_pair, copy5_pair;
  logic         copy_ram_valid, copy_ram_pair;
  logic [71:0]  copy_ram_codes [8];
  logic [5:0]   copy_address;
  logic [71:0]  copy1_codes [8];
  logic [2:0]   copy1_bank [2];
  logic [71:0]  copy2_half [2][2];
  logic         copy2_upper [2];
  logic [71:0]  copy3_code [2];
  logic [63:0]  copy5_word [2];
  logic [63:0]  copy_held [2];
  logic [63:0]  copy5_lanes [4];
  logic [63:0]  copy6_lanes [4];
  logic signed [10:0] copy_col, copy_col_q;
  logic signed [8:0]  copy_word;
  logic [2:0]   copy_bank [4];
  logic [2:0]   copy_edge [4];       // {left, right, inside}
  logic [255:0] copy_strip;
  logic [7:0]   copy_row [18];

  assign copy_read = (state == ST_COPY) && (copy_count < 6'd36);
  assign copy_col  = $signed({1'b0, block_i, 4'b0000}) + 11'(int_dx) - 11'sd1;
  assign copy_word = 9'(copy_col_q >>> 3);

  // Each patch row is read twice, for lanes 0 and 1 and then for lanes 2
  // and 3, so that two bank selects and two correctors serve the four lanes.
  // The store banks take the read row at the clock edge, so a row is read
  // one cycle after it is issued here.
  assign patch_row = copy_address;

  // The lane selects hold still for the whole copy, because the column
  // only moves at a start. They settle two cycles after the start, so the
  // count begins at -1 and the first read waits a cycle.
  always_ff @(posedge clk) begin
    if (state == ST_IDLE && start)
      copy_address <= 6'({start_dy[4], start_dy} + 6'd8);
    else if (copy_read && copy_count[0])
      copy_address <= copy_address + 6'd1;
    copy0_valid  <= !flush && copy_read;
    copy0_last   <= copy_read && (copy_count == 6'd35);
    copy0_pair   <= copy_count[0];
    copy_ram_valid <= !flush && copy0_valid;
    copy1_valid  <= !flush && copy_ram_valid;
    copy2_valid  <= !flush && copy1_valid;
    copy3_valid  <= !flush && copy2_valid;
    copy4_valid  <= !flush && copy3_valid;
    copy5_valid  <= !flush && copy4_valid;
    copy6_valid  <= !flush && copy5_valid && copy5_pair;
    copy7_valid  <= !flush && copy6_valid;
    copy_ram_pair <= copy0_pair;
    copy1_pair   <= copy_ram_pair;
    copy2_pair   <= copy1_pair;
    copy3_pair   <= copy2_pair;
    copy4_pair   <= copy3_pair;
    copy5_pair   <= copy4_pair;
    copy_done    <= !flush && copy0_valid && copy0_last;
    copy_col_q <= copy_col;
    for (int l = 0; l < 4; l++) begin
      copy_bank[l] <= copy_word[2:0] + 3'(l);
      copy_edge[l] <= {copy_word < -9'(l), copy_word > 9'sd79 - 9'(l),
                       copy_word >= -9'(l) && copy_word <= 9'sd79 - 9'(l)};
    end
    for (int b = 0; b < 8; b++) begin
      copy_ram_codes[b] <= patch_codes[72*b +: 72];
      copy1_codes[b]    <= copy_ram_codes[b];
    end
    for (int p = 0; p < 2; p++) begin
      copy1_bank[p]    <= copy_ram_pair ? copy_bank[p+2] : copy_bank[p];
      copy2_half[p][0] <= copy1_codes[{1'b0, copy1_bank[p][1:0]}];
      copy2_half[p][1] <= copy1_codes[{1'b1, copy1_bank[p][1:0]}];
      copy2_upper[p]   <= copy1_bank[p][2];
      copy3_code[p]    <= copy2_half[p][copy2_upper[p]];
    end
  end

  logic [1:0] copy_single, copy_double;

  for (genvar p = 0; p < 2; p++) begin : g_copy_correct
    word_corrector corrector (
      .clk        (clk),
      .code       (copy3_code[p]),
      .data       (copy5_word[p]),
      .err_single (copy_single[p]),
      .err_double (copy_double[p])
    );
  end

  // Lanes 0 and 1 wait for lanes 2 and 3 of their row
  always_ff @(posedge clk)
    if (copy5_valid && !copy5_pair)
      for (int p = 0; p < 2; p++)
        copy_held[p] <= copy5_word[p];

  for (genvar p = 0; p < 2; p++) begin : g_copy_lanes
    assign copy5_lanes[p]     = copy_held[p];
    assign copy5_lanes[p + 2] = copy5_word[p];
  end

  // Lanes left of the image are lanes 0 and 1, with word 0 in lane 1 or 2.
  // Lanes right of it are lanes 2 and 3, with word 79 in lane 1 or 2.
  logic [7:0] copy_first, copy_last;

  assign copy_first = copy_edge[1][2] ? copy5_lanes[2][7:0] : copy5_lanes[1][7:0];
  assign copy_last  = copy_edge[2][1] ? copy5_lanes[1][63:56] : copy5_lanes[2][63:56];

  always_ff @(posedge clk) begin
    copy6_lanes[0] <= copy_edge[0][2] ? {8{copy_first}} : copy5_lanes[0];
    copy6_lanes[1] <= copy_edge[1][2] ? {8{copy_first}} : copy5_lanes[1];
    copy6_lanes[2] <= copy_edge[2][1] ? {8{copy_last}} : copy5_lanes[2];
    copy6_lanes[3] <= copy_edge[3][1] ? {8{copy_last}} : copy5_lanes[3];
    for (int u = 0; u < 18; u++)
      copy_row[u] <= copy_strip[8*({2'b00, copy_col_q[2:0]} + 5'(u)) +: 8];
  end

  assign copy_strip = {copy6_lanes[3], copy6_lanes[2], copy6_lanes[1], copy6_lanes[0]};

  // PATCH

  // The patch rotates up by one row per evaluation cycle and makes a full
  // turn of 18 rows in every pass. Each row has its own copy of the
  // controls {copy in, rotate}.
  logic [7:0] patch [18][18];
  logic       evaluate;           // evaluation cycle of the patch rows
  logic [1:0] patch_control [18];

  for (genvar r = 0; r < 18; r++) begin : g_patch_row
    control_copy #(.WIDTH(2)) row_copy (
      .clk (clk),
      .d   ({copy6_valid && !flush, state == ST_EVAL && !flush}),
      .q   (patch_control[r])
    );
  end

  always_ff @(posedge clk)
    for (int r = 0; r < 18; r++)
      if (patch_control[r] != 2'b00)
        for (int u = 0; u < 18; u++)
          if (r == 17)
            patch[r][u] <= patch_control[r][1] ? copy_row[u] : patch[0][u];
          else
            patch[r][u] <= patch[(r < 17) ? r + 1 : r][u];

  // PASSES

  // Five passes per phase share one horizontal offset each and evaluate up
  // to two vertical offsets of the eight neighbours of the phase centre.
  logic signed [1:0] pass_x;
  logic signed [1:0] pass_y [2];
  logic              pass_second;

  always_comb begin
    pass_second = 1'b1;
    pass_y[0]   = -2'sd1;
    pass_y[1]   = 2'sd0;
    case (pass)
      3'd0: pass_x = -2'sd1;
      3'd1: begin pass_x = -2'sd1; pass_y[0] = 2'sd1; pass_second = 1'b0; end
      3'd2: begin pass_x = 2'sd0;  pass_y[1] = 2'sd1; end
      3'd3: pass_x = 2'sd1;
      default: begin pass_x = 2'sd1; pass_y[0] = 2'sd1; pass_second = 1'b0; end
    endcase
  end

  function automatic logic signed [3:0] offset(input logic signed [2:0] centre,
                                                input logic signed [1:0] ring,
                                                input logic half);
    offset = 4'(centre) + (half ? 4'(ring) <<< 1 : 4'(ring));
  endfunction

  logic signed [3:0] offset_x;
  logic signed [3:0] offset_y [2];
  logic [4:0]        eval_step;
  logic [2:0]        eval_pass;
  logic              eval_second;

  // Pass parameters are registered with the step, one cycle behind the counters
  always_ff @(posedge clk) begin
    evaluate    <= !flush && state == ST_EVAL;
    eval_step   <= step;
    eval_pass   <= pass;
    eval_second <= pass_second;
    offset_x    <= offset(centre_x, pass_x, !phase);
    for (int l = 0; l < 2; l++)
      offset_y[l] <= offset(centre_y, pass_y[l], !phase);
  end

  // Lane tag: {valid, first row, last row}. A lane whose vertical offset
  // is not negative works one row further down the patch, on steps 2 to 17
  // instead of 1 to 16.
  logic [2:0] lane_tag [2];

  always_comb
    for (int l = 0; l < 2; l++)
      if (offset_y[l] < 0)
        lane_tag[l] = {evaluate && (l == 0 || eval_second) && eval_step != 5'd0 && eval_step != 5'd17,
                       eval_step == 5'd1, eval_step == 5'd16};
      else
        lane_tag[l] = {evaluate && (l == 0 || eval_second) && eval_step >= 5'd2,
                       eval_step == 5'd2, eval_step == 5'd17};

  // INTERPOLATION

  // Both passes compute (4-f)a + fb as 2q + p + a with p = f[0] ? b : a and
  // q = f[1] ? b : a, split into two registered adds. Pixels enter as 2a+1,
  // which makes the vertical result 2v+16, so the rounding of the bilinear
  // sample is a plain shift by five.
  logic [7:0]   strip [17];
  logic [1:0]   strip_frac;
  logic [9:0]   horiz_partial [16];
  logic [8:0]   horiz_double [16];
  logic [10:0]  horiz [16];
  logic [10:0]  horiz_last [16];
  logic [143:0] cur_code0, cur_code1;
  logic [127:0] cur_row3, cur_row4;

  // The top patch row is registered before any arithmetic, because the
  // rotating patch spreads out and its output row is far from the adders.
  always_ff @(posedge clk) begin
    for (int u = 0; u < 17; u++)
      strip[u] <= (offset_x < 0) ? patch[0][u] : patch[0][u+1];
    strip_frac <= offset_x[1:0];
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 16; u++) begin
      logic [8:0] left, right;
      left  = {strip[u], 1'b1};
      right = {strip[u+1], 1'b1};
      horiz_partial[u] <= {1'b0, strip_frac[0] ? right : left} + {1'b0, left};
      horiz_double[u]  <= strip_frac[1] ? right : left;
      horiz[u]         <= {1'b0, horiz_partial[u]} + {1'b0, horiz_double[u], 1'b0};
      horiz_last[u]    <= horiz[u];
    end
    cur_code0 <= cur_codes;
    cur_code1 <= cur_code0;
    cur_row4 <= cur_row3;
  end

  // The current row is taken next to its RAMs, registered again and
  // corrected in the two stages after that
  logic [1:0] cur_single, cur_double;

  for (genvar h = 0; h < 2; h++) begin : g_cur_correct
    word_corrector corrector (
      .clk        (clk),
      .code       (cur_code1[72*h +: 72]),
      .data       (cur_row3[64*h +: 64]),
      .err_single (cur_single[h]),
      .err_double (cur_double[h])
    );
  end

  // READ ERRORS
  // A patch copy read counts for its lanes inside the image, and a current
  // row read for steps 1 to 16, the rows that the lanes take. The flags
  // come three cycles after the corrector input, and the use of each read
  // is registered beside them.
  logic [1:0] copy_used;
  logic [5:0] cur_probe;
  logic [1:0] copy_event_single, copy_event_double, cur_event_single, cur_event_double;
  logic       read_spoiled;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      copy_used[p] <= !flush && copy5_valid && copy_edge[{copy5_pair, 1'(p)}][0];
    cur_probe <= {cur_probe[4:0], !flush && state == ST_EVAL && step != 5'd0 && step != 5'd17};
  end

  always_ff @(posedge clk) begin
    copy_event_single <= copy_used & copy_single;
    copy_event_double <= copy_used & copy_double;
    cur_event_single  <= {2{cur_probe[5]}} & cur_single;
    cur_event_double  <= {2{cur_probe[5]}} & cur_double;
    err_singles       <= 3'(copy_event_single[0]) + 3'(copy_event_single[1])
                       + 3'(cur_event_single[0]) + 3'(cur_event_single[1]);
    err_doubles       <= 3'(copy_event_double[0]) + 3'(copy_event_double[1])
                       + 3'(cur_event_double[0]) + 3'(cur_event_double[1]);
    read_spoiled      <= (copy_event_double | cur_event_double) != '0;
  end

  // Lane parameters and tags, one register per stage
  logic [1:0]  lane_frac [2][1:3];
  logic        lane_lower [2][1:4];
  logic [2:0]  lane_tag_pipe [2][1:5];
  logic [2:0]  pass_pipe [1:5];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      lane_frac[l][1]     <= offset_y[l][1:0];
      lane_lower[l][1]    <= !(offset_y[l] < 0);
      for (int s = 2; s <= 3; s++)
        lane_frac[l][s] <= lane_frac[l][s-1];
      for (int s = 2; s <= 4; s++)
        lane_lower[l][s] <= lane_lower[l][s-1];
      lane_tag_pipe[l][1] <= flush ? 3'b000 : lane_tag[l];
      for (int s = 2; s <= 5; s++)
        lane_tag_pipe[l][s] <= flush ? 3'b000 : lane_tag_pipe[l][s-1];
    end
    pass_pipe[1] <= eval_pass;
    for (int s = 2; s <= 5; s++)
      pass_pipe[s] <= pass_pipe[s-1];
  end

  // Vertical pass between the last two horizontal rows
  logic [11:0]  vert_partial [2][16];
  logic [10:0]  vert_double [2][16];
  logic [7:0]   sample [2][16];
  logic [127:0] cur_lane [2];
  logic [127:0] lane_diff [2];
  logic [15:0]  lane_sign [2];
  logic [11:0]  row_sad [2];
  logic         row_carry [2];

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++) begin
      for (int u = 0; u < 16; u++) begin
        logic [12:0] total;
        vert_partial[l][u] <= {1'b0, lane_frac[l][3][0] ? horiz[u] : horiz_last[u]} + {1'b0, horiz_last[u]};
        vert_double[l][u]  <= lane_frac[l][3][1] ? horiz[u] : horiz_last[u];
        total = {1'b0, vert_partial[l][u]} + {1'b0, vert_double[l][u], 1'b0};
        sample[l][u] <= 8'(total >> 5);
      end
      cur_lane[l] <= lane_lower[l][4] ? cur_row4 : cur_row3;
    end

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      for (int u = 0; u < 16; u++) begin
        logic [8:0] delta;
        delta = {1'b0, cur_lane[l][8*u +: 8]} - {1'b0, sample[l][u]};
        lane_diff[l][8*u +: 8] <= delta[7:0] ^ {8{delta[8]}};
        lane_sign[l][u]        <= delta[8];
      end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    adder_tree #(.INPUTS(16), .WIDTH(8)) row_tree (
      .clk        (clk),
      .leaves     (lane_diff[l]),
      .carries    (lane_sign[l]),
      .sum        (row_sad[l]),
      .carry_last (row_carry[l])
    );
  end

  // Tags wait for the differences and the four tree levels
  logic [2:0] lane_tag_sum [2][5];
  logic [2:0] tag_pass_sum [4];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      lane_tag_sum[l][0] <= flush ? 3'b000 : lane_tag_pipe[l][5];
      for (int s = 1; s < 5; s++)
        lane_tag_sum[l][s] <= flush ? 3'b000 : lane_tag_sum[l][s-1];
    end
    tag_pass_sum[0] <= pass_pipe[5];
    for (int s = 1; s < 4; s++)
      tag_pass_sum[s] <= tag_pass_sum[s-1];
  end

  // SUMS AND KEYS

  // Key (SADq, |qx|+|qy|, qy, qx), with qx and qy offset by 40 so that the
  // unsigned order of the packed key is the specified order
  function automatic logic [20:0] key_tail(input logic signed [6:0] qx, input logic signed [6:0] qy);
    key_tail = {7'(qx < 0 ? -qx : qx) + 7'(qy < 0 ? -qy : qy), 7'(qy + 7'sd40), 7'(qx + 7'sd40)};
  endfunction

  // Offsets of a finished pass, from the pass number carried with the sums.
  // They only change between phases, when no pass is in flight.
  logic signed [1:0] done_x;
  logic signed [1:0] done_y [2];
  logic signed [6:0] done_qx, done_qx2;
  logic signed [6:0] done_qy [2];
  logic signed [6:0] done_qy2 [2];
  logic [20:0]       done_tail [2];

  always_comb begin
    done_y[0] = -2'sd1;
    done_y[1] = 2'sd0;
    case (tag_pass_sum[2])
      3'd0, 3'd1: done_x = -2'sd1;
      3'd2: done_x = 2'sd0;
      default: done_x = 2'sd1;
    endcase
    if (tag_pass_sum[2] == 3'd1 || tag_pass_sum[2] == 3'd4)
      done_y[0] = 2'sd1;
    if (tag_pass_sum[2] == 3'd2)
      done_y[1] = 2'sd1;
  end

  always_ff @(posedge clk) begin
    done_qx  <= base_qx + 7'(offset(centre_x, done_x, !phase));
    done_qx2 <= done_qx;
    for (int l = 0; l < 2; l++) begin
      done_qy[l]   <= base_qy + 7'(offset(centre_y, done_y[l], !phase));
      done_qy2[l]  <= done_qy[l];
      done_tail[l] <= key_tail(done_qx, done_qy[l]);
    end
  end

  logic [15:0]       lane_sum [2];
  logic [1:0]        pending;
  logic [36:0]       pending_key [2];
  logic signed [6:0] pending_qx [2];
  logic signed [6:0] pending_qy [2];
  logic              compare_lane;
  logic              candidate_valid;
  logic              compare_valid, compare_less;
  logic [36:0]       candidate_key;
  logic signed [6:0] candidate_qx, candidate_qy;
  logic [36:0]       best_key;

  assign compare_lane = !pending[0];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_tag_sum[l][4][2]) begin
        lane_sum[l] <= (lane_tag_sum[l][4][1] ? 16'd0 : lane_sum[l]) + 16'(row_sad[l]) + 16'(row_carry[l]);
        if (lane_tag_sum[l][4][0]) begin
          pending_key[l] <= {lane_sum[l] + 16'(row_sad[l]) + 16'(row_carry[l]), done_tail[l]};
          pending_qx[l]  <= done_qx2;
          pending_qy[l]  <= done_qy2[l];
        end
      end
    end
  end

  // CONTROL

  // The texture flag is read through a copy of the slot placed next to the
  // texture RAM. The slot moves only with a result, and a block's texture
  // is written during its load, long before its result.
  logic [1:0] texture_slot;
  logic       textured;

  always_ff @(posedge clk) begin
    texture_slot <= slot;
    textured     <= texture[texture_slot] >= tex_threshold;
  end

  // The drain test is registered. Once the pipeline is empty in the drain
  // state it stays empty, so a flag one cycle old is still true.
  logic pipeline_empty;
  logic drained;

  always_ff @(posedge clk)
    drained <= pipeline_empty;

  always_comb begin
    pipeline_empty = (pending == 2'b00) && !candidate_valid && !compare_valid && !evaluate;
    for (int l = 0; l < 2; l++) begin
      for (int s = 1; s <= 5; s++)
        if (lane_tag_pipe[l][s][2])
          pipeline_empty = 1'b0;
      for (int s = 0; s < 5; s++)
        if (lane_tag_sum[l][s][2])
          pipeline_empty = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    mv_valid <= 1'b0;
    if (flush) begin
      state           <= ST_IDLE;
      slot            <= 2'd0;
      pending         <= 2'b00;
      candidate_valid <= 1'b0;
      compare_valid   <= 1'b0;
    end else begin
      // One result taken every other cycle, lane 0 first. The compare is
      // registered, and the best key it updates is ready for the next one.
      for (int l = 0; l < 2; l++)
        if (lane_tag_sum[l][4][2] && lane_tag_sum[l][4][0])
          pending[l] <= 1'b1;
      candidate_valid <= pending != 2'b00 && !candidate_valid;
      if (pending != 2'b00 && !candidate_valid) begin
        pending[compare_lane] <= 1'b0;
        candidate_key <= pending_key[compare_lane];
        candidate_qx  <= pending_qx[compare_lane];
        candidate_qy  <= pending_qy[compare_lane];
      end
      compare_valid <= candidate_valid;
      compare_less  <= candidate_key < best_key;
      if (compare_valid && compare_less) begin
        best_key <= candidate_key;
        best_qx  <= candidate_qx;
        best_qy  <= candidate_qy;
      end
      if (read_spoiled)
        spoiled <= 1'b1;

      case (state)
        ST_IDLE:
          if (start) begin
            state      <= ST_COPY;
            spoiled    <= start_spoiled;
            int_dx     <= start_dx;
            block_i    <= start_bi;
            block_j    <= start_bj;
            base_qx    <= 7'(start_dx) <<< 2;
            base_qy    <= 7'(start_dy) <<< 2;
            best_qx    <= 7'(start_dx) <<< 2;
            best_qy    <= 7'(start_dy) <<< 2;
            best_key   <= {start_sad, key_tail(7'(start_dx) <<< 2, 7'(start_dy) <<< 2)};
            copy_count <= '1;
            phase      <= 1'b0;
            centre_x   <= '0;
            centre_y   <= '0;
          end
        ST_COPY: begin
          if (copy_count != 6'd36)
            copy_count <= copy_count + 6'd1;
          else if (!copy0_valid && !copy_ram_valid && !copy1_valid && !copy2_valid && !copy3_valid && !copy4_valid
                   && !copy5_valid && !copy6_valid && !copy7_valid) begin
            state          <= ST_EVAL;
            pass           <= '0;
            step           <= '0;
            cur_read_index <= 4'd15;
          end
        end
        ST_EVAL: begin
          if (step == 5'd17) begin
            step           <= '0;
            cur_read_index <= 4'd15;
            if (pass == 3'd4) begin
              pass  <= '0;
              state <= ST_DRAIN;
            end else begin
              pass <= pass + 3'd1;
            end
          end else begin
            step           <= step + 5'd1;
            cur_read_index <= step[3:0];
          end
        end
        ST_DRAIN:
          if (drained) begin
            if (!phase) begin
              phase    <= 1'b1;
              centre_x <= 3'(best_qx - base_qx);
              centre_y <= 3'(best_qy - base_qy);
              state    <= ST_EVAL;
            end else begin
              state <= ST_OUT;
            end
          end
        default: begin
          state       <= ST_IDLE;
          slot        <= slot + 2'd1;
          mv_valid    <= 1'b1;
          mv_bi       <= block_i;
          mv_bj       <= block_j;
          mv_dx       <= best_qx;
          mv_dy       <= best_qy;
          mv_textured <= textured && !spoiled;
        end
      endcase
    end
  end

endmodule
