#!/usr/bin/env python3
"""Link frames and the items the receiver must deliver for them."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))
from models.ff.formats import (LINK_COMMA, LINK_IDLE, LinkStub, build_link_frame,  # noqa: E402
                               crc16, header_fields)

ITEM_HEADER, ITEM_CAND, ITEM_STUB, ITEM_END = range(4)


def expected_items(words):
    """Items of one frame in the order the deframer pushes them."""
    items = []
    sync_ok, event, ncand = header_fields(words[0])
    items.append((ITEM_HEADER, (event << 4) | ncand))
    format_ok = sync_ok
    stopped = not sync_ok
    cands_left, stubs_left, second, first, total = ncand, 0, False, 0, 0
    for w in range(1, 142):
        word = words[w]
        if stopped:
            continue
        if stubs_left:
            if second:
                items.append((ITEM_STUB, (first << 24) | word))
                if first >> 21 > 5:
                    format_ok = False
                stubs_left -= 1
                total += 1
            else:
                first = word
            second = not second
        elif cands_left:
            if word >> 22 == 0b11 and (word >> 8) & 0x3FFF == 0:
                items.append((ITEM_CAND, word & 0xFF))
                stubs_left = word & 0xFF
                cands_left -= 1
            else:
                format_ok, stopped = False, True
        elif word != LINK_IDLE:
            format_ok, stopped = False, True
    if words[142] != LINK_COMMA or stubs_left or cands_left:
        format_ok = False
    crc_ok = crc16(words[:143], 24) == words[143] & 0xFFFF
    format_ok = format_ok and (words[143] >> 16) == total
    frame_ok = crc_ok and format_ok
    items.append((ITEM_END, (total << 8) | (frame_ok << 2) | (crc_ok << 1) | format_ok))
    return items, frame_ok


def random_frame(rng, event):
    candidates = []
    stubs = rng.randint(0, 70)
    while stubs > 0 and len(candidates) < 15:
        n = min(stubs, rng.randint(1, 12))
        cand = [LinkStub(layer=rng.randint(0, 5), module_id=rng.randint(0, 511),
                         local_x=rng.randint(-4096, 4095), local_z=rng.randint(-512, 511),
                         bend=rng.randint(-16, 15)) for _ in range(n)]
        if len(candidates) + 1 + 2 * (sum(len(c) for c in candidates) + n) > 141:
            break
        candidates.append(cand)
        stubs -= n
    return build_link_frame(event, candidates)


def reseal(words):
    words[143] = (words[143] & 0xFF0000) | crc16(words[:143], 24)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=120)
    parser.add_argument("--crc-error", type=int, nargs="*", default=[16])
    parser.add_argument("--format-error", type=int, nargs="*", default=[20, 23, 25])
    parser.add_argument("--crc-burst", type=int, default=30, help="first of four consecutive CRC errors")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    crc_slots = set(args.crc_error) | set(range(args.crc_burst, args.crc_burst + 4))
    words_out, items_out = [], []
    good = 0
    for slot in range(args.slots):
        words = random_frame(rng, slot & 0xFF)
        if slot in args.format_error:
            kind = args.format_error.index(slot) % 3
            if kind == 0:
                words[143] ^= 1 << 16               # wrong stub total
            elif kind == 1:
                words[141] = 0x000001               # data in an idle word
            else:
                words = random_frame(rng, slot & 0xFF)
                while (words[1] & 0xFF) == 0 or words[0] & 0xF == 0:
                    words = random_frame(rng, slot & 0xFF)
                words[2] |= 0b110 << 21             # layer 6 or 7
            reseal(words)
        if slot in crc_slots:
            words[rng.randint(1, 141)] ^= 1 << rng.randint(0, 23)
        items, frame_ok = expected_items(words)
        good += frame_ok
        words_out.extend(words)
        items_out.extend((slot, kind, payload) for kind, payload in items)

    with open(os.path.join(args.out, "words.hex"), "w") as f:
        f.writelines(f"{w:06x}\n" for w in words_out)
    with open(os.path.join(args.out, "items.hex"), "w") as f:
        f.writelines(f"{slot:04x}{kind:01x}{payload:012x}\n" for slot, kind, payload in items_out)
    with open(os.path.join(args.out, "sizes.txt"), "w") as f:
        f.write(f"{args.slots} {len(items_out)}\n")
    print(f"frames: {args.slots} slots, {good} good, {len(items_out)} items in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
