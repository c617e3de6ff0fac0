#!/usr/bin/env python3
"""Spacing of signal wiring to the wiring of nets with a non-default rule

usage: check_ndr_spacing.py --lef TECH_LEF [--lef CELL_LEF ...] DEF
         (--nets FILE | --changed-from OTHER_DEF | --all-signal) [--rule CTS_NDR_0] [--tapered]

Distances are Euclidean between rectangles, so a short counts as distance 0. A segment or via
marked TAPER follows the default rule and is held to the rule's spacing only with --tapered. A
shape that lies wholly inside a pin that its own net connects to is pin access, not a wire, and
is skipped on both sides.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

BIN = 2000


class CheckError(Exception):
    pass


# LEF
def lef_statements(path):
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if words:
                yield words


def read_tech_lef(path, units):
    widths = {}
    vias = {}
    layer = None
    routing = False
    via = None
    via_layer = None
    for words in lef_statements(path):
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
            routing = False
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif layer and words == ["END", layer]:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT":
            values = [round(float(value) * units) for value in words[1:5]]
            vias[via].append((via_layer, tuple(values)))
        elif via and words == ["END", via]:
            via = None
    return widths, vias


def read_cell_lefs(paths, units):
    """Pin rectangles of every macro, by macro and pin, with the macro's size"""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        in_obs = False
        for words in lef_statements(path):
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macros[macro]["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN" and not in_obs:
                pin = words[1]
                macros[macro]["pins"][pin] = []
            elif words[0] == "OBS":
                in_obs = True
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                values = words[1:]
                if values[0] == "MASK":
                    values = values[2:]
                macros[macro]["pins"][pin].append((layer, tuple(round(float(value) * units) for value in values[:4])))
            elif pin and words[0] == "POLYGON":
                # Only rectangles are read, so a pin with a polygon cannot be told apart from wiring
                macros[macro]["pins"][pin].append((layer, None))
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                    in_obs = False
            elif words == ["END"] and in_obs:
                in_obs = False
    return macros


# DEF
def def_sections(path, wanted):
    """UNITS line and the statements of the named sections, each statement as one string"""
    sections = {name: [] for name in wanted}
    header = []
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if current is None:
                words = text.split()
                if words and words[0] in wanted and len(words) >= 2:
                    current = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    break
                elif words[:1] == ["UNITS"]:
                    header.append(words)
                continue
            if text.startswith("END " + current):
                current = None
                continue
            statement.append(text)
            if text.endswith(";"):
                sections[current].append(" ".join(statement))
                statement = []
    return header, sections


def read_rules(statements):
    rules = {}
    for statement in statements:
        words = statement.rstrip(";").split()
        name = words[1]
        rules[name] = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index - 1] == "+":
                layer = words[index + 1]
                entry = {}
                position = index + 2
                while position < len(words) and words[position] != "+":
                    entry[words[position]] = int(words[position + 1])
                    position += 2
                rules[name][layer] = entry
    return rules


def read_components(statements):
    places = {}
    pattern = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in statements:
        match = pattern.match(statement)
        if match:
            name, master, x, y, orient = match.groups()
            places[name] = (master, int(x), int(y), orient)
    return places


def split_net(statement):
    """Name, connections, attributes and wiring items of one net statement"""
    words = statement.rstrip(";").split()
    name = words[1]
    connections = []
    position = 2
    while position < len(words) and words[position] == "(":
        end = words.index(")", position)
        connections.append(tuple(words[position + 1:end]))
        position = end + 1
    attributes = {}
    items = []
    while position < len(words):
        if words[position] != "+":
            raise CheckError(f"net {name}: cannot read '{' '.join(words[position:position + 6])}'")
        keyword = words[position + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position += 2
            item = []
            while position < len(words) and words[position] != "+":
                if words[position] == "NEW":
                    items.append(item)
                    item = []
                else:
                    item.append(words[position])
                position += 1
            items.append(item)
        else:
            attributes[keyword] = words[position + 2] if position + 2 < len(words) else ""
            position += 3
            while position < len(words) and words[position] != "+":
                position += 1
    return name, connections, attributes, items


def item_shapes(net, item, width_of, vias):
    """Rectangles (layer, x1, y1, x2, y2, tapered) of one wiring item"""
    layer = item[0]
    tapered = False
    position = 1
    shapes = []
    points = []
    last = None
    while position < len(item):
        word = item[position]
        if word == "TAPER":
            tapered = True
            position += 1
        elif word == "TAPERRULE":
            tapered = True
            position += 2
        elif word == "(":
            end = item.index(")", position)
            values = item[position + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            last = (x, y)
            points.append((x, y, extension))
            position = end + 1
        elif word == "RECT":
            if last is None or item[position + 1] != "(":
                raise CheckError(f"net {net}: patch without a point in '{' '.join(item)}'")
            dx1, dy1, dx2, dy2 = (int(value) for value in item[position + 2:position + 6])
            shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, tapered))
            position += 7
        elif word in vias:
            if last is None:
                raise CheckError(f"net {net}: via {word} without a point")
            shapes.extend(path_shapes(net, layer, points, width_of(layer, tapered), tapered))
            points = [(last[0], last[1], None)]
            other = None
            for via_layer, rect in vias[word]:
                if width_of(via_layer, tapered, quiet=True) is None:
                    continue
                shapes.append((via_layer, last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3], tapered))
                if via_layer != layer:
                    other = via_layer
            layer = other or layer
            position += 1
        else:
            raise CheckError(f"net {net}: cannot read '{word}' in '{' '.join(item)}'")
    shapes.extend(path_shapes(net, layer, points, width_of(layer, tapered), tapered))
    return shapes


def path_shapes(net, layer, points, width, tapered):
    shapes = []
    half = width / 2
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            if x1 > x2:
                x1, x2, e1, e2 = x2, x1, e2, e1
            shapes.append((layer, x1 - e1, y1 - half, x2 + e2, y1 + half, tapered))
        elif x1 == x2:
            if y1 > y2:
                y1, y2, e1, e2 = y2, y1, e2, e1
            shapes.append((layer, x1 - half, y1 - e1, x1 + half, y2 + e2, tapered))
        else:
            raise CheckError(f"net {net}: diagonal segment on {layer}")
    return shapes


# Pins
def place_rect(rect, place, size):
    master, x, y, orient = place
    width, height = size
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    transforms = {
        "N": lambda px, py: (x + px, y + py),
        "S": lambda px, py: (x + width - px, y + height - py),
        "FN": lambda px, py: (x + width - px, y + py),
        "FS": lambda px, py: (x + px, y + height - py),
        "W": lambda px, py: (x + height - py, y + px),
        "E": lambda px, py: (x + py, y + width - px),
        "FW": lambda px, py: (x + py, y + px),
        "FE": lambda px, py: (x + height - py, y + width - px),
    }
    if orient not in transforms:
        raise CheckError(f"unknown orientation {orient}")
    (ax, ay), (bx, by) = (transforms[orient](*corner) for corner in corners)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def net_pin_rects(net, connections, places, macros):
    """Pin rectangles of the net's cell and macro terminals, by layer"""
    rects = defaultdict(list)
    for connection in connections:
        if connection[0] == "PIN" or len(connection) < 2:
            continue
        instance, pin = connection[0], connection[1]
        if instance not in places:
            raise CheckError(f"net {net}: component {instance} is not placed in the DEF")
        place = places[instance]
        macro = macros.get(place[0])
        if macro is None or macro["size"] is None:
            raise CheckError(f"net {net}: no LEF macro {place[0]} for {instance}")
        if pin not in macro["pins"]:
            raise CheckError(f"net {net}: macro {place[0]} has no pin {pin}")
        for layer, rect in macro["pins"][pin]:
            if rect is None:
                raise CheckError(f"net {net}: pin {pin} of {place[0]} has a polygon")
            rects[layer].append(place_rect(rect, place, macro["size"]))
    return rects


def covered(shape, rects):
    """True when the union of rects covers the shape"""
    x1, y1, x2, y2 = shape
    clipped = [(max(x1, a), max(y1, b), min(x2, c), min(y2, d)) for a, b, c, d in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    if not clipped:
        return False
    xs = sorted({x1, x2} | {rect[0] for rect in clipped} | {rect[2] for rect in clipped})
    ys = sorted({y1, y2} | {rect[1] for rect in clipped} | {rect[3] for rect in clipped})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle_x = (left + right) / 2
            middle_y = (bottom + top) / 2
            if not any(a <= middle_x <= c and b <= middle_y <= d for a, b, c, d in clipped):
                return False
    return True


# Spacing
def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def gap_box(a, b):
    xs = sorted((min(a[2], b[2]), max(a[0], b[0])))
    ys = sorted((min(a[3], b[3]), max(a[1], b[1])))
    return (xs[0], ys[0], xs[1], ys[1])


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def merge_markers(hits):
    """Hits of one layer and net pair, joined where their gap boxes touch"""
    markers = []
    for box, gap in hits:
        joined = [marker for marker in markers if touching(marker[0], box)]
        for marker in joined:
            markers.remove(marker)
            box = (min(box[0], marker[0][0]), min(box[1], marker[0][1]),
                   max(box[2], marker[0][2]), max(box[3], marker[0][3]))
            gap = min(gap, marker[1])
        markers.append((box, gap))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--rule", default="CTS_NDR_0")
    parser.add_argument("--tapered", action="store_true", help="hold tapered wiring of the rule's nets to the rule too")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--nets", help="file with one net name a line")
    choice.add_argument("--changed-from", help="check the nets whose statement differs from this DEF's")
    choice.add_argument("--all-signal", action="store_true", help="check every signal net")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL ndr_spacing: {error}")
        return 1


def check(arguments):
    header, sections = def_sections(arguments.def_path, ("NONDEFAULTRULES", "COMPONENTS", "NETS"))
    units_line = [words for words in header if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]]
    if not units_line:
        raise CheckError(f"{arguments.def_path} has no UNITS DISTANCE MICRONS")
    units = int(units_line[0][3])
    if not sections["NETS"]:
        raise CheckError(f"{arguments.def_path} has no nets")

    # Rule and layers
    rules = read_rules(sections["NONDEFAULTRULES"])
    if arguments.rule not in rules:
        raise CheckError(f"rule {arguments.rule} is not among the DEF's non-default rules {sorted(rules)}")
    rule = rules[arguments.rule]
    widths, vias = read_tech_lef(arguments.lef[0], units)
    for layer, entry in rule.items():
        if "SPACING" not in entry or "WIDTH" not in entry:
            raise CheckError(f"rule {arguments.rule} gives no width or spacing on {layer}")
    unknown = [layer for layer in rule if layer not in widths]
    if unknown:
        raise CheckError(f"rule {arguments.rule} names layers that the technology LEF lacks: {unknown}")
    macros = read_cell_lefs(arguments.lef[1:], units)
    places = read_components(sections["COMPONENTS"])

    # Nets
    nets = {}
    for statement in sections["NETS"]:
        name, connections, attributes, items = split_net(statement)
        nets[name] = (connections, attributes, items, statement)
    rule_nets = sorted(name for name, net in nets.items() if net[1].get("NONDEFAULTRULE") == arguments.rule)
    if not rule_nets:
        raise CheckError(f"no net uses rule {arguments.rule}")

    if arguments.all_signal:
        checked = sorted(name for name, net in nets.items()
                         if net[1].get("USE", "SIGNAL") == "SIGNAL" and "NONDEFAULTRULE" not in net[1])
    elif arguments.nets:
        with open(arguments.nets) as stream:
            checked = sorted({line.strip() for line in stream if line.strip()})
        if not checked:
            raise CheckError(f"{arguments.nets} lists no net")
    else:
        _, other = def_sections(arguments.changed_from, ("NETS",))
        before = {statement.split()[1]: statement for statement in other["NETS"]}
        if not before:
            raise CheckError(f"{arguments.changed_from} has no nets")
        checked = sorted(name for name, net in nets.items() if before.get(name) != net[3])
        if not checked:
            raise CheckError(f"no net differs from {arguments.changed_from}")
    missing = [name for name in checked if name not in nets]
    if missing:
        raise CheckError(f"nets not in {arguments.def_path}: {missing}")
    with_rule = [name for name in checked if "NONDEFAULTRULE" in nets[name][1]]
    if with_rule:
        raise CheckError(f"checked nets that have a non-default rule themselves: {with_rule}")

    def width_of(layer, tapered, quiet=False, rule_net=False):
        if rule_net and not tapered and layer in rule:
            return rule[layer]["WIDTH"]
        if layer not in widths:
            if quiet:
                return None
            raise CheckError(f"no width of layer {layer} in the technology LEF")
        return widths[layer]

    def shapes_of(name, rule_net):
        connections, attributes, items, _ = nets[name]
        shapes = []
        for item in items:
            if item:
                shapes.extend(item_shapes(name, item, lambda layer, tapered, quiet=False:
                                          width_of(layer, tapered, quiet, rule_net), vias))
        pins = net_pin_rects(name, connections, places, macros)
        kept = []
        skipped = 0
        for shape in shapes:
            if shape[0] in pins and covered(shape[1:5], pins[shape[0]]):
                skipped += 1
            else:
                kept.append(shape)
        return kept, skipped

    # Index of the rule's wiring
    index = defaultdict(list)
    rule_skipped = 0
    tapered_count = 0
    for name in rule_nets:
        shapes, skipped = shapes_of(name, True)
        rule_skipped += skipped
        for layer, x1, y1, x2, y2, tapered in shapes:
            if tapered:
                tapered_count += 1
                if not arguments.tapered:
                    continue
            if layer not in rule:
                raise CheckError(f"net {name} has wiring on {layer}, where rule {arguments.rule} gives no spacing")
            reach = rule[layer]["SPACING"]
            for bin_x in range(int((x1 - reach) // BIN), int((x2 + reach) // BIN) + 1):
                for bin_y in range(int((y1 - reach) // BIN), int((y2 + reach) // BIN) + 1):
                    index[layer, bin_x, bin_y].append((name, (x1, y1, x2, y2)))

    # Checked wiring against the index
    hits = defaultdict(list)
    shape_count = 0
    checked_skipped = 0
    unrouted = []
    for name in checked:
        shapes, skipped = shapes_of(name, False)
        checked_skipped += skipped
        if not shapes and not skipped:
            unrouted.append(name)
        for layer, x1, y1, x2, y2, _ in shapes:
            shape_count += 1
            if layer not in rule:
                continue
            spacing = rule[layer]["SPACING"]
            box = (x1, y1, x2, y2)
            seen = set()
            for bin_x in range(int(x1 // BIN), int(x2 // BIN) + 1):
                for bin_y in range(int(y1 // BIN), int(y2 // BIN) + 1):
                    for other, rect in index.get((layer, bin_x, bin_y), ()):
                        if (other, rect) in seen:
                            continue
                        seen.add((other, rect))
                        gap = distance(box, rect)
                        if gap < spacing:
                            hits[layer, name, other].append((gap_box(box, rect), gap))
    if unrouted and not arguments.all_signal:
        raise CheckError(f"checked nets without wiring: {unrouted}")

    # Report
    violations = []
    for (layer, name, other), group in sorted(hits.items()):
        for box, gap in merge_markers(group):
            violations.append((layer, name, other, gap, box))
    for layer, name, other, gap, box in violations:
        print(f"VIOLATION {layer} {name} to {other}: {gap / units:.3f} um, rule {rule[layer]['SPACING'] / units:.3f} um, "
              f"at ( {(box[0] + box[2]) / 2 / units:.3f} {(box[1] + box[3]) / 2 / units:.3f} )")
    by_layer = defaultdict(int)
    for violation in violations:
        by_layer[violation[0]] += 1
    spacings = ", ".join(f"{layer} {entry['SPACING']}" for layer, entry in rule.items())
    print(f"rule {arguments.rule}: spacing {spacings} (DEF units of {units} a micron)")
    print(f"{len(rule_nets)} nets use the rule ({tapered_count} tapered shapes of theirs, "
          + ("held to the rule too, " if arguments.tapered else "which follow the default rule, ")
          + f"{rule_skipped} shapes inside their own pins)")
    print(f"{len(checked)} nets checked: {shape_count} shapes, {checked_skipped} more inside their own pins"
          + (f", {len(unrouted)} nets without wiring" if unrouted else ""))
    if not arguments.all_signal:
        print("nets checked: " + " ".join(checked))
    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items()))
    if violations:
        noun = "violation" if len(violations) == 1 else "violations"
        print(f"FAIL ndr_spacing: {len(violations)} {noun} of rule {arguments.rule} ({layers})")
        return 1
    print(f"PASS ndr_spacing: no checked shape lies within the spacing of rule {arguments.rule}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
