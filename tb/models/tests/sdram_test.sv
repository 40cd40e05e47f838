// Command sequences against the SDRAM model, one scenario per run.
`timescale 1ns/1ps
module sdram_test #(
  parameter real T_RC = 60.0
);
  localparam int WIDTH = 40;
  localparam real PERIOD = 10.0;

  logic             clk = 1'b0;
  logic             cke = 1'b1;
  logic             cs_n = 1'b1;
  logic             ras_n = 1'b1;
  logic             cas_n = 1'b1;
  logic             we_n = 1'b1;
  logic [1:0]       ba = '0;
  logic [12:0]      a = '0;
  logic             dqm = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_oe = 1'b0;
  wire  [WIDTH-1:0] dq;

  assign dq = wr_oe ? wr_data : 'z;

  always #(PERIOD / 2.0) clk = ~clk;

  sdr_sdram #(
    .WIDTH(WIDTH),
    .T_RC(T_RC),
    .T_POWERUP(2000.0)
  ) u_sdram (
    .clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
    .ba(ba), .a(a), .dqm(dqm), .dq(dq)
  );

  // COMMAND CODES {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] NOP       = 4'b0111;
  localparam logic [3:0] ACTIVE    = 4'b0011;
  localparam logic [3:0] READ      = 4'b0101;
  localparam logic [3:0] WRITE     = 4'b0100;
  localparam logic [3:0] TERMINATE = 4'b0110;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH   = 4'b0001;
  localparam logic [3:0] MODE      = 4'b0000;

  int edge_count = 0;
  int errors = 0;
  int checked = 0;
  int cas_latency = 2;

  // READ MONITOR
  typedef struct {
    int               at_edge;
    logic [WIDTH-1:0] value;
  } expect_t;
  expect_t expected [$];
  expect_t avoided [$];              // words that undefined data must not repeat
  int      repeated = 0;

  always @(posedge clk) begin
    edge_count++;
    foreach (avoided[i])
      if (avoided[i].at_edge == edge_count && dq === avoided[i].value) repeated++;
    for (int i = 0; i < expected.size(); i++)
      if (expected[i].at_edge == edge_count) begin
        checked++;
        if (dq !== expected[i].value) begin
          errors++;
          $display("read mismatch at edge %0d: expected %h, got %h", edge_count, expected[i].value, dq);
        end
      end
    while (expected.size() != 0 && expected[0].at_edge <= edge_count) void'(expected.pop_front());
  end

  // DRIVERS
  // Every step drives its command half a cycle before the edge that samples it.
  task automatic step(input logic [3:0] command, input logic [1:0] bank = 2'd0,
                      input logic [12:0] address = 13'd0, input logic mask = 1'b0,
                      input logic data_enable = 1'b0, input logic [WIDTH-1:0] data = '0);
    @(posedge clk);
    #(PERIOD / 2.0);
    {cs_n, ras_n, cas_n, we_n} = command;
    ba = bank;
    a = address;
    dqm = mask;
    wr_oe = data_enable;
    wr_data = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(NOP);
  endtask

  // The sampling edge of the step just driven is edge_count + 1.
  task automatic expect_burst(input int length, input logic [WIDTH-1:0] values [$]);
    for (int i = 0; i < length; i++) begin
      expect_t entry;
      entry.at_edge = edge_count + 1 + cas_latency + i;
      entry.value = values[i];
      expected.push_back(entry);
    end
  endtask

  function automatic logic [WIDTH-1:0] pattern(input int index);
    return {8'(index * 37 + 5), 32'(32'h9e3779b9 * (index + 1))};
  endfunction

  task automatic initialise(input logic [12:0] mode_word);
    idle(205);
    step(PRECHARGE, 2'd0, 13'h0400);
    idle(1);
    repeat (8) begin
      step(REFRESH);
      idle(6);
    end
    step(MODE, 2'd0, mode_word);
    idle(1);
    cas_latency = int'(mode_word[6:4]);
  endtask

  localparam logic [12:0] MODE_CL2_BL8 = 13'h023;
  localparam logic [12:0] MODE_CL3_BL4_INTERLEAVED = 13'h03a;
  localparam logic [12:0] MODE_CL2_PAGE = 13'h027;

  // GOOD SEQUENCE
  task automatic good_sequence();
    logic [WIDTH-1:0] values [$];
    int unsigned address;

    initialise(MODE_CL2_BL8);

    // Write burst with one word masked, then explicit precharge after tWR
    step(ACTIVE, 2'd1, 13'd100);
    idle(1);
    for (int i = 0; i < 8; i++)
      step(i == 0 ? WRITE : NOP, 2'd1, 13'd8, i == 3, 1'b1, pattern(i));
    step(NOP);
    step(NOP);
    step(PRECHARGE, 2'd1, 13'd0);
    idle(1);

    // Read back with auto precharge
    step(ACTIVE, 2'd1, 13'd100);
    idle(1);
    values.delete();
    for (int i = 0; i < 8; i++) values.push_back(i == 3 ? 40'd0 : pattern(i));
    step(READ, 2'd1, 13'h0408);
    expect_burst(8, values);
    idle(11);

    // Sequential order from a column inside the burst
    step(ACTIVE, 2'd1, 13'd100);
    idle(1);
    values.delete();
    for (int i = 0; i < 8; i++) values.push_back(((5 + i) % 8) == 3 ? 40'd0 : pattern((5 + i) % 8));
    step(READ, 2'd1, 13'd13);
    expect_burst(8, values);
    idle(7);

    // Read interrupted by a write, with dqm two clocks ahead
    step(READ, 2'd1, 13'd8);
    values.delete();
    values.push_back(pattern(0));
    values.push_back(pattern(1));
    expect_burst(2, values);
    step(NOP);
    step(NOP, 2'd0, 13'd0, 1'b1);
    step(NOP, 2'd0, 13'd0, 1'b1);
    step(WRITE, 2'd1, 13'h0410, 1'b0, 1'b1, pattern(20));
    for (int i = 1; i < 8; i++) step(NOP, 2'd0, 13'd0, 1'b0, 1'b1, pattern(20 + i));
    idle(4);

    // Auto refresh, then the written burst again after tRP
    step(REFRESH);
    idle(6);
    step(ACTIVE, 2'd1, 13'd100);
    idle(1);
    values.delete();
    for (int i = 0; i < 8; i++) values.push_back(pattern(20 + i));
    step(READ, 2'd1, 13'h0410);
    expect_burst(8, values);
    idle(11);

    // Upset port
    address = u_sdram.word_key(1, 100, 18);
    if (u_sdram.peek(address) !== pattern(22)) begin
      errors++;
      $display("peek mismatch: %h", u_sdram.peek(address));
    end
    u_sdram.flip_bits(address, 40'h80_0000_0001);
    step(ACTIVE, 2'd1, 13'd100);
    idle(1);
    values.delete();
    for (int i = 0; i < 8; i++) values.push_back(pattern(20 + i) ^ (i == 2 ? 40'h80_0000_0001 : 40'd0));
    step(READ, 2'd1, 13'h0410);
    expect_burst(8, values);
    idle(11);

    // Upset armed on the first write of a word
    address = u_sdram.word_key(2, 7, 44);
    u_sdram.arm_upset(address, 40'h00_0000_0300, 1);
    step(ACTIVE, 2'd2, 13'd7);
    idle(1);
    for (int i = 0; i < 8; i++) step(i == 0 ? WRITE : NOP, 2'd2, 13'd40, 1'b0, 1'b1, pattern(40 + i));
    idle(2);
    if (u_sdram.peek(address) !== (pattern(44) ^ 40'h00_0000_0300)) begin
      errors++;
      $display("armed upset not applied: %h", u_sdram.peek(address));
    end
    step(PRECHARGE, 2'd2, 13'd0);
    idle(1);

    // CAS latency 3, burst of 4, interleaved order
    step(MODE, 2'd0, MODE_CL3_BL4_INTERLEAVED);
    idle(1);
    cas_latency = 3;
    step(ACTIVE, 2'd1, 13'd100);
    idle(1);
    values.delete();
    for (int i = 0; i < 4; i++) values.push_back(pattern(20 + (4 | ((2 ^ i) & 3))));
    step(READ, 2'd1, 13'h0416);
    expect_burst(4, values);
    idle(8);

    // Full page read cut by burst terminate
    step(MODE, 2'd0, MODE_CL2_PAGE);
    idle(1);
    cas_latency = 2;
    step(ACTIVE, 2'd1, 13'd100);
    idle(1);
    values.delete();
    for (int i = 0; i < 6; i++) values.push_back(pattern(20 + i) ^ (i == 2 ? 40'h80_0000_0001 : 40'd0));
    step(READ, 2'd1, 13'd16);
    expect_burst(6, values);
    idle(5);
    step(TERMINATE);
    idle(4);
    step(PRECHARGE, 2'd0, 13'h0400);
    idle(4);
    if (expected.size() != 0) begin
      errors++;
      $display("%0d expected reads never sampled", expected.size());
    end
    if (u_sdram.refreshes != 1) begin
      errors++;
      $display("%0d refreshes counted after initialisation, expected 1", u_sdram.refreshes);
    end
  endtask

  // ILLEGAL COMMANDS INSIDE A WINDOW
  // The model must ignore each illegal command and move undefined data on a
  // read inside tRCD, with a warning and without stopping.
  task automatic tolerated_sequence();
    logic [WIDTH-1:0] values [$];

    u_sdram.allow_restart(0.0, 1.0e9);
    initialise(MODE_CL2_BL8);

    // Burst in bank 0, row 1
    step(ACTIVE, 2'd0, 13'd1);
    idle(1);
    for (int i = 0; i < 8; i++) step(i == 0 ? WRITE : NOP, 2'd0, 13'd0, 1'b0, 1'b1, pattern(i));
    idle(2);

    // ACTIVE to the open bank, then a read that still finds row 1
    step(ACTIVE, 2'd0, 13'd2);
    idle(1);
    step(READ, 2'd0, 13'd0);
    values.delete();
    for (int i = 0; i < 8; i++) values.push_back(pattern(i));
    expect_burst(8, values);
    idle(10);

    // READ to an idle bank drives nothing
    step(READ, 2'd2, 13'd0);
    idle(4);
    if (u_sdram.dq_oe != '0) begin
      errors++;
      $display("a READ to an idle bank drove the bus");
    end

    // Reserved CAS latency after PRECHARGE ALL leaves the mode register
    step(PRECHARGE, 2'd0, 13'h0400);
    idle(2);
    step(MODE, 2'd0, 13'h013);
    idle(2);
    if (u_sdram.cas_latency != 2) begin
      errors++;
      $display("a reserved mode changed the CAS latency to %0d", u_sdram.cas_latency);
    end

    // READ inside tRCD returns undefined words
    step(ACTIVE, 2'd0, 13'd1);
    step(READ, 2'd0, 13'd0);
    for (int i = 0; i < 8; i++) begin
      expect_t entry;
      entry.at_edge = edge_count + 1 + cas_latency + i;
      entry.value = pattern(i);
      avoided.push_back(entry);
    end
    idle(12);
    if (repeated == 8) begin
      errors++;
      $display("a READ inside tRCD returned the stored burst");
    end
    if (u_sdram.tolerated != 4) begin
      errors++;
      $display("%0d violations reported inside the window, expected 4", u_sdram.tolerated);
    end
  endtask

  // BAD SEQUENCES
  task automatic bad_sequence(input string name);
    case (name)
      "powerup": begin
        idle(20);
        step(PRECHARGE, 2'd0, 13'h0400);
      end
      "uninitialised": begin
        idle(205);
        step(ACTIVE, 2'd0, 13'd1);
      end
      "trcd": begin
        initialise(MODE_CL2_BL8);
        step(ACTIVE, 2'd0, 13'd1);
        step(READ, 2'd0, 13'd0);
      end
      "tras": begin
        initialise(MODE_CL2_BL8);
        step(ACTIVE, 2'd0, 13'd1);
        idle(2);
        step(PRECHARGE, 2'd0, 13'd0);
      end
      "trp": begin
        initialise(MODE_CL2_BL8);
        step(ACTIVE, 2'd0, 13'd1);
        idle(4);
        step(PRECHARGE, 2'd0, 13'd0);
        step(ACTIVE, 2'd0, 13'd1);
      end
      "trc": begin
        initialise(MODE_CL2_BL8);
        step(ACTIVE, 2'd0, 13'd1);
        idle(4);
        step(PRECHARGE, 2'd0, 13'd0);
        idle(1);
        step(ACTIVE, 2'd0, 13'd1);
      end
      "trrd": begin
        initialise(MODE_CL2_BL8);
        step(ACTIVE, 2'd0, 13'd1);
        step(ACTIVE, 2'd1, 13'd1);
      end
      "trfc": begin
        initialise(MODE_CL2_BL8);
        step(REFRESH);
        idle(2);
        step(ACTIVE, 2'd0, 13'd1);
      end
      "twr": begin
        initialise(MODE_CL2_BL8);
        step(ACTIVE, 2'd0, 13'd1);
        idle(1);
        for (int i = 0; i < 8; i++) step(i == 0 ? WRITE : NOP, 2'd0, 13'd0, 1'b0, 1'b1, pattern(i));
        step(PRECHARGE, 2'd0, 13'd0);
      end
      "tmrd": begin
        initialise(MODE_CL2_BL8);
        step(MODE, 2'd0, MODE_CL2_BL8);
        step(ACTIVE, 2'd0, 13'd1);
      end
      "refresh_interval": begin
        initialise(MODE_CL2_BL8);
        idle(8000);
      end
      "read_closed": begin
        initialise(MODE_CL2_BL8);
        step(READ, 2'd2, 13'd0);
      end
      "write_closed": begin
        initialise(MODE_CL2_BL8);
        step(WRITE, 2'd3, 13'd0, 1'b0, 1'b1, pattern(0));
      end
      "activate_open": begin
        initialise(MODE_CL2_BL8);
        step(ACTIVE, 2'd0, 13'd1);
        idle(8);
        step(ACTIVE, 2'd0, 13'd2);
      end
      "refresh_open": begin
        initialise(MODE_CL2_BL8);
        step(ACTIVE, 2'd0, 13'd1);
        idle(8);
        step(REFRESH);
      end
      "contention": begin
        initialise(MODE_CL2_BL8);
        step(ACTIVE, 2'd0, 13'd1);
        idle(1);
        step(READ, 2'd0, 13'd0);
        idle(2);
        step(WRITE, 2'd0, 13'd0, 1'b0, 1'b1, pattern(0));
      end
      "mode": begin
        initialise(MODE_CL2_BL8);
        step(MODE, 2'd0, 13'h013);
      end
      "command_setup": begin
        initialise(MODE_CL2_BL8);
        @(posedge clk);
        #(PERIOD - 0.5);
        {cs_n, ras_n, cas_n, we_n} = ACTIVE;
        idle(2);
      end
      "command_hold": begin
        initialise(MODE_CL2_BL8);
        step(ACTIVE, 2'd0, 13'd1);
        @(posedge clk);
        #0.3;
        a = 13'd7;
        idle(2);
      end
      "data_setup": begin
        initialise(MODE_CL2_BL8);
        step(ACTIVE, 2'd0, 13'd1);
        idle(1);
        step(WRITE, 2'd0, 13'd0, 1'b0, 1'b1, pattern(0));
        @(posedge clk);
        #(PERIOD - 0.7);
        wr_data = pattern(1);
        idle(2);
      end
      "data_hold": begin
        initialise(MODE_CL2_BL8);
        step(ACTIVE, 2'd0, 13'd1);
        idle(1);
        step(WRITE, 2'd0, 13'd0, 1'b0, 1'b1, pattern(0));
        @(posedge clk);
        #0.4;
        wr_data = pattern(1);
        idle(2);
      end
      default: begin
        $display("unknown scenario %s", name);
        errors++;
      end
    endcase
  endtask

  initial begin
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario)) begin
      $display("no +scenario given");
      $fatal(1, "sdram_test: missing scenario");
    end
    if (scenario == "good") good_sequence();
    else if (scenario == "tolerated") tolerated_sequence();
    else begin
      bad_sequence(scenario);
      idle(20);
      errors++;
      $display("scenario %s finished without a violation", scenario);
    end
    if (errors != 0 || u_sdram.violations != 0)
      $fatal(1, "sdram_test %s: FAIL, %0d errors, %0d violations", scenario, errors, u_sdram.violations);
    $display("sdram_test %s: PASS, %0d read words checked", scenario, checked);
    $finish;
  end
endmodule
