// Link framer in clk_sys: header, line and trailer packets with CRC-32.
module link_framer #(
  parameter int WIDTH = 640
) (
  input  logic        clk,              // clk_sys
  input  logic        rst,

  // PIXEL STREAM
  input  logic        pu_valid,
  output logic        pu_ready,
  input  logic [15:0] pu_range,
  input  logic [7:0]  pu_conf,
  input  logic [8:0]  pu_row,
  input  logic        pu_sol,
  input  logic        pu_eol,
  input  logic [2:0]  pu_status,

  // SEQUENCER
  input  logic        lk_frame_start,
  input  logic [15:0] lk_frame_number,
  input  logic [9:0]  lk_rows,
  input  logic [15:0] lk_ur1,
  input  logic [15:0] lk_ur2,
  input  logic [7:0]  lk_sensor_frame,
  input  logic        lk_frame_end,
  input  logic [15:0] lk_line_errors,
  input  logic [15:0] lk_err_single,
  input  logic [15:0] lk_err_double,
  input  logic        lk_cut,
  output logic        lk_frame_done,
  output logic        link_waiting,

  // LINK STATE, crossed from clk_io
  input  logic        link_up,
  input  logic        link_ready,
  input  logic [7:0]  link_credit,

  // CROSSING FIFO
  output logic        fifo_write,
  output logic [17:0] fifo_data,        // {sop, eop, odd byte, even byte}
  input  logic        fifo_full,
  output logic        fifo_flush
);
  typedef enum logic [2:0] {
    S_IDLE, S_HEADER, S_LINE_WAIT, S_LINE, S_DRAIN, S_TRAILER
  } state_t;

  typedef enum logic [1:0] { P_HEAD, P_PIXEL, P_STATUS, P_CRC } part_t;

  state_t      state;
  part_t       part;
  logic [4:0]  index;                   // byte of a header, trailer, line head or CRC
  logic [1:0]  sub;                     // byte of a pixel
  logic [127:0] fields;                 // header or trailer bytes before the CRC
  logic [31:0] crc;

  // frame
  logic [15:0] frame_number;
  logic        end_seen, cut_seen, lost;
  logic [15:0] lines_sent;
  logic        all_valid;
  logic [15:0] line_errors, err_single, err_double;

  // line
  logic [8:0]  row;
  logic [15:0] pixel_range;
  logic [7:0]  pixel_conf;
  logic        pixel_eol;
  logic [2:0]  pixel_status;

  logic [127:0] trailer_fields;
  logic [15:0] line_errors_now, err_single_now, err_double_now;
  logic        cut_now, valid_now, line_error_now, memory_error_now;

  // CREDIT WINDOW
  logic [7:0] sequence_number;
  logic [7:0] distance;
  logic       window_open;
  logic       link_was_up;

  // The window is registered. It lags the line count by one cycle, and two
  // line starts are always more than 3W cycles apart.
  assign distance = link_credit - sequence_number;

  always_ff @(posedge clk)
    window_open <= link_up && distance != 8'd0 && !distance[7];

  // CRC-32, reflected
  function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] next;
    next = value ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  // BYTE SOURCE
  logic       byte_valid, byte_first, byte_last, byte_crc;
  logic [7:0] byte_value;
  logic       have_even;
  logic       byte_accept;
  logic       advance;
  logic [31:0] crc_out;

  assign crc_out = ~crc;

  logic [7:0] row_low, row_high, range_low, range_high;

  assign range_low    = pixel_range[7:0];
  assign range_high   = pixel_range[15:8];
  assign row_low      = row[7:0];
  assign row_high     = {7'd0, row[8]};

  always_comb begin
    byte_valid = 1'b0;
    byte_first = 1'b0;
    byte_last  = 1'b0;
    byte_crc   = 1'b0;
    byte_value = 8'h00;
    case (state)
      S_HEADER, S_TRAILER: begin
        byte_valid = 1'b1;
        byte_first = index == 5'd0;
        byte_last  = index == 5'd19;
        byte_crc   = index >= 5'd16;
        byte_value = fields[7:0];
      end
      S_LINE: begin
        case (part)
          P_HEAD: begin
            byte_valid = 1'b1;
            byte_first = index == 5'd0;
            byte_value = (index == 5'd0) ? 8'h02 : (index == 5'd1) ? row_low : row_high;
          end
          P_PIXEL: begin
            byte_valid = (sub != 2'd2) || pixel_eol || pu_valid;
            byte_value = (sub == 2'd0) ? range_low : (sub == 2'd1) ? range_high : pixel_conf;
          end
          P_STATUS: begin
            byte_valid = 1'b1;
            byte_value = {5'd0, pixel_status};
          end
          default: begin
            byte_valid = 1'b1;
            byte_crc   = 1'b1;
            byte_last  = index == 5'd3;
            byte_value = 8'h00;
          end
        endcase
      end
      default: ;
    endcase
  end

  // BYTE STAGE
  // Bytes pass one register before the CRC and the pair packer. CRC bytes
  // are placeholders until here, where the CRC of every earlier byte is known.
  logic       stage_valid, stage_first, stage_last, stage_crc, stage_take;
  logic [7:0] stage_value, stage_out;
  logic [1:0] stage_crc_index;

  assign stage_take  = stage_valid && !(have_even && fifo_full) && !fifo_flush;
  assign byte_accept = !stage_valid || stage_take;
  assign advance     = byte_valid && byte_accept && link_up;
  assign stage_out   = stage_crc ? crc_out[8 * stage_crc_index +: 8] : stage_value;

  always_ff @(posedge clk) begin
    if (rst || fifo_flush) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid     <= 1'b1;
      stage_value     <= byte_value;
      stage_first     <= byte_first;
      stage_last      <= byte_last;
      stage_crc       <= byte_crc;
      stage_crc_index <= index[1:0];
    end else if (stage_take) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (stage_take && !stage_crc)
      crc <= crc_byte(stage_first ? 32'hFFFFFFFF : crc, stage_value);

  // PAIR PACKER
  logic [7:0] even_byte;
  logic       even_first;

  always_ff @(posedge clk) begin
    if (rst || fifo_flush) begin
      have_even <= 1'b0;
    end else if (stage_take) begin
      have_even <= !have_even;
      if (!have_even) begin
        even_byte  <= stage_out;
        even_first <= stage_first;
      end
    end
  end

  assign fifo_write = stage_take && have_even;
  assign fifo_data  = {even_first, stage_last, stage_out, even_byte};

  // PIXEL HANDSHAKE
  logic line_start;

  assign line_start = state == S_LINE_WAIT && link_up && !end_seen && !cut_seen &&
                      !lk_frame_end && !lk_cut && pu_valid && pu_sol && window_open;

  always_comb begin
    pu_ready = 1'b0;
    case (state)
      S_LINE_WAIT: pu_ready = line_start || (link_up && pu_valid && !pu_sol);
      S_LINE:      pu_ready = part == P_PIXEL && sub == 2'd2 && !pixel_eol && advance;
      S_DRAIN:     pu_ready = 1'b1;
      default:     pu_ready = 1'b0;
    endcase
  end

  assign link_waiting = state == S_LINE_WAIT && pu_valid && pu_sol && !window_open;

  // FRAME STATE
  logic lose_link;

  assign lose_link = !link_up && (state == S_HEADER || state == S_LINE_WAIT ||
                                  state == S_LINE || state == S_TRAILER);

  always_ff @(posedge clk) begin
    lk_frame_done <= 1'b0;
    fifo_flush    <= 1'b0;
    if (rst) begin
      state           <= S_IDLE;
      link_was_up     <= 1'b0;
      sequence_number <= '0;
      end_seen        <= 1'b0;
      cut_seen        <= 1'b0;
      lost            <= 1'b0;
      fifo_flush      <= 1'b1;
    end else begin
      link_was_up <= link_up;
      if (link_up && !link_was_up) sequence_number <= '0;
      if (!link_up && link_was_up) fifo_flush <= 1'b1;

      if (state != S_IDLE) begin
        if (lk_frame_end) end_seen <= 1'b1;
        if (lk_cut) cut_seen <= 1'b1;
      end

      if (pu_valid && pu_ready && state == S_LINE_WAIT && line_start) begin
        sequence_number <= sequence_number + 8'd1;
        lines_sent      <= lines_sent + 16'd1;
      end

      if (lose_link) begin
        // the frame is abandoned and no trailer is sent
        lost <= 1'b1;
        if (state == S_TRAILER) begin
          state         <= S_IDLE;
          lk_frame_done <= 1'b1;
        end else begin
          state <= S_DRAIN;
        end
      end else begin
        case (state)
          S_IDLE: begin
            end_seen <= 1'b0;
            cut_seen <= 1'b0;
            lost     <= 1'b0;
            if (lk_frame_start) begin
              frame_number     <= lk_frame_number;
              lines_sent       <= '0;
              all_valid        <= 1'b1;
              index            <= '0;
              fields           <= {32'd0, lk_sensor_frame, lk_ur2, lk_ur1, 6'd0, lk_rows,
                                   16'(WIDTH), lk_frame_number, 8'h01};
              if (link_up && link_ready) begin
                state <= S_HEADER;
              end else begin
                state <= S_DRAIN;
                lost  <= 1'b1;
              end
            end
          end

          S_HEADER: if (advance) begin
            index  <= index + 5'd1;
            fields <= fields >> 8;
            if (byte_last) state <= S_LINE_WAIT;
          end

          S_LINE_WAIT: begin
            if (end_seen || lk_frame_end) begin
              state  <= S_TRAILER;
              index  <= '0;
              fields <= trailer_fields;
            end else if (cut_seen || lk_cut) begin
              state <= S_DRAIN;
            end else if (line_start) begin
              state        <= S_LINE;
              part         <= P_HEAD;
              index        <= '0;
              row          <= pu_row;
              pixel_range  <= pu_range;
              pixel_conf   <= pu_conf;
              pixel_eol    <= pu_eol;
              pixel_status <= pu_status;
            end
          end

          S_LINE: if (advance) begin
            case (part)
              P_HEAD: begin
                index <= index + 5'd1;
                if (index == 5'd2) begin
                  part <= P_PIXEL;
                  sub  <= 2'd0;
                end
              end
              P_PIXEL: begin
                if (sub != 2'd2) begin
                  sub <= sub + 2'd1;
                end else if (pixel_eol) begin
                  part <= P_STATUS;
                end else begin
                  sub          <= 2'd0;
                  pixel_range  <= pu_range;
                  pixel_conf   <= pu_conf;
                  pixel_eol    <= pu_eol;
                  pixel_status <= pu_status;
                end
              end
              P_STATUS: begin
                part             <= P_CRC;
                index            <= '0;
                all_valid        <= all_valid & pixel_status[0];
              end
              default: begin
                index <= index + 5'd1;
                if (byte_last) state <= S_LINE_WAIT;
              end
            endcase
          end

          S_DRAIN: begin
            if (end_seen || lk_frame_end) begin
              if (lost) begin
                state         <= S_IDLE;
                lk_frame_done <= 1'b1;
              end else begin
                state  <= S_TRAILER;
                index  <= '0;
                fields <= trailer_fields;
              end
            end
          end

          S_TRAILER: if (advance) begin
            index  <= index + 5'd1;
            fields <= fields >> 8;
            if (byte_last) begin
              state         <= S_IDLE;
              lk_frame_done <= 1'b1;
            end
          end

          default: state <= S_IDLE;
        endcase
      end
    end
  end

  // TRAILER FIELDS
  // Taken when the frame end arrives, which is before the trailer's first byte.
  always_ff @(posedge clk)
    if (lk_frame_end && state != S_IDLE) begin
      line_errors <= lk_line_errors;
      err_single  <= lk_err_single;
      err_double  <= lk_err_double;
    end

  assign trailer_fields = {32'd0, err_double_now, err_single_now, line_errors_now, lines_sent,
                           4'd0, memory_error_now, line_error_now, cut_now, valid_now,
                           frame_number, 8'h03};

  assign line_errors_now  = lk_frame_end ? lk_line_errors : line_errors;
  assign err_single_now   = lk_frame_end ? lk_err_single : err_single;
  assign err_double_now   = lk_frame_end ? lk_err_double : err_double;
  // A frame that ends with fewer lines than its header gives is marked cut,
  // because an upset in the back end can end a frame early without a cut.
  assign cut_now          = cut_seen || (state == S_DRAIN) || lines_sent != 16'(lk_rows);
  assign valid_now        = !cut_now && all_valid && !memory_error_now;
  assign line_error_now   = line_errors_now != 16'd0;
  assign memory_error_now = err_double_now != 16'd0;
endmodule
