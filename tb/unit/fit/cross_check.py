#!/usr/bin/env python3
"""Compare the reference arithmetic with the bit-exact model's fit function."""

import argparse
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, "..", "..", ".."))
import fit_ref as F  # noqa: E402

FIELDS = ("mask", "rinv", "phi_ref", "tanl", "z0", "chi2_code")


def load(path):
    with open(os.path.join(path, "tables.hex")) as f:
        writes = [(int(line[:4], 16), int(line[4:12], 16)) for line in f if line.strip()]
    cands = []
    with open(os.path.join(path, "cands.hex")) as f:
        for line in f:
            word = int(line.strip()[2:], 16)
            cands.append(word)
    return writes, cands


def unpack_cand(word):
    stubs = []
    for layer in range(6):
        bits = (word >> (54 * layer)) & ((1 << 54) - 1)
        stubs.append(F.Stub(bits >> 51, (bits >> 50) & 1, F.to_signed(bits >> 45, 5),
                            (bits >> 31) & 0x3FFF, F.to_signed(bits >> 15, 16),
                            F.to_signed(bits, 15)))
    head = word >> 324
    mask = head & 0x3F
    cls = (head >> 8) & 3
    return mask, cls, stubs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", required=True)
    args = parser.parse_args()
    try:
        from models.ff.bitexact import fit as model
        from models.ff.formats import GStub, WEIGHT_BASE
    except Exception as error:  # the comparison cannot run
        print(f"FAIL bit-exact model comparison: cannot import the model ({error})")
        return 1

    status = 0
    for config in ("default", "random_tables"):
        path = os.path.join(args.vectors, config)
        writes, cands = load(path)
        tables = F.Tables()
        for address, word in writes:
            tables.write(address, word)
        try:
            model_tables = model.apply_writes(model.FitTables(),
                                              [(WEIGHT_BASE + a, w) for a, w in writes])
        except Exception as error:
            print(f"FAIL bit-exact model comparison {config}: table load ({error})")
            status = 1
            continue
        errors = {}
        checked = 0
        first = None
        for number, word in enumerate(cands):
            mask, cls, stubs = unpack_cand(word)
            cand = F.Cand(0, 0, 0, 0, cls, 0, 0, mask, stubs)
            mine = F.fit(cand, tables)
            gstubs = {layer: GStub(layer=layer, mtype=s.mtype, bend=s.bend, r=s.r, phi=s.phi,
                                   z=s.z)
                      for layer, s in enumerate(stubs) if (mask >> layer) & 1}
            try:
                theirs = model.fit(gstubs, model_tables, cls)
            except Exception as error:
                errors["exception"] = errors.get("exception", 0) + 1
                first = first or (number, str(error))
                continue
            checked += 1
            values = dict(mask=theirs.mask, rinv=theirs.rinv, phi_ref=theirs.phi_ref,
                          tanl=theirs.tanl, z0=theirs.z0, chi2_code=theirs.chi2_code)
            for name in FIELDS:
                if values[name] != mine[name]:
                    errors[name] = errors.get(name, 0) + 1
                    first = first or (number, name)
            for i in range(8):
                if (theirs.features[i] & 0xFFFF) != mine["feature"][i]:
                    errors[f"feature{i}"] = errors.get(f"feature{i}", 0) + 1
                    first = first or (number, f"feature{i}")
        if errors:
            detail = ", ".join(f"{k} {v}" for k, v in sorted(errors.items()))
            print(f"FAIL bit-exact model comparison {config}: {len(cands)} candidates, "
                  f"differences in {detail}; first at candidate {first}")
            status = 1
        else:
            print(f"PASS bit-exact model comparison {config}: {checked} candidates agree")
    return status


if __name__ == "__main__":
    sys.exit(main())
