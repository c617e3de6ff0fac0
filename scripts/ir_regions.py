#!/usr/bin/env python3
"""Worst static drop by floorplan region, from sign-off's ir folder, as an RST table."""

import csv
import sys
from pathlib import Path

WEST_COLUMN_END = 32.4
SLICE_WIDTH = 67.5
NORTH_BAND_START = 67.0
SOUTH_BAND_END = 40.0


def region(name, x, y):
    if "u_parent_tx.u_buffer.u_ram" in name or "u_parent_rx.u_buffer.u_ram" in name:
        return "parent buffers"
    if ".u_bank" in name and name.endswith("u_ram"):
        return "table banks"
    if x < WEST_COLUMN_END:
        return "west column cells"
    lane = min(3, int((x - WEST_COLUMN_END) // SLICE_WIDTH))
    if y >= NORTH_BAND_START:
        band = "north"
    elif y < SOUTH_BAND_END:
        band = "south"
    else:
        band = "bank row"
    return f"lane {lane} slice, {band}"


def worst(path, ground, volts):
    found = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            voltage = float(row["Voltage"])
            drop = voltage if ground else volts - voltage
            key = region(row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]))
            if drop > found.get(key, (-1.0, ""))[0]:
                found[key] = (drop, row["Instance"].replace("\\", ""))
    if not found:
        raise SystemExit(f"{path}: no rows")
    return found


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: ir_regions.py IR_FOLDER [VDD_VOLTS]")
    folder = Path(sys.argv[1])
    volts = float(sys.argv[2]) if len(sys.argv) == 3 else 0.7
    vdd = worst(folder / "VDD.voltage.csv", False, volts)
    vss = worst(folder / "VSS.voltage.csv", True, volts)
    keys = sorted(set(vdd) | set(vss), key=lambda key: -max(vdd.get(key, (0,))[0], vss.get(key, (0,))[0]))
    header = ("Region", "VDD mV", "VDD %", "VSS mV", "VSS %", "Worst instance")
    rows = []
    for key in keys:
        vdd_drop, vdd_at = vdd.get(key, (0.0, ""))
        vss_drop, vss_at = vss.get(key, (0.0, ""))
        at = vdd_at if vdd_drop >= vss_drop else vss_at
        rows.append((key, f"{1000 * vdd_drop:.1f}", f"{100 * vdd_drop / volts:.2f}",
                     f"{1000 * vss_drop:.1f}", f"{100 * vss_drop / volts:.2f}", at))
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
