#!/usr/bin/env python3
"""Hold check of a routed design from its nextpnr-ecp5 SDF."""

import argparse
import json
import re
import sys
import time

import numpy as np

# Clock pins of cells whose registered outputs may have no checked input
CLOCK_PORTS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "DP16KD": {"CLKA", "CLKB"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "ALU54B": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC": {"CLK"},
    "SIOLOGIC": {"CLK"},
}

TIME_UNITS = {"ps": 1e-3, "ns": 1.0, "us": 1e3}

VALUE = r"\(([^()\s]*)\)"
NAME = r"(\S+)"
EDGE_PORT = r"(?:\((posedge|negedge) (\S+)\)|([^\s()]+))"
LINE_FORMS = {
    "INTERCONNECT": re.compile(rf"\(INTERCONNECT {NAME} {NAME} {VALUE}(?: {VALUE})?\)$"),
    "IOPATH": re.compile(rf"\(IOPATH {NAME} {NAME} {VALUE}(?: {VALUE})?\)$"),
    "SETUPHOLD": re.compile(rf"\(SETUPHOLD {EDGE_PORT} {EDGE_PORT} {VALUE} {VALUE}\)$"),
    "WIDTH": re.compile(rf"\(WIDTH {EDGE_PORT} {VALUE}\)$"),
    "PERIOD": re.compile(rf"\(PERIOD {EDGE_PORT} {VALUE}\)$"),
    "CELLTYPE": re.compile(r'\(CELLTYPE "([^"]*)"\)$'),
    "INSTANCE": re.compile(r"\(INSTANCE ?(\S*)\)$"),
    "SDFVERSION": re.compile(r'\(SDFVERSION "[^"]*"\)$'),
    "DESIGN": re.compile(r'\(DESIGN "[^"]*"\)$'),
    "VENDOR": re.compile(r'\(VENDOR "[^"]*"\)$'),
    "PROGRAM": re.compile(r'\(PROGRAM "[^"]*"\)$'),
    "DIVIDER": re.compile(r"\(DIVIDER ([/.])\)$"),
    "TIMESCALE": re.compile(r"\(TIMESCALE ([0-9.]+) ?(ps|ns|us)\)$"),
}
OPENERS = {"DELAYFILE": None, "CELL": "DELAYFILE", "DELAY": "CELL", "ABSOLUTE": "DELAY",
           "TIMINGCHECK": "CELL"}
CONTEXT = {"INTERCONNECT": "ABSOLUTE", "IOPATH": "ABSOLUTE", "SETUPHOLD": "TIMINGCHECK",
           "WIDTH": "TIMINGCHECK", "PERIOD": "TIMINGCHECK", "CELLTYPE": "CELL", "INSTANCE": "CELL",
           "SDFVERSION": "DELAYFILE", "DESIGN": "DELAYFILE", "VENDOR": "DELAYFILE",
           "PROGRAM": "DELAYFILE", "DIVIDER": "DELAYFILE", "TIMESCALE": "DELAYFILE"}
KEYWORD = re.compile(r"\(([A-Z]+)")
ESCAPE = re.compile(r"\\(.)")
PIN = re.compile(r"^(.*[^\\])/([^/]+)$")


class SdfError(Exception):
    pass


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def min_max(values, line_number):
    """Smallest and largest figure of the rise and fall triples."""
    low, high = None, None
    for value in values:
        if value is None:
            continue
        fields = value.split(":")
        if len(fields) not in (1, 3) or "" in fields:
            raise SdfError(f"line {line_number}: delay value ({value}) is not a number or a triple")
        try:
            numbers = [float(field) for field in fields]
        except ValueError:
            raise SdfError(f"line {line_number}: delay value ({value}) is not a number or a triple")
        low = min(numbers) if low is None else min(low, min(numbers))
        high = max(numbers) if high is None else max(high, max(numbers))
    if low is None:
        raise SdfError(f"line {line_number}: no delay value")
    return low, high


def edge_port(groups):
    edge, port, bare = groups
    return ("posedge", bare) if bare is not None else (edge, port)


class Design:
    """Cells, pins and timing arcs of one SDF."""

    def __init__(self):
        self.cell_type = {}
        self.pin_index = {}
        self.pin_names = []
        self.interconnects = []     # (driver pin, sink pin, min, max)
        self.iopaths = []           # (cell, from pin, to pin, min, max)
        self.checks = []            # (cell, data pin, clock pin, clock edge, setup max, hold max)
        self.unused_checks = 0

    def pin(self, key):
        index = self.pin_index.get(key)
        if index is None:
            index = len(self.pin_names)
            self.pin_index[key] = index
            self.pin_names.append(key)
        return index


def parse_sdf(path):
    design = Design()
    stack = []
    instance = None
    cell_kind = None
    closed = False
    scale = 1.0
    try:
        handle = open(path)
    except OSError as err:
        raise SdfError(f"cannot read {path}: {err}")
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if closed:
                raise SdfError(f"line {number}: text after the end of DELAYFILE")

            # Close one construct
            if line == ")":
                if not stack:
                    raise SdfError(f"line {number}: unbalanced closing parenthesis")
                finished = stack.pop()
                if finished == "CELL":
                    if cell_kind is None or instance is None:
                        raise SdfError(f"line {number}: CELL without CELLTYPE or INSTANCE")
                    instance = None
                    cell_kind = None
                if not stack:
                    closed = True
                continue

            match = KEYWORD.match(line)
            if not match:
                raise SdfError(f"line {number}: cannot parse: {line[:120]}")
            keyword = match.group(1)

            # Open one construct
            if keyword in OPENERS and line == "(" + keyword:
                parent = stack[-1] if stack else None
                if parent != OPENERS[keyword]:
                    raise SdfError(f"line {number}: ({keyword} inside {parent or 'nothing'}")
                if keyword == "DELAYFILE" and design.cell_type:
                    raise SdfError(f"line {number}: second DELAYFILE")
                if keyword in ("DELAY", "TIMINGCHECK") and instance is None:
                    raise SdfError(f"line {number}: ({keyword} before INSTANCE")
                stack.append(keyword)
                continue

            form = LINE_FORMS.get(keyword)
            found = form.match(line) if form else None
            if not found:
                raise SdfError(f"line {number}: unsupported or malformed construct: {line[:120]}")
            parent = stack[-1] if stack else None
            if parent != CONTEXT[keyword]:
                raise SdfError(f"line {number}: ({keyword} inside {parent or 'nothing'}")

            if keyword == "INTERCONNECT":
                if instance != "":
                    raise SdfError(f"line {number}: INTERCONNECT outside the top-level cell")
                ends = []
                for text in found.group(1, 2):
                    split = PIN.match(text)
                    if not split:
                        raise SdfError(f"line {number}: pin {text} has no cell/port form")
                    ends.append(design.pin(unescape(split.group(1)) + "/" + unescape(split.group(2))))
                low, high = min_max(found.group(3, 4), number)
                design.interconnects.append((ends[0], ends[1], low * scale, high * scale))
            elif keyword == "IOPATH":
                if not instance:
                    raise SdfError(f"line {number}: IOPATH in the top-level cell")
                low, high = min_max(found.group(3, 4), number)
                source = design.pin(instance + "/" + unescape(found.group(1)))
                target = design.pin(instance + "/" + unescape(found.group(2)))
                design.iopaths.append((instance, source, target, low * scale, high * scale))
            elif keyword == "SETUPHOLD":
                if not instance:
                    raise SdfError(f"line {number}: SETUPHOLD in the top-level cell")
                _, data = edge_port(found.group(1, 2, 3))
                edge, clock = edge_port(found.group(4, 5, 6))
                if found.group(6) is not None:
                    raise SdfError(f"line {number}: SETUPHOLD names no clock edge")
                setup = min_max([found.group(7)], number)
                hold = min_max([found.group(8)], number)
                design.checks.append((instance, design.pin(instance + "/" + unescape(data)),
                                      design.pin(instance + "/" + unescape(clock)), edge,
                                      setup[1] * scale, hold[1] * scale))
            elif keyword in ("WIDTH", "PERIOD"):
                min_max([found.group(4)], number)
                design.unused_checks += 1
            elif keyword == "CELLTYPE":
                if cell_kind is not None:
                    raise SdfError(f"line {number}: second CELLTYPE in one CELL")
                cell_kind = found.group(1)
            elif keyword == "INSTANCE":
                if cell_kind is None or instance is not None:
                    raise SdfError(f"line {number}: INSTANCE without CELLTYPE or repeated")
                instance = unescape(found.group(1))
                if instance in design.cell_type:
                    raise SdfError(f"line {number}: cell {instance} appears twice")
                design.cell_type[instance] = cell_kind
            elif keyword == "DIVIDER":
                if found.group(1) != "/":
                    raise SdfError(f"line {number}: only the divider / is supported")
            elif keyword == "TIMESCALE":
                if design.cell_type:
                    raise SdfError(f"line {number}: TIMESCALE after the first CELL")
                scale = float(found.group(1)) * TIME_UNITS[found.group(2)]

    if stack:
        raise SdfError(f"file ends inside {' > '.join(stack)} (truncated SDF)")
    if not closed:
        raise SdfError("file has no DELAYFILE")

    # Every pin must belong to a cell of the file
    for name in design.pin_names:
        cell = name.rpartition("/")[0]
        if cell not in design.cell_type:
            raise SdfError(f"pin {name} belongs to no CELL of the file")
    return design


def read_netlist(path):
    """Net name and driver of every cell pin of a routed nextpnr JSON netlist."""
    try:
        with open(path) as f:
            netlist = json.load(f)
    except (OSError, ValueError) as err:
        raise SdfError(f"cannot read netlist {path}: {err}")
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        raise SdfError(f"netlist {path} must hold exactly one module")
    module = next(iter(modules.values()))
    names = {}
    for name, entry in module.get("netnames", {}).items():
        for bit in entry.get("bits", []):
            if isinstance(bit, int) and (bit not in names or entry.get("hide_name", 0) == 0):
                names[bit] = name
    driven = set()
    pins = {}
    for cell, entry in module.get("cells", {}).items():
        directions = entry.get("port_directions", {})
        for port, bits in entry.get("connections", {}).items():
            if len(bits) != 1 or not isinstance(bits[0], int):
                continue
            pins[cell + "/" + port] = bits[0]
            if directions.get(port) == "output":
                driven.add(bits[0])
    return {"names": names, "driven": driven, "pins": pins, "cells": set(module.get("cells", {}))}


class Clocks:
    """Clock pins traced back through the routed clock network."""

    def __init__(self, design, netlist):
        self.design = design
        self.netlist = netlist
        self.driver = {}
        for source, target, low, high in design.interconnects:
            if target in self.driver:
                raise SdfError(f"pin {design.pin_names[target]} has two drivers")
            self.driver[target] = (source, low, high)
        self.into = {}
        self.launch_into = set()
        self.clock_pins = set()
        self.edge = {}
        for _, _, clock, edge, _, _ in design.checks:
            self.clock_pins.add(clock)
            self.edge.setdefault(clock, set()).add(edge)
        for cell, source, target, low, high in design.iopaths:
            if self.is_clock_pin(cell, source):
                self.clock_pins.add(source)
                self.launch_into.add(target)
            else:
                self.into.setdefault(target, []).append((source, low, high))
        self.traced = {}

    def is_clock_pin(self, cell, pin):
        if pin in self.clock_pins:
            return True
        port = self.design.pin_names[pin].rpartition("/")[2]
        return port in CLOCK_PORTS.get(self.design.cell_type[cell], ())

    def pin_edge(self, pin):
        edges = self.edge.get(pin, {"posedge"})
        if len(edges) != 1:
            raise SdfError(f"clock pin {self.design.pin_names[pin]} is checked on both edges")
        return next(iter(edges))

    def ideal_root(self, pin):
        name = self.design.pin_names[pin]
        if self.netlist is None:
            raise SdfError(f"clock pin {name} has no driving INTERCONNECT, so it cannot be traced "
                           f"(give --netlist for an out-of-context design)")
        bit = self.netlist["pins"].get(name)
        if bit is None:
            raise SdfError(f"clock pin {name} is not connected in the netlist")
        if bit in self.netlist["driven"]:
            raise SdfError(f"clock pin {name} is driven in the netlist but not in the SDF")
        return "net " + self.netlist["names"].get(bit, f"bit {bit}")

    def trace(self, pin):
        """Root, earliest and latest arrival, and the pins from the root."""
        steps = []
        seen = set()
        node, is_input = pin, True
        while True:
            if node in self.traced:
                base = self.traced[node]
                break
            if node in seen:
                raise SdfError(f"clock path of {self.design.pin_names[pin]} runs in a loop")
            seen.add(node)
            if is_input:
                entry = self.driver.get(node)
                if entry is None:
                    base = (self.ideal_root(node), 0.0, 0.0, ())
                    steps.append((node, 0.0, 0.0))
                    break
            else:
                inputs = self.into.get(node, [])
                if node in self.launch_into or len(inputs) != 1:
                    base = (self.design.pin_names[node], 0.0, 0.0, ())
                    steps.append((node, 0.0, 0.0))
                    break
                entry = inputs[0]
            source, low, high = entry
            steps.append((node, low, high))
            node, is_input = source, not is_input

        # Accumulate from the root down
        root, low_total, high_total, path = base
        path = list(path)
        for node, low, high in reversed(steps):
            low_total += low
            high_total += high
            path.append(node)
            self.traced[node] = (root, low_total, high_total, tuple(path))
        return self.traced[pin]


def kahn_levels(count, source, target):
    """Arc indices grouped by the topological level of their source pin."""
    order = np.argsort(source, kind="stable")
    starts = np.searchsorted(source[order], np.arange(count + 1))
    indegree = np.bincount(target, minlength=count)
    frontier = np.flatnonzero(indegree == 0)
    levels = []
    while frontier.size:
        begin, end = starts[frontier], starts[frontier + 1]
        sizes = end - begin
        total = int(sizes.sum())
        if total == 0:
            break
        offsets = np.repeat(begin - np.cumsum(sizes) + sizes, sizes) + np.arange(total)
        arcs = order[offsets]
        levels.append(arcs)
        reached = target[arcs]
        np.subtract.at(indegree, reached, 1)
        candidates = np.unique(reached)
        frontier = candidates[indegree[candidates] == 0]
    looped = np.flatnonzero(indegree > 0)
    return levels, looped


def propagate(count, levels, source, target, delay, seed_pins, seed_times):
    arrival = np.full(count, np.inf)
    np.minimum.at(arrival, seed_pins, seed_times)
    for arcs in levels:
        np.minimum.at(arrival, target[arcs], arrival[source[arcs]] + delay[arcs])
    return arrival


def walk_back(arrival, pin, incoming, graph, seed_time):
    """Earliest path into pin as (pin, step delay, arrival) from its launch."""
    order, starts = incoming
    source, _, delay = graph
    trace = []
    node = int(pin)
    while True:
        at = arrival[node]
        if abs(seed_time.get(node, np.inf) - at) < 1e-9:
            trace.append((node, at, at))
            break
        chosen = None
        for arc in order[starts[node]:starts[node + 1]]:
            if abs(arrival[source[arc]] + delay[arc] - at) < 1e-9:
                chosen = arc
                break
        if chosen is None:
            raise SdfError(f"no arc explains the arrival at pin {node}")
        trace.append((node, float(delay[chosen]), at))
        node = int(source[chosen])
    trace.reverse()
    return trace


def clock_credits(design, clocks, pins, domain_of, no_credit, say):
    """Min/max spread of the path that every clock pin of one root shares."""
    members = {}
    for pin in pins:
        members.setdefault(domain_of[pin][0], []).append(pin)
    credit = {}
    for root, group in sorted(members.items()):
        common = list(clocks.traced[group[0]][3])
        for pin in group[1:]:
            path = clocks.traced[pin][3]
            size = 0
            while size < min(len(common), len(path)) and common[size] == path[size]:
                size += 1
            del common[size:]
        spread, shared = 0.0, "no pin"
        if common:
            _, low, high, _ = clocks.traced[common[-1]]
            spread, shared = high - low, design.pin_names[common[-1]]
        credit[root] = 0.0 if no_credit else spread
        early = min(clocks.traced[pin][1] for pin in group)
        late = max(clocks.traced[pin][2] for pin in group)
        ideal = " (ideal, not routed)" if root.startswith("net ") else ""
        say(f"hold: clock {root}{ideal}: {len(group)} clock pins, arrival {early:.3f} to "
            f"{late:.3f} ns, shared path to {shared} with {spread:.3f} ns min/max spread")
    return credit


def check(design, netlist, args, say):
    """Report the hold slack of every endpoint and return the failures."""
    failures = []

    # Trace every clock pin back to its root
    clocks = Clocks(design, netlist)
    pins = sorted(clocks.clock_pins)
    domain_of = {}
    for pin in pins:
        root = clocks.trace(pin)[0]
        domain_of[pin] = (root, clocks.pin_edge(pin))
    credit = clock_credits(design, clocks, pins, domain_of, args.no_credit, say)

    # Build the data graph of interconnects and combinational cell arcs
    count = len(design.pin_names)
    arcs = [(s, t, low) for s, t, low, _ in design.interconnects]
    arcs += [(s, t, low) for _, s, t, low, _ in design.iopaths if s not in clocks.clock_pins]
    graph = (np.array([a[0] for a in arcs], dtype=np.int64),
             np.array([a[1] for a in arcs], dtype=np.int64),
             np.array([a[2] for a in arcs], dtype=np.float64))
    source, target, delay = graph
    levels, looped = kahn_levels(count, source, target)
    if looped.size:
        names = ", ".join(design.pin_names[p] for p in looped[:3])
        raise SdfError(f"{looped.size} pins lie on or behind a combinational loop ({names})")
    say(f"hold: data graph of {count} pins and {len(arcs)} arcs in {len(levels)} levels")

    # Collect launch points per clock root and edge
    launches = {}
    for _, clock, q, low, _ in design.iopaths:
        if clock in clocks.clock_pins:
            launches.setdefault(domain_of[clock], {})
            seeds = launches[domain_of[clock]]
            seeds[q] = min(seeds.get(q, np.inf), clocks.traced[clock][1] + low)

    # Keep the largest hold per data pin and clock pin
    holds = {}
    for _, data, clock, _, _, hold in design.checks:
        holds[(data, clock)] = max(holds.get((data, clock), -np.inf), hold)
    capture_data = np.array([key[0] for key in holds], dtype=np.int64)
    capture_clock = [key[1] for key in holds]
    capture_hold = np.array(list(holds.values()))
    capture_late = np.array([clocks.traced[c][2] for c in capture_clock])
    capture_domain = [domain_of[c] for c in capture_clock]

    say("hold: data path and launch clock at the minimum of each delay triple, capture clock and "
        "hold requirement at the maximum" + ("" if args.no_credit else
        ", less the min/max spread of the clock path that every pin of the clock shares"))

    incoming = None
    rows = {}
    crossings = {}
    mixed = 0
    reached_any = np.zeros(len(capture_data), dtype=bool)
    for key in sorted(launches):
        seed_time = launches[key]
        arrival = propagate(count, levels, source, target, delay,
                            np.fromiter(seed_time.keys(), dtype=np.int64, count=len(seed_time)),
                            np.fromiter(seed_time.values(), dtype=np.float64, count=len(seed_time)))
        reached = arrival[capture_data]
        reached_any |= np.isfinite(reached)
        found = []
        for index in np.flatnonzero(np.isfinite(reached)):
            capture = capture_domain[index]
            if capture[0] != key[0]:
                pair = (key[0], capture[0])
                crossings[pair] = crossings.get(pair, 0) + 1
                continue
            mixed += capture[1] != key[1]
            required = capture_late[index] + capture_hold[index] - credit[key[0]]
            found.append((reached[index] - required, reached[index], required, index))
        found.sort(key=lambda row: row[0])

        # Trace the worst paths while this arrival is at hand
        for number, (slack, at, required, index) in enumerate(found):
            trace = None
            if number < max(args.paths, 1):
                if incoming is None:
                    order = np.argsort(target, kind="stable")
                    incoming = (order, np.searchsorted(target[order], np.arange(count + 1)))
                trace = walk_back(arrival, capture_data[index], incoming, graph, seed_time)
            rows.setdefault(key[0], []).append((slack, at, required, index, trace))

    total = negative = 0
    for root in sorted(rows):
        found = sorted(rows[root], key=lambda row: row[0])
        bad = sum(1 for row in found if row[0] < 0)
        total += len(found)
        negative += bad
        say(f"hold: clock {root}: {len(found)} endpoints, worst slack {found[0][0]:.3f} ns, "
            f"{bad} negative")
        say(f"  {'slack':>8s} {'arrival':>8s} {'required':>8s}  endpoint <- launch")
        for slack, at, required, index, trace in found[:args.paths]:
            say(f"  {slack:8.3f} {at:8.3f} {required:8.3f}  "
                f"{design.pin_names[capture_data[index]]} <- {design.pin_names[trace[0][0]]}")

        # Break the endpoints down by the cell type that captures
        kinds = {}
        for row in found:
            kind = design.cell_type[design.pin_names[capture_data[row[3]]].rpartition("/")[0]]
            number, worst = kinds.get(kind, (0, np.inf))
            kinds[kind] = (number + 1, min(worst, row[0]))
        say("  by capturing cell: " + ", ".join(f"{kind} {number} (worst {worst:.3f} ns)"
                                                for kind, (number, worst) in sorted(kinds.items())))

        slack, at, required, index, trace = found[0]
        say(f"hold: worst path of clock {root}, slack {slack:.3f} ns")
        say(f"  {'step':>7s} {'total':>7s}  pin")
        for pin, step, total_at in trace:
            say(f"  {step:7.3f} {total_at:7.3f}  {design.pin_names[pin]}")
        say(f"  capture clock {capture_late[index]:.3f} + hold {capture_hold[index]:.3f} - shared "
            f"path {credit[root]:.3f} = required {required:.3f} ns at "
            f"{design.pin_names[capture_clock[index]]}")

    for (launch, capture), number in sorted(crossings.items()):
        say(f"hold: crossing {launch} -> {capture}: {number} endpoints, not hold paths of this check")
    unreached = int((~reached_any).sum())
    if unreached:
        say(f"hold: {unreached} checked pins are reached from no register (ports or constants)")
    if mixed:
        say(f"hold: {mixed} endpoints launch and capture on opposite edges of one clock, checked "
            f"at zero offset, which is pessimistic by half a period")

    if args.compare:
        failures += compare_report(args.compare, design, clocks, say)
    if total == 0:
        failures.append("no hold path found")
    if negative:
        failures.append(f"{negative} endpoints with negative hold slack")
    say(f"hold: {total} endpoints checked")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="SDF that nextpnr-ecp5 wrote for the routed design")
    parser.add_argument("--netlist", help="routed JSON netlist (nextpnr --write), which names the "
                        "clock of pins without a routed driver, as in an out-of-context run")
    parser.add_argument("--paths", type=int, default=5, help="worst endpoints listed per clock")
    parser.add_argument("--no-credit", action="store_true",
                        help="take no credit for the clock path shared by launch and capture")
    parser.add_argument("--compare", help="nextpnr --report JSON whose setup paths are summed "
                        "again from the SDF maximum delays")
    parser.add_argument("--out", help="write the report here as well")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    started = time.time()
    try:
        design = parse_sdf(args.sdf)
        say(f"hold: parsed {args.sdf} in {time.time() - started:.1f} s: "
            f"{len(design.cell_type)} cells, {len(design.interconnects)} interconnects, "
            f"{len(design.iopaths)} cell arcs, {len(design.checks)} setup and hold checks, "
            f"{design.unused_checks} width or period checks not used here")
        timed = {cell for cell, *_ in design.iopaths} | {cell for cell, *_ in design.checks}
        untimed = {}
        for cell, kind in design.cell_type.items():
            if cell and cell not in timed:
                untimed[kind] = untimed.get(kind, 0) + 1
        if untimed:
            say("hold: cells with no cell arc and no check in the SDF: "
                + ", ".join(f"{kind} {number}" for kind, number in sorted(untimed.items())))
        netlist = None
        if args.netlist:
            netlist = read_netlist(args.netlist)
            missing = [cell for cell in design.cell_type if cell and cell not in netlist["cells"]]
            if missing:
                raise SdfError(f"netlist does not match the SDF, {len(missing)} cells missing "
                               f"(first {missing[0]})")
        failures = check(design, netlist, args, say)
    except SdfError as err:
        failures = [f"{args.sdf}: {err}"]
    say(f"hold: finished in {time.time() - started:.1f} s")
    say("hold: FAIL: " + "; ".join(failures) if failures else "hold: PASS")
    if args.out:
        with open(args.out, "w") as f:
            f.write("\n".join(lines) + "\n")
    return 1 if failures else 0


def compare_report(path, design, clocks, say):
    """Sum each setup path of a nextpnr report from the SDF maxima."""
    try:
        with open(path) as f:
            report = json.load(f)
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as err:
        return [f"cannot read critical paths of {path}: {err}"]
    interconnect = {(s, t): high for s, t, _, high in design.interconnects}
    arc = {}
    launch = {}
    for _, s, t, _, high in design.iopaths:
        if s in clocks.clock_pins:
            launch[t] = max(launch.get(t, -np.inf), high)
        else:
            arc[(s, t)] = high
    setup = {}
    for _, data, _, _, setup_max, _ in design.checks:
        setup[data] = max(setup.get(data, -np.inf), setup_max)

    def pin(end):
        return design.pin_index.get(end["cell"] + "/" + end["port"])

    problems = []
    for entry in paths:
        nextpnr_total, sdf_total, worst = 0.0, 0.0, 0.0
        for step in entry["path"]:
            start, end = pin(step["from"]), pin(step["to"])
            kind = step["type"]
            if kind == "source":
                value = 0.0
            elif kind == "clk-to-q":
                value = launch.get(end)
            elif kind == "routing":
                value = interconnect.get((start, end))
            elif kind == "logic":
                value = arc.get((start, end))
            elif kind == "setup":
                value = setup.get(end)
            else:
                value = None
            if value is None:
                problems.append(f"report step {kind} {step['from']['cell']}.{step['from']['port']} "
                                f"-> {step['to']['cell']}.{step['to']['port']} has no SDF arc")
                value = np.nan
            nextpnr_total += step["delay"]
            sdf_total += value
            worst = max(worst, abs(value - step["delay"]))
        first = entry["path"][0]["from"] if entry["path"] else {"cell": "?", "port": "?"}
        last = entry["path"][-1]["to"] if entry["path"] else {"cell": "?", "port": "?"}
        say(f"hold: report path {entry['from']} -> {entry['to']}: nextpnr {nextpnr_total:.3f} ns, "
            f"SDF maximum {sdf_total:.3f} ns, largest step difference {worst * 1000:.1f} ps, "
            f"{first['cell']}.{first['port']} -> {last['cell']}.{last['port']}")
        if not worst <= 0.0015:
            problems.append(f"report path {entry['from']} -> {entry['to']} differs from the SDF by "
                            f"{worst * 1000:.1f} ps in one step")
    return problems


if __name__ == "__main__":
    sys.exit(main())
