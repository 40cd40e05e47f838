# Bit-exact model

The model computes, from the sensor lane words, every link packet that the image must send. Each
stage of *Datapath formats and arithmetic* is one plain function in `tof_model.h`, so a unit
testbench built with Verilator can call the stage it checks and compare bit for bit. The whole
chain runs in `run_pipeline`, which takes a lane stream and returns the packets of every completed
depth frame.

| Stage | Functions | Section |
|---|---|---|
| Lane decode and CRC-12 | `decode_lanes`, `crc12_words`, `pack_line` | Sensor lanes |
| Front-end frame assembly | `assemble_frames` | Sensor lanes |
| Tap correction, intensity | `tap_correct`, `intensity`, `correct_subframe` | Tap correction and intensity |
| Block matcher | `match_block`, `block_texture`, `sample_quarter`, `match_subframe` | Block matcher |
| Vector median | `raw_vectors`, `median_block`, `median_filter` | Vector median |
| Delay buffer, warp | `fill_delay_buffer`, `warp_pixel`, `warp_segment_counts`, `warp_subframe` | Warp |
| SDRAM layout | `Sdram`, `ref_word_address`, `diff_word_address` | SDRAM memory map |
| Phase unit | `cordic`, `wiggle_correct`, `unwrap`, `phase_pixel` | Phase unit |
| Link packets | `header_packet`, `line_packet`, `trailer_packet`, `crc32` | Output link packets |
| SECDED | `secded_check`, `secded_decode` (tables in `secded_tables.h`) | Common modules, in *Units, clocks and internal interfaces* |

Memories that carry SECDED in the design (delay buffer, SDRAM channel words, wiggling tables) hold
codewords in the model too, and every read goes through `secded_decode`. A fault named in the scene
file flips one or two data bits of one stored word, so the invalid code, the line status and the
trailer counts come out of the same decode path as in the RTL.

## Building and running

```
make -C model            # programs and build/model/libtofmodel.a
make -C model test       # unit tests, then each planted input must fail them
make -C model secded-rtl # generated SECDED RTL against the model, in Verilator
make -C model ci-short   # build/model/ci_short/{lanes,packets,truth,tables}.txt
make -C model case-r2_faults
make -C model full       # the 480-row case
make -C model depth-report
```

A testbench links `build/model/libtofmodel.a` and adds `-Imodel` to its include path. Every
program takes its inputs on the command line and writes only into `build/model/`.

`scene_gen scene.cfg dir` renders the scene, writes `lanes.txt`, reads it back, runs the pipeline
on what it read and writes `packets.txt`. It also writes `truth.txt` (range and pixel class on the
subframe-0 grid of each depth frame), `truth_vectors.txt` (true motion of every block centre),
`tables.txt` (the wiggling table in use, which the testbench must load) and a copy of the scene file.
With `--stages`, which the `case-%` targets pass, it adds the matcher results, the filtered
vectors, every difference word and the error counts of the front and back end
(`stage_*.txt`), so a mismatch in the packets can be traced to the first stage that differs.

## Scene

The target is a rectangle, with an optional boom along its +u axis, on black space. Its albedo is
value noise on a lattice of `texture_px` pixels, with an optional glint disc that saturates. Every
pixel is sampled 4 x 4 for coverage. Each tap collects half the ambient and reflected sunlight plus
half the active signal, modulated by a correlation `cos t + h cos 3t`, so the four-phase estimate
carries the harmonic phase error of wiggling. Shot noise is Gaussian with the variance of the
electron count. Subframes 0 to 3 use f1 and 4 to 7 use f2, at phase steps of 0, 90, 180 and 270
degrees. The target pose advances by the motion keys once per subframe and keeps moving across
depth frames.

Lines go out one per line period with training words between them. Each subframe is a header line
and `rows` image lines, followed by the subframe gap. By default the gap makes a depth frame last
33.3 ms (1011 us at 480 rows). Short cases set a shorter gap in their scene file, and the CI short
case uses 200 us.

## Cases

| Case | Rows, frames | Purpose |
|---|---|---|
| `ci_short` | 64, 3 | top-level testbench in CI, moving target, one CRC line error, sensor counter wrap |
| `header_abort` | 64, 3 | header CRC error, the second depth frame is aborted and takes no number |
| `r2_sdram` | 64, 3 | SDRAM double error in a late row and a single error, the faults the testbench can plant |
| `r2_faults` | 64, 3 | double errors in a delay-buffer word, an SDRAM word and a wiggling-table word |
| `full480` | 480, 2 | full-size run with a glint and a line error |
| `r5_stationary`, `r5_moving` | 480, 1 | depth error at the silhouette, target with a boom on black space |
| `r6_plus_x`, `r6_minus_x`, `r6_plus_y`, `r6_minus_y` | 480, 1 | translation of known sign |
| `rotation` | 480, 1 | rotation about the target centre |

The short cases use a 200 us subframe gap instead of 3740 us, so a depth frame lasts 5.0 ms.

## Scene file keys

Keys that start with `tb_` belong to the testbench and are ignored here. Any other unknown key is
an error.

| Key | Default | Meaning |
|---|---|---|
| `rows` | 64 | image rows `H`, a multiple of 16 from 32 to 480 |
| `frames` | 1 | depth frames sent by the sensor |
| `seed` | 1 | texture and noise seed |
| `line_period_us` | 6.56 | line period, at least 164 word slots |
| `subframe_gap_us` | to 33.3 ms a frame | idle time after the last line of a subframe |
| `lead_in_us`, `tail_us` | 50, 100 | training before the first and after the last line |
| `sensor_frame_start` | 0 | sensor frame counter of the first depth frame |
| `f1_mhz`, `f2_mhz` | 20, 15 | modulation frequencies |
| `harmonic` | 0 | third-harmonic amplitude of the correlation |
| `contrast` | 0.8 | demodulation contrast |
| `ambient_e`, `sunlight_e`, `signal_e` | 200, 300, 2000 | electrons of stray light, sunlight and signal at albedo 1 |
| `gain_dn_per_e`, `black_dn` | 1, 0 | conversion to raw counts, clamped to 0 to 4094 |
| `shot_noise` | 1 | 0 turns the noise off |
| `target_x`, `target_y` | 320, 240 | target centre in subframe 0 of depth frame 0, pixels |
| `target_width`, `target_height`, `target_angle_deg` | 200, 120, 0 | target rectangle |
| `boom_length`, `boom_width` | 0, 0 | boom from the +u edge |
| `target_range_m`, `tilt_x_m`, `tilt_y_m` | 12, 0, 0 | range at the centre, and its slope per pixel of u and w |
| `texture_px`, `texture_contrast` | 4, 0.6 | albedo lattice and its spread |
| `glint_radius`, `glint_u`, `glint_w`, `glint_gain` | 0, 0, 0, 6 | bright disc in target coordinates |
| `motion_x_px`, `motion_y_px`, `rotation_deg` | 0 | motion per subframe |
| `wiggle_table` | zero | `fit` loads a table that undoes the harmonic |
| `sat_level`, `ishift`, `tex_threshold`, `ur1`, `ur2`, `n1`, `n2`, `w1`, `ashift`, `eshift` | reset values | frame descriptor registers |
| `line_error` | | `frame subframe row crc\|code\|row [lane]`, repeatable |
| `header_error` | | `frame subframe`, a CRC error in that header, repeatable |
| `fault` | | `delay single\|double frame subframe a\|b row col`, `sdram single\|double frame subframe row col`, `wiggle single\|double frame f1\|f2 entry` |
| `frame_register` | | `frame name value`, repeatable: the descriptor register `name` (as above, or `tap_bank`, `wig_bank`) takes `value` from that frame on |
| `table_write` | | `frame tap bank table tap column value` or `frame wiggle bank f1\|f2 entry value`, repeatable: the word is written before that frame starts |

The frame of a `line_error` or `header_error` counts the sensor's depth frames from 0. The frame
of a `frame_register` or `table_write` is a front-end frame number, as for a fault. These two keys
state what host writes reach each frame, so that the top-level testbench can make the same writes
through RMAP while frames are in flight; the model itself refuses nothing. The frame of
a `fault` is the front-end frame number that the packets carry. Delay-buffer and SDRAM faults hit
one frame, because those words are rewritten every frame. A wiggling-table fault is made in the
bank of its frame when the frame's back end starts, before the scrub's start pass, which repairs a
single fault and counts it once. A double fault counts once at every start pass of a frame on that
bank, marks every line of such a frame, and stays until its word is written. An SDRAM fault flips
the 16-bit lane of pixel `col` in its channel word.

## Limits

- Tap-correction tables start at zero in every scene, so the testbench needs no table load for
  them. A case changes them only through `table_write`.
- The wiggling-table scrub is followed only in its start pass over the frame's bank, and always
  runs, as it does with the control register at its reset value. There is no tap-table or SDRAM
  scrub, no reorder-buffer fault and no cut frame, so the cut bit is never set.
- A frame aborted in subframe 7 has already started on the link in the RTL and ends with a cut
  trailer. Its length depends on timing, so the model does not predict it, and no case aborts
  there.
- The credit schedule and every other timing matter belong to the testbench. Packets are listed in
  link order, which does not depend on timing.
