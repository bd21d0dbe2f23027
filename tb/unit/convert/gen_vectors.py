#!/usr/bin/env python3
"""Geometry table, item stream and expected outputs for the conversion testbench."""

import argparse
import os
import random
import sys

import conv_ref

ITEM_HEADER, ITEM_CAND, ITEM_STUB, ITEM_END = range(4)

R_CORNERS = [2048, 2049, 4095, 4096, 8191, 8192, 12000, 16350, 16351, 16352, 16382, 16383]
R_ILLEGAL = [0, 1, 2, 100, 1024, 2047]
PHI_CORNERS = [-32768, -32767, -16384, -1, 0, 1, 16383, 32766, 32767]
ZMOD_CORNERS = [-16384, -16383, -1, 0, 1, 16382, 16383]
X_CORNERS = [-4096, -4095, -2048, -1, 0, 1, 2047, 4094, 4095]
ZLOC_CORNERS = [-512, -511, -1, 0, 1, 510, 511]
BEND_CORNERS = [-16, -15, -1, 0, 1, 15]


def signed_field(value, bits):
    return value & ((1 << bits) - 1)


def geometry(rng):
    entries = []
    for k in range(512):
        if k < len(R_CORNERS) * 4:
            r_mod = R_CORNERS[k % len(R_CORNERS)]
        elif k < len(R_CORNERS) * 4 + len(R_ILLEGAL):
            r_mod = R_ILLEGAL[k - len(R_CORNERS) * 4]
        else:
            r_mod = rng.randint(2048, 16383)
        phi_mod = PHI_CORNERS[k % len(PHI_CORNERS)] if k < 128 else rng.randint(-32768, 32767)
        z_mod = ZMOD_CORNERS[k % len(ZMOD_CORNERS)] if k < 128 else rng.randint(-16384, 16383)
        entries.append({"r_mod": r_mod, "phi_mod": phi_mod, "z_mod": z_mod, "mtype": rng.randint(0, 1)})
    return entries


def stub_payload(stub):
    return ((stub["layer"] << 45) | (stub["module_id"] << 36) | (signed_field(stub["local_x"], 13) << 23)
            | (signed_field(stub["local_z"], 10) << 13) | (signed_field(stub["bend"], 5) << 8)
            | stub["reserved"])


def gstub_payload(g):
    return ((g["layer"] << 51) | (g["mtype"] << 50) | (signed_field(g["bend"], 5) << 45) | (g["r"] << 31)
            | (signed_field(g["phi"], 16) << 15) | signed_field(g["z"], 15))


def stubs(rng, count):
    result = []
    # every table entry with every corner of local_x
    for module in range(512):
        for local_x in (X_CORNERS if module < 128 else X_CORNERS[::3]):
            result.append({"layer": rng.randint(0, 7), "module_id": module, "local_x": local_x,
                           "local_z": rng.choice(ZLOC_CORNERS), "bend": rng.choice(BEND_CORNERS),
                           "reserved": rng.randint(0, 255)})
    while len(result) < count:
        result.append({"layer": rng.randint(0, 7), "module_id": rng.randint(0, 511),
                       "local_x": rng.randint(-4096, 4095), "local_z": rng.randint(-512, 511),
                       "bend": rng.randint(-16, 15), "reserved": rng.randint(0, 255)})
    rng.shuffle(result)
    return result


def cross_check(entries, stub_list):
    """Compare the reference with the bit-exact model of the models package."""
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
    sys.path.insert(0, root)
    try:
        from models.ff.bitexact import convert as model_convert
        from models.ff.formats import Geom, LinkStub
    except ImportError as err:
        print(f"FAIL model cross-check: bit-exact model not importable ({err})")
        return False
    mismatches = 0
    for stub in stub_list:
        geom = entries[stub["module_id"]]
        ours = conv_ref.convert(geom, stub)
        link_stub = LinkStub(layer=stub["layer"], module_id=stub["module_id"], local_x=stub["local_x"],
                             local_z=stub["local_z"], bend=stub["bend"], reserved=stub["reserved"])
        theirs = model_convert.convert(link_stub, Geom(**geom))
        if gstub_payload(ours) != theirs.pack():
            if mismatches < 5:
                print(f"  mismatch: {stub} {geom}: reference {ours}, model {theirs}")
            mismatches += 1
    print(f"{'PASS' if mismatches == 0 else 'FAIL'} model cross-check: {len(stub_list)} stubs, "
          f"{mismatches} differ from models.ff.bitexact.convert")
    return mismatches == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stubs", type=int, default=20000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    entries = geometry(rng)
    with open(os.path.join(args.out, "geometry.hex"), "w") as f:
        for entry in entries:
            word0 = (signed_field(entry["phi_mod"], 16) << 14) | entry["r_mod"]
            word1 = (entry["mtype"] << 15) | signed_field(entry["z_mod"], 15)
            # garbage in the ignored top bits
            f.write(f"{word0 | (rng.randint(0, 3) << 30):08x}\n{word1 | (rng.randint(0, 0xFFFF) << 16):08x}\n")

    # interleave frame items between the stubs
    stub_list = stubs(rng, args.stubs)
    items = []
    expected = []
    for stub in stub_list:
        if rng.random() < 0.2:
            kind = rng.choice([ITEM_HEADER, ITEM_CAND, ITEM_END])
            payload = rng.getrandbits(48)
            items.append((kind << 48) | payload)
            expected.append((kind << 54) | payload)
        items.append((ITEM_STUB << 48) | stub_payload(stub))
        g = conv_ref.convert(entries[stub["module_id"]], stub)
        expected.append((ITEM_STUB << 54) | gstub_payload(g))
    with open(os.path.join(args.out, "items.hex"), "w") as f:
        f.writelines(f"{v:013x}\n" for v in items)
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        f.writelines(f"{v:014x}\n" for v in expected)
    with open(os.path.join(args.out, "count.txt"), "w") as f:
        f.write(f"{len(items)}\n")
    print(f"vectors: 512 geometry entries, {len(items)} items ({len(stub_list)} stubs) in {args.out}")

    return 0 if cross_check(entries, stub_list) else 1


if __name__ == "__main__":
    sys.exit(main())
