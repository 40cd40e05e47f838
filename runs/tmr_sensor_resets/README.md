# Triplicated reset control and lane alignment, unit runs

The reset control with its sensor clock monitor (`reset_ctrl`) and the lane
alignment of the sensor receiver (`sensor_datapath`) were triplicated by the
rules of the specification, section *Protection*, subsection *Triplication*.
Both were synthesized alone with `read_slang --best-effort-hierarchy` and
`synth_ecp5 -nowidelut`, flattened after synthesis, and placed and routed out
of context with nextpnr-ecp5 (`--placer static`, LFE5U-85F, speed 8,
CABGA381, seed 1) at a third above each clock. Ports are not constrained out
of context, so only register-to-register paths are timed.

```
make -C tb/reset test timing
make -C tb/sensor test
sh tb/sensor/ooc.sh
```

## Timing and size

| Unit | Clock | Target | Achieved |
|---|---|---|---|
| `reset_ctrl` | `clk_sys` | 133 MHz | 245.9 MHz |
| `reset_ctrl` | `clk_core` | 167 MHz | 862.8 MHz |
| `reset_ctrl` | `clk_io` | 100 MHz | 1283.7 MHz |
| `reset_ctrl` | `clk_sensor` | 100 MHz | 280.7 MHz |
| `sensor_datapath` | `clk_sensor` | 100 MHz | 105.5 MHz |
| `sensor_datapath` | `clk_core` | 167 MHz | 185.4 MHz |

```
Info: Max frequency for clock   'clk_core': 185.39 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_sensor': 105.51 MHz (PASS at 100.00 MHz)
Info: 3.40 ns logic, 6.08 ns routing
```

The worst sensor path runs from the best eye start of one lane copy through
the voter of another copy and the eye-centre arithmetic into its delay target
(9.48 ns of 10). It is the same search arithmetic as before, now behind a
voter. The search steps once per word slot, so the path could be given three
cycles, but that needs a proof and was not done.

| Figure | Before | After |
|---|---|---|
| `sensor_datapath` LUT4 | 3,870 | 10,741 |
| `sensor_datapath` CCU2C | 394 | 1,086 |
| `sensor_datapath` FFs | 2,052 | 3,339 |
| `sensor_datapath` FFs per copy | | 675, 675, 675 (1,314 outside) |
| `reset_ctrl` LUT4 | 30 | 134 |
| `reset_ctrl` CCU2C | 7 | 21 |
| `reset_ctrl` FFs | 38 | 114 |
| `reset_ctrl` FFs per copy | | 38, 38, 38 (none outside) |

A lane copy holds 77 flops (eye search, delay code, word offset) and takes
322 LUT4 and 43 carry cells, of which 77 LUT4 are its voter. The eight lanes
in three copies account for almost all of the growth, about 8,300 LUTs with
the carry cells counted as two. The copy counts come from
`tb/sensor/copy_ffs.py`, which fails unless each copy has the expected number
of flops.

## Upsets

| Testbench | Upsets | Result |
|---|---|---|
| `tb/reset`, Icarus | 22, one flop of one copy each: every reset synchronizer class, the divider, the monitor state, both crossing synchronizers | no voted reset or loss flag, no other copy reset, copies agree within the bound; 3,818 checks passed |
| `tb/reset`, same flop in two copies | 1 | caught, the voted `rst_sys` and `rst_sensor` rose |
| `tb/sensor`, Icarus | 18 in frame 0 subframe 6: offsets, delay code, search state, delay step, lock, eye start, skew, training state, word slot, aligned, retrain, four reset synchronizers, the `rx_aligned` synchronizer | pixels, line flags and delay codes unchanged, no retraining, copies agree within four cycles |
| `tb/sensor`, Icarus | 4 during the power-up eye search: delay code, best run length, search state, training state | copies agree within four cycles, the same delay codes as without upsets, training count unchanged; 1,764,985 checks passed with the above |
| `tb/sensor`, same bit in two copies | 1 | caught, `pixel value row 2 col 58` |

The whole receiver was also placed on its own pins with `tb/sensor/placed.sh`
(IDDRX2F capture, edge clock and CLKDIVF in bank 6). It reaches 101.6 MHz on
`clk_sensor` against 100 and 205.9 MHz on `clk_core` against 167. Its worst
path runs from the word offset under check of one lane copy through another
copy's voter and the run-length compare into the best eye start, with 7.65 ns
of its 9.84 ns in routing. The margin is small, and the copies will be pulled
further apart once each has its own region.

## Whole design

The whole design was synthesized with the commands of `syn/synth.tcl` and
packed for CABGA381 (`--pack-only`). Every copy of the two units survives
synthesis, with 675 flops in each sensor copy and 38 in each reset copy. The
packed design no longer leaves much room.

| Figure | Before (`runs/pnr_full`) | After |
|---|---|---|
| LUT4 from synthesis | 36,078 | 42,977 |
| CCU2C | 8,924 | 9,609 |
| FFs | 43,675 | 44,976 |
| TRELLIS_COMB after packing | 68,074 of 83,640 (81%) | 77,119 of 83,640 (92%) |

```
Info:           TRELLIS_FF:   44856/  83640    53%
Info:         TRELLIS_COMB:   77119/  83640    92%
```

The script as committed stops after flattening, because Tcl expands
`$scopeinfo` in `delete t:$scopeinfo`. The run above used a copy with the
argument in braces (`delete {t:$scopeinfo}`).

## Not run

- Place and route of the whole device with the triplicated units, and any
  region constraint per copy.
- Seeds other than 1, out of context and placed.
- Upsets during a retraining, a deskew or a lost clock. Only the power-up
  sweep was hit.
- Upsets at the top level. The injection is in the unit testbenches only.
