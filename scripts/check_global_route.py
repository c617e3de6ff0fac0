#!/usr/bin/env python3
"""Fails unless global routing ended with no gcell edge over its derated capacity.

The stage log's final congestion table (the whole route) must show no congestion on any layer,
and each congestion report of the later incremental routes must list no edge. The router writes
such a report only where it finds congestion, so the flow deletes the old ones before the stage,
and a report that is absent after it counts as empty.
"""

import argparse
import pathlib
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion$")
DETAIL = re.compile(r"(srcs: .*|comment: capacity:\d+ usage:\d+ \w+:\d+|bbox = \(.*\) on Layer .*)$")
ROW = re.compile(r"(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) / +(\d+) / +(\d+)$")


def final_table(log):
    """Rows of the last final congestion table in the log, by layer."""
    lines = log.read_text(errors="replace").splitlines()
    starts = [number for number, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        return None, "no final congestion table"
    rows = {}
    for line in lines[starts[-1] + 1:]:
        text = line.strip()
        if not text or text.startswith(("Layer", "-")):
            if rows and text.startswith("Total"):
                break
            continue
        row = ROW.match(text)
        if not row:
            if rows:
                break
            return None, f"cannot read the table line '{text}'"
        rows[row.group(1)] = int(row.group(7))
        if row.group(1) == "Total":
            break
    if "Total" not in rows:
        return None, "the final congestion table has no Total row"
    return rows, None


def report_edges(path):
    edges = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        entry = ENTRY.match(text)
        if entry:
            edges.append([entry.group(1).lower(), ""])
        elif DETAIL.match(text) and edges:
            if text.startswith("bbox"):
                edges[-1][1] = text[len("bbox = "):]
        else:
            return None, f"line {number} cannot be read: {text}"
    return edges, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=pathlib.Path, help="log of the global route stage")
    parser.add_argument("reports", nargs="*", type=pathlib.Path, help="congestion reports, absent if clean")
    arguments = parser.parse_args()
    failed = False

    if arguments.log:
        if not arguments.log.is_file():
            print(f"FAIL  {arguments.log}: no such log")
            failed = True
        else:
            rows, problem = final_table(arguments.log)
            if problem:
                print(f"FAIL  {arguments.log}: {problem}")
                failed = True
            elif rows["Total"]:
                layers = ", ".join(f"{layer} {count}" for layer, count in rows.items() if layer != "Total" and count)
                print(f"FAIL  {arguments.log}: the whole route ends with congestion {rows['Total']} ({layers})")
                failed = True
            else:
                print(f"PASS  {arguments.log}: the whole route ends with no congestion on {len(rows) - 1} layers")

    for path in arguments.reports:
        if not path.exists():
            print(f"PASS  {path}: not written, so no congestion")
            continue
        edges, problem = report_edges(path)
        if problem:
            print(f"FAIL  {path}: {problem}")
            failed = True
        elif edges:
            print(f"FAIL  {path}: {len(edges)} gcell edges over their derated capacity, the first {edges[0][0]} at {edges[0][1]}")
            failed = True
        else:
            print(f"PASS  {path}: no gcell edge over its derated capacity")

    if not arguments.log and not arguments.reports:
        print("FAIL  nothing to check")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
