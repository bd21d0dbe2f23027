# Model efficiency and load, 10,000 events

The bit-exact and floating-point models ran the same 10,000 generated events
(seed 20261221, 6 processes) twice: once under the first specification and
once under the current one, which adds the beam-spot seed filter, charges
only the inner stub loads and lists the outer stubs first in a seed's tests.

Command: `python3 -m models.ff.efficiency --events 10000 --out DIR`

| Run | Tree | Model sources (hash printed by the script) |
|---|---|---|
| before | commit e826954, `models/` uncommitted | 48c5d293ffe8 |
| after | commit d186d84, `models/` uncommitted | 6ed79205efac |

The event sample is the same in both runs (119,832 reconstructable tracks,
18.07 candidates and 145.9 stubs per event), because the generator did not
change.

The "after" run was repeated on commit 28bb1c9, in which `models/` is committed
unchanged, with the same command and seed. It took 59 s and gave every figure
below digit for digit (efficiency 0.9998 and 0.9976, difference 0.2170 points,
scan load 0.3514, fit and scorer load 0.5582). The figures in the README name
that commit.

## Result

```
efficiency_float           0.9998
efficiency_exact           0.9976
difference_points          0.2170
scan_load                  0.3514
scan_demand                0.3432
seeds_passing              0.4774
fit_load                   0.5582
scorer_load                0.5582
truncated_candidates       0.0000
truncated_events           0.0000
not_fitted_per_event       0.0017
efficiency: PASS
```

| Figure | Before | After | Target |
|---|---|---|---|
| Float model efficiency | 99.99% | 99.98% | |
| Bit-exact model efficiency | 91.37% | 99.76% | |
| Difference | 8.61 points | 0.22 points | 0.5 points |
| Scan load (charged cycles / 864) | 75.4% | 35.1% | under 75% |
| Scan demand without a budget | 79.5% | 34.3% | |
| Fit engine load | 50.1% | 55.8% | under 75% |
| Scorer load | 50.1% | 55.8% | under 75% |
| Events with a truncated candidate | 35.0% | 0 | |
| Candidates truncated | 11.4% | 0 | |
| Survivors not fitted per event | 0.0001 | 0.0017 | |
| Tracks per event, bit-exact | 13.52 | 15.07 | |

All four targets are met after the change. Before it, the efficiency
difference and the scan load failed.

## Cause and fix

Before the change, the scan work grew with the product of the inner-layer
stub counts, and 25% of the events needed more than the 832 cycles of eight
engines. The cut on engine 7 then removed every later candidate of the event,
so the bit-exact model lost 8.6 points.

The beam-spot filter drops every seed whose r-z line misses |z| <= 20 cm at
r = 0. Road stubs of other particles are spread along the whole barrel, so
52% of the seeds fail it, and a failed seed costs no cycle. Only inner stubs
are loaded into the seed store, so the outer stubs no longer add to the
charge. Together the two changes bring the demand from 79.5% to 34.3%. The
charged load (35.1%) is now above the demand, because a split candidate loads
its inner stubs again on the next engine. The busiest event charged 691 of
the 832 cycles, and the 99.9th percentile of the event charge is 69% of 864.

The fit and scorer loads rose from 50.1% to 55.8% because the heavy events
now give their tracks instead of being truncated.

## Remaining difference

The 0.22 points are not from the budget. A script outside the repository
sorted the tracks that the float model finds and the bit-exact model misses,
over the first 3,000 events of the same sample:

| Cause | Tracks |
|---|---|
| candidate capped (24 stubs, 4 per inner layer) | 77 |
| no class in the bit-exact scan | 1 |
| survivor outside the fit issue window | 1 |

The float model has no caps, so the caps account for almost the whole
difference. No track in these events was lost because the integer filter
rejected a seed that the float filter kept.

## Directed events

The review event of the design review (nine (1,1,1)+2 and nine (2,2,2)+5
candidates, 144 stubs, 639 tests, all seeds passing) now charges 756 cycles
(81 inner loads, 639 tests and six reloads of split candidates) and
truncates nothing. Its test,
`tests/test_models_scan.py::test_review_event_does_not_truncate`, passes.

## Not checked

The generator's event mix is a model choice (see the generated events in the
models section of the documentation). The share of road stubs on inner
layers and the spread of road stubs in z decide both the scan load and the
fraction of seeds that the filter removes, and no measured track-finder
output was available to compare with. Generated tracks have |z0| with a 5 cm
spread, so the 20 cm limit loses almost none of them. A real luminous region
with a longer tail would lose more. The efficiency counts only barrel tracks
of pT 3 GeV and above.
