# SDRAM subsystem, out-of-context timing with triplicated control

The subsystem was synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with nextpnr-ecp5 out of context (`--placer static`, LFE5U-85F, speed 8,
CABGA381) by `tb/sdram/ooc.sh`, with `clk_sys` at 133 MHz and `clk_core` at
167 MHz, a third above 100 and 125 MHz. Client 3 runs in `clk_sys`, so its port
is held to 133 MHz as well. Each run wrote to its own folder under
`build/sdram/`, the last in `build/sdram/ooc9/` (default seed),
`ooc9_seed2/` and `ooc9_seed3/` (`SEED=2` and `SEED=3`). Ports are not constrained out of context, so only
register-to-register paths are timed.

## Result

With the sequencer, scrub pacing, arbiter and scheduler triplicated, both
clocks meet their targets on three seeds, seed 3 with 0.2% to spare on
`clk_sys`. The single controller, run through the same script before the
change, met both on the default seed with 0.4% to spare on `clk_sys`.

| Figure | Single control | Triplicated, default | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_sys | 133.48 MHz | 139.02 MHz | 135.61 MHz | 133.23 MHz |
| clk_core | 173.64 MHz | 184.60 MHz | 183.45 MHz | 181.82 MHz |
| LUT cells (TRELLIS_COMB) | 4,013 | 7,320 | 7,320 | 7,320 |
| FFs | 1,539 | 2,481 | 2,481 | 2,481 |
| Distributed RAM (TRELLIS_RAMW) | 254 | 250 | 250 | 250 |
| DP16KD | 0 | 0 | 0 | 0 |

```
single:  Info: Max frequency for clock  'clk_sys': 133.48 MHz (PASS at 133.01 MHz)
         Info: Max frequency for clock 'clk_core': 173.64 MHz (PASS at 167.00 MHz)
default: Info: Max frequency for clock  'clk_sys': 139.02 MHz (PASS at 133.01 MHz)
         Info: Max frequency for clock 'clk_core': 184.60 MHz (PASS at 167.00 MHz)
seed 3:  Info: Max frequency for clock  'clk_sys': 133.23 MHz (PASS at 133.01 MHz)
         Info: 1.48 ns logic, 6.03 ns routing
```

The earlier notes gave 154.1 and 165.9 MHz for the single controller. Those
came from an older version of the client ports; the figures above are from
the same script on the RTL just before the change.

Flip-flops per copy, counted by `tb/sdram/ooc_copies.py` from the `g_tmr[0..2]`
names in the synthesized netlist:

| Copy module | Copy 0 | Copy 1 | Copy 2 |
|---|---|---|---|
| sdram_sequencer_copy | 56 | 56 | 56 |
| sdram_scrub_copy | 14 | 14 | 14 |
| sdram_arbiter_copy | 5 | 5 | 5 |
| sdram_scheduler_copy | 265 | 265 | 265 |

## What the runs found

The first triplicated version reached 112.35 MHz on `clk_sys` and 151.33 MHz on
`clk_core`. Every decision of the scheduler now starts at a voter, and the
worst path ran from a voted bank field through the open-row lookup, the
four-bit timer compares and the decisions into the table, 8.90 ns. The
`clk_core` path was the client command FIFO's full flag, from the client's
enable through the pointer adder and the Gray compare. We stored a zero flag
next to every timer and a row match flag per bank, and gave the client ports
their own crossing FIFO (`sdram_fifo`), which keeps the Gray pointer plus one
in a register and only selects between two flags compared a cycle before.

Each fix then exposed the next path, all with most of their delay in routing
between the copies and the single parts:

| Run | clk_sys | Worst clk_sys path | Fix |
|---|---|---|---|
| 1 | 112.35 | voted state, decisions, open-row table | timer zero flags, row match flags, `sdram_fifo` |
| 2 | 122.94 | voted grant, address select, row compare | compare every head, then select |
| 3 | 123.67 | voted start, word pop, staging count adder | pop selects prepared counts |
| 4 | 126.98 | client 3 reservation adder and limit compare | four prepared counts and flags |
| 5 | 135.37 | seed 2: 126.37, voted start to the write data multiplexer | third command register |
| 6 | 127.80 | head RAM, row compare, select, match flag | head compares stored a cycle ahead |
| 7 | 147.43 | seed 3: 127.96, voted bank of P, ACT decision, address register | column case ahead of PRE and ACT |
| 8 | 141.76 | seed 3: 132.78, the same path, 0.01 ns short | bank and address follow P on a NOP |
| 9 | 139.02 | voted bank of P, PRE and ACT conditions, command register | none |

```
run 5, seed 2: Info:   clk-to-q  0.40  0.40 Source u_control.g_tmr[0].u_scheduler.wr_start_TRELLIS_FF_Q.Q
               Info:      setup  0.00  7.91 Source u_data.wr_code_a_TRELLIS_FF_Q_23.DI
               Info: 1.48 ns logic, 6.44 ns routing
```

The third command register moves the command on the pins, the data path's
start register and every read return one cycle later, so `READ_LATENCY` is
unchanged and the scrub's write-back countdown grew by one. All other changes
keep the cycle behaviour. Up to run 2 we compared the command and write data
trace of every testbench case with that of the single controller, and they
were identical once the testbench drove `fe_frame_start` at mid-cycle. After
the third register the traces differ beyond the one-cycle shift, because the
later read returns move the clients' flow control, so they were not compared
again. Every testbench case passes on the final version, with 594.7 MB/s in
the bandwidth case against 594.3 MB/s before.

Runs 1 to 6 used the default seed only, with seed 2 added for run 5. Run 7
was also placed with seeds 2 and 3, run 8 with seed 3 and run 9 with both.
The table gives the default seed unless it names another.

## Not checked

- Only three seeds were run, and the worst of them passes `clk_sys` by
  0.01 ns. Nearly all of the delay is routing between the copies, and no
  region constraint keeps each copy together yet.
- The head compares rely on a head not changing between its compare and its
  grant. A client reset in that cycle breaks it, as the SDRAM note describes;
  the testbench never produced that case, so the assertion on the match flags
  did not see it.
- Out of context nothing times the DQ output registers to the pins or the
  `clk_sdr` capture register against its phase.
- The whole design was linted with the new subsystem (`scripts/lint.py`,
  Verilator and Icarus), but not synthesized, placed or simulated at the top
  level.
