// One copy of the word slot, lane training control and deskew, with its own voter.
(* keep_hierarchy *)
module sensor_train_copy #(
  parameter int COPY     = 0,
  parameter int MAX_SKEW = 3,
  parameter int WIDTH    = 51
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       raw_sync,         // SYNC0 on each lane before deskew
  input  logic [7:0]       lane_locked,
  input  logic             retrain_request,  // from the line checks

  input  logic [WIDTH-1:0] state_in [3],
  output logic [WIDTH-1:0] state,
  output logic             slot,             // this copy's vote
  output logic             train
);
  localparam logic [1:0] D_TRAIN = 2'd0, D_DESKEW = 2'd1, D_RUN = 2'd2;

  // VOTER
  logic [WIDTH-1:0] vote;

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(state_in[0]), .b(state_in[1]), .c(state_in[2]), .y(vote));

  logic [1:0]  phase, step, unaligned_wait, skew_count;
  logic        retrain, train_now, aligned;
  logic [7:0]  seen;
  logic [15:0] seen_at, skew;   // two bits per lane

  assign {phase, step, retrain, unaligned_wait, train_now, aligned, seen, skew_count, seen_at, skew} = vote;
  assign slot  = phase == 2'd2;
  assign train = train_now;

  // NEXT STATE
  logic [1:0]  n_phase, n_step, n_unaligned_wait, n_skew_count;
  logic        n_retrain, n_train, n_aligned;
  logic [7:0]  n_seen, seen_next;
  logic [15:0] n_seen_at, n_skew;

  assign seen_next = seen | raw_sync;

  always_comb begin
    {n_phase, n_step, n_retrain, n_unaligned_wait, n_train, n_aligned, n_seen, n_skew_count,
     n_seen_at, n_skew} = vote;

    n_phase = slot ? 2'd0 : phase + 2'd1;
    n_train = 1'b0;

    if (retrain) begin
      n_retrain        = 1'b0;
      n_step           = D_TRAIN;
      n_train          = 1'b1;
      n_unaligned_wait = 2'd2;
    end else if (slot) begin
      // aligned falls two slots late, after the last line end has crossed
      if (unaligned_wait == 2'd1) n_aligned = 1'b0;
      if (unaligned_wait != 2'd0) n_unaligned_wait = unaligned_wait - 2'd1;

      case (step)
        D_TRAIN: begin
          n_seen       = '0;
          n_skew_count = '0;
          if (lane_locked == 8'hFF) n_step = D_DESKEW;
        end

        D_DESKEW: begin
          // The last lane to show SYNC0 gets no delay, each earlier lane is
          // delayed by the words it was early, so the line starts aligned.
          if (seen == '0) begin
            n_seen       = raw_sync;
            n_skew_count = '0;
            n_seen_at    = '0;
            if (raw_sync == 8'hFF) begin
              n_skew    = '0;
              n_step    = D_RUN;
              n_aligned = 1'b1;
            end
          end else if (skew_count == 2'(MAX_SKEW)) begin
            n_retrain = 1'b1;
          end else begin
            n_seen       = seen_next;
            n_skew_count = skew_count + 2'd1;
            for (int l = 0; l < 8; l++)
              if (raw_sync[l] && !seen[l]) n_seen_at[2*l +: 2] = skew_count + 2'd1;
            if (seen_next == 8'hFF)
              for (int l = 0; l < 8; l++)
                n_skew[2*l +: 2] = seen[l] ? skew_count + 2'd1 - seen_at[2*l +: 2] : 2'd0;
            if (seen_next == 8'hFF) begin
              n_step    = D_RUN;
              n_aligned = 1'b1;
            end
          end
        end

        default: ;
      endcase
    end else if (retrain_request) begin
      n_retrain = 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) state <= {2'd0, D_TRAIN, {(WIDTH - 4){1'b0}}};
    else     state <= {n_phase, n_step, n_retrain, n_unaligned_wait, n_train, n_aligned, n_seen,
                       n_skew_count, n_seen_at, n_skew};

  logic unused;
  assign unused = ^{aligned, skew, COPY[0]};
endmodule
