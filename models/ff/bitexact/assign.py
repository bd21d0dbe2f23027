# Work assignment, merge timing and fit issue

from dataclasses import dataclass

from ..formats import Part

NUM_ENGINES = 8
BUDGET = 104
T_SCAN_START = 56
D_SCAN = 12
T_FIT_WINDOW = 100
FIT_SPACING = 4
T_FIT_LAST = 204
NUM_FIT = 4


@dataclass
class WorkPart:
    engine: int
    order: int
    first_seed: int             # first seed of the range in the candidate's full seed list
    num_seeds: int              # range length, ending on a passing seed
    last_tests: int             # tests issued for the last seed
    cut: bool                   # last seed cut by the budget
    start: int                  # engine charge before the part
    end: int                    # engine charge after the part
    n_inner: int                # inner stub loads charged
    seed_mask: int = 0          # passing seeds of the range, bit s for seed s of the full list
    last_part: bool = False
    event_end: bool = False


def assign(candidates, budget=BUDGET, engines=NUM_ENGINES):
    """Assign the passing seeds to engines. Sets cand.truncated and returns the parts in issue order."""
    parts = []
    engine, used = 0, 0
    cut = False

    def emit(cand, numbers, first, last, tests, was_cut, start, end):
        mask = 0
        for s in range(first, last + 1):
            mask |= 1 << numbers[s]
        parts.append(WorkPart(engine, cand.order, numbers[first], numbers[last] - numbers[first] + 1,
                              tests, was_cut, start, end, cand.n_inner, mask))

    for cand in candidates:
        numbers = [k for k, seed in enumerate(cand.seeds) if seed.passed] if cand.workable else []
        if not numbers:
            continue
        if cut:
            cand.truncated = True
            continue
        tests = [len(cand.seeds[k].tested) for k in numbers]
        n = cand.n_inner
        s = 0
        while s < len(numbers):
            if engine == engines:
                cand.truncated = True
                cut = True
                break

            # Move on when the next seed and a load do not fit, or cut it on the last engine
            if used + n + tests[s] > budget:
                if engine == engines - 1 and used + n < budget:
                    emit(cand, numbers, s, s, budget - used - n, True, used, budget)
                    used = budget
                    cand.truncated = True
                    cut = True
                    break
                engine, used = engine + 1, 0
                continue

            # Take whole seeds while they fit
            start = used
            used += n
            first = s
            while s < len(numbers) and used + tests[s] <= budget:
                used += tests[s]
                s += 1
            if s < len(numbers) and engine == engines - 1 and used < budget:
                emit(cand, numbers, first, s, budget - used, True, start, budget)
                used = budget
                cand.truncated = True
                cut = True
                break
            emit(cand, numbers, first, s - 1, tests[s - 1], False, start, used)
    last_of_candidate = {}
    last_of_engine = {}
    for k, part in enumerate(parts):
        last_of_candidate[part.order] = k
        last_of_engine[part.engine] = k
    for k in last_of_candidate.values():
        parts[k].last_part = True
    for k in last_of_engine.values():
        parts[k].event_end = True
    return parts


def part_record(part, cand, slot_tag):
    """The part_t record of a work part."""
    return Part(slot_tag=slot_tag & 3, order=cand.order, link=cand.link, index=cand.index,
                base_inner=cand.base_inner, n_inner=cand.n_inner, outer_base=cand.outer_base,
                n_outer=cand.n_outer, outer_seeds=cand.outer_seeds, first_seed=part.first_seed,
                num_seeds=part.num_seeds, last_tests=part.last_tests, seed_mask=part.seed_mask,
                last_part=int(part.last_part), capped=int(cand.capped), truncated=int(part.cut),
                event_end=int(part.event_end))


def engine_charge(parts, engines=NUM_ENGINES):
    charge = [0] * engines
    for part in parts:
        charge[part.engine] = max(charge[part.engine], part.end)
    return charge


def ready_times(parts):
    """Cycle at which each candidate's merged result is ready, by order."""
    ready = {}
    for part in parts:
        ready[part.order] = max(ready.get(part.order, 0), T_SCAN_START + part.end + D_SCAN)
    return ready


def fit_issue(survivors, event_number=0):
    """survivors: list of (ready, order). Returns {order: (issue cycle, fit engine)} and not fitted orders.

    Fits go out on a grid of 27 slots, 4 cycles apart from T_FIT_WINDOW; slot k of event v has the
    absolute index 27 v + k, which picks the fit engine.
    """
    slots = (T_FIT_LAST - T_FIT_WINDOW) // FIT_SPACING + 1
    issued = {}
    not_fitted = []
    previous = -1
    for ready, order in sorted(survivors):
        k = max(previous + 1, -(-(ready - T_FIT_WINDOW) // FIT_SPACING), 0)
        if k < slots:
            previous = k
            issued[order] = (T_FIT_WINDOW + FIT_SPACING * k, (slots * event_number + k) % NUM_FIT)
        else:
            previous = slots
            not_fitted.append(order)
    return issued, not_fitted
