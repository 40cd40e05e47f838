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

## Next step

The bound copy cells fill their tiles completely from the top of each region,
so about a quarter of every region is left for the chains and LUT RAMs of its
copy and is otherwise empty, while the rest of the die holds the datapath at
about 89% of its LUT sites. If run 4 does not legalise in reasonable time,
the regions should be cut to what the bound cells, chains and RAMs take plus a
margin, which gives the datapath about 700 tiles back. Since the stall stays
without the rest region, the legaliser's handling of the bound cells and of
the chains and RAMs of the small regions must be found first, on one unit's
copies alone (a design cut to one triplicated unit, placed with its regions).

## Not done

No seed has finished placement, so there is no placer estimate, routed
figure, hold report, utilization per unit on the placed netlist, crossing or
I/O check on the whole device, picture of the placement or bitstream from the
per-unit floorplan. `make pnr` writes all of them for every seed when the
seeds finish.
