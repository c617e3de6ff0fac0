#!/usr/bin/env python3
"""Worst endpoints of a sign-off run, for the run records.

Reads the slack rows that sign-off writes for each mode and corner
(OUT/timing/MODE/CORNER/sta.tsv) and prints, as reStructuredText tables, the N worst setup
endpoints at the slow corner in the functional mode and the N worst hold endpoints at the fast
corner in each mode, each with its start point. A missing file, a row that can't be read or a
table with no row is an error.

Usage: worst_endpoints.py SIGNOFF_OUT [--setup N] [--hold N] [--slow SS] [--fast FF]
"""
import argparse
import pathlib
import sys


def slack_rows(path, kind):
    if not path.is_file():
        sys.exit(f"worst_endpoints: {path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"worst_endpoints: {path}:{number}: slack row with {len(fields)} fields")
        if fields[1] != kind or fields[2] not in ("setup", "hold"):
            continue
        try:
            slack = float(fields[4])
        except ValueError:
            sys.exit(f"worst_endpoints: {path}:{number}: slack '{fields[4]}' is no number")
        rows.append((slack, fields[6], fields[5]))
    if not rows:
        sys.exit(f"worst_endpoints: {path} has no {kind} slack row")
    return sorted(rows)


def table(title, rows):
    rows = [(slack, f"``{start}``", f"``{end}``") for slack, start, end in rows]
    width = max(len(r[1]) for r in rows), max(len(r[2]) for r in rows)
    rule = f"{'=' * 10} {'=' * width[0]} {'=' * width[1]}"
    lines = [title, "", rule, f"{'Slack, ps':>10} {'Start point':<{width[0]}} {'Endpoint':<{width[1]}}", rule]
    lines += [f"{slack * 1000:10.1f} {start:<{width[0]}} {end:<{width[1]}}" for slack, start, end in rows]
    lines += [rule, ""]
    return "\n".join(line.rstrip() for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--setup", type=int, default=10)
    parser.add_argument("--hold", type=int, default=5)
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    args = parser.parse_args()
    timing = args.out / "timing"
    setup = slack_rows(timing / "func" / args.slow / "sta.tsv", "max")[: args.setup]
    print(table(f"**Setup, functional mode, {args.slow}: the {len(setup)} worst endpoints**", setup))
    for mode in ("func", "shift"):
        hold = slack_rows(timing / mode / args.fast / "sta.tsv", "min")[: args.hold]
        name = "functional" if mode == "func" else "shift"
        print(table(f"**Hold, {name} mode, {args.fast}: the {len(hold)} worst endpoints**", hold))


if __name__ == "__main__":
    main()
