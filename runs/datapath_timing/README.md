# Line buffers and matcher a third above clk_core

Both units were synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed by nextpnr-ecp5 0.11.1 out of context (LFE5U-85F, speed 8, CABGA381,
`--placer static`) at 167 MHz with `make ooc UNIT=linebuf` and
`make ooc UNIT=matcher`, seeds 1 and 2 side by side, and seeds 3 and 4 with
`OOC_SEEDS`. The "before" runs used the RTL of `3150ffd`, the "after" runs
the RTL of `e8fff46` (the line buffers did not change after `a8f186c`).

## Result

| Unit | Seed | Before | After |
|---|---|---|---|
| line buffers | 1 | 137.55 MHz | 176.30 MHz |
| line buffers | 2 | 134.17 MHz | 175.90 MHz |
| line buffers | 3 | not run | 174.16 MHz |
| line buffers | 4 | not run | 171.53 MHz |
| matcher | 1 | 157.21 MHz | 175.56 MHz |
| matcher | 2 | 164.93 MHz | 184.67 MHz |
| matcher | 3 | not run | 178.57 MHz |
| matcher | 4 | not run | 178.16 MHz |

| Cells (Yosys `stat`) | Line buffers before | after | Matcher before | after |
|---|---|---|---|---|
| LUT4 | 1,257 | 1,820 | 13,995 | 14,676 |
| CCU2C | 101 | 107 | 3,941 | 3,967 |
| TRELLIS_FF | 1,484 | 1,664 | 25,939 | 26,318 |
| DP16KD | 30 | 30 | 36 | 36 |

Report lines (`scripts/ooc.py`, then `scripts/critical_paths.py`):

```
before
linebuf seed 1: FAIL 137.55 MHz at 167 MHz, 1.84 ns logic, 5.43 ns routing
  current.held[0] -> current.rd_data, 7.27 ns, 8 levels, ends 16 tiles apart
linebuf seed 2: FAIL 134.17 MHz at 167 MHz, 1.65 ns logic, 5.80 ns routing
  current.held[0] -> current.rd_data, 7.45 ns, 7 levels, ends 16 tiles apart
matcher seed 1: FAIL 157.21 MHz at 167 MHz, 1.73 ns logic, 4.63 ns routing
  active -> scan_start -> s1_col, 6.36 ns, 10 levels, ends 54 tiles apart
matcher seed 2: FAIL 164.93 MHz at 167 MHz, 1.40 ns logic, 4.67 ns routing
  refine.step -> refine.g_cur_half[0].half_store.words (ADB6), 6.06 ns, 62 tiles apart

after
linebuf seed 1: PASS 176.30 MHz at 167 MHz, 1.29 ns logic, 4.38 ns routing
  band.held[0] -> band.syndrome_q, 5.67 ns, 5 levels
linebuf seed 2: PASS 175.90 MHz at 167 MHz, 4.26 ns logic, 1.42 ns routing
  band.g_bank[3].ram (DOB15) -> band.held[0], 5.69 ns
linebuf seed 3: PASS 174.16 MHz at 167 MHz, 4.26 ns logic, 1.48 ns routing
  current.g_bank[1].ram (DOB17) -> current.held[0], 5.74 ns
linebuf seed 4: PASS 171.53 MHz at 167 MHz, 1.85 ns logic, 3.98 ns routing
  write accept count -> lb_overrun, 5.83 ns, 9 levels
matcher seed 1: PASS 175.56 MHz at 167 MHz, 1.22 ns logic, 4.47 ns routing
  job_busy -> ref_row enable -> ref_word (LSR), 5.70 ns, 3 levels, ends 27 tiles apart
matcher seed 2: PASS 184.67 MHz at 167 MHz, 4.26 ns logic, 1.15 ns routing
  g_bank[3].bank.refine_copy.words (DOB11) -> refine.copy_ram_codes[0], 5.41 ns
matcher seed 3: PASS 178.57 MHz at 167 MHz, 4.26 ns logic, 1.34 ns routing
  g_bank[7].bank.refine_copy.words (DOB6) -> refine.copy_ram_codes[1], 5.60 ns
matcher seed 4: PASS 178.16 MHz at 167 MHz, 1.58 ns logic, 4.03 ns routing
  refine.copy7_valid -> refine.step (LSR), 5.61 ns, 5 levels, ends 26 tiles apart
```

## Line buffers

With a read latency of 3 the OR of the five banks, the syndrome and the flip
had to fit in the cycle behind the held bank registers, with their routing
spread over the block RAMs of a store. The read latency is now 4. The
syndrome has a stage of its own and is the XOR of the five bank syndromes
(only the bank that was read is nonzero), so that the merge does not sit in
front of the XOR tree. The error flags are classified over two stages a cycle
after the data, and the codeword is registered once more before it fans out
to the ten block RAMs of a store, so a word lands two cycles after its write
request and `cur_rows` and `ref_rows` count a row a cycle later. The worst
paths left are the syndrome tree and a block RAM's clock-to-output.

## Matcher

The matcher takes each line-buffer word a cycle later (`READ_LATENCY` 4), and
keeps the fixes of its earlier paths: copies of the flush for the loader, the
scan, the array and the refinement, a scan start decided a cycle ahead, the
threshold loaded from a register of its own, the refinement compare
registered, and a second copy of every row control of the patch array for
columns 9 to 16. With these the matcher reached 167.20 and 176.93 MHz, and
the worst path on both seeds was the new window error flags:

```
matcher seed 1: PASS 167.20 MHz, g_lane_correct[1].corrector.syndrome_q -> hit_q, 5.98 ns, 5 levels
matcher seed 2: PASS 176.93 MHz, refine.g_cur_correct[1].corrector.syndrome_q -> hit_q, 5.65 ns, 6 levels
```

The flags shared the syndrome register with the flip of the data, ORed the
64 column compares in groups of eight, and tested the check columns with a
subtraction that Yosys mapped to a carry chain. Each corrector now has a
second syndrome register for its flags, ORs the compares in groups of four,
and compares the syndrome with the eight check columns. The flags still come
three cycles after the code. A trial of the same split with the subtraction
kept reached 174.49 and 179.89 MHz. With the eight compares the matcher
reached 183.55 and 181.79 MHz on seeds 1 and 2, limited on both by a window
block RAM's 4.26 ns clock-to-output into the register beside it.

Seeds 3 and 4 of that RTL then reached 150.56 and 169.35 MHz. Seed 3 failed
from `job_busy` through the finish test into the clock enable of
`job_settle`:

```
job_busy (116,78) -> refine.cur_write LUTs (77,78) -> (99,78) -> job_settle CE (116,78)
6.64 ns, 1.29 ns logic, 5.35 ns routing
```

ABC had merged the zero tests of both token pipes with the refinement's
write decode, 39 tiles away. The matcher now registers `tokens_busy`, whether
either pipe will be nonzero in the next cycle, from the pipes' first stages
and the read enables, and a job finishes on one AND of registers. No cycle
changes. An assertion in Verilator and Icarus compares `tokens_busy` with the
pipes in every cycle. All four seeds then pass, and the worst paths are a
block RAM output on seeds 2 and 3 and control nets of 26 and 27 tiles on
seeds 1 and 4. Placement alone still moves the matcher's worst path by about
10 MHz from seed to seed.

The search count and the result of every block are unchanged. `make -C
tb/matcher_dev test` measures a block row period of at most 11,576 cycles at
full size, against 12,100, and `make -C tb/matcher test` 11,575 at 64 rows.

## Window errors

The seven correctors give single and double flags. A read counts once when
its word is used (a search lane inside the image in a row shift, a patch copy
lane inside the image, a current row at evaluation steps 1 to 16). A double
error takes the vector of every block that used the word (`mv_textured` low),
so the median treats it as a missing vector. The pulses reach the front-end
frame's counts, so a double error sets trailer bit 3 and the frame is sent
invalid, and the new status register `0x6C`. The model is unchanged, because
no test and no upset plan flips a window word and nothing changes without an
error.

`make -C tb/matcher_dev test` injects a one-bit and a two-bit error on the
`shift` scene:

| Case | Single pulses | Double pulses | Blocks marked |
|---|---|---|---|
| search, one bit | 12 | 0 | 0 |
| search, two bits | 0 | 12 | 2 (12,0 and 13,0) |
| refinement copy, one bit | 1 | 0 | 0 |
| refinement copy, two bits | 0 | 1 | 1 (8,0) |
| current blocks, one bit | 10 | 0 | 0 |
| current blocks, two bits | 0 | 10 | 1 (18,0) |

The planted faults `unmarked`, `patch_mark` and `uncounted` of
`tb/matcher_dev/mutants.sh` must be caught by these cases, and
`tb/regfile` checks `0x6C` with distinct counts in its two halves.

## The reset_core case

This change was made once before and reverted, because with it
`make sim-case-reset_core` failed. It fails again on the RTL of `a8f186c`
alone:

```
tb_top: FAIL frame 1 (sensor 01): packet 67 (line 0, pixel 0), byte 3: expected c3, got 96
tb_top: 1 frames exact, 1 spoiled, 0 missing, of 2 expected
```

A probe in a scratch copy of that RTL printed each pop of a port's command
FIFO while the port's client reset was asserted or the FIFO was empty. It
fired once, at the core reset of the case:

```
6700010000 PROBE port W=1 pop client_rst=1 empty=1 in_flight=0
```

A second probe run named the port, `u_sdram.u_port2`, which carries the
warp's difference writes. It popped its empty FIFO in the first cycle of the
client reset, from a grant stored the cycle before. The stale burst takes no
staged words, so every later difference burst is shifted by a burst, and
frame 1 differs from its first pixel. The fault is in the SDRAM ports. The
new latency moves the SDRAM traffic by a few cycles, which is enough for the
reset to meet a stored grant. The SDRAM ports now withdraw such a
grant (`b5f9300`, merged as `f40d393`), and with that merge the case passes:

```
tb_top: 1 frames exact, 1 spoiled, 0 missing, of 2 expected
tb_top: PASS at 15156.2 us
```

| RTL | reset_core |
|---|---|
| `3150ffd`, neither change | passed in CI, not run here |
| `3150ffd` with the SDRAM mend alone | PASS |
| `a8f186c`, this change alone | FAIL, frame 1 from its first pixel |
| `f40d393`, this change with the SDRAM mend | PASS |
| `e8fff46`, final | PASS |

## Checks run

On the final RTL (`e8fff46`):

| Check | Result |
|---|---|
| `make ooc UNIT=linebuf`, `UNIT=matcher` | seeds 1 to 4 pass, table above |
| `make sim` (`ci_short`) | PASS, 198 packets in 3 frames |
| `make sim-case-reset_core` | PASS, 1 frame exact, 1 spoiled inside its window |
| `make sim-case-reset_sys` | PASS, 1 frame exact, 1 missing inside its window |
| `make sim-case-clock_loss_line` | PASS, 1 frame exact, 1 missing inside its window |
| `make sim-case-header_abort` | PASS |
| `make sim-case-reset_sensor` | PASS, 1 frame exact, 1 missing inside its window |
| `make -C tb/matcher_dev test` | 40 of 40, with the six inject cases, the corrector bench and the budget |
| `make -C tb/matcher test` | 13 of 13, longest block row 11,575 cycles |
| `tb/matcher_dev/mutants.sh` | 15 of 15 planted faults caught |
| `make lint` | 2 of 2 |
| `make crossings` | 145 crossings, as committed |

On `60eb6af` and `c997716`, whose RTL differs from the final one only in
`block_matcher.sv`:

| Check | Result |
|---|---|
| `make sim`, `reset_core`, `rmap_access`, `header_abort` | all PASS (`ci_short` 198 packets in 3 frames) |
| `make -C tb/regfile test` | 3 of 3 |
| `make -C tb/seq test`, `make -C tb/spw test` | 54 of 54, 17 of 17 (both instantiate the register file) |
| `make -C tb/xcheck test` | 23 of 23 (tap correction, median, warp and phase unit, none changed) |
| `make model-test` | 111 and 127 checks, none failed |
| `make crossings` | 145 crossings, as committed, on the netlist of `60eb6af` |

On the line-buffer RTL, which did not change after `a8f186c`,
`make -C tb/linebuf test` passed 9 of 9 with every read checked exactly four
cycles later and a smallest release margin of 1,047 cycles, and
`make spec-linebuf` 6 of 6. `ci_short`, `reset_sys` and `clock_loss_line`
also passed on `f40d393`.

The synthesis of the whole design behind `make crossings` gave 49,339 LUT4,
659 distributed RAMs, 7,003 CCU2C, 48,720 FFs, 164 DP16KD and 11 MULT18X18D,
65,981 LUT equivalents of 83,640, with the copy count passed on 2,147 bits in
26 scopes.

Each new check was seen to fail on a planted fault:

- `unmarked`, `patch_mark` and `uncounted` of `mutants.sh` (above), for
  example `uncounted: caught by shift, ERROR at cycle 28603: a single error
  must be corrected and counted as single only`.
- `tb/regfile` with the two halves of `0x6C` swapped:
  `FAIL 121555000: status 0000006c: 00130017 want 00170013`.
- The corrector bench `tb/matcher_dev/tb_word_corrector.sv` (all 72 single
  and 2,556 double errors) with the hit groups cut to 15:
  `ERROR: mask 001000000000000000: single x double x with 1 bits flipped`,
  and with the check columns shifted by one:
  `ERROR: mask 010000000000000000: single 0 double 1 with 1 bits flipped`.
- `make crossings` with the source lines of the list before this change:
  `crossings: the list differs from constraints/crossings.csv`.
- The `tokens_busy` assertion with the last stage of the current-block pipe
  left out of its next state: `[114140] %Error: block_matcher.sv:375:
  Assertion failed in tb_matcher_dev.dut: block_matcher: tokens_busy
  disagrees with the token pipes`. Leaving out the reference read enable
  instead was not caught on the `shift` case, because the current-block pipe
  is never empty when a job's first reference read is issued, so that fault
  is equivalent there.

## Not done

- The units were timed alone, not in the whole device. Seeds 3 and 4 were
  not run before the change.
- Of the top-level cases only `ci_short`, `reset_core`, `reset_sys`,
  `clock_loss_line`, `header_abort`, `reset_sensor` and `rmap_access` were
  run, the last not on the final RTL. The upset sample and
  `make mutants` were not run. The two rows of `tests/cases/mutants.csv` in
  `subpixel_refine.sv` still find their lines unchanged.
- The matcher's window memories are not in the top-level upset list, so the
  campaign does not flip them. Their counts and marks are checked by the
  matcher's own testbench only, with one injected word per case, and the
  corrector bench covers every single and double error of one corrector.
- The reset that met a stored grant in `reset_core` depends on cycle timing.
  The SDRAM mend removes the fault, but no other change of latency was tried
  against it.
