#!/usr/bin/env python3
"""Fails when a global router's congestion report lists any gcell edge over its derated capacity."""

import pathlib
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion$")
DETAIL = re.compile(r"(srcs: .*|comment: capacity:(\d+) usage:(\d+) \w+:(\d+)|bbox = \(.*\) on Layer .*)$")


def main():
    if len(sys.argv) < 2:
        print("usage: check_global_route.py REPORT...")
        return 2
    failed = False
    for name in sys.argv[1:]:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"FAIL  {name}: no such report")
            failed = True
            continue
        edges = []
        unparsed = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            text = line.strip()
            if not text:
                continue
            entry = ENTRY.match(text)
            if entry:
                edges.append([entry.group(1), None, None])
                continue
            detail = DETAIL.match(text)
            if detail and edges:
                if detail.group(2):
                    edges[-1][1:] = [int(detail.group(2)), int(detail.group(3))]
                elif text.startswith("bbox"):
                    edges[-1].append(text[len("bbox = "):])
                continue
            unparsed.append(f"{number}: {text}")
        if unparsed:
            print(f"FAIL  {name}: {len(unparsed)} lines not understood, first {unparsed[0]}")
            failed = True
            continue
        if edges:
            first = edges[0]
            print(f"FAIL  {name}: {len(edges)} gcell edges over their derated capacity,"
                  f" the first {first[0].lower()} at {first[-1]}")
            failed = True
        else:
            print(f"PASS  {name}: no gcell edge over its derated capacity")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
