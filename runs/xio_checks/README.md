# Crossing list, routed delay dump and I/O checks on small designs

The crossing list was drawn from the synthesized netlist of the whole design
(`make synth`, RTL of commit `303252e`, then `make crossings`). The post-route
delay dump, the crossing check and the I/O check were run by `make xio-checks`
on the two small designs of `tests/cases/crossings` (two clocks, routed out of
context) and `tests/cases/io_timing` (every interface at its pins, routed with
`constraints/tof_top.lpf`), nextpnr-ecp5 0.11.1, LFE5U-85F, speed 8, CABGA381.
The whole design was not placed and routed here.

## Delay dump on a larger design

The phase unit alone (`synth_ecp5 -nowidelut`, routed out of context with
`--placer static --router router2`, 2 min 37 s in all) gave a complete dump
of 13,287 nets, 30,305 connections and 10,481 cells, 5.3 MB, written in
17.2 s by the first version of the script and in 11.2 s once it parsed pip
names instead of asking nextpnr for each pip's source wire and summed every
500th connection instead of every one. Both dumps are identical. The whole
design has about ten times as many connections, so its dump is expected to
take a few minutes and some 50 MB.

```
route_delays: 13287 nets, 30305 connections, 10481 cells written to .../delays4.json in 11.2 s
```

The dump can also be taken afterwards from a routed netlist that nextpnr
wrote with `--write`, by loading it and running the script in place of the
flow (`nextpnr-ecp5 ... --json routed.json --lpf constraints/tof_top.lpf --run
syn/route_delays.py`). On the pinned I/O case that gave a dump identical to
the one written after routing, all 1,237 connections.

## Crossing check on the SDRAM subsystem

The SDRAM subsystem alone, synthesized and routed out of context as
`tb/sdram/ooc.sh` does (fabric pin registers, 133 and 167 MHz), with the dump
written after routing: 12,029 nets, 37,946 connections in 17.9 s. Its own
list has 25 classified rows, and the check measured all 25 in 2.5 s, the
longest being the client write data read out of its FIFO into the staging
RAM, 5.590 ns against 20 ns. Every Gray pointer bit arrived within 1.156 ns
of 8 ns, with at most 0.385 ns between the bits of one pointer. With its
clocks as separate ports and the DQ tristates turned into drivers, the
read data paths between `clk_sdr` and `clk_sys` are unclassified there, as
they should be without the PLL. The first try stopped on a path into a RAM
write port, which the check now follows through to the RAM's write pins.

```
check_crossings: 25 of 25 listed crossings measured, 25 within their bounds
```

## Crossing list of the whole design

135 rows, every crossing classified, one reset waived with its reason:

| Kind | Rows |
|---|---|
| reset synchronizer | 35 |
| synchronizer | 37 |
| synchronizer reset | 2 |
| gray pointer | 38 |
| held data | 7 |
| fifo storage | 13 |
| fixed phase | 2 |
| waived reset | 1 |

```
crossings: 135 rows, 13 fifo storage, 2 fixed phase, 38 gray pointer, 7 held data, 35 reset synchronizer, 37 synchronizer, 2 synchronizer reset, 1 waived reset
```

Before the waiver, the list failed on 19 flops of the three client ports
(`sdram_port.sv` line 149, the reservation count), which take the controller
reset `rst_sys` asynchronously in `clk_core`. The release is safe because
nothing moves near it (crossings note, *Waived reset*), but no structural rule
can show that, so it is a written waiver.

## Crossing check, two-clock case

| Kind | From | To | Worst | Bound |
|---|---|---|---|---|
| fifo storage | clk_a | clk_b | 0.835 ns | 25.000 ns |
| gray pointer | clk_a | clk_b | 1.118 ns (skew 0.207) | 10.000 ns |
| gray pointer | clk_b | clk_a | 1.107 ns (skew 0.171) | 10.000 ns |
| held data | clk_a | clk_b | 1.126 ns | 25.000 ns |
| reset synchronizer | clk_a | clk_b | 1.868 ns | 12.500 ns |
| reset synchronizer | clk_b | clk_a | 1.149 ns | 10.000 ns |
| synchronizer | clk_a | clk_b | 1.124 ns | 12.500 ns |
| synchronizer | clk_b | clk_a | 0.939 ns | 10.000 ns |

The same dump failed with every bound set to 0.1 ns, and with the nets into
`u_req_sync` removed (`no routed path`). The list refused the variant that
takes a binary count into the other clock:

```
crossings: UNCLASSIFIED 4 bits of count_a cross into count_meta[3:0] through separate synchronizers and are not a Gray pointer
```

Run before routing instead of after, `syn/route_delays.py` reported every
unrouted connection and raised, and nextpnr exited with status 125 without
writing its outputs.

## I/O check, pinned case

| Figure | Capture 7.5 ns behind clk_sys | Capture 6 ns behind | Budget |
|---|---|---|---|
| SDRAM command setup margin | 2.747 ns | 2.747 ns | >= 0 |
| SDRAM command hold margin | 4.001 ns | 4.001 ns | >= 0 |
| SDRAM write data setup margin | 0.940 ns | 0.940 ns | >= 0 |
| SDRAM write data hold margin | 3.880 ns | 3.880 ns | >= 0 |
| SDRAM read capture setup margin | 0.727 ns | **-0.773 ns** | >= 0 |
| SDRAM read capture hold margin | 5.571 ns | 7.071 ns | >= 0 |
| SDRAM read transfer into clk_sys | 1.306 ns | 1.306 ns | 2.5 / 4.0 ns |
| Link lane to clock skew | 0.006 ns | | 1.167 ns |
| SpaceWire data to strobe skew in | 0.000 ns | | 1.951 ns |
| SpaceWire data to strobe skew out | 0.239 ns | | 1.000 ns |
| Sensor delay range short of a bit | 0.158 ns | | 1.951 ns |

The variant with the SDRAM commands in fabric registers failed on all 19
command and address pins (`is not in an output register`), and on the mask,
which synthesis tied to a constant.

The read window misses with the design's 6 ns lag because the SDRAM clock
leaves through the ODDRX1F and an LVCMOS33 buffer, about 3 ns after the
`clk_sys` edge, which the SDRAM note's read timing leaves out.

## What else was seen

- In the synthesized netlist of the whole design, the 80 DQ output enable
  registers of both channels are one flop (`u_sdram.u_phy_a.g_cells.g_dq_reg[39].oe_q`).
  `(* keep *)` on the `oe_q` wire keeps the wire, not the flop, so synthesis
  merged them. A probe of the I/O case with the design's `sdram_phy`, where
  the 40 enables of channel A were one flop, missed write setup on the enable
  by 1.219 ns; `(* keep *)` on the `always_ff` keeps one flop per bit, as in
  the test case.
- Synthesis also merged identical filtered reset synchronizers of different
  FIFOs, for example `u_regs.u_tbl_fifo.u_rd_to_wr` with
  `u_sdram.u_port0.u_resp.u_rd_to_wr`.
- The link state and credits reach `clk_sys` through the status FIFO of
  `link_tx`, not through two-flop synchronizers as the specification's
  crossing table says.

## Not checked

- The routed delays of the whole design, which each place-and-route seed
  checks on its own dump.
- The clock spine delays, which the dump holds only from the last spine wire.
- The DELAYF step, which is not in the timing database.
