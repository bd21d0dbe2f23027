#!/usr/bin/env python3
"""Compare the scorer reference with the bit-exact model, including the table decoding."""

import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.abspath(os.path.join(here, "..", "..", "..")))

import ref_scorer  # noqa: E402
from models.ff.bitexact import score as model  # noqa: E402
from models.ff.formats import TREE_BASE  # noqa: E402


def main():
    mismatches = 0
    checked = 0
    for case in ref_scorer.CASES:
        rng = random.Random(11)
        forest = {"random": ((-16384, 16383), (-128, 127)), "ties": ((-2, 2), (-128, 127)),
                  "extreme_max": ((-16384, 16383), (127, 127)),
                  "extreme_min": ((-16384, 16383), (-128, -128)),
                  "gaps": ((-300, 300), (-128, 127)), "reset": ((-300, 300), (-128, 127))}[case]
        trees = ref_scorer.random_forest(rng, *forest)
        writes = ref_scorer.table_writes(trees, rng)
        decoded = model.forest_from_writes([(TREE_BASE + a, d) for a, d in writes])
        for _ in range(400):
            features = [rng.randint(-32768, 32767) if case != "ties" else rng.randint(-6, 5)
                        for _ in range(8)]
            ours = ref_scorer.score(features, trees)
            theirs = model.grade_sum(features, decoded)
            checked += 1
            if ours != theirs or ours >> 6 != model.grade(theirs):
                mismatches += 1
                if mismatches < 5:
                    print("%s: features %s: reference %d, model %d" % (case, features, ours, theirs))
    # Check the default forest on the example of the document
    six = [0] * 8
    six[7] = (3 << 13) | (6 << 10)
    default_sum = model.grade_sum(six, model.default_forest())
    if default_sum != 768:
        print("default forest: six-layer track graded %d, document says 768" % default_sum)
        mismatches += 1
    print("cross check with models.ff.bitexact.score: %d tracks, %d mismatches" % (checked, mismatches))
    return 1 if mismatches or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
