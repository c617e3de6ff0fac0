#!/usr/bin/env python3
"""Every run of the testbench that design.json (or --design) lists, in the Poppy simulator.

A run passes when poppy exits with 0, its last line is BENCH PASS and no line says BENCH FAIL.
Poppy's own warning lines do not count as the last line, because on a netlist it closes the log
with a summary of its warnings.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys


def listed(value):
    if value is None:
        return []
    return list(value) if isinstance(value, (list, tuple)) else [value]


def defines_of(table):
    defines = table.get("defines")
    if isinstance(defines, dict):
        return [f"{name}={value}" for name, value in defines.items()]
    return listed(defines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", help="run only the entry with these plusargs")
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--netlist", type=pathlib.Path, help="a gate-level netlist in place of the design's files")
    parser.add_argument("--add", type=pathlib.Path, action="append", default=[],
                        help="one more bench source after the design's bench files (a probe), repeatable")
    arguments = parser.parse_args()
    arguments.out_dir.mkdir(parents=True, exist_ok=True)

    design = json.loads(arguments.design.read_text())
    bench = design["bench"]

    # Sources and options, as sign-off builds the bench
    words = []
    for folder in listed(design.get("inc")) + listed(bench.get("inc")):
        words += ["-I", folder]
    for define in defines_of(design) + defines_of(bench):
        words += ["-D", define]
    words += ["--timescale", bench.get("timescale") or "1ns/1ps"]
    words += ["--top", bench["top"], "--threads", str(arguments.threads), "--cache", str(arguments.out_dir / "cache")]
    words += [str(arguments.netlist)] if arguments.netlist else listed(design["files"])
    words += listed(bench["files"])
    for extra in arguments.add:
        if not extra.is_file():
            parser.error(f"no such bench source: {extra}")
        words.append(str(extra))

    # A netlist runs with the kit's cell models and without their timing paths and checks
    if arguments.netlist:
        words += ["-nospecify", "-v", "build/xcheck/models/asap7_cells.v"]

    # Models of the kit's cells and the macros, which sign-off supplies by itself
    for model in sorted(pathlib.Path("tb/models").glob("*.v")):
        words += ["-v", str(model)]

    # The first clock's period goes last, as sign-off adds it
    period = listed(design.get("clocks"))[0]["period_ns"]
    entries = bench.get("plusargs") or [""]
    runs = entries.items() if isinstance(entries, dict) else [(None, entry) for entry in listed(entries)]

    failed = []
    for name, plusargs in runs:
        plusargs = " ".join(listed(plusargs))
        if arguments.only is not None and plusargs != arguments.only:
            continue
        name = name or re.sub(r"[^A-Za-z0-9_.,=-]", "", plusargs.replace(" ", ",")) or "default"
        log = arguments.out_dir / f"{name}.log"
        command = ["poppy", "sim", *words, *plusargs.split(), f"+period_ns={period:g}"]
        with log.open("w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines()
                 if line.strip() and not line.startswith("poppy: warning:")]
        passed = status == 0 and lines and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
        print(f"{'PASS' if passed else 'FAIL'}  {plusargs or '(no plusargs)'}" + ("" if passed else f"  (exit {status}, see {log})"))
        if not passed:
            failed.append(plusargs)

    if failed or not runs:
        print(f"{len(failed)} of {len(runs)} bench runs failed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
