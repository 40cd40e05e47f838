# Top-level testbench, CI short case

The whole design ran in the top-level testbench (Verilator 5.046, one thread)
on `tests/cases/ci_short`: 640 wide, 64 rows, three depth frames, a textured
target moving 0.5 px by 0.125 px a subframe, a CRC error on one lane of row 20
in subframe 3 of frame 1, the sensor clock 120 ppm fast with a 60 ppm drift,
lane skews of up to 800 ps, and the receiver withholding credits for 300 us.

```
make sim
```

## Result

Every one of the 198 packets (3 headers, 192 line packets, 3 trailers) matched
the bit-exact model byte for byte, with no 8b/10b, CRC, credit or SDRAM
timing error.

```
tb_top: frame 0: trailer 2.176 ms after its final sensor line
tb_top: frame 1: trailer 2.075 ms after its final sensor line
tb_top: frame 2: trailer 1.983 ms after its final sensor line
tb_top: 198 packets, 3 frames, 192 line packets, 1 locks, 2993 refreshes on channel A
tb_top: PASS at 21364.7 us
- Verilator: $finish at 21ms; walltime 483.147 s; speed 44.360 us/s
```

The trailer times are for 64-row frames and say nothing about the 20 ms
deadline at 480 rows. The full-size case (`make sim-full`) was not run.

## Runs that failed first

| Run | What happened | Cause | Fix |
|---|---|---|---|
| 1 | no packet; frames aborted at the subframe-2 header | the case's 200 us subframe gap is shorter than the 272 us the warp of the last two block rows needs after the last line | gap of 350 us in the case; the minimum gap is in the specification |
| 2 | frame aborted in subframe 7 by a delay-buffer overrun | the difference writer waited for the buffer release, but in subframe 7 the buffer is shared with the back end by design | the writer may write after the hand-over (`fe_diff_buf_writable`) |

Both were traced with the testbench's event monitor (`+monitor`). Before the
passing run, a reading of the model's and the RTL's status rules showed that
the warp wrote 0x8000 for double errors and line errors alike, so the phase
unit could not set line status bit 1 for row 20. A separate code, 0x8002, now
marks line errors in the datapath note, the model and the RTL.

## SDRAM errors late in a frame (R2)

`make sim-r2` runs `tests/cases/r2_sdram`: a double error in two data bits of
the channel word of pixel (333, 60) in subframe 7 of frame 1, and a single
error in frame 2. All packets matched the model, so the pixel's range and
confidence were zeroed, row 60 went out with status bits 0 and 2 clear and
set, and the trailers carried the frame's counts.

```
tb_top: frame 1: trailer 2.074 ms after its final sensor line
tb_top: PASS at 21366.9 us
```

The first run of this case failed on the trailer of frame 1 (`byte 10:
expected 01, got 02`): the double error was counted both by the SDRAM
controller's global counter and by the phase unit. The trailer now sums the
front end's counts and the phase unit's counts of its own reads, with the
corrected channel words flagged on the read port.

## Full size

`make sim-full` runs `tests/cases/full480`: two 640x480 depth frames at the
full frame period, a textured target with a boom on black space moving
(0.5, -0.25) px a subframe, a fitted wiggling table of 512 words written
through the register port before the first frame, and a CRC error on lane 5
of row 301 in subframe 6 of frame 1.

```
tb_top: 480 rows, 964 expected packets, 1691672 sensor word slots, time-out 93666.9 us
tb_top: 512 wiggling table words written to bank 0
tb_top: frame 0: trailer 13.149 ms after its final sensor line
tb_top: frame 1: trailer 12.785 ms after its final sensor line
tb_top: 964 packets, 2 frames, 960 line packets, 1 locks, 11204 refreshes on channel A
tb_top: PASS at 79541.2 us
- Verilator: $finish at 80ms; walltime 1037.561 s; speed 82.777 us/s
```

All 964 packets matched the model, and each frame was complete on the link
13.1 ms and 12.8 ms after its final sensor line, against the 20 ms of the
requirements and the 13.2 ms derived in the budgets. The receiver model freed
one line slot every 32 us and never withheld credits in this case.

## Full size with credits withheld, SDRAM errors and table writes

`make sim-full` now also runs `tests/cases/full_faults`: two 640x480 depth
frames of a different scene, a double error in the channel word of pixel
(123, 400) in subframe 7 of frame 0, a single error at (45, 200) in subframe 2
of frame 1, the receiver withholding credits from 38.0 to 39.5 ms while frame
0 is sent, and RMAP writes in mid-frame. At 20 ms, with frame 0's front end in
flight, three words of tap bank 1 are written and bank 1 is chosen for the
next frame. At 36 ms, with frame 1's front end on tap bank 1 and frame 0's
back end on wiggling bank 0, a write to each is refused and a write to
wiggling bank 1 is taken. The model was given the three tap words and the
bank change from frame 1 on (`table_write`, `frame_register`).

```
tb_top: 480 rows, 964 expected packets in 2 frames, 1691672 sensor word slots, time-out 93666.9 us
sdr_sdram tb_top.u_sdram_b: upset 0000030000 applied to word 17d47e at 33006095.000 ns
tb_top: 7 RMAP commands, 0 failed checks, 0 link restarts
sdr_sdram tb_top.u_sdram_a: upset 0000010000 applied to word 23e94b at 44184685.000 ns
tb_top: frame 0: trailer 14.452 ms after its final sensor line
tb_top: frame 1: trailer 12.757 ms after its final sensor line
tb_top: 1 tap and 1 wiggling table writes refused
tb_top: 964 packets, 2 frames, 960 line packets, 1 locks, 11200 refreshes on channel A
tb_top: PASS at 79512.9 us
- Verilator: $finish at 80ms; walltime 1484.008 s; speed 57.573 us/s
```

All 964 packets matched the model, including row 400's line status and the
trailer counts of both errors, and frame 1's tap correction from bank 1.

| Frame | Packets compared | Trailer after the final sensor line | Deadline |
|---|---|---|---|
| 0 (double error, 1.5 ms without credit) | 482 | 14.452 ms | 20 ms |
| 1 (single error, tap bank 1) | 482 | 12.757 ms | 20 ms |

The withheld credits cost frame 0 about 1.3 ms against the 13.1 ms of the
plain full-size case. `full480` was run again with the new testbench and
gave the same 964 identical packets and the same 13.149 and 12.785 ms. The run took 25 minutes of one core. The wiggling table
of bank 1 was written but no frame used it, because the fitted table of bank
0 is loaded through the register port and bank 1 would need all 512 words
written by RMAP first.

## Register access, lost clocks and links, and each reset alone

Thirteen 64-row cases now run in `make test` as `sim-case-<name>` on one shared
build, with the SpaceWire host at the top, a script of RMAP commands and link
events, domain resets forced at the reset controller's outputs, and the
frame-tolerant comparison of `tb/top/README.rst`. Each took 2.5 to 6.5 minutes
of one core, at 49 to 67 us of simulated time a second on a loaded machine.

| Case | Disturbance | Frames exact, spoiled, missing | Result |
|---|---|---|---|
| `rmap_access` | 57 commands: registers, table windows, every error reply | 1, 0, 0 (strict) | FAIL, 12 table words read back as zero |
| `mid_frame_writes` | descriptor registers and both tables written while both ends run | 2, 0, 0 (strict) | PASS, 1 tap and 1 wiggling write refused |
| `clock_loss_line` | clock lost in the lead-in and in mid-line of subframe 0, 0.2 us glitch | 1, 0, 1 | PASS |
| `clock_loss_back` | clock lost in subframe 7 while the back end sends, again while retraining | 1, 1 (cut after 1 line), 0 | PASS |
| `spw_link_loss` | disconnect, silence, parity, escape, two commands cut | 1, 0, 0 (strict) | PASS, 12 commands, 9 host restarts after 6 link events |
| `out_link_silence` | return lane silent 60 us while credits are withheld | 1, 0, 1 | PASS |
| `out_link_cut` | frame cut for its buffer, return lane silent 5 us after the cut | 1, 0, 2 | PASS |
| `out_link_cut_held` | frame cut for its buffer while credits are withheld | 2, 1 (cut after 8 lines), 0 | PASS |
| `reset_sensor` | sensor reset 5 us in mid-line, released at a line start | 1, 0, 1 | PASS |
| `reset_core` | core reset 2 us in subframe 7 while the back end sends | 1, 1 (cut after 1 line), 0 | PASS |
| `reset_sys` | sys reset in mid-frame, after a falling edge of `clk_sys`, while an RMAP command arrives | none | FAIL, SDRAM command hold violation at the reset (below) |
| `reset_sys_mid` | the same asserted at a rising edge of `clk_sys` | 1, 0, 1 | PASS, registers at reset values |
| `reset_io` | io reset 2 us while the back end sends | 1, 0, 1 | PASS |

In every passing case the frame after the disturbance matched the model
exactly and completed 1.98 ms after its final sensor line. No bound check fired: no
crossing FIFO or SDRAM client port took a transfer in reset, and every
gearbox's slow clock rose with its edge clock.

```
tb_top: core reset asserted alone at 6700.000 us for 2.0 us
tb_top: core reset released at 6702.968 us
tb_top: frame 0 (sensor 00) spoiled: 1 lines, trailer status 02
tb_top: 1 frames exact, 1 spoiled, 0 missing, of 2 expected
tb_top: frame 1: trailer 1.982 ms after its final sensor line
tb_top: PASS at 15155.7 us
```

In `out_link_cut` (run with `+monitor`) frame 2's start cut frame 0 at
13330.2 us, the link lost its return lane and the receiver saw training at
13336.7 us, and the phase unit finished the cut frame at 13342.3 us, so the
cut frame was abandoned without its trailer and frame 1, which would have
started then, was dropped with the link down. Frame 2 was exact. A first run
with the lane silent from 13320 us lost the link before the cut. In
`out_link_cut_held`, without the silence, the same cut closed frame 0 with a
trailer marked cut after its 8 lines, and frames 1 and 2 were exact, frame 1
complete 2.85 ms after its final sensor line because it waited for frame 0.

`reset_sys` fails on a fault of the design. The SDRAM command, address and
DQ-enable output registers of `sdram_phy` take `rst_sys` as an asynchronous
set or clear, and the SDRAM samples on the falling edge of `clk_sys`. A sys
reset asserted at that edge changes chip select at the part's sampling point:

```
tb_top: sys reset asserted alone at 3377.505 us for 0.5 us
sdr_sdram tb_top.u_sdram_a: command hold violation at 3377505.000 ns: cs_n or cke changed 0.000 ns after the clock
```

Any assertion within the 2.3 ns setup and hold window of the part's clock
can give it a corrupted command. The initialization that follows the reset
rewrites the mode register, so the likely damage is to SDRAM contents that
the reset plan already gives up, but the pins break the part's timing. The
fix is to assert the reset of those I/O registers synchronously, one
`clk_sys` edge after `rst_sys` (OFS1P3IX and OFS1P3JX with a registered
reset, and a synchronous reset in the fabric model), so the pins change only
at launch edges. It belongs to `rtl/sdram`, which is being triplicated, so it
is not made here and the case stays failing. `reset_sys_mid` asserts the
same reset at 3377.500 us, a rising edge of `clk_sys` and mid cycle for the
part, and passes: the RMAP command in flight gets no reply, the registers
read back at their reset values, frame 0 is lost while the SDRAM initializes
again, and frame 1 is exact.

The release of both was to wait for a front-end SDRAM request, but none came
within the 100 us limit, so the reset lasted 100.5 us. The monitor shows why:
32 ns after `rst_sys` rose, the front end aborted with `sensor_lost_core` set,
because the clock monitor runs in `sys` and restarts in its lost state. A sys
reset alone therefore also holds the sensor domain in reset until 64 good
clock edges have been seen, which the reset plan's row for `sys` does not
say.

`rmap_access` fails only on its read-back of the table windows, which read
zero because the register file has no read path for them. Every register,
the read-only identification, an undefined address, and every error case of
the interface note (bad header CRC, bad data CRC, unused command, address at
0x40000 and unaligned, EOP in the header, early EOP, EEP, a write cut by link
loss, a write that times out) gave the reply or silence stated, with a good
access after each. The frame sent meanwhile matched the model with the
wiggling words that reached it.

### Runs that failed first

| Run | What happened | Cause | Fix |
|---|---|---|---|
| `clock_loss_line` 1 | no clock stop took place | a fork inside a loop over the stops saw the last loop value in Verilator | one process runs the stops in order, another the resets |
| `reset_sys` 1 | stopped on the SDRAM model's refresh-interval check | after a sys reset the controller waits 200 us before it initializes, with no refresh, which the reset plan allows (contents lost) | inside a window the model reports the gap, drops its contents and goes on |
| `reset_core` 1, `clock_loss_back` 1 | frame 1 carried number 0 after frame 0 | a core reset restarts the frame count, and a frame aborted in subframe 7 takes no number, so the next one repeats it | the comparison allows both |
| `reset_sys` 2 | SDRAM command hold violation at the reset | async set and clear of the SDRAM output registers, above | not made, `rtl/sdram` |
| `reset_io` 1 | the FIFO check fired at 7500.000 us | the forced reset rose in the same time step as a `clk_sys` edge, a race of the testbench | resets are forced after a falling edge, and the check ignores an edge in the time step of the reset's rise |
| `reset_io` 2, `out_link_silence` 1 | frame 1 passed only as spoiled | its front end overlapped a window that only the link saw | windows marked `link` count from a frame's header |

The first-cycle counters of `reset_check.sv` stayed at zero in every case:
each receiver behind a reset port (sensor lanes, SpaceWire, return lane)
needs its alignment again before it writes a crossing FIFO, and no SDRAM
client had a request waiting at the exact cycle of release. The access in the
first cycle was made at the pins (a sensor line, SpaceWire characters, return
triplets), not at those FIFO ports.

## Full size on the triplicated design

Both full-size cases were run again on the triplicated design with the folded
phase unit (RTL of commit `2601f54`, testbench of `dc77f47`), side by side on a
loaded machine.

```
full480:     tb_top: frame 0: trailer 13.118 ms after its final sensor line
             tb_top: frame 1: trailer 12.759 ms after its final sensor line
             tb_top: PASS at 79515.2 us
full_faults: tb_top: frame 0: trailer 14.400 ms after its final sensor line
             tb_top: frame 1: trailer 12.757 ms after its final sensor line
             tb_top: 1 tap and 1 wiggling table writes refused
             tb_top: PASS at 79513.4 us
```

| Case | Packets identical to the model | Frame 0 | Frame 1 | Deadline |
|---|---|---|---|---|
| `full480` | 964 of 964 | 13.118 ms | 12.759 ms | 20 ms |
| `full_faults` | 964 of 964 | 14.400 ms | 12.757 ms | 20 ms |

The phase unit now takes a pixel every four cycles, and the link remains the
slower stage, so the completion times moved by less than 0.06 ms.
