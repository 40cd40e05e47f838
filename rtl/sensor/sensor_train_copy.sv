// One copy of the word slot, lane training control and deskew, with its own voter.
(* keep_hierarchy *)
module sensor_train_copy #(
  parameter int COPY  = 0,
  parameter int WIDTH = 25
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             all_sync,         // SYNC0 on every lane before deskew
  input  logic [7:0]       lane_locked,
  input  logic             retrain_request,  // from the line checks

  // from the single skew measurement
  input  logic             seen_none,
  input  logic             seen_all,
  input  logic             skew_timeout,
  input  logic [15:0]      skew_measured,

  input  logic [WIDTH-1:0] state_in [3],
  output logic [WIDTH-1:0] state,
  output logic             slot,             // this copy's vote
  output logic             train
);
  localparam logic [1:0] D_TRAIN = 2'd0, D_DESKEW = 2'd1, D_RUN = 2'd2;

  // VOTER
  logic [WIDTH-1:0] vote;

  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(state_in[0]), .b(state_in[1]), .c(state_in[2]), .y(vote));

  logic [1:0]  phase, step, unaligned_wait;
  logic        retrain, train_now, aligned;
  logic [15:0] skew;   // two bits per lane

  assign {phase, step, retrain, unaligned_wait, train_now, aligned, skew} = vote;
  assign slot  = phase == 2'd2;
  assign train = train_now;

  // NEXT STATE
  logic [1:0]  n_phase, n_step, n_unaligned_wait;
  logic        n_retrain, n_train, n_aligned;
  logic [15:0] n_skew;

  always_comb begin
    {n_phase, n_step, n_retrain, n_unaligned_wait, n_train, n_aligned, n_skew} = vote;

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
        // The lanes drop their lock in the cycle after the train pulse, so a
        // slot in the pulse still sees the lock of the last training.
        D_TRAIN:
          if (lane_locked == 8'hFF && !train_now) n_step = D_DESKEW;

        // The skew settings are taken from the measurement once, when the
        // last lane has shown SYNC0.
        D_DESKEW: begin
          if (seen_none) begin
            if (all_sync) begin
              n_skew    = '0;
              n_step    = D_RUN;
              n_aligned = 1'b1;
            end
          end else if (skew_timeout) begin
            n_retrain = 1'b1;
          end else if (seen_all) begin
            n_skew    = skew_measured;
            n_step    = D_RUN;
            n_aligned = 1'b1;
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
    else     state <= {n_phase, n_step, n_retrain, n_unaligned_wait, n_train, n_aligned, n_skew};

  logic unused;
  assign unused = ^{aligned, skew, COPY[0]};
endmodule
