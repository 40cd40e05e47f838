# Upset injection at the top level

The top-level testbench was built with the upset injector (`tb/top/upset.sv`,
Verilator 5.046, one thread) and run on the integrated design, in which every
protected unit keeps its state in three copies. Every case has 64 rows and
three or four depth frames, and every packet is compared with the bit-exact
model, exactly or, inside a disturbance window, frame by frame.

```
make upset-sample      # CI: one flop sample, r2_faults, the two-copy check
make upsets            # the campaign, outside CI, at most three simulations at a time
python3 scripts/upsets.py report
```

`make upsets` passes `UPSET_JOBS` (default 2) as `--jobs`. The campaign also
takes `--hours`, after which it starts no run, and `--chains` or
`--skip-singles` to run a part of it.

## How the targets are found

`scripts/upsets.py list` reads the simulation view of the RTL with
`read_slang --best-effort-hierarchy`, runs `proc`, drops `keep_hierarchy`
and flattens, so every flop has the hierarchical name that Verilator has.
It lists these kinds of flop bit:

| Kind | Rule | Bits here |
|---|---|---|
| triplicated | under a `g_tmr[c]` scope, with its twins in the two other copies | 13,524 in 18 units |
| reset | in a `reset_sync` instance outside the copies | 120 |
| monitor | the rest of `reset_ctrl` outside the copies | 0 |
| I/O | a register that reaches a pin through I/O primitives, tristates, inverters or one multiplexer | 212 |
| sample | top and bottom bit of the datapath registers named in the script | 24 |

Register arrays that Yosys keeps as memories are listed word by word. A
triplicated bit without both twins, a listed memory that is missing or has
another width or clock, a design without any `g_tmr` scope, and a scope of
`syn/protected_scopes.txt` that holds no listed unit all fail the list. The
18 units match the eight scopes of that file: one each for the register
file, the reset controller, the frame sequencer, the back-end control, the
output link state and the SDRAM control, two for SpaceWire (link state
machine and RMAP sequencer) and ten for the sensor receiver (the datapath
resets, the training state and the eight lanes). The SECDED memories are in
`tb/top/upset_memories.csv`.

`upsets.py gen` writes one read and one write entry per listed register or
array word (404 of them) into `build/upsets/rows64/upset_targets.svh`, and a
table of the 13,880 bits (`flops.tab`) that the injector reads at time zero.
A case entry per bit, as before, took Verilator past 13 GB. `upsets.py build`
compiles the testbench with `TB_UPSET`.

## What is checked

- A triplicated bit is flipped 1 ns after a rising edge of its clock. The
  vote of its unit, taken in copy 0's encoding through the copies' relations
  before the flip, must not change, and all bits of the three copies must be
  back in those relations within 4 cycles of the flipped bit's clock.
- Single registers are flipped 50 us apart from 2.5 ms on, inside one
  disturbance window (`tb_spoil_us = 2400 19400`) of `upset_flops` run for
  four frames. In the window the link receiver and the SDRAM models ride
  through what they see, frames 0 to 2 may be spoiled or lost, and frame 3,
  whose sensor lines start at 19.54 ms, must match the model exactly. The
  window leaves the front end's 8.8 ms watchdog time to act on the last flip.
  A run that stops within one spacing of a flip is laid on that register, and
  the registers flipped before it are run again. A run that fails after its
  plan is split in halves.
- Delay-buffer, wiggling-table and SDRAM upsets are planted at the word that
  the scene's `fault` line names, so the model predicts the invalid codes,
  line status and trailer. A delay-buffer fault now waits for the write of its
  word, which comes three register stages after the pixel.
- Tap-table, line-buffer and reorder-buffer upsets have no fault line in the
  model. A single one must be counted by its unit, and each count is added
  to the expected trailer of the frame that counts it.
- An upset in the wiggling-table bank that is not in use must be repaired
  within 600 us. A repair while a back end runs counts in that frame's
  trailer, and the injector adds it there.

## Result

The runs were made on a loaded machine, at 22 to 40 us of simulated time
per second, with a start limit, so the campaign was run in parts:

```
python3 scripts/upsets.py campaign --skip-singles --jobs 1 --chunk 13524 --spacing 0.6 --memory-runs 1 --hours 0.7
python3 scripts/upsets.py campaign --only singles --chains <chain> --jobs 2 --hours 0.55
python3 scripts/upsets.py run tests/cases/<case>
```

The RTL and the injector changed during the campaign (see Runs that failed
first), so three binaries were used. `flops_0`, `memory_faults_0` and
`upset_spoil_memory` ran on the RTL before the `async_fifo` change with the
final injector, and `singles_io_a_1` and the first `singles_reset_1` on that
RTL with the injector before its memory changes. Their runs are under
`build/upsets/run`. Every other run used the final RTL and injector and is
under `build/upsets_v3/run`.

### Triplicated state

`flops_0` flipped every one of the 13,524 triplicated bits once, 0.6 us
apart from 2.5 ms on, in `upset_flops`. All 198 packets matched the model,
and no flip changed a vote.

| Unit | Listed | Flipped | Masked within 4 cycles | Copies apart, vote held | Agreed late |
|---|---|---|---|---|---|
| `u_backend.g_tmr` | 246 | 246 | 246 | 0 | 0 |
| `u_link.u_state.g_tmr` | 57 | 57 | 57 | 0 | 0 |
| `u_regs.g_tmr` | 1,119 | 1,119 | 1,119 | 0 | 0 |
| `u_resets.g_tmr` | 114 | 114 | 98 | 0 | 16 (5 to 8 cycles) |
| `u_sdram.u_control.g_tmr` | 1,023 | 1,023 | 1,023 | 0 | 0 |
| `u_sensor.u_datapath.g_lane[0..7].u_lane.g_tmr` | 624 | 624 | 624 | 0 | 0 |
| `u_sensor.u_datapath.g_tmr` | 24 | 24 | 21 | 0 | 3 (5 cycles) |
| `u_sensor.u_datapath.u_deframe.g_tmr` | 75 | 75 | 75 | 0 | 0 |
| `u_seq.g_tmr` | 2,850 | 2,850 | 1,890 | 948 | 12 (5 to 8 cycles) |
| `u_spw.u_codec.u_fsm.g_tmr` | 54 | 54 | 54 | 0 | 0 |
| `u_spw.u_seq.g_tmr` | 7,338 | 7,338 | 1,194 | 6,144 | 0 |
| all 18 units | 13,524 | 13,524 | 6,401 | 7,092 | 31 |

```
upset: plan done at 11646.8 us: flops 6401 masked, 7123 unmasked, 0 single registers; memories 0, 0 failed
upset: ERROR: 3188.485 us: flipped u_seq.g_tmr[0].u_events.mem[3][78] (tmr), UNMASKED: copies disagree after 12 cycles
tb_top: PASS at 21367.3 us
```

The two-copy check (`upset_fail`) reported bit 49 of `u_backend` flipped in
copies 0 and 1 as unmasked with the vote changed, as it must be.

### Single registers

The chains ran 50 us apart from 2.5 ms on. `singles_io_a_1`,
`singles_io_b_1`, `singles_reset_1` and `probe_late_reset` used the
three-frame form of the case (window to 13.0 ms, frame 2 exact). The script
now extends the case to four frames (window to 19.4 ms, frame 3 exact),
because a datapath upset can wait for the front end's 8.8 ms watchdog, and
`probe_samples_4f` and the command chain used that form.

| Registers | Listed | Flipped | Masked or recovered | Failed | Unresolved |
|---|---|---|---|---|---|
| I/O: link serializer, SpaceWire, sensor reset and trigger, SDRAM address, bank, DQ and DQ enable | 202 | 202 | 202 | 0 | 0 |
| I/O: SDRAM DQM, WE, CAS, RAS and CS (`out_q` bits 15 to 19) | 10 | 6 | 0 | 2 | 8 |
| reset synchronizers outside the copies | 120 | 120 | 30 | 0 | 90 |
| datapath samples | 24 | 24 | 4, alone in the spoil cases | the 24 together | 20 |

| Run | Flips | Result |
|---|---|---|
| `singles_io_a_1` | 101 I/O | pass, 1 frame exact, 2 spoiled |
| `singles_io_b_1` | 101 I/O | pass, 1 frame exact, 2 spoiled |
| `singles_reset_1` (final RTL) | 120 reset and 24 samples | fail: frame 1 lost, frame 2 never arrives |
| `probe_late_reset` | the 30 reset stages of that run flipped from 7.0 ms on | pass, 1 frame exact, 2 spoiled |
| `probe_samples_4f` | the 24 samples alone, from 8.5 ms on | fail: no frame after frame 0 up to 29 ms, when the run was stopped |
| `singles_command_1`, `_2` | `out_q[17]` (CAS) of channel A, then of B | the SDRAM model stops at a READ to an idle bank |

```
tb_top: frame 1 (sensor 01) missing, inside a window
tb_top: FAIL frame 2 (sensor 02) never arrives, and no window covers 13323.2 us on
sdr_sdram tb_top.u_sdram_a: closed bank violation at 2700045.000 ns: CMD_READ to idle bank 0
```

The 90 reset stages flipped before 7.0 ms in `singles_reset_1` stay
unresolved, since the samples flipped later in that run can explain its
failure and the run of those stages alone (`probe_early_reset`, prepared in
`build/upsets_v3/campaign`) was not started in time. Among them, each stage
of `u_link.u_sys_reset` restarted the link transmitter (three code errors at
the receiver, four locks), and the link trained again inside the window.
The 8 command and mask registers flipped before or after the two CAS stops
were not seen to recover.

### Memories

`memory_faults_0` (the generated scene of 76 delay-buffer, 8 wiggling-table
and 16 SDRAM fault lines, with `tb_fault_bits` on every other one) stopped
at 15.0 ms, in frame 1:

```
tb_top: packet 75 (line 8), byte 1923: expected 01, got 04
```

The line status carries bit 2, which the wiggling scrub sets on every line
after it finds a double error in the bank of the running frame. Fault 82
(`wiggle double 1 f2 62`) was planted at the start of frame 1's back end, and
the scrub found it before the line at which the model begins to mark. The
cause was not isolated in the time of the campaign. By then 54 of the 100
faults had been planted, with these places reached (`upsets.py report`):

| Memory | Instances | Data-bit upsets | Check-bit upsets | Places |
|---|---|---|---|---|
| delay buffer | 50 of 76 | 31 | 24 | row banks 0 and 1 |
| wiggling tables | 2 of 4 | 5 | 0 | bank 0 |
| SDRAM channel A | 5 upsets | 3 | 3 | difference buffers 0 and 1 |
| SDRAM channel B | 4 upsets | 2 | 2 | difference buffers 0 and 1 |

Frame 0 and the first 8 lines of frame 1 matched the model, so the
delay-buffer faults planted in them were corrected or flagged as predicted,
which the injector's old timing did not achieve. The plans for
the memories that the model does not predict (`memory_plan_0` to `_4`) were
not started. The CI sample reaches one word of each of those memories.

The CI sample was run again on the final RTL and injector (`upset_sample`,
`build/upsets_v3/run`). Frame 0 now matched, with the tap-table and
line-buffer singles counted in its trailer and the delay-buffer fault
corrected, and the upset in wiggling-table bank 1 was repaired by the scrub.
The run stopped at frame 1's trailer:

```
upset: 12553.745 us: fault 2, wiggle single 1 f2 33: word 16 of wiggle_table u_phase.g_wig[3].u_table, 0000000000000025002c -> 0000000000000021002c
upset: wiggle_table u_phase.g_wig[1].u_table word 200: repaired
tb_top: packet 131 (trailer), byte 8: expected 7c, got 07
```

Byte 8 is the low byte of the frame's corrected count, which the model puts
at 636, 631 of them from a correction at every pixel read of the upset entry
for the whole frame. The wiggling scrub of this tree passes over the 256
words in about 1,300 `sys` cycles, so we take it to repair the entry within
about 13 us of the flip, long before the frame's last read. The same timing
would explain the early line status in `memory_faults_0`. This cause was not
confirmed by a run with the scrub disabled. If it holds, the model's
wiggling-table fault lines, and with them the sample, `r2_faults` and
`memory_faults_*`, do not fit a scrub that runs during the frame.

### Unprotected samples

Each case flips one register or plants double upsets at 7.0 ms inside a
window from 6.9 to 13.0 ms, in four frames, so frames 2 and 3 must match the
model exactly.

| Case | Upset | Result |
|---|---|---|
| `upset_spoil_memory` | double upsets in a current line store, a band line store and a reorder buffer | pass, each flagged, 2 frames exact, 2 spoiled (frame 1 with trailer status 08) |
| `upset_spoil_counter` | `u_warp.wr_rows[0]` | pass, 2 frames exact, 2 spoiled |
| `upset_spoil_loader` | `u_matcher.prefill_count[0]` | pass, 2 frames exact, 2 spoiled |
| `upset_spoil_fifo` | `u_warp.u_writer.wr_ptr[0]` | pass, frame 1 lost, 2 frames exact |
| `upset_spoil_dma` | `u_warp.u_writer.c2_cmd_addr[23]` | pass, 2 frames exact, 2 spoiled |

`upset_spoil_memory` ran on the RTL before the `async_fifo` change, the
others on the final RTL.

## Runs that failed first

The older campaign ran on a tree in which only the output link's state was
triplicated. It found a hang from one reset-synchronizer stage of SDRAM port
2's command FIFO, an upset in the wiggling-table bank not in use that stayed,
and single registers that ended the run at the first protocol error. The
filtered FIFO handshake below fixed the hang. The wiggling scrub of this tree
already walks both banks (`scrub_addr` holds the bank bit), so
`rtl/phase/phase_unit.sv` was not changed. The spoil windows replaced the
first-error stops.

| Run | What happened | Cause | Fix |
|---|---|---|---|
| first build | Verilator reached 13 GB in its front end | one case entry per listed bit, 13,846 of them, in four functions | one entry per register or array word, and the bits in a table read at time zero |
| `probe_port2_cmd_head` (this tree before the fix) | no packet by 13 ms after `u_sdram.u_port2.u_cmd.u_wr_to_rd.stage[2]` alone at 2.1 ms | the stage reset the read side of the command FIFO for one cycle, so its pointer restarted at zero against the write side's, stale commands ran again and took the staged words of later bursts | `reset_sync` gains `FILTER`: the output is the AND of the last two stages, with one stage more, in `sdram_fifo` and the client reset of `sdram_port` |
| first `singles_reset_1`, before the `async_fifo` change | frame 0 with 65 lines and a valid trailer, then frames 1 and 2 lost | we take it to be the same one-sided reset in an `async_fifo` handshake, since the link's packet and status FIFOs are among the stages flipped before frame 0 ended and the 65-line frame did not come again with the filter | the same filter in `async_fifo` |
| `upset_sample`, `r2_faults` | delay-buffer faults were not corrected or flagged (`expected 00, got 4b`, trailer `expected 05, got 03`) | the warp now writes a word three register stages after its pixel, and the injector flipped it one cycle before the write | the injector waits for the write of the word |
| `upset_sample` (by reading the RTL) | a repair of the bank not in use counts in the running frame's trailer, which the model does not predict | the scrub's count goes to the frame while its back end runs | the injector adds such a repair to that frame's expected trailer |

## Known issues

- The register arrays inside two copies are not brought back into agreement:
  the frame-event FIFO words of `frame_events_copy` (`u_seq.g_tmr[c].u_events.mem`,
  948 bits) and the RMAP write buffer of `spw_rmap_seq_copy`
  (`u_spw.u_seq.g_tmr[c].u_copy.buffer`, 6,144 bits). Every read of them is
  voted, so no flip changed an output, but an upset word stays apart until it
  is next written, against the specification's bound of 4 cycles, and a
  second upset of the same bit in another copy before that write would win
  the vote. These bits make `flops_0` and the CI sample (`upset_sample`, 9
  of its flips) fail the injector's check.
- 31 flips of reset-synchronizer stages inside copies (`u_resets` sys, core
  and sensor chains, the frame-event FIFO handshake in `u_seq`, the sensor
  reset chain of `u_sensor.u_datapath`) agreed again after 5 to 8 cycles of
  their clock, against a bound of 4 and a chain depth of 2 or 3. The vote held
  in every one.
- A flip of `out_q[17]` (CAS) of either SDRAM channel turns a command into a
  READ to an idle bank, at which the SDRAM model stops even inside a window.
  Whether the camera recovers from it is not known.
- The 24 datapath samples flipped together from 8.5 ms on
  (`probe_samples_4f`) stopped the camera: no frame came after frame 0, to
  29 ms, through three frame periods and the front end's 8.8 ms watchdog.
  The single flips of `u_warp.wr_rows[0]`, `u_matcher.prefill_count[0]`,
  `u_warp.u_writer.wr_ptr[0]` and `u_warp.u_writer.c2_cmd_addr[23]` in the
  spoil cases recovered, so the hang comes from another of the 24 bits. The register that hangs the camera was not
  isolated.
- The wiggling-table faults that the model predicts no longer match the
  design: `upset_sample` fails at frame 1's corrected count and
  `memory_faults_0` at the line status of a double error (see Memories). So
  `make upset-sample` fails in CI for this reason as well as for the register
  arrays above.
- `make -C tb/sdram test` stops at its lint step, because Verilator 5.046
  reports `SYNCASYNCNET` for `rst_sys` (asynchronous in `sdram_port`,
  synchronous in `sdram_phy`). The same lint fails on the tree before these
  changes. The 16 SDRAM unit tests were run by `run_tests.py` directly and pass.

## Not covered

- `memory_plan_0` to `_4`, `r2_faults` on the final injector, `upset_fail`
  on the final RTL and `probe_early_reset` were not run before the deadline,
  and neither were the top-level CI cases (`sim-case-reset_*` and the others),
  which exercise the changed FIFO handshakes under domain resets.
- Synthesis and out-of-context timing of the changed FIFOs were not run. The
  filter adds one flop and one LUT to each handshake's reset path.
- The single-register chains did not reach their end: the 8 SDRAM command
  and mask registers, 90 reset stages and 20 datapath samples listed above
  are unresolved.
- A passing single-register run shows that each register was masked or
  spoiled frames inside the window only. It does not tell masked from
  spoiled per register.
- The runs used three binaries (see Result). `flops_0` and `memory_faults_0`
  did not include the `async_fifo` change, which touches only that FIFO's
  reset handshake, and `singles_io_a_1` did not include the injector's
  memory changes, which do not touch flop flips.
- The datapath samples cover the registers named in the script, top and
  bottom bit. The other unprotected datapath registers and the crossing
  FIFOs' pointer synchronizers were not flipped.
- The line-buffer and reorder-buffer counts are taken from the RTL's own
  error pulses, since the model has no fault line for those memories.
- The expected-trailer correction writes `tb_top.expected`, which only the
  strict comparison reads, so corrected upsets of those memories cannot be
  checked inside a window.
- Only 64-row cases were run.
