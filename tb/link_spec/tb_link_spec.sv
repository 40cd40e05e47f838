// Output link transmitter testbench written from the link and datapath notes.
`timescale 1ns/1ps
module tb_link_spec;
  parameter int W = 32;
  parameter int H = 6;
  parameter int CREDIT_LINES = 8;
  parameter real FREE_PERIOD = 4000.0;
  localparam int TRAIN_CYCLES = 10240;

  // CLOCKS
  logic clk_sys = 1'b0, clk_io = 1'b0, eclk_io = 1'b0;
  logic rst_sys = 1'b1, rst_io = 1'b1;
  always #5.0 clk_sys = ~clk_sys;
  initial forever begin
    #3.333 eclk_io = 1'b1;
    clk_io = ~clk_io;
    #3.334 eclk_io = 1'b0;
  end

  // PIXEL STREAM AND SEQUENCER
  logic        pu_valid = 0, pu_ready, pu_sol = 0, pu_eol = 0;
  logic [15:0] pu_range = 0;
  logic [7:0]  pu_conf = 0;
  logic [8:0]  pu_row = 0;
  logic [2:0]  pu_status = 0;
  logic        lk_frame_start = 0, lk_frame_end = 0, lk_cut = 0;
  logic [15:0] lk_frame_number = 0, lk_ur1 = 16'd14990, lk_ur2 = 16'd19986;
  logic [9:0]  lk_rows = 10'(H);
  logic [7:0]  lk_sensor_frame = 0;
  logic [15:0] lk_line_errors = 0, lk_err_single = 0, lk_err_double = 0;
  logic        lk_frame_done, link_up, link_ready, link_waiting, link_underrun;
  logic [1:0]  lnk_data;
  logic        lnk_clk, lnk_ret, rx_ret;
  bit          return_cut = 1'b0;        // the return lane held at one level

  assign lnk_ret = return_cut ? 1'b1 : rx_ret;

  link_tx #(.WIDTH(W), .TRAIN_CYCLES(TRAIN_CYCLES), .WAIT_CYCLES(10240), .TIMEOUT_CYCLES(2048)) dut (
    .clk_sys(clk_sys), .rst_sys(rst_sys), .rst_sys_copy({3{rst_sys}}), .clk_io(clk_io), .eclk_io(eclk_io),
    .rst_io(rst_io), .rst_io_copy({3{rst_io}}),
    .pu_valid(pu_valid), .pu_ready(pu_ready), .pu_range(pu_range), .pu_conf(pu_conf), .pu_row(pu_row),
    .pu_sol(pu_sol), .pu_eol(pu_eol), .pu_status(pu_status),
    .lk_frame_start(lk_frame_start), .lk_frame_number(lk_frame_number), .lk_rows(lk_rows),
    .lk_ur1(lk_ur1), .lk_ur2(lk_ur2), .lk_sensor_frame(lk_sensor_frame), .lk_frame_end(lk_frame_end),
    .lk_line_errors(lk_line_errors), .lk_err_single(lk_err_single), .lk_err_double(lk_err_double),
    .lk_cut(lk_cut), .lk_frame_done(lk_frame_done), .link_up(link_up), .link_ready(link_ready),
    .link_waiting(link_waiting), .link_underrun(link_underrun),
    .lnk_data(lnk_data), .lnk_clk(lnk_clk), .lnk_ret(lnk_ret));

  link_rx #(.STOP_ON_ERROR(1'b0), .CREDIT_LINES(CREDIT_LINES), .FREE_PERIOD(FREE_PERIOD)) rx (
    .lnk_clk(lnk_clk), .lnk_data(lnk_data), .lnk_ret(rx_ret));

  int errors = 0;
  string case_name;
  function automatic void fail(input string what);
    errors++;
    $display("FAIL %0t ns: %s", $time, what);
  endfunction

  // REFERENCE PACKETS
  typedef byte unsigned bytes_t [$];
  bytes_t expected [$];

  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic void put16(ref bytes_t packet, input logic [15:0] value);
    packet.push_back(value[7:0]);
    packet.push_back(value[15:8]);
  endfunction

  function automatic void seal(ref bytes_t packet);
    logic [31:0] crc = crc32(packet);
    for (int k = 0; k < 4; k++) packet.push_back(crc[8*k +: 8]);
  endfunction

  function automatic bytes_t header_packet(input logic [15:0] number, input logic [7:0] sensor);
    bytes_t packet;
    packet.push_back(8'h01);
    put16(packet, number);
    put16(packet, 16'(W));
    put16(packet, 16'(H));
    put16(packet, lk_ur1);
    put16(packet, lk_ur2);
    packet.push_back(sensor);
    repeat (4) packet.push_back(8'h00);
    seal(packet);
    return packet;
  endfunction

  typedef struct { logic [15:0] range; logic [7:0] conf; } pixel_t;

  function automatic bytes_t line_packet(input int row, input pixel_t pixels [$], input logic [2:0] status);
    bytes_t packet;
    packet.push_back(8'h02);
    put16(packet, 16'(row));
    foreach (pixels[x]) begin
      put16(packet, pixels[x].range);
      packet.push_back(pixels[x].conf);
    end
    packet.push_back({5'd0, status});
    seal(packet);
    return packet;
  endfunction

  function automatic bytes_t trailer_packet(input logic [15:0] number, input bit valid, input bit cut,
                                            input int lines, input logic [15:0] line_errors,
                                            input logic [15:0] single, input logic [15:0] double_errors);
    bytes_t packet;
    packet.push_back(8'h03);
    put16(packet, number);
    // a frame with any double error is never valid
    packet.push_back({4'd0, double_errors != 0, line_errors != 0, cut, valid && double_errors == 0});
    put16(packet, 16'(lines));
    put16(packet, line_errors);
    put16(packet, single);
    put16(packet, double_errors);
    repeat (4) packet.push_back(8'h00);
    seal(packet);
    return packet;
  endfunction

  function automatic string hex(input bytes_t data);
    string text = "";
    foreach (data[i]) text = {text, $sformatf("%02h", data[i])};
    return text;
  endfunction

  // SEQUENCER STAND-IN
  int frames_done = 0;
  always @(posedge clk_sys) if (lk_frame_done) frames_done++;

  // The stream and the sequencer pulses are given from one ordered queue by
  // a clocked block, so the ports change like registers.
  typedef enum { PIXEL, START, CUT, FINISH } item_kind_t;
  typedef struct { item_kind_t kind; pixel_t pixel; int row; int col; logic [2:0] status; logic [15:0] number; } item_t;
  item_t items [$];

  always @(posedge clk_sys) begin
    lk_frame_start <= 1'b0;
    lk_cut <= 1'b0;
    lk_frame_end <= 1'b0;
    if (pu_valid && pu_ready) void'(items.pop_front());
    if (!(pu_valid && !pu_ready)) begin
      pu_valid <= 1'b0;
      if (items.size() != 0) begin
        item_t item;
        item = items[0];
        case (item.kind)
          PIXEL: if ($urandom_range(0, 3) != 0) begin
            pu_valid <= 1'b1;
            pu_range <= item.pixel.range;
            pu_conf <= item.pixel.conf;
            pu_row <= 9'(item.row);
            pu_sol <= item.col == 0;
            pu_eol <= item.col == W - 1;
            pu_status <= item.status;
          end
          START: begin
            lk_frame_start <= 1'b1;
            lk_frame_number <= item.number;
            lk_sensor_frame <= 8'(item.number + 16'd40);
            void'(items.pop_front());
          end
          CUT: begin
            lk_cut <= 1'b1;
            void'(items.pop_front());
          end
          default: begin
            lk_frame_end <= 1'b1;
            lk_line_errors <= 16'(item.number % 3);
            lk_err_single <= 16'(item.number * 7);
            lk_err_double <= 16'(item.number % 2);
            void'(items.pop_front());
          end
        endcase
      end
    end
  end

  task automatic queue_item(input item_kind_t kind, input logic [15:0] number = 0);
    item_t item;
    item.kind = kind;
    item.number = number;
    items.push_back(item);
  endtask

  task automatic give_row(input int row, input pixel_t pixels [$], input logic [2:0] status);
    for (int x = 0; x < W; x++) begin
      item_t item;
      item.kind = PIXEL;
      item.pixel = pixels[x];
      item.row = row;
      item.col = x;
      item.status = status;
      items.push_back(item);
    end
  endtask

  function automatic void random_row(output pixel_t pixels [$]);
    pixels = {};
    repeat (W) begin
      pixel_t pixel;
      pixel.range = 16'($urandom);
      pixel.conf = 8'($urandom);
      pixels.push_back(pixel);
    end
  endfunction

  // A frame as the back end gives it. cut_after is the row before which
  // lk_cut pulses (-1 for none), and the expected packets are queued.
  // A frame given while the link cannot take it expects nothing.
  task automatic send_frame(input logic [15:0] number, input int cut_after = -1, input bit expect_sent = 1'b1,
                            input logic [2:0] bad_status = 3'b001, input int bad_row = -1);
    int lines = 0;
    bit all_valid = 1'b1;
    int done_before = frames_done;
    queue_item(START, number);
    if (expect_sent) expected.push_back(header_packet(number, 8'(number + 16'd40)));
    for (int row = 0; row < H; row++) begin
      pixel_t pixels [$];
      logic [2:0] status = row == bad_row ? bad_status : 3'b001;
      random_row(pixels);
      if (row == cut_after) queue_item(CUT);
      if (cut_after < 0 || row < cut_after) begin
        if (expect_sent) expected.push_back(line_packet(row, pixels, status));
        lines++;
        if (!status[0]) all_valid = 1'b0;
      end
      give_row(row, pixels, status);
    end
    queue_item(FINISH, number);
    if (expect_sent)
      expected.push_back(trailer_packet(number, all_valid && cut_after < 0, cut_after >= 0, lines,
                                        16'(number % 3), 16'(number * 7), 16'(number % 2)));
    begin
      int waited = 0;
      while (frames_done == done_before && waited < 200_000) begin
        @(posedge clk_sys);
        waited++;
      end
      if (frames_done == done_before) fail($sformatf("frame %0d: no lk_frame_done", number));
    end
  endtask

  // Every packet that the receiver handed over, against the reference.
  task automatic compare_packets(input realtime settle);
    bytes_t packet;
    #(settle);
    while (rx.pending() != 0) begin
      rx.pop_packet(packet);
      if (expected.size() == 0) fail($sformatf("unexpected packet %s", hex(packet)));
      else begin
        bytes_t wanted = expected.pop_front();
        if (packet != wanted) fail($sformatf("packet %s, expected %s", hex(packet), hex(wanted)));
      end
    end
    if (expected.size() != 0) fail($sformatf("%0d expected packets not received", expected.size()));
    expected.delete();
  endtask

  task automatic wait_up(input realtime limit);
    realtime start = $realtime;
    while (!(link_up && link_ready) && $realtime - start < limit) #100;
    if (!link_up) fail($sformatf("link not up after %0.0f us", limit / 1000.0));
  endtask

  task automatic start_up();
    repeat (10) @(posedge clk_sys);
    rst_sys <= 1'b0;
    rst_io <= 1'b0;
    wait_up(2_000_000);
    repeat (200) @(posedge clk_sys);
  endtask

  // SYMBOL CHECKS
  always @(posedge clk_sys) if (link_underrun) begin
    fail("K30.7 sent (link_underrun)");
    wait (!link_underrun);
  end

  // CASES
  task automatic case_frames();
    start_up();
    for (int n = 0; n < 3; n++) send_frame(16'(n), -1, 1'b1, 3'b110, n == 1 ? 2 : -1);
    compare_packets(20_000);
    if (rx.errors != 0) fail($sformatf("receiver reported %0d errors", rx.errors));
  endtask

  // Few credits and slow slots: lines wait for credit, none goes without.
  task automatic case_credits();
    int waiting_cycles = 0;
    rx.configure(2, 20_000.0, -1.0, 0.0, -1.0, 0.0);
    start_up();
    fork
      begin
        for (int n = 0; n < 2; n++) send_frame(16'(n));
      end
      begin
        repeat (400_000) begin
          @(posedge clk_sys);
          if (link_waiting) waiting_cycles++;
        end
      end
    join_any
    disable fork;
    compare_packets(20_000);
    if (waiting_cycles == 0) fail("no line ever waited for credit");
    if (rx.errors != 0) fail($sformatf("receiver reported %0d errors", rx.errors));
    $display("credits: link_waiting for %0d cycles", waiting_cycles);
  endtask

  // A cut before row 2 while lines wait for credit, and a cut that lands
  // on the first row.
  task automatic case_cut();
    start_up();
    send_frame(16'd0, 2);
    send_frame(16'd1, 0);
    send_frame(16'd2);
    compare_packets(20_000);
    if (rx.errors != 0) fail($sformatf("receiver reported %0d errors", rx.errors));
  endtask

  // The model's stale-triplet trace: the return lane dies while the receiver
  // stays locked and keeps sending lock and its old credit. The transmitter
  // must retrain for the whole training time and never send a line without
  // credit afterwards.
  task automatic case_return_loss();
    realtime lost_at, back_at, up_at;
    int rx_errors;
    start_up();
    send_frame(16'd0);
    compare_packets(20_000);
    fork
      send_frame(16'd1, -1, 1'b0);
      begin
        repeat (300) @(posedge clk_sys);
        return_cut = 1'b1;
        lost_at = $realtime;
      end
    join
    wait (!link_up);
    if ($realtime - lost_at > 2100 * 13.333 + 2000)
      fail($sformatf("return-lane loss seen after %0.1f us", ($realtime - lost_at) / 1000.0));
    // The receiver's lock and credit are stale from here on until it sees training.
    return_cut = 1'b0;
    back_at = $realtime;
    rx_errors = rx.errors;
    wait (link_up);
    up_at = $realtime;
    if (up_at - back_at < TRAIN_CYCLES * 13.333)
      fail($sformatf("link up %0.1f us after the loss, training takes %0.1f us", (up_at - back_at) / 1000.0,
                     TRAIN_CYCLES * 13.333 / 1000.0));
    expected.delete();
    #(5_000);
    while (rx.pending() != 0) begin
      bytes_t packet;
      rx.pop_packet(packet);
    end
    rx_errors = rx.errors;
    for (int n = 2; n < 4; n++) send_frame(16'(n));
    compare_packets(20_000);
    if (rx.errors != rx_errors) fail($sformatf("receiver reported %0d errors after the link came back",
                                               rx.errors - rx_errors));
    $display("return_loss: link down %0.1f us after the cut, up %0.1f us after the lane came back",
             (back_at - lost_at) / 1000.0, (up_at - back_at) / 1000.0);
  endtask

  // The receiver drops its lock in a frame: the frame is abandoned without a
  // trailer, and the next frame starts with a header after retraining.
  task automatic case_lock_loss();
    int rx_errors;
    start_up();
    send_frame(16'd0);
    compare_packets(20_000);
    rx.configure(CREDIT_LINES, FREE_PERIOD, -1.0, 0.0, $realtime + 4000.0, 3000.0);
    send_frame(16'd1, -1, 1'b0);
    wait_up(2_000_000);
    #(5_000);
    while (rx.pending() != 0) begin
      bytes_t packet;
      rx.pop_packet(packet);
      fail($sformatf("packet of the abandoned frame handed over: %s", hex(packet)));
    end
    rx_errors = rx.errors;
    send_frame(16'd2);
    compare_packets(20_000);
    if (rx.errors != rx_errors) fail("receiver errors after the relock");
  endtask

  // A frame started while the receiver is not ready is dropped, and the
  // next one goes out whole.
  task automatic case_not_ready();
    start_up();
    rx.configure_ready($realtime, 30_000.0);
    #(3_000);
    if (link_ready) fail("link_ready high while the receiver says not ready");
    send_frame(16'd0, -1, 1'b0);
    wait (link_ready);
    send_frame(16'd1);
    compare_packets(20_000);
    if (rx.errors != 0) fail($sformatf("receiver reported %0d errors", rx.errors));
  endtask

  initial begin
    #30ms;
    fail("simulation time limit");
    $display("RESULT %s fail (%0d errors)", case_name, errors);
    $finish;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "frames";
    case (case_name)
      "frames":      case_frames();
      "credits":     case_credits();
      "cut":         case_cut();
      "return_loss": case_return_loss();
      "lock_loss":   case_lock_loss();
      "not_ready":   case_not_ready();
      default:       fail({"unknown case ", case_name});
    endcase
    $display("RESULT %s %s (%0d errors)", case_name, errors == 0 ? "pass" : "fail", errors);
    $finish;
  end
endmodule
