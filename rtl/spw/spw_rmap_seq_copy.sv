// One copy of the RMAP command sequencer, stepping from its own vote of all three.
(* keep_hierarchy *)
module spw_rmap_seq_copy
  import spw_rmap_pkg::*;
#(
  parameter logic [7:0] LOGICAL_ADDRESS  = 8'hFE,
  parameter logic [7:0] KEY              = 8'h00,
  parameter int         BUFFER_WORDS     = 64,
  parameter int         READ_BYTES       = 1024,
  parameter int         TIMEOUT_TICKS    = 782,
  parameter int         TIMER            = 10,
  // COPY is not read. Every copy module carries it, so no two copies
  // elaborate as the same module.
  /* verilator lint_off UNUSEDPARAM */
  parameter int         COPY             = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic             clk,            // clk_sys
  input  logic             rst,
  input  logic             link_run,
  input  logic             tick,           // every 256 cycles

  input  sequencer_t       stored_in [3],  // registered state of every copy
  input  logic [TIMER-1:0] timer_in [3],

  // SINGLE REPLY AND BUFFER LOGIC
  input  logic             reply_found,
  input  logic [3:0]       reply_start,
  input  logic [31:0]      buffer_data,    // corrected buffer word at count
  input  logic             buffer_double,

  input  logic             in_valid,
  input  logic [8:0]       in_data,
  input  logic             out_taken,
  input  logic             reg_rd_valid,   // taken while a word is outstanding
  input  logic             read_late,      // READ_WAIT_CYCLES since the request

  output sequencer_t       stored,
  output logic [TIMER-1:0] timer
);
  // Status codes of the RMAP standard
  localparam logic [3:0] STATUS_OK = 4'd0, STATUS_GENERAL = 4'd1, STATUS_UNUSED = 4'd2, STATUS_KEY = 4'd3,
                         STATUS_DATA_CRC = 4'd4, STATUS_EARLY_EOP = 4'd5, STATUS_TOO_MUCH = 4'd6,
                         STATUS_EEP = 4'd7, STATUS_BUFFER = 4'd9, STATUS_REFUSED = 4'd10,
                         STATUS_ADDRESS = 4'd12, STATUS_DROP = 4'd15;

  function automatic logic [7:0] crc8(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] c;
    c = crc ^ data;
    for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 8'hE0 : c >> 1;
    return c;
  endfunction

  // VOTERS
  sequencer_t       now;
  logic [TIMER-1:0] timer_now;

  tmr_vote #(.WIDTH($bits(sequencer_t))) u_vote (
    .a(stored_in[0]), .b(stored_in[1]), .c(stored_in[2]), .y(now)
  );
  tmr_vote #(.WIDTH(TIMER)) u_timer_vote (.a(timer_in[0]), .b(timer_in[1]), .c(timer_in[2]), .y(timer_now));

  // COMMAND FIELDS
  logic       is_write, wants_reply, increment;
  logic [4:0] header_length, reply_length, fixed;  // fixed: first byte after the reply address
  logic [4:0] field;

  assign is_write      = now.instruction[5];
  assign wants_reply   = now.instruction[3];
  assign increment     = now.instruction[2];
  assign fixed         = 5'd4 + {1'b0, now.instruction[1:0], 2'b00};
  assign header_length = fixed + 5'd12;
  assign reply_length  = is_write ? 5'd8 : 5'd12;
  assign field         = now.index - fixed;

  // HEADER CHECKS
  // Taken with the header CRC byte, in the order below, and acted on once
  // the CRC has passed. Only the low address and length bits are held, with
  // a flag for the others.
  logic [3:0] header_status;
  logic [3:0] code;
  logic       length_zero, read_too_long, write_too_long;

  assign code           = now.instruction[5:2];
  assign length_zero    = !now.length_high && now.length == '0;
  assign read_too_long  = now.length_high || now.length > 13'(READ_BYTES);
  assign write_too_long = now.length_high || now.length > 13'(4 * BUFFER_WORDS);

  always_comb begin
    header_status = STATUS_OK;
    if (!now.target_ok)
      header_status = STATUS_ADDRESS;
    else if (code == 4'b0000 || code == 4'b0001 || code == 4'b0100 || code == 4'b0101 || code == 4'b0110)
      header_status = STATUS_UNUSED;
    else if (!now.key_ok)
      header_status = STATUS_KEY;
    else if (code == 4'b0111 || !now.extended_ok || now.address_high || now.address[1:0] != 2'b00 ||
             now.length[1:0] != 2'b00 || length_zero || (!is_write && read_too_long))
      header_status = STATUS_REFUSED;
    else if (is_write && write_too_long)
      header_status = STATUS_BUFFER;
  end

  // INPUT REGISTER
  // One byte is held between the receive buffer and the sequencer, so the
  // header checks start from a register.
  logic       accepting, in_pop;
  logic       byte_in, end_in, eep_in;
  logic [7:0] data_in, crc_in;

  assign accepting = now.state == IDLE || now.state == HEADER || now.state == DATA || now.state == TAIL ||
                     now.state == SKIP;
  assign in_pop    = in_valid && (!now.held_valid || accepting);
  assign byte_in   = now.held_valid && !now.held[8];
  assign end_in    = now.held_valid && now.held[8];
  assign eep_in    = now.held[0];
  assign data_in   = now.held[7:0];
  assign crc_in    = crc8(now.crc, data_in);

  // SEQUENCER
  sequencer_t       next;
  logic [TIMER-1:0] timer_next;
  logic             read_done, count_clear, count_step;
  logic [10:0]      count_plus;
  logic [17:0]      word_address;

  assign word_address = now.address[17:0] + (increment ? {5'd0, now.count, 2'b00} : 18'd0);
  assign read_done    = now.count_done;
  assign count_plus   = now.count + 11'd1;

  always_comb begin
    next              = now;
    next.reg_wr_en    = 1'b0;
    next.reg_rd_en    = 1'b0;
    next.buffer_write = 1'b0;
    next.fetch        = '0;
    next.out_armed    = 1'b0;
    next.link_up      = link_run;
    count_clear       = 1'b0;
    count_step        = 1'b0;
    timer_next        = now.state == IDLE ? '0 : timer_now + TIMER'(tick);

    if (in_pop) begin
      next.held_valid = 1'b1;
      next.held       = in_data;
    end else if (accepting) begin
      next.held_valid = 1'b0;
    end

    case (now.state)
      IDLE:
        if (byte_in) begin
          next.target_ok = data_in == LOGICAL_ADDRESS;
          next.crc    = crc8(8'd0, data_in);
          next.index  = 5'd1;
          next.state  = HEADER;
        end

      HEADER:
        if (end_in) begin
          next.state = IDLE;
        end else if (byte_in) begin
          next.crc   = crc_in;
          next.index = now.index + 5'd1;
          if (now.index == 5'd1 && data_in != 8'h01) begin
            next.status = STATUS_DROP;
            next.state  = SKIP;
          end
          if (now.index == 5'd2) next.instruction = data_in;
          if (now.index == 5'd3) next.key_ok = data_in == KEY;
          case (field)
            5'd3:  next.extended_ok        = data_in == 8'd0;
            5'd4:  next.address_high       = data_in != 8'd0;
            5'd5:  begin
                     next.address_high     = now.address_high || data_in[7:2] != '0;
                     next.address[17:16]   = data_in[1:0];
                   end
            5'd6:  next.address[15:8]      = data_in;
            5'd7:  next.address[7:0]       = data_in;
            5'd8:  next.length_high        = data_in != 8'd0;
            5'd9:  begin
                     next.length_high      = now.length_high || data_in[7:5] != '0;
                     next.length[12:8]     = data_in[4:0];
                   end
            5'd10: next.length[7:0]        = data_in;
            default: ;
          endcase
          if (now.index == header_length - 5'd1 && now.index >= 5'd15) begin
            next.status = header_status;
            next.state  = CHECK;
          end
        end

      // The header checks are registered with the header CRC byte, when
      // every field is held, and CHECK only selects from that status and the
      // CRC remainder. A bad header CRC or a packet that is not a command is
      // dropped without a reply, since its reply fields cannot be trusted.
      CHECK: begin
        count_clear = 1'b1;
        next.crc    = '0;
        if (now.crc != 8'd0 || now.instruction[7:6] != 2'b01) begin
          next.status = STATUS_DROP;
          next.state  = SKIP;
        end else if (now.status != STATUS_OK) begin
          next.state  = SKIP;
        end else if (is_write) begin
          next.state  = DATA;
        end else begin
          next.state  = TAIL;
        end
      end

      DATA:
        if (end_in) begin
          next.status = eep_in ? STATUS_EEP : STATUS_EARLY_EOP;
          next.index  = {1'b0, reply_start};
          next.state  = REPLY_ADDRESS;
        end else if (byte_in) begin
          next.crc  = crc_in;
          next.word = {now.word[23:0], data_in};
          next.buffer_write = now.count != now.length[10:0] && now.count[1:0] == 2'b11;
          if (now.count == now.length[10:0]) begin
            next.status = crc_in == 8'd0 ? STATUS_OK : STATUS_DATA_CRC;
            next.state  = TAIL;
          end else begin
            count_step = 1'b1;
          end
        end

      TAIL:
        if (end_in) begin
          if (eep_in) next.status = STATUS_EEP;
          count_clear = 1'b1;
          next.index = {1'b0, reply_start};
          if (!eep_in && now.status == STATUS_OK && is_write) next.state = VERIFY;
          else                                                next.state = REPLY_ADDRESS;
        end else if (byte_in) begin
          next.status = STATUS_TOO_MUCH;
          next.state  = SKIP;
        end

      SKIP:
        if (end_in) begin
          next.index = {1'b0, reply_start};
          count_clear = 1'b1;
          if (now.status == STATUS_DROP) next.state = IDLE;
          else                     next.state = REPLY_ADDRESS;
        end

      // Every buffered word is read and checked before the first is
      // applied, so a double error refuses the whole write. A word takes
      // four cycles, three through the block RAM, the read register and the
      // double error register, and one to check or apply it. The end is
      // found by the same compare as in READ_FETCH, without an adder.
      VERIFY:
        if (read_done) begin
          count_clear = 1'b1;
          next.state = APPLY;
        end else if (now.fetch != 2'd3) begin
          next.fetch = now.fetch + 2'd1;
        end else if (buffer_double) begin
          next.status = STATUS_GENERAL;
          next.index  = {1'b0, reply_start};
          next.state  = REPLY_ADDRESS;
        end else begin
          count_step = 1'b1;
        end

      // A double error that arises between the two passes ends the write at
      // that word.
      APPLY:
        if (read_done) begin
          next.index = {1'b0, reply_start};
          next.state = REPLY_ADDRESS;
        end else if (now.fetch != 2'd3) begin
          next.fetch = now.fetch + 2'd1;
        end else if (buffer_double) begin
          next.status = STATUS_GENERAL;
          next.index  = {1'b0, reply_start};
          next.state  = REPLY_ADDRESS;
        end else begin
          next.reg_wr_en   = 1'b1;
          next.reg_wr_addr = word_address;
          next.reg_wr_data = buffer_data;
          count_step       = 1'b1;
        end

      // A reply state that returns to IDLE withdraws its byte, because the
      // codec sends an offered byte whenever it has credit and out_data is
      // loaded only while none is offered. READ_FETCH offers none.
      REPLY_ADDRESS:
        if (!wants_reply || !now.link_up) begin
          next.out_valid = 1'b0;
          next.state     = IDLE;
        end else if (now.index == fixed - 5'd4 || !reply_found) begin
          next.index = '0;
          next.state = REPLY_HEADER;
        end else if (out_taken) begin
          next.out_valid = 1'b0;
          next.index     = now.index + 5'd1;
        end else if (!now.out_valid) begin
          next.out_valid = now.out_armed;
          next.out_armed = 1'b1;
        end

      REPLY_HEADER:
        if (!now.link_up) begin
          next.out_valid = 1'b0;
          next.state     = IDLE;
        end else if (out_taken) begin
          next.out_valid = 1'b0;
          next.index     = now.index + 5'd1;
          if (now.index == reply_length - 5'd1) begin
            if (is_write)                      next.state = REPLY_END;
            else if (now.status != STATUS_OK)  next.state = REPLY_CRC;
            else                               next.state = READ_FETCH;
          end
        end else if (!now.out_valid) begin
          next.out_valid = now.out_armed;
          next.out_armed = 1'b1;
        end

      // A word is requested once (index 31 marks it outstanding) and taken
      // only while it is outstanding. A register file that has not answered
      // within READ_WAIT_CYCLES ends the reply with an EEP.
      READ_FETCH:
        if (!now.link_up) begin
          next.state = IDLE;
        end else if (read_done) begin
          next.state = REPLY_CRC;
        end else if (now.index != 5'd31) begin
          next.reg_rd_en = 1'b1;
          next.index     = 5'd31;
        end else if (reg_rd_valid) begin
          next.index = '0;
          next.state = READ_DATA;
        end else if (read_late) begin
          next.state = REPLY_ABORT;
        end

      READ_DATA:
        if (!now.link_up) begin
          next.out_valid = 1'b0;
          next.state     = IDLE;
        end else if (out_taken) begin
          next.out_valid = 1'b0;
          next.index     = now.index + 5'd1;
          if (now.index == 5'd3) begin
            count_step = 1'b1;
            next.index = '0;
            next.state = READ_FETCH;
          end
        end else if (!now.out_valid) begin
          next.out_valid = now.out_armed;
          next.out_armed = 1'b1;
        end

      REPLY_CRC:
        if (!now.link_up) begin
          next.out_valid = 1'b0;
          next.state     = IDLE;
        end else if (out_taken) begin
          next.out_valid = 1'b0;
          next.state     = REPLY_END;
        end else if (!now.out_valid) begin
          next.out_valid = now.out_armed;
          next.out_armed = 1'b1;
        end

      REPLY_END, REPLY_ABORT:
        if (!now.link_up) begin
          next.out_valid = 1'b0;
          next.state     = IDLE;
        end else if (out_taken) begin
          next.out_valid = 1'b0;
          next.state     = IDLE;
        end else if (!now.out_valid) begin
          next.out_valid = now.out_armed;
          next.out_armed = 1'b1;
        end

      default: begin
        next.out_valid = 1'b0;
        next.state     = IDLE;
      end
    endcase

    // The count is cleared or stepped after the case, so the adder stays
    // off the path from the state decode. Its compare with the length in
    // words is registered beside it, so the end of VERIFY, APPLY and a read
    // is decided from a flop.
    if (count_clear) begin
      next.count      = '0;
      next.count_done = now.length[12:2] == '0;
    end else if (count_step) begin
      next.count      = count_plus;
      next.count_done = count_plus == now.length[12:2];
    end

    // PACKET TIME-OUT
    // Whatever the state, a packet that has not finished in time is given
    // up, so an upset in this state machine cannot end register access.
    if (now.state != IDLE && timer_now == TIMER'(TIMEOUT_TICKS)) begin
      next.state     = IDLE;
      next.out_valid = 1'b0;
    end
  end

  // STATE
  // IDLE is zero, so the reset state is all zeros.
  (* keep *) sequencer_t       saved;
  (* keep *) logic [TIMER-1:0] saved_timer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      saved       <= '0;
      saved_timer <= '0;
    end else begin
      saved       <= next;
      saved_timer <= timer_next;
    end

  assign stored = saved;
  assign timer  = saved_timer;
endmodule
