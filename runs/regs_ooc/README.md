# Register file, tap correction and phase unit, out-of-context timing

The register file was triplicated, the tap correction and the phase unit got
table read ports, and the phase unit got a scrub of its wiggling tables. We
timed each unit alone with nextpnr-ecp5 out of context (`--placer static`,
LFE5U-85F, speed 8, CABGA381) a third above its clocks, on seeds 1 and 2. The
commands are the units' `timing` targets:

```
make -C tb/regfile timing      # clk_sys 133 MHz, clk_core 167 MHz
make -C tb/tapcorr timing      # clk_core 167 MHz
make -C tb/phase timing        # clk_sys 133 MHz
```

Seed 2 was run with the same netlists and `--seed 2`. The "before" figures
come from the same commands on the units of the previous commit. Ports are
not constrained out of context, so only register-to-register paths are timed.
LUTs are TRELLIS_COMB cells from the nextpnr utilisation report.

## Result

Every unit meets its target on both seeds.

| Unit | Clock, target | Before, seed 1 | After, seed 1 | After, seed 2 | LUTs before, after | FFs before, after |
|---|---|---|---|---|---|---|
| `regfile` | clk_sys, 133 MHz | 226.8 MHz | 157.5 MHz | 150.0 MHz | 250, 4,876 | 465, 2,077 |
| `regfile` | clk_core, 167 MHz | 207.0 MHz | 180.2 MHz | 176.4 MHz | | |
| `tap_correct` | clk_core, 167 MHz | 187.1 MHz | 186.8 MHz | 183.6 MHz | 853, 863 | 1,443, 1,472 |
| `phase_unit` | clk_sys, 133 MHz | 128.1 MHz (seed 2: 130.2, fail) | 140.9 MHz | 137.7 MHz | 13,841, 14,172 | 7,478, 7,761 |

```
regfile:     Info: Max frequency for clock  'clk_sys': 157.48 MHz (PASS at 133.01 MHz)
             Info: Max frequency for clock 'clk_core': 180.21 MHz (PASS at 167.00 MHz)
tap_correct: Info: Max frequency for clock 'clk': 186.78 MHz (PASS at 167.00 MHz)
phase_unit:  Info: Max frequency for clock 'clk': 140.90 MHz (PASS at 133.00 MHz)
```

The register file grows about twentyfold. Each of the three sys copies votes
its 320 state bits and each core copy its 146, and every copy keeps its own
read multiplexer and next-state logic. The worst sys path runs from the table
FIFO's write side through the saturating status counters, which are not
triplicated. The phase unit now passes on both seeds, where the previous netlist missed
by 2.8 and 4.9 MHz. The change only adds a multiplexer in front of the table
addresses, so we take the difference as placement variation and not as a
gain.

## Not checked

- The units were not timed inside the whole design, where the copies of the
  register file are not yet kept apart by region constraints.
- Paths between clk_sys and clk_core (the held buses of the shadow and the
  table read) are not timed out of context. Their bound is the handshake, two
  synchronizer stages, and is not checked against the routed delays.
