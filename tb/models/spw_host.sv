// SpaceWire host at bit level: link start, credit, packets and injected faults.
`timescale 1ns/1ps
module spw_host #(
  parameter real RUN_BIT_NS   = 10.0,      // bit period in Run
  parameter real START_BIT_NS = 100.0,     // bit period before Run
  parameter real JITTER_NS    = 0.0        // peak jitter of every bit edge
) (
  output logic dout,
  output logic sout,
  input  logic din,
  input  logic sin
);
  typedef enum int { RESET, WAIT, STARTED, CONNECTING, RUN } state_t;
  localparam int END_EOP = 256, END_EEP = 257;

  state_t  state = RESET;
  bit      hold = 1'b0;                    // stay silent in RESET while set
  bit      freeze = 1'b0;                  // a silent transmitter leaves the lines as they are
  bit      error_seen = 1'b0;
  int      restarts = 0;                   // entries to RESET after the first start
  int      protocol_errors = 0;            // faults of the far end seen here
  /* verilator lint_off UNUSEDSIGNAL */
  string   last_error = "";                // for the unit testbench's reports
  /* verilator lint_on UNUSEDSIGNAL */

  // TRANSMIT STATE
  int      tx_queue [$];                   // N-chars, END_EOP and END_EEP for the ends
  int      tx_credit = 0;                  // N-chars the far end allows
  int      outstanding = 0;                // N-chars allowed to the far end
  bit      tx_on = 1'b0;
  bit      flip_parity = 1'b0;
  bit      send_escape_error = 1'b0;      // ESC followed by EOP, once
  int      credit_limit = 56;              // N-chars the far end may have outstanding
  bit      tx_parity = 1'b0;

  // RECEIVE STATE
  bit      rx_on = 1'b0;
  bit      rx_bits [$];
  bit      aligned = 1'b0, escape = 1'b0, rx_parity = 1'b0;
  bit      got_null = 1'b0, got_fct = 1'b0;
  realtime last_edge = 0;
  /* verilator lint_off UNUSEDSIGNAL */
  realtime edge_interval = 0;              // bit period as received
  /* verilator lint_on UNUSEDSIGNAL */
  bit      armed = 1'b0;
  byte unsigned packet [$];
  byte unsigned packets [$][$];
  bit      packet_eep [$];

  bit d_line = 1'b0, s_line = 1'b0;

  assign dout = d_line;
  assign sout = s_line;

  // CONTROL
  task automatic fail(input string why);
    if (!error_seen) last_error = why;
    error_seen = 1'b1;
  endtask

  task automatic send_packet(input byte unsigned bytes [$], input bit eop = 1'b1);
    foreach (bytes[i]) tx_queue.push_back(int'(bytes[i]));
    if (eop) tx_queue.push_back(END_EOP);
  endtask

  function automatic bit link_up();
    return state == RUN;
  endfunction

  // TRANSMITTER
  function automatic realtime bit_time();
    real jitter;
    jitter = JITTER_NS * ((real'($urandom_range(2000)) / 1000.0) - 1.0);
    return (state == RUN ? RUN_BIT_NS : START_BIT_NS) + jitter;
  endfunction

  // bits[0] goes first
  task automatic send_bits(input logic [9:0] bits, input int count);
    for (int i = 0; i < count; i++) begin
      if (!tx_on) return;
      if (bits[i] == d_line) s_line = !s_line;
      else                   d_line = bits[i];
      #(bit_time());
    end
  endtask

  task automatic send_control(input bit [1:0] code);   // {first, second} code bit
    logic [9:0] bits;
    bits = {6'd0, code[0], code[1], 1'b1, tx_parity ^ flip_parity};
    flip_parity = 1'b0;
    tx_parity = code[1] ^ code[0];
    send_bits(bits, 4);
  endtask

  task automatic send_data(input byte unsigned value);
    logic [9:0] bits;
    bits = {value, 1'b0, !tx_parity ^ flip_parity};
    flip_parity = 1'b0;
    tx_parity = ^value;
    send_bits(bits, 10);
  endtask

  // The first character after the transmitter starts is always a NULL, so
  // the far end is aligned before any FCT.
  bit null_sent = 1'b0;

  initial begin : transmit
    forever begin
      if (!tx_on) begin
        if (!freeze) begin
          d_line = 1'b0;
          s_line = 1'b0;
        end
        tx_parity = 1'b0;
        null_sent = 1'b0;
        #1;
      end else if (send_escape_error && null_sent) begin
        send_escape_error = 1'b0;
        send_control(2'b11);
        send_control(2'b01);
      end else if ((state == CONNECTING || state == RUN) && outstanding + 8 <= credit_limit && null_sent) begin
        outstanding += 8;
        send_control(2'b00);
      end else if (state == RUN && tx_credit > 0 && tx_queue.size() > 0) begin
        int value;
        value = tx_queue.pop_front();
        tx_credit--;
        if (value == END_EOP)      send_control(2'b01);
        else if (value == END_EEP) send_control(2'b10);
        else                       send_data(byte'(value));
      end else begin
        send_control(2'b11);
        send_control(2'b00);
        null_sent = 1'b1;
      end
    end
  end

  // RECEIVER
  // Every change of D xor S is a new bit with the value of D.
  task automatic take_char(input bit flag, input bit [7:0] value);
    if (escape) begin
      escape = 1'b0;
      if (flag && value[1:0] == 2'b00) got_null = 1'b1;
      else if (flag) fail("escape error");
      return;
    end
    if (flag && value[1:0] == 2'b11) begin
      escape = 1'b1;
    end else if (flag && value[1:0] == 2'b00) begin
      got_fct = 1'b1;
      if (state != CONNECTING && state != RUN) fail("FCT before the NULL handshake");
      tx_credit += 8;
      if (tx_credit > 56) begin
        protocol_errors++;
        fail("credit above 56");
      end
    end else begin
      if (state != RUN) fail("N-char outside Run");
      if (outstanding == 0) begin
        protocol_errors++;
        fail("N-char without credit");
      end
      outstanding--;
      if (!flag) begin
        packet.push_back(value);
      end else begin
        packets.push_back(packet);
        packet_eep.push_back(value[1:0] == 2'b10);
        packet = {};
      end
    end
  endtask

  always @(din or sin) begin
    if (rx_on) begin
      edge_interval = $realtime - last_edge;
      last_edge = $realtime;
      armed = 1'b1;
      rx_bits.push_back(din);
      if (!aligned) begin
        if (rx_bits.size() > 8) void'(rx_bits.pop_front());
        if (rx_bits.size() == 8 && rx_bits[1] && rx_bits[2] && rx_bits[3] && !rx_bits[4] &&
            rx_bits[5] && !rx_bits[6] && !rx_bits[7]) begin
          aligned = 1'b1;
          got_null = 1'b1;
          rx_parity = 1'b0;
          rx_bits = {};
        end
      end else if (rx_bits.size() >= 2 && rx_bits.size() == (rx_bits[1] ? 4 : 10)) begin
        bit [7:0] value;
        value = '0;
        if (rx_bits[1]) value[1:0] = {rx_bits[2], rx_bits[3]};
        else for (int i = 0; i < 8; i++) value[i] = rx_bits[2 + i];
        if (rx_parity ^ rx_bits[0] ^ rx_bits[1] != 1'b1) begin
          protocol_errors++;
          fail("parity error");
        end
        rx_parity = rx_bits[1] ? value[1] ^ value[0] : ^value;
        take_char(rx_bits[1], value);
        rx_bits = {};
      end
    end
  end

  // Disconnect: no edge for 850 ns once the first bit has arrived.
  always begin
    #50;
    if (rx_on && armed && $realtime - last_edge > 850.0) fail("disconnect");
  end

  // LINK STATE MACHINE
  task automatic wait_for(input realtime limit, ref bit condition);
    realtime start;
    start = $realtime;
    while (!condition && !error_seen && $realtime - start < limit) #10;
  endtask

  initial begin : link
    bit first;
    first = 1'b1;
    forever begin
      state = RESET;
      tx_on = 1'b0;
      rx_on = 1'b0;
      if (!first) restarts++;
      first = 1'b0;
      #6400;
      while (hold) #100;
      error_seen = 1'b0;
      rx_bits = {};
      aligned = 1'b0;
      escape = 1'b0;
      armed = 1'b0;
      got_null = 1'b0;
      got_fct = 1'b0;
      tx_credit = 0;
      outstanding = 0;
      tx_queue = {};
      if (packet.size() != 0) begin
        packets.push_back(packet);
        packet_eep.push_back(1'b1);
        packet = {};
      end
      state = WAIT;
      rx_on = 1'b1;
      #12800;
      if (error_seen) continue;
      state = STARTED;
      tx_on = 1'b1;
      wait_for(12800, got_null);
      if (error_seen || !got_null) continue;
      state = CONNECTING;
      wait_for(12800, got_fct);
      if (error_seen || !got_fct) continue;
      state = RUN;
      while (!error_seen && !hold) #10;
    end
  end
endmodule
