# Place and route with per-unit copy regions

Each protected unit has three exclusive copy regions of its own
(`constraints/regions.csv`, the specification's *Floorplan*). nextpnr-ecp5
0.11.1 ran with `--placer static --router router2` and the pre-place,
pre-route and post-route scripts of `make pnr`, four seeds side by side, on a
machine shared with eight simulation jobs (load 20 to 30 on 15 cores).

## Run 1: exclusive regions, nothing bound (RTL of `303252e`, floorplan `6469e71`)

The pre-place script constrained the 23,301 copy cells to their 24 regions
(552 of them through their connections) and the other 95,316 cells to the
rest of the die. All four seeds finished the analytic placement and then
spent 105 minutes (about 70 CPU minutes each) in strict legalisation without
finishing, and were stopped:

```
Info: overlap: COMB=13.7%, FF=2.4%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 71691 cells...
```

The static placer's solver does not see regions. It pulled the three copies
of each unit to one spot beside their consumers, and its legaliser searched at
growing radius from there for bels inside each copy's region, ripping up
cells on the way.

## Run 2: plain copy cells bound before placement (RTL of `21fb140`, floorplan `b6a865d`)

The pre-place script now binds the plain LUTs and flops of every copy inside
its region, in order of connection and each flop beside the LUT that feeds it,
which makes them fixed points for the solver (21,032 of 23,304 copy cells).
Carry chains and LUT RAMs are left to the legaliser. The SDRAM control copies
were moved off the top and right edges. Seeds 2 to 4 legalised the block RAMs
and multipliers and then stayed 45 minutes in the legalisation of the other
56,096 cells. A heap-placer seed run beside them stopped with the cause:

```
ERROR: Unable to find legal placement for cell 'u_seq.g_tmr[2].u_events.mem.0.0$DPRAM_COMB0'
of type 'TRELLIS_COMB' after 159066043 attempts, check constraints and utilisation.
```

A word of the sequencer's event FIFO is read by the voters of all three
copies, so the read cells of its LUT RAM saw three copies and took no region
by connection, while the RAM's write cells took their copy's region. A
cluster split between two regions can never be legal. The pre-place script
now joins the cells of every carry chain and LUT RAM and gives the cluster
one region, and fails if a cluster touches two.

## Run 3: one region per cluster (RTL of `0b5b8d1`, floorplan `869d7e7`)

This run carries the staged SDRAM control with its port state triplicated,
the swept event FIFO and the faster SpaceWire, so the floorplan has 30
regions of 10 units: the SDRAM port and data-path copies share the control's
regions, and the transport stages towards channel A (right edge, rows 30 to
41) and channel B (top edge, columns 40 to 55) have their own. The copies
take 2,147 flops each in 26 scopes.

```
regions: 23746 plain copy cells bound inside their regions before placement, 5856 flops beside their LUTs
regions: 27177 copy cells in 30 regions, 1095 by connection; 97029 other cells in the rest of the die
Info: Strict legalising 57787 cells...
```

No cluster touched two regions. All four seeds legalised the block RAMs and
multipliers and began the legalisation of the logic cells at about 23:05.

After 40 minutes of legalisation seed 4 was stopped and run again with the
heap placer, which legalises inside the regions as it spreads, without the
binding (the heap placer stops on bound cells of a cluster). It stopped at
once:

```
ERROR: Unable to find legal placement for cell 'u_sdram.u_data.scrub_buf.1.13$DPRAM_COMB0'
of type 'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

The scrub buffer is a datapath LUT RAM whose write side is fed by one copy of
the data-path state, so the labels by connection had put it in that copy's
region, where no tiles were left for it. The small counter of the region
check then showed the second fault: with the labels by connection gone, it
timed out, because the feed-in cell that nextpnr adds before a carry chain
joins the chain only through its own carry out, and the script joined chain
cells only through their carry in. Such a chain, inside its copy region with
its feed-in outside, can never be legal, and the same chains were in every
copy of the whole design. Seeds 1 to 3, which had legalised for 65 minutes,
were stopped.

The pre-place script now gives a copy's LUT RAM cells the region of the RAM by
its name, joins chain cells through both carry ports, and gives every cell of
a cluster the region of its tagged cells. The counter passes again.

## Run 4 (RTL of `dcc6400`, script of `ee2b9da`)

Started at 00:08 on four seeds. The sensor receiver is 22% smaller in this RTL
(`runs/sensor_area`), and the line-buffer and matcher timing change is not in
it (reverted, see the README). Its results are not in this record.

All four seeds bound 23,699 plain copy cells and gave 996 more their region
by cluster or RAM name, with no cluster split, and began the strict
legalisation of the remaining 54,497 cells at about 00:35.

```
regions: 23699 plain copy cells bound inside their regions before placement, 5860 flops beside their LUTs
regions: 26838 copy cells in 30 regions, 996 of them by their cluster or RAM name; 93253 other cells in the rest of the die
Info: Strict legalising 54497 cells...
```

At 01:13, after 38 minutes of legalisation, seed 4 was stopped and run again
as a diagnosis with the rest of the die left unconstrained, so that only the
copy cells have regions, as in the three-band run that did legalise. On an
idle machine it reached legalisation in ten minutes and had not finished it
after another twenty, while seeds 1 to 3 stayed in legalisation for over an
hour. So the stall does not come from the region of the rest of the die: it
comes with the small copy regions and the bound copy cells. The cause is not
known yet; the legaliser prints nothing while it searches.

Two heap-placer seeds without binding, run after the chain fix, stopped in
its main placement:

```
ERROR: Unable to find legal placement for cell '$PACKER_GND' of type 'TRELLIS_COMB' after 200895601 attempts
ERROR: Unable to find legal placement for cell 'u_spw.u_codec.run_LUT4_Z' of type 'TRELLIS_COMB' after 200895601 attempts
```

The constant drivers that the packer adds are now left unconstrained and out
of the region check (`15caca1`). The second cell is a datapath LUT of the
SpaceWire codec in the rest of the die; joining every LUT with the flop that
is the only load of its output, as the packer pairs them, moved no cell
(`26f33eb`), so its cause is open. A static seed with the constant drivers
left free (seed 6) was in the legalisation of the logic cells from 02:24
when this record was last written.

## Cause of the stalls

nextpnr's packer pairs a flop with the LUT that drives its DI and makes the
two one cluster, marking the flop with parameter `SD` 1 (every other flop
gets its input moved to `M`). The pre-place script bound the first flop that
a LUT feeds beside it, which is not always the packer's flop, and it read
`SD` without stripping the space that nextpnr appends to a bit-like string,
so it never saw the pairs at all. A cluster whose LUT and flop were bound in
different slices can never be legalised: the static legaliser has no limit
on its attempts for one cell, so it spun without end, and the heap
placer's limit produced the errors above. A seed run with the rest of the
die unconstrained (seed 5) legalised at once and then asserted in the
annealer (`slot == nullptr`) on such a cluster.

The script now reads the pairs back, binds each paired flop beside its own
LUT, all or nothing with its LUT, chain or LUT RAM, takes a constant driver
paired with a copy flop into that copy's region, and binds at user strength,
because the annealer moved strong-bound copy cells. Chains, LUT RAMs and the
shared LUTs are now bound too, so the legalisers see only the datapath. The
reset copies got two more rows for their one-flop clock domains, and the
SpaceWire, sensor, register-file and SDRAM regions were cut to their copies
plus about a tenth (3,066 logic tiles instead of 3,330).

## Run 5: every copy cell bound (netlist of `dcc6400`, script of `86ecc19`)

All four seeds bound the 26,846 copy cells, legalised the 54,198 datapath
cells within minutes and finished placement, a first for the per-unit
floorplan:

```
regions: 26846 copy cells bound inside their regions before placement
Info: Strict legalising 54198 cells...
Info: HPWL after legalise: 971307.000000 (delta: 164558.062500)
regions: 0 cells moved back into their regions, 0 could not be moved
```

The region check passes on the placement of every seed, and the copy count
passes on seed 1's (2,147 protected bits in 26 scopes, three copies each).
The placer's estimates:

| Seed | `clk_core` (125) | `clk_sys` (100) | `clk_sensor` (75) | `clk_io` (75) |
|---|---|---|---|---|
| 1 | 64.0 MHz | 55.9 MHz | 90.2 MHz | 117.3 MHz |
| 2 | 56.0 | 55.3 | 69.7 | 110.9 |
| 3 | 60.4 | 48.6 | 73.1 | 101.2 |
| 4 | 50.4 | 55.3 | 81.1 | 112.5 |

Routing (router2) did not converge. After five passes of about eight
minutes every seed still had 72,000 to 79,000 overused wires, no longer
falling, and the seeds were stopped:

```
seed 1: iter=2 overused=94800, iter=3 overused=82184, iter=4 overused=78872, iter=5 overused=79098
seed 3: iter=3 overused=77219, iter=4 overused=72821, iter=5 overused=72790
```

A run without routing (`--no-route`) writes no critical paths, so this run
has none. `placement_run5_seed1.png` shows seed 1's placement (copies in
their unit colours, datapath grey). `scripts/congestion.py` spreads every
net's bounding box over its tiles, from the synthesized netlist and a
placement. On seed 1 (`congestion_run5_seed1.png`, red densest) the densest
tiles lie across copies 1 and 2 of the sequencer, then along the SDRAM and
register-file copies; the datapath in the lower half is far lighter. The
copies were packed into the top of their regions at every LUT site, and the
sequencer's three regions stood in one row over 43 columns, so the voter
nets between copies 0 and 2 crossed copy 1.

Two changes followed: the plain LUTs of each copy are spread evenly over the
free slices of its region (`4645fa3`), and the sequencer's regions form a
triangle, two side by side and the third below (`6099fe5`).

## Run 6: copies spread, sequencer in a triangle (RTL of `e67f77f`, script of `ccdbf8c`)

This netlist carries the SDRAM grant withdrawal, the trigger and register
hand-over mends, the sensor skew check, the registered reset filter and the
line-buffer and matcher timing change: 49,432 LUT4, 659 distributed RAMs,
7,021 carry cells and 48,866 flops, 66,110 LUT equivalents. Seeds 1 to 3 ran
the static placer, seed 1 with `--router2-heatmap`, and seed 4 the heap
placer. The first heap attempt stopped on a line-buffer flop after its 10,001
attempts (`Unable to find legal placement for cell
'u_linebuf.current.held[0]_TRELLIS_FF_Q_92'`); run again with
`--placer-heap-cell-placement-timeout 0` it placed in 811 s. The reset
copies did not fit spread and were bound packed, as the script now does for
any region that does not fit. Every seed placed, and the region check passes
on the placements of seeds 1 and 4, the copy count on seed 1's.

| Seed | Placer | `clk_core` (125) | `clk_sys` (100) | `clk_sensor` (75) | `clk_io` (75) |
|---|---|---|---|---|---|
| 1 | static | 47.8 MHz | 59.4 MHz | 65.9 MHz | 110.9 MHz |
| 2 | static | 57.0 | 56.5 | 83.8 | 99.9 |
| 3 | static | 58.9 | 66.6 | 76.2 | 117.4 |
| 4 | heap | 58.1 | 48.5 | 80.0 | 111.6 |

Routing stalled as in run 5, at 80,700 to 83,200 overused wires after four
and five passes of the static seeds; the heap seed began at 135,657. Seeds 2
and 3 were stopped at their fourth pass.

```
seed 1: iter=1 overused=123550, iter=2 overused=94840, iter=4 overused=81611, iter=5 overused=83194
seed 4: iter=1 overused=135657
```

`router_congestion_run6_seed1.png` draws router2's own heat map after the
second pass (`scripts/congestion.py --router`). Its densest tiles are
X89/Y44, X88/Y39 and X86/Y47, the space between the three sequencer copies,
where the placer puts the sequencer's output voters and their consumers, with
the SDRAM copies and the register-file copies next. Spreading the copies did
not lower the overuse, so the density inside the copies was not the cause.

The use per unit on seed 1's placement (`scripts/unit_usage.py`):

| Unit | Logic cells | of them in copies | Flops | Block RAMs |
|---|---|---|---|---|
| matcher | 22,780 | | 26,349 | 36 |
| SDRAM | 8,710 | 5,331 | 3,035 | |
| sensor receiver | 6,075 | 2,754 | 2,209 | |
| phase unit | 6,009 | | 4,821 | 14 |
| sequencer | 5,896 | 5,550 | 1,904 | |
| top level and nextpnr's cells | 5,902 | | 161 | |
| SpaceWire | 3,782 | 2,418 | 1,030 | |
| warp | 3,447 | | 3,091 | 76 |
| register file | 2,778 | 2,289 | 1,583 | |
| line buffers | 2,034 | | 1,621 | 30 |
| median | 1,919 | | 631 | |
| link | 1,408 | 168 | 667 | |
| tap correction | 1,081 | | 1,287 | 8 |
| back-end control | 891 | 696 | 243 | |
| reset control | 170 | 168 | 114 | |
| total | 72,882 of 83,640 (87%) | 19,374 | 48,746 | 164 |

Of the "top level and nextpnr's cells", 5,374 are the carry feed cells that
nextpnr adds at the ends of chains (`$nextpnr_CCU2C_*`, 2,687 carry cells),
7.4% of the logic cells used. In the synthesized netlist 1,329 of the 6,968
carry cells start a chain (997 with a constant carry-in, 332 fed from
logic), and 89 carry-outs feed logic, so nextpnr adds about two feed cells
to every chain. At 87% of the logic cells, with the voter nets of eight
triplicated units on top, router2 does not find a legal routing.

## Run 7: unused carry feed-outs removed (RTL of `ee8b26f`, flow of `ee8b26f`)

nextpnr's packer adds a feed-out cell, a whole slice, at the end of every
chain whose last carry-out has a net, and synthesis leaves the unused
carry-out of most chains on a net of its own. `syn/prepack.py` now
disconnects the carry-outs that nothing reads before packing:

```
prepack: 1249 unused carry-outs disconnected
Info:         TRELLIS_COMB:   70439/  83640    84%
```

The packed logic cells fell from 72,882 to 70,439, and the copies to 26,519
cells. All four seeds placed; the region check passes on the placement of
every seed and the copy count on seed 1's
(`placement_run7_seed1.png`).

| Seed | `clk_core` (125) | `clk_sys` (100) | `clk_sensor` (75) | `clk_io` (75) |
|---|---|---|---|---|
| 1 | 53.3 MHz | 63.2 MHz | 81.2 MHz | 112.5 MHz |
| 2 | 46.2 | 53.6 | 77.4 | 117.3 |
| 3 | 50.1 | 65.5 | 81.6 | 99.9 |
| 4 | 54.3 | 56.5 | 84.3 | 112.6 |

Routing stalled as before. Seeds 2 and 4 were stopped in their second pass
to free the machine, seeds 1 and 3 after their third and fourth passes:

```
seed 1: iter=1 overused=121623, iter=2 overused=94936, iter=3 overused=82652
seed 3: iter=1 overused=123741, iter=2 overused=97178, iter=3 overused=86653, iter=4 overused=85980
```

Three percent fewer logic cells did not change the router's course, so the
fill alone is not the cause either.

## Diagnosis: the same netlist without any region

One seed (seed 1, static placer, `syn/prepack.py`, RTL of `ee8b26f`) ran
without the pre-place script, so the copies were free to sit beside their
consumers. Placement legalised 74,254 cells and estimated 53.6 MHz in
`clk_core` and 46.4 MHz in `clk_sys`, no better than with the regions, but
its wirelength after annealing was 640,532 against about 845,000 with the
regions, and router2 got much further:

```
iter=1 overused=98621, iter=2 overused=59703, iter=4 overused=27587, iter=7 overused=15938,
iter=11 overused=12910, iter=13 overused=13907, iter=16 overused=16968
```

The overuse bottomed out at 12,910 and then rose again, so this design at
84% of the logic cells does not route with router2 even without regions.
The copy regions cost a quarter more wirelength and keep the router near
80,000 overused wires.

## Run 8: copies bound, the rest of the die unconstrained (netlist of `e67f77f`, flow of `ee8b26f`)

To tell the exclusive regions from the fixed places of the copies, seeds 1
to 3 ran with the copy cells bound as in run 7 but the datapath free to use
the slices left in the copy regions (the pre-place script with the rest of
the die's region left out, not committed). Placement gave 53.8, 57.4 and
54.0 MHz in `clk_core` and 56.9, 53.3 and 55.3 MHz in `clk_sys`, and
routing went as with exclusive regions:

```
seed 1: iter=1 overused=117494, iter=2 overused=90918, iter=3 overused=78697, iter=4 overused=75822
seed 3: iter=1 overused=117376, iter=2 overused=91020, iter=3 overused=78237, iter=4 overused=75187
```

So the stall comes from where the copies are held, not from keeping the
datapath out of their regions. The region check flags the datapath cells
inside the copy regions on these placements, as it must.

## Not done

No seed of the per-unit floorplan has been routed, so there is no routed
figure, hold report, crossing or I/O check on the whole device, or
bitstream from it. Taking a unit's outputs from copy 0's own vote instead of
a voter between the copies was tried in the RTL and reverted before a run,
because the copies' kept hierarchy then kept the voters of unread fields and
the sequencer's synchronizers lost their single reader. The design must
take fewer logic cells before it can route: the matcher alone is 22,780
logic cells and 26,349 flops, and the 1,329 carry feed-in slices remain.
