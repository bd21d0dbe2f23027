# CI check wrapper and the known-miss list

`make test` runs every check through `flow/check.sh`, which holds the check's exit
code against `tests/cases/known_failures.txt`. A listed check that fails is reported
as a known miss, and one that passes fails the run, so the list cannot go stale. A
listed miss may name the exit code it fails with (`exit=N`), so that another failure
of the same check is not hidden; `flow/utilization.py` exits 3 only when the design
packs but exceeds the device.

The wrapper was run on commands with known outcomes before use:

| Listed | Command exit | Verdict | Wrapper exit |
|---|---|---|---|
| `a exit=3` | 3 | KNOWN MISS | 0 |
| `a exit=3` | 1 | FAIL, the listed miss expects exit 3 | 1 |
| `a exit=3` | 0 | UNEXPECTED PASS | 1 |
| `b` | 1 | KNOWN MISS | 0 |
| not listed | 1 | FAIL | 1 |
| not listed | 0 | pass | 0 |

The planted-fault runner `flow/mutate.py` was run on the drawn table before it went
into CI: rows 1, 3 and 5 were caught by `make pins`, the scorer and the transmitter
benches. Row 4 was missed and is listed as equivalent with its argument (the reset
value it changes is never read). Row 2 was missed on the conversion RTL of 09:20 and
caught on the conversion RTL of 10:20, after the conversion unit was reworked, so the
fault is no longer equivalent and stays in the table.
