#!/usr/bin/env python3
"""Wires of a metal-only ECO, routed with every other net held

usage: eco_wires.py hold DEF CHANGED_NETS TECH_LEF SCRATCH_DEF
       eco_wires.py splice DEF ROUTED_SCRATCH_DEF CHANGED_NETS OUT_DEF
"""

import re
import sys


def read_lines(path):
    with open(path) as stream:
        return stream.read().split("\n")


def section(lines, name):
    """First and last line index of a DEF section (the header and its END line)"""
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Statements of a section, each a list of lines, keyed by net name"""
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        text = line.strip()
        if text.startswith("- "):
            current = text.split()[1]
            result[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"unexpected line before the first net: {line}")
        result[current].append(line)
    return order, result


def routing_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    for line in read_lines(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
            routing = False
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif words and words[0] == "WIDTH" and routing and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def special_wiring(net, body, widths, units):
    """Regular wiring of one net as special wiring: paths with a width and half-width ends,
    vias at their points, and patches as rectangles"""
    text = " ".join(line.strip() for line in body).rstrip(";").strip()
    match = re.search(r"\+ (ROUTED|FIXED|COVER)\b", text)
    if not match:
        return text, [], []
    head = text[:match.start()].strip()
    rest = text[match.start():]
    # Net attributes after the wiring, such as + USE, stay with the header
    tail = ""
    after = re.search(r"\s\+ (?!ROUTED|FIXED|COVER)\w+", rest)
    if after:
        tail = rest[after.start():].strip()
        rest = rest[:after.start()]
    statements = re.split(r"\s+NEW\s+|\+ (?:ROUTED|FIXED|COVER)\s+", rest)
    paths = []
    rectangles = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        layer = words[0]
        if layer not in widths:
            raise SystemExit(f"{net}: no width for layer {layer}")
        width = round(widths[layer] * units)
        body_text = statement[len(layer):].strip()
        body_text = re.sub(r"^TAPER(RULE \S+)?\s+", "", body_text)
        patch = re.match(r"^\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$", body_text)
        if patch:
            x, y, dx1, dy1, dx2, dy2 = (int(value) for value in patch.groups())
            rectangles.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
            continue
        if "RECT" in body_text or "MASK" in body_text or "VIRTUAL" in body_text:
            raise SystemExit(f"{net}: cannot convert '{statement}'")
        half = width // 2
        points = []
        last_x = last_y = None
        position = 0
        via = ""
        for point in POINT.finditer(body_text):
            x, y = point.group(1), point.group(2)
            x = last_x if x == "*" else x
            y = last_y if y == "*" else y
            extension = point.group(3) if point.group(3) is not None else str(half)
            points.append(f"( {x} {y} {extension} )")
            last_x, last_y = x, y
            position = point.end()
        remainder = body_text[position:].split()
        if remainder:
            via = " " + " ".join(remainder)
        if not points:
            raise SystemExit(f"{net}: no point in '{statement}'")
        paths.append(f"{layer} {width} {' '.join(points)}{via}")
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).strip()
    tail = re.sub(r"\+ NONDEFAULTRULE \S+", "", tail).strip()
    return (head + (" " + tail if tail else "")), paths, rectangles


# Every net but the changed ones becomes a special net with its wires as special wiring, so that
# the router routes the changed nets alone and moves no other wire.
def hold(def_path, changed_path, lef_path, out_path):
    lines = read_lines(def_path)
    changed = set(read_lines(changed_path)) - {""}
    units = int(next(line for line in lines if line.startswith("UNITS DISTANCE MICRONS")).split()[3])
    widths = routing_widths(lef_path)
    net_start, net_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    order, nets = entries(lines, net_start, net_end)
    missing = changed - set(order)
    if missing:
        raise SystemExit(f"changed nets not in {def_path}: {sorted(missing)}")

    kept = []
    held = []
    for name in order:
        if name in changed:
            kept.extend(nets[name])
            continue
        head, paths, rectangles = special_wiring(name, nets[name], widths, units)
        statement = ["    " + head]
        statement += ["      " + rectangle for rectangle in rectangles]
        for index, path in enumerate(paths):
            statement.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
        statement[-1] += " ;"
        held.extend(statement)
    special_count = int(lines[special_start].split()[1]) + len(order) - len(changed)
    output = (lines[:special_start] + [f"SPECIALNETS {special_count} ;"] + lines[special_start + 1:special_end]
              + held + lines[special_end:net_start] + [f"NETS {len(changed)} ;"] + kept + lines[net_end:])
    with open(out_path, "w") as stream:
        stream.write("\n".join(output))
    print(f"hold: {len(order) - len(changed)} nets held as special wiring, {len(changed)} left to route")


# The changed nets take their wiring from the routed scratch copy, and every other net stays as it was
def splice(def_path, routed_path, changed_path, out_path):
    lines = read_lines(def_path)
    changed = set(read_lines(changed_path)) - {""}
    routed_lines = read_lines(routed_path)
    net_start, net_end = section(lines, "NETS")
    order, nets = entries(lines, net_start, net_end)
    routed_start, routed_end = section(routed_lines, "NETS")
    _, routed = entries(routed_lines, routed_start, routed_end)
    unrouted = [name for name in changed if name not in routed or not any("ROUTED" in line for line in routed[name])]
    if unrouted:
        raise SystemExit(f"changed nets without wires in {routed_path}: {sorted(unrouted)}")
    body = []
    for name in order:
        body.extend(routed[name] if name in changed else nets[name])
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines[:net_start + 1] + body + lines[net_end:]))
    print(f"splice: wiring of {len(changed)} nets taken from {routed_path}, {len(order) - len(changed)} as before")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
