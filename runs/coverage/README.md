# Line coverage of the RTL

Line coverage comes from Verilator 5.046 (`--coverage-line`). With
`COVERAGE=1` every Verilator build of the CI testbenches adds the switch, and
`scripts/coverage.py wrap` turns each binary into a small script that gives
every run its own coverage file, so repeated runs of one binary never
overwrite each other. The two C++ harnesses (matcher, cross-checks) write
their files from their own `main`. `scripts/coverage.py report` merges the
files with `verilator_coverage`, keeps the points of `rtl/`, annotates the
sources and counts the lines of each unit of `rtl/<unit>/files.f`.

```
make coverage JOBS=2     # outside CI
```

A unit fails under 90% of its lines, without any data, or with a file that
holds processes but no coverage point. `make coverage` first runs the
report on a good and a bad lcov file written from the file lists, and the
bad one must fail on exactly those three rules (`coverage-selftest`).

Verilator counts a line when the block or branch that contains it runs.
Declarations, continuous assignments and instances carry no point, so a file
made only of them (packages, `tmr_vote.sv`, the SECDED encoder and decoder,
most top files of a unit) is listed without points and does not count.

## Result

The run was made on the RTL of commit `303252e`, which this work leaves
unchanged, with the data of these CI
checks: every unit testbench that runs in Verilator (`unit-common`,
`unit-sensor`, `unit-linebuf`, `unit-matcher`, `unit-sdram`, `unit-link`,
`unit-spw`, `unit-seq`, `unit-xcheck`), the six independent testbenches
(`spec-*`), and ten of the fifteen top-level cases: `sim` (`ci_short`),
`sim-r2`, `rmap_access`, `out_link_cut`, `spw_link_loss`, `clock_loss_line`,
`mid_frame_writes`, `reset_sys`, `reset_core` and `reset_io`. Every one of
them passed.

| Unit | Lines hit | Lines | Coverage | Files without coverage points |
|---|---|---|---|---|
| common | 56 | 56 | 100.0% | tmr_vote.sv, secded_enc.sv, secded_dec.sv |
| sensor | 361 | 366 | 98.6% | sensor_lane_pkg.sv, sensor_datapath.sv, sensor_rx.sv |
| tapcorr | 147 | 163 | 90.2% | - |
| linebuf | 249 | 250 | 99.6% | - |
| matcher | 682 | 682 | 100.0% | window_bank.sv |
| median | 155 | 156 | 99.4% | - |
| warp | 345 | 346 | 99.7% | - |
| sdram | 398 | 400 | 99.5% | sdram_control_pkg.sv, sdram_subsystem.sv |
| phase | 593 | 616 | 96.3% | - |
| link | 541 | 562 | 96.3% | link_state.sv |
| spw | 507 | 535 | 94.8% | spw_link_fsm.sv, spw_rmap_pkg.sv, spw_rmap.sv |
| seq | 451 | 454 | 99.3% | frame_seq_pkg.sv, regfile_pkg.sv, backend_ctrl.sv |
| top | 38 | 38 | 100.0% | clock_gen.sv, reset_ctrl.sv |
| all units | 4,523 | 4,624 | 97.8% | |

```
155 coverage files merged
101 lines not hit, listed in build/coverage/report/uncovered.txt
```

The simulation models of the device primitives (`rtl/sim`) are reported
apart and are not a unit: the PLL model 44 of 62 lines, CLKDIVF 10 of 15,
DELAYF 19 of 22, the gearboxes and clock buffers every line.

## Lines not hit

| Lines | Where | Reason |
|---|---|---|
| 27 | `phase_unit.sv` 104-119, 168-174; `tap_correct.sv` 317-320 | bodies of functions inlined into expressions (CORDIC angles, shift-and-add multiples, the clamp of the corrected value); Verilator reports them with zero counts although the pixel path calls them, and the cross-checks compare that path's results bit for bit |
| 12 | `tap_correct.sv` 182-184, 244, 251-260 | the scrub's repair of a single error in a tap table word, which only an upset in the table reaches; the unit's Icarus bench and the upset runs make such upsets, and neither gives data here |
| 12 | default arms of `sensor_lane_copy`, `vector_median`, `sdram_sequencer_copy`, `link_state_copy`, `link_framer`, `spw_link_fsm_copy`, `spw_rmap_seq_copy`, `backend_ctrl_copy` | state encodings that no state reaches except by an upset of the state register |
| 13 | `link_enc8b10b.sv` 77-83, `link_dec8b10b.sv` 65-90 | 3b/4b and control codes that no case sent or received; the exhaustive 8b/10b test runs in Icarus only |
| 4 | `link_serializer.sv` 140-143 | a serializer underrun, which no case made |
| 24 | `spw_link_fsm_copy.sv` 68-94, `spw_rmap_seq_copy.sv` 275-354, `spw_rx.sv` 181 | link errors in the Started and Connecting states, a link loss while a reply is sent, and a time code, none of which the cases above make |
| 4 | `sensor_lane_copy.sv` 111-112, `sensor_train_copy.sv` 73-74 | a lane whose verify fails after the search, and the deskew time-out |
| 5 | `delay_warp.sv` 610, `linebuf_refwrite.sv` 101, `sdram_scrub_copy.sv` 32, `regfile_sys_copy.sv` 122-123 | a double error in the delay buffer, a skipped reference row, a scrub request cleared in reset and a register read answered at once, none of which the cases above make |

## What the run leaves out

- Benches that run only in Icarus give no data: `tb/reset`, `tb/tapcorr`,
  `tb/median`, `tb/warp`, `tb/phase`, `tb/regfile`, the Icarus runs of
  `tb/sensor` (stream, upsets, breaks and the primitive models) and the
  8b/10b test of `tb/link`. Their units are counted from the cross-checks
  and the top-level cases only. `unit-models_tests` has no RTL.
- The upset sample and the planted bugs are not part of `make coverage`.
- Five top-level cases of CI were not run with coverage, because one case
  took 4 to 18 minutes on a machine with a load average of 30 to 45:
  `reset_sensor`, `reset_sys_mid`, `clock_loss_back`, `out_link_silence` and
  `out_link_cut_held`. Every unit is above 90% without them.
- The run was made in parts: the first, `make coverage JOBS=1`, was stopped
  by a termination signal from outside after six unit checks, and the other
  checks ran one or two at a time with the same environment into the same
  data folder. The report was made once on all of it.
- The tap correction's Icarus bench was also built in Verilator to reach the
  scrub repair. It failed 10 `refused flag` checks, which sample the flag in
  the same time step as the clock edge that updates it, so the two
  simulators order them differently. It gives no data and was dropped.

| Check | Time |
|---|---|
| unit-common, unit-sensor, unit-linebuf, unit-matcher | 154, 236, 48, 95 s |
| unit-sdram, unit-link, unit-spw, unit-seq, unit-xcheck | 552, 47, not timed, 260, 111 s |
| spec-sensor, spec-linebuf, spec-sdram, spec-link, spec-spw, spec-seq | 178, 53, 111, 106, 170, 20 s |
| sim, sim-r2, rmap_access, out_link_cut | 1,065, 567, 249, 484 s |
| spw_link_loss, clock_loss_line, mid_frame_writes, reset_sys, reset_core, reset_io | 213, 344, 331, 319, 397, 319 s |
