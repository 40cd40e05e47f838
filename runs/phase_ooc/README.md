# Phase unit folded to one pixel in four cycles, out-of-context timing

With the protected control triplicated the design packed to about 87,000
logic cells of 83,640, and the phase unit was the largest unit above its
estimate. It computed one pixel per sys cycle, while the link carries at most
19.9 Mpixel/s. We folded the arithmetic onto a four-cycle pixel period: one
chain of eight CORDIC rotations serves both frequencies in two passes, and the
unwrapping searches two n1 per cycle, with the multiples of UR2 at each
crossing taken from multipliers. The tables, interpolation, range products,
reorder buffer and error counts are unchanged.

Both netlists were synthesized with `synth_ecp5 -nowidelut` and timed with
nextpnr-ecp5 out of context (`--placer static`, LFE5U-85F, speed 8, CABGA381)
at 133 MHz on seeds 1 and 2, run side by side:

```
make -C tb/phase timing        # SEEDS="1 2" by default
```

The "before" netlist is the unit of the previous commit with the same yosys
and nextpnr commands. LUTs are TRELLIS_COMB cells from the nextpnr
utilisation report, and LUT4 and CCU2C cells are from the yosys statistics.

## Result

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB | 14,172 | 5,836 |
| LUT4 | 6,804 | 3,584 |
| CCU2C | 2,931 | 807 |
| TRELLIS_DPR16X4 | 40 | 40 |
| TRELLIS_FF | 7,761 | 4,522 |
| DP16KD | 14 | 14 |
| MULT18X18D | 5 | 9 |
| Fmax seed 1 | 136.1 MHz | 137.8 MHz |
| Fmax seed 2 | 137.7 MHz | 140.8 MHz |
| Pixel rate, no stalls (`tb/phase`, case basic) | 49.9 Mpixel/s | 25.0 Mpixel/s |

```
before: Info: Max frequency for clock 'clk': 136.13 MHz (PASS at 133.00 MHz)
after:  Info: Max frequency for clock 'clk': 137.84 MHz (PASS at 133.00 MHz)
after:  Info: Max frequency for clock 'clk': 140.81 MHz (PASS at 133.00 MHz)
```

Most of the saving is in the CORDIC. The old one had 32 rotations, each with
a separate adder and subtractor and a multiplexer behind them. The new chain
has 8 rotations, each with one carry chain per register, the operand inverted
and a carry in. The 49 differences and the tournament of the unwrapping became
14 comparisons, four multipliers and a running best. The worst path on both
seeds is unchanged logic, the wiggling-table decoder into the pixel flags
(seed 1) and the word checks of stage 1 (seed 2).

The output is bit-exact with the model in `make -C tb/xcheck test` (phase
cases, 0 mismatches) and in the golden cases of `make -C tb/phase test`. The
derived budgets give the unit's 25.6 us per line against the link's 32.2 us,
and the deadline margin stays at 6.78 ms.

## Whole design

`make pack` (synthesis with `syn/synth.tcl` and nextpnr `--pack-only`) was run
on this tree and on the previous commit:

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB, packed | 87,322 of 83,640 (104%) | 78,697 (94%) |
| TRELLIS_FF | 48,218 | 44,979 |
| MULT18X18D | 7 | 11 |
| DP16KD | 128 | 128 |

```
before: Info:         TRELLIS_COMB:   87322/  83640   104%
after:  Info:         TRELLIS_COMB:   78697/  83640    94%
```

The design fits again, with about 4,900 cells left. It was not placed and
routed.

## Not checked

- The unit was not timed inside the whole design.
- Ports are not constrained out of context, so only register-to-register
  paths are timed.
