# Upset injection at the top level

The top-level testbench was built with the upset injector (`tb/top/upset.sv`,
Verilator 5.046, one thread) and run on the RTL of this tree, in which only
the output link's state machine is triplicated. Every case has 64 rows and
three depth frames, and every packet is compared with the bit-exact model.

```
make upset-sample      # CI: one flop sample, r2_faults, the two-copy check
make upsets            # the campaign, outside CI, two simulations at a time
python3 scripts/upsets.py report
```

## How the targets are found

`scripts/upsets.py list` reads the simulation view of the RTL with
`read_slang --best-effort-hierarchy`, runs `proc`, drops `keep_hierarchy`
and flattens, so every flop has the hierarchical name that Verilator has.
It lists these kinds of flop bit:

| Kind | Rule | Bits here |
|---|---|---|
| triplicated | under a `g_tmr[c]` scope, with its twins in the two other copies | 48 |
| reset | in a `reset_sync` instance anywhere | 112 |
| monitor | the rest of `reset_ctrl`, the sensor clock monitor | 23 |
| I/O | a register that reaches a pin through I/O primitives, tristates, inverters or one multiplexer | 212 |
| sample | top and bottom bit of the datapath registers named in the script for the spoil cases | 24 |

Register arrays that Yosys keeps as memories are listed word by word. A
triplicated bit without both twins, a listed memory that is missing or has
another width or clock, and a design without any `g_tmr` scope all fail the
list. The SECDED memories are in `tb/top/upset_memories.csv` with their
instances, data and check bits, clock, counter and word addressing. Since
the copies are found by their scope name, units triplicated later are
picked up without edits.

`upsets.py gen` writes the injector's tables (`build/upsets/rows64`), and
`upsets.py build` compiles the testbench with `TB_UPSET`.

## What is checked

- A triplicated bit is flipped 1 ns after a rising edge of its clock. The
  vote of its unit, taken in copy 0's encoding through the copies' relations
  before the flip, must not change, and all bits of the three copies must be
  back in those relations within 4 cycles.
- A single register is judged by the packets alone. After a failed run the
  next run starts from the register after the last one flipped.
- Delay-buffer, wiggling-table and SDRAM upsets are planted at the word that
  the scene's `fault` line names, so the model predicts the invalid codes,
  line status and trailer. `tb_fault_bits` moves them onto check bits.
- Tap-table, line-buffer and reorder-buffer upsets have no fault line in the
  model. A single one must be counted by its unit (once for the tap tables,
  by the scrub, and for the reorder buffer, at least once for a line buffer),
  and each count is added to the expected trailer of the frame that counts
  it. The scrub must also have repaired a tap-table word within 600 us.
- An upset in the wiggling-table bank that is not in use must be repaired
  within 600 us, since nothing reads that bank.

## Result

| Run | Upsets | Result |
|---|---|---|
| `flops_0` | all 48 triplicated bits of the link state, 4 us apart | pass, every one agreed again after 1 cycle, 198 of 198 packets |
| `memory_faults_0`, `_1` | 76 delay-buffer and 8 wiggling-table faults and 16 SDRAM upsets each | pass, 198 of 198 packets |
| `memory_plan_0` to `_3` | one data-bit and one check-bit single in each of the 23 tap-table, line-buffer and reorder-buffer instances | pass, each corrected and counted |
| `memory_plan_4` | the same for the last instances and one in wiggling-table bank 1 | **fail**: the bank-1 upset stays in the word |
| `upset_sample` (CI) | 9 link-state bits, 6 memory singles, 6 model faults | pass |
| `r2_faults` (CI) | delay-buffer, SDRAM and wiggling-table double errors | pass, 198 of 198 packets |
| `upset_fail` (CI) | bit 0 of copies 0 and 1 together | reported unmasked, as it must be |

Memory places reached by the campaign (`upsets.py report`):

| Memory | Instances | Data-bit upsets | Check-bit upsets | Places |
|---|---|---|---|---|
| tap tables | 8 of 8 | 8 | 8 | banks 0 and 1 |
| current line store | 5 of 5 | 5 | 5 | |
| band line store | 5 of 5 | 5 | 5 | |
| delay buffer | 76 of 76 | 92 | 76 | row banks 0 and 1, taps A and B |
| reorder buffer | 5 of 5 | 5 | 5 | |
| wiggling tables | 4 of 4 | 13 | 8 | banks 0 and 1 |
| SDRAM channel A | 16 upsets | 10 | 8 | difference buffers 0 and 1 |
| SDRAM channel B | 16 upsets | 12 | 8 | difference buffers 0 and 1 |

```
upset: 2500.014 us: flipped u_link.u_state.g_tmr[0].u_copy.stored[0] (tmr) and u_link.u_state.g_tmr[1].u_copy.stored[0] (tmr), UNMASKED: the vote changed, copies agree after 1 cycles
upset: ERROR: wiggle_table u_phase.g_wig[1].u_table word 200: the upset is still in the word after 600 us, neither repaired nor flagged
tb_top: 198 packets, 3 frames, 192 line packets, 1 locks, 2993 refreshes on channel A
tb_top: PASS at 21366.9 us
```

Single registers were flipped in chains of runs, 100 us apart from 1.5 ms
on, with every register's bit 0 first (`singles_reset_*`, `singles_io_*`).
A run that stops within one spacing of a flip is laid on that register. No
chain run passed, because each ended at a partner model's error or a packet
comparison, so the registers flipped before the stop stay unresolved. Four
sweeps then flipped all the registers not yet laid on, 120 us apart
(`sweep_a_1` to `sweep_d_1`), and three probes flipped one register or one
group alone (the cases `tests/cases/upset_probe_*`, each run by
`python3 scripts/upsets.py run tests/cases/<case>`). The sweeps' plans were
written by hand from the chains' results and are not kept.

| Kind | Flipped | Masked | Failed | Unresolved |
|---|---|---|---|---|
| reset synchronizers and clock monitor | 135 of 135 | 0 | 11 | 124 |
| I/O registers | 212 of 212 | 22 | 11 | 179 |

- Every stage of `u_resets.u_rst_sys`, `u_resets.u_rst_io` and
  `u_link.u_sys_reset` restarts the link transmitter, and the receiver stops
  the run with a code error or a control symbol out of place.
- Each of the 8 link serializer bits gives a code or disparity error, or a
  data byte outside a packet, at the receiver.
- `out_q[17]` (CAS) of both channels and `out_q[18]` (RAS) of channel B turn
  a command into a READ to an idle bank or an ACTIVATE of an open bank, which
  the SDRAM model stops at.
- `u_sdram.u_port2.u_cmd.u_wr_to_rd.stage[2]` alone stopped every SDRAM
  write, and no packet came in the 17 ms of sensor stream that followed, three
  frame periods (`upset_probe_port2_cmd`). The camera hung.
- `u_sdram.u_port2.g_write.u_data.u_wr_to_rd.stage[2]` alone gave wrong
  pixels without a flag in frame 0 (`upset_probe_port2_data`).
- The two reset sweeps lost frames 0 and 1 and resumed with sensor frame 2,
  which the strict comparison cannot take. The I/O sweeps gave 2 and 5
  corrected errors in frame 0 that the model does not predict, from data
  registers flipped during writes. `singles_io_9` gave a wrong pixel without
  a flag, from one of 74 SDRAM address, data, enable, DQM and WE registers.
- The address and bank registers (`out_q` bits 4 to 14) of both channels,
  flipped alone 100 us apart, left every packet identical
  (`upset_probe_address`). These are the 22 masked I/O registers.

```
tb_top: time-out at 29633.6 us, 0 of 198 packets checked, 0 in a frame not yet closed, link locked, sensor stream sent
tb_top: packet 1 (line 0, pixel 0), byte 3: expected 31, got ae
tb_top: packet 0 (header), byte 11: expected 00, got 02
tb_top: packet 45 (line 44, pixel 220), byte 663: expected f7, got 29
```

The memory runs were made with the injector as it was before its last two
changes, the flop flip time and the count of cycles, which leave memory
upsets alone. The single-register runs had the final flip time, and the CI
sample and `flops_0` the final injector.

## Runs that failed first

| Run | What happened | Cause | Fix |
|---|---|---|---|
| first sample | trailer of frame 0 expected 7 corrections, got 9 | a band word was read twice more after the 300 us watch ended | a memory kind stays watched to the end of the run |
| second sample | trailer of frame 1 expected 631 corrections, got 310 | Verilator gave a forked task's string argument the value of a later loop pass, so the wiggling fault went to f1 | only integers are passed to the forked tasks |
| first single chains | every SDRAM I/O register flip stopped the run with a command hold violation | flips were made at the falling edge of `clk_sys`, which is the SDRAM clock's rising edge | flips 1 ns after the rising edge |

## Not covered

- Only the link state is triplicated in this tree, so 48 triplicated bits
  were flipped. The campaign must be run again on the integrated design.
- The unprotected samples (`tests/cases/upset_spoil_counter`, `_fifo`,
  `_dma`, `_loader`) and the tap-table, line-buffer and reorder-buffer double
  upsets (`tests/cases/upset_spoil_memory`) need the checker's `tb_spoil_us`
  window, which this tree's `tb_top.sv` does not have. They were not run.
- The line-buffer and reorder-buffer counts are taken from the RTL's own
  error pulses, since the model has no fault line for those memories. The
  check shows that each upset was corrected and counted, not that the count
  of reads is right.
- Front-end corrections outside a running frame are counted in no trailer,
  and the injector accepts them.
- The partner models stop at the first protocol error, so a single register
  whose upset the design would flag and recover from (a code error at the
  link receiver, for example) counts as failed, and the recovery is not seen.
- Only 64-row cases were run.
- The expected-trailer correction writes `tb_top.expected` before the
  trailer is compared. A checker that copies the packets into frames at the
  start will not see it.
- A single register whose failure is found at a packet comparison is not
  isolated, so 303 single registers remain unresolved. Most of them need the
  spoil window, or one run each.
