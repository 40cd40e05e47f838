# Place and route of the triplicated design

The whole design with every protected unit in three copies (RTL of commit
`2601f54`, `IMAGE_ROWS` 480) was synthesized with `make synth` and placed and
routed with nextpnr-ecp5 0.11.1 for LFE5U-85F-8 in CABGA381, with the
committed LPF, `--placer static`, the copy regions of
`constraints/regions.csv` (`syn/regions.py` before placement,
`syn/regions_fix.py` before routing) and no allow-fail or allow-unconstrained
option.

```
make synth
make pnr SEEDS="1 2"
```

## Synthesis and utilization

Synthesis took 14 minutes on a loaded machine. The copy count passed: every
one of the 1,920 protected flops has its two twins, in 17 copy scopes, and no
copy's flop is fed by another copy's logic (`scripts/check_copies.py`).

| Resource | Used | Device | |
|---|---|---|---|
| LUT4, carry cells, distributed RAM (synthesis) | 47,418, 6,998, 575 | | 63,714 LUT equivalents |
| TRELLIS_COMB (packed) | 70,290 | 83,640 | 84% |
| TRELLIS_FF | 47,622 | 83,640 | 57% |
| DP16KD | 164 | 208 | 79% |
| MULT18X18D | 11 | 156 | 7% |
| TRELLIS_IO | 142 | 365 | |
| Cells constrained to each copy region | 7,583 | | |

The first whole-design run before triplication packed 68,074 logic cells.
Triplication added about 20,000, and the folded phase unit (8,300), the
matcher's windows in block RAM (5,200), the single read path of the register
file, the single eye search of the lane aligner and the single RMAP reply path
took most of it back (`runs/phase_ooc`, `runs/matcher_area`).

## Router2, seeds 1 and 2

Seeds 1 and 2 were started again with `--router router2`; the pre-route script
now also writes each cell's placement, so the region check can run before
routing ends.

| Seed | Cells moved back into regions | Not moved | clk_core estimate | clk_sys estimate | clk_io | clk_sensor |
|---|---|---|---|---|---|---|
| 1 | 1,003 | 96 | 56.0 MHz | 62.7 MHz | 87.0 MHz | 99.1 MHz |

On seed 1's placement the copy count passes (1,920 flops in each copy, every
one placed) and the region check fails:

```
copy 0: 7583 cells, region (2, 30, 124, 41), placed within (2, 30, 124, 45)
copy 1: 7583 cells, region (2, 46, 124, 57), placed within (2, 47, 124, 57)
copy 2: 7583 cells, region (2, 62, 124, 73), placed within (2, 47, 124, 73)
FAIL u_sdram.u_control.g_tmr[2].u_scheduler.to_column_next_LUT4_Z_B_LUT4_D_Z_LUT4_Z: copy 2 cell at X120/Y60, outside region (2, 62, 124, 73)
... 41 cells outside their regions
```

`copies_seed1.png` shows the placement: copy 0 red, copy 1 green, copy 2
blue, the rest of the design grey, the region outlines lighter. The copies
fill their bands almost completely.

Routing of seeds 1 and 2 with router2 was still running when this record was
written, in its third pass with about 64,000 overused wires:

```
seed 1: Info:     iter=3 wires=1367907 overused=63616 overuse=68029 archfail=NA
seed 2: Info:     iter=3 wires=1366037 overused=64262 overuse=68743 archfail=NA
```

Seed 2 with router2 placed exactly as seed 2 with router1 did, with the same
34 cells that could not be moved and the same estimates.


## First attempt, router1

Seeds 1 to 4 were started side by side with the default router (router1).
Seed 1 stopped before routing: `syn/regions_fix.py` built bel names for every
tile of a region, and a tile without that site (a block RAM row) fails
nextpnr's bel lookup. The script now skips such tiles. Seeds 2 to 4 placed
and began routing, but after 17 minutes still had 224,000 to 245,000 of
281,891 arcs to route, losing about 450 a batch of 1,000, so they were
stopped, and seeds 1 and 2 were started again with router2.

| Seed | Cells moved back into regions | Not moved | clk_core estimate | clk_sys estimate | clk_io | clk_sensor |
|---|---|---|---|---|---|---|
| 2 | 1,318 | 34 | 52.9 MHz | 52.8 MHz | 89.4 MHz | 87.3 MHz |
| 3 | 1,189 | 21 | 60.5 MHz | 52.3 MHz | 94.7 MHz | 80.7 MHz |
| 4 | 1,065 | 47 | 57.0 MHz | 58.6 MHz | 88.9 MHz | 93.3 MHz |

The estimates are the placer's, after placement and before routing. Strict
legalisation pushed a thousand cells of the copies out of their bands, and the
pre-route script could not bring 21 to 47 of them back, because no free bel of
their kind was left in the band. The bands of 12 rows hold 7,583 copy cells
each besides the datapath that the placer puts there, so they are too full.

## Cause and next step

The copies are larger than the bands were drawn for: 7,583 cells each, in
1,476 tiles, beside the datapath cells that the placer puts in the same rows.
The bands become walls that the matcher, line buffers and warp in the middle
of the die route across, and the voters of far consumers sit up to 70 rows
from a copy. The next run needs wider bands (about 20 rows) or one small
region per unit and copy next to the unit's consumers, which
`syn/regions.py` can build from the same CSV with more rows. Timing closure of
the whole device, and the rest of the floorplan, follow from there.

## Not checked

- No seed finished routing before this record was written, so there is no
  routed Fmax, no hold report, no routed copy or region check and no
  bitstream for the triplicated design.
- Seeds 3 and 4 were stopped with router1 and not started again.
