// One copy of the RMAP command sequencer with its write buffer, stepping from its own vote of all three.
(* keep_hierarchy *)
module spw_rmap_seq_copy
  import spw_rmap_pkg::*;
#(
  parameter logic [7:0] LOGICAL_ADDRESS  = 8'hFE,
  parameter logic [7:0] KEY              = 8'h00,
  parameter int         BUFFER_WORDS     = 64,
  parameter int         READ_BYTES       = 1024,
  parameter int         TIMEOUT_CYCLES   = 200_000,
  parameter int         READ_WAIT_CYCLES = 128,
  parameter int         TIMER            = 18,
  // COPY is not read. Every copy module carries it, so no two copies
  // elaborate as the same module.
  /* verilator lint_off UNUSEDPARAM */
  parameter int         COPY             = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic             clk,            // clk_sys
  input  logic             rst,
  input  logic             link_run,

  input  sequencer_t       stored_in [3],  // registered state of every copy
  input  logic [TIMER-1:0] timer_in [3],
  input  logic [31:0]      buffer_in [3],  // every copy's write buffer at its own read index

  input  logic             in_valid,
  input  logic [8:0]       in_data,
  input  logic             out_taken,
  input  logic [31:0]      reg_rd_data,
  input  logic             reg_rd_valid,

  output sequencer_t       stored,
  output logic [TIMER-1:0] timer,
  output logic [31:0]      buffer_word
);
  localparam int INDEX = $clog2(BUFFER_WORDS);

  // Status codes of the RMAP standard
  localparam logic [7:0] STATUS_OK = 8'd0, STATUS_UNUSED = 8'd2, STATUS_KEY = 8'd3,
                         STATUS_DATA_CRC = 8'd4, STATUS_EARLY_EOP = 8'd5, STATUS_TOO_MUCH = 8'd6,
                         STATUS_EEP = 8'd7, STATUS_BUFFER = 8'd9, STATUS_REFUSED = 8'd10,
                         STATUS_ADDRESS = 8'd12;

  function automatic logic [7:0] crc8(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] c;
    c = crc ^ data;
    for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 8'hE0 : c >> 1;
    return c;
  endfunction

  // VOTERS
  sequencer_t       now;
  logic [TIMER-1:0] timer_now;
  logic [31:0]      buffer_read_data;

  tmr_vote #(.WIDTH($bits(sequencer_t))) u_vote (
    .a(stored_in[0]), .b(stored_in[1]), .c(stored_in[2]), .y(now)
  );
  tmr_vote #(.WIDTH(TIMER)) u_timer_vote (.a(timer_in[0]), .b(timer_in[1]), .c(timer_in[2]), .y(timer_now));
  tmr_vote #(.WIDTH(32)) u_buffer_vote (.a(buffer_in[0]), .b(buffer_in[1]), .c(buffer_in[2]), .y(buffer_read_data));

  // COMMAND FIELDS
  logic       is_write, wants_reply, increment;
  logic [4:0] header_length, fixed;        // fixed: first byte after the reply address
  logic [4:0] field;

  assign is_write      = now.instruction[5];
  assign wants_reply   = now.instruction[3];
  assign increment     = now.instruction[2];
  assign fixed         = 5'd4 + {1'b0, now.instruction[1:0], 2'b00};
  assign header_length = fixed + 5'd12;
  assign field         = now.index - fixed;

  // HEADER CHECKS
  // Checked once the header CRC has passed, in the order below.
  logic [7:0] header_status;
  logic [3:0] code;

  assign code = now.instruction[5:2];

  always_comb begin
    header_status = STATUS_OK;
    if (now.target != LOGICAL_ADDRESS)
      header_status = STATUS_ADDRESS;
    else if (code == 4'b0000 || code == 4'b0001 || code == 4'b0100 || code == 4'b0101 || code == 4'b0110)
      header_status = STATUS_UNUSED;
    else if (now.key != KEY)
      header_status = STATUS_KEY;
    else if (code == 4'b0111 || now.extended != 8'd0 || now.address[31:18] != '0 || now.address[1:0] != 2'b00 ||
             now.length[1:0] != 2'b00 || now.length == '0 || (!is_write && now.length > 24'(READ_BYTES)))
      header_status = STATUS_REFUSED;
    else if (is_write && now.length > 24'(4 * BUFFER_WORDS))
      header_status = STATUS_BUFFER;
  end

  // REPLY BYTES
  logic [4:0] reply_length;
  logic [7:0] reply_byte;

  assign reply_length = is_write ? 5'd8 : 5'd12;

  always_comb begin
    case (now.index)
      5'd0:    reply_byte = now.initiator;
      5'd1:    reply_byte = 8'h01;
      5'd2:    reply_byte = {2'b00, now.instruction[5:0]};
      5'd3:    reply_byte = now.status;
      5'd4:    reply_byte = now.target;
      5'd5:    reply_byte = now.transaction[15:8];
      5'd6:    reply_byte = now.transaction[7:0];
      5'd7:    reply_byte = is_write ? now.crc : 8'h00;
      5'd8:    reply_byte = now.status == STATUS_OK ? now.length[23:16] : 8'h00;
      5'd9:    reply_byte = now.status == STATUS_OK ? now.length[15:8] : 8'h00;
      5'd10:   reply_byte = now.status == STATUS_OK ? now.length[7:0] : 8'h00;
      default: reply_byte = now.crc;
    endcase
  end

  // INPUT REGISTER
  // One byte is held between the receive buffer and the sequencer, so the
  // header checks start from a register.
  logic accepting, in_pop;

  assign accepting = now.state == IDLE || now.state == HEADER || now.state == DATA || now.state == TAIL ||
                     now.state == SKIP;
  assign in_pop    = in_valid && (!now.held_valid || accepting);

  // WRITE BUFFER
  // Write data waits here until its data CRC and EOP have arrived. Each copy
  // writes its own buffer, and APPLY takes the vote of the three. A word is
  // written in the cycle after its last byte, from the word register, so the
  // RAM write enable comes straight from a voted flop.
  logic             byte_in, end_in, eep_in;
  logic [7:0]       data_in, crc_in;
  logic [INDEX-1:0] buffer_write_index, buffer_read_index;
  (* ram_style = "distributed" *)
  logic [31:0]      buffer [BUFFER_WORDS];

  assign byte_in            = now.held_valid && !now.held[8];
  assign end_in             = now.held_valid && now.held[8];
  assign eep_in             = now.held[0];
  assign data_in            = now.held[7:0];
  assign crc_in             = crc8(now.crc, data_in);
  assign buffer_write_index = now.count[INDEX+1:2] - 1'b1;
  assign buffer_read_index  = now.count[INDEX-1:0];

  always_ff @(posedge clk)
    if (now.buffer_write) buffer[buffer_write_index] <= now.word;

  assign buffer_word = buffer[buffer_read_index];

  // REPLY ADDRESS
  logic [11:0][7:0] reply_address, reply_address_next;
  logic [3:0]       reply_index;
  logic [7:0]       reply_address_byte;

  assign reply_address      = now.reply_address;
  assign reply_index        = now.index[3:0];
  assign reply_address_byte = reply_address[reply_index];

  for (genvar i = 0; i < 12; i++) begin : g_reply_address
    assign reply_address_next[i] = now.index == 5'(i + 4) ? data_in : now.reply_address[i];
  end

  // REPLY OUTPUT
  logic [8:0] reply_out;

  always_comb
    case (now.state)
      REPLY_ADDRESS: reply_out = {1'b0, reply_address_byte};
      REPLY_HEADER:  reply_out = {1'b0, reply_byte};
      READ_DATA:     reply_out = {1'b0, now.word[31:24]};
      REPLY_CRC:     reply_out = {1'b0, now.crc};
      REPLY_ABORT:   reply_out = 9'h101;
      default:       reply_out = 9'h100;
    endcase

  // SEQUENCER
  sequencer_t       next;
  logic [TIMER-1:0] timer_next;
  logic             read_done;
  logic [17:0]      word_address;

  assign word_address = now.address[17:0] + (increment ? {5'd0, now.count, 2'b00} : 18'd0);
  assign read_done    = now.count == now.length[12:2];

  always_comb begin
    next              = now;
    next.reg_wr_en    = 1'b0;
    next.reg_rd_en    = 1'b0;
    next.buffer_write = 1'b0;
    timer_next     = now.state == IDLE ? '0 : timer_now + 1'b1;

    // The reply byte is loaded whenever none is waiting. It is read only
    // while out_valid is set, so the byte of every state can be loaded.
    if (!now.out_valid) next.out_data = reply_out;

    if (in_pop) begin
      next.held_valid = 1'b1;
      next.held       = in_data;
    end else if (accepting) begin
      next.held_valid = 1'b0;
    end

    case (now.state)
      IDLE:
        if (byte_in) begin
          next.target = data_in;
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
            next.status = 8'hFF;
            next.state  = SKIP;
          end
          if (now.index == 5'd2) next.instruction = data_in;
          if (now.index == 5'd3) next.key = data_in;
          // The reply goes out from the first reply address byte that is
          // not zero, found here as the bytes arrive.
          if (now.index >= 5'd4 && now.index < fixed) begin
            next.reply_address = reply_address_next;
            if (!now.reply_found && data_in != 8'd0) begin
              next.reply_found = 1'b1;
              next.reply_start = 4'(now.index - 5'd4);
            end
          end
          case (field)
            5'd0:  next.initiator          = data_in;
            5'd1:  next.transaction[15:8]  = data_in;
            5'd2:  next.transaction[7:0]   = data_in;
            5'd3:  next.extended           = data_in;
            5'd4:  next.address[31:24]     = data_in;
            5'd5:  next.address[23:16]     = data_in;
            5'd6:  next.address[15:8]      = data_in;
            5'd7:  next.address[7:0]       = data_in;
            5'd8:  next.length[23:16]      = data_in;
            5'd9:  next.length[15:8]       = data_in;
            5'd10: next.length[7:0]        = data_in;
            default: ;
          endcase
          if (now.index == header_length - 5'd1 && now.index >= 5'd15) next.state = CHECK;
        end

      // The header checks take a cycle of their own, from registered fields
      // and the CRC remainder. A bad header CRC or a packet that is not a
      // command is dropped without a reply, since its reply fields cannot be
      // trusted.
      CHECK: begin
        next.count  = '0;
        next.crc    = '0;
        next.status = header_status;
        if (now.crc != 8'd0 || now.instruction[7:6] != 2'b01) begin
          next.status = 8'hFF;
          next.state  = SKIP;
        end else if (header_status != STATUS_OK) begin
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
          next.index  = {1'b0, now.reply_start};
          next.state  = REPLY_ADDRESS;
        end else if (byte_in) begin
          next.crc  = crc_in;
          next.word = {now.word[23:0], data_in};
          next.buffer_write = now.count != now.length[10:0] && now.count[1:0] == 2'b11;
          if (now.count == now.length[10:0]) begin
            next.status = crc_in == 8'd0 ? STATUS_OK : STATUS_DATA_CRC;
            next.state  = TAIL;
          end else begin
            next.count = now.count + 11'd1;
          end
        end

      TAIL:
        if (end_in) begin
          if (eep_in) next.status = STATUS_EEP;
          next.count = '0;
          next.index = {1'b0, now.reply_start};
          if (!eep_in && now.status == STATUS_OK && is_write) next.state = APPLY;
          else                                                next.state = REPLY_ADDRESS;
        end else if (byte_in) begin
          next.status = STATUS_TOO_MUCH;
          next.state  = SKIP;
        end

      SKIP:
        if (end_in) begin
          next.index = {1'b0, now.reply_start};
          next.count = '0;
          if (now.status == 8'hFF) next.state = IDLE;
          else                     next.state = REPLY_ADDRESS;
        end

      // The last word is followed by one idle cycle, so that the end is
      // found by the same compare as in READ_FETCH, without an adder.
      APPLY:
        if (read_done) begin
          next.state = REPLY_ADDRESS;
        end else begin
          next.reg_wr_en   = 1'b1;
          next.reg_wr_addr = word_address;
          next.reg_wr_data = buffer_read_data;
          next.count       = now.count + 11'd1;
        end

      REPLY_ADDRESS:
        if (!wants_reply || !link_run) begin
          next.state = IDLE;
        end else if (now.index == fixed - 5'd4 || !now.reply_found) begin
          next.index = '0;
          next.crc   = '0;
          next.state = REPLY_HEADER;
        end else if (out_taken) begin
          next.out_valid = 1'b0;
          next.index     = now.index + 5'd1;
        end else if (!now.out_valid) begin
          next.out_valid = 1'b1;
        end

      REPLY_HEADER:
        if (!link_run) begin
          next.out_valid = 1'b0;
          next.state     = IDLE;
        end else if (out_taken) begin
          next.out_valid = 1'b0;
          next.crc       = crc8(now.crc, now.out_data[7:0]);
          next.index     = now.index + 5'd1;
          if (now.index == reply_length - 5'd1) begin
            next.count = '0;
            next.crc   = '0;
            if (is_write)                      next.state = REPLY_END;
            else if (now.status != STATUS_OK)  next.state = REPLY_CRC;
            else                               next.state = READ_FETCH;
          end
        end else if (!now.out_valid) begin
          next.out_valid = 1'b1;
        end

      // A word is requested once (index 31 marks it outstanding) and taken
      // only while it is outstanding. A register file that has not answered
      // within READ_WAIT_CYCLES ends the reply with an EEP.
      READ_FETCH:
        if (!link_run) begin
          next.state = IDLE;
        end else if (read_done) begin
          next.state = REPLY_CRC;
        end else if (now.index != 5'd31) begin
          next.reg_rd_en   = 1'b1;
          next.reg_rd_addr = word_address;
          next.index       = 5'd31;
          next.read_wait   = '0;
        end else if (reg_rd_valid) begin
          next.word  = reg_rd_data;
          next.index = '0;
          next.state = READ_DATA;
        end else if (now.read_wait == 8'(READ_WAIT_CYCLES - 1)) begin
          next.state = REPLY_ABORT;
        end else begin
          next.read_wait = now.read_wait + 8'd1;
        end

      READ_DATA:
        if (!link_run) begin
          next.out_valid = 1'b0;
          next.state     = IDLE;
        end else if (out_taken) begin
          next.out_valid = 1'b0;
          next.crc       = crc8(now.crc, now.out_data[7:0]);
          next.word      = {now.word[23:0], 8'd0};
          next.index     = now.index + 5'd1;
          if (now.index == 5'd3) begin
            next.count = now.count + 11'd1;
            next.index = '0;
            next.state = READ_FETCH;
          end
        end else if (!now.out_valid) begin
          next.out_valid = 1'b1;
        end

      REPLY_CRC:
        if (!link_run) begin
          next.out_valid = 1'b0;
          next.state     = IDLE;
        end else if (out_taken) begin
          next.out_valid = 1'b0;
          next.state     = REPLY_END;
        end else if (!now.out_valid) begin
          next.out_valid = 1'b1;
        end

      REPLY_END, REPLY_ABORT:
        if (!link_run) begin
          next.out_valid = 1'b0;
          next.state     = IDLE;
        end else if (out_taken) begin
          next.out_valid = 1'b0;
          next.state     = IDLE;
        end else if (!now.out_valid) begin
          next.out_valid = 1'b1;
        end

      default: next.state = IDLE;
    endcase

    if (now.state == IDLE) next.reply_found = 1'b0;

    // PACKET TIME-OUT
    // Whatever the state, a packet that has not finished in time is given
    // up, so an upset in this state machine cannot end register access.
    if (now.state != IDLE && timer_now == TIMER'(TIMEOUT_CYCLES)) begin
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
