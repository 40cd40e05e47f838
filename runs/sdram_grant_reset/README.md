# A stored grant that meets a client reset

The arbiter stores its grant from `head_valid` of the cycle before, and the
head of the client's command FIFO is popped by that stored grant one cycle
later. When the port's client reset rises in that cycle, the FIFO's read side
is already reset, so the pop takes a stale `head_addr`, and the staging copy
drops all unclaimed words without counting the pop. The selected burst then
owns no words and takes the first 8 that the client writes after the reset,
so every later burst of the client carries the words of the burst after it.

The SDRAM testbench now places that reset on purpose. It watches the voted
grant register (`dut.u_control.grant`), waits for a grant of the port past
the fourth since the port's last reset and away from the command FIFO's first
entry, and raises the reset before the next `clk_sys` edge: `rst_core` at the
next `clk_core` edge for ports 0 to 2, and `rst_sys` 0.3 ns after the grant's
edge for port 3 and as the port reset of ports 0 to 2. All four clients
stream with 20% gaps during it. Every READ and WRITE on channel A's pins must
be the oldest listed burst of its client, past only bursts that a later reset
dropped, and every WRITE must leave its own 8 words in the memory model. After
the reset every client runs a next frame in fresh regions, which is read
back, and the staging, unclaimed, in-flight and reserved counts of every port
must then be zero. A case fails when no such grant comes, which was seen once
on a copy of the testbench that asked for the thousandth grant.

## Present RTL

`make -C tb/sdram test` on `fb21077` gives 26 passed and 3 failed. The three
failures are the client resets of ports 0, 1 and 2. Every other case passes,
the four `rst_sys` grant cases included.

```
rst_core at 6716.0 ns, 1.0 ns after grant 4 of port 0
ERROR 6890.1 ns: WRITE at 400000 is not the next burst of its client: client 0 next 400020 client 2 next 410618
ERROR 7220.0 ns: client 0: WRITE at 440000 stored 3c44000866e1a5ad as word 0, its own word is 3c44000066e1a5a5
ERROR 7300.0 ns: client 0: WRITE at 440008 stored 3c44001066e1a5b5 as word 0, its own word is 3c44000866e1a5ad
ERROR 30065.0 ns: port 0: 24 words staged, 0 unclaimed, when idle
grant_client0: 1677 checks, 290 errors

rst_core at 14828.0 ns, 3.0 ns after grant 4 of port 1
ERROR 15040.0 ns: READ at 4a0000 is not the next burst of its client: client 1 next 4a0020 client 3 next 4b0160
grant_client1: 1784 checks, 1 errors
```

The granted burst of port 0 ran at `0x400000`, the FIFO's first entry, which
had already been written, and every one of the 32 bursts of the next frame
stored the words of the burst after it. The 256 words that client 1 read back
were all wrong, and 24 words stayed counted in the staging FIFO. Port 2 failed
in the same way (290 errors), and port 1 read its first entry again, whose
words were dropped.

| Case | Reset | Present RTL | After the mend |
|---|---|---|---|
| `grant_client0` | `rst_core` | FAIL, 290 errors | pass, 249 bursts |
| `grant_client1` | `rst_core` | FAIL, 1 error | pass, 340 bursts |
| `grant_client2` | `rst_core` | FAIL, 290 errors | pass, 252 bursts |
| `grant_client3` | `rst_sys` | pass, 297 bursts checked | pass |
| `grant_port0` | `rst_sys` | pass, 200 bursts, 1 cut | pass |
| `grant_port1` | `rst_sys` | pass, 293 bursts, 1 cut | pass |
| `grant_port2` | `rst_sys` | pass, 203 bursts, 1 cut | pass |

## The mend

We now withdraw the grant. Each port raises `head_reset` with its
client reset or `rst_sys`. The port masks its own pop with it for the
command FIFO, the staging copies and the flight copies, and each scheduler
copy takes it beside the heads and leaves P empty when it meets that port's
grant. A burst is therefore selected with its own address and staged words,
or not at all. No register was added, and the read latency and the ports of
the subsystem are unchanged.

`make -C tb/sdram test` on the mended RTL: 29 passed, 0 failed, the seven
grant cases among them. `make spec-sdram`, `tb/sdram/mutants.sh`, `make lint`
and the top-level cases `reset_core`, `clock_loss_line` and `reset_sensor`
passed on the mend alone, before it was merged with the directed cases.

## Timing

A first form masked the grant in `sdram_control` before the scheduler and
the voted pop before the ports. The out-of-context run then put the client
reset on the worst `clk_sys` path of every seed, from the client reset
synchronizer of port 0 through `head_reset`, the mask, P's next fields and
the row match into a scheduler copy (8.41 ns, 6.58 ns of it routing). In the
present form only P's valid bit takes the withdrawal, and the worst path of
seed 1 runs inside a scheduler copy again, as before the change.

| `tb/sdram/ooc.sh`, seeds 1, 2, 3 | `clk_sys` (MHz) | `clk_core` (MHz) | `TRELLIS_COMB`, seed 1 |
|---|---|---|---|
| before the change | 132.7, 136.6, 125.4 | 180.2, 177.2, 190.8 | 9,196 |
| mask in `sdram_control` | 118.9, 123.5, 118.0 | 183.0, 186.6, 183.5 | 9,170 |
| present form | 135.1, 136.0, 135.4 | 181.8, 187.8, 178.3 | 9,139 |

The flip-flops stay at 3,010, and `ooc_copies.py` finds 564 in each copy.
The seeds spread by as much as the change, so no gain is claimed for the
present form.

## Limits

- `rst_sys` resets the arbiter copies as well, so a stored grant is cleared
  at once and those four cases only show that nothing stale survives. Port 3
  has no reset apart from `rst_sys`.
- A WRITE whose data `rst_sys` cut is checked for its address only. Its
  words are unknown and are not read back.
- Each case places one reset on one grant. Grants at other distances from
  the FIFO's first entry, and resets one cycle earlier or later, are not
  tried.
- `rst_sys` raised at mid-cycle leaves the response push register, which has
  no reset, showing the push of the last edge while the FIFOs are held in
  reset. The testbench's full-FIFO check is therefore not made while
  `rst_sys` is high.
- A 64-row top-level run with an abort placed on a stored grant of port 2 was
  not made.
- The client reset of ports 0 to 2 comes from `clk_core` and is asserted
  asynchronously to `clk_sys`. A reset that rises inside the setup window of
  the edge that ends the pop cycle can still be seen by some of the flops that
  decide the pop and not by others. The same window already applies to
  `head_valid` and to the client-reset branches of the staging and flight
  copies, and RTL simulation does not reach it.
