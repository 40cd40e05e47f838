# Gate-level smoke test

The synthesized netlist of the whole design replaced the RTL in the
top-level testbench (Verilator 5.046, one thread) on
`tests/cases/gate_smoke`: 640 wide, 64 rows, one depth frame, the sensor
clock 120 ppm fast and lane skews of up to 800 ps.

```
make gate
```

The target synthesizes the design with `syn/synth.tcl` at the case's row
count (64), since `IMAGE_ROWS` is fixed in the netlist, writes a Verilog
netlist with `write_verilog -noattr` and builds the testbench with
`DUT=gate`. The netlist and the build stay in `build/gate`.

| Cell | Count | Simulation model |
|---|---|---|
| TRELLIS_FF | 47,753 | Yosys `ecp5/cells_sim.v` |
| LUT4 | 47,487 | Yosys `ecp5/cells_sim.v` |
| CCU2C | 6,982 | Yosys `ecp5/cells_sim.v` |
| TRELLIS_DPR16X4 | 575 | Yosys `ecp5/cells_sim.v` |
| DP16KD | 164 | `tb/gate/DP16KD.sv` |
| MULT18X18D | 11 | `tb/gate/MULT18X18D.sv` |
| `$_TBUF_` | 80 | Yosys `simcells.v` |
| IDDRX2F, DELAYF, ODDRX2F, ODDRX1F, EHXPLLL, ECLKSYNCB, CLKDIVF, ECLKBRIDGECS | 11, 8, 3, 2, 2, 2, 2, 1 | `rtl/sim` |

Yosys ships no simulation model of MULT18X18D, and its DP16KD in
`cells_sim.v` is an empty black box, so `tb/gate` has models of both in the
modes that this netlist uses, each stopping the run on any other: the
unregistered multiplier with its sign inputs, and the block RAM in x18 true
dual-port and x36 pseudo dual-port mode, without output registers, with
byte enables, contents at zero and reads that see the contents before the
writes of the same edge. The other cells come from `ecp5/common_sim.vh` and
`ecp5/ccu2c_sim.vh`, read without `cells_sim.v`. The
SDRAM data lines keep the tristate buffers of synthesis, because no I/O
buffers are inserted before place and route. With `DUT=gate` the testbench
leaves out the event monitor and the bound reset checks, and refuses cases
with forced resets or wiggling tables, since the flattened netlist has none
of the internal signals they reach.

## Build

Verilator wrote 163 MB of C++ (73 MB of it run once at start). The first
build at `-O2` was stopped after gcc had spent 25 minutes on the two
compilation units without finishing. With `-O1` for the fast path and `-O0`
for the rest, the whole build took 19.3 minutes with two jobs (Verilator 6.4
minutes, gcc 10.6), 5.2 GB, on a machine with a load average of about 35.
Synthesis at 64 rows took 10.8 minutes.

## Result

Every one of the 66 packets (a header, 64 line packets and a trailer) matched
the bit-exact model byte for byte, with no 8b/10b, CRC, credit or SDRAM
timing error. The trailer time, the refresh count and the SDRAM words stored
at every millisecond are those of the RTL run of the same case.

```
tb_top: frame 0: trailer 1.983 ms after its final sensor line
tb_top: 66 packets, 1 frames, 64 line packets, 1 locks, 1237 refreshes on channel A
tb_top: PASS at 8944.3 us
- Verilator: $finish at 9ms; walltime 1704.716 s; speed 5.268 us/s
```

| Run | Design | Result | Wall time |
|---|---|---|---|
| RTL, coverage build | RTL of `303252e` | 66 of 66 packets, PASS | 6.5 minutes |
| netlist, run 1 | netlist, DP16KD black box | every pixel wrong, header and trailer right | 29.9 minutes to the first mismatch |
| netlist, run 2 | netlist, `tb/gate/DP16KD.sv` | 66 of 66 packets, PASS | 28.4 minutes, after a 19.3-minute build |

## Runs that failed first

| Run | What happened | Cause | Fix |
|---|---|---|---|
| 1 | all 66 packets arrived, header, trailer and line framing identical to the model, but every pixel of every line read range 0x1247 with confidence 0 (`packet 1 (line 0, pixel 0), byte 3: expected e6, got 47`) | the DP16KD of `cells_sim.v` is a black box, so every block RAM read zero, a valid SECDED word, and no error was counted | `tb/gate/DP16KD.sv`, and the cell models read without `cells_sim.v` |

Run 1 took 29.9 minutes for 8.7 ms. Up to 8 ms the SDRAM model had stored the
same number of words at every millisecond as in the RTL run of the same case,
which passed (66 of 66 packets, trailer 1.983 ms after the final sensor
line).

## Not checked

- Timing: the cell models have no delays, so the run says nothing about
  setup, hold or the I/O timing.
- Unknown values: Verilator is two-state and starts every flop at zero
  (`--x-initial 0`), and the cell models start each flop at its reset value.
- The bound reset checks, the event monitor, domain resets and RMAP scripts
  of the RTL cases.
