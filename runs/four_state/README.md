# Four-state power-on run

Icarus Verilog 13 ran the whole image from power-on with X's kept: no
`+initreg`, no initial values beyond those the RTL declares, so every flop
and block RAM word starts at X. The bench (`tb/top/tb_power_on.sv`) drives
the 25 MHz oscillator, a free-running 150 MHz sensor clock with the lanes at
zero, an idle return lane and SpaceWire inputs, and pulls the SDRAM data
lines down, so a read of a word never written gives zero as in the SDRAM
model of the top-level testbench.

```
make sim-4state          # the two planted X's first, then the run
```

Two checks run once every domain's voted reset has been released:

- every output pin, 1 ps after each change, must be 0 or 1 (the SDRAM data
  lines, which are pulled down, included);
- every register and register-array word inside a copy (`g_tmr[c]`) is
  checked on each rising edge of its clock while that copy's own reset
  (`rst_<domain>_copy[c]`) is low, and must hold no X bit.

The copy registers are listed from the elaborated design by
`scripts/upsets.py list`, as for the upset injector, and
`scripts/four_state.py` writes one check per register or word. A clock and
copy group that was never checked fails the run, as does a domain that never
leaves reset.

## Result

The run of 150 us (`make sim-4state`, 9.5 minutes) on the RTL of
commit `303252e` failed on 15 copy registers. No pin showed an X after the
last domain left reset, and the two planted X's (a copy register of the
back-end control, the pin register of SDRAM channel A) each failed their
20 us run on the check that they aim at.

```
tb_power_on: resets released at sys 0.720, core 0.716, io 0.727, sensor 7.723 us
x_checks: 15 of 153 copy registers and register-array words showed X after their reset, 12 clock and copy groups, at least 10671 checked edges each
tb_power_on: FAIL, 0 pin checks and 15 copy register checks saw X
```

| Register | Copies | From | Cause |
|---|---|---|---|
| `u_seq.g_tmr[c].u_events.mem[0..3]` | 3 | 0.724 us | the frame-event FIFO words have no reset and stay X until the first event is written; the read pointer does not reach them before that |
| `u_sdram.u_control.g_tmr[c].u_scheduler.state_q` | 3 | 0.740 us | 16 bits of the head-match flags (`head_match_next`) take X from the address of a client request that is not valid (`p_valid` and `c_valid` are 0), because the request registers outside the copies have no reset |

Both are X's that a device does not have, since configuration starts every
flop and block RAM at zero, and neither reached a pin within the run.
Whether the head-match flags can steer a command before a valid request has
overwritten them was not checked. A reset of the frame-event words, and of
the client request addresses or a qualification of the flags by the valid
bits, would clear them in four-state simulation.

The first runs failed differently, and the bench was fixed:

| Run | What happened | Cause | Fix |
|---|---|---|---|
| 1 | 70 copy registers and the SDRAM pins X from 0.737 us, in copies 1 and 2 only | the PLL models drop their lock at time zero, and the rising edge of the power-on reset raced the reset synchronizers of some copies, which then left reset without ever entering it | the bench holds `por_a` and `por_b` low for the first 1 ns |
| 2 | the planted pin X was not reported | Icarus 13 stopped the `case` over the plant's name (`%cmp/u operand width mismatch`) | an `if` chain |

The run covers power-on, the PLL locks, every domain's reset release and
the 142 us after the last of them. It does not reach the end of the SDRAM
power-up wait (200 us), the refreshes or any frame.

## What keeps the top-level testbench out of Icarus

The top-level testbench (`tb/top/tb_top.sv`) and its partner models do not
compile in Icarus 13. The first error of each file:

| File | Construct | Icarus 13 |
|---|---|---|
| `tb/models/sdr_sdram.sv` | queue of an unpacked struct (`burst_t`) | `sorry: Unpacked structs not supported` |
| `tb/models/link_rx.sv` | `foreach` over a queue of queues (`frame_packets[i][j]`) | syntax error |
| `tb/models/sensor_drv.sv` | `realtime lane_skew [8] = '{default: 0.0}` | syntax error |
| `tb/models/spw_host.sv` | queue of byte queues, `ref` arguments | `Queue of type queue ... is not yet supported`, `Reference ports not supported` |
| `tb/top/reset_check.sv` | `bind`, and counters in a package incremented from modules | syntax errors |
| `tb/top/tb_top.sv` | queue slices to `$` (`packet[header_length:$]`), package variables in `$display` | syntax errors |
| `tb/top/monitor.sv` | none (compiles once the design is present) | |

Behind the syntax errors the testbench keeps every packet as a queue of
bytes in a queue (`packet_t expected [$]`), which Icarus does not support
either. A port of the partner models and the checker to plain arrays is
possible, but the speed of the design in Icarus rules out a packet-level run
in any case: 200 us of the design with only the oscillator running took 12
minutes (0.28 us of simulated time a second, on a loaded machine), so the
shortest one-frame case at 64 rows (about 9.5 ms) would take about 9 hours
and `ci_short` (21.4 ms) about 21 hours.

## Not checked

- No packet is compared with the model in four-state simulation. The same
  case passes in two-state Verilator (`make sim`, `make gate`).
- The sensor lanes carry no training words, so the lanes never align and no
  pixel enters the datapath. Datapath registers outside the copies are not
  checked.
- Flops in reset synchronizers and the single registers behind the voters
  are checked only through the pins they reach.

## Rerun with the RAMs cleared at configuration

The copy registers that showed X took it from LUT RAM words never written: the
frame-event FIFO words of the sequencer copies, and the SDRAM client request
FIFOs whose head address feeds the scheduler's row-match bits. The device
loads every LUT RAM with zero at configuration, which simulation did not, so
`async_fifo`, `sdram_fifo` and `frame_events_copy` now clear their words in an
`initial` block, as the block RAM wrappers already did. The rerun on the RTL
of commit `0b5b8d1` passed:

```
four_state: 204 copy registers and words in 12 clock and copy groups
four-state checks: 2 of 2 planted X's caught
tb_power_on: resets released at sys 0.720, core 0.716, io 0.727, sensor 7.723 us
x_checks: 0 of 204 copy registers and register-array words showed X after their reset, 12 clock and copy groups, at least 10671 checked edges each
tb_power_on: PASS at 150.0 us
```

Whether the head-match bits could have steered a command before the first
valid request was not checked, since they no longer take X.
