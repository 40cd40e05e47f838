// Output link receiver with packet checks and a credit-driven return lane.
`timescale 1ns/1ps
module link_rx
  import line_code_pkg::*;
#(
  parameter bit  STOP_ON_ERROR  = 1'b1,
  parameter real SAMPLE_DELAY   = 1000.0 / 600.0,  // ns after each lnk_clk edge, half a bit
  parameter real SAMPLE_SETUP   = 0.4,     // data stable around the sampling point, assumed
  parameter real SAMPLE_HOLD    = 0.4,
  parameter int  LOCK_SETS      = 8,       // training sets on both lanes before lock
  parameter real LANE_SKEW_MAX  = 33.4,    // ns between the start symbols of the two lanes
  parameter real RETURN_RATE    = 37.5,    // Mb/s
  parameter real RETURN_PPM     = 0.0,
  parameter int  CREDIT_LINES   = 8,
  parameter real FREE_PERIOD    = 32000.0, // ns per freed line
  parameter real HOLD_AT        = -1.0,    // ns, negative for never
  parameter real HOLD_FOR       = 0.0,
  parameter real DROP_AT        = -1.0,
  parameter real DROP_FOR       = 0.0,
  parameter real NOT_READY_AT   = -1.0,
  parameter real NOT_READY_FOR  = 0.0
) (
  input  logic       lnk_clk,
  input  logic [1:0] lnk_data,
  output logic       lnk_ret
);
  typedef byte unsigned packet_t [$];

  // SYMBOLS
  localparam logic [7:0] K28_1 = 8'h3c;
  localparam logic [7:0] K28_5 = 8'hbc;
  localparam logic [7:0] K27_7 = 8'hfb;
  localparam logic [7:0] K29_7 = 8'hfd;
  localparam logic [7:0] K30_7 = 8'hfe;
  localparam logic [7:0] D21_5 = 8'hb5;
  localparam logic [7:0] D10_2 = 8'h4a;

  // RUNTIME SETTINGS
  // Initialised where declared, so that a configure() call at time zero is never undone.
  int      credit_lines = CREDIT_LINES;
  realtime free_period = FREE_PERIOD;
  realtime hold_at = HOLD_AT;
  realtime hold_for = HOLD_FOR;
  realtime drop_at = DROP_AT;
  realtime drop_for = DROP_FOR;
  realtime not_ready_at = NOT_READY_AT;
  realtime not_ready_for = NOT_READY_FOR;
  realtime sample_delay = SAMPLE_DELAY;
  real     return_ppm = RETURN_PPM;
  string   instance_name = $sformatf("%m");

  // RESULTS SEEN BY THE TESTBENCH
  // Packets are handed over a whole frame at a time, when its trailer checks.
  packet_t packets [$];
  int      handed_over;         // packets put in the queue, for wait statements
  int      packet_count;        // packets received, dropped frames included
  int      line_packets;
  int      frames;              // frames handed over
  realtime frame_header_times [$];   // arrival of each handed-over frame's header
  realtime frame_trailer_times [$];  // and of its trailer
  realtime header_time;
  int      frames_dropped;      // partial frames dropped at a loss of lock
  int      errors;
  int      lock_count;
  int      lock_losses;
  int      file;

  // 8B/10B DECODE
  // Reverse tables, filled from the encoder for both starting disparities
  bit         valid_for [2][1024];
  logic [7:0] code_value [1024];
  bit         code_k [1024];

  function automatic bit is_control(input logic [7:0] value);
    return value == 8'h1c || value == 8'h3c || value == 8'h5c || value == 8'h7c ||
           value == 8'h9c || value == 8'hbc || value == 8'hdc || value == 8'hfc ||
           value == 8'hf7 || value == 8'hfb || value == 8'hfd || value == 8'hfe;
  endfunction

  initial begin
    for (int rd_start = 0; rd_start < 2; rd_start++)
      for (int symbol = 0; symbol < 512; symbol++) begin
        bit k;
        logic [9:0] code;
        k = symbol[8];
        if (k && !is_control(8'(symbol))) continue;
        code = 10'(encode(8'(symbol), k, rd_start[0]));
        if (valid_for[0][code] || valid_for[1][code])
          if (code_value[code] != 8'(symbol) || code_k[code] != k)
            $fatal(1, "link_rx: 8b/10b table collision at code %b", code);
        valid_for[rd_start][code] = 1'b1;
        code_value[code] = 8'(symbol);
        code_k[code] = k;
      end
  end

  // REPORTING
  // Windows in which an error is reported without stopping the simulation
  realtime tolerate_at [$];
  realtime tolerate_for [$];

  function automatic bit tolerated(input realtime now);
    foreach (tolerate_at[i]) if (now >= tolerate_at[i] && now < tolerate_at[i] + tolerate_for[i]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic tolerate(input realtime start, input realtime length);
    tolerate_at.push_back(start);
    tolerate_for.push_back(length);
  endtask

  task automatic report(input string what);
    errors++;
    if (tolerated($realtime)) $display("link_rx %s at %0.3f ns: %s, inside a disturbance window", instance_name,
                                       $realtime, what);
    else if (STOP_ON_ERROR) $fatal(1, "link_rx %s at %0.3f ns: %s", instance_name, $realtime, what);
    else $error("link_rx %s at %0.3f ns: %s", instance_name, $realtime, what);
  endtask

  // CRC-32
  function automatic logic [31:0] crc32(input byte unsigned data [$], input int length);
    logic [31:0] crc;
    crc = 32'hffffffff;
    for (int i = 0; i < length; i++) begin
      crc ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // LANE STATE
  // SEARCH looks for a comma, TRAIN counts training sets, READY has seen the
  // first idle after them. Lock needs both lanes READY.
  typedef enum int { SEARCH, TRAIN, READY } lane_state_t;

  lane_state_t lane_state [2];
  logic [9:0]  shift [2];
  int          bit_phase [2];
  int          set_position [2];   // next symbol of the training set, 0 to 3
  int          sets [2];
  bit          lane_rd [2];
  bit          after_comma [2];    // the last symbol outside a packet was K28.5
  bit          in_packet [2];
  realtime     packet_start [2];
  packet_t     lane_bytes [2];
  packet_t     lane_done [2][$];
  realtime     lane_done_start [2][$];

  bit          locked;
  bit          dropped;

  // FRAME STATE
  bit          in_frame;
  packet_t     frame_packets [$];

  // CREDIT STATE
  int granted;
  int lines_since_lock;
  int buffered;

  // SAMPLING
  // A lane is sampled sample_delay after each clock edge. The sample is taken
  // when the next edge arrives, from the lane's recent changes, which saves a
  // second wake-up per bit.
  realtime change_time [2][2];     // latest change first
  logic    value_before [2][2];    // lane value before each of those changes
  logic    lane_now [2];
  realtime last_edge;

  always @(lnk_data[0]) lane_changed(0, lnk_data[0]);
  always @(lnk_data[1]) lane_changed(1, lnk_data[1]);

  task automatic lane_changed(input bit lane, input logic value);
    change_time[lane][1] = change_time[lane][0];
    value_before[lane][1] = value_before[lane][0];
    change_time[lane][0] = $realtime;
    value_before[lane][0] = lane_now[lane];
    lane_now[lane] = value;
  endtask

  // Values settling at time zero are not edges.
  always @(lnk_clk) begin
    if ($realtime > 0.0) begin
      if (last_edge >= 0.0 && !dropped) begin
        logic sampled [2];
        realtime at;
        at = last_edge + sample_delay;
        for (int lane = 0; lane < 2; lane++) begin
          sampled[lane] = lane_now[lane];
          for (int i = 0; i < 2; i++) begin
            if (change_time[lane][i] > at) sampled[lane] = value_before[lane][i];
            if (change_time[lane][i] > at - SAMPLE_SETUP && change_time[lane][i] <= at)
              report($sformatf("lane %0d changed %0.3f ns before its sampling point", lane, at - change_time[lane][i]));
            if (change_time[lane][i] > at && change_time[lane][i] < at + SAMPLE_HOLD)
              report($sformatf("lane %0d changed %0.3f ns after its sampling point", lane, change_time[lane][i] - at));
          end
        end
        lane_bit(0, sampled[0]);
        lane_bit(1, sampled[1]);
      end
      last_edge = $realtime;
    end
  end

  // ALIGNMENT
  function automatic bit is_comma(input logic [9:0] code);
    return code == 10'b0011111010 || code == 10'b1100000101;
  endfunction

  task automatic lane_bit(input int lane, input logic value);
    shift[lane] = {shift[lane][8:0], value};
    if (lane_state[lane] == SEARCH) begin
      if (is_comma(shift[lane])) begin
        lane_state[lane] = TRAIN;
        bit_phase[lane] = 0;
        set_position[lane] = 1;
        sets[lane] = 0;
        lane_rd[lane] = shift[lane] == 10'b0011111010;
      end
      return;
    end
    bit_phase[lane]++;
    if (bit_phase[lane] == 10) begin
      bit_phase[lane] = 0;
      lane_symbol(lane, shift[lane]);
    end else if (is_comma(shift[lane])) begin
      if (locked) fault($sformatf("lane %0d: comma %0d bits off the symbol boundary", lane, bit_phase[lane]));
      else lane_state[lane] = SEARCH;
    end
  endtask

  // TRAINING SET K28.5 D21.5 K28.5 D10.2, then idle K28.5 K28.5
  task automatic train_symbol(input bit lane, input logic [7:0] value, input bit k);
    bit comma;
    comma = k && value == K28_5;
    case (set_position[lane])
      0: set_position[lane] = comma ? 1 : 0;
      1: begin
        if (!k && value == D21_5) set_position[lane] = 2;
        else if (comma && sets[lane] >= LOCK_SETS) begin
          lane_state[lane] = READY;
          after_comma[lane] = 1'b1;
          in_packet[lane] = 1'b0;
          update_lock();
        end else begin
          sets[lane] = 0;
          set_position[lane] = comma ? 1 : 0;
        end
      end
      2: if (comma) set_position[lane] = 3;
         else begin
           sets[lane] = 0;
           set_position[lane] = 0;
         end
      default: begin
        if (!k && value == D10_2) sets[lane]++;
        else sets[lane] = 0;
        set_position[lane] = comma ? 1 : 0;
      end
    endcase
  endtask

  // DECODE
  task automatic lane_symbol(input int lane, input logic [9:0] code);
    logic [7:0] value;
    bit k, good, right_disparity;
    int weight;
    value = code_value[code];
    k = code_k[code];
    weight = ones(code);
    good = valid_for[0][code] || valid_for[1][code];
    right_disparity = valid_for[lane_rd[lane]][code];
    lane_rd[lane] = weight == 6 ? 1'b1 : weight == 4 ? 1'b0 : lane_rd[lane];

    // Errors before lock only restart the search.
    if (lane_state[lane] != READY || !locked) begin
      if (!good || !right_disparity) lane_state[lane] = SEARCH;
      else if (lane_state[lane] == TRAIN) train_symbol(1'(lane), value, k);
      else if (!(k && value == K28_5)) begin
        lane_state[lane] = TRAIN;
        sets[lane] = 0;
        set_position[lane] = 0;
        train_symbol(1'(lane), value, k);
      end
      return;
    end

    if (!good) begin
      fault($sformatf("lane %0d: 8b/10b code error, code %b", lane, code));
      return;
    end
    if (!right_disparity) begin
      fault($sformatf("lane %0d: 8b/10b disparity error, code %b", lane, code));
      return;
    end

    if (k) begin
      case (value)
        K28_5: begin
          if (in_packet[lane]) begin
            fault($sformatf("lane %0d: K28.5 inside a packet", lane));
            return;
          end
          after_comma[lane] = 1'b1;
        end
        K27_7: begin
          if (in_packet[lane]) begin
            fault($sformatf("lane %0d: start symbol inside a packet", lane));
            return;
          end
          in_packet[lane] = 1'b1;
          packet_start[lane] = $realtime;
          lane_bytes[lane].delete();
        end
        K29_7: begin
          if (!in_packet[lane]) begin
            fault($sformatf("lane %0d: end symbol outside a packet", lane));
            return;
          end
          in_packet[lane] = 1'b0;
          after_comma[lane] = 1'b0;
          lane_done[lane].push_back(lane_bytes[lane]);
          lane_done_start[lane].push_back(packet_start[lane]);
          assemble();
        end
        K30_7: fault($sformatf("lane %0d: K30.7 fill, the transmitter ran dry inside a packet", lane));
        default: fault($sformatf("lane %0d: unexpected control symbol %02h", lane, value));
      endcase
    end else if (in_packet[lane]) lane_bytes[lane].push_back(value);
    else if (after_comma[lane] && value == D21_5) begin
      // Training while locked: the transmitter has left the link.
      $display("link_rx %s at %0.3f ns: training received, lock dropped", instance_name, $realtime);
      drop_lock();
      lane_state[lane] = TRAIN;
      set_position[lane] = 2;
    end else fault($sformatf("lane %0d: data byte %02h outside a packet", lane, value));
  endtask

  // A fault is reported and drops the lock, because a lost packet would leak a credit.
  task automatic fault(input string what);
    report(what);
    drop_lock();
  endtask

  task automatic drop_lock();
    for (int lane = 0; lane < 2; lane++) begin
      lane_state[lane] = SEARCH;
      in_packet[lane] = 1'b0;
      lane_done[lane].delete();
      lane_done_start[lane].delete();
    end
    update_lock();
  endtask

  // PACKETS
  task automatic assemble();
    while (lane_done[0].size() != 0 && lane_done[1].size() != 0) begin
      packet_t even, odd, packet;
      realtime start_even, start_odd;
      logic [31:0] expected, received;
      int length;
      even = lane_done[0].pop_front();
      odd = lane_done[1].pop_front();
      start_even = lane_done_start[0].pop_front();
      start_odd = lane_done_start[1].pop_front();

      if (start_even - start_odd > LANE_SKEW_MAX || start_odd - start_even > LANE_SKEW_MAX) begin
        fault($sformatf("packet %0d: start symbols %0.3f ns apart on the two lanes",
                        packet_count, start_odd - start_even));
        return;
      end
      if (even.size() != odd.size()) begin
        fault($sformatf("packet %0d: %0d bytes on lane 0 and %0d on lane 1",
                        packet_count, even.size(), odd.size()));
        return;
      end
      foreach (even[i]) begin
        packet.push_back(even[i]);
        packet.push_back(odd[i]);
      end

      length = packet.size();
      if (length < 5) begin
        fault($sformatf("packet %0d: only %0d bytes", packet_count, length));
        return;
      end
      expected = crc32(packet, length - 4);
      received = {packet[length - 1], packet[length - 2], packet[length - 3], packet[length - 4]};
      if (expected != received) begin
        fault($sformatf("packet %0d: CRC error, received %08h, computed %08h", packet_count, received, expected));
        return;
      end
      accept(packet);
    end
  endtask

  task automatic accept(input byte unsigned packet [$]);
    case (packet[0])
      8'h01: begin
        if (in_frame) begin
          fault($sformatf("packet %0d: header inside a frame", packet_count));
          return;
        end
        in_frame = 1'b1;
        frame_packets.delete();
        header_time = $realtime;
      end
      8'h02: begin
        if (!in_frame) begin
          fault($sformatf("packet %0d: line packet before a header", packet_count));
          return;
        end
        if (lines_since_lock >= granted) begin
          fault($sformatf("packet %0d: line packet %0d since lock sent with %0d credits granted",
                          packet_count, lines_since_lock, granted));
          return;
        end
        lines_since_lock++;
        line_packets++;
        buffered++;
      end
      8'h03: if (!in_frame) begin
        fault($sformatf("packet %0d: trailer before a header", packet_count));
        return;
      end
      default: begin
        fault($sformatf("packet %0d: unknown type %02h", packet_count, packet[0]));
        return;
      end
    endcase
    packet_count++;
    frame_packets.push_back(packet);

    if (packet[0] == 8'h03) begin
      foreach (frame_packets[i]) begin
        if (file != 0) begin
          foreach (frame_packets[i][j]) $fwrite(file, "%02h", frame_packets[i][j]);
          $fwrite(file, "\n");
        end
        packets.push_back(frame_packets[i]);
        handed_over++;
      end
      if (file != 0) $fflush(file);
      frame_packets.delete();
      in_frame = 1'b0;
      frames++;
      frame_header_times.push_back(header_time);
      frame_trailer_times.push_back($realtime);
    end
  endtask

  function automatic int pending();
    return packets.size();
  endfunction

  function automatic int partial();
    return frame_packets.size();
  endfunction

  task automatic pop_packet(output byte unsigned packet [$]);
    packet = packets.pop_front();
  endtask

  // LOCK AND CREDITS
  // At lock the credit count starts at the free line slots, and lines still
  // buffered from before free their slots as usual.
  task automatic update_lock();
    bit now_locked;
    now_locked = !dropped && lane_state[0] == READY && lane_state[1] == READY;
    if (now_locked && !locked) begin
      granted = credit_lines - buffered;
      lines_since_lock = 0;
      lock_count++;
    end
    if (!now_locked && locked) begin
      lock_losses++;
      if (in_frame) frames_dropped++;
      in_frame = 1'b0;
      frame_packets.delete();
    end
    locked = now_locked;
  endtask

  function automatic bit in_window(input realtime now, input realtime start, input realtime length);
    return start >= 0.0 && now >= start && now < start + length;
  endfunction

  initial begin
    #1;
    forever begin
      #(free_period);
      if (buffered > 0 && !in_window($realtime, hold_at, hold_for)) begin
        buffered--;
        if (locked) granted++;
      end
    end
  end

  // Lock is dropped for the given time, and both lanes then train afresh.
  initial begin
    #1;
    while (drop_at < 0.0) #(1000.0);
    if (drop_at > $realtime) #(drop_at - $realtime);
    $display("link_rx %s at %0.3f ns: lock dropped for %0.3f ns as scheduled", instance_name, $realtime, drop_for);
    dropped = 1'b1;
    drop_lock();
    #(drop_for);
    dropped = 1'b0;
  end

  // RETURN LANE
  bit return_rd;

  initial begin
    realtime period;
    return_rd = 1'b0;
    lnk_ret = 1'b0;
    #1;
    period = 1.0e3 / RETURN_RATE * (1.0 - return_ppm * 1.0e-6);
    forever begin
      logic [7:0] status, credit;
      while (return_silent($realtime)) #(period);
      status = {6'd0, locked && !in_window($realtime, not_ready_at, not_ready_for), locked};
      credit = locked ? 8'(granted) : 8'd0;
      send_symbol(K28_1, 1'b1, period);
      send_symbol(status, 1'b0, period);
      send_symbol(credit, 1'b0, period);
      send_symbol(K28_5, 1'b1, period);
    end
  end

  // The return lane holds its level through each silent window.
  realtime silent_at [$];
  realtime silent_for [$];

  function automatic bit return_silent(input realtime now);
    foreach (silent_at[i]) if (in_window(now, silent_at[i], silent_for[i])) return 1'b1;
    return 1'b0;
  endfunction

  task automatic silence_return(input realtime start, input realtime length);
    silent_at.push_back(start);
    silent_for.push_back(length);
  endtask

  task automatic send_symbol(input logic [7:0] value, input bit k, input realtime period);
    logic [9:0] code;
    {return_rd, code} = encode(value, k, return_rd);
    for (int i = 9; i >= 0; i--) begin
      lnk_ret = code[i];
      #(period);
    end
  endtask

  // SETUP
  task automatic configure(input int lines, input realtime free, input realtime hold_start,
                           input realtime hold_time, input realtime drop_start, input realtime drop_time);
    credit_lines = lines;
    free_period = free;
    hold_at = hold_start;
    hold_for = hold_time;
    drop_at = drop_start;
    drop_for = drop_time;
  endtask

  // Takes effect only before the return lane starts, 1 ns into the run.
  task automatic configure_return(input real ppm);
    return_ppm = ppm;
  endtask

  task automatic configure_ready(input realtime start, input realtime length);
    not_ready_at = start;
    not_ready_for = length;
  endtask

  initial begin
    string path;
    packet_count = 0;
    handed_over = 0;
    line_packets = 0;
    frames = 0;
    frames_dropped = 0;
    errors = 0;
    lock_count = 0;
    lock_losses = 0;
    locked = 1'b0;
    dropped = 1'b0;
    in_frame = 1'b0;
    granted = 0;
    lines_since_lock = 0;
    buffered = 0;
    last_edge = -1.0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_now[lane] = 1'b0;
      for (int i = 0; i < 2; i++) begin
        change_time[lane][i] = -1.0e9;
        value_before[lane][i] = 1'b0;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      lane_state[lane] = SEARCH;
      shift[lane] = '0;
      bit_phase[lane] = 0;
      set_position[lane] = 0;
      sets[lane] = 0;
      lane_rd[lane] = 1'b0;
      after_comma[lane] = 1'b0;
      in_packet[lane] = 1'b0;
    end
    file = 0;
    if ($value$plusargs("link_rx_file=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "link_rx: cannot write %s", path);
    end
  end
endmodule
