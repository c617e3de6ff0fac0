#!/usr/bin/env python3
"""Power of a sign-off run by unit and by cell class, from its report.json and power/instances.tsv."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

MACRO = re.compile(r"^fakeram|^fakeregfile")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")

# Cells that the flow adds, by instance name
ADDED = [
    ("spare", re.compile(r"^spare_")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clock_trunk_|clock_tap_|sram_clock_buffer_|fabric_clock_delay_)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew|remap|wire|max_length|gate_clone)")),
    ("scan", re.compile(r"^scan_")),
]

# Units by instance path
UNITS = [
    ("SRAM banks", re.compile(r"^u_lane\[\d\]\.u_bank\[\d\]\.u_ram$")),
    ("parent buffers", re.compile(r"^u_parent_(rx|tx)\.u_buffer\.u_ram$")),
    ("lane ingress", re.compile(r"^u_lane\[\d\]\.u_ingress")),
    ("lane arbiter", re.compile(r"^u_lane\[\d\]\.u_arbiter")),
    ("lane bank logic", re.compile(r"^u_lane\[\d\]\.u_bank")),
    ("lane pipeline", re.compile(r"^u_lane\[\d\]")),
    ("egress queues", re.compile(r"^u_egress\[")),
    ("parent receive", re.compile(r"^u_parent_rx")),
    ("parent transmit", re.compile(r"^u_parent_tx")),
    ("counters", re.compile(r"^u_counters")),
    ("AHB-Lite slave", re.compile(r"^u_ahb_slave")),
    ("resets", re.compile(r"^u_(main|fabric)_reset")),
]


def cell_class(cell):
    if MACRO.match(cell):
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    if CLOCK_GATE.match(cell):
        return "clock gate"
    if FLOP.match(cell):
        return "flop or latch"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    return "logic"


def unit_of(name):
    for label, pattern in ADDED:
        if pattern.match(name):
            return label
    for label, pattern in UNITS:
        if pattern.match(name):
            return label
    return "top and other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder with report.json and power/instances.tsv")
    args = parser.parse_args()
    run = Path(args.run)
    try:
        figures = json.loads((run / "report.json").read_text())["figures"]
        rows = (run / "power" / "instances.tsv").read_text().splitlines()
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL cannot read the run in {run}: {error}")
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"FAIL {run}/power/instances.tsv has no header of the expected columns")

    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    total = 0.0
    for number, line in enumerate(rows[1:], start=2):
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            internal, switching, leakage, summed = (float(value) for value in fields[2:6])
        except (IndexError, ValueError):
            sys.exit(f"FAIL unparsed line {number} of instances.tsv: {line!r}")
        kind = cell_class(cell)
        if kind == "physical":
            continue
        for table, key in ((by_unit, unit_of(name)), (by_class, kind)):
            entry = table[key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += summed
        total += summed

    power = figures.get("power_mw")
    macro_fixed = figures.get("macro_power_mw", 0.0) - by_class["macro"][4] * 1e3 if "macro" in by_class else None
    print(f"run {run}: power_mw {power}, instances {total * 1e3:.3f} mW,"
          f" macro estimate added by the configuration {macro_fixed:.3f} mW")
    for key in ("clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"):
        print(f"  {key}_power_mw {figures.get(key + '_power_mw', float('nan')):.3f}")
    for title, table in (("unit", by_unit), ("class", by_class)):
        print(f"\n{title:<18} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
        for key, (count, internal, switching, leakage, summed) in sorted(table.items(), key=lambda item: -item[1][4]):
            print(f"{key:<18} {count:>7} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} {leakage * 1e3:>9.3f} {summed * 1e3:>9.3f}")


if __name__ == "__main__":
    main()
