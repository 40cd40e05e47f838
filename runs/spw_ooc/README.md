# SpaceWire unit out of context

The SpaceWire unit (`spw_rmap`: receiver, crossing FIFO, link state machine
copies, transmitter, RMAP sequencer copies, reply path and write buffer) was
synthesized alone with its hierarchy, as the whole-design flow reads it, and
placed and routed by nextpnr-ecp5 0.11.1 out of context (LFE5U-85F, speed 8,
CABGA381, `--placer static`), seeds 1 and 2 side by side:

```
make ooc UNIT=spw          # scripts/ooc.py, writes build/ooc/spw/
make -C tb/spw timing      # the same, then the flops of every copy
```

Each clock is timed a third above its own: `clk_sys` at 133 MHz, `clk_io` at
100 MHz and `eclk_io` at 200 MHz. IDDRX2F needs a pad, so the fabric
stand-in of `tb/spw/ooc_primitives.sv` takes its place, and `eclk_io` then
clocks only its shift flops. The script fails when a clock misses its target
or is missing from the report. It failed on the RTL before this change, as
below.

The "before" figures come from the RTL of commit `303252e`, the "after"
figures and every check below from the RTL of commit `019b422`, which the
later commits of this change leave as it is.

## Cause

Before the change both seeds missed 133 MHz in `clk_sys`. Both worst paths
started at a held length bit of a sequencer copy and went through a copy's
voter into the state:

```
seed 1: u_seq.stored[485] (length, copy 0) -> copy 1 vote -> count == length[12:2]
        -> VERIFY, APPLY, READ_FETCH conditions -> state       7.90 ns, 6.06 ns routing
seed 2: u_seq.stored[311] (length, copy 1) -> copy 1 vote -> length > READ_BYTES (CCU2C)
        -> header status in CHECK -> state                     7.81 ns, 5.47 ns routing
ERROR: Max frequency for clock 'clk_sys': 126.63 MHz (FAIL at 133.01 MHz)
ERROR: Max frequency for clock 'clk_sys': 128.02 MHz (FAIL at 133.01 MHz)
```

We took the header checks into the status with the header CRC byte, kept
the end-of-count compare in a flag beside the count, and registered the
character read from the crossing FIFO. That run still failed, now on the
link state machine on both seeds:

```
seed 1: link copy 2 state -> consumer vote -> Run decode -> credit error
        -> link copy 2 next state                              7.96 ns, 5.77 ns routing
seed 2: link copy 2 state -> consumer vote -> receiver enable -> got_null
        -> link copy 0 timer                                    7.69 ns, 5.68 ns routing
ERROR: Max frequency for clock 'clk_sys': 125.57 MHz (FAIL at 133.01 MHz)
ERROR: Max frequency for clock 'clk_sys': 129.97 MHz (FAIL at 133.01 MHz)
```

A copy reads the received characters only outside ErrorReset, where the
receiver enable is set, and the credit error only in Run. The copies now
take the registered characters without the receiver enable and the credit
error without the Run decode, so no path runs from the consumer vote into a
copy. The codec's own receive buffer and credit counters still use the gated
forms.

## Result

| Figure | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| `clk_sys`, target 133 MHz | 126.63 | 128.02 | 137.31 | 138.66 |
| `clk_io`, target 100 MHz | 173.19 | 165.59 | 160.75 | 184.84 |
| `eclk_io` (stand-in), target 200 MHz | 1,230 | 1,406 | 1,089 | 1,282 |
| TRELLIS_COMB | 3,994 | 3,994 | 4,033 | 4,033 |
| TRELLIS_FF | 1,031 | 1,031 | 1,045 | 1,045 |
| TRELLIS_RAMW | 57 | 57 | 57 | 57 |

```
Info: Max frequency for clock 'clk_sys': 137.31 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_sys': 138.66 MHz (PASS at 133.01 MHz)
spw: 2 passed, 0 failed
```

Seeds 3 and 4 of the changed RTL (`make ooc UNIT=spw OOC_SEEDS="3 4"`) gave
139.45 and 138.62 MHz in `clk_sys` and 171.29 and 169.38 MHz in `clk_io`.
They were not run on the RTL before the change.

The 14 new flops are the character register (11) and the count flag in each
sequencer copy (3). The copy count gives 18 flops in each link state machine
copy and 187 in each sequencer copy, 670 to 682 LUT4.

After the change the worst paths are 7.2 to 7.3 ns:

```
seed 1: sequencer copy 1 -> copy 0 vote -> count + 1 (CCU2C) -> compare with the length
        -> count flag                                           7.28 ns, 5.25 ns routing
seed 2: link copy 0 state -> consumer vote -> Run -> receive buffer write
        -> receive buffer count (CCU2C)                         7.21 ns, 4.94 ns routing
```

## Behaviour at the ports

No port changes its function. The character register delays every received
character by one `clk_sys` cycle. These passed on the changed RTL:

| Check | Result |
|---|---|
| `make -C tb/spw test` | 17 of 17 cases, with a fault-free second target compared at every output in every cycle |
| `make spec-spw` | 6 of 6 cases |
| `make sim-case-rmap_access` | 57 RMAP commands, 0 failed checks, 66 packets against the model |
| `make sim-case-spw_link_loss` | 12 RMAP commands, 0 failed checks, 9 host restarts after the link events |
| `make -C tb/spw lint` | Verilator, Icarus and read_slang without errors |

## Held command words

The RMAP command words that a sequencer copy holds (instruction, address,
length, CRC, count, the word being assembled, the write address and data)
are fields of `sequencer_t`, written from the vote in every cycle. The upset
list of the whole design (`python3 scripts/upsets.py list` on this RTL) finds
615 triplicated bits in the two SpaceWire units, 54 in the link state machine
copies and 561 in the sequencer copies, and no register-array word among
them. The only such array left in a copy is the frame-event FIFO of the frame
sequencer (948 bits). The RMAP write buffer of 6,144 bits that the upset
campaign flipped was inside the sequencer copies of the RTL it ran on, and is
now single with SECDED. So nothing in the SpaceWire copies needs a sweep, and
the held words agree again one cycle after an upset. `upset_words` of
`tb/spw` shows it for 66 whole words, and its two planted faults (a copy
that keeps its own word, the write data taken from copy 0) were caught:

```
PASS mutant 22 caught by upset_words: FAIL word, copy 0: copies agree one cycle later at 22.8 us
PASS mutant 23 caught by upset_words: FAIL outputs differ from the fault-free twin at 22.8 us
```

## Not checked

- Seeds 1 to 4 meet 133 MHz by 3.2% to 4.8%. Seeds of one netlist have
  moved this unit by 4% before, so another seed can still miss.
- The unit was timed alone. In the whole design the copies sit in their
  regions and the nets between them are longer (README, Known issues).
- The crossings (character FIFO, receiver enable synchronizers) are not
  timed against each other, and the IDDRX2F is not timed at all.
- The top-level upset injection was not run on this RTL.

## Planted faults

`make -C tb/spw mutants` caught 22 of 22 on the final RTL and testbench. The
buffer word taken without correction (`upset_rmap`) and the write strobe
taken from copy 0 (`upset_held`) are now caught first by the comparison with
the second target. The two rows of `tb/spw_spec/mutants.tsv` named lines that
the RTL no longer has. They now plant the same faults in the sequencer copy,
and `make -C tb/spw_spec mutants` caught both.

```
PASS mutant 15 caught by upset_rmap: FAIL outputs differ from the fault-free twin at 201.0 us
PASS mutant 16 caught by upset_held: FAIL outputs differ from the fault-free twin at 23.8 us
22 passed, 0 failed
address_step: caught by access: FAIL 25085000 ns: verified write with reply: write 0 to 00005 = 956b6a23, expected 00004 = 956b6a23
no_alignment: caught by errors: FAIL 257525000 ns: status 10, address not word aligned: reply 67012c00fe912770, expected 67012c0afe91274f
```
