# Trigger period written below the running count

`sen_trigger` comes from a 32-bit count on `clk_sys` in `tof_top` (section
SENSOR CONTROL), which restarts only when it equals the trigger period minus
one. A period written below the running count is therefore passed over, and
the count runs on to its wrap, up to 2^32 cycles (42.9 s) with no pulse. A
host that goes from 15 Hz back to 30 Hz while the count is above 3,333,332
loses its frames for that long. The rule that the design must meet is that a
new period takes effect at once: a count already at or past it starts the next
pulse in the cycle after the write, and any other count runs on to the new
period.

The case `tests/cases/trigger_period` (64 rows, one depth frame) writes
register `0x20` over RMAP five times while the testbench follows
`sen_trigger` with `tb_trigger = 2 3 25` (section *Trigger and hand-over
checks* of the testbench README). It asks for two writes taken at once, three
at the period and at least 25 pulses, each 100 `sys` cycles wide.

```
make sim-case-trigger_period
```

| Write | Period (cycles) | Count at the write | Taken |
|---|---|---|---|
| 152.4 us | 30,169 (count plus 15,000) | 15,169 | at the period |
| 307.4 us, after that pulse | 30,000 (300 us) | 500 | at the period |
| 802.4 us, 200 us after the next pulse | 5,000 (50 us) | 19,997 | at once |
| 1012.4 us | 66,666 (15 Hz scaled down 100 times) | 999 | at the period |
| 2172.4 us | 33,333 (30 Hz scaled down 100 times) | 50,334 | at once |

The counts are those of a design that meets the rule. The last two writes
meet other counts on one that does not, because its pulses have already gone
astray.

## On the present RTL

The case fails. No pulse follows the 50 us period written at a count of
19,997, and the 33,333 written later is met at a count of 23,666 on a count
that never wrapped back, so only one write is taken at once.

```
tb_top: trigger period 5000 written at count 19997 (802.390 us), pulse due at once
tb_top: FAIL trigger: no pulse by 802.440 us, 20001 cycles after the last, with period 5000
tb_top: trigger period 66666 written at count 40997 (1012.390 us), pulse due at the period
tb_top: trigger period 33333 written at count 23666 (2172.400 us), pulse due at the period
tb_top: trigger: 1 periods written at once, 4 at the period, 26 pulses
tb_top: FAIL trigger: expected 2 periods written at once, 3 at the period, 25 pulses or more
[8945033000] %Fatal: tb_top.sv:1370: Assertion failed in tb_top.unnamedblk46: tb_top: FAIL, 2 errors
```

The whole run took 3 min 0 s with the testbench build, on a machine shared
with other simulations, and 8.9 ms were simulated. The packets of the frame
matched the model.

A trial build outside the repository, with only the compare changed to
`trigger_count >= trigger_period - 1`, passed the case in 125 s of simulation
(71.8 us/s):

```
tb_top: trigger period 5000 written at count 19997 (802.390 us), pulse due at once
tb_top: trigger period 66666 written at count 999 (1012.390 us), pulse due at the period
tb_top: trigger period 33333 written at count 50334 (2172.400 us), pulse due at once
tb_top: trigger: 2 periods written at once, 3 at the period, 30 pulses
tb_top: PASS at 8945.0 us
```

## After the mend

With the compare changed to `>=` in the RTL, the case passes on the same
build options:

```
tb_top: trigger: 2 periods written at once, 3 at the period, 30 pulses
tb_top: PASS at 8945.0 us
```

## Not covered

- The first write after reset that meets a count already past the new period
  goes through the same compare as the third write, but the case has no write
  of its own for it.
- A cleared trigger enable bit and a sys reset in mid-run are not followed by
  the check, and a case that has them fails.
