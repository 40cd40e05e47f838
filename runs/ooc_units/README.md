# Datapath units out of context

Each core datapath unit was synthesized alone with `synth_ecp5 -nowidelut` and
placed and routed by nextpnr-ecp5 0.11.1 out of context (LFE5U-85F, speed 8,
CABGA381, `--placer static`), seeds 1 and 2 side by side, at a third above
its clock: 167 MHz for the `clk_core` units and 133 MHz for the phase unit.
The command is `make ooc UNIT=<unit>` (`OOC_SEEDS` defaults to `1 2`), which
runs `scripts/ooc.py` and writes to `build/ooc/<unit>/`. It exits non-zero
when a seed misses its target or writes no report.

The "before" figures come from the same script on a copy of the RTL of
commit `25f8c2d`. The "after" figures come from the RTL of this change, each
unit from the last run of its final source. Two output gates were added after
the last runs and are not in them: the phase unit's `be_busy` includes its
registered start, and the warp holds `warp_rows_done` at zero in the cycle
in which it takes a start or an abort.

Ports are not constrained out of context, so only register-to-register paths
are timed. The inputs of the line buffers, the matcher, the median and the
warp are now registered, so the paths that used to start at a port are timed
as well, which is why the median and the warp first showed new paths.

## Result

| Unit | Target | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|---|
| tap correction | 167 | 182.35 | 184.40 | 189.29 | 184.09 |
| line buffers | 167 | 139.65 | 140.15 | 137.55 | 134.17 |
| matcher | 167 | 170.82 | 156.23 | 167.03 | 176.18 |
| vector median | 167 | 164.91 | 166.00 | 175.47 | 170.56 |
| warp | 167 | 157.65 | 167.53 | 167.48 | 168.27 |
| phase unit | 133 | 130.07 | 130.24 | 128.92 | 127.29 |

The tap correction, the matcher, the median and the warp meet the target on
both seeds. The line buffers and the phase unit do not. The matcher meets it
by 0.001 ns and the warp by 0.02 ns on seed 1, so any later change can lose
either, and the matcher has changed its worst path with every run.

## What the runs found

Before the change, the worst paths were these (seed in brackets):

```
linebuf [1]  current.held[0] -> SECDED corrector -> current.rd_data      7.16 ns, 7 LUTs
linebuf [2]  prefetch released count -> limit adder -> row compare -> fetch_row CE   7.14 ns
median  [1]  task_j -> req_bj increment -> ready compare -> median_ready_q  6.06 ns
median  [2]  step -> load_col adder -> column compare -> load_addr LSR     6.02 ns
warp    [1]  r0_valid -> oldest_y select -> write limit subtract -> LSR    6.34 ns
matcher [2]  flush -> job start -> clamped reference row -> ref_rd_row    6.40 ns
phase   [1]  wig_code_q -> table decoder -> d_flags                      7.69 ns
```

The fixes were these:

- Median. The next task's row and column are kept in registers beside the
  task pointer, the three load columns are registered a cycle ahead and the
  step only selects among them, `n % 3` is a table (Yosys built it as a
  divider chain), and the vector sign flip with saturation is a table of its
  128 inputs instead of a negation and two compares in carry chains.
- Warp. Each pipeline stage carries the write limit of its output row
  instead of the row, so the overwrite check only selects the oldest limit.
  The two row clamps of the block setup take their compares a step ahead.
- Matcher. The flush is left out of the job start, since every register the
  start moves gives the flush priority, and the first reference row of a job
  is prepared a cycle ahead. After the first run of these, seed 1 failed on
  the scan's first candidate into the far search counter (129.63 MHz) and
  seed 2 on the job finish into the block position (159.46 MHz). The search
  counter now counts a cycle late and the block position moves a cycle after
  the finish, both covered by the job settle time. The next run failed on
  seed 1 (156.01 MHz, seed 2 169.03) on the current words crossing the unit
  into the texture differences of refinement, 4.25 ns of routing, so the
  texture now takes those words through a register of its own.
- Line buffers. The band prefetch registers its row-room test, which took
  its path off the list. The read decode is treated below.

After the change the worst paths are:

```
linebuf [1]  current.held[0] -> SECDED corrector -> current.rd_data      7.27 ns
linebuf [2]  current.held[0] -> SECDED corrector -> current.rd_data      7.45 ns
matcher [1]  refine.base_qx -> patch copy column -> copy_col_q            5.99 ns
matcher [2]  window bank patch row copy -> refine.copy1_words            5.68 ns
median  [1]  load_ok -> window load -> win_ok                             5.70 ns
warp    [1]  d1_code -> delay-buffer SECDED decoder -> d2_single          5.97 ns
phase   [1]  cand1 -> first_stop                                          7.76 ns
phase   [2]  reorder buffer DOB (4.26 ns clock to output) -> rob_rd_code   7.86 ns
```

## Line buffer read decode

The read path of each store merges five banks of 72-bit words and corrects
them in the one cycle that the fixed read latency of 3 leaves, and its
routing spreads over 20 block RAMs. We tried four forms of the decode, each
through the unit tests and two seeds, and then went back to the original,
because none of them closed and the original is the simplest:

| Decode | Seed 1 | Seed 2 |
|---|---|---|
| OR of the banks, then the decoder (original, before the change) | 139.65 | 140.15 |
| the same, with the registered inputs and prefetch test (final) | 137.55 | 134.17 |
| XOR of the bank syndromes, left to ABC | 144.36 | 132.89 |
| first syndrome level taken from the block RAM outputs into registers | 143.10 | 151.22 |
| first syndrome level kept per bank, tree left to ABC | 145.82 | 137.51 |
| whole syndrome tree and the flip compares kept, 6 LUT levels | 141.88 | 145.16 |

Taking logic in front of the held registers fails on the 4.26 ns clock to
output of the block RAM. With the tree forced to 6 levels the routing still
averages 0.85 ns a hop. Closing 167 MHz needs a read latency of 4 (one more
register between the merge and the correction), which changes the matcher's
interface and its testbench models, or a floorplan that keeps the five banks
of a store together. Neither is done.

## Not done

- The phase unit misses 133 MHz on both seeds, in its datapath (the search
  for the first stop and the reorder buffer read). Only its control input
  registers were in scope here.
- The line buffers miss 167 MHz, as above, and meet the 125 MHz core clock
  on both seeds.
- Only two seeds were run per unit, and the intermediate line buffer and
  matcher runs are not kept beyond the figures above.
