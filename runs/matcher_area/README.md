# Block matcher area

The matcher now keeps its window store and its current blocks in block RAM
instead of distributed RAM. Every word is a 72-bit SECDED codeword, and a
word is corrected after the bank select, so seven correctors serve the 18
RAMs. The differences of refinement and texture enter their trees as ones'
complements with their signs as carries, in the search array the signs
replace the separate sign tree, the patch copy reads each row twice to halve
its bank selects, and the texture takes one half row at a time.

Both figures come from `synth_ecp5 -nowidelut` on the matcher alone, read
with `read_slang --best-effort-hierarchy` and flattened before `stat`, the
flow of the whole design. LUT equivalents count a LUT4 as one, a carry cell
as two and a distributed RAM as four.

| Cells | Before | After |
|---|---|---|
| LUT4 | 15,236 | 13,988 |
| CCU2C | 4,399 | 3,938 |
| TRELLIS_DPR16X4 | 773 | 5 |
| LUT equivalents | 27,126 | 21,884 |
| TRELLIS_FF | 23,884 | 25,938 |
| DP16KD | 0 | 36 |

The saving is 5,242 LUT equivalents. The flip-flops grow by 2,054, mostly the
wider 72-bit lane registers, the two correction stages and the second
register behind every block RAM output.

## Cause and fix

The first version with block RAM saved only 1,652 LUT equivalents. Yosys
treats a read in the cycle of a write to the same row as defined, so it kept
a bypass of 157 LUTs and 303 registers beside every bank. The loader never
writes a row that a search or a patch copy still reads (a job waits for the
copy of the block two back), so `window_ram` marks its array `no_rw_check`,
and the bypass is gone.

A decoder per bank would have cost 16 decoders of about 250 LUTs each. The
lanes therefore select their raw codewords and are corrected afterwards (three
in the search, two in the patch copy, two for the current row). The image
edge replication then takes the first or last pixel from a neighbouring lane
rather than from banks 0 and 7. Each corrector works in two stages, the
syndrome first and the flip a cycle later, to keep about three LUT levels a
stage.

Narrowing the adder trees gave nothing, because Yosys already trims the
unused upper bits. A rotator in place of the two-step bank select was
no smaller on a test module, so it was not used.

## Cycles and checks

Every stage added to the search and the copy lengthens only latency. The
search count now steps from the first candidate's third stage, so the next
job still writes the waiting block three cycles after the array has taken
it. Refinement takes at most 258 cycles per block (the search takes 289), and
the development testbench measures a block row period of at most 11,576
cycles and a first block row of at most 12,004 cycles, against 12,100. The
specification testbench still finds 11,575 cycles in its longest block row.

## Timing

`make ooc UNIT=matcher` placed and routed the unit at 167 MHz, seeds 1 and 2
side by side. The first run of the block RAM version passed on seed 1 at
172.71 MHz and failed on seed 2 at 151.88 MHz, where the worst path ran from
the refinement slot through the texture RAM read (2.23 ns of routing) into
the threshold compare. The texture flag is now read through a copy of the
slot and registered a cycle before the result. The run of the final source
fails on seed 1 at 157.21 MHz:

```
Info:   clk-to-q  0.40  0.40 Source active_TRELLIS_FF_Q.Q
Info:    routing  2.68  3.07 Net active (111,53) -> (80,32)
Info:      setup  0.00  6.36 Source s1_col_TRELLIS_FF_Q_10.DI
Info: 1.73 ns logic, 4.63 ns routing
```

This path, from the active flag through the scan start into the first
column of the search, did not change in this work. The block RAMs move the
placement, and `active` now sits 30 columns from the scan.

Seed 2 fails at 164.93 MHz on the current-block read row, which now goes
from the refinement step through its decrement straight into the block RAM
address (4.67 ns of routing). A registered copy of the row beside the RAM,
taken from the next step, would remove it. It was not done.

## Not done

- The matcher has no error count output, so its corrected and uncorrectable
  reads are not counted.
- The whole design was not synthesized or packed with this change.
- 167 MHz is not met on every seed (see above). A copy of `active` next to
  the scan was not tried.
