# Memory upsets with the scrubs on

Every memory plan of the upset injector was run on the top-level testbench
with the scrubs enabled, as the control register leaves them after reset.
The wiggling-table scrub now starts each back-end frame with one pass over
the frame's bank before the first row, keeps away from that bank for the
rest of the frame, and counts in a trailer only what the start pass finds
(specification, section *Protection*). The C++ model follows the same rule,
so the faults that it predicts in the wiggling tables need no scrub-off
write any more. `r2_faults` lost its write of the control register and gained
a single wiggling-table fault beside its double.

The runs used one binary built by `make upset-build` from the RTL of the
commit that carries this record, at 64 rows, two simulations at a time. The
plan files and the generated fault scenes were written with the functions
that `upsets.py campaign` uses (`memory_plans`, and `memory_faults` with
seeds 100 and 101), and each was run alone as below. The flop runs and the
single-register chains of the campaign were not part of this run.

```
make upset-build
python3 scripts/upsets.py sample
python3 scripts/upsets.py run tests/cases/upset_flops --plan build/upsets/campaign/memory_plan_N.txt --name memory_plan_N
python3 scripts/upsets.py run build/upsets/campaign/memory_faults_N --name memory_faults_N
```

## Result

All nine runs passed: every packet of three depth frames matched the
bit-exact model, with the expected trailers of the upsets that the model does
not predict adjusted by the injector, and the injector counted no error.

| Run | Upsets | Result |
|---|---|---|
| `memory_plan_0` to `_4` | 47: one data bit and one check bit in every instance of the tap tables, line buffers and reorder buffer, and one word of the wiggling-table bank not in use | pass; 39 counted once, 7 band words counted twice (the injector allows a band word to be read more than once), the wiggling word repaired |
| `memory_faults_0`, `_1` | 100 each: 76 delay buffer, 8 wiggling tables (6 single, 2 double), 16 SDRAM (13 single, 3 double), about half moved to other bits by `tb_fault_bits` | pass, 84 planted and 16 armed in each |
| `upset_sample` | 162 flops and 7 memory words of the CI sample, 4 fault lines | pass |
| `r2_faults` | delay-buffer, SDRAM and wiggling-table doubles and a wiggling-table single | pass |

Counts per memory over the nine runs (`memory_coverage` of `upsets.py`):

| Memory | Instances | Data bits | Check bits | Single | Double | Places | Outcome |
|---|---|---|---|---|---|---|---|
| tap tables | 8 of 8 | 9 | 9 | 18 | 0 | banks 0 and 1 | repaired by the tap scrub and counted once |
| line buffers, current | 5 of 5 | 6 | 5 | 11 | 0 | | corrected and counted |
| line buffers, band | 5 of 5 | 5 | 6 | 11 | 0 | | corrected and counted, once or twice |
| delay buffer | 76 of 76 | 96 | 77 | 137 | 18 | banks 0 and 1, both taps | as the model predicts |
| row reorder buffer | 5 of 5 | 6 | 6 | 12 | 0 | | corrected and counted |
| wiggling tables | 4 of 4 | 17 | 8 | 15 | 5 | bank 0 in use, bank 1 not | bank in use as the model predicts, bank 1 repaired and not counted in a trailer |
| SDRAM channel A | 1 of 1 | 12 | 9 | 15 | 3 | difference buffers 0 and 1 | as the model predicts |
| SDRAM channel B | 1 of 1 | 14 | 8 | 12 | 5 | difference buffers 0 and 1 | as the model predicts |

A double counts two bits. In the wiggling tables the start pass repaired
every single fault of the frame's bank before the first row and counted it
once, and each double marked every line of its frame, and of the later frames
on that bank, with line status bit 2:

```
upset: 12553.745 us: fault 3, wiggle single 1 f2 33: word 16 of wiggle_table u_phase.g_wig[3].u_table, 0000000000000025002c -> 0000000000000025002d
upset: 18764.945 us: fault 2, wiggle double 2 f1 77: word 38 of wiggle_table u_phase.g_wig[1].u_table, 0000000000000001fdfc -> 0000000000000001fdff
tb_top: PASS at 21367.2 us
upset: 13529.645 us: upset in the bank not in use: word 200 of wiggle_table u_phase.g_wig[1].u_table, 00000000000000000000 -> 00000000000000000010
upset: wiggle_table u_phase.g_wig[1].u_table word 200: repaired
```

The repair of bank 1 came while frame 1's back end ran, and that frame's
trailer matched the model without the adjustment that the injector used to
add, so such a repair no longer counts in a trailer.

## Not run or not covered

- The matcher's window RAM has no row in `tb/top/upset_memories.csv` in this
  branch, so it was not run.
- The plans flip single bits only. Doubles were run in the delay buffer,
  the wiggling tables and SDRAM, and `upset_spoil_memory` of the campaign
  was run on the same binary for doubles in a current line store, a band line
  store and the reorder buffer: each was flagged, and the run passed with 2
  frames exact and 2 spoiled inside its window. No double was planted in the
  tap tables.
- The line-buffer and reorder-buffer places are not recorded per word by
  the coverage count, only their instances.
- A wiggling-table upset that strikes the frame's own bank during the frame
  was not run, because the model does not predict its count. It is corrected
  or flagged at every pixel read and repaired at the next frame start.
- Only 64-row cases were run.

## Runs that failed first

Before the scrub rule, the campaign on commit `f0379f4` stopped in
`memory_faults_0` at frame 1, line 8, on line status bit 2: the scrub found a
double error in the frame's bank before the line at which the model begins
to mark it. The CI sample stopped at frame 1's trailer, whose corrected count
the model put at 636, 631 of them pixel reads of an entry that the scrub had
already repaired (`runs/upsets`). Both runs pass with the start pass and the
model's rule.

| Run | Before (`f0379f4`, `runs/upsets`) | After |
|---|---|---|
| `memory_faults_0` | stopped at frame 1: `expected 01, got 04` | pass |
| `upset_sample` | stopped at frame 1's trailer: `expected 7c, got 07` | pass |
| `r2_faults` | passed with the scrubs off only | pass with the scrubs on |
| `memory_plan_0` to `_4` | not run | pass |
