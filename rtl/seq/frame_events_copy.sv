// One copy of the frame-event crossing FIFO, with voted Gray pointers.
(* keep_hierarchy *)
module frame_events_copy
  import frame_seq_pkg::*;
#(
  parameter int COPY = 0
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_en_in [3],      // the three front-end copies' event registers
  input  logic                wr_en_own,         // this copy's front end's event register
  input  logic [EV_W-1:0]     wr_data,           // the payload of this copy's front end
  input  logic [PTR_BITS-1:0] wr_state_in [3],
  output logic [PTR_BITS-1:0] wr_state,
  input  logic [1:0]          sweep_in [3],      // the three copies' sweep indexes
  output logic [1:0]          sweep_state,
  input  logic [EV_W-1:0]     sweep_word_in [3], // each copy's word at its own sweep index
  output logic [EV_W-1:0]     sweep_word,

  input  logic                rd_clk,
  input  logic                rd_rst,
  input  logic [PTR_BITS-1:0] rd_state_in [3],
  output logic [PTR_BITS-1:0] rd_state,
  output logic [EV_W-1:0]     rd_data,
  output logic                rd_empty
);
  // RESET HANDSHAKE
  // A reset on either side resets both. The read side leaves reset only after
  // the write side has, so it never decodes a stale write pointer.
  logic wr_rst_far, wr_rst_all;
  logic rd_rst_far, rd_rst_all;

  reset_sync #(.STAGES(2)) u_rd_to_wr (.clk(wr_clk), .rst_in(rd_rst), .rst_out(wr_rst_far));
  assign wr_rst_all = wr_rst | wr_rst_far;

  reset_sync #(.STAGES(3)) u_wr_to_rd (.clk(rd_clk), .rst_in(wr_rst_all), .rst_out(rd_rst_far));
  assign rd_rst_all = rd_rst | rd_rst_far;

  // VOTERS
  pointer_t        wr_vote, rd_vote, wr_own, rd_own, wr_next, rd_next;
  logic [2:0]      rd_gray_copy [3], wr_gray_copy [3];
  logic [2:0]      rd_gray_far, wr_gray_far;
  logic            wr_en;

  for (genvar c = 0; c < 3; c++) begin : g_copies
    pointer_t wr_other, rd_other;
    assign wr_other        = wr_state_in[c];
    assign rd_other        = rd_state_in[c];
    assign rd_gray_copy[c] = wr_other.far_sync2;
    assign wr_gray_copy[c] = rd_other.far_sync2;
  end

  tmr_vote #(.WIDTH(PTR_BITS)) u_vote_wr (.a(wr_state_in[0]), .b(wr_state_in[1]), .c(wr_state_in[2]), .y(wr_vote));
  tmr_vote #(.WIDTH(PTR_BITS)) u_vote_rd (.a(rd_state_in[0]), .b(rd_state_in[1]), .c(rd_state_in[2]), .y(rd_vote));
  tmr_vote #(.WIDTH(1)) u_vote_en (.a(wr_en_in[0]), .b(wr_en_in[1]), .c(wr_en_in[2]), .y(wr_en));

  // The far pointers are voted after the three synchronizers.
  tmr_vote #(.WIDTH(3)) u_vote_rd_far (.a(rd_gray_copy[0]), .b(rd_gray_copy[1]), .c(rd_gray_copy[2]), .y(rd_gray_far));
  tmr_vote #(.WIDTH(3)) u_vote_wr_far (.a(wr_gray_copy[0]), .b(wr_gray_copy[1]), .c(wr_gray_copy[2]), .y(wr_gray_far));

  // WRITE SIDE
  logic            wr_do;
  logic [EV_W-1:0] mem [4];
  // cleared at configuration, as the LUT RAM is
  initial for (int i = 0; i < 4; i++) mem[i] = '0;

  assign wr_do = wr_en && !wr_vote.flag;

  always_comb begin
    wr_next           = wr_vote;
    wr_next.bin       = wr_vote.bin + 3'(wr_do);
    wr_next.gray      = wr_next.bin ^ (wr_next.bin >> 1);
    wr_next.far_sync1 = rd_own.gray;
    wr_next.far_sync2 = wr_own.far_sync1;
    wr_next.flag      = wr_next.gray == {~rd_gray_far[2:1], rd_gray_far[0]};
  end

  // SWEEP
  // The read ports vote the words of all three copies, but a word upset in
  // one copy would stay until the pointer comes round again. Every cycle
  // without an event rewrites one word with the vote of the three copies'
  // words, so each word is rewritten within four such cycles. The sweep read
  // port uses this copy's own index, like the read side. The read side
  // samples a word in the other clock while the sweep may rewrite it, which
  // is safe because a rewrite leaves a word that agrees unchanged.
  //
  // The write port is handed to an event by this copy's own event register,
  // which keeps the voter and the full flag out of the write address. An
  // upset there writes one wrong word into this copy only, which the read
  // ports outvote and the sweep rewrites. An event into a full FIFO writes
  // nothing.
  logic [1:0]      sweep_vote, sweep_own;
  logic [EV_W-1:0] sweep_fixed;
  logic [1:0]      mem_addr;
  logic [EV_W-1:0] mem_data;
  logic            mem_write;

  tmr_vote #(.WIDTH(2)) u_vote_sweep (.a(sweep_in[0]), .b(sweep_in[1]), .c(sweep_in[2]), .y(sweep_vote));
  tmr_vote #(.WIDTH(EV_W)) u_vote_word (
    .a(sweep_word_in[0]), .b(sweep_word_in[1]), .c(sweep_word_in[2]), .y(sweep_fixed)
  );

  assign sweep_word = mem[sweep_own];
  assign mem_addr   = wr_en_own ? wr_vote.bin[1:0] : sweep_vote;
  assign mem_data   = wr_en_own ? wr_data : sweep_fixed;
  assign mem_write  = !wr_en || !wr_vote.flag;

  always_ff @(posedge wr_clk)
    if (mem_write) mem[mem_addr] <= mem_data;

  (* keep *) logic [1:0] sweep_stored;

  always_ff @(posedge wr_clk or posedge wr_rst_all)
    if (wr_rst_all) sweep_stored <= '0;
    else            sweep_stored <= sweep_vote + 2'(!wr_en);

  assign sweep_own   = sweep_stored;
  assign sweep_state = sweep_stored;

  (* keep *) pointer_t wr_stored;

  always_ff @(posedge wr_clk or posedge wr_rst_all)
    if (wr_rst_all) begin
      wr_stored      <= '0;
      wr_stored.flag <= 1'b1;
    end else begin
      wr_stored <= wr_next;
    end

  // READ SIDE
  // Every event is taken as soon as it is visible. The memory is read at
  // this copy's own pointer, which keeps the voter out of the read path. A
  // wrong pointer in one copy is outvoted at the three read ports.
  logic [1:0] rd_addr;
  logic       rd_do;

  assign rd_do   = !rd_vote.flag;
  assign rd_addr = rd_own.bin[1:0];
  assign rd_data = mem[rd_addr];

  always_comb begin
    rd_next           = rd_vote;
    rd_next.bin       = rd_vote.bin + 3'(rd_do);
    rd_next.gray      = rd_next.bin ^ (rd_next.bin >> 1);
    rd_next.far_sync1 = wr_own.gray;
    rd_next.far_sync2 = rd_own.far_sync1;
    rd_next.flag      = rd_next.gray == wr_gray_far;
  end

  (* keep *) pointer_t rd_stored;

  always_ff @(posedge rd_clk or posedge rd_rst_all)
    if (rd_rst_all) begin
      rd_stored      <= '0;
      rd_stored.flag <= 1'b1;
    end else begin
      rd_stored <= rd_next;
    end

  assign wr_own   = wr_stored;
  assign rd_own   = rd_stored;
  assign wr_state = wr_stored;
  assign rd_state = rd_stored;
  assign rd_empty = rd_stored.flag;
endmodule
