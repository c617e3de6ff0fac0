#!/usr/bin/env python3
"""Share of SLVT cells in a flat netlist or a DEF, held to the specification's limit."""

import argparse
import gzip
import pathlib
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")

# Fill, tap and decap cells carry a threshold suffix too, but they hold no logic, and their count
# follows the free area, not the design. They are left out of both counts.
PHYSICAL_ONLY = re.compile(r"^(FILL|TAPCELL|DECAP)", re.I)

VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Spare cells and their tie cells wait for a metal-only change and are all RVT. They are counted
# apart, so that they do not dilute the share.
SPARE_NAME = re.compile(r"^\\?spare_")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def cells_in_def(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    cells = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            cells.append((words[1], words[2]))
    if len(cells) != int(match.group(1)):
        raise ValueError(f"COMPONENTS declares {match.group(1)} cells, {len(cells)} read")
    return cells


def cells_in_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"expected one flat module, found {len(modules)}")
    cells = []
    for line in text.splitlines():
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            cells.append((match.group(2), match.group(1)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", type=pathlib.Path, nargs="+", help="flat Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.layouts:
        try:
            text = read_text(path)
            is_def = ".def" in path.suffixes
            cells = cells_in_def(text) if is_def else cells_in_verilog(text)
        except (OSError, ValueError) as error:
            print(f"FAIL  {path}: {error}")
            failed = True
            continue

        counts = dict.fromkeys(FLAVOURS, 0)
        physical = other = spares = 0
        for instance, master in cells:
            match = CELL_NAME.match(master)
            if SPARE_NAME.match(instance):
                spares += 1
            elif match and PHYSICAL_ONLY.match(master):
                physical += 1
            elif match:
                counts[match.group(1)] += 1
            else:
                other += 1

        # Table
        total = sum(counts.values())
        print(f"{path}")
        print(f"  {'flavour':<8} {'cells':>8} {'share':>7}")
        for suffix, name in FLAVOURS.items():
            share = 100.0 * counts[suffix] / total if total else 0.0
            print(f"  {name:<8} {counts[suffix]:>8} {share:>6.1f}%")
        print(f"  {'total':<8} {total:>8}")
        print(f"  not counted: {physical} fill, tap and decap cells, {other} other instances (macros), {spares} spare cells")

        # Verdict
        if total == 0:
            print(f"FAIL  {path}: no ASAP7 cells found")
            failed = True
            continue
        share = 100.0 * counts["SL"] / total
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        print(f"{verdict}  SLVT {share:.1f}% of {total} cells, limit {arguments.limit:g}%")
        failed |= verdict == "FAIL"

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
