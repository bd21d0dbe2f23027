#!/usr/bin/env python3
"""Write a vector folder of random frames for the testbench plumbing test."""

import argparse
import os
import random


def crc16(words, width):
    crc = 0xFFFF
    for word in words:
        for i in range(width - 1, -1, -1):
            feedback = ((crc >> 15) ^ (word >> i)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def input_frame(rng, event, bad_crc):
    p = (event << 4) | 3
    header = 0
    for lane in range(6):
        header |= ((0b10 << 2) | ((p >> (2 * lane)) & 3)) << (4 * lane)
    words = [header] + [rng.getrandbits(24) for _ in range(141)] + [0xCCCCCC]
    crc = crc16(words, 24)
    if bad_crc:
        crc ^= 0x0001
    return words + [(40 << 16) | crc]


def output_frame(rng, link, event):
    words = [0x2BC, (link << 9) | event, 17, 0] + [rng.getrandbits(10) for _ in range(136)] + [0, 0]
    crc = crc16(words, 10)
    return words + [crc >> 8, crc & 0xFF]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--slots", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Write the input links, one CRC error on link 2
    for link in range(4):
        with open(os.path.join(args.out, f"link{link}.hex"), "w") as f:
            for slot in range(args.slots):
                for word in input_frame(rng, slot & 0xFF, link == 2 and slot == 9):
                    f.write(f"{word:06x}\n")

    # Write the output frames and the expectation
    for link in range(2):
        with open(os.path.join(args.out, f"out{link}.hex"), "w") as f:
            for slot in range(args.slots):
                for word in output_frame(rng, link, slot & 0xFF):
                    f.write(f"{word:03x}\n")
    with open(os.path.join(args.out, "expect.txt"), "w") as f:
        for slot in range(args.slots):
            f.write(f"{slot} {slot & 0xFF} {'skip' if slot < 5 else 'exact'}\n")
    with open(os.path.join(args.out, "tables.txt"), "w") as f:
        for i in range(64):
            f.write(f"{0x02000 + i:05x} {rng.getrandbits(32):08x}\n")
    with open(os.path.join(args.out, "counters.txt"), "w") as f:
        f.write("")
    with open(os.path.join(args.out, "scenario.txt"), "w") as f:
        f.write("# plumbing test\n"
                "skew 1 3\nskew 2 7\nlink_phase 3 -900\nlane_skew 0 2 -2\nlane_skew 3 5 3\n"
                "wander 1 300 4000 sine\nwander 2 250 2500 triangle\n"
                "align 2\nstart 5\ncrc_error 9 2\n"
                f"write 8 02000 12345678 refused\nstop {args.slots - 2}\n"
                f"write {args.slots - 1} 02001 00000001 ok\n")
    print(f"wrote {args.slots} slots to {args.out}")


if __name__ == "__main__":
    main()
