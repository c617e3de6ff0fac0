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


def routing_rules(lef_path):
    """Default spacing of each routing layer, and the metal shapes of each via of the LEF"""
    spacings = {}
    vias = {}
    layer = via = via_layer = None
    routing = False
    for line in read_lines(lef_path):
        words = line.split("#")[0].replace(";", " ").split()
        if len(words) >= 2 and words[0] == "VIA":
            via, via_layer = words[1], None
            vias[via] = []
        elif via and words[:1] == ["LAYER"]:
            via_layer = words[1]
        elif via and words[:1] == ["RECT"] and via_layer:
            vias[via].append((via_layer, *(float(value) for value in words[1:5])))
        elif via and words == ["END", via]:
            via = None
        elif len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
            routing = False
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif len(words) == 2 and words[0] == "SPACING" and routing and layer not in spacings:
            spacings[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return spacings, {name: [shape for shape in shapes if shape[0] in spacings] for name, shapes in vias.items()}


def nondefault_rules(lines, units):
    """Width and spacing of each layer of each non-default rule of the DEF, in DEF units"""
    rules = {}
    start = next((i for i, line in enumerate(lines) if re.match(r"^NONDEFAULTRULES \d+ ;", line)), None)
    if start is None:
        return rules
    rule = None
    for line in lines[start + 1:]:
        if line.startswith("END NONDEFAULTRULES"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        match = re.search(r"\+ LAYER (\S+) WIDTH (\d+)(?: .*?SPACING (\d+))?", line)
        if match and rule:
            rules[rule][match.group(1)] = (int(match.group(2)), int(match.group(3) or 0))
    return rules


# Special wiring carries no rule, so the router would keep only the kit's spacing from a held
# clock wire. Each shape of a net with a rule that the DEF does not mark TAPER gets a rectangle
# around it on the same net, wider by the rule's extra spacing, which the router then keeps the
# kit's spacing from.
def keep_outs(net, body, rule, spacings, vias, units):
    text = " ".join(line.strip() for line in body).rstrip(";").strip()
    match = re.search(r"\+ (ROUTED|FIXED|COVER)\b", text)
    if not match:
        return []
    rest = text[match.start():]
    after = re.search(r"\s\+ (?!ROUTED|FIXED|COVER)\w+", rest)
    if after:
        rest = rest[:after.start()]
    shapes = []
    for statement in re.split(r"\s+NEW\s+|\+ (?:ROUTED|FIXED|COVER)\s+", rest):
        words = statement.split()
        if not words or "TAPER" in words[1:2] or "TAPERRULE" in words[1:2]:
            continue
        layer = words[0]
        if layer not in rule or layer not in spacings:
            raise SystemExit(f"{net}: no rule spacing for layer {layer}")
        body_text = statement[len(layer):].strip()
        patch = re.match(r"^\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$", body_text)
        if patch:
            x, y, dx1, dy1, dx2, dy2 = (int(value) for value in patch.groups())
            shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            continue
        half = rule[layer][0] // 2
        points = []
        position = 0
        for point in POINT.finditer(body_text):
            x = points[-1][0] if point.group(1) == "*" else int(point.group(1))
            y = points[-1][1] if point.group(2) == "*" else int(point.group(2))
            extension = int(point.group(3)) if point.group(3) is not None else half
            points.append((x, y, extension))
            position = point.end()
        if not points:
            raise SystemExit(f"{net}: no point in '{statement}'")
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if x1 == x2:
                low, high = sorted(((y1, e1), (y2, e2)))
                shapes.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
            elif y1 == y2:
                low, high = sorted(((x1, e1), (x2, e2)))
                shapes.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
            else:
                raise SystemExit(f"{net}: diagonal segment in '{statement}'")
        via = body_text[position:].split()
        if via:
            if via[0] not in vias:
                raise SystemExit(f"{net}: via {via[0]} is not in the technology LEF")
            x, y, _ = points[-1]
            for via_layer, *box in vias[via[0]]:
                shapes.append((via_layer, x + round(box[0] * units), y + round(box[1] * units),
                               x + round(box[2] * units), y + round(box[3] * units)))
    rectangles = []
    for layer, x1, y1, x2, y2 in shapes:
        if layer not in rule:
            raise SystemExit(f"{net}: no rule spacing for layer {layer}")
        extra = max(0, rule[layer][1] - round(spacings[layer] * units))
        rectangles.append(f"+ RECT {layer} ( {x1 - extra} {y1 - extra} ) ( {x2 + extra} {y2 + extra} )")
    return rectangles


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
    spacings, vias = routing_rules(lef_path)
    rules = nondefault_rules(lines, units)
    net_start, net_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    order, nets = entries(lines, net_start, net_end)
    missing = changed - set(order)
    if missing:
        raise SystemExit(f"changed nets not in {def_path}: {sorted(missing)}")

    kept = []
    held = []
    ruled = kept_out = 0
    for name in order:
        if name in changed:
            kept.extend(nets[name])
            continue
        head, paths, rectangles = special_wiring(name, nets[name], widths, units)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(nets[name]))
        if rule:
            if rule.group(1) not in rules:
                raise SystemExit(f"{name}: rule {rule.group(1)} is not in the DEF")
            margins = keep_outs(name, nets[name], rules[rule.group(1)], spacings, vias, units)
            rectangles += margins
            kept_out += len(margins)
            ruled += 1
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
    print(f"hold: {len(order) - len(changed)} nets held as special wiring, {len(changed)} left to route, "
          f"{kept_out} rule margins on {ruled} nets with a non-default rule")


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
