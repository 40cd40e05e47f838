// One copy of a client port's reservation count with its own voter.
(* keep_hierarchy *)
module sdram_reserve_copy #(
  parameter int COUNT = 6,         // counter bits
  parameter int UNIT  = 8,         // reserved per accepted burst
  parameter int LIMIT = 16,
  parameter int COPY  = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [COUNT:0] copies [3],
  output logic [COUNT:0] stored,

  input  logic         cmd_push,
  input  logic         take
);
  logic [COUNT-1:0] reserved;
  logic             reserve_ok;

  tmr_vote #(.WIDTH(COUNT + 1)) u_vote (.a(copies[0]), .b(copies[1]), .c(copies[2]), .y({reserved, reserve_ok}));

  // The four possible counts are formed and checked from the vote, so the
  // command push and the word take only select among them.
  logic [COUNT-1:0] count_same, count_push, count_take, count_both, reserved_next;
  logic             ok_same, ok_push, ok_take, ok_both, reserve_next;

  assign count_same = reserved;
  assign count_push = reserved + COUNT'(UNIT);
  assign count_take = reserved - 1'b1;
  assign count_both = reserved + COUNT'(UNIT - 1);

  assign ok_same = int'(count_same) <= LIMIT - UNIT;
  assign ok_push = int'(count_push) <= LIMIT - UNIT;
  assign ok_take = int'(count_take) <= LIMIT - UNIT;
  assign ok_both = int'(count_both) <= LIMIT - UNIT;

  always_comb begin
    case ({cmd_push, take})
      2'b10:   {reserved_next, reserve_next} = {count_push, ok_push};
      2'b01:   {reserved_next, reserve_next} = {count_take, ok_take};
      2'b11:   {reserved_next, reserve_next} = {count_both, ok_both};
      default: {reserved_next, reserve_next} = {count_same, ok_same};
    endcase
  end

  (* keep *) logic [COUNT:0] state_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) state_q <= {COUNT'(0), 1'b1};
    else state_q <= {reserved_next, reserve_next};

  assign stored = state_q;
endmodule
