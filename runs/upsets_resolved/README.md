# Single registers, datapath hangs and per-kind agreement bounds

The top-level testbench was built with the upset injector (`TB_UPSET`,
Verilator 5.046, one thread) at 64 rows and run on a loaded machine at 24
to 40 us of simulated time per second. The RTL changed during the work, so
each table names the RTL that a run used: the RTL before the fix (commit
`303252e`), a first form of the fix that reset the ports at an abort only,
commit `8a1a5fa` (the port restart and the phase unit's read count),
`de77d04` (the phase unit's reservation count) and `69336f4` (the framer's
trailer), which is the RTL of this record. The logs are under
`build/upsets*/run/<name>` of the worktree that ran them.

```
python3 scripts/upsets.py run tests/cases/upset_datapath --plan <datapath plan> --name upset_datapath
python3 scripts/upsets.py campaign --only singles --chains <chain> --jobs 1
python3 scripts/upsets.py run <case> --name <name>     # the probes below
```

## The datapath hang

In the last campaign the 24 datapath samples flipped together from 8.5 ms
on stopped the camera. We flipped them again in halves and then in smaller
sets on the RTL before the fix, each in a case whose window closes 0.5 ms
after its last flip.

| Run | Flips | Result |
|---|---|---|
| `half_a` | the 11 line-buffer and matcher samples from 8.5 ms | no frame after frame 0 by 23 ms, stopped there |
| `half_b` | the 9 phase-unit and warp samples from 8.5 ms | no frame after frame 0 by 24 ms, stopped there |
| `a1`, `a2` | the line-buffer samples, then the matcher samples, from 2.5 ms | frame 1 exact in both |
| `b2` | the 5 warp samples from 2.5 ms | SDRAM writes stop at 3 ms, no frame 0 |
| `b3` | `u_warp.u_writer.rd_ptr[0]` alone at 2.5 ms | SDRAM writes stop at 4 ms, no frame 0 |

The register that hangs is the read pointer of the difference writer's word
FIFO (`u_warp.u_writer.rd_ptr`). With one bit flipped the pointer is no
longer behind the commit pointer, so the writer offers up to 63 stale words
to SDRAM port 2. The port's data FIFO and staging take 48, the writer then
waits for room that never comes, and its full count stops the warp. The next
header aborts the frame, but the abort flushes only the words not yet
committed, so every later frame stalled in the same place. The same holds
for the commit and write pointers and the burst counts of the writer, and
for the port's own reservation count and FIFO pointers: once the client and
its port disagree on the words owed, only a reset of both brings them back.

The fix restarts both sides together (`rtl/top/tof_top.sv`,
`rtl/warp/delay_warp.sv`). The client side of the three `clk_core` SDRAM
ports is reset one cycle after every front-end frame start and abort, the
difference writer in the same cycle, and the line buffers, which own ports 0
and 1, after an abort. At a frame start no burst of the previous frame is in
flight, and the port's client reset drops the done tokens and read words of
bursts that it had selected. A reset at the frame start is needed as well as
the one at the abort: in `dpA3`, before that part of the fix, the writer's
pointers were flipped after frame 0 had been aborted and held their values
into frame 1, which stalled and was lost although no flip reached it.

The phase unit had the same kind of count, `outstanding`, which is cleared
only by a reset, and `be_done` waits for it to reach zero, so a flip there
would hold the back end for good. It is now cleared at every frame start,
and a frame whose rows are all read (or that is cut) also ends after 4,095
`clk_sys` cycles without a read word (`rtl/phase/phase_unit.sv`). The unit
testbench of the warp drops the queued bursts of client 2 at an abort and a
frame start, as the port now does (`tb/warp/tb_warp.sv`).

| Run | RTL | Flips | Result |
|---|---|---|---|
| `dpA3` | first form, ports reset at an abort only | 38 front-end datapath registers from 2.5 ms, 40 us apart | frame 0 aborted at 3.49 ms, frame 1 aborted at 7.90 ms by a warp overrun, nothing received |
| `upset_datapath` (two frames) | `8a1a5fa` | the same 38 and 14 back-end, I/O and reset registers | pass: frame 0 lost inside the window, frame 1 exact, trailer 1.98 ms after its last sensor line |

## Datapath registers

The sample now holds at least one control register of every datapath unit,
each flipped in its top and bottom bit (`SAMPLES` in `scripts/upsets.py`):

| Unit | Registers |
|---|---|
| sensor receiver | line row check `u_deframe.expect_row`, column `u_unpack.px_col` |
| tap correction | scrub address `scrub_addr` |
| line buffers | row count `cur_rows`, reference-write DMA address and burst count, prefetch DMA address |
| matcher | loader `prefill_count`, band row `ref_rd_row`, refinement copy address and state |
| vector median | state, line count |
| warp | row count `wr_rows`, word FIFO write and read pointers, DMA address, burst count |
| phase unit | read row, DMA address, read count `outstanding`, output FIFO write pointer |
| output link | framer state and row |
| SDRAM port 2 | reservation count |

`upset_datapath` flips them one at a time. The run above flipped the
front-end registers in frame 0 and the back-end registers after frame 0 had
been aborted, so the phase unit and the framer were idle then. The case was
therefore changed to flip the back-end registers from 6.35 ms on, while frame
0 is sent, and the front-end registers from 7.5 ms on, in frame 1, with
frame 2 exact. That form is the CI sample's, and on the RTL of `8a1a5fa` it
fails:

```
upset: 6380.021 us: flipped u_link.u_framer.state[0] (sample), a single register, judged by the packets alone
link_rx tb_top.u_link at 6380500.000 ns: lane 0: K30.7 fill, the transmitter ran dry inside a packet, inside a disturbance window
upset: 6381.845 us: phase unit done
upset: 18764.945 us: back-end start of frame 1
link_rx tb_top.u_link at 20757033.333 ns: packet 1: trailer before a header
```

The front-end registers flipped in frame 1 were recovered (frame 1 aborted
by a warp overrun at 8.67 ms, frame 2 started at 13.33 ms and reached the
back end), but the output of frame 2 began with a trailer. We take it that
the flips of the framer's state left the framer out of step with the back
end from 6.4 ms on, so that it missed the start of frame 2 and closed it with
a trailer alone. This was not confirmed. In this run the phase unit had
finished frame 0 before its own registers were flipped, so the plan now
flips them before the framer's. Run that way, the phase unit's read row
(bit 9) ended frame 0 at once, and the trailer counted no line and still
said valid and not cut:

```
tb_top: FAIL frame 0 (sensor 00): 0 of 64 lines and the trailer is not marked cut
tb_top: FAIL frame 0 (sensor 00): trailer says valid with 0 lines, not all valid
```

The framer now marks a trailer cut, and so not valid, when its frame sent
fewer lines than the header gives (`rtl/link/link_framer.sv`). The phase
unit's output reservation count stops at zero, so that entries made up by a
flip of its FIFO write pointer cannot hold the frame's end, which we found
by reading the RTL. The link unit testbench (8 cases) and the independent
link testbench (6) pass with the framer change.

On `69336f4` the CI form passes:

```
tb_top: frame 0 (sensor 00) spoiled: 0 lines, trailer status 02
tb_top: frame 1 (sensor 01) missing, inside a window
tb_top: 1 frames exact, 1 spoiled, 1 missing, of 3 expected
tb_top: frame 2: trailer 1.983 ms after its final sensor line
tb_top: PASS at 21367.4 us
```

| Run | RTL | Back end | Result |
|---|---|---|---|
| `upset_datapath` | `8a1a5fa` | framer first, phase unit idle by then | fail: frame 2 began with a trailer |
| `upset_datapath` | `de77d04` (reservation count stops at zero), phase unit first | phase unit read row ends frame 0 at once | fail: trailer of frame 0 valid with 0 lines |
| `upset_datapath` | `69336f4`, phase unit first | phase unit ends frame 0 at 6.50 ms, framer flipped from 6.47 ms | pass, frame 2 exact, 687 s |

In the passing run the phase unit ended frame 0 before the framer's state
was flipped, so the first failure, a flip of the framer's state while it
sends lines, was not seen again, and its cause stays open.

## Single registers

Each chain flipped its registers 50 us apart from 2.5 ms on. Every flip
opens a window of 0.5 ms, so a register reaches the frames that are in
flight then (from their first sensor line to their trailer), and every later
frame must match the model exactly. After a passing run the script compares
each reached frame with the model itself: a register whose reached frames
all came exact is counted masked, the others recovered. The I/O chains ran
in four frames, the later chains in the three of `upset_flops`, all on the
RTL of `8a1a5fa`.

| Chain | Flips | Frames reached | Result | Masked | Recovered |
|---|---|---|---|---|---|
| `singles_io_a` | 101 I/O registers | 0 and 1, both spoiled | pass, frames 2 and 3 exact | 0 | 101 |
| `singles_io_b` | 101 I/O registers | 0 and 1, both spoiled | pass, frames 2 and 3 exact | 0 | 101 |
| `singles_reset` | 120 reset synchronizer stages | 0 and 1, both exact | pass, frame 2 exact | 120 | 0 |
| `singles_command` | SDRAM DQM, WE, CAS, RAS and CS of both channels, in four runs | 0 and 1, exact where the run passed | CAS of A, then of B: the SDRAM model stops; the other 8: pass, frame 2 exact | 8 | 0 |

In both I/O runs the link receiver reported code errors inside the window
and the link locked five times in all. The I/O registers share frames 0 and
1, so a register counted recovered may itself have been masked. No frame
outside a window was lost.

A flip of the CAS pin of either channel turns a command into a READ to an
idle bank, at which the SDRAM model still stops, even inside a window. Those
two are blocked by the model, not resolved. The chain flipped them alone
(`singles_command_1` stopped at the CAS flip of A, `_2` at that of B), and
flipped DQM and WE again in `_4` and RAS and CS in `_3`, after the stop had
hidden their first flips.

```
sdr_sdram tb_top.u_sdram_a: closed bank violation at 2700045.000 ns: CMD_READ to idle bank 0
tb_top: 2 frames exact, 2 spoiled, 0 missing, of 4 expected
tb_top: frame 2: trailer 2.073 ms after its final sensor line
tb_top: PASS at 27578.8 us
```

| Registers | Listed | Flipped | Masked | Recovered | Blocked by the SDRAM model | Unresolved |
|---|---|---|---|---|---|---|
| I/O other than the SDRAM command and mask pins | 202 | 202 | 0 | 202 | 0 | 0 |
| SDRAM command and mask pins | 10 | 10 | 8 | 0 | 2 (CAS of A and B) | 0 |
| reset synchronizer stages outside the copies | 120 | 120 | 120 | 0 | 0 | 0 |

## Agreement bounds per kind

The injector checks every flipped copy bit against the bound of its kind,
which `scripts/upsets.py list` takes from `tb/top/upset_kinds.csv` and
writes into the bit table. A synchronizer inside a copy without a row of
its own fails the list. `tmr_all` flipped every one of the 6,744 copy bits
once, 0.6 us apart from 2.5 ms on, and ended the run after the last flip, so
its frames were not compared with the model.

| Kind | Bits | Bound | Agreed within bound | Late |
|---|---|---|---|---|
| plain | 6,609 | 4 | 5,661 | 948 register-array words of the frame-event FIFO, apart until rewritten |
| synchronizer chains | 135 | 3 to 11 | 129 | 6: `u_resets` system reset chain, 7 and 8 cycles against 6 |

The six late stages come from the loss flag of the copy, which the copy
reset holds at 1 for two cycles, and which crosses the two-stage core
synchronizer of the same copy. The table gave that chain a refill of two
cycles (the toggle synchronizer) and now gives four, which makes its bound
8. The other chains agreed in at most these cycles against their bounds:

```
u_seq ... u_events.u_rd_to_wr    8 of 11    u_resets ... u_por_sensor    6 of 7
u_seq ... u_events.u_wr_to_rd    6 of 6     u_resets ... u_rst_core      6 of 6
u_sensor ... u_sensor_reset      5 of 6     u_resets ... u_rst_io        4 of 4
```

The frame-event FIFO words have no sweep in this tree, so they stay apart
until they are next written and fail the plain bound, as before. A sweep
gives them a row of kind `swept` with its period.

`tmr_all` ran before the change to the system reset row, which changes no
other bound, and on the RTL that restarted the ports at an abort only, which
touches no copy.

## CI sample

`make upset-sample` runs four cases on two workers: `upset_sample` (a fixed
sample of every copy unit, now with the first bit of every row of the kind
table, and the memories), `r2_faults`, `upset_datapath` and `upset_fail`,
which must report both a two-copy flip that changes a vote and a bit given
a bound of no cycles.

The four cases were run one at a time on this machine, not through the
make target, on the RTL of `8a1a5fa`, and `upset_datapath` again on
`69336f4` (above):

| Case | Result | Time |
|---|---|---|
| `upset_sample` | pass: 173 copy bits within their bounds, 7 memory upsets, 2 model faults planted, 198 packets exact | 702 s |
| `r2_faults` | pass | 670 s |
| `upset_datapath` | fail on `8a1a5fa`, pass on `69336f4`, see *Datapath registers* | 670 s to the stop, 687 s |
| `upset_fail` | the two-copy flip and the bit given no cycles both reported, as they must be | 78 s |

```
upset: ... flipped u_backend.g_tmr[0].u_copy.stored[49] (tmr/plain) and u_backend.g_tmr[1].u_copy.stored[49] (tmr/plain), UNMASKED: the vote changed, copies agree after 1 cycles, bound 4
upset: ... flipped u_link.u_state.g_tmr[0].u_copy.saved[0] (tmr/plain), UNMASKED: copies agree after 1 cycles, bound 0
```

On two workers the four take about 1,400 s (the two long cases after the two
others), and the testbench build about five more minutes, so the sample
runs for about 28 minutes on this machine, above the 20 that CI aims at.
The datapath case adds a third case of three frames, and it was not
shortened, because the back end's registers must be flipped while a frame
is sent and the front end's in the next frame.

## Other checks of the RTL change

| Check | Result |
|---|---|
| `make -C tb/warp test` (six short cases, Icarus) | 6 of 6 pass, with client 2 dropping its queued bursts at an abort and a frame start (`8a1a5fa`) |
| `make sim-case-clock_loss_line` | pass, 15.2 ms (`8a1a5fa`) |
| `make sim-case-reset_core`, `make sim` | pass, 15.2 and 21.4 ms (`69336f4`) |
| `make -C tb/phase test` | 8 of 8 pass |
| `make -C tb/link test`, `make spec-link` | 8 of 8 and 6 of 6 pass |
| `python3 scripts/lint.py` | Verilator 0 messages, Icarus elaborates |

## Not covered

- `half_a`, the line-buffer and matcher samples flipped together from 8.5 ms
  on the RTL before the fix, stopped the camera, while each half of it
  flipped from 2.5 ms (`a1`, `a2`) did not. The same registers are in the
  datapath run that passes on this RTL, but the cause of that stop was not
  found, and `half_a` was not run again.
- The line buffers' burst counts are reset at an abort, not at a frame
  start, so a flip of them while the front end waits after an abort spoils
  the next frame, which the flip does not reach. The client side of port 3
  and the controller side of every port are reset only with `sys`. Both
  were found by reading the RTL and were not flipped.
- The phase unit's other counts (the group and slot counters and the
  reorder-buffer pointers) are cleared at a frame start but can still hold a
  frame whose count is spoiled until the back-end watchdog, 45 ms. Only
  `outstanding` gained the 4,095-cycle end, and only `reserved` stops at zero.
- `tmr_all` did not compare frames, and was not run again after the system
  reset row changed. The memory plans, `memory_faults_*` and the spoil cases
  of `runs/upsets` were not run on this RTL.
- Of the top-level CI cases only `ci_short`, `reset_core` and
  `clock_loss_line` (this one before the last two RTL changes) were run on
  the changed RTL. The other aborts and resets (`reset_sensor`,
  `spw_link_loss` and the rest) now also reset the core ports and were not
  run. Neither synthesis nor the SDRAM and line
  buffer unit tests were run.
- The registers of a single-register run share their reached frames, so a
  register counted recovered may have been masked.
