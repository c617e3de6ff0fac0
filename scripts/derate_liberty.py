#!/usr/bin/env python3
"""Delay arcs of the block's Liberty view scaled by the constraints' early and late derates."""

import re
import sys

# Arcs whose delays the derates scale. Setup, hold, pulse width and period are checks, which the
# model writer already derives from derated paths.
DELAY_ARCS = ("rising_edge", "falling_edge", "combinational", "clear", "preset",
              "min_clock_tree_path", "max_clock_tree_path")
DELAY_TABLES = ("cell_rise", "cell_fall")
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class DerateError(Exception):
    pass


def read_derates(path):
    """Global early and late derates of an SDC, which must be the same on cells and nets."""
    found = {}
    with open(path) as source:
        for line in source:
            match = DERATE.match(line)
            if match:
                found[(match.group(1), match.group(3))] = float(match.group(2))
    derates = {}
    for side in ("early", "late"):
        cell = found.get((side, "cell"))
        net = found.get((side, "net"))
        if cell is None or net is None:
            raise DerateError("%s has no global %s derate on cells and nets" % (path, side))
        if cell != net:
            raise DerateError("%s: %s derate %g on cells and %g on nets; one table cannot hold both"
                              % (path, side, cell, net))
        derates[side] = cell
    return derates


def scale_values(line, factor):
    head, quote, rest = line.partition('"')
    if not quote:
        return line
    body, quote, tail = rest.rpartition('"')
    scaled = NUMBER.sub(lambda match: "%.2f" % (float(match.group(0)) * factor), body)
    return head + '"' + scaled + '"' + tail


def group_side(lines):
    """early or late for one timing group, or None where it holds no delay arc."""
    kind = None
    early = False
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:2] == ["timing_type", ":"]:
            kind = words[2]
        elif words[:1] == ["sdf_cond"]:
            early = True
    if kind not in DELAY_ARCS:
        return None
    if kind == "min_clock_tree_path":
        return "early"
    if kind == "max_clock_tree_path":
        return "late"
    # The writer puts each arc's early times in a group of their own, marked by an sdf_cond.
    return "early" if early else "late"


def derate_group(lines, factor):
    scaled = []
    table = None
    for line in lines:
        opening = re.match(r"^\s*(\w+)\s*\(", line)
        if opening and line.rstrip().endswith("{"):
            table = opening.group(1)
        elif line.strip() == "}":
            table = None
        if table in DELAY_TABLES and '"' in line:
            line = scale_values(line, factor)
        scaled.append(line)
    return scaled


def derate(source_path, out_path, derates):
    with open(source_path) as source:
        lines = source.readlines()
    out = []
    counts = {"early": 0, "late": 0}
    at = 0
    while at < len(lines):
        line = lines[at]
        if not re.match(r"^\s*timing\s*\(\s*\)\s*\{\s*$", line):
            out.append(line)
            at += 1
            continue
        depth = 0
        end = at
        while end < len(lines):
            depth += lines[end].count("{") - lines[end].count("}")
            end += 1
            if depth == 0:
                break
        if depth != 0:
            raise DerateError("%s: timing group at line %d is not closed" % (source_path, at + 1))
        group = lines[at:end]
        side = group_side(group)
        if side is not None:
            group = derate_group(group, derates[side])
            counts[side] += 1
        out.extend(group)
        at = end
    if not counts["early"] or not counts["late"]:
        raise DerateError("%s: no early or no late delay arc found" % source_path)
    with open(out_path, "w") as target:
        target.writelines(out)
    return counts


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: derate_liberty.py CONSTRAINTS.sdc MODEL.lib DERATED.lib")
    sdc_path, source_path, out_path = sys.argv[1:]
    try:
        derates = read_derates(sdc_path)
        counts = derate(source_path, out_path, derates)
    except (OSError, DerateError, ValueError) as error:
        sys.exit("derate_liberty: %s" % error)
    print("derated %d early arcs by %g and %d late arcs by %g"
          % (counts["early"], derates["early"], counts["late"], derates["late"]))


if __name__ == "__main__":
    main()
