# Register write taken in part at a front-end frame start

The sys copy of the register file hands its shadow to `core` whenever no
hand-over is open and no word is being written (`regfile_sys_copy`, shadow
handshake), and the RMAP sequencer applies a write one word every four
`sys` cycles. A hand-over can therefore fall between two words of one
command, and a frame that starts then takes part of the command. The
interface document, section *Where requests meet*, allows the set from before
or after a write but never a mixture, and the user guide's *Registers* says
the same of one RMAP write command.

The case `tests/cases/register_handover` (64 rows, two depth frames) sends
one verified incrementing write of five words at `0x08`: `sat_level` 1262,
`ishift` 3 for every subframe, `tex_threshold` 777, `ur1` 14995 with `ur2`
19990, and `w1` 12 with the other `0x18` fields at their reset values. The
send time, 903.40 us, was found by two trial runs so that the words are
applied at 907.610, 907.650, 907.690, 907.730 and 907.770 us, around the
start of frame 0 at 907.692 us.

```
make sim-case-register_handover
```

With `tb_handover = 0` the testbench fails the run unless frame 0 starts
between two words of one write, and unless its descriptor is the one the
scene gives it (section *Trigger and hand-over checks* of the testbench
README). A frame that starts before the last word cannot have all five new
values, so the scene gives frame 0 the five reset values and frame 1 the five
new ones, and the packets of both frames are compared with the model.

## On the present RTL

Frame 0 takes the new `sat_level` with the old `ishift` and
`tex_threshold`, and its first line differs from the model:

```
tb_top: register 08 written at 907.610 us
tb_top: register 0c written at 907.650 us
tb_top: register 10 written at 907.690 us
tb_top: frame 0 starts at 907.692 us with sat_level 1262, ishift b6db6d, tex_threshold 2048
tb_top: FAIL frame 0 took sat_level 1262, the scene gives it 4094
tb_top: register 14 written at 907.730 us
tb_top: register 18 written at 907.770 us
tb_top: frame 0 back end starts with ur1 14990, ur2 19986, n1 4, n2 3, w1 10, ashift 4, eshift 2
[8836200000] %Fatal: tb_top.sv:729: Assertion failed in tb_top.compare.unnamedblk24: tb_top: packet 1 (line 0, pixel 192), byte 579: expected 60, got 94
```

The run stopped at the first packet after 2 min 5 s, the testbench already
built.

Two trial builds outside the repository checked the case itself. With the
hand-over held for six `sys` cycles after every register word, which keeps
it out of the gaps of one command, the case passed in 221 s of simulation
(75.6 us/s), 3 min 42 s in all:

```
tb_top: frame 0 starts at 907.692 us with sat_level 4094, ishift b6db6d, tex_threshold 2048
tb_top: frame 0 back end starts with ur1 14990, ur2 19986, n1 4, n2 3, w1 10, ashift 4, eshift 2
tb_top: frame 0 starts 2 ns after word 3 of a 5-word register write and 38 ns before word 4
tb_top: PASS at 15156.4 us
```

With the same build and the write sent at 900 us, so that every word lands
3.4 us before the frame start and the frame is given the new values, the
timing check failed as it must:

```
tb_top: FAIL frame 0 starts at 907.692 us, not between two words of one register write
```

| Build | Frame 0 | Frame 1 | Result |
|---|---|---|---|
| present RTL | new `sat_level`, old rest | not reached | FAIL |
| hand-over held between words (trial) | all old | all new | PASS |
| mended RTL (`reg_wr_open`) | all old | all new | PASS |

## After the mend

The mended RTL holds the hand-over while the RMAP sequencer applies the
words of one command (`reg_wr_open`). The case passes, with the frame start
still between two words of the write, and frame 0 takes the whole old set:

```
tb_top: frame 0 starts 2 ns after word 3 of a 5-word register write and 38 ns before word 4
tb_top: PASS at 15156.4 us
```

## Not covered

- The timing is fixed, not swept. If a change to the sensor receiver, the
  frame sequencer or the RMAP target moves the frame start or the words by
  more than about 80 ns, the timing check fails and the send time must be
  found again.
- Only the split between the first and the second word was produced on the
  present RTL. The other splits differ only in where the frame start falls.
- Only one command was sent. A command ended early by a double error in the
  RMAP write buffer or by the packet time-out is applied in part, and no case
  shows that.
