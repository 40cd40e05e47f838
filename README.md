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

It runs side by side the pin check, lint (Verilator and Icarus), the copy and
region checks on a small triplicated counter, the asynchronous reset-source
check, the C++ model's tests, every unit testbench and the independent ones
written from the specification (`tb/*_spec`), the RTL-against-model
cross-checks, seventeen 64-row top-level cases against the model (register
access, mid-frame writes, lost clocks and links, each domain's reset alone,
the trigger period, a register write at a frame start, SDRAM faults), the
upset injection sample, Yosys synthesis of the whole design with the copy
count, the crossing list compared with the committed one and nextpnr packing
for CABGA381, the crossing and I/O checks on two small routed designs, and
the planted bugs. Each check keeps its log in `build/logs/`, and the run ends
with one line per check and a count. On a clean clone of commit `38730e2`,
with an empty `HOME` and nothing else running, `.ci/run` passed 48 of 48
checks in 15.5 minutes. The longest checks were the upset sample and the
simulation of `ci_short` (10.8 and 10.7 minutes, the sample's four cases
side by side), `sim-r2` (6.8) and the synthesis with packing (6.5). The
commit after `38730e2` changes only this README.

| Target | What it does |
|---|---|
| `make sim` | top-level testbench, 640 wide, 64 rows, three depth frames |
| `make sim-full` | top-level testbench, full 640x480 depth frames, plain and with faults |
| `make sim-case-<name>` | one top-level case of `tests/cases` at 64 rows |
| `make synth` | Yosys synthesis of the whole design |
| `make pnr SEEDS="1 2 3 4"` | place and route with the copy regions, one process per seed, then the copy, region, crossing and I/O checks, the use per unit and the copy picture of each seed |
| `make bit SEED=1` | the committed seed's routed design packed by ecppack, with its size |
| `make crossings` | the crossing list of the synthesized netlist, compared with `constraints/crossings.csv` |
| `make reset-sources` | every asynchronous reset of the elaborated RTL traced to one flop, one vote or reset inputs, with `constraints/reset_waivers.csv` (in CI) |
| `make release` | synthesis, the seeds with their checks, the bitstream, the full-size runs, the upset campaign, coverage, the netlist and four-state runs, one line per stage |
| `make ooc UNIT=linebuf` | out-of-context timing of one datapath unit or of `spw`, seeds 1 and 2 |
| `make model` | the two Murphi models (rumur, C at `-O2 -mcx16`), outside CI |
| `make depth` | depth-error report of the model on the review scenes |
| `make mutants` | the planted bugs of `tests/cases/mutants.csv` |
| `make upset-sample` | upset injection sample, `r2_faults` and the two-copy check (in CI) |
| `make upsets` | the whole upset campaign, two simulations at a time, outside CI |
| `make spec` | the independent unit testbenches (in CI) |
| `make -C tb/warp test full` | the warp's long cases (Icarus, over an hour) |
| `make coverage JOBS=2` | line coverage per unit of the CI checks that run in Verilator, outside CI |
| `make gate` | the top-level testbench on the synthesized netlist, one 64-row frame, outside CI |
| `make sim-4state` | Icarus power-on run with X's kept, checking the pins and every copy register, outside CI |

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
- `doc/user_guide.rst`: bring-up, pins, registers and tables, link packets and recovery, for integrators
- `doc/release_notes.rst`: draft notes of release 1.0, what it contains and what it does not
- `constraints/pins.csv`: the pin and bank plan, with `scripts/check_pins.py`
- `constraints/regions.csv`: the copy regions of every protected unit, with `syn/regions.py`,
  `syn/regions_fix.py` and `scripts/check_regions.py`
- `runs/`: a record of each run that decided something

## Status

Simulation figures come from the commit that carries this README, except
where a row names another. The place and route with per-unit copy regions
ran on the RTL of commits `303252e` to `dcc6400`, `e67f77f` (run 6) and
`ee8b26f` (run 7, `runs/pnr_regions`), whose RTL differs from this README's
only by the RMAP reply withdrawal of `38730e2`; the one with three
full-width bands on that of `2601f54` (`runs/pnr_tmr`), and the first one,
before triplication, on that of `9272f4d` (`runs/pnr_full`). Each row names
its run.

| Item | Figure | Source |
|---|---|---|
| Top level against the bit-exact model | 198 of 198 packets identical, 3 depth frames of 64 rows, with a line error, clock drift, lane skew and withheld credits | `runs/top_sim` (`make sim`) |
| SDRAM double error late in a frame (R2) | invalid pixel, line status and trailer counts identical to the model | `runs/top_sim` (`make sim-r2`) |
| RMAP access, mid-frame writes, lost sensor clock, lost SpaceWire and output links, each domain reset alone, trigger period, register hand-over | 15 of 15 cases pass, every frame outside a disturbance window identical to the model | `runs/top_sim` (`make sim-case-<name>`, in CI) |
| Trigger period written below the running count | pulse 3 `sys` cycles after the write, then every period; 2 periods taken at once, 3 at the period, 30 pulses of 100 cycles | `runs/trigger_period` (`make sim-case-trigger_period`) |
| RMAP write of 5 registers meeting a frame start | the frame takes all five old values, the next frame all five new ones | `runs/register_handover` (`make sim-case-register_handover`) |
| RMAP reply byte waiting for credit at a link loss | 5 of 5 steps (REPLY_ADDRESS at credit 0, REPLY_HEADER, READ_DATA, REPLY_CRC, REPLY_END): no N-char in the 50 us after the restart, next reply whole (the REPLY_ADDRESS step sent 497 N-chars before the mend) | `runs/rmap_reply_cut` (`make -C tb/spw test`, in CI) |
| SDRAM grant meeting a client or port reset | 7 of 7 directed cases, one per port and reset, every burst with its own address and words or not run (3 failed before the mend) | `runs/sdram_grant_reset` (`make -C tb/sdram test`) |
| SYNC0 words more than 3 words apart | lane 4 late, 4 early, 8 late: retrain, no row after the skewed line; 3 words: no retrain (3 failed before the mend) | `runs/sync0_skew` (`make spec-sensor`) |
| Asynchronous reset sources | 446 reset nets of the elaborated RTL, each from one flop, one vote or reset inputs, 2 waived; the check fails on its bad case and failed on 30 crossing-FIFO resets before the filter was registered | `runs/reset_sources` (`make reset-sources`, in CI) |
| Full size, two 640x480 depth frames | 964 of 964 packets identical to the model, frames complete 13.1 and 12.8 ms after the final sensor line, of 20 (RTL of `2601f54`, and the same on the staged SDRAM control of `d69c9f9`) | `runs/top_sim`, `runs/sdram_staged` (`make sim-full`) |
| Full size with withheld credits, SDRAM double and single errors, mid-frame table writes | 964 of 964 packets identical, complete 14.4 and 12.8 ms after the final sensor line (RTL of `2601f54`, and the same on `d69c9f9`) | `runs/top_sim`, `runs/sdram_staged` (`make sim-full`) |
| SDRAM channels in lockstep (F2) | one stage per control copy towards each channel, voted at each pin group; both channels' command pins and DQ enables change in the same cycle in every SDRAM case, and the check fails on a subsystem with only channel B staged | `runs/sdram_staged` (`make -C tb/sdram test`) |
| SDRAM command and mask I/O registers, upsets at the top level | each of the 10 flipped three times inside a window: both runs pass, frame 3 exact (RTL of `d69c9f9`) | `runs/sdram_staged` (`tests/cases/upset_command_a`, `_b`) |
| Triplicated state, netlist | 1,920 flops in each of three copies in 17 scopes, copy count passed on the synthesized netlist | `make synth` (`scripts/check_copies.py`) |
| Triplicated state, upsets at the top level | 13,524 bits in 18 units flipped one at a time: every vote held and 198 of 198 packets identical; 6,401 back in agreement within four cycles, 7,092 register-array words apart until rewritten, 31 after 5 to 8 cycles (RTL of `f0379f4` with the FIFO reset filter) | `runs/upsets` (`make upsets`) |
| Upsets in SECDED memories | delay buffer, wiggling tables and SDRAM of both channels matched the model; tap-table, line-buffer and reorder-buffer singles corrected and counted, doubles flagged (same RTL) | `runs/upsets` |
| Frame-event FIFO words, swept | 954 event-word and sweep-index bits flipped one at a time at the top level: all back in agreement within 4 cycles, 198 of 198 packets identical | `runs/seq_sweep` |
| Memory upsets with the scrubs on | every memory plan and two generated fault scenes, 9 runs: all instances of the tap tables (8), line buffers (10), delay buffer (76), reorder buffer (5) and wiggling tables (4) and both SDRAM channels, data and check bits; every run matched the model | `runs/memory_plans` |
| Wiggling-table faults with the scrubs on | `r2_faults` with a single and a double table fault: 198 of 198 packets identical to the model | `runs/memory_plans` (`make upset-sample`) |
| Triplicated state, upsets at the top level, per-kind bounds | 6,744 bits in 18 units flipped one at a time, frames not compared: every vote held; 5,790 back in agreement within the bound of their kind (plain state 4 cycles, synchronizer chains 3 to 11), 948 frame-event FIFO words apart until rewritten (a tree without the event sweep), 6 system reset stages after 7 and 8 cycles against the table's bound of 6 then, 8 now (not run again; RTL with the SDRAM port restart at an abort only, which touches no copy) | `runs/upsets_resolved` (`tmr_all`) |
| Single registers and datapath samples | 202 of 212 I/O registers recovered with only the frames they reach spoiled, 8 SDRAM command and mask pins and 120 of 120 reset synchronizer stages masked, the CAS pins of both channels blocked by the SDRAM model (RTL of `8a1a5fa`); 25 control registers of every datapath unit, top and bottom bit, flipped one at a time, the back end's while frame 0 is sent and the front end's in frame 1: frame 2 exact; on the RTL of `8a1a5fa` a flip of the link framer's state while it sent lines made frame 2 begin with a trailer | `runs/upsets_resolved` (`upset_datapath`) |
| Upset units in their own testbenches | register file, sequencer, SDRAM control, stages and port state, SpaceWire, link, reset control and lane alignment: every single upset masked, copies agree within four cycles | `make -C tb/<unit> test` |
| RTL units against the model | tap correction, median, warp and phase unit: 0 mismatches | `make -C tb/xcheck test` |
| Independent unit testbenches | sensor 11, line buffers 6, SDRAM 10, link 6, SpaceWire 6, model counterexamples 2 cases pass | `make spec` |
| Matcher cycles per full-width block row | 11,576 of 12,100 | `make -C tb/matcher_dev test` |
| Synthesis, whole design | 49,477 LUT4, 659 distributed RAMs, 7,024 carry cells, 48,866 FFs, 164 DP16KD, 11 MULT18X18D; 66,161 LUT equivalents; packed into 70,439 of 83,640 logic cells (84%) after the 1,249 unused carry-outs are disconnected | `make synth`, `make pack` |
| Copy regions | 30 regions of 10 units (three per unit, the SDRAM stages towards each channel included), exclusive, none overlapping, every unit's regions at least two logic tiles apart, 3,126 logic tiles | `make pnr`, `scripts/check_regions.py --layout` |
| Placement with the copy regions | every seed of runs 5 to 8 placed, the 26,519 copy cells of run 7 bound in their regions before placement; the region check passes on every placement checked and the copy count on seed 1's; placer estimates 46.2 to 64.0 MHz in `clk_core` (125) and 48.5 to 66.6 MHz in `clk_sys` (100) | `runs/pnr_regions` |
| Use per unit, placed | 72,882 of 83,640 logic cells (87%), 19,374 of them in copies; matcher 22,780, SDRAM 8,710, sensor receiver 6,075, phase unit 6,009 (run 6, seed 1) | `runs/pnr_regions` (`scripts/unit_usage.py`) |
| Routing of the whole device | **not finished**: router2 stalls above 72,000 overused wires (see the known issues) | `runs/pnr_regions` |
| Triplicated state, netlist | 2,147 flops in each of three copies in 26 scopes, copy count passed on the synthesized netlist | `make synth` (`scripts/check_copies.py`) |
| Clock-domain crossings | 152 crossings drawn from the netlist and classified (Gray pointers, synchronizers, 44 reset synchronizers, held data, FIFO storage, fixed phase, 9 waived resets), compared with the committed list in CI; the routed check is seen to pass and fail on a small routed design | `constraints/crossings.csv`, `make xio-checks`, `runs/xio_checks` |
| I/O timing budgets | every pin group budgeted, with the assumed part and board figures marked; the routed check passes on a pinned test design and fails on the old 6 ns read lag and on fabric command registers | *I/O timing budgets*, `make xio-checks`, `runs/xio_checks` |
| Out of context, a third above the clock | met by tap correction, median, warp, line buffers, matcher, register file, back-end control, output link, reset control, phase unit, sensor receiver and SpaceWire, and SDRAM at its clock's third (133 MHz); missed by the sequencer with the event sweep (below) | `runs/ooc_units`, `runs/regs_ooc`, `runs/datapath_timing`, `runs/sdram_grant_reset`, `runs/phase_ooc`, `runs/matcher_area`, `runs/tmr_sensor_resets`, `runs/sensor_area`, `runs/rmap_reply_cut` |
| Line buffers and matcher out of context | line buffers 176.3, 175.9, 174.2, 171.5 MHz and matcher 175.6, 184.7, 178.6, 178.2 MHz on seeds 1 to 4 against 167 (137.6/134.2 and 157.2/164.9 before, seeds 1 and 2) | `runs/datapath_timing` (`make ooc UNIT=linebuf`, `UNIT=matcher`) |
| Matcher window errors | every single and double error of a window word classified by the corrector bench; one- and two-bit injections counted at `0x6C` and in the trailer, a double error marks the frame | `runs/datapath_timing` (`make -C tb/matcher_dev test`) |
| SpaceWire out of context | `clk_sys` 133.0, 138.8, 134.9 and 140.9 MHz against 133 on seeds 1 to 4, `clk_io` 159.0 to 162.9 against 100; the RTL before the reply-withdrawal change gave 131.8, 126.4, 137.8 and 129.3 MHz | `runs/rmap_reply_cut` (`make ooc UNIT=spw OOC_SEEDS="1 2 3 4"`) |
| Phase unit, one pixel in four cycles | 5,836 logic cells, 14,172 before, bit-exact | `runs/phase_ooc` |
| Delay-buffer depth needed | 57 of 60 rows | `make -C tb/warp test` (full case) |
| Pins | 159 of 205, in the banks the requirements give | `make pins` |
| SDRAM load | 369 MB/s of 560 derived; the controller sustained 594 MB/s with four clients | *Derived budgets*, SDRAM bandwidth; `make -C tb/sdram test` |
| Link deadline, derived | 13.2 ms after the final sensor line, of 20 | *Derived budgets*, output link and deadline |
| Depth error, moving target, silhouette | 14.9 mm compensated against 1,050 mm uncompensated | `runs/depth_error` |
| Vector sign (R6) | every block of the four translation cases | `runs/depth_error` |
| Link protocol model | no error, liveness proved, 1.36 M states | `runs/formal_link` |
| SDRAM scheduler model | no error, liveness proved, 5.6 M states | `runs/formal_sdram` |
| Planted bugs | 6 of 6 run caught, 1 listed as equivalent | `make mutants` |
| Line coverage of the RTL, per unit | every unit at 90% or more, from 90.2% (tapcorr) to 100%, 4,523 of 4,624 lines (97.8%), from the Verilator unit and independent testbenches and ten of the fifteen top-level cases (RTL of `303252e`) | `runs/coverage` (`make coverage`) |
| Synthesized netlist against the model, one 64-row frame | 66 of 66 packets identical to the model, trailer 1.983 ms after the final sensor line as in the RTL run; Yosys ECP5 cell models, with repository models of DP16KD and MULT18X18D (RTL of `303252e`) | `runs/gate_smoke` (`make gate`) |
| Four-state power-on run (Icarus), 150 us | no X on any pin after the resets and none in any of 204 copy registers and register-array words after theirs, once the LUT RAMs are cleared as at configuration (RTL of `0b5b8d1`; 15 had shown X before); both planted X's caught | `runs/four_state` (`make sim-4state`) |

## Known issues

Targets missed:

- The whole device is not closed: no seed has been routed, so no clock has
  a routed figure. Three floorplans have been tried. Three full-width bands
  (`runs/pnr_tmr`) placed with copy cells pushed out of their bands and did
  not finish routing. Per-unit copy regions with every copy cell bound inside
  its region before placement now place on every seed, and the region check
  passes on the placements, but router2 stalls above 72,000 overused wires:
  with the copies packed (run 5, `runs/pnr_regions`) and with the copies
  spread over their regions, the sequencer's copies in a triangle and a heap
  placer seed (run 6), with the 1,249 unused carry feed-out cells removed
  (run 7), and with the datapath allowed into the copy regions (run 8). The best placer estimates are 64.0 MHz for `clk_core`
  against 125 (run 5, seed 1) and 66.6 MHz for `clk_sys` against 100 (run 6,
  seed 3); `clk_sensor` (90.2 against 75) and `clk_io` (117.4 against 75)
  pass there. The first run before triplication reached 89.7 MHz
  (`runs/pnr_full`). The cause is the fill: the same netlist placed without
  any region still did not route (router2's overuse bottomed out at 12,910
  and rose again), and holding the copies in their regions adds a quarter
  to the wirelength, which keeps the router near 80,000 overused wires
  whether or not the datapath may use the copy regions. The packed design takes
  70,439 of 83,640 logic cells (84%), the matcher 22,780 of them; router2's
  heat map is densest between the sequencer's copies, where its output
  voters sit. nextpnr added 5,374 logic cells of carry feed cells, about two
  per chain; the unused feed-outs among them are now removed before packing,
  and the 1,329 feed-ins remain. So the routed copy, region, crossing and
  I/O checks, hold and `make bit` have not run on the whole device.
- Only the SDRAM control has register stages towards a far consumer. The
  register file, sequencer and back-end control copies drive their consumers
  across the die without stages, and the matcher is not held in a box beside
  its line buffers; both wait for the routed paths that would justify them.
- Out of context the SDRAM subsystem meets 133 MHz in `clk_sys` by 1.6% to
  2.3% only (135.1, 136.0, 135.4 MHz on seeds 1 to 3, `runs/sdram_grant_reset`),
  its limit the scheduler copy's path into the open-row table.
- In the campaign on `f0379f4` the RMAP command words inside copies were
  outvoted on every read but stayed until rewritten, and 31 synchronizer
  stages inside copies agreed again only after 5 to 8 cycles, so those bits
  missed the specification's four-cycle bound (`runs/upsets`). No vote
  changed. The frame-event FIFO words of the sequencer are now swept and
  agree again within their bound (`runs/seq_sweep`).
- With the event sweep the sequencer reaches 164.8 MHz in `clk_core` out of
  context (`tb/seq/ooc.sh`), against 167, where it reached 178.4 before. On
  five more seeds it reaches 166.8 to 176.8 MHz in `clk_core` and 119.2 to
  140.5 MHz in `clk_sys` against 133, where the RTL before the sweep reached
  162.2 to 184.1 and 143.1 to 157.3. The critical paths are the front end's
  next-state logic and the FIFO read side, which the sweep does not change,
  but its doubled FIFO RAM is placed farther from the back end
  (`runs/seq_sweep`).
- An upset in the link framer's state while it sends lines left it out of
  step with the back end on the RTL of `8a1a5fa`: the output of the frame
  after next began with a trailer, outside every window. The cause was not
  confirmed. On this RTL the datapath run passes, but there the framer's
  state was flipped after its frame had ended, so that case was not seen
  again (`runs/upsets_resolved`).
- An upset in the SDRAM CAS pin of either channel made the SDRAM model of
  that run stop at a READ to an idle bank, so whether the camera recovers was
  not seen there. The model now ignores such a READ inside a window, and the
  runs were not repeated. Every other I/O register and reset synchronizer
  stage was masked or recovered with only the frames it reaches spoiled
  (`runs/upsets_resolved`).
- An upset in the line buffers' burst counts while the front end waits
  after an abort is cleared only by the next abort, so it spoils the frame
  that starts next, which its flip does not reach. The client side of SDRAM
  port 3 (the phase unit's) and the controller side of every port are reset
  only with `sys`, so an upset in their counts or pointers can still hold the
  back end. Both were found by reading the RTL and were not flipped.
- The LUT count of the whole design is above the requirements' estimate of
  51,700: 66,110 LUT equivalents after synthesis, placed in 72,882 of
  83,640 logic cells (87%) in run 6 of `runs/pnr_regions`, 5,374 of them
  carry feed cells that nextpnr adds. The
  matcher (22,780 logic cells placed), the sensor receiver with its triplicated alignment
  and the sequencer, register file, SDRAM and SpaceWire copies are above
  their rows. The estimates are not targets. The phase unit was folded to one
  pixel in four cycles and the matcher's windows moved to block RAM to make
  room. The sensor receiver alone now takes 6,340 logic cells out of context,
  8,219 before its word selects, deskew and line checks were made smaller
  with its ports unchanged (`runs/sensor_area`). About 2,400 of its LUT
  equivalents are the 24 lane copies with their voters, each of whose 26
  bits needs two LUT4 for its vote and next value.
- The pin count is 159, not the 177 of the requirements (arithmetic in the
  specification, section *Pins and banks*).

Parts not built or not complete:

- The matcher's window memories are not in the top-level upset list. Their
  counts and marks are checked by the matcher's own testbench and the
  corrector bench only.
- The matcher's block RAM is marked `no_rw_check` on the argument that the
  loader never writes a row while it is read; no test can show a collision.
- SYNC0 words 1 to 3 words apart beyond the trained skew still frame a late
  lane's last words as an extra line, which the line-error rules handle, and
  lanes more than 156 words late are left to those rules too. An upset in
  the single skew check can force one needless retrain.
- A trigger period of 1 to 100 cycles holds `sen_trigger` high, and 0 gives
  one pulse every 2^32 cycles. An RMAP write ended early by a double error in
  the write buffer or by the packet time-out is applied in part, so a frame
  can take part of such a command.
- The `clk_core` client reset of SDRAM ports 0 to 2 rises asynchronously to
  `clk_sys`. A reset inside the setup window of the pop edge can split the
  flops that decide the pop, as it can for `head_valid` and the staging and
  flight copies; RTL simulation cannot reach it.
- In the filtered reset synchronizers of three stages the registered AND
  reads the first stage, which leaves its flops one LUT less than a cycle to
  resolve. The link transmitter's `sys` reset synchronizer is single and
  unfiltered, so an upset there resets the link's `io` side for one cycle.
- The SDRAM crossing FIFO pointers and the scrub address are single, and an
  upset there lasts until a reset (a lost or repeated entry, or a skipped part
  of a scrub pass).
- A wiggling-table upset that strikes the frame's own bank while the frame
  runs is corrected or flagged at every pixel read and repaired only by the
  next frame's start pass. The model predicts table faults present at a
  frame start only.
- The CI upset sample still leaves out the register-array words inside
  copies, which in this tree are the frame-event FIFO words alone. They now
  meet the four-cycle check at the top level (954 flips, `runs/seq_sweep`),
  but the sample was not changed to take them.

Checks not done or not complete:

- Hold is checked only where nextpnr reports it: nextpnr prints its hold
  violations when it finds some, and `scripts/pnr_summary.py` fails a seed on
  them. No seed has been routed, so no hold figure exists.
- The crossing and I/O checks have run on small routed test designs only.
  On the pinned test design the SDRAM read capture met setup with a 7.5 ns
  lag and missed it by 0.77 ns with the 6 ns lag used before, so the lag is
  now 7.5 ns (`runs/xio_checks`, *I/O timing budgets*).
- The top-level upset campaign has not been run on this RTL; its figures
  come from the RTL each row names.
- The four-state run covers power-on and 142 us after the last reset
  release, with a silent sensor, and compares no packet: the top-level
  testbench and its partner models do not compile in Icarus 13 (queues of
  queues and of structs, `bind`, `ref` arguments), and the design runs at
  about 0.28 us a second there, so a one-frame case would take about 9 hours.
- Line coverage was taken without five of the fifteen top-level cases,
  because each took 4 to 18 minutes with coverage on a loaded machine, and
  without the Icarus-only benches (reset, tap correction, median, warp, phase,
  register file, the sensor's Icarus runs and the 8b/10b test), which give no
  Verilator data. The tap correction is the lowest unit at 90.2%
  (`runs/coverage`).
- The netlist smoke test runs without delays and in two states, on one
  64-row frame without resets, RMAP or faults, and takes about 50 minutes
  with its build. Yosys ships no working simulation model of DP16KD or
  MULT18X18D, so both are the repository's own (`tb/gate`), written for the
  modes this netlist uses (`runs/gate_smoke`).
- In the top-level reset cases no crossing-FIFO or SDRAM port was offered a
  transfer in the exact first cycle after its reset, because the receivers
  behind them realign first; the first-cycle access is made at the pins.
- The independent testbenches do not cover the sensor receiver at a drifting
  sensor clock, a reset of `rst_sensor` or `rst_core` alone at the receiver,
  the SDRAM bandwidth, or SpaceWire time codes. The SDRAM note gave exactly
  `SCRUB_INTERVAL + 1` cycles between scrub READs; the independent test found
  `+ 2` in 9 of 10 gaps, and the note now gives both.
- The SpaceWire unit meets 133 MHz out of context by 0.0% to 5.9% on seeds 1
  to 4, and the RTL just before missed it on three of four seeds, so the
  unit sits at its target within placement noise. It was timed alone, not
  with its copies in their regions (`runs/rmap_reply_cut`).
- The full-size runs (`make sim-full`) and the upset campaign are outside CI.
  The warp's ten-subframe case and its full-height cases take over an hour in
  Icarus and are outside CI (`make -C tb/warp test full`).
- The SDRAM write data and enable registers are in the fabric, because an
  ECP5 I/O cell takes one clock; their path to the pins is budgeted in the
  SDRAM note but not timed by nextpnr.
- The sensor eye centring assumes a 25 ps delay step, and the SpaceWire and
  sensor receivers assume IDDRX2F delivers its oldest sample on Q0; neither
  is checked on hardware.
- The depth-error figures have no pass limit, since the requirements give no
  accuracy target; each case is one seed.
