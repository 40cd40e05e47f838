# Sensor receiver area

We synthesized the sensor receiver alone to see where its cells go, and took
back about a fifth of them without changing what it delivers. The receiver
of commit `3ca6872` is the "before", the RTL of this change the "after".

Both figures come from `synth_ecp5 -nowidelut` on `sensor_rx` read with
`read_slang --best-effort-hierarchy`, once with every submodule kept apart
(`-noflatten`, for the breakdown) and once in the flow of the whole design,
flat except the copies. LUT equivalents count a LUT4 as one, a carry cell as
two and a distributed RAM as four. The logic cells are nextpnr's
TRELLIS_COMB count of the out-of-context runs below.

```
sh runs/sensor_area/area.sh build/sensor_area
make ooc UNIT=sensor
```

## Where the cells went

| Submodule | Instances | LUT equivalents before | After | Flops before | After |
|---|---|---|---|---|---|
| `sensor_lane_copy` (search control, next state) | 24 | 2,184 | 1,824 | 624 | 624 |
| `sensor_eye_search` | 8 | 1,640 | 1,392 | 408 | 408 |
| `sensor_deframe` (single part) | 1 | 1,303 | 750 | 832 | 423 |
| `sensor_lane` (history, match, word) | 8 | 1,101 | 584 | 280 | 376 |
| `tmr_vote` | 39 | 935 | 935 | 0 | 0 |
| `async_fifo` | 1 | 168 | 168 | 52 | 52 |
| `sensor_train_copy` | 3 | 156 | 156 | 75 | 75 |
| `sensor_unpack` | 1 | 90 | 90 | 183 | 183 |
| synchronizers and glue | | 6 | 6 | 31 | 31 |
| total, submodules apart | | 7,583 | 5,905 | 2,485 | 2,172 |
| total, flow of the whole design | | 7,589 | 5,893 | 2,485 | 2,172 |

The voters are 24 of 26 bits in the lane copies, 3 of 25 bits in the
training copies, the two consumer voters of each lane and of the deframer,
and three single bits. With the submodules apart the consumer voter of a
lane keeps all 26 bits; flattened, its unused target and lock bits go.

Within the submodules, each function was also synthesized alone in a
scratch module, so these figures add up to about the module totals, not
exactly:

| Function, before | Cells | LUT equivalents |
|---|---|---|
| word window, a 12-way select of a 23-bit history, per lane | 78 LUT4 | 78 |
| training word compare at 12 offsets, one-hot check and offset, per lane | 55 LUT4, 3 CCU2C | 61 |
| eye centre arithmetic, per lane | 44 LUT4, 19 CCU2C | 82 |
| deskew, 8 lanes of 4 words in flops, a 4-way select and the word register | 288 LUT4, 480 FF | 288 |
| CRC update and compare, 8 lanes | 261 LUT4 | 261 |
| majority code and the compare of every lane with it | 224 LUT4 | 224 |
| training, sync, zero and lane-0 compares of every lane | 140 LUT4 | 140 |

The lane copies and their voters (2,808 LUT equivalents together) are the
largest item, and they are near the minimum of the protection scheme: each
of the 26 state bits takes its vote and a select of the next value, which
are five inputs and so two LUT4. The eye search (1,640) was next, two fifths
of it the centre arithmetic.

## Changes

- Word window. An offset of 4q + r is the window at r taken q cycles
  earlier, because the history moves four bits a cycle. The lane now selects
  among four windows only, and for q of 1 or 2 holds the window from the
  cycle that has it until the slot. The history shrinks from 23 to 15 bits.
- Training match. The window at offset b + 4 is the window at b one cycle
  earlier, so only offsets 0 to 3 are compared, and their results are
  delayed by one and two cycles for the other eight. The one-hot check no
  longer takes a carry chain.
- Deskew. Each lane keeps its last four words in distributed RAM written in
  turn at every slot (24 TRELLIS_DPR16X4), read behind the write address by
  the lane's skew, in place of 384 flops and their selects.
- Line checks. A lane that differs from the majority code also differs from
  lane 0, and the reverse, so one agreement check over the twelve bit
  columns gives the code error and the header word errors. All lanes hold
  the training or a sync word exactly when they agree and lane 0 holds it.
  The row field of the code is read only where a disagreement is already a
  line error, so it is taken from lane 0, and only the three type bits keep
  the majority.
- CRC. A CRC register equals its CRC word exactly when the CRC of that word
  is zero (the CRC is linear and its shift is invertible, and all 4,096
  differences were checked), so the check shares the update logic. It moved one
  cycle earlier, into the flag stage, where the register and the word are
  already stable. The CRC registers and the FIFO entry lost their reset: a
  CRC is set at word 2 before it is checked, and an entry is read only with
  its write. Their set and zero fields now use the flops' synchronous set and
  reset (97 and 91 flops).
- Eye centre. The three cases (a run from step 0, a run to step 127, any
  other run) share one adder, whose carry and top bit give the two limits.
  `tb/sensor/tb_eye_centre.sv` compares it with the former cases for all
  32,768 starts and lengths, and fails with a half bit one step short.
- Lane copies. The sweep steps up with DIRECTION low and the return steps
  down with it high, so one adder moves the delay code both ways.

Nothing moved out of the copies. Every field of a lane copy is the
protected setting or the voted delay control that drives a `DELAYF` pin
directly.

Two other steps were weighed and left out. One eye search shared by the
lanes would have to sweep them one after another, eight times the 2,100 word
times of training that *Units, clocks and internal interfaces*, section
*Core pixel stream*, gives the sensor. Dropping the resets of the search
registers, whose clears at S_LOAD come first anyway, saved only 8 LUT
equivalents a lane on a test synthesis.

## After

In the flow of the whole design the receiver drops by 1,696 LUT
equivalents, 22%:

| Figure | Before | After |
|---|---|---|
| LUT4 | 6,427 | 4,979 |
| CCU2C | 523 | 351 |
| TRELLIS_DPR16X4 | 29 | 53 |
| TRELLIS_FF | 2,485 | 2,172 |
| LUT equivalents | 7,589 | 5,893 |
| of which single | 4,472 | 3,136 |
| of which in each copy | 1,039 | 919 |
| lane copy | 104 LUT4, 8 CCU2C | 97 LUT4, 4 CCU2C |
| training copy | 79 LUT4 | 79 LUT4 |
| logic cells packed out of context (seed 1) | 8,219 | 6,340 |
| RAMW cells packed out of context | 29 | 53 |

Each copy keeps its 241 flops (`tb/sensor/copy_ffs.py` on the netlist of
`tb/sensor/ooc.ys`), so the copy count and the upset lists are unchanged.

## Timing out of context

`make ooc UNIT=sensor` places and routes `sensor_datapath` out of context at
a third above its clocks (LFE5U-85F, speed 8, CABGA381, `--placer static`),
seeds 1 and 2. Ports are not constrained, so only register-to-register paths
are timed. The "before" ran the same script on a copy of the RTL of
`3ca6872`.

| Clock | Target | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|---|
| `clk_sensor` | 100 MHz | 119.09 | 116.82 | 120.08 | 116.81 |
| `clk_core` | 167 MHz | 270.42 | 281.21 | 232.18 | 216.87 |

```
seed 1: clk_sensor PASS 120.08 MHz at 100 MHz, 2.83 ns logic, 5.50 ns routing
  Source g_lane[2].u_lane.eye_ok_LUT4_Z_B_LUT4_Z_B_CCU2C_B0_A0_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
  Sink   g_lane[2].u_lane.g_tmr[0].u_copy.state_TRELLIS_FF_Q_14.DI
seed 2: clk_core PASS 216.87 MHz at 167 MHz, 1.29 ns logic, 3.32 ns routing
```

The whole receiver on its own pins (`sh tb/sensor/placed.sh`, IDDRX2F
capture, edge clock and CLKDIVF in bank 6, seed 1) gave nearly the same:

| Figure | Before | After |
|---|---|---|
| `clk_sensor`, target 100 MHz | 115.86 MHz | 115.58 MHz |
| `clk_core`, target 167 MHz | 238.89 MHz | 228.78 MHz |
| logic cells | 8,235 | 6,372 |

The worst sensor path is still the eye centre: from the best run of a lane
through the two adders into the eye target of a copy, as before the change.
The search steps once per word slot, so this path could take a register or
three cycles, but neither was done. The `clk_core` path runs from the pixel
count of the unpacker through the FIFO read enable, logic that did not
change; only its routing grew, from 2.26 to 3.32 ns on seed 2.

## Checks

| Check | Result |
|---|---|
| `tb/sensor/lockstep.sh 3ca6872`, the former receiver beside the new one in the stream testbench (Verilator) | 896,966 edges, 0 mismatches; 1,744,531 checks passed |
| the same with `+upset=single`, 22 upsets in the new receiver only | 0 mismatches; `rx_aligned_copy` one copy apart at 5 core edges; 1,765,000 checks passed |
| `make -C tb/sensor test` (`JOBS=2`) | 13 of 13 pass: lint, primitive models, eye centre and its planted fault, stream on Icarus and Verilator, 18 upsets (1,764,985 checks, the count of `runs/tmr_sensor_resets`), search upset, double upset and the two broken expectations caught |
| `make -C tb/sensor lockstep-break`, the planted CRC fault in the reference | 674,103 mismatches, caught |
| `make spec-sensor` | 6 of 6 cases pass |
| `make sim` | 198 packets of 3 frames identical to the model, `PASS at 21365.2 us` |
| `make sim-case-clock_loss_line` | pass, `PASS at 15206.4 us` |
| `make sim-case-reset_sensor` | pass, `PASS at 15156.3 us` |

The lockstep run compares every port, the recovered sensor clock and the
delay controls of the two receivers at every edge. Both take the
same pins, resets and jitter, and both trained to the same delay codes
(55 43 19 127 96 22 41 0) and word skews (1 1 1 1 1 1 1 0). In the upset run
the 5 edges differ in bits 1 and 2 of `rx_aligned_copy` only, as the upsets
of the aligned flag and the `rx_aligned` synchronizer of copy 1 and of the
core-side sensor reset synchronizer of copy 2 would show them before the
vote. Which upset gave which edge was not traced. The first lockstep run found the
word window one word early for offsets of 4 and above: the tests still
passed, because the deskew took up the difference, but `rx_aligned` rose at
other cycles than before. The window is now held until the slot.

```
lockstep: 896966 edges, 0 mismatches
1744531 passed, 0 failed
```

## Whole design

`make synth` on this RTL (480 rows) passed its statistics and copy checks,
and nextpnr packed the netlist for CABGA381:

```
LUT4 46222, distributed RAM 599 (x4 LUTs), CCU2C 6813 (x2 LUTs): 62244 LUT equivalents of 83640
1920 protected register bits, 17 scopes
PASS every protected register bit has three copies
Info:         TRELLIS_COMB:   68644/  83640    82%
```

`scripts/unit_usage.py` gives `u_sensor` 4,989 LUT4, 337 carry cells, 51
distributed RAMs and 2,162 flops. The whole design of commit `3ca6872` was
not synthesized here, so there is no before figure from the same run.

`make pack` itself stopped at the crossing list. Every sensor row matched,
but the row of the tap-table FIFO (`u_regs.u_tbl_fifo` into `u_tapcorr`)
names its 25 destination flops after LUTs whose Yosys suffixes moved (for
example `dib_LUT4_Z_16_C` against `dib_LUT4_Z_8_C`). The count and the
bound are the same. `make crossings` on a copy of commit `3ca6872` stopped
on the same row, with names that differ from both, so the names are not
stable from run to run and the miss does not come from this change. The
check should not compare derived names.

## Not run

- Place and route of the whole design, the upset sample and campaign at the
  top level (`make upset-sample`, `make upsets`).
- A register or multicycle bound on the eye centre path.
