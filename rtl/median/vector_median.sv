// Block vector median over the 3x3 neighbourhood, writing v = -d to the filtered store.
module vector_median #(
  parameter int IMAGE_ROWS = 480
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       mv_valid,
  input  logic [5:0] mv_bi,
  input  logic [4:0] mv_bj,
  input  logic [6:0] mv_dx,
  input  logic [6:0] mv_dy,
  input  logic       mv_textured,

  input  logic       tc_line_end,

  input  logic       fe_sf_start,
  input  logic [2:0] fe_subframe,
  input  logic       fe_abort,

  input  logic [5:0] fv_bi,
  input  logic [4:0] fv_bj,
  output logic [6:0] fv_vx,
  output logic [6:0] fv_vy,
  output logic       fv_novec,
  output logic [5:0] fv_rows
);
  // INPUT REGISTERS
  // The sequencer and the matcher sit far away, so every input is
  // registered before any logic. The vectors and the line ends pass the same
  // stage as the subframe control, which keeps their order.
  logic       sf_start_q, abort_q, line_end_q;
  logic [2:0] subframe_q;
  logic       vector_q, textured_q;
  logic [5:0] vector_bi_q;
  logic [4:0] vector_bj_q;
  logic [6:0] vector_dx_q, vector_dy_q;

  always_ff @(posedge clk)
    if (rst) begin
      sf_start_q <= 1'b0;
      abort_q    <= 1'b0;
      line_end_q <= 1'b0;
      vector_q   <= 1'b0;
    end else begin
      sf_start_q <= fe_sf_start;
      abort_q    <= fe_abort;
      line_end_q <= tc_line_end;
      vector_q   <= mv_valid;
    end

  always_ff @(posedge clk) begin
    subframe_q  <= fe_subframe;
    vector_bi_q <= mv_bi;
    vector_bj_q <= mv_bj;
    vector_dx_q <= mv_dx;
    vector_dy_q <= mv_dy;
    textured_q  <= mv_textured;
  end

  localparam int BLOCK_COLS = 40;
  localparam int BLOCK_ROWS = IMAGE_ROWS / 16;
  localparam int LAST_COL   = BLOCK_COLS - 1;
  localparam int LAST_ROW   = BLOCK_ROWS - 1;
  localparam int VECTOR_MAX = 35;
  localparam int EVAL_LAST  = 13;           // nine candidates, then the cost pipeline

  // A table, because Yosys builds n % 3 as a divider chain
  function automatic logic [1:0] mod3(input logic [4:0] n);
    mod3 = 2'd0;
    for (int k = 0; k < 32; k++)
      if (n == 5'(k)) mod3 = 2'(k % 3);
  endfunction

  // The matcher never reports a component beyond 35 quarter pixels. Saturate
  // there anyway, because the warp's delay-buffer reach is derived from it.
  // The function is written as a table of its 128 inputs, which maps to a
  // few LUT levels instead of a negation and two compares in carry chains.
  function automatic logic [6:0] flip_sign(input logic [6:0] d);
    flip_sign = '0;
    for (int k = -64; k < 64; k++)
      if (d == 7'(k))
        flip_sign = (-k > VECTOR_MAX) ? 7'(VECTOR_MAX) : (-k < -VECTOR_MAX) ? 7'(-VECTOR_MAX) : 7'(-k);
  endfunction

  // SUBFRAME STATE
  logic       active;
  logic       zero_mode;
  logic       raw_any;
  logic [4:0] raw_bj;
  logic [5:0] raw_bi;
  logic [3:0] line_count;
  logic [5:0] zero_rows;

  always_ff @(posedge clk) begin
    if (rst || abort_q) begin
      active     <= 1'b0;
      zero_mode  <= 1'b0;
      raw_any    <= 1'b0;
      line_count <= '0;
      zero_rows  <= '0;
    end else if (sf_start_q) begin
      active     <= 1'b1;
      zero_mode  <= (subframe_q == 3'd0);
      raw_any    <= 1'b0;
      line_count <= '0;
      zero_rows  <= '0;
    end else begin
      if (active && !zero_mode && vector_q) begin
        raw_any <= 1'b1;
        raw_bj  <= vector_bj_q;
        raw_bi  <= vector_bi_q;
      end
      if (active && zero_mode && line_end_q) begin
        line_count <= line_count + 4'd1;
        if (line_count == 4'd15) zero_rows <= zero_rows + 6'd1;
      end
    end
  end

  // RAW STORE
  logic        raw_we [0:2];
  logic [14:0] raw_wdata;
  logic [5:0]  load_addr;
  logic [14:0] raw_rdata [0:2];

  assign raw_wdata = {textured_q, flip_sign(vector_dy_q), flip_sign(vector_dx_q)};

  for (genvar s = 0; s < 3; s++) begin : g_raw
    assign raw_we[s] = active && !zero_mode && vector_q && (mod3(vector_bj_q) == 2'(s));
    vector_store #(.WIDTH(15), .DEPTH(BLOCK_COLS)) u_store (
      .clk     (clk),
      .wr_en   (raw_we[s]),
      .wr_addr (vector_bi_q),
      .wr_data (raw_wdata),
      .rd_addr (load_addr),
      .rd_data (raw_rdata[s])
    );
  end

  // TASK POINTER
  typedef enum logic [2:0] {S_SETTLE, S_IDLE, S_LOAD, S_EVAL, S_WRITE, S_ZERO} state_t;
  state_t     state;
  logic [5:0] task_i;
  logic [4:0] task_j;
  logic [1:0] task_slot;
  logic       tasks_left;
  logic [3:0] step;
  logic [4:0] req_bj;                     // newest block row the task needs
  logic [5:0] req_bi;                     // newest block column the task needs
  logic       median_ready, median_ready_q;
  logic       zero_ready, zero_ready_q;

  assign median_ready = active && !zero_mode && tasks_left && raw_any &&
                        ((raw_bj > req_bj) || (raw_bj == req_bj && raw_bi >= req_bi));
  assign zero_ready = active && zero_mode && tasks_left && (6'(task_j) < zero_rows);

  // The ready flags are registered, so every change of the task pointer
  // passes through S_SETTLE before S_IDLE looks at them again.
  always_ff @(posedge clk) begin
    median_ready_q <= median_ready && !(rst || abort_q || sf_start_q);
    zero_ready_q   <= zero_ready && !(rst || abort_q || sf_start_q);
  end

  // WINDOW LOAD
  logic [6:0] win_vx [0:8];
  logic [6:0] win_vy [0:8];
  logic       win_ok [0:8];
  logic [1:0] row_slot [0:2];
  logic       row_exists [0:2];
  logic       load_ok;
  logic [1:0] load_pos;

  assign row_slot[0]   = (task_slot == 2'd0) ? 2'd2 : task_slot - 2'd1;
  assign row_slot[1]   = task_slot;
  assign row_slot[2]   = (task_slot == 2'd2) ? 2'd0 : task_slot + 2'd1;
  assign row_exists[0] = (task_j != 5'd0);
  assign row_exists[1] = 1'b1;
  assign row_exists[2] = (task_j != 5'(LAST_ROW));

  // The column address is registered one step ahead of the store read.
  // Steps 0 to 2 of a load read columns task_i - 1 to task_i + 1. The task
  // pointer settles two cycles before a load, so its neighbours are
  // registered here and the step only selects among them.
  logic [5:0] col_left, col_right;
  logic       left_ok, right_ok;

  always_ff @(posedge clk) begin
    col_left  <= task_i - 6'd1;
    col_right <= task_i + 6'd1;
    left_ok   <= task_i != 6'd0;
    right_ok  <= task_i != 6'(LAST_COL);
  end

  always_ff @(posedge clk) begin
    case (step[1:0])
      2'd0:    {load_addr, load_ok} <= {left_ok ? col_left : 6'd0, left_ok};
      2'd1:    {load_addr, load_ok} <= {task_i, 1'b1};
      2'd2:    {load_addr, load_ok} <= {right_ok ? col_right : 6'd0, right_ok};
      default: {load_addr, load_ok} <= {6'd0, 1'b0};
    endcase
    load_pos <= step[1:0];
  end

  always_ff @(posedge clk)
    if (state == S_LOAD && step != 4'd0)
      for (int r = 0; r < 3; r++)
        for (int c = 0; c < 3; c++)
          if (load_pos == 2'(c)) begin
            win_vx[3*r+c] <= raw_rdata[row_slot[r]][6:0];
            win_vy[3*r+c] <= raw_rdata[row_slot[r]][13:7];
            win_ok[3*r+c] <= row_exists[r] && load_ok && raw_rdata[row_slot[r]][14];
          end

  // COST PIPELINE
  logic              c1_valid, c2_valid, c3_valid, c4_valid, c5_valid;
  logic              c1_ok, c2_ok, c3_ok, c4_ok, c5_ok;
  logic [6:0]        c1_vx, c2_vx, c3_vx, c4_vx, c5_vx;
  logic [6:0]        c1_vy, c2_vy, c3_vy, c4_vy, c5_vy;
  logic signed [7:0] diff_x [0:8];
  logic signed [7:0] diff_y [0:8];
  logic [8:0]        distance [0:8];
  logic [10:0]       partial [0:2];
  logic [11:0]       cost;

  always_ff @(posedge clk) begin
    c1_valid <= (state == S_EVAL) && (step <= 4'd8);
    c1_ok    <= win_ok[step <= 4'd8 ? step : 4'd0];
    c1_vx    <= win_vx[step <= 4'd8 ? step : 4'd0];
    c1_vy    <= win_vy[step <= 4'd8 ? step : 4'd0];

    c2_valid <= c1_valid;
    c2_ok    <= c1_ok;
    c2_vx    <= c1_vx;
    c2_vy    <= c1_vy;
    for (int m = 0; m < 9; m++) begin
      diff_x[m] <= $signed({c1_vx[6], c1_vx}) - $signed({win_vx[m][6], win_vx[m]});
      diff_y[m] <= $signed({c1_vy[6], c1_vy}) - $signed({win_vy[m][6], win_vy[m]});
    end

    c3_valid <= c2_valid;
    c3_ok    <= c2_ok;
    c3_vx    <= c2_vx;
    c3_vy    <= c2_vy;
    for (int m = 0; m < 9; m++)
      distance[m] <= win_ok[m] ? 9'(diff_x[m][7] ? -diff_x[m] : diff_x[m]) +
                                 9'(diff_y[m][7] ? -diff_y[m] : diff_y[m]) : 9'd0;

    c4_valid <= c3_valid;
    c4_ok    <= c3_ok;
    c4_vx    <= c3_vx;
    c4_vy    <= c3_vy;
    for (int g = 0; g < 3; g++)
      partial[g] <= 11'(distance[3*g]) + 11'(distance[3*g+1]) + 11'(distance[3*g+2]);

    c5_valid <= c4_valid;
    c5_ok    <= c4_ok;
    c5_vx    <= c4_vx;
    c5_vy    <= c4_vy;
    cost     <= 12'(partial[0]) + 12'(partial[1]) + 12'(partial[2]);
  end

  // Candidates arrive in neighbourhood order, so a strict compare keeps the
  // lowest index on a tie.
  logic        best_ok;
  logic [11:0] best_cost;
  logic [6:0]  best_vx;
  logic [6:0]  best_vy;

  always_ff @(posedge clk)
    if (state == S_LOAD)
      best_ok <= 1'b0;
    else if (c5_valid && c5_ok && (!best_ok || cost < best_cost)) begin
      best_ok   <= 1'b1;
      best_cost <= cost;
      best_vx   <= c5_vx;
      best_vy   <= c5_vy;
    end

  // SEQUENCE
  logic        filt_we;
  logic [5:0]  filt_addr;
  logic [14:0] filt_wdata;

  always_ff @(posedge clk) begin
    if (rst || abort_q || sf_start_q) begin
      state      <= S_SETTLE;
      task_i     <= '0;
      task_j     <= '0;
      task_slot  <= '0;
      req_bi     <= 6'd1;
      req_bj     <= (LAST_ROW == 0) ? 5'd0 : 5'd1;
      tasks_left <= !(rst || abort_q);
      step       <= '0;
      fv_rows    <= '0;
    end else begin
      case (state)
        S_SETTLE: begin
          step  <= '0;
          state <= S_IDLE;
        end
        S_IDLE: begin
          step <= '0;
          if (median_ready_q) state <= S_LOAD;
          else if (zero_ready_q) state <= S_ZERO;
        end
        S_LOAD: begin
          step <= (step == 4'd3) ? 4'd0 : step + 4'd1;
          if (step == 4'd3) state <= S_EVAL;
        end
        S_EVAL: begin
          step <= step + 4'd1;
          if (step == 4'(EVAL_LAST)) state <= S_WRITE;
        end
        S_WRITE, S_ZERO: begin
          step <= '0;
          if (state == S_WRITE || task_i == 6'(LAST_COL)) state <= S_SETTLE;
          if (task_i == 6'(LAST_COL)) begin
            task_i    <= '0;
            task_j    <= task_j + 5'd1;
            req_bi    <= 6'd1;
            req_bj    <= (task_j + 5'd1 == 5'(LAST_ROW)) ? task_j + 5'd1 : task_j + 5'd2;
            task_slot <= (task_slot == 2'd2) ? 2'd0 : task_slot + 2'd1;
            fv_rows   <= fv_rows + 6'd1;
            if (task_j == 5'(LAST_ROW)) tasks_left <= 1'b0;
          end else begin
            task_i <= task_i + 6'd1;
            req_bi <= (task_i + 6'd1 == 6'(LAST_COL)) ? task_i + 6'd1 : task_i + 6'd2;
          end
        end
        default: state <= S_SETTLE;
      endcase
    end
  end

  assign filt_we    = (state == S_WRITE) || (state == S_ZERO);
  assign filt_addr  = task_i;
  assign filt_wdata = (state == S_WRITE && best_ok) ? {1'b0, best_vy, best_vx} :
                      (state == S_WRITE)            ? {1'b1, 14'd0} : 15'd0;

  // FILTERED STORE
  logic [1:0]  read_slot;
  logic [14:0] filt_rdata [0:2];
  logic [14:0] filt_word;

  assign read_slot = mod3(fv_bj);

  for (genvar s = 0; s < 3; s++) begin : g_filt
    vector_store #(.WIDTH(15), .DEPTH(BLOCK_COLS)) u_store (
      .clk     (clk),
      .wr_en   (filt_we && task_slot == 2'(s)),
      .wr_addr (filt_addr),
      .wr_data (filt_wdata),
      .rd_addr (fv_bi),
      .rd_data (filt_rdata[s])
    );
  end

  assign filt_word = filt_rdata[read_slot];
  assign fv_vx     = filt_word[6:0];
  assign fv_vy     = filt_word[13:7];
  assign fv_novec  = filt_word[14];
endmodule
