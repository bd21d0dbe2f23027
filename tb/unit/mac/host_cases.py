#!/usr/bin/env python3
"""Directed cases of the host MAC: stimulus for the testbench and the check of its output."""

import argparse
import json
import random
import sys
from pathlib import Path

import host_model as hm

# Testbench commands
FRAME, IDLE, AWAIT, PROC_RESET, MAC_RESET, BUS_WAIT, READY_WAIT, END = 1, 2, 3, 4, 5, 6, 7, 9

PREAMBLE = bytes([0x55] * 7 + [0xD5])


class Case:
    def __init__(self):
        self.data = bytearray()
        self.script = []
        self.plan = []
        self.responses = 0

    def send(self, frame, outcome, error_at=None, preamble=PREAMBLE, gap=16, wait=True):
        """Send a frame and note what the MAC must do with it. A host waits
        for each response before it sends the next request."""
        offset = len(self.data)
        self.data += preamble + frame
        self.script.append((FRAME, offset, len(preamble) + len(frame),
                            0 if error_at is None else error_at + len(preamble) + 1))
        self.plan.append({"frame": frame.hex(), "outcome": outcome})
        if outcome in ("run", "cut", "arp"):
            self.responses += 1
        if gap:
            self.script.append((IDLE, gap, 0, 0))
        if wait and outcome in ("run", "cut", "arp"):
            self.wait_responses()

    def wait_responses(self):
        self.script.append((AWAIT, self.responses, 0, 0))

    def idle(self, cycles):
        self.script.append((IDLE, cycles, 0, 0))

    def proc_reset(self, delay, length):
        self.script.append((PROC_RESET, delay, length, 0))

    def mac_reset(self, length, delay=0):
        self.script.append((MAC_RESET, delay, length, 0))
        self.plan.append({"mac_reset": True})

    def bus_wait(self, cycles):
        self.script.append((BUS_WAIT, cycles, 0, 0))

    def ready_wait(self, cycles):
        self.script.append((READY_WAIT, cycles, 0, 0))

    def write(self, out):
        self.script.append((END, 0, 0, 0))
        out.mkdir(parents=True, exist_ok=True)
        (out / "bytes.hex").write_text("".join(f"{b:02x}\n" for b in self.data) or "00\n")
        (out / "script.txt").write_text("".join(f"{a} {b} {c} {d}\n" for a, b, c, d in self.script))
        (out / "plan.json").write_text(json.dumps(self.plan, indent=1))


def entries_random(rng, count, span=64):
    return [(rng.random() < 0.5, rng.randrange(span), rng.getrandbits(32)) for _ in range(count)]


def open_session(case, tag):
    case.send(hm.request_frame(tag, 0, []), "run")


# Cases

def case_arp(case, rng):
    case.send(hm.arp_request(hm.OWN_IP), "arp")
    case.send(hm.arp_request(bytes([192, 168, 70, 106])), "drop")
    case.send(hm.arp_request(hm.OWN_IP, dst=hm.OWN_MAC), "arp")
    case.send(hm.arp_request(hm.OWN_IP, dst=bytes.fromhex("020000000099")), "drop")
    case.wait_responses()


def case_request(case, rng):
    open_session(case, 0x1234)
    case.send(hm.request_frame(0x1234, 1, [(1, 5, 0xDEADBEEF), (0, 5, 0), (0, 6, 0),
                                           (1, 0x80001, 0x55), (0, 0x80002, 0)]), "run")
    case.wait_responses()
    case.ready_wait(3)
    case.send(hm.request_frame(0x1234, 2, entries_random(rng, 128)), "run")
    case.ready_wait(0)
    case.send(hm.request_frame(0x1234, 3, []), "run")
    case.send(hm.request_frame(0x1234, 4, [(0, 5, 0)], dst_mac=hm.BROADCAST), "run")
    case.wait_responses()


def case_bad_crc(case, rng):
    open_session(case, 7)
    frame = hm.request_frame(7, 1, [(1, 9, 0x11111111)])
    bad = bytearray(frame)
    bad[-1] ^= 0x80
    case.send(bytes(bad), "bad_crc")
    case.send(hm.request_frame(7, 1, [(1, 9, 0x22222222)], bad_checksum=False)[:-4] + bytes(4),
              "bad_crc")
    case.send(frame, "run")
    case.send(frame, "drop", error_at=30)
    case.wait_responses()


def case_bad_ip_checksum(case, rng):
    open_session(case, 7)
    case.send(hm.request_frame(7, 1, [(1, 9, 1)], bad_checksum=True), "drop")
    case.send(hm.request_frame(7, 1, [(1, 9, 2)]), "run")
    case.wait_responses()


def case_wrong_port(case, rng):
    open_session(case, 7)
    case.send(hm.request_frame(7, 1, [(1, 9, 1)], dst_port=17991), "drop")
    case.send(hm.request_frame(7, 1, [(1, 9, 1)], dst_ip=bytes([192, 168, 70, 106])), "drop")
    case.send(hm.request_frame(7, 1, [(1, 9, 1)], dst_mac=bytes.fromhex("024646000006")), "drop")
    case.send(hm.request_frame(7, 1, [(1, 9, 1)], flags=0x2000), "drop")
    case.send(hm.request_frame(7, 1, [(1, 9, 1)], flags=0x0001), "drop")
    case.send(hm.request_frame(7, 1, [(1, 9, 1)], protocol=6), "drop")
    case.send(hm.request_frame(7, 1, [(1, 9, 1)], version_ihl=0x46), "drop")
    case.send(hm.ethernet(hm.OWN_MAC, hm.PEER_MAC, 0x86DD, bytes(46)), "drop")
    case.send(hm.request_frame(7, 1, [(1, 9, 3)]), "run")
    case.wait_responses()


def case_repeat(case, rng):
    open_session(case, 0x55AA)
    first = hm.request_frame(0x55AA, 1, entries_random(rng, 6))
    case.send(first, "run")
    case.wait_responses()
    case.send(first, "run")
    case.send(hm.request_frame(0x55AA, 1, [(1, 3, 3)]), "run")
    case.wait_responses()
    case.send(hm.request_frame(0x55AA, 2, entries_random(rng, 3)), "run")
    case.wait_responses()


def case_late_duplicate(case, rng):
    # Messages model, the plan's rules: a late copy of request 1 after request 2 ran
    open_session(case, 0x0101)
    first = hm.request_frame(0x0101, 1, [(1, 20, 0xA), (0, 20, 0)])
    case.send(first, "run")
    case.wait_responses()
    case.send(hm.request_frame(0x0101, 2, [(1, 20, 0xB)]), "run")
    case.wait_responses()
    case.send(first, "run")
    case.send(hm.request_frame(0x0101, 4, [(1, 20, 0xC)]), "run")
    case.send(hm.request_frame(0x0101, 3, [(0, 20, 0)]), "run")
    case.wait_responses()


def case_late_open(case, rng):
    # Messages model, number 0 reset without a tag: a late copy of the open
    open_session(case, 0x0202)
    retry = hm.request_frame(0x0202, 1, [(1, 21, 0xA)])
    case.send(retry, "run")
    case.wait_responses()
    open_session(case, 0x0202)
    case.send(retry, "run")
    case.wait_responses()


def case_open_reuse(case, rng):
    # Messages model, open with the current tag always answered: a restart reuses the tag
    open_session(case, 0x0303)
    case.send(hm.request_frame(0x0303, 1, [(1, 22, 0xA)]), "run")
    case.wait_responses()
    open_session(case, 0x0303)
    case.send(hm.request_frame(0x0303, 1, [(1, 22, 0xB)]), "run")
    case.wait_responses()
    open_session(case, 0x0304)
    case.send(hm.request_frame(0x0304, 1, [(1, 22, 0xB), (0, 22, 0)]), "run")
    open_session(case, 0x0304)
    case.wait_responses()


def case_busy(case, rng):
    # Pipeline model without the stall: a retry while the original waits for the bus
    open_session(case, 0x0404)
    case.wait_responses()
    case.bus_wait(40)
    first = hm.request_frame(0x0404, 1, entries_random(rng, 128))
    case.send(first, "run", gap=200, wait=False)
    case.send(first, "busy", gap=200)
    case.send(hm.request_frame(0x0404, 2, [(1, 1, 1)]), "busy")
    case.send(hm.arp_request(hm.OWN_IP), "arp", wait=False)
    case.wait_responses()
    case.bus_wait(0)
    case.send(first, "run")
    case.wait_responses()


def case_errors(case, rng):
    case.send(hm.request_frame(0x0505, 1, [(1, 1, 1)]), "run")
    case.send(hm.request_frame(0x0505, 0, [(1, 1, 1)]), "run")
    open_session(case, 0x0505)
    case.send(hm.request_frame(0x0506, 1, [(1, 1, 1)]), "run")
    case.send(hm.request_frame(0x0505, 2, [(1, 1, 1)]), "run")
    case.send(hm.request_frame(0x0505, 1, [(1, 1, 1)], count=2), "run")
    case.send(hm.request_frame(0x0505, 1, entries_random(rng, 129)), "run")
    case.send(hm.request_frame(0x0505, 1, [(1, 1, 1), (1, 2, 2)], count=1), "run")
    case.send(hm.ethernet(hm.OWN_MAC, hm.PEER_MAC, 0x0800,
                          hm.ipv4_udp(hm.PEER_IP, hm.OWN_IP, hm.PEER_PORT, hm.HOST_PORT,
                                      bytes(4))), "drop")
    case.send(hm.request_frame(0x0505, 1, [(1, 1, 7)]), "run")
    case.wait_responses()


def case_proc_reset(case, rng):
    open_session(case, 0x0606)
    case.wait_responses()
    # A request while the processing side is in reset is dropped. It is not
    # counted, because the counters are held in the same reset.
    case.proc_reset(0, 3000)
    case.idle(200)
    request = hm.request_frame(0x0606, 1, entries_random(rng, 4))
    case.send(request, "down")
    case.idle(4000)
    case.send(request, "run")
    case.wait_responses()
    # A reset while a request runs refuses the entries not yet taken
    case.bus_wait(60)
    cut = hm.request_frame(0x0606, 2, entries_random(rng, 64))
    case.proc_reset(1500, 40)
    case.send(cut, "cut")
    case.wait_responses()
    case.bus_wait(0)
    case.send(cut, "run")
    case.send(hm.request_frame(0x0606, 3, entries_random(rng, 4)), "run")
    case.wait_responses()


def case_mac_reset(case, rng):
    open_session(case, 0x0707)
    case.send(hm.request_frame(0x0707, 1, [(1, 30, 5)]), "run")
    case.wait_responses()
    case.mac_reset(20)
    case.send(hm.request_frame(0x0707, 2, [(1, 30, 6)]), "run", gap=0)
    case.wait_responses()
    open_session(case, 0x0707)
    case.send(hm.request_frame(0x0707, 1, [(0, 30, 0)]), "run")
    case.wait_responses()
    # A MAC reset in the middle of a received frame. The entries hold no
    # preamble or SFD byte, so the rest of the frame is dropped as noise.
    case.mac_reset(5, delay=400)
    case.send(hm.request_frame(0x0707, 2, [(0, 30, 0)] * 100), "drop")
    open_session(case, 0x0707)
    case.send(hm.request_frame(0x0707, 1, [(0, 30, 0)]), "run")
    case.wait_responses()


def case_short_preamble(case, rng):
    open_session(case, 0x0808)
    case.send(hm.request_frame(0x0808, 1, [(1, 2, 2)]), "run", preamble=bytes([0x55, 0xD5]))
    case.send(hm.request_frame(0x0808, 2, [(1, 2, 2)]), "drop",
              preamble=bytes([0x55] * 7 + [0xD4]))
    case.send(hm.request_frame(0x0808, 2, [(1, 2, 3)]), "run", gap=12, wait=False)
    case.send(hm.arp_request(hm.OWN_IP), "arp", gap=12, wait=False)
    case.wait_responses()


CASES = {name[5:]: fn for name, fn in globals().items() if name.startswith("case_")}


def generate(name, out, seed):
    case = Case()
    CASES[name](case, random.Random(seed))
    case.write(out)


def check(out):
    """Compare the testbench output with the model. Returns the list of errors."""
    plan = json.loads((out / "plan.json").read_text())
    observed_frames, observed_bus, counts, errors = [], [], {}, []
    for line in (out / "observed.txt").read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "frame":
            observed_frames.append((int(fields[1]), bytes.fromhex(fields[2])))
        elif fields[0] == "bus":
            observed_bus.append((fields[1], int(fields[2], 16), int(fields[3], 16)))
        elif fields[0] == "count":
            counts[hm.COUNTS[int(fields[1])]] = int(fields[2])
        elif fields[0] == "ERROR":
            errors.append(line)
        elif fields[0] != "done":
            errors.append(f"unparsed line: {line}")
    if "done" not in (out / "observed.txt").read_text():
        errors.append("testbench did not finish")

    mac = hm.HostMac()
    expected = []
    for step in plan:
        if "mac_reset" in step:
            mac.reset()
            continue
        frame = bytes.fromhex(step["frame"])
        outcome = step["outcome"]
        if outcome == "arp":
            expected.append(hm.arp_reply())
        elif outcome == "run":
            expected.append(hm.response_frame(mac.request(frame)))
        elif outcome == "cut":
            entries = hm.parse_request(frame)[3]
            taken = 0
            for write, address, data in entries:
                op = ("W", address, data) if write else ("R", address, 0)
                if len(mac.bus) + taken < len(observed_bus) and observed_bus[len(mac.bus) + taken] == op:
                    taken += 1
                else:
                    break
            if taken == len(entries):
                errors.append("the processing reset did not cut the request")
            expected.append(hm.response_frame(mac.request(frame, taken)))
        elif outcome in ("busy", "bad_crc"):
            mac.counts[outcome] += 1
        elif outcome == "drop":
            mac.counts["dropped"] += 1

    for k, (gap, frame) in enumerate(observed_frames):
        for problem in hm.check_frame(frame):
            errors.append(f"frame {k}: {problem}")
        if k > 0 and gap < 12:
            errors.append(f"frame {k}: gap of {gap} bytes")
    for k in range(max(len(expected), len(observed_frames))):
        want = PREAMBLE + expected[k] if k < len(expected) else None
        got = observed_frames[k][1] if k < len(observed_frames) else None
        if want != got:
            first = next((i for i in range(min(len(want or b""), len(got or b"")))
                          if want[i] != got[i]), None)
            errors.append(f"frame {k}: differs (expected {len(want or b'')} bytes, got "
                          f"{len(got or b'')}, first difference at byte {first})")
            if got is not None and want is not None:
                errors.append(f"  expected {want.hex()}")
                errors.append(f"  got      {got.hex()}")
    if mac.bus != observed_bus:
        errors.append(f"register bus: expected {len(mac.bus)} transfers, got {len(observed_bus)}")
        for k, (want, got) in enumerate(zip(mac.bus, observed_bus)):
            if want != got:
                errors.append(f"  first difference at transfer {k}: {want} against {got}")
                break
    for name in hm.COUNTS:
        if name not in counts:
            errors.append(f"counter {name} missing")
        elif counts[name] != mac.counts[name]:
            errors.append(f"counter {name}: expected {mac.counts[name]}, got {counts[name]}")
    summary = (f"{len(observed_frames)} frames, {len(observed_bus)} bus transfers, counts "
               + " ".join(f"{name}={counts.get(name, '?')}" for name in hm.COUNTS))
    return errors, summary


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    g = sub.add_parser("gen")
    g.add_argument("--case", required=True, choices=sorted(CASES))
    g.add_argument("--out", required=True, type=Path)
    g.add_argument("--seed", type=int, default=1)
    c = sub.add_parser("check")
    c.add_argument("--out", required=True, type=Path)
    sub.add_parser("list")
    args = parser.parse_args()
    if args.command == "list":
        print(" ".join(CASES))
        return 0
    if args.command == "gen":
        generate(args.case, args.out, args.seed)
        return 0
    errors, summary = check(args.out)
    for line in errors[:20]:
        print(line)
    if errors:
        print(f"FAIL {summary}")
        return 1
    print(f"PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
