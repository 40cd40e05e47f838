# Frame-event FIFO sweep

The frame-event FIFO inside each sequencer copy (`frame_events_copy`, four
79-bit words in distributed RAM) was read through a vote of the three copies,
but an upset word stayed wrong in its copy until the write pointer came round
to it again. The upset campaign on commit `f0379f4` counted 948 such bits
apart at the end of their check, against the four-cycle bound for protected
state.

Each copy now rewrites one word in every `clk_core` cycle without an event,
with the vote of the three copies' words at the voted sweep index, read
through a second read port at the copy's own index. An upset word agrees
again within 4 cycles, plus 1 for each event in that time (specification,
section *Triplication*). The event payload and the write-port select come
from the copy's own front end rather than the vote, so no voter sits on the
write address or data of an event.

```
make -C tb/seq test
make spec-seq
sh tb/seq/ooc.sh
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --pre-pack tb/seq/ooc_clocks.py --json build/seq/ooc/frame_seq.json --seed N
```

## Sequencer testbench

The `upset` case now inverts one bit of one event word in one copy six
times: each of the four words at a different phase of the sweep, and twice
the word just written, before the back end reads it. It also upsets the sweep
index. Every output matched the reference sequencer on every cycle.

```
upset: event words agreed again at most 4 cycles after an upset, not counting event writes
PASS upset
54 passed, 0 failed
```

The new self-test (`+monitor_break=unswept`) inverts the word again after
every repair, and the run fails on the sweep check as it must
(`event words disagree 4 cycles after an upset of word 0 bit 3 in copy 0`).
`make spec-seq` passed 2 of 2.

## Top level

The 948 event-word bits of the three copies and the 6 sweep-index bits were
flipped one at a time, 4 us apart from 2.5 ms on, in `upset_flops` with the
upset injector (`python3 scripts/upsets.py run tests/cases/upset_flops --plan
build/upsets/campaign/seq_words.txt`, the plan listing those 954 flops). The
injector checks that the vote does not change and that all three copies are
back in their relations within 4 cycles of the flipped bit's clock.

```
upset: plan done at 6346.5 us: flops 954 masked, 0 unmasked, 0 single registers; memories 0, 0 failed
tb_top: PASS at 21367.2 us
```

| Bits | Before (`f0379f4`, `runs/upsets`) | After |
|---|---|---|
| event words, 948 | apart until rewritten | 936 agree after 3 cycles, 11 after 4, 1 after 1 |
| sweep index, 6 | | agree after 1 cycle |

All 198 packets matched the model.

## Out of context

`tb/seq/ooc.sh` synthesizes `frame_seq` alone and places and routes it at
167 MHz for `clk_core` and 133 MHz for `clk_sys`. The rows marked "seed N"
ran the same netlist with `--seed N`. The "before" netlist was built from the
RTL of commit `303252e` in the same way.

| Netlist | LUT4 | DPR16X4 | FFs | Flops per copy |
|---|---|---|---|---|
| before | 4,607 | 60 | 1,896 | 632 |
| after | 5,089 | 120 | 1,902 | 634 |

| Run | Before, `clk_core` / `clk_sys` (MHz) | After, `clk_core` / `clk_sys` (MHz) |
|---|---|---|
| `ooc.sh` | 178.4 / 140.5 | **164.8** / 146.2 |
| seed 1 | 184.1 / 147.2 | 173.3 / **119.2** |
| seed 2 | **162.2** / 143.1 | 174.5 / **124.2** |
| seed 3 | 176.3 / 147.3 | **166.8** / **131.9** |
| seed 4 | 183.4 / 157.3 | 176.0 / 140.5 |
| seed 5 | **164.5** / 155.9 | 176.8 / 139.7 |

Bold figures miss the targets of 167 and 133 MHz. Before the sweep, two of
six runs missed in `clk_core` and none in `clk_sys`. After it, two of six
missed in `clk_core`, three in `clk_sys`, and four of six missed one or the
other. The committed flow (`ooc.sh`) misses by 2.2 MHz in `clk_core`.

```
before: frame_seq: clk_core 178.4 MHz, target 167 MHz, met
after:  ERROR: Max frequency for clock 'clk_core': 164.80 MHz (FAIL at 167.00 MHz)
```

The second read port doubles the distributed RAM of the FIFO, and the vote
and write multiplexer add 79 LUTs to each copy. The critical `clk_core` path
of the `ooc.sh` netlist is the front end's own next-state logic (the voted
`late` flag through `finish` to the rows-done register, 5 LUTs and 4.8 ns of
routing), which the sweep does not touch. The `clk_sys` misses are the read
side, also unchanged: the read pointer to the FIFO RAM and on through the
back end's next state, with 6.9 ns of routing on seed 1, where the read
pointer sat 28 rows from its RAM. We take it that the RAM, now twice as large
and tied to the write side by the sweep's vote, is placed away from the back
end. A register on the read data would shorten the path but delay every
event by a `clk_sys` cycle, which was not tried.

## Other checks on the final RTL

With the sweep and the wiggling scrub's start pass in the tree, `make sim`
passed with 198 of 198 packets identical to the model, and so did
`make sim-case-mid_frame_writes` (132 of 132, one tap and one wiggling-table
write refused, as expected), `make sim-case-rmap_access` (57 RMAP commands,
no failed check, 66 of 66 packets, with the scrubs switched off and on
again) and `make lint` (Verilator and Icarus, no message). The other
top-level cases of CI and the full `make test` were not run on this tree.
`make synth` of the whole design passed its copy count with 1,922 flops in
each of three copies in 17 scopes, two more than before (the sweep index),
and gave 47,862 LUT4, 635 distributed RAMs and 47,761 FFs. The pack and
place and route of the whole design were not run.

## Runs that failed first

| Version | `clk_core` | Critical path | Change that followed |
|---|---|---|---|
| port to the sweep unless `wr_do`, payload from the voted state | 156.8 MHz | voted payload, event-type multiplexer, write-data multiplexer, RAM data | payload from the copy's own state |
| the same with the own payload | 155.7 MHz (seeds 2 and 3: 154.1, 156.6) | `wr_do` from the voted request and full flag, address multiplexer, 40 RAM address pins | port selected by the voted request alone, full flag on the write enable |
| port by the voted request | `ooc.sh` 178.8 / 141.2, seeds 1 to 5: 162.9 / 137.9, 178.4 / 121.8, 153.7 / 150.4, 159.2 / 118.2, 168.6 / 141.1 | write address from the voted request, front end, and the read side in `clk_sys` | port selected by the copy's own event register (the final netlist above) |
