# jenkka-tof

SystemVerilog image of a radiation-tolerant indirect time-of-flight docking
camera on an LFE5U-85F-8 in CABGA381. Eight two-tap 640x480 subframes become
one motion-compensated depth frame, 30 times a second: block matching, a
vector median, a bilinear warp, SECDED memories, two SDRAM channels,
SpaceWire/RMAP and an LVDS output link.

## Build and test

The test command, which CI runs through `.ci/run`:

```
make test
```

It runs side by side the pin check, lint (Verilator and Icarus), the C++
model's tests, every unit testbench, the RTL-against-model cross-checks, the
top-level testbench on the short CI case, Yosys synthesis of the whole design
with nextpnr packing for CABGA381, and the planted bugs. Each check keeps its
log in `build/logs/`, and the run ends with one line per check and a count.

| Target | What it does |
|---|---|
| `make sim` | top-level testbench, 640 wide, 64 rows, three depth frames |
| `make sim-full` | top-level testbench, full 640x480 depth frames, plain and with faults |
| `make sim-case-<name>` | one top-level case of `tests/cases` at 64 rows |
| `make synth` | Yosys synthesis of the whole design |
| `make pnr SEEDS="1 2 3 4"` | place and route, one process per seed |
| `make ooc UNIT=linebuf` | out-of-context timing of one datapath unit, seeds 1 and 2 |
| `make model` | the two Murphi models (rumur, C at `-O2 -mcx16`), outside CI |
| `make depth` | depth-error report of the model on the review scenes |
| `make mutants` | the planted bugs of `tests/cases/mutants.csv` |
| `make upset-sample` | upset injection sample, `r2_faults` and the two-copy check (in CI) |
| `make upsets` | the whole upset campaign, two simulations at a time, outside CI |
| `make -C tb/warp test full` | the warp's long cases (Icarus, over an hour) |

Tools: Yosys 0.69 with read_slang, Verilator 5.046, Icarus Verilog 13,
nextpnr-ecp5 0.11.1 with the Trellis database, g++ 12, Python 3, rumur.
`.ci/run` installs the Debian packages it needs and fails if a tool is
missing. `build/` is a link to a folder under `/var/cache`, made by hand and
not committed.

## Documents

- `doc/specification.rst` and the notes under `doc/spec/`: datapath formats,
  unit interfaces, SDRAM controller, output link, derived budgets
- `doc/interface.rst`: pins, registers, and the outcome wherever requests meet
- `doc/design_review.rst`: review findings with their fixes and covering tests
- `constraints/pins.csv`: the pin and bank plan, with `scripts/check_pins.py`
- `runs/`: a record of each run that decided something

## Status

Synthesis and place-and-route figures come from the RTL of commit `9272f4d`;
simulation figures come from the commit that carries this README. Each row
names its run.

| Item | Figure | Source |
|---|---|---|
| Top level against the bit-exact model | 198 of 198 packets identical, 3 depth frames of 64 rows, with a line error, clock drift, lane skew and withheld credits | `runs/top_sim` (`make sim`) |
| SDRAM double error late in a frame (R2) | invalid pixel, line status and trailer counts identical to the model | `runs/top_sim` (`make sim-r2`) |
| Delay-buffer, SDRAM and wiggling-table double errors (R2) | 198 of 198 packets identical to the model | `runs/upsets` (`make upset-sample`) |
| Upsets in the triplicated link state | 48 of 48 bits masked, copies agree again after 1 cycle | `runs/upsets` (`make upsets`) |
| Upsets in SECDED memories | every instance of every memory, data and check bits, both banks: corrected and counted or flagged as the model predicts, except wiggling-table bank 1 | `runs/upsets` (`make upsets`) |
| Full size, two 640x480 depth frames | 964 of 964 packets identical to the model | `runs/top_sim` (`make sim-full`) |
| Link deadline, simulated at full size | frame complete 13.1 and 12.8 ms after the final sensor line, of 20 | `runs/top_sim` (`make sim-full`) |
| Full size with withheld credits, SDRAM double and single errors, mid-frame table writes | 964 of 964 packets identical, complete 14.5 and 12.8 ms after the final sensor line | `runs/top_sim` (`make sim-full`, `full_faults`) |
| RMAP access, mid-frame writes, lost sensor clock, lost SpaceWire and output links, each domain reset alone | 11 of 13 cases pass; `rmap_access` fails on table read-back, `reset_sys` on the SDRAM pins at reset | `runs/top_sim` (`make sim-case-<name>`) |
| RTL units against the model | tap correction, median, warp and phase unit: 0 mismatches in over 3 million words | `make -C tb/xcheck test` |
| Matcher cycles per full-width block row | 11,575 of 12,100 | `make -C tb/matcher test` |
| Matcher out of context, window store in block RAM | 157.2 MHz (seed 1), 164.9 MHz (seed 2), target 167 | `runs/matcher_area` |
| Sensor receiver fabric out of context, triplicated alignment | clk_sensor 105.5 MHz (target 100), clk_core 185.4 MHz (target 167), 675 FFs in each copy | `runs/tmr_sensor_resets` |
| Reset control out of context, triplicated | clk_sys 245.9, clk_core 862.8, clk_io 1283.7, clk_sensor 280.7 MHz, 38 FFs in each copy | `runs/tmr_sensor_resets` |
| Single upsets in the reset control and the lane alignment | 22 and 22 upsets (4 of the latter during training), all masked | `make -C tb/reset test`, `make -C tb/sensor test` |
| Delay-buffer depth needed | 57 of 60 rows | `make -C tb/warp test` (full case) |
| Synthesis, whole design | 36,078 LUT4, 1,297 distributed RAMs, 8,924 carry cells, 43,675 FFs, 128 DP16KD, 7 MULT18X18D | `runs/pnr_full` |
| Placed and routed | 68,074 of 83,640 LUTs (81%), 128 of 208 block RAMs, 7 of 156 multipliers, 142 I/O sites | `runs/pnr_full` |
| clk_core, target 125 MHz | 88.0, 72.7 and 89.7 MHz (seeds 1 to 3): **not met** | `runs/pnr_full` |
| clk_sys, target 100 MHz | 106.3, 87.1 and 94.7 MHz (seeds 1 to 3): met on seed 1 only | `runs/pnr_full` |
| clk_io and clk_sensor, target 75 MHz | at least 112.9 and 111.8 MHz on every seed | `runs/pnr_full` |
| Pins | 159 of 205, in the banks the requirements give | `make pins` |
| SDRAM load | 369 MB/s of 560 derived; the controller sustained 594 MB/s with four clients | *Derived budgets*, SDRAM bandwidth; `make -C tb/sdram test` |
| Link deadline, derived | 13.2 ms after the final sensor line, of 20 | *Derived budgets*, output link and deadline |
| Depth error, moving target, silhouette | 14.9 mm compensated against 1,050 mm uncompensated | `runs/depth_error` |
| Vector sign (R6) | every block of the four translation cases | `runs/depth_error` |
| Link protocol model | no error, liveness proved, 1.36 M states | `runs/formal_link` |
| SDRAM scheduler model | no error, liveness proved, 5.6 M states | `runs/formal_sdram` |
| Register file upsets | 1,184 single upsets, none seen at the outputs, every one repaired within four cycles | `make -C tb/regfile test` |
| Out of context, register file, tap correction, phase unit | 157.5 (clk_sys) and 180.2 (clk_core), 186.8, 140.9 MHz on seed 1, all met on seeds 1 and 2 | `runs/regs_ooc` |
| Phase unit out of context, one pixel in four cycles | 137.8 and 140.8 MHz (seeds 1, 2), target 133; 5,836 LUTs, 14,172 before | `runs/phase_ooc` |
| Planted bugs | 6 of 6 caught | `make mutants` |
| Independent unit tests | sensor 6, line buffers 6, link 6, SpaceWire 6, buffer handover 2 cases pass; SDRAM 9 of 10 (`scrub_pace` fails) | `make spec` |

## Known issues

Parts not built:

- Triplication of the protected control with voters, separate regions and the
  netlist count of copies; upset injection into protected registers and RAM
  words (review cases S4 and R3 in part). The output link's state machine,
  the register file, the frame sequencer, the back-end control, the SpaceWire
  link state machine, the RMAP command sequencer, the reset control with its
  clock monitor, the lane alignment and the SDRAM control (sequencer, scrub
  pacing, arbiter and scheduler of both channels) are triplicated; upsets are injected
  into them in their unit testbenches (`make -C tb/regfile test`,
  `make -C tb/seq test`, `make -C tb/spw test`, `make -C tb/link test`,
  `make -C tb/reset test`, `make -C tb/sensor test`, `make -C tb/sdram test`).
- The SDRAM command, address and DQ-enable output registers take `rst_sys`
  asynchronously, so a sys reset can change the pins inside the part's setup
  and hold window. The top-level case `reset_sys` fails on it.

Figures missed or not yet measured:

- The triplicated register file takes 4,876 LUTs and 2,077 FFs out of
  context, against 250 LUTs and 465 FFs before (`runs/regs_ooc`). The
  whole-design figures above predate it. Synthesis with it gives 40,564 LUT4
  and 45,538 FFs, and packing 73,048 of 83,640 LUTs (87%). Place and route
  has not been run with it.
- Full-device timing is not closed: clk_core reaches 89.7 MHz against 125 on
  the best seed, and clk_sys meets 100 MHz on seed 1 only. The worst paths
  are front-end control crossing the die into the median and the warp, and
  the register file's crossing-FIFO full flag; `runs/pnr_full` names the
  fixes that follow. Seed 4 had not finished routing.
- No triplication regions and no floorplan exist yet, so the matcher spreads
  over most of the die.
- Out of context (`runs/ooc_units`), the line buffers (137.6 and 134.2 MHz)
  and the phase unit (128.9 and 127.3 MHz against 133) miss a third above
  their clocks on seeds 1 and 2, and the SDRAM client side reaches 133.2 MHz
  against 133 on its worst of three seeds (`runs/sdram_ooc`). All meet their
  own clocks.
- Out of context, the triplicated SpaceWire unit reaches 125.6 MHz in
  `clk_sys` against the 133 MHz target (100 MHz clock), in 3,974
  TRELLIS_COMB cells. The worst path runs from the character FIFO read
  through the credit error decode into a link state machine copy
  (`rtl/spw/spw_rmap.rst`, section *Timing*).
- LUTs above the requirements' estimates: the matcher about 32,000 against
  16,000, and the sensor receiver with its triplicated alignment about 12,900
  against 2,400. The estimates are not targets; the whole design fits.
- With the triplicated lane alignment the packed design takes 77,119 of 83,640
  TRELLIS_COMB cells (92%), against 68,074 before, which leaves about 6,500
  for the triplication that remains. One eye search shared by the eight lanes
  would return most of the growth (`runs/tmr_sensor_resets`).
- The pin count is 159, not the 177 of the requirements (arithmetic in the
  specification, section *Pins and banks*).
- The full-size runs (`make sim-full`, about 25 minutes each) are outside CI.
- The SDRAM scrub issues its READs 66 cycles apart at a `SCRUB_INTERVAL` of
  64, one more than the SDRAM note gives (`make spec-sdram`, case
  `scrub_pace`).

Checks not done or not complete:

- Every unit has, besides the tests written with its RTL, a test written
  from the specification alone: `tb/matcher`, `tb/seq`, `tb/common`,
  `tb/xcheck`, and `tb/*_spec` for the sensor receiver, line buffers, SDRAM
  subsystem, link, SpaceWire unit and the frame sequencer's buffer handover
  (`make spec`, notes in `tb/common_spec/README.rst`). These do not cover the
  sensor receiver at a drifting sensor clock, a reset of `rst_sensor` or
  `rst_core` alone at the receiver, the SDRAM bandwidth, or SpaceWire time
  codes.
- The top-level case with delay-buffer and wiggling-table double errors
  (`tests/cases/r2_faults`) fails on purpose, because the testbench has no
  path to plant those faults; it is not in CI. Those errors are covered at
  unit level only.
- In the top-level reset cases no crossing-FIFO or SDRAM port was offered a
  transfer in the exact first cycle after its reset, because the receivers
  behind them realign first; the first-cycle access is made at the pins.
- One upset in the reset synchronizer of SDRAM port 2's command FIFO
  (`u_sdram.u_port2.u_cmd.u_wr_to_rd`) stopped every SDRAM write for good in
  the campaign, so the camera hung, and one in its write-data FIFO gave wrong
  pixels without a flag (`runs/upsets`).
- Line coverage, the netlist smoke test and the four-state Icarus run of the
  top level are not done. nextpnr's routed maximum delay between each pair of
  clocks is recorded, but not yet checked against a bound per crossing.
- The warp's ten-subframe case and its full-height cases take over an hour in
  Icarus and are outside CI (`make -C tb/warp test full`).
- The SDRAM write data and enable registers are in the fabric, because an
  ECP5 I/O cell takes one clock; their path to the pins is budgeted in the
  SDRAM note but not timed by nextpnr.
- The sensor eye centring assumes a 25 ps delay step, and the SpaceWire and
  sensor receivers assume IDDRX2F delivers its oldest sample on Q0; neither
  is checked on hardware.
- The depth-error figures have no pass limit, since the requirements give no
  accuracy target; each case is one seed.
