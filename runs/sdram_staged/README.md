# SDRAM control staged towards both channels, port state triplicated

Design-review finding F2: the lockstep control sits near the top right
corner, and channel B's command pins are up to about 120 tiles away. Every
command, bank, address, DQ enable and write start now leaves the three
control copies through one register stage per copy and per channel group
(`u_sdram.u_stage_a.g_tmr[c]`, `u_sdram.u_stage_b.g_tmr[c]`) and is voted at
each group. The stages replace the scheduler's third command register and the
data path's single start register, so the command reaches the pins at the
same edge as before and the read latency stays 7. Each channel has its own
write lane, started by its own staged start.

The single port state that the SDRAM note listed as exposed until a reset
was then triplicated as well: staging counts and pointers, read tags, bursts
in flight, reserved counts, the write lanes' beat counters and the response
push register.

## Simulation

| Run | RTL | Result |
|---|---|---|
| `make -C tb/sdram test` | `d69c9f9` (stages) | 17 of 17 cases, 594.7 MB/s, lockstep self-test fails as it must |
| `make -C tb/sdram test` | this commit | 22 of 22 cases, 594.7 MB/s, lockstep self-test fails as it must |
| `make spec-sdram` | `b187bcd` and this commit | 10 of 10 |
| `make -C tb/models/tests test` | `1aea21b` and this commit | 36 of 36, with the new `tolerated` scenario |
| `make sim` (`ci_short`) | `d69c9f9` | 198 of 198 packets, PASS at 21365.2 us |
| `make sim` (`ci_short`) | `b187bcd` | 198 of 198 packets, PASS at 21365.2 us |
| `make sim` (`ci_short`) | this commit | 198 of 198 packets, PASS at 21365.2 us |
| `make sim-full`, `full480` | `d69c9f9` with the model of `1aea21b` | 964 of 964 packets, trailers 13.118 and 12.759 ms after the final sensor line |
| `make sim-full`, `full_faults` | same | 964 of 964 packets, trailers 14.400 and 12.757 ms after the final sensor line |
| `make sim-r2` (`r2_sdram`) | this commit | 198 of 198 packets, PASS at 21367.5 us |
| `make sim-case-reset_sys` | this commit | 1 frame exact, 1 missing inside its window, PASS at 15156.2 us |
| `make sim-case-reset_sys_mid` | this commit | 1 frame exact, 1 missing inside its window, PASS at 15156.2 us |
| `make sim-case-reset_core` | this commit | 1 frame exact, 1 spoiled, trailer 1.983 ms after the final sensor line, PASS at 15156.2 us |
| `upset_command_a`, `upset_command_b` | `d69c9f9` with the model of `1aea21b` | PASS each, frame 3 exact |

```
full480:  tb_top: frame 0: trailer 13.118 ms after its final sensor line
          tb_top: frame 1: trailer 12.759 ms after its final sensor line
          tb_top: 964 packets, 2 frames, 960 line packets, 1 locks, 11202 refreshes on channel A
faults:   tb_top: frame 0: trailer 14.400 ms after its final sensor line
          tb_top: frame 1: trailer 12.757 ms after its final sensor line
          tb_top: PASS at 79513.4 us
ci_short: tb_top: 198 packets, 3 frames, 192 line packets, 1 locks, 2993 refreshes on channel A
```

The trailer times and refresh counts are those of the tree before the
change (`runs/top_sim`), as expected of a change that keeps every command on
the same edge.

The lockstep check compares, at every mid-cycle, whether the command pins and
the DQ enables of each channel changed since the cycle before. On a subsystem
whose channel A votes its copies without the stage it fails at once:

```
ERROR 5140.0 ns: command pins of channels A and B change in different cycles
lockstep check fails on a subsystem with only channel B staged, as it must
```

## Command and mask registers at the top level

The SDRAM model now ignores an illegal command, or moves random data for a
column command inside tRCD, and only warns inside a disturbance window.
`tests/cases/upset_command_a` and `_b` flip each of the five command and mask
I/O registers of one channel (`out_q` bits 15 to 19: DQM, WE, CAS, RAS, CS)
three times, 500 us apart from 2.5 ms on, in a four-frame case with a window
from 2.4 to 19.4 ms, so frame 3 must match the model exactly.

```
python3 scripts/upsets.py run tests/cases/upset_command_a
python3 scripts/upsets.py run tests/cases/upset_command_b
```

| Case | Flips | Model warnings | Frames | Result |
|---|---|---|---|---|
| `upset_command_a` | 15, channel A | 6 | 1 exact, 3 spoiled, 0 missing | PASS |
| `upset_command_b` | 15, channel B | 6 | 1 exact, 3 spoiled, 0 missing | PASS |

```
upset: 3000.011 us: flipped u_sdram.u_phy_a.out_q[16] (io), a single register, judged by the packets alone
sdr_sdram tb_top.u_sdram_a: WARNING activate open bank at 3000015.000 ns: bank 2 already holds row 0, ignored, inside a window
upset: 3500.021 us: flipped u_sdram.u_phy_a.out_q[17] (io), a single register, judged by the packets alone
sdr_sdram tb_top.u_sdram_a: WARNING closed bank at 3500025.000 ns: CMD_READ to             idle bank 0, ignored, inside a window
sdr_sdram tb_top.u_sdram_a: WARNING bus contention at 8500145.000 ns: read data due at the write edge was not masked by dqm two clocks before, inside a window
tb_top: 1 frames exact, 3 spoiled, 0 missing, of 4 expected
tb_top: PASS at 27578.8 us
```

The CAS flip that stopped the earlier campaign (`runs/upsets`) now turns into
an ignored READ, and the camera is back to exact frames within the window.
Most flips land on a NOP or outside a burst, and only 5 of the 15 in each run
gave the model anything to report, so a pass shows that each register was
masked or spoiled frames inside the window, not that every command it can
corrupt was tried. The runs used the upset binary built from `d69c9f9`, whose
model drew its random words 32 bits at a time; the committed model draws them
bit by bit to pass `-Wall`, and prints the two closed-bank cases separately.

## Port state

One upset in the single port registers, before the triplication, on the
traffic of the `port_*` cases (one run each, `build/portflip`):

| Upset | Outcome |
|---|---|
| staging write pointer, 3 runs | 128 wrong words after the upset, every later word of the client |
| staging read pointer | 128 wrong words after the upset |
| staging count, bit 3 | client 2 stopped, traffic did not drain |
| unclaimed count | no effect seen |
| read tag valid | 260 wrong words, a client stopped |
| read tag client or beat, 5 runs | no effect seen |
| reserved count of client 1, bit 1 | client 1 stopped |
| reserved count, 5 other runs | no effect seen |
| bursts in flight, 6 runs | no effect seen, no client reset in the case |

After the triplication each `port_*` case flips 50 to 55 bits of one copy and
every one is masked, with the copies back in agreement after one cycle:

```
pass port_staging: upsets 55 in the staging copies, copies agree again after at most 1 cycles, 0 errors with them, 0 after
pass port_tags: upsets 50 in the tags copies, copies agree again after at most 1 cycles, 0 errors with them, 0 after
pass port_flight: upsets 55 in the flight copies, copies agree again after at most 1 cycles, 0 errors with them, 0 after
pass port_reserve: upsets 55 in the reserve copies, copies agree again after at most 1 cycles, 0 errors with them, 0 after
pass port_lanes: upsets 55 in the lanes copies, copies agree again after at most 1 cycles, 0 errors with them, 0 after
```

The three mutants of `tb/sdram/mutants.sh` that this change adds or moves
were run alone and each was caught:

```
command_one_copy: caught by upset_stage, ERROR 6220.0 ns: DQ enables of channels A and B change in different cycles
staging_self_vote: caught by port_staging, ERROR 6200.0 ns: port 0 staging copy 1 bit 25: copies disagree 5 cycles after the upset
push_one_copy: caught by port_lanes, ERROR 17785.0 ns: client 3: word 1b00ab: got 5f1b00ac05bea509, expected 5f1b00ab05bea50e
```

## Out of context

`tb/sdram/ooc.sh` (synth_ecp5, nextpnr static placer, `clk_sys` at 133 MHz
and `clk_core` at 167 MHz), seeds 1 to 3:

| Figure | Before (`runs/sdram_ooc`) | Stages only (`d69c9f9`) | This commit | Target |
|---|---|---|---|---|
| clk_sys, seeds 1, 2, 3 | 139.02, 135.61, 133.23 | 128.57, 133.74, 133.56 | 131.84, 130.51, 120.69 | 133 |
| clk_core, seeds 1, 2, 3 | 184.60, 183.45, 181.82 | 197.16, 218.39, 212.68 | 185.22, 186.81, 175.41 | 167 |
| LUT cells (TRELLIS_COMB) | 7,320 | 7,342 | 9,174 | |
| FFs | 2,481 | 2,609 | 3,010 | |
| Distributed RAM (TRELLIS_RAMW) | 250 | 250 | 250 | |

`clk_sys` misses 133 MHz on all three seeds. The worst path on every seed
runs inside one scheduler copy, from the voted bank of P through the open-row
lookup and the ACT decision into the open-row table, with 76% to 78% of its
delay in routing:

```
Info:   clk-to-q  0.40  0.40 Source u_control.g_tmr[1].u_scheduler.stored_TRELLIS_FF_Q_217.Q
Info:      logic  0.18  7.47 Source u_control.g_tmr[0].u_scheduler.open_row_next_LUT4_Z_49.F
Info:      setup  0.00  7.59 Source u_control.g_tmr[0].u_scheduler.stored_TRELLIS_FF_Q_148.DI
Info: 1.84 ns logic, 5.75 ns routing
```

This path was the limit before the change too (139.02 MHz with the same
script). The stages alone (`d69c9f9`, run from an export of that commit)
already miss on seed 1 with the same path, at 128.57 MHz, and meet on seeds 2
and 3 by 0.4 and 0.6%, so the stages move the scheduler copies' placement
rather than add logic to the path. The port copies then add about 1,850 LUT
cells around it.

## Runs that failed first

| Run | clk_sys | Worst path | Fix |
|---|---|---|---|
| 1 | 108.47 | staged start vote, lane pop, then four LUTs inside a staging copy | pop only selects prepared values |
| 2 | 105.50 | the same: the copy is synthesized apart from the lane, so ABC took the pop as an early input and buried it | |
| 3 | 123.56 | pop selected last, then two carry chains in a row inside the staging copy | each sum from the vote in one adder |
| 4 | 129.33 | seed 2: 122.68, the same pop path | the staging copies store the pop and count it one cycle later |
| 5 | 121.88 | vote, pointer increment and zero test in front of the staging read address | count and pointer kept with their values one word on |
| 6 | 124.72 | a carry chain after the pump decision inside the staging copy, clk_core 164.58 | every sum prepared, the decisions only select |
| 7 | 131.84 | scheduler copy: voted bank of P to the open-row table | none that held |
| 8 | 124.95 | the row of a closed bank following P without the ACT decision, same path | reverted |

Run 7 is this commit. Every run used the default seed unless the table names
another.

## Not checked

- `clk_sys` out of context misses 133 MHz on three seeds (best 131.84 MHz).
  Every seed meets 100 MHz. Only one change to the scheduler path was tried
  (run 8), and it did not help.
- `make sim` and the SDRAM unit and independent testbenches ran on this
  commit; `make sim-full` and the two upset runs ran on `d69c9f9`, before the
  port state was triplicated. The triplication keeps every command and
  response on the same cycle, which the unit cases and `make sim` show, but
  the full-size runs were not repeated.
- Of the top-level cases, `ci_short`, `r2_sdram`, `reset_sys`,
  `reset_sys_mid` and `reset_core` ran on this commit. The other nine CI
  cases (sensor and io resets, clock and link losses, register access and
  mid-frame writes) were not run on it. `reset_core` ended 0.5 us later than
  in `runs/top_sim`, whose run was made on an earlier tree; the base of this
  change was not run again to compare.
- The stage and port copy scopes have no copy regions in the floorplan yet,
  and the whole design was not synthesized or placed with them.
- Of `tb/sdram/mutants.sh`, only the three new or moved mutants were run
  (below). The other nine were not run on this commit.
- Bursts in flight matter only at a client reset, which the port cases do not
  make, so their triplication is shown masked but their effect without it is
  taken from the logic.
