// Reply fields, read word, reply bytes and reply CRC of the RMAP target, single and driven from the voted sequencer.
module spw_rmap_reply
  import spw_rmap_pkg::*;
(
  input  logic        clk,                 // clk_sys
  input  logic        rst,
  input  sequencer_t  now,                 // voted sequencer state
  input  logic        out_taken,
  input  logic [31:0] reg_rd_data,
  input  logic        reg_rd_valid,

  output logic [8:0]  out_data,
  output logic        reply_found,         // a reply address byte is not zero
  output logic [3:0]  reply_start          // the first such byte
);
  localparam logic [3:0] STATUS_OK = 4'd0;

  function automatic logic [7:0] crc8(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] c;
    c = crc ^ data;
    for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 8'hE0 : c >> 1;
    return c;
  endfunction

  // COMMAND FIELDS
  logic       is_write, capture;
  logic [4:0] fixed, field, reply_length;
  logic [7:0] data_in;

  assign is_write     = now.instruction[5];
  assign fixed        = 5'd4 + {1'b0, now.instruction[1:0], 2'b00};
  assign field        = now.index - fixed;
  assign reply_length = is_write ? 5'd8 : 5'd12;
  assign data_in      = now.held[7:0];
  assign capture      = now.state == HEADER && now.held_valid && !now.held[8];

  // REPLY FIELDS
  // The reply goes out from the first reply address byte that is not zero,
  // found here as the bytes arrive.
  (* ram_style = "distributed" *)
  logic [7:0]       reply_address [16];
  logic [7:0]       target, initiator;
  logic [15:0]      transaction;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_found <= 1'b0;
      reply_start <= '0;
    end else if (now.state == IDLE) begin
      reply_found <= 1'b0;
    end else if (capture && now.index >= 5'd4 && now.index < fixed && !reply_found && data_in != 8'd0) begin
      reply_found <= 1'b1;
      reply_start <= 4'(now.index - 5'd4);
    end

    if (now.state == IDLE && now.held_valid && !now.held[8]) target <= data_in;

    if (capture) begin
      if (now.index >= 5'd4 && now.index < fixed) reply_address[4'(now.index - 5'd4)] <= data_in;
      case (field)
        5'd0:    initiator         <= data_in;
        5'd1:    transaction[15:8] <= data_in;
        5'd2:    transaction[7:0]  <= data_in;
        default: ;
      endcase
    end
  end

  // REPLY BYTES
  logic [7:0] header_byte, header_byte_held, address_byte_held, reply_crc;

  always_comb
    case (now.index)
      5'd0:    header_byte = initiator;
      5'd1:    header_byte = 8'h01;
      5'd2:    header_byte = {2'b00, now.instruction[5:0]};
      5'd3:    header_byte = {4'd0, now.status};
      5'd4:    header_byte = target;
      5'd5:    header_byte = transaction[15:8];
      5'd6:    header_byte = transaction[7:0];
      5'd7:    header_byte = is_write ? reply_crc : 8'h00;
      // a read that passed its checks is 1,024 bytes at most
      5'd8:    header_byte = 8'h00;
      5'd9:    header_byte = now.status == STATUS_OK ? {3'b000, now.length[12:8]} : 8'h00;
      5'd10:   header_byte = now.status == STATUS_OK ? now.length[7:0] : 8'h00;
      default: header_byte = reply_crc;
    endcase

  // READ WORD
  // Taken while a word is outstanding and shifted out a byte at a time.
  logic [31:0] read_word;

  always_ff @(posedge clk)
    if (now.state == READ_FETCH && now.index == 5'd31 && reg_rd_valid)
      read_word <= reg_rd_data;
    else if (now.state == READ_DATA && out_taken)
      read_word <= {read_word[23:0], 8'd0};

  // REPLY CRC
  // The CRC is taken over the byte that was selected, not over out_data, so
  // an upset in out_data is a CRC error at the host.
  logic [7:0] crc_byte;

  assign crc_byte = now.state == READ_DATA ? read_word[31:24] : header_byte_held;

  always_ff @(posedge clk)
    if (rst || now.state == REPLY_ADDRESS)
      reply_crc <= '0;
    else if (out_taken && now.state == REPLY_HEADER && now.index == reply_length - 5'd1)
      reply_crc <= '0;
    else if (out_taken && (now.state == REPLY_HEADER || now.state == READ_DATA))
      reply_crc <= crc8(reply_crc, crc_byte);

  // OUTPUT REGISTER
  // The multiplexed bytes are registered every cycle, and the sequencer
  // offers a byte only after its index has been still for a cycle, so
  // out_data is loaded from registers through a short select.
  always_ff @(posedge clk) begin
    header_byte_held  <= header_byte;
    address_byte_held <= reply_address[now.index[3:0]];
    if (!now.out_valid)
      case (now.state)
        REPLY_ADDRESS: out_data <= {1'b0, address_byte_held};
        REPLY_HEADER:  out_data <= {1'b0, header_byte_held};
        READ_DATA:     out_data <= {1'b0, read_word[31:24]};
        REPLY_CRC:     out_data <= {1'b0, reply_crc};
        REPLY_ABORT:   out_data <= 9'h101;
        default:       out_data <= 9'h100;
      endcase
  end
endmodule
