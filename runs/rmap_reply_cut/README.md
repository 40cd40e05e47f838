# RMAP reply byte waiting for credit at a link loss

The RMAP target note (packet time-out) says that a reply cut by link loss is
not completed, and the user guide's *Recovery from lost clocks and links*
says that after a SpaceWire disconnect the link starts again by itself and
the host, having no reply, sends the command again. A reply is one packet
ended by EOP (ECSS-E-ST-50-52C).

In `spw_rmap_seq_copy`, state REPLY_ADDRESS returned to IDLE on
`!wants_reply || !now.link_up` and left `out_valid` as it was, where every
other reply state cleared it. Nothing cleared it in IDLE, `spw_rmap_reply`
loads `out_data` only while `out_valid` is low, and the codec takes an
offered byte whenever it has credit. A reply-address byte that waited for
credit when the link dropped was therefore sent again and again after the
restart.

## Case

`make -C tb/spw test` has a new case, `reply_cut`. Each step starts the link
with a known credit and gives no more, sends commands until a reply byte
waits for credit in the named state, holds the host's D and S still for
2 us 20 us later, and gives full credit with the restart. After the restart
it requires no packet and no N-char for 50 us, the sequencer idle with
nothing offered, and a whole reply (reply address `21 22`, header, data and
both CRCs) to a one-word read of `0x14`.

| Step | Credit | Commands | Byte waiting |
|---|---|---|---|
| reply address | 32 | two writes with a reply (9 N-chars each), a refused read (14), then a one-word read of `0x10`, instruction `0x4D`, reply address `00 00 21 22` | `0x21`, REPLY_ADDRESS, target credit 0 |
| reply header | 8 | one-word read, no reply address | header byte 8, REPLY_HEADER |
| read data | 16 | two-word read | first byte of the second word, READ_DATA |
| data CRC | 16 | one-word read | data CRC, REPLY_CRC |
| reply end | 8 | one-word write with a reply | EOP, REPLY_END |

The first step is the reported sequence. The others cover the remaining
states that offer a byte; READ_FETCH offers none.

## Before the change

RTL of `168da61` with the new testbench:

```
FAIL reply address: 0 packets and 497 N-chars in the 50 us after the restart at 126.6 us
FAIL reply address: sequencer idle, nothing offered at 126.6 us
FAIL reply address byte at 131.0 us
FAIL reply header fields at 131.0 us
FAIL reply status 33, expected 0 at 131.0 us
FAIL reply header CRC at 131.0 us
FAIL reply data CRC at 131.0 us
FAIL read reply length 27 against 2171169 at 131.0 us
FAIL reply address: next reply whole at 131.0 us
FAIL reply_cut: 9 checks
```

The 497 N-chars are `0x21` without an EOP. The next reply arrived behind
them in the same packet, so its address, header and CRCs were wrong. The
four other steps passed.

## Change

REPLY_ADDRESS clears `out_valid` as it returns to IDLE, and so does the
`default` branch of the state case (a state outside the enumeration), so
every way into IDLE leaves no byte offered: the other reply states already
cleared it, READ_FETCH never sets it, HEADER and SKIP are entered from IDLE
before any reply, and the packet time-out clears it.

## After the change

```
PASS reply_cut
```

`make -C tb/spw test` passed all 18 cases, `make -C tb/spw_spec test` 6 of 6,
`make -C tb/spw lint` had no errors. The two top-level cases with RMAP
traffic passed at 64 rows:

```
make sim-case-rmap_access:   57 RMAP commands, 0 failed checks, 0 host restarts after link events
make sim-case-spw_link_loss: 12 RMAP commands, 0 failed checks, 9 host restarts after link events
```

The planted fault that takes the clear out again (`tb/spw/mutants.tsv`, last
row) is caught:

```
PASS mutant 2 caught by reply_cut: FAIL reply address: 0 packets and 497 N-chars in the 50 us after the restart at 126.6 us
```

## Timing out of context

`python3 scripts/ooc.py spw OUT 1 2 3 4` (as `make ooc UNIT=spw
OOC_SEEDS="1 2 3 4"`), `clk_sys` against 133 MHz:

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `168da61`, before | 131.84 | 126.36 | 137.78 | 129.27 |
| with the change | 133.01 | 138.79 | 134.88 | 140.88 |

`clk_io` was 153 to 176 MHz against 100 in all eight runs. The RTL before
the change missed 133 MHz on three of four seeds; the last record of this
unit (`runs/spw_ooc`) had 137.3 and 138.7 MHz on seeds 1 and 2 of older RTL.
The change adds one term to the next value of `out_valid`, and the two rows
differ by less than the spread between seeds of one netlist (126.4 to 137.8
before), so the rows say that the unit is at its target within placement
noise, not that the change made it faster. Worst paths after the change:

```
seed 1: PASS clk_sys 133.01 MHz at 133 MHz, 2.00 ns logic, 5.52 ns routing
  Info:   clk-to-q  0.40  0.40 Source u_seq.g_tmr[2].u_copy.stored_TRELLIS_FF_Q_20.Q
  Info:      setup  0.00  7.52 Source u_seq.g_tmr[2].u_copy.stored_TRELLIS_FF_Q_1.DI
seed 2: PASS clk_sys 138.79 MHz at 133 MHz, 1.84 ns logic, 5.37 ns routing
  Info:   clk-to-q  0.40  0.40 Source u_seq.u_buffer.read_code_TRELLIS_FF_Q_14.Q
  Info:      setup  0.00  7.20 Source u_seq.u_buffer.double_error_TRELLIS_FF_Q.DI
```

`placement_seed1.png` is seed 1 after routing, one colour per top-level
instance (`scripts/placement_png.py`).

## Not checked

- The whole design was not placed or routed with this change.
- The top-level upset sample and campaign were not run on it.
