# Asynchronous reset sources

The filtered reset synchronizer (`reset_sync` with `FILTER`) drives the AND
of its last two stages, with no register after it, into the asynchronous
resets of both sides of every crossing FIFO. A real reset sets every stage at
once, so the two inputs of the AND then move one way. A single upset stage
travelling down the idle chain makes one input rise in the same edge in which
the other falls, and the routed delays decide whether the AND pulses. A pulse
resets one side of the FIFO alone, which is the fault the filter is there to
prevent. Zero-delay simulation cannot show it, so we check the structure.

`scripts/check_reset_sources.py` reads a Yosys elaboration of the RTL
(`syn/elaborate.tcl`: read_slang, `proc`, hierarchy kept, 6 s for `tof_top`)
and traces the asynchronous clear or preset of every flop back through
combinational logic, into submodules through their outputs, up to the ports
of the module that holds the flop. That logic may combine ports with at most
one flop. A port reached in this way is traced again where the module is
instantiated, and a `tmr_vote` of three single sources counts as one, as the
*Reset plan* argues for the voted domain resets. We check the elaboration
and not the synthesized netlist. After `synth_ecp5` the design is flattened,
so the module ports that make `wr_rst | wr_rst_far` a reset input and one flop
are gone, and TRELLIS_FF takes synchronous and asynchronous resets on the
same LSR pin, told apart only by its SRMODE.

```
make reset-sources       # the small cases, then the whole design (9 s)
```

## Result on the present RTL

The check fails on 30 resets: `wr_rst_all` and `rd_rst_all` of every one of
the 15 crossing FIFOs (`async_fifo` and `sdram_fifo`), each from the last two
stages of its filter.

```
FAIL tof_top.u_sensor.u_datapath.u_fifo: wr_rst_all resets 26 flop bits, u_wr_to_rd.rst_in[0] and comes from 2 flops: u_rd_to_wr.stage[1], u_rd_to_wr.stage[2]
FAIL tof_top.u_sensor.u_datapath.u_fifo: rd_rst_all resets 26 flop bits and comes from 2 flops: u_wr_to_rd.stage[2], u_wr_to_rd.stage[3]
FAIL tof_top.u_sdram.u_port3.u_resp: wr_rst_all resets 36 flop bits, u_wr_to_rd.rst_in[0] and comes from 2 flops: u_rd_to_wr.stage[1], u_rd_to_wr.stage[2]
reset_sources: 446 reset nets into 8823 flop bits in 698 module instances, 30 from more than one flop, 2 waived
```

The client reset of `sdram_port` comes from the same filter but is read
only by synchronous logic, so it is not an asynchronous reset and the check
does not report it.

Two more resets in `tof_top` combine two sources, `rst_front` and
`rst_ports`, the OR of the voted core reset with `front_abort` and with
`front_flush`. Both flops are cleared by that same reset, so neither can rise
in the edge that releases it, and an OR asserts only when one of its inputs
does. They are waived in `constraints/reset_waivers.csv`, and a waiver that
no longer matches fails the check.

## Small cases

`tests/cases/reset_sources/reset_cases.sv` holds two tops. `reset_good` has a
plain chain, a pin, a pin OR one flop, a vote of three chains and the AND of
two stages registered in a flop that the chain's input sets, and it passes.
`reset_bad` has the unregistered filter on both sides of a crossing and two
flops of one module gated into the reset port of a counter. The target
requires exactly these three lines:

```
FAIL reset_bad: gated resets u_count_gated.rst[0] and comes from 2 flops: armed, hold
FAIL reset_bad.u_sides: rst_a_all resets g_filtered.u_a_to_b.rst_in[0], u_count_a.rst[0] and comes from 2 flops: g_filtered.u_b_to_a.stage[2], g_filtered.u_b_to_a.stage[3]
FAIL reset_bad.u_sides: rst_b_all resets u_count_b.rst[0] and comes from 2 flops: g_filtered.u_a_to_b.stage[2], g_filtered.u_a_to_b.stage[3]
```

| Input | Before the mend | After the mend |
|---|---|---|
| `reset_good` | pass | pass |
| `reset_bad` | 3 of 3 faults reported | 3 of 3 faults reported |
| `tof_top` | 30 resets from two flops, 2 waived | 0 of 446 from more than one flop, 2 waived |

The mended filter registers the AND in three flops set by `rst_in` and votes
them with `tmr_vote`, which the check counts as one source, because its three
flops move together except after an upset of one of them:

```
reset_sources: 446 reset nets into 9027 flop bits in 766 module instances, 0 from more than one flop, 2 waived
```

## Not checked

Flops are counted only inside the module that holds the reset's flops. A
reset input with one flop passes there, and the net on that input is checked
on its own in the module above, so two flops split across a module boundary
pass. The crossing FIFOs' `wr_rst | wr_rst_far` is of that kind, with the
voted domain reset on `wr_rst`. The synthesized netlist and the routed delays
were not checked.
