// Behavioural SDR SDRAM with command, timing and interface checks.
`timescale 1ns/1ps
module sdr_sdram #(
  parameter int  WIDTH     = 40,
  parameter int  DQM_BITS  = 1,
  parameter bit  STOP_ON_VIOLATION = 1'b1,

  // Timing in ns unless named in clocks, all figures assumed
  parameter real T_RCD     = 20.0,
  parameter real T_RP      = 20.0,
  parameter real T_RAS     = 42.0,
  parameter real T_RC      = 60.0,
  parameter real T_RRD     = 15.0,
  parameter real T_RFC     = 70.0,
  parameter int  T_WR_CLK  = 2,
  parameter int  T_MRD_CLK = 2,
  parameter real T_REFI    = 64.0e6 / 8192.0,   // longest gap between refreshes
  parameter real T_POWERUP = 200.0e3,
  parameter int  INIT_REFRESHES = 8,

  // Interface timing in ns, assumed
  parameter real T_IS      = 1.5,   // command and address setup
  parameter real T_IH      = 0.8,
  parameter real T_DS      = 1.5,   // write data setup
  parameter real T_DH      = 0.8,
  parameter real T_AC_CL2  = 5.4,   // clock to read data valid
  parameter real T_AC_CL3  = 5.4,
  parameter real T_OH      = 2.7,   // read data hold after the next edge
  parameter real T_FLIGHT  = 1.0    // board delay each way, assumed
) (
  input  logic                clk,
  input  logic                cke,
  input  logic                cs_n,
  input  logic                ras_n,
  input  logic                cas_n,
  input  logic                we_n,
  input  logic [1:0]          ba,
  input  logic [12:0]         a,
  input  logic [DQM_BITS-1:0] dqm,
  inout  wire  [WIDTH-1:0]    dq
);
  localparam int COLUMNS = 512;
  localparam int LANE = WIDTH / DQM_BITS;

  typedef enum logic [3:0] {
    CMD_INHIBIT, CMD_NOP, CMD_ACTIVE, CMD_READ, CMD_WRITE, CMD_TERMINATE,
    CMD_PRECHARGE, CMD_REFRESH, CMD_MODE
  } command_t;

  // STORAGE
  // Key is {row, bank, column}, the word address of the datapath memory map.
  // Words never written read as zero, the SECDED codeword of zero data.
  logic [WIDTH-1:0] memory [int unsigned];

  // MODE REGISTER
  int  cas_latency;
  int  burst_length;        // 0 for full page
  bit  burst_interleaved;
  bit  write_single;
  bit  mode_loaded;

  // BANK STATE
  bit      bank_open        [4];
  int      bank_row         [4];
  realtime bank_activated   [4];
  realtime bank_precharged  [4];
  int  bank_last_write  [4];   // cycle of the last unmasked write word
  bit      bank_ap_pending  [4];
  int  bank_ap_cycle    [4];

  // GLOBAL STATE
  int  cycle;
  realtime last_rise;
  realtime first_cke_rise;
  bit      cke_seen;
  bit      clock_seen;
  realtime last_activate;
  realtime last_refresh;
  int  last_mode_cycle;
  bit      powered_up;
  bit      init_precharged;
  int      init_refreshes;
  bit      initialised;
  int  refreshes;
  int      violations;
  int      tolerated;        // violations inside a window

  // BURST STATE
  // A burst occupies data edges first to stop-1. A read interrupted by a read
  // still drives its words until the new burst's first edge, so earlier read
  // bursts stay queued until they end.
  typedef struct {
    int first;
    int stop;
    int     bank;
    int     row;
    int     col;
    int     length;          // 0 for full page
    bit     undefined;       // column command inside tRCD
  } burst_t;

  localparam int OPEN_END = 32'h7fffffff;

  burst_t  reads [$];
  bit      wr_active;
  int  wr_first;
  int  wr_stop;
  int      wr_bank, wr_row, wr_col, wr_length;
  bit      wr_undefined;

  // DQM history for the read latency of two clocks
  logic [DQM_BITS-1:0] dqm_d1, dqm_d2;

  // INPUT CHANGE TIMES
  realtime cmd_changed, cs_changed, dqm_changed, dq_changed;
  bit      cs_sampled_low;
  bit      write_sampled;

  logic [WIDTH-1:0]    dq_out;
  logic [DQM_BITS-1:0] dq_oe;

  for (genvar m = 0; m < DQM_BITS; m++) begin : g_dq
    assign dq[m*LANE +: LANE] = dq_oe[m] ? dq_out[m*LANE +: LANE] : {LANE{1'bz}};
  end

  initial begin
    dq_oe = '0;
    dq_out = '0;
    cycle = 0;
    clock_seen = 1'b0;
    powered_up = 1'b0;
    init_precharged = 1'b0;
    init_refreshes = 0;
    initialised = 1'b0;
    mode_loaded = 1'b0;
    refreshes = 0;
    violations = 0;
    tolerated = 0;
    wr_undefined = 1'b0;
    wr_active = 1'b0;
    cke_seen = 1'b0;
    last_activate = -1.0e9;
    last_refresh = -1.0e9;
    last_mode_cycle = -1000;
    cmd_changed = -1.0e9;
    cs_changed = -1.0e9;
    dqm_changed = -1.0e9;
    dq_changed = -1.0e9;
    last_rise = -1.0e9;
    cas_latency = 2;
    burst_length = 1;
    burst_interleaved = 1'b0;
    write_single = 1'b0;
    dqm_d1 = '0;
    dqm_d2 = '0;
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = 0;
      bank_activated[b] = -1.0e9;
      bank_precharged[b] = -1.0e9;
      bank_last_write[b] = -1000;
      bank_ap_pending[b] = 1'b0;
      bank_ap_cycle[b] = 0;
    end
  end

  // REPORTING
  string instance_name = $sformatf("%m");
  // The part always behaves as its datasheet allows: an illegal command is
  // ignored, and a command that breaks tRCD moves undefined data. Outside
  // every window given here a violation still stops the run, because the
  // controller must never cause one. Inside a window it is printed as a
  // warning and the run goes on, and a missed refresh of a controller that
  // restarts after a reset of its own domain loses the stored words.
  realtime restart_at [$];
  realtime restart_for [$];

  task automatic allow_restart(input realtime start, input realtime length);
    restart_at.push_back(start);
    restart_for.push_back(length);
  endtask

  function automatic bit restarting(input realtime now);
    foreach (restart_at[i]) if (now >= restart_at[i] && now < restart_at[i] + restart_for[i]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic violation(input string check, input string detail);
    if (check == "refresh interval" && restarting($realtime)) begin
      $display("sdr_sdram %s: %s at %0.3f ns: %s, inside a restart window, contents lost", instance_name, check,
               $realtime, detail);
      memory.delete();
      // The interval restarts here, and no refresh was issued, so the restart
      // must not count against tRFC of the command in this cycle.
      last_refresh = $realtime - T_RFC;
      return;
    end
    if (restarting($realtime)) begin
      tolerated++;
      $display("sdr_sdram %s: WARNING %s at %0.3f ns: %s, inside a window", instance_name, check, $realtime, detail);
      return;
    end
    violations++;
    if (STOP_ON_VIOLATION)
      $fatal(1, "sdr_sdram %s: %s violation at %0.3f ns: %s", instance_name, check, $realtime, detail);
    else
      $error("sdr_sdram %s: %s violation at %0.3f ns: %s", instance_name, check, $realtime, detail);
  endtask

  function automatic string bank_text(input int bank);
    return $sformatf("bank %0d", bank);
  endfunction

  // UPSET AND BACKDOOR ACCESS
  // An armed upset flips its bits right after the given write of its word.
  logic [WIDTH-1:0] upset_mask [int unsigned];
  int               upset_writes [int unsigned];

  function automatic int unsigned word_key(input int bank, input int row, input int col);
    return (unsigned'(row) << 11) | (unsigned'(bank) << 9) | unsigned'(col);
  endfunction

  function automatic logic [WIDTH-1:0] peek(input int unsigned address);
    return memory.exists(address) ? memory[address] : '0;
  endfunction

  function automatic int stored_words();
    return memory.num();
  endfunction

  task automatic poke(input int unsigned address, input logic [WIDTH-1:0] value);
    memory[address] = value;
  endtask

  task automatic flip_bits(input int unsigned address, input logic [WIDTH-1:0] mask);
    memory[address] = peek(address) ^ mask;
  endtask

  task automatic arm_upset(input int unsigned address, input logic [WIDTH-1:0] mask, input int write_count);
    upset_mask[address] = mask;
    upset_writes[address] = write_count;
  endtask

  // INTERFACE TIMING
  always @(ras_n or cas_n or we_n or ba or a) begin
    if (clock_seen && cs_sampled_low && $realtime - last_rise < T_IH)
      violation("command hold", $sformatf("address or command changed %0.3f ns after the clock", $realtime - last_rise));
    cmd_changed = $realtime;
  end

  always @(cs_n or cke) begin
    if (clock_seen && $realtime - last_rise < T_IH)
      violation("command hold", $sformatf("cs_n or cke changed %0.3f ns after the clock", $realtime - last_rise));
    cs_changed = $realtime;
  end

  always @(dqm) begin
    if (clock_seen && (reading() || wr_active) && $realtime - last_rise < T_IH)
      violation("dqm hold", $sformatf("dqm changed %0.3f ns after the clock", $realtime - last_rise));
    dqm_changed = $realtime;
  end

  // The model's own read drive is excluded, because only sampled write data matters.
  always @(dq) begin
    if (dq_oe == '0 && clock_seen && write_sampled && $realtime - last_rise < T_DH)
      violation("data hold", $sformatf("dq changed %0.3f ns after the clock", $realtime - last_rise));
    dq_changed = $realtime;
  end

  // TASKS AND FUNCTIONS
  function automatic command_t decode(input logic cs, input logic ras, input logic cas, input logic we);
    if (cs) return CMD_INHIBIT;
    case ({ras, cas, we})
      3'b111:  return CMD_NOP;
      3'b011:  return CMD_ACTIVE;
      3'b101:  return CMD_READ;
      3'b100:  return CMD_WRITE;
      3'b110:  return CMD_TERMINATE;
      3'b010:  return CMD_PRECHARGE;
      3'b001:  return CMD_REFRESH;
      default: return CMD_MODE;
    endcase
  endfunction

  function automatic int burst_column(input int start, input int index, input int length);
    if (length == 0) return (start + index) % COLUMNS;
    if (burst_interleaved) return (start & ~(length - 1)) | ((start ^ index) & (length - 1));
    return (start & ~(length - 1)) | ((start + index) & (length - 1));
  endfunction

  // Burst length 1, 2, 4, 8 or a sequential full page, CAS latency 2 or 3,
  // standard operation
  function automatic bit legal_mode(input logic [8:0] mode);
    if (mode[2:0] inside {3'd4, 3'd5, 3'd6}) return 1'b0;
    if (mode[3] && mode[2:0] == 3'd7) return 1'b0;
    if (mode[6:4] != 3'd2 && mode[6:4] != 3'd3) return 1'b0;
    return mode[8:7] == 2'b00;
  endfunction

  function automatic bit all_idle();
    for (int b = 0; b < 4; b++)
      if (bank_open[b] || bank_ap_pending[b]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_precharged(input string what, input realtime now);
    for (int b = 0; b < 4; b++)
      if (now - bank_precharged[b] < T_RP - 0.001)
        violation("tRP", $sformatf("%s %0.3f ns after precharge of %s", what, now - bank_precharged[b], bank_text(b)));
  endtask

  task automatic begin_precharge(input int bank, input realtime now, input string what);
    if (now - bank_activated[bank] < T_RAS - 0.001)
      violation("tRAS", $sformatf("%s of %s %0.3f ns after activate", what, bank_text(bank), now - bank_activated[bank]));
    bank_open[bank] = 1'b0;
    bank_ap_pending[bank] = 1'b0;
    bank_precharged[bank] = now;
  endtask

  // Undefined data is random, which SECDED will most likely flag, rather than
  // X, which a two-state simulator turns into a clean zero word.
  function automatic logic [WIDTH-1:0] undefined_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i++) word[i] = 1'($urandom);
    return word;
  endfunction

  function automatic bit reading();
    return reads.size() != 0;
  endfunction

  // Reads end CL-1 edges after a precharge or terminate, writes at once.
  task automatic stop_bursts(input int bank, input bit any_bank);
    foreach (reads[i])
      if ((any_bank || reads[i].bank == bank) && reads[i].stop > cycle + cas_latency)
        reads[i].stop = cycle + cas_latency;
    if (wr_active && (any_bank || wr_bank == bank) && wr_stop > cycle)
      wr_stop = cycle;
  endtask

  // An interrupted burst with auto precharge precharges at the interruption.
  task automatic interrupt_auto_precharge(input logic [1:0] old_bank, input bit was_write);
    if (bank_ap_pending[old_bank]) begin
      int start;
      start = was_write ? cycle + T_WR_CLK : cycle;
      if (start < bank_ap_cycle[old_bank]) bank_ap_cycle[old_bank] = start;
    end
  endtask

  // COMMAND PROCESSING
  // Values settling at time zero are not clock edges.
  always @(posedge clk) if ($realtime > 0.0) clock_edge();

  task automatic clock_edge();
    realtime now;
    command_t command;
    int bank, row, col;
    bit auto_precharge;
    logic [DQM_BITS-1:0] dqm_now;

    now = $realtime;
    cycle++;
    last_rise = now;
    if (!clock_seen) clock_seen = 1'b1;
    command = decode(cs_n, ras_n, cas_n, we_n);
    bank = int'(ba);
    row = int'(a);
    col = int'(a[8:0]);
    auto_precharge = a[10];
    dqm_now = dqm;
    cs_sampled_low = !cs_n;
    write_sampled = 1'b0;

    // Setup of everything the part samples at this edge
    if (now - cs_changed < T_IS)
      violation("command setup", $sformatf("cs_n or cke changed %0.3f ns before the clock", now - cs_changed));
    if (!cs_n && now - cmd_changed < T_IS)
      violation("command setup", $sformatf("address or command changed %0.3f ns before the clock", now - cmd_changed));
    if ((reading() || wr_active) && now - dqm_changed < T_IS)
      violation("dqm setup", $sformatf("dqm changed %0.3f ns before the clock", now - dqm_changed));

    // Power-up wait with the clock running and CKE high
    if (cke && !cke_seen) begin
      cke_seen = 1'b1;
      first_cke_rise = now;
    end
    if (!powered_up && cke_seen && now - first_cke_rise >= T_POWERUP) powered_up = 1'b1;

    if (!cke) begin
      if (reading() || wr_active)
        violation("clock suspend", "cke low during a burst is not modelled");
      if (command == CMD_REFRESH)
        violation("self refresh", "self refresh is not modelled");
      command = CMD_INHIBIT;
    end

    // Internal auto precharge
    for (int b = 0; b < 4; b++)
      if (bank_ap_pending[b] && cycle >= bank_ap_cycle[b])
        begin_precharge(b, now, "auto precharge");

    // Refresh interval, checked on every gap
    if (initialised && now - last_refresh > T_REFI)
      violation("refresh interval", $sformatf("%0.3f ns since the last auto refresh", now - last_refresh));

    // Common rules for every command but NOP
    if (command != CMD_INHIBIT && command != CMD_NOP) begin
      if (!powered_up)
        violation("not initialised", $sformatf("command %s during the power-up wait", command.name()));
      if (now - last_refresh < T_RFC - 0.001)
        violation("tRFC", $sformatf("command %s %0.3f ns after refresh", command.name(), now - last_refresh));
      if (cycle - last_mode_cycle < T_MRD_CLK)
        violation("tMRD", $sformatf("command %s %0d clocks after mode register load", command.name(), cycle - last_mode_cycle));
      if (!initialised && (command == CMD_ACTIVE || command == CMD_READ || command == CMD_WRITE || command == CMD_TERMINATE))
        violation("not initialised", $sformatf("command %s before the initialisation sequence ended", command.name()));
    end

    case (command)
      // An ACTIVE to an open bank is illegal and ignored.
      CMD_ACTIVE: if (bank_open[bank] || bank_ap_pending[bank]) begin
        violation("activate open bank", $sformatf("%s already holds row %0d, ignored", bank_text(bank), bank_row[bank]));
      end else begin
        if (now - bank_precharged[bank] < T_RP - 0.001)
          violation("tRP", $sformatf("activate %0.3f ns after precharge of %s", now - bank_precharged[bank], bank_text(bank)));
        if (now - bank_activated[bank] < T_RC - 0.001)
          violation("tRC", $sformatf("activate %0.3f ns after the last activate of %s", now - bank_activated[bank], bank_text(bank)));
        if (now - last_activate < T_RRD - 0.001)
          violation("tRRD", $sformatf("activate %0.3f ns after an activate of another bank", now - last_activate));
        bank_open[bank] = 1'b1;
        bank_row[bank] = row;
        bank_activated[bank] = now;
        last_activate = now;
      end

      // A column command to an idle bank is illegal and ignored, so a burst
      // in progress goes on. One inside tRCD moves undefined data.
      CMD_READ, CMD_WRITE: if (!bank_open[bank]) begin
        violation("closed bank", $sformatf("%s to idle %s, ignored", command.name(), bank_text(bank)));
      end else if (bank_ap_pending[bank]) begin
        violation("closed bank", $sformatf("%s to %s during its auto precharge, ignored", command.name(),
                                           bank_text(bank)));
      end else begin
        int length;
        bit undefined;
        undefined = now - bank_activated[bank] < T_RCD - 0.001;
        if (undefined)
          violation("tRCD", $sformatf("%s %0.3f ns after activate of %s, data undefined", command.name(),
                                      now - bank_activated[bank], bank_text(bank)));
        if (auto_precharge && burst_length == 0)
          violation("mode", "auto precharge with a full-page burst");

        // Earlier bursts end where this one begins
        foreach (reads[i]) begin
          if (reads[i].stop <= cycle) continue;
          if (command == CMD_READ && reads[i].stop > cycle + cas_latency) reads[i].stop = cycle + cas_latency;
          if (command == CMD_WRITE) begin
            if (reads[i].first <= cycle && cycle < reads[i].stop && dqm_d2 != '1)
              violation("bus contention", "read data due at the write edge was not masked by dqm two clocks before");
            reads[i].stop = cycle;
          end
          if (reads[i].bank != bank) interrupt_auto_precharge(2'(reads[i].bank), 1'b0);
          else if (bank_ap_pending[bank] && cycle < bank_ap_cycle[bank])
            violation("closed bank", "burst interrupts a burst with auto precharge in the same bank");
        end
        if (wr_active && wr_stop > cycle) begin
          wr_stop = cycle;
          if (wr_bank != bank) interrupt_auto_precharge(2'(wr_bank), 1'b1);
        end

        if (command == CMD_READ) begin
          burst_t burst;
          length = burst_length;
          burst.first = cycle + cas_latency;
          burst.stop = (length == 0) ? OPEN_END : burst.first + length;
          burst.bank = bank;
          burst.row = bank_row[bank];
          burst.col = col;
          burst.length = length;
          burst.undefined = undefined;
          reads.push_back(burst);
          if (auto_precharge) begin
            bank_ap_pending[bank] = 1'b1;
            bank_ap_cycle[bank] = cycle + length;
          end
        end else begin
          length = write_single ? 1 : burst_length;
          wr_active = 1'b1;
          wr_first = cycle;
          wr_stop = (length == 0) ? OPEN_END : wr_first + length;
          wr_bank = bank;
          wr_row = bank_row[bank];
          wr_col = col;
          wr_length = length;
          wr_undefined = undefined;
          if (auto_precharge) begin
            bank_ap_pending[bank] = 1'b1;
            bank_ap_cycle[bank] = cycle + length - 1 + T_WR_CLK;
          end
        end
      end

      CMD_TERMINATE: stop_bursts(0, 1'b1);

      CMD_PRECHARGE: begin
        for (int b = 0; b < 4; b++) begin
          if (auto_precharge || b == bank) begin
            if (bank_ap_pending[b])
              violation("closed bank", $sformatf("precharge of %s during its auto precharge", bank_text(b)));
            else if (bank_open[b]) begin
              if (cycle - bank_last_write[b] < T_WR_CLK)
                violation("tWR", $sformatf("precharge of %s %0d clocks after write data", bank_text(b), cycle - bank_last_write[b]));
              stop_bursts(b, 1'b0);
              begin_precharge(b, now, "precharge");
            end
          end
        end
        if (auto_precharge && !initialised && powered_up) init_precharged = 1'b1;
      end

      // AUTO REFRESH and LOAD MODE REGISTER with a bank open, and a reserved
      // mode, are illegal and ignored.
      CMD_REFRESH: if (!all_idle()) begin
        violation("refresh open bank", "auto refresh with a bank open, ignored");
      end else begin
        check_precharged("refresh", now);
        last_refresh = now;
        if (initialised) refreshes++;
        else if (init_precharged) init_refreshes++;
      end

      CMD_MODE: if (reading()) begin
        violation("mode", "mode register load during a read burst, ignored");
      end else if (!all_idle()) begin
        violation("mode", "mode register load with a bank open, ignored");
      end else if (!legal_mode(a[8:0])) begin
        violation("mode", $sformatf("reserved mode %h, ignored", a));
      end else begin
        check_precharged("mode register load", now);
        case (a[2:0])
          3'd0: burst_length = 1;
          3'd1: burst_length = 2;
          3'd2: burst_length = 4;
          3'd3: burst_length = 8;
          default: burst_length = 0;
        endcase
        burst_interleaved = a[3];
        cas_latency = int'(a[6:4]);
        write_single = a[9];
        mode_loaded = 1'b1;
        last_mode_cycle = cycle;
        if (!initialised && init_precharged && init_refreshes >= INIT_REFRESHES) begin
          initialised = 1'b1;
        end
      end

      default: ;
    endcase

    // A refresh count reached after the mode load also ends initialisation
    if (!initialised && mode_loaded && init_precharged && init_refreshes >= INIT_REFRESHES) begin
      initialised = 1'b1;
    end

    // WRITE DATA
    if (wr_active && cycle >= wr_first && cycle < wr_stop) begin
      int index, column;
      int unsigned key;
      logic [WIDTH-1:0] word;
      index = int'(cycle - wr_first);
      column = burst_column(wr_col, index, wr_length);
      key = word_key(wr_bank, wr_row, column);
      word = peek(key);
      write_sampled = 1'b1;
      if (now - dq_changed < T_DS)
        violation("data setup", $sformatf("dq changed %0.3f ns before the clock", now - dq_changed));
      for (int m = 0; m < DQM_BITS; m++)
        if (!dqm_now[m]) word[m*LANE +: LANE] = wr_undefined ? undefined_word() : dq[m*LANE +: LANE];
      if (dqm_now != '1) begin
        memory[key] = word;
        bank_last_write[wr_bank] = cycle;
        if (upset_writes.exists(key)) begin
          upset_writes[key]--;
          if (upset_writes[key] == 0) begin
            memory[key] = word ^ upset_mask[key];
            $display("sdr_sdram %s: upset %h applied to word %06h at %0.3f ns", instance_name, upset_mask[key], key, now);
            upset_writes.delete(key);
          end
        end
      end
      if (wr_length != 0 && cycle + 1 >= wr_stop) wr_active = 1'b0;
    end else if (wr_active && cycle >= wr_stop) wr_active = 1'b0;

    // READ DATA for the next edge, masked by dqm of the edge before this one
    begin
      int next;
      bit due;
      logic [WIDTH-1:0] word;
      next = cycle + 1;
      due = 1'b0;
      foreach (reads[i])
        if (next >= reads[i].first && next < reads[i].stop) begin
          due = 1'b1;
          word = reads[i].undefined ? undefined_word() :
                 peek(word_key(reads[i].bank, reads[i].row,
                               burst_column(reads[i].col, int'(next - reads[i].first), reads[i].length)));
        end
      while (reads.size() != 0 && reads[0].stop <= next) void'(reads.pop_front());
      if (due) drive_read(word, dqm_d1);
      else if (dq_oe != '0) release_read();
    end

    dqm_d2 = dqm_d1;
    dqm_d1 = dqm_now;
  endtask

  // READ DRIVER
  // The bus holds the previous word for tOH, is undefined until tAC, then
  // carries the new word. Lanes masked by dqm are released. The clock reaches
  // the part and the data the FPGA one flight time late each, so read data is
  // driven two flight times later. Command and write data travel with the
  // clock, so their setup and hold need no shift.
  task automatic drive_read(input logic [WIDTH-1:0] word, input logic [DQM_BITS-1:0] mask);
    fork
      begin
        realtime access;
        access = (cas_latency == 2) ? T_AC_CL2 : T_AC_CL3;
        #(T_OH + 2.0 * T_FLIGHT);
        dq_oe = ~mask;
        dq_out = 'x;
        #(access - T_OH);
        dq_out = word;
      end
    join_none
  endtask

  task automatic release_read();
    fork
      begin
        #(T_OH + 2.0 * T_FLIGHT);
        dq_oe = '0;
      end
    join_none
  endtask

  final begin
    if (violations != 0)
      $display("sdr_sdram %s: %0d violations", instance_name, violations);
    if (tolerated != 0)
      $display("sdr_sdram %s: %0d violations inside windows, ignored or with undefined data", instance_name, tolerated);
  end
endmodule
