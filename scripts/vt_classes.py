#!/usr/bin/env python3
"""Threshold of every cell in a placed or routed DEF against its class in the Vt plan."""

import argparse
import gzip
import pathlib
import re
import sys

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^\w+?_ASAP7_75t_(\w+)$")
PHYSICAL_ONLY = re.compile(r"^(FILL|TAPCELL|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)\d*_")

SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|HB|INV|CKINV)")
DELAY_BUFFER = re.compile(r"^(BUF|HB)")

# Names given by the tree builder, the clock tree script and the designed trunk
CLOCK_CELL_NAME = re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_|fabric_clock_delay_|clock_trunk_|clock_tap_)")
HOLD_BUFFER_NAME = re.compile(r"^(eco_)?hold\d+$")
LOCKUP_NAME = re.compile(r"^scan_lockup_")
RESET_SYNCHRONIZER_NAME = re.compile(r"^u_(main|fabric)_reset\.")
SPARE_NAME = re.compile(r"^spare_")

ALL = {"RVT", "LVT", "SLVT"}
# Flops keep the threshold that timing repair at the floorplan gives their synthesized flop,
# by slack at the slow corner, and the scan swap keeps it, so any threshold is planned there.
CLASSES = {
    "scan flops": ALL,
    "flops without a scan twin": ALL,
    "clock tree and hclk delay chain": {"SLVT"},
    "clock gates": {"RVT"},
    "scan lockup latches": {"RVT"},
    "hold buffers": {"RVT", "LVT"},
    "logic, port and repeater buffers": ALL,
    "spare cells and their tie cells": {"RVT"},
}
UNCLASSIFIED = "unclassified"


class Layout:
    def __init__(self):
        self.masters = {}
        self.nets = {}
        self.pins = {}


def read_def(path):
    opener = gzip.open if path.suffix == ".gz" else open
    layout = Layout()
    declared = {}
    section = None
    words = []
    net = None

    with opener(path, "rt", errors="replace") as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] in ("COMPONENTS", "NETS") and len(tokens) > 1:
                    if tokens[0] in declared:
                        raise ValueError(f"second {tokens[0]} section")
                    section = tokens[0]
                    declared[section] = int(tokens[1])
                continue
            if tokens[0] == "END":
                if tokens[1:2] != [section]:
                    raise ValueError(f"{section} section ends with {line.strip()!r}")
                section = None
                continue

            # Components, one statement up to its semicolon
            if section == "COMPONENTS":
                words.extend(tokens)
                if words[-1].endswith(";"):
                    if len(words) < 3 or words[0] != "-":
                        raise ValueError(f"component statement {' '.join(words)[:80]!r} cannot be read")
                    layout.masters[words[1]] = words[2]
                    words = []
                continue

            # Net connections, up to the first option; the routing behind it is skipped
            if tokens[0] == "-":
                net = tokens[1]
                if net in layout.nets:
                    raise ValueError(f"net {net} is given twice")
                layout.nets[net] = []
                words = []
                tokens = tokens[2:]
            elif net is None:
                continue
            for token in tokens:
                if token in ("+", ";") or token.endswith(";"):
                    connections = layout.nets[net]
                    if len(words) % 4:
                        raise ValueError(f"net {net} has a connection that cannot be read")
                    for index in range(0, len(words), 4):
                        opening, instance, pin, closing = words[index:index + 4]
                        if opening != "(" or closing != ")":
                            raise ValueError(f"net {net} has a connection that cannot be read")
                        connections.append((instance, pin))
                    net = None
                    break
                words.append(token)

    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise ValueError(f"no {name} section")
    if section is not None:
        raise ValueError(f"{section} section has no end")
    if len(layout.masters) != declared["COMPONENTS"]:
        raise ValueError(f"COMPONENTS declares {declared['COMPONENTS']} cells, {len(layout.masters)} read")
    if len(layout.nets) != declared["NETS"]:
        raise ValueError(f"NETS declares {declared['NETS']} nets, {len(layout.nets)} read")

    # Pins of each cell
    for name, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in layout.masters:
                raise ValueError(f"net {name} connects {instance}, which is no component")
            layout.pins.setdefault(instance, {})[pin] = name
    return layout


def clock_network(layout, ports):
    """Buffers and inverters driven from the clock ports, through other tree cells and clock gates."""
    queue = []
    for port in ports:
        found = [name for name, connections in layout.nets.items() if ("PIN", port) in connections]
        if not found:
            raise ValueError(f"no net on clock port {port}")
        queue.extend(found)

    seen = set(queue)
    cells = set()
    while queue:
        net = queue.pop()
        for instance, pin in layout.nets[net]:
            if instance == "PIN":
                continue
            master = layout.masters[instance]
            if BUFFER_OR_INVERTER.match(master) and pin == "A":
                cells.add(instance)
                output = layout.pins[instance].get("Y")
            elif CLOCK_GATE.match(master) and pin == "CLK":
                output = layout.pins[instance].get("GCLK")
            else:
                continue
            if output and output not in seen:
                seen.add(output)
                queue.append(output)
    return cells, len(seen)


def planned(name):
    thresholds = [threshold for threshold in ("RVT", "LVT", "SLVT") if threshold in CLASSES[name]]
    if len(thresholds) == 1:
        return thresholds[0]
    return ", ".join(thresholds[:-1]) + " or " + thresholds[-1]


def classify(instance, master, clock_cells):
    """Class of a cell, or None and the reason that it has none."""
    # A hold buffer is known by its name only, as it is wired like any repeater. A buffer on the
    # clock network is a tree cell whatever its name, so a repair buffer there is held to SLVT too.
    on_clock = instance in clock_cells
    # The spare check holds each spare's connections, so its name is enough here
    if SPARE_NAME.match(instance):
        return "spare cells and their tie cells", None
    if SCAN_FLOP.match(master):
        return "scan flops", None
    if PLAIN_FLOP.match(master):
        if RESET_SYNCHRONIZER_NAME.match(instance):
            return "flops without a scan twin", None
        return None, "a plain flop outside the reset synchronizers"
    if CLOCK_GATE.match(master):
        return "clock gates", None
    if LATCH.match(master):
        if LOCKUP_NAME.match(instance):
            return "scan lockup latches", None
        return None, "a latch that is no scan lockup latch"
    if HOLD_BUFFER_NAME.match(instance):
        if on_clock:
            return None, "named as a hold buffer, but on the clock network"
        if not DELAY_BUFFER.match(master):
            return None, "named as a hold buffer, but no buffer"
        return "hold buffers", None
    if on_clock:
        return "clock tree and hclk delay chain", None
    if CLOCK_CELL_NAME.match(instance):
        return None, "named as a clock tree cell, but not on the clock network"
    return "logic, port and repeater buffers", None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", type=pathlib.Path, help="placed or routed DEF")
    parser.add_argument("--clock", action="append", help="clock port (clk and hclk by default)")
    parser.add_argument("--report", type=pathlib.Path, help="file for every cell off its plan")
    parser.add_argument("--show", type=int, default=20, help="cells listed of each kind")
    arguments = parser.parse_args()
    ports = arguments.clock or ["clk", "hclk"]

    try:
        layout = read_def(arguments.layout)
        clock_cells, clock_nets = clock_network(layout, ports)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  cannot read {arguments.layout}: {error}")
        return 1

    # Classes
    rows = {name: {} for name in list(CLASSES) + [UNCLASSIFIED]}
    physical = 0
    macros = {}
    off_plan = {name: [] for name in CLASSES}
    unclassified = []
    for instance, master in layout.masters.items():
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        if MACRO.match(master):
            macros[master] = macros.get(master, 0) + 1
            continue
        match = CELL_NAME.match(master)
        if not match:
            rows[UNCLASSIFIED]["other"] = rows[UNCLASSIFIED].get("other", 0) + 1
            unclassified.append(f"FAIL  {UNCLASSIFIED}: {instance} {master}: no ASAP7 cell and no known macro")
            continue
        threshold = THRESHOLDS.get(match.group(1), match.group(1))
        name, reason = classify(instance, master, clock_cells)
        if name is None:
            name = UNCLASSIFIED
            unclassified.append(f"FAIL  {UNCLASSIFIED}: {instance} {master}: {reason}")
        elif threshold not in CLASSES[name]:
            off_plan[name].append(f"FAIL  {name}: {instance} {master} is {threshold}, planned {planned(name)}")
        column = threshold if threshold in ALL else "other"
        rows[name][column] = rows[name].get(column, 0) + 1

    # Table
    print(arguments.layout)
    print(f"  {'class':<34} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'other':>6} {'total':>7}  planned")
    judged = 0
    for name, counts in rows.items():
        total = sum(counts.values())
        judged += total
        if name == UNCLASSIFIED and not total:
            continue
        figures = " ".join(f"{counts.get(column, 0):>{width}}" for column, width in
                           (("RVT", 7), ("LVT", 7), ("SLVT", 7), ("other", 6)))
        if name not in CLASSES:
            allowed = "-"
        elif CLASSES[name] == ALL:
            allowed = "any"
        else:
            allowed = planned(name)
        print(f"  {name:<34} {figures} {total:>7}  {allowed}")
    print(f"  {'total judged':<34} {'':>30} {judged:>7}")
    macro_list = ", ".join(f"{master} {count}" for master, count in sorted(macros.items()))
    print(f"  not judged: {physical} fill, decap and tap cells, {sum(macros.values())} macros"
          + (f" ({macro_list})" if macro_list else ""))
    print(f"  clock network from {', '.join(ports)}: {clock_nets} nets, {len(clock_cells)} buffers and inverters")

    # Cells off the plan, the first few of each class
    listings = list(off_plan.items()) + [(UNCLASSIFIED, unclassified)]
    for name, lines in listings:
        for line in lines[:arguments.show]:
            print(line)
        if len(lines) > arguments.show:
            print(f"  ... and {len(lines) - arguments.show} more {name}")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("".join(line + "\n" for _, lines in listings for line in lines))

    # Verdict
    if not judged:
        print(f"FAIL  no ASAP7 cells in {arguments.layout}")
        return 1
    misses = sum(len(lines) for lines in off_plan.values())
    if misses or unclassified:
        print(f"FAIL  {misses} of {judged} cells off their planned threshold, {len(unclassified)} unclassified")
        return 1
    print(f"PASS  {judged} cells at their planned thresholds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
