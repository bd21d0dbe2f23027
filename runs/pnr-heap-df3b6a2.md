# Place of the whole image with the analytic placer, commit df3b6a2

The netlist of the CI run on commit df3b6a2 (83,161 LUT positions packed, 99.4%) was
placed with the command of `flow/pnr.sh` except for `--placer heap` in place of
`--placer static`, seed 7, to see whether the analytic placer's legaliser gets further than
the static placer's, which had not ended after more than an hour at 99.6%
(`runs/pnr-full-00edfda.md`).

## Result

The run failed within minutes, in the first iterations of the main analytic placement:

```
Info: 	          TRELLIS_FF:   55496/  83640    66%
Info: 	        TRELLIS_COMB:   83161/  83640    99%
Info: Creating initial analytic placement for 76399 cells, random placement wirelen = 9828317.
Info:     at initial placer iter 3, wirelen = 70096
Info: Running main analytical placer, max placement attempts per cell = 10000.
ERROR: Unable to find legal placement for cell 'dispatch.g_link[0].u_frame.u_filter.check_pair_TRELLIS_FF_Q_7' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

No placement, timing, hold, crossing figure or bitstream came from it.

## Cause and fix

With 99.4% of the LUT positions taken, nearly every slice is in use, and a flip-flop can
only join a slice whose clock, enable and reset match its own, so the legaliser found no
site for it. Both placers fail for the same reason: the image is too dense. The fix is the
one that `runs/pnr-full-00edfda.md` names, about a tenth less logic, mainly in the
dispatcher (27,201 positions out of context against 2,600 LUTs in the requirements' table)
and the fit engines (6,355 each). A larger cell-placement timeout was not tried, because
the density and not the search is what fails.
