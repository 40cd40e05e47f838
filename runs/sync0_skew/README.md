# SYNC0 skew across the lanes in the run state

*Lane training* in the user guide promises that SYNC0 words more than 3 words
apart across the lanes make the receiver retrain at once, and that the loss
of alignment aborts the front-end frame in flight. The receiver measures the
skew only in the deskew step after training. In the run state a line starts
at the first word slot in which not every lane carries the training word, so
a late lane's last words start a second line, and the lanes' mismatch is an
ordinary line error that waits for the consecutive-error rules.

The cases are in the sensor receiver's specification testbench
(`tb/sensor_spec`, `make spec-sensor`, Verilator), beside the other training
cases. The sensor lanes have no skew of their own, so a skew of N words is N
word slots on the wire. After training, a subframe-0 header starts a frame
and rows 0 to 3 are good. Row 4 is sent with lane 6 offset, and the other
lanes send the training word in the slots outside their own line. Rows 5 to
7 are good, 24 training words apart as every line.

| Case | Lane 6 | Expected |
|---|---|---|
| `skew_late4` | 4 words after the others | `rx_aligned` falls once, before row 5 is sent; no row after row 4 reaches the core; after 5,000 training words the next subframe-0 header and its 16 rows arrive clean |
| `skew_early4` | 4 words before the others | the same |
| `skew_late8` | 8 words after the others | the same |
| `skew_late3` | 3 words after the others | `rx_aligned` does not fall; rows 0 to 3 clean and row 4 with its line error |
| `skew_early3` | 3 words before the others | the same |

Row 4 itself may reach the core with its line error, in full or cut short by
the retraining, since the frame is aborted. For 3 words the documents promise
only the line error of row 4 and no retraining at once, so the events after
row 4 are listed and not checked.

## Result on the present RTL

The three cases above 3 words fail, and the two of 3 words pass.

```
skew_late4 +phase=0.2: FAIL
FAIL 136628000 ns: row 5 reached the core while no line is expected
FAIL 143188000 ns: row 6 reached the core while no line is expected
FAIL 149748000 ns: row 7 reached the core while no line is expected
FAIL 156308000 ns: row 8 reached the core while no line is expected
FAIL 366708000 ns: header subframe 0 frame 8 error 1, expected 0 8 0
FAIL 518367000 ns: rx_aligned fell 0 times, expected once
skew_late8 +phase=0.4: FAIL
FAIL 136628000 ns: row 5 reached the core while no line is expected
FAIL 149588000 ns: header subframe 6 frame 3122 error 1, expected 0 8 0
skew_late3 +phase=0.5: pass
sensor_spec: 8 passed, 3 failed
```

The times are printed in picoseconds. With 4 words, the late lane's last
words start a line that runs into row 5, so the receiver delivers four rows
numbered 5 to 8 after the skewed one and does not retrain. The next header,
sent while the receiver still expects image rows, is delivered with its
error. With 8 words, a payload word of row 5 is taken as a line code, and
four headers follow, the first with an error. `skew_early4` fails with the
same lines as `skew_late4`.

The events after row 4 in both 3-word cases were `5e h6e 0e 1e`: a row 5
with an error from the late lane's last 3 words, then a header with an error
framed out of row 5's payload, which aborts the frame, and rows 0 and 1 with
errors. No retraining followed within the case.

| Case | Before the mend | After the mend |
|---|---|---|
| `skew_late4` | fail, no retraining, rows 5 to 8 delivered | pass, alignment lost 168 words into the skewed line |
| `skew_early4` | fail, the same | pass, the same |
| `skew_late8` | fail, no retraining, row 5 and four headers delivered | pass |
| `skew_late3` | pass | pass, events after row 4 unchanged |
| `skew_early3` | pass | pass, the same |

On the mended receiver, which times every lane's line start against the
first lane's and retrains at the end of the line in flight, `make spec-sensor`
gives 11 passed and 0 failed. The skewed line itself reaches the core whole
with its error, and no row after it does.

The five cases first made Verilator write one coroutine of 322,000 lines,
because it inlines a whole case at every call site, and gcc had not compiled
it after 13 minutes. The skew cases now share one call site, and the build
and all 11 runs take 3 minutes.

## Not checked

The cases give the sensor lanes no skew of their own, so they do not decide
whether the 3 words are counted on the lanes as received or after the
deskew. The header that a 3-word skew makes out of payload words is not
covered by any document and is not checked.
