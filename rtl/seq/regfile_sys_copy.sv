// One copy of the host registers, shadow handshake and read sequencer, with its own voter.
(* keep_hierarchy *)
module regfile_sys_copy
  import regfile_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int COPY = 0              // names the copy in the netlist
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [SYS_W-1:0]  state_in [3],
  output logic [SYS_W-1:0]  state,

  // handshakes from core copy COPY, and the synchronized copies of all three
  input  logic              ack_far,
  input  logic              tack_far,
  output logic              ack_near,
  output logic              tack_near,
  input  logic [2:0]        ack_in,
  input  logic [2:0]        tack_in,

  input  logic              wr_en,
  input  logic [17:0]       wr_addr,
  input  logic [31:0]       wr_data,
  input  logic              wr_open,            // a write command is being applied
  input  logic              rd_en,
  input  logic [17:12]      rd_addr,
  input  logic              writes_drained,     // no tap table write for 32 cycles
  input  logic              read_timeout,       // a table read open for 1023 cycles

  input  logic              wig_rd_valid
);
  // SYNCHRONIZERS
  sync_bit u_ack_sync  (.clk(clk), .rst(rst), .d(ack_far),  .q(ack_near));
  sync_bit u_tack_sync (.clk(clk), .rst(rst), .d(tack_far), .q(tack_near));

  // VOTERS
  sys_state_t voted, next;
  logic [1:0] acks;

  tmr_vote #(.WIDTH(SYS_W)) u_vote (.a(state_in[0]), .b(state_in[1]), .c(state_in[2]), .y(voted));
  tmr_vote #(.WIDTH(2)) u_ack_vote (
    .a({ack_in[0], tack_in[0]}), .b({ack_in[1], tack_in[1]}), .c({ack_in[2], tack_in[2]}), .y(acks)
  );

  // NEXT STATE
  always_comb begin
    next           = voted;
    next.rd_valid  = 1'b0;
    next.wig_rd_en = 1'b0;

    // host writes
    if (wr_en && wr_addr[17:8] == 10'd0) begin
      case (wr_addr[7:0])
        8'h04: {next.trigger_enable, next.sensor_enable, next.scrub_enable} = wr_data[2:0];
        8'h08: next.regs.sat_level     = wr_data[11:0];
        8'h0C: next.regs.ishift        = wr_data[23:0];
        8'h10: next.regs.tex_threshold = wr_data[16:0];
        8'h14: {next.regs.ur2, next.regs.ur1} = wr_data;
        8'h18: begin
          next.regs.n1     = wr_data[2:0];
          next.regs.n2     = wr_data[6:4];
          next.regs.w1     = wr_data[12:8];
          next.regs.ashift = wr_data[19:16];
          next.regs.eshift = wr_data[23:20];
        end
        8'h1C: {next.regs.wig_bank, next.regs.tap_bank} = wr_data[1:0];
        8'h20: next.trigger_period = wr_data;
        default: ;
      endcase
    end

    // shadow handshake
    // The bundle is taken only between write commands, so a frame start
    // sees every register of a command or none of them.
    if (!voted.busy && !wr_en && !wr_open) begin
      next.bundle = voted.regs;
      next.req    = !voted.req;
      next.busy   = 1'b1;
    end else if (voted.busy && acks[1] == voted.req) begin
      next.busy = 1'b0;
    end

    // read sequencer
    case (voted.rd_state)
      R_IDLE:
        if (rd_en) begin
          if (rd_addr[17:15] == 3'b010) begin
            next.rd_state = R_TAP_HOLD;
          end else if (rd_addr[17:12] == 6'b100000) begin
            next.rd_state  = R_WIG_WAIT;
            next.wig_rd_en = 1'b1;
          end else begin
            next.rd_valid = 1'b1;
          end
        end

      // The read waits until every earlier table write has left the crossing
      // FIFO (16 words at one per core cycle), so it never overtakes one.
      R_TAP_HOLD:
        if (writes_drained && acks[0] == voted.treq) begin
          next.treq     = !voted.treq;
          next.rd_state = R_TAP_WAIT;
        end

      R_TAP_WAIT:
        if (acks[0] == voted.treq) begin
          next.rd_valid = 1'b1;
          next.rd_state = R_IDLE;
        end

      default:
        if (wig_rd_valid) begin
          next.rd_valid = 1'b1;
          next.rd_state = R_IDLE;
        end
    endcase

    // A table read that gets no answer, because the far side is in reset,
    // is closed rather than holding the RMAP target. The reply register
    // gives zero for it.
    if (voted.rd_state != R_IDLE && read_timeout) begin
      next.rd_valid = 1'b1;
      next.rd_state = R_IDLE;
    end
  end

  // STATE
  function automatic sys_state_t reset_value();
    sys_state_t value;
    value                = '0;
    value.scrub_enable   = 1'b1;
    value.sensor_enable  = 1'b1;
    value.trigger_enable = 1'b1;
    value.trigger_period = 32'd3_333_333;
    value.regs           = SHADOW_RESET;
    return value;
  endfunction

  (* keep *) logic [SYS_W-1:0] stored;

  always_ff @(posedge clk or posedge rst)
    if (rst) stored <= reset_value();
    else     stored <= next;

  assign state = stored;
endmodule
