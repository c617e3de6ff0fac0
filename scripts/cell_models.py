#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells in all three threshold voltages, from the kit's RVT models."""

import argparse
import pathlib
import re
import sys

KIT_FILES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = ["R", "L", "SL"]


def split_units(text):
    """Return (primitives, modules) as lists of (name, text), with each unit's directives kept."""
    primitives, modules = [], []
    pattern = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
    for match in pattern.finditer(text):
        unit = "`celldefine\n" + match.group(0) + "\n`endcelldefine\n"
        (primitives if match.group(1) == "primitive" else modules).append((match.group(2), unit))
    return primitives, modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_dir", type=pathlib.Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    primitives, modules = {}, {}
    for group in KIT_FILES:
        found = sorted(arguments.kit_dir.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            sys.exit(f"error: expected one {group} RVT model in {arguments.kit_dir}, found {len(found)}")
        file_primitives, file_modules = split_units(found[0].read_text(errors="replace"))
        for name, unit in file_primitives:
            primitives.setdefault(name, unit)
        for name, unit in file_modules:
            modules.setdefault(name, unit)
    if not modules:
        sys.exit("error: no cell models found")

    # The kit ships RVT models only. LVT and SLVT cells have the same function, so each model is
    # repeated under the other two suffixes.
    lines = ["`timescale 1ns/10ps\n"]
    lines += primitives.values()
    count = 0
    for name, unit in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            continue
        base = name[: -len("R")]
        for flavour in FLAVOURS:
            lines.append(re.sub(rf"\b{re.escape(name)}\b", base + flavour, unit))
            count += 1

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("".join(lines))
    print(f"{count} cell models, {len(primitives)} primitives in {arguments.output}")


if __name__ == "__main__":
    main()
