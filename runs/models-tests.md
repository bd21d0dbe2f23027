# Model unit tests, planted faults and cross-checks

The model tests ran on commit d186d84 with the uncommitted `models/` sources
(hash 6ed79205efac, as printed by the efficiency script) and the uncommitted
model tests.

Command: `python3 -m pytest -q tests/test_models_formats.py tests/test_models_scan.py tests/test_models_fit.py`

```
43 passed in 3.97s
```

## Changes in this round

The specification added the beam-spot seed filter, the order of tests within
a seed (outer stubs first), the inner-only load charge, part ranges with a
seed mask and the new stub layout of the engine banks. The tests that follow
these rules are new or were rewritten:

| Test | What it checks |
|---|---|
| `test_seed_filter_known_answers` | the filter arithmetic on both signs of `num` and of `dr`, the boundary at `z0_max` and one LSB below it, the 20 cm limit, equal radii |
| `test_seed_filter_reset_value_turns_the_filter_off` | `16'hFFFF` passes seeds that the arithmetic would fail (r = 2944 and 2945), and `16'hFFFE` still passes 2,187 barrel seed pairs up to 120 cm in z |
| `test_filter_limit_comes_from_the_table_image` | `z0_max` at `0x02040`, 16 bits, default 1280 |
| `test_float_filter_agrees_with_the_integer_filter` | the real-valued filter of the float model against the integer one on 4,000 random pairs |
| `test_seed_order_and_test_count` | outer stubs tested first, then layer 2 |
| `test_cut_seed_tests_outer_stubs_first` | a seed cut after 3 of its 4 tests reaches 2i3o, after 2 no class |
| `test_charge_counts_inner_stub_loads_only` | a (2,1,1)+4 candidate charges 4 loads and 22 tests |
| `test_failing_seeds_cost_nothing_and_set_the_mask` | ranges end on passing seeds, masks use the full seed list, a candidate without a passing seed gets no part and is never truncated |
| `test_scan_part_honours_the_mask` | masked seeds are never run, a mask that does not end on the range's last seed is refused |
| `test_bank_layout_inner_up_outer_down` | inner stubs from 0 up and outer stubs from 127 down per frame, slot tag above the index, a 70-stub frame |
| `test_part_records_follow_the_package` | the 107-bit `part_t` field order |
| `test_heavy_event_fills_every_engine` | 104 cycles on all eight engines, a seed cut on engine 7, one candidate cut whole, every seed passing |
| `test_review_event_does_not_truncate` | the review event with every seed passing: 639 tests, 81 loads, no truncation |
| `test_refit_keeps_the_first_fit_exponents` | a refit whose removal lowers the weight sum, known answer from the fit unit's reference |
| `test_frame_header_counts_the_whole_event` | word 2 counts both links and the dropped tracks |
| `test_slot_modes_around_faults` | the new modes around a processing reset |

The hand-worked assignment examples (alternation, split, truncation) were
worked again for the inner-only charge.

## Model changes besides the specification change

One fault of the first model was found, and the fit section changed twice
under it:

* Word 2 of an output frame counted the link's own tracks. The scoring
  section (track sorter) and the specification count the graded tracks of
  the whole event. The transmitter's cross-check
  (`tb/unit/tx/cross_models.py`) reported 274 mismatches in 160 events
  before the fix and 0 after it.
* The fit section now sets the weight exponent `ew` once per plane from the
  first fit, where the first model took it from each fit's own weight sum. A
  comparison with the fit unit's reference (`tb/unit/fit/fit_ref.py`, 20,000
  inputs, a script outside the repository) found 119 differences before the
  model followed it and 0 after.
* The fit section now sets `phi_c` and `z_c` to 0 for a fit with `mask` 0,
  where the first model took them from slot 0.
* The specification now makes `z0_max` = `16'hFFFF` turn the filter off. The
  model first computed the filter for that value too, which fails some seeds
  over the integer ranges (stubs at r = 2944 and 2945, 100 z LSBs apart).

The output frame parser read the track count from word 2. It now reads the
track slots up to the first empty one.

## Planted faults

A script outside the repository copies `models/` and the model tests into a
temporary folder, applies one edit at a time and expects the named test to
fail. It drew 61 faults (changed comparisons, constants, shifts, fields and
orders), 21 of them aimed at tests that are new in this round.

```
caught  test_models_scan.py::test_seed_filter_known_answers  (... return abs(num) <= z0_max * dr)
caught  test_models_scan.py::test_seed_filter_reset_value_turns_the_filter_off  (... if False:)
caught  test_models_scan.py::test_scan_part_honours_the_mask  (... if False:)
caught  test_models_scan.py::test_failing_seeds_cost_nothing_and_set_the_mask  (... mask |= 1 << s)
caught  test_models_fit.py::test_refit_keeps_the_first_fit_exponents  (... weight_exponent(final, w, gain_phi))
MISSED  test_models_formats.py::test_output_frame  (... for slot in range(words[2] & 0x3F):)
MISSED  test_models_scan.py::test_heavy_event_fills_every_engine  (... [2, 1, 1, 1, 1, 0]])
59 of 61 planted faults caught
```

Both missed faults are equivalent for what the tests can see. The parser
stops at the first empty track slot, so a loop bound from word 2 (never below
the link's track count) reads the same tracks. The changed heavy candidate
is the one that the cut removes whole, so its shape does not matter as long
as it has a passing seed. A second fault in the heavy recipe (a candidate
before the cut) and one that deletes the parser's stop were drawn instead and
are caught.

## Cross-checks with the unit references

| Check | Inputs | Differ |
|---|---|---|
| `tb/unit/convert/gen_vectors.py` against `bitexact.convert` | 20,000 stubs | 0 |
| fit reference against `bitexact.fit` (script outside the repository) | 20,000 candidates | 0 |
| `tb/unit/scorer/cross_models.py` against `bitexact.score` | 2,400 tracks | 0 |
| `tb/unit/tx/cross_models.py` against `bitexact.output` | 160 events | 0 |

## Vectors

The vectors of every case were written again into the build folder. The
directed cases still do what they are meant to:

| Case | Slots | Result |
|---|---|---|
| `heavy` | 6 to 8, 12 | charges 104 on all eight engines, seed cut on engine 7 after 1 of its tests, 2 candidates truncated |
| `split` | 6 to 8 | the third candidate split over engines 0 and 1 |
| `split` | 10 to 12 | review event, 6 split candidates, no truncation |
| `alternation` | 6 to 9, 12, 13 | charges 104, 97 and 97, two split candidates, no truncation |
| `imbalance` | 6, 13 | 25 tracks, 17 on link 0 |
| `proc_reset` | 8 to 29 | 8 slots full or nodata, 4 slots empty or nodata, 10 slots either |
| `rate` | 3,000 | 2,995 exact, no truncation, mean charge 35.2%, busiest event 637 cycles |

## Not covered

The model and the unit references were written from the same sections, so a
fault in a section itself is caught only where a test checks a figure of the
physics (the curvature of generated tracks, the conversion accuracy table).
The scan and dispatcher unit testbenches still build the first `part_t`
layout from the model and were not run in this round, and the top-level
testbench was not run on the new vectors. The `rate` vectors were written
before the `16'hFFFF` change, which does not touch a case that loads 1280.
The processing-reset modes assume that every link relocks in the same slot.
