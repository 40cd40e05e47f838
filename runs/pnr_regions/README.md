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
