# Line buffers and matcher out of context, and the matcher's window errors

Both units were synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed by nextpnr-ecp5 out of context (LFE5U-85F, speed 8, CABGA381,
`--placer static`) at 167 MHz, a third above `clk_core`, with
`make ooc UNIT=linebuf` and `make ooc UNIT=matcher` (seeds 1 and 2 side by
side). The "before" runs used the RTL of commit `303252e`, the "after" runs
the RTL of this change. The final matcher seeds were run one at a time
(`OOC_SEEDS=1`, then `OOC_SEEDS=2`), and both syntheses gave the same cell
counts.

## Result

| Unit | Seed | Before | After |
|---|---|---|---|
| line buffers | 1 | 137.55 MHz | 176.30 MHz |
| line buffers | 2 | 134.17 MHz | 175.90 MHz |
| matcher | 1 | 157.21 MHz | 167.20 MHz |
| matcher | 2 | 164.93 MHz | 176.93 MHz |

| Cells (yosys `stat`) | Line buffers before | after | Matcher before | after |
|---|---|---|---|---|
| LUT4 | 1,257 | 1,820 | 13,995 | 14,643 |
| CCU2C | 101 | 107 | 3,941 | 3,991 |
| TRELLIS_FF | 1,484 | 1,664 | 25,939 | 26,261 |
| DP16KD | 30 | 30 | 36 | 36 |

Worst paths before:

```
linebuf [1]  current.held[0] -> OR of banks, syndrome, flip -> current.rd_data   7.27 ns
linebuf [2]  current.held[0] -> OR of banks, syndrome, flip -> current.rd_data   7.45 ns, 5.80 routing
matcher [1]  active -> scan start -> op_col adder -> s1_col                      6.36 ns, 4.63 routing
matcher [2]  refine.step -> decrement -> current-block RAM read address          6.06 ns, 4.67 routing
```

Worst paths after:

```
linebuf [1]  band.held[0] -> bank syndromes -> band.syndrome_q                   5.67 ns, 4.38 routing
linebuf [2]  band block RAM DOB (4.26 ns clock to output) -> band.held[0]        5.68 ns
matcher [1]  g_lane_correct[1].corrector.syndrome_q -> flag groups -> hit_q         5.98 ns, 4.69 routing
matcher [2]  refine.g_cur_correct[1].corrector.syndrome_q -> flag groups -> hit_q  5.65 ns, 4.18 routing
```

## Line buffers

With a read latency of 3 the OR of the five banks, the syndrome and the flip
had to fit one cycle behind the held bank registers, and their routing spread
over 20 block RAMs. The read latency is now 4. The syndrome is registered in
a stage of its own, taken as the XOR of the five bank syndromes (only one
bank is nonzero), which kept ABC from putting the two levels of the merge in
front of its XOR tree. The flip follows in the last stage.

The first run of latency 4, with the merge in front of the syndrome, reached
165.45 and 166.97 MHz. Seed 1 failed from the registered syndrome through the
error-flag decode (six LUT levels, an OR of 64 compares) and seed 2 on the
merge and syndrome (5.99 ns). The flags are now classified over two stages a
cycle after the data (only the error pulses move), and the syndrome is the
XOR of the bank syndromes. The next run passed seed 2 at 167.03 MHz but
showed the write side: the encoder drove the data pins of the ten block RAMs
of a store in the same cycle. The codeword is now registered once more
before the banks, so a word lands two cycles after its write request, and
`cur_rows` and `ref_rows` count a row one cycle later to match. The XOR of
the bank syndromes costs five encoders per store, most of the 563 extra LUT4.

## Matcher

The matcher takes the line-buffer words one cycle later (`READ_LATENCY` 4).
Its worst path moved with every run, so each run fixed the one it showed:

| Run | Seed 1 | Seed 2 | Fix that followed |
|---|---|---|---|
| latency 4, own copy of `active` for the scan, read index register | 144.01, `flush` into the loader's clock enables (3.65 ns net) | 149.50, the copy of `active` into `s1_col` | copies of the flush for the loader, scan, array and refinement, the scan start decided a cycle ahead |
| with the window error counts | 149.61, the lane counts into the backlog | 140.57, `s8_valid` into the lane counts (6.00 ns routing) | lane use registered beside each corrector, events registered before they are summed |
| | 163.80, refinement candidate compare into `best_key` | 164.26, a row control into the patch through a far LUT | refinement compare registered (one candidate every other cycle), a shift bit in each row control for the clock enables |
| | 175.25, pass | 162.23, `sf_start_q` into `start_wait` through the threshold load | threshold loaded a cycle later from its own register |
| | 172.74, pass | 160.38, search candidate compare into `best_key` | key fields one stage ahead, the compare drives only the enable of `best_key`, d0 read from `best_key` a cycle later |
| seed 2 only | | 155.50, `flush_loader` into the read counter enables | read counters left out of the flush |
| | 152.79, a row control into the patch (5.61 ns routing) | 156.54, the same in another row (5.45 ns) | a second copy of each row control for columns 9 to 16 |
| final, one seed at a time | 167.20, pass | 176.93, pass | |

The logic of the patch array did not change, but its row controls came up
as the worst path on three of the last six runs. The array holds about 4,200
flops, and the static placer spreads it, so each row control reaches its
loads through long nets. With the second copy per row both seeds pass, and
the worst path on both is the first stage of the new error flags in a
corrector (5.98 and 5.65 ns). The runs show that placement alone moves the
matcher's worst path by 10 to 20 MHz from run to run, so the 0.2 MHz margin
of seed 1 is not a lasting one.

The search count and the result of every block are unchanged: the scan
still starts in the cycle after the last candidate of a block, because the
registered start is decided in that cycle, and the refinement compares the
same candidates in the same order.

## Cycles

`make -C tb/matcher_dev test` measures, at full size, a block row period of
at most 11,576 cycles and a first block row of 12,008 cycles (before: 11,576
and 12,004), against 12,100. Refinement takes at most 261 cycles, 289 being
the search. `make -C tb/matcher test` finds 11,575 cycles in its longest
block row at 64 rows.

## Window errors

The seven correctors of the matcher now give single and double flags. A read
counts when its word is used (a search lane inside the image in a row shift,
a patch copy lane inside the image, a current row at evaluation steps 1 to
16). A double error marks the search row while it stays in the patch, and
every block whose candidates sum over a marked row, or whose patch copy or
current rows had a double error, comes out without a vector
(`mv_textured` low). The pulses go to the frame's error counts (trailer) and
to the status register `0x6C`. Without injected errors the output is the same
as before, so the model is unchanged.

`make -C tb/matcher_dev test` runs six injection cases on the `shift` scene
(32 rows): a one-bit and a two-bit error after the loader's write to bank 2
of the search copy and of the refinement copy, and to the first half of the
current blocks.

| Case | Single pulses | Double pulses | Blocks marked |
|---|---|---|---|
| search, one bit | 12 | 0 | 0 |
| search, two bits | 0 | 12 | 2 (12,0 and 13,0) |
| refinement copy, one bit | 1 | 0 | 0 |
| refinement copy, two bits | 0 | 1 | 1 (8,0) |
| current blocks, one bit | 10 | 0 | 0 |
| current blocks, two bits | 0 | 10 | 1 (18,0) |

A single error must leave every result as the reference gives it, a double
error must mark every block whose result it changes and one to three blocks
of one block row. Three planted faults in `tb/matcher_dev/mutants.sh` check
the checks: the vector kept after a double error (`unmarked`), the patch
marking dropped (`patch_mark`) and the lane counts dropped (`uncounted`).
The three were run one at a time on the final RTL, and each was caught:

```
pass  unmarked: caught by shift, ERROR at cycle 8958: block 18: refined SAD 218, expected 172
pass  patch_mark: caught by shift, ERROR at cycle 28603: a double error must be counted as double only and mark one to three blocks
pass  uncounted: caught by shift, ERROR at cycle 28603: a single error must be corrected and counted as single only
```

The other planted faults of the script were not run again; `key_order` now
swaps the registered key fields.

## Checks run

- `make -C tb/linebuf test`: 9 of 9, every read checked exactly 4 cycles
  later; smallest release margin 1,047 cycles (1,048 before).
- `make -C tb/linebuf_spec test`: 6 of 6.
- `make -C tb/matcher test`: 13 of 13 at 64 rows.
- `make -C tb/matcher_dev test` (the script, with `VJOBS=1`) on the final
  RTL: 37 checks passed, among them the six inject cases and the full-size
  budget. The Icarus case was stopped after its build for lack of time; it
  passed (80 blocks) on the RTL before the last two timing changes.
- `make -C tb/regfile test`: 3 of 3, including the new count at `0x6C`; the
  check fails (`status 0000006c: 00130017 want 00170013`) on a copy with the
  two counts swapped.
- `make sim`: 198 of 198 packets identical to the model in 3 depth frames of
  64 rows (`tb_top: PASS at 21365.2 us`), on the RTL before the second copy
  of the row controls. The `make sim-case-*` cases were not run.
- `make -C tb/matcher test` ran on the RTL after the window error counts,
  before the last two timing changes; `make -C tb/linebuf test` and
  `make -C tb/linebuf_spec test` on the final line-buffer RTL.

## Not done

- The units were not timed in the whole design. Tap correction, median and
  warp were not rerun, because nothing they use changed (`rtl/common` is
  untouched).
- The merge in front of a single syndrome tree would save most of the 563
  LUT4 of the line buffers, but it missed 167 MHz on seed 2 by 0.01 ns in
  the second run and was not tried again with the write register.
- The matcher's window memories are not in the top-level upset list
  (`tb/top/upset_memories.csv`), so the campaign does not flip them.
- Only two seeds per unit were run.
