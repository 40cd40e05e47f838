// Sensor lane driver that replays lanes.txt at bit level on its own clock.
`timescale 1ns/1ps
module sensor_drv #(
  parameter real BIT_RATE     = 300.0,   // Mb/s per lane, both clock edges
  parameter real CLOCK_PHASE  = 0.0,     // clock edge position inside the bit, 0 at the data edge
  parameter real OFFSET_PPM   = 0.0,
  parameter real DRIFT_PPM    = 0.0,     // amplitude of a slow sinusoidal drift
  parameter real DRIFT_PERIOD = 1.0e6,   // ns
  parameter logic [11:0] TRAINING = 12'h6b5
) (
  input  logic       enable,             // the stream starts after this rises
  output logic       done,               // every slot of the file was sent
  output logic       sen_clk,
  output logic [7:0] sen_data
);
  localparam int WORD_BITS = 12;
  localparam real PI = 3.14159265358979;

  // STREAM
  // A record is eight words, or a run of training slots when run is not zero.
  logic [95:0] record_words [$];
  int          record_run [$];
  int          total_slots = 0;
  string       instance_name = $sformatf("%m");

  // FRAME MARKS
  // Slots, from the stream start, at which the last image line of a
  // subframe 7 ends, and the times at which the clock passed them.
  int          final_line_slots [$];
  realtime     final_line_times [$];

  // Each depth frame of the stream, from its subframe-0 header to the end of
  // the last image line of its subframe 7, or to the next subframe-0 header
  // if it never reaches one. The counter is the header's low 8 bits.
  int          line_start_slots [$];      // SYNC0 of every line
  int          span_counter [$];
  int          span_start_slots [$];
  int          span_end_slots [$];
  realtime     span_start_times [$];
  realtime     span_end_times [$];

  // RUNTIME SETTINGS
  // Initialised where declared, so that a call at time zero is never undone.
  realtime unit_interval = 1.0e3 / BIT_RATE;
  real     offset_ppm = OFFSET_PPM;
  real     drift_ppm = DRIFT_PPM;
  realtime drift_period = DRIFT_PERIOD;
  realtime lane_skew [8] = '{default: 0.0};

  // SHARED PROGRESS
  int      slot = 0;            // word slot of the clock, counted from time zero
  int      start_slot = -1;     // first slot of the stream, -1 until enabled
  bit      stopped = 1'b0;
  realtime stop_time = 0.0;
  realtime paused = 0.0;        // total time the clock was stopped
  int      lane_record [8];
  int      lane_offset [8];

  initial begin
    done = 1'b0;
    sen_clk = 1'b0;
    sen_data = '0;
  end

  // SETUP
  task automatic configure(input real offset, input real drift, input realtime period);
    offset_ppm = offset;
    drift_ppm = drift;
    drift_period = period;
  endtask

  task automatic set_skew(input logic [2:0] lane, input realtime skew);
    lane_skew[lane] = skew;
  endtask

  task automatic load(input string path);
    int fd, line_number, count, run;
    string line, keyword;
    logic [11:0] words [8];
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "sensor_drv %s: cannot read %s", instance_name, path);
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      count = $sscanf(line, "%s", keyword);
      if (keyword == "w") begin
        count = $sscanf(line, "w %h %h %h %h %h %h %h %h", words[0], words[1], words[2], words[3],
                        words[4], words[5], words[6], words[7]);
        if (count != 8) $fatal(1, "sensor_drv %s: %s line %0d: expected eight words", instance_name, path, line_number);
        record_words.push_back({words[7], words[6], words[5], words[4], words[3], words[2], words[1], words[0]});
        record_run.push_back(0);
        total_slots++;
      end else if (keyword == "idle") begin
        count = $sscanf(line, "idle %d", run);
        if (count != 1 || run <= 0) $fatal(1, "sensor_drv %s: %s line %0d: bad idle count", instance_name, path, line_number);
        record_words.push_back('0);
        record_run.push_back(run);
        total_slots += run;
      end else $fatal(1, "sensor_drv %s: %s line %0d: unknown record '%s'", instance_name, path, line_number, keyword);
    end
    $fclose(fd);
    if (total_slots == 0) $fatal(1, "sensor_drv %s: %s holds no word slots", instance_name, path);
    find_final_lines();
  endtask

  // Walks lane 0 for SYNC0, SYNC1 and the line code. A found line is skipped
  // whole, because header payload can hold 0xFFF followed by 0x000.
  task automatic find_final_lines();
    int at_slot, line_start, subframe, last_image_end;
    logic [11:0] previous;
    logic [2:0]  line_type;
    bit in_line;
    at_slot = 0;
    line_start = -1000;
    subframe = -1;
    last_image_end = -1;
    previous = TRAINING;
    line_type = '0;
    in_line = 1'b0;
    foreach (record_run[r]) begin
      if (record_run[r] != 0) begin
        at_slot += record_run[r];
        previous = TRAINING;
        continue;
      end
      begin
        logic [11:0] word;
        word = record_words[r][11:0];
        if (in_line && at_slot >= line_start + 164) in_line = 1'b0;
        if (in_line) begin
          if (at_slot == line_start + 2) begin
            line_type = word[11:9];
            if (word[11:9] == 3'b100) begin
              if (subframe == 7 && last_image_end >= 0) close_frame(last_image_end);
              last_image_end = -1;
            end else if (word[11:9] == 3'b101) last_image_end = line_start + 164;
          end else if (at_slot == line_start + 3 && line_type == 3'b100) begin
            subframe = int'(word[2:0]);
            if (subframe == 0) begin
              if (span_end_slots.size() < span_start_slots.size()) span_end_slots.push_back(line_start);
              span_start_slots.push_back(line_start);
            end
          end else if (at_slot == line_start + 4 && line_type == 3'b100 && subframe == 0) begin
            span_counter.push_back(int'(word[7:0]));
          end
        end else if (previous == 12'hfff && word == 12'h000) begin
          in_line = 1'b1;
          line_start = at_slot - 1;
          line_start_slots.push_back(line_start);
        end
        previous = word;
        at_slot++;
      end
    end
    if (subframe == 7 && last_image_end >= 0) close_frame(last_image_end);
    if (span_end_slots.size() < span_start_slots.size()) span_end_slots.push_back(at_slot);
  endtask

  task automatic close_frame(input int end_slot);
    final_line_slots.push_back(end_slot);
    if (span_end_slots.size() < span_start_slots.size()) span_end_slots.push_back(end_slot);
  endtask

  // Returns one word slot before the SYNC0 of the next line reaches the lanes.
  task automatic wait_line_start();
    int next;
    next = -1;
    foreach (line_start_slots[i])
      if (start_slot >= 0 && start_slot + line_start_slots[i] > slot + 1) begin
        next = start_slot + line_start_slots[i];
        break;
      end
    if (next < 0) return;
    wait (slot >= next - 1);
  endtask

  // Index of the latest frame span with this counter that started, -1 for none
  function automatic int span_of(input int counter);
    for (int i = span_start_times.size() - 1; i >= 0; i--)
      if (span_counter[i] == counter) return i;
    return -1;
  endfunction

  // CLOCK CONTROL
  task automatic stop_clock();
    if (!stopped) begin
      stopped = 1'b1;
      stop_time = $realtime;
    end
  endtask

  task automatic start_clock();
    if (stopped) begin
      paused += $realtime - stop_time;
      stopped = 1'b0;
    end
  endtask

  task automatic pause_clock(input realtime duration);
    stop_clock();
    #(duration);
    start_clock();
  endtask

  // TIMELINE
  // The bit period is refreshed once a word, which keeps $sin off the per-bit path.
  function automatic realtime bit_period(input realtime boundary);
    real ppm;
    ppm = offset_ppm + drift_ppm * $sin(2.0 * PI * boundary / drift_period);
    return unit_interval / (1.0 + ppm * 1.0e-6);
  endfunction

  // Waits for nominal time target plus the pauses, holding while stopped.
  // A remainder below the 1 ps precision would round to #0 and spin.
  task automatic wait_until(input realtime target);
    forever begin
      if (stopped && target + paused >= stop_time) wait (!stopped);
      else if (target + paused - $realtime >= 0.0005) #(target + paused - $realtime);
      else break;
    end
  endtask

  // WORD SOURCE
  function automatic logic [11:0] lane_word(input int lane, input int at_slot);
    int record;
    record = lane_record[lane];
    if (start_slot < 0 || at_slot < start_slot || record >= record_run.size()) return TRAINING;
    if (record_run[record] != 0) begin
      lane_offset[lane]++;
      if (lane_offset[lane] >= record_run[record]) begin
        lane_record[lane]++;
        lane_offset[lane] = 0;
      end
      return TRAINING;
    end
    lane_record[lane]++;
    return record_words[record][12*lane +: 12];
  endfunction

  // EVENTS
  // One process serves the eight lanes and the clock. Each source steps its own
  // copy of the boundary recursion, so a lane skewed by more than a bit still
  // sees the same boundaries, and sources that change together cost one wake-up.
  localparam int CLOCK = 8;

  initial begin
    realtime boundary [9];
    realtime period [9];
    int      bit_index [9];
    int      at_slot [8];
    logic [11:0] word [8];

    for (int source = 0; source < 9; source++) begin
      boundary[source] = 10.0;
      period[source] = bit_period(10.0);
      bit_index[source] = WORD_BITS - 1;
    end
    for (int lane = 0; lane < 8; lane++) begin
      lane_record[lane] = 0;
      lane_offset[lane] = 0;
      at_slot[lane] = 0;
      word[lane] = lane_word(lane, 0);
    end

    forever begin
      realtime due [9];
      realtime soonest;
      logic [7:0] lanes;
      soonest = 1.0e30;
      for (int source = 0; source < 9; source++) begin
        due[source] = source == CLOCK ? boundary[source] + CLOCK_PHASE * period[source]
                                      : boundary[source] + lane_skew[source];
        if (due[source] < soonest) soonest = due[source];
      end
      wait_until(soonest);

      lanes = sen_data;
      for (int lane = 0; lane < 8; lane++)
        if (due[lane] <= soonest + 0.0005) begin
          lanes[lane] = word[lane][bit_index[lane]];
          boundary[lane] += period[lane];
          bit_index[lane]--;
          if (bit_index[lane] < 0) begin
            bit_index[lane] = WORD_BITS - 1;
            period[lane] = bit_period(boundary[lane]);
            at_slot[lane]++;
            word[lane] = lane_word(lane, at_slot[lane]);
          end
        end
      if (lanes != sen_data) sen_data = lanes;

      if (due[CLOCK] <= soonest + 0.0005) begin
        sen_clk = ~sen_clk;
        boundary[CLOCK] += period[CLOCK];
        bit_index[CLOCK]--;
        if (bit_index[CLOCK] < 0) begin
          bit_index[CLOCK] = WORD_BITS - 1;
          period[CLOCK] = bit_period(boundary[CLOCK]);
          slot++;
          if (start_slot < 0 && enable) start_slot = slot + 2;
          if (start_slot >= 0 && slot >= start_slot + total_slots) done = 1'b1;
          if (start_slot >= 0 && final_line_times.size() < final_line_slots.size() &&
              slot >= start_slot + final_line_slots[final_line_times.size()])
            final_line_times.push_back($realtime);
          if (start_slot >= 0 && span_start_times.size() < span_start_slots.size() &&
              slot >= start_slot + span_start_slots[span_start_times.size()])
            span_start_times.push_back($realtime);
          if (start_slot >= 0 && span_end_times.size() < span_end_slots.size() &&
              slot >= start_slot + span_end_slots[span_end_times.size()])
            span_end_times.push_back($realtime);
        end
      end
    end
  end
endmodule
