// One copy of a write port's staging counts and pointers with its own voter.
(* keep_hierarchy *)
module sdram_staging_copy #(
  parameter int STAGE_LOG2 = 4,
  parameter int COPY       = 0,
  localparam int BITS      = 6 * STAGE_LOG2 + 4
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [BITS-1:0] copies [3],
  output logic [BITS-1:0] stored,

  input  logic            data_empty,
  input  logic            word_pop,
  input  logic            head_pop,
  input  logic            client_rst
);
  logic [STAGE_LOG2:0]   stage_count, count_less, unclaimed;
  logic [STAGE_LOG2-1:0] stage_wr, stage_rd, rd_more;
  logic                  popped;

  tmr_vote #(.WIDTH(BITS)) u_vote (.a(copies[0]), .b(copies[1]), .c(copies[2]),
                                   .y({stage_count, count_less, unclaimed, stage_wr, stage_rd, rd_more, popped}));

  // The word pop arrives late from the write lane's voters, so it is only
  // stored here and counted in the next cycle. The count and read pointer
  // are kept with their values one word on, so the pop of the cycle before
  // only selects between them.
  logic [STAGE_LOG2:0]   count_now;
  logic [STAGE_LOG2-1:0] rd_now;

  assign count_now = popped ? count_less : stage_count;
  assign rd_now    = popped ? rd_more : stage_rd;

  logic data_pop;

  assign data_pop = !data_empty && count_now != (STAGE_LOG2+1)'(2 ** STAGE_LOG2);

  // Every sum is taken from the vote in one adder, and the pump and the pops
  // only select among them, so no carry chain follows a decision.
  logic [STAGE_LOG2:0]   count_up, count_now_less, unclaimed_up, unclaimed_down, unclaimed_both;
  logic [STAGE_LOG2-1:0] wr_up;

  assign count_up       = popped ? stage_count : stage_count + 1'b1;
  assign count_now_less = popped ? count_less - 1'b1 : count_less;
  assign unclaimed_up   = unclaimed + 1'b1;
  assign unclaimed_down = unclaimed - (STAGE_LOG2+1)'(8);
  assign unclaimed_both = unclaimed - (STAGE_LOG2+1)'(7);
  assign wr_up          = stage_wr + 1'b1;

  // A client reset keeps the words of selected bursts and drops the rest.
  logic [STAGE_LOG2:0]   count_next, count_less_next, unclaimed_next;
  logic [STAGE_LOG2-1:0] stage_wr_next;

  always_comb begin
    if (client_rst) begin
      count_next      = count_now - unclaimed;
      count_less_next = count_now + ~unclaimed;
      unclaimed_next  = '0;
      stage_wr_next   = stage_wr - unclaimed[STAGE_LOG2-1:0];
    end else begin
      count_next      = data_pop ? count_up : count_now;
      count_less_next = data_pop ? count_now : count_now_less;
      case ({data_pop, head_pop})
        2'b10:   unclaimed_next = unclaimed_up;
        2'b01:   unclaimed_next = unclaimed_down;
        2'b11:   unclaimed_next = unclaimed_both;
        default: unclaimed_next = unclaimed;
      endcase
      stage_wr_next = data_pop ? wr_up : stage_wr;
    end
  end

  (* keep *) logic [BITS-1:0] state_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) state_q <= {(STAGE_LOG2+1)'(0), {(STAGE_LOG2+1){1'b1}}, (3*STAGE_LOG2+1)'(0), STAGE_LOG2'(1), 1'b0};
    else state_q <= {count_next, count_less_next, unclaimed_next, stage_wr_next, rd_now,
                     popped ? rd_more + 1'b1 : stage_rd + 1'b1, word_pop};

  assign stored = state_q;
endmodule
