#!/usr/bin/env python3
"""Abstract LEF of the block against its routed DEF: size, and every pin's direction, layer and box."""

import sys
from collections import Counter

from def_pins import DefError, read_def_pins

SHOWN = 10


class LefError(Exception):
    pass


def read_macro(path, units):
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    to_units = lambda value: round(float(value) * units)
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ").split()
            if not words or words[0] == "#":
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise LefError("%s holds more than one macro" % path)
                macro = words[1]
            elif macro is None:
                continue
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError("line %d: unreadable SIZE" % number)
                size = (to_units(words[1]), to_units(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                layer = None
            elif keyword == "END" and len(words) == 1:
                layer = None
                in_obstruction = False
            elif keyword == "END" and pin is not None and words[1] in pins:
                pin = None
            elif in_obstruction or pin is None:
                continue
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise LefError("line %d: unreadable RECT" % number)
                x1, y1, x2, y2 = (to_units(value) for value in values)
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword in ("POLYGON", "VIA"):
                raise LefError("line %d: %s in a pin is not read here" % (number, keyword))
    if macro is None or size is None:
        raise LefError("%s has no macro with a SIZE" % path)
    if origin != (0.0, 0.0):
        raise LefError("%s: ORIGIN %s is not read here" % (path, origin))
    return macro, size, pins


def shape_text(shapes, units):
    if not shapes:
        return "none"
    layer, x1, y1, x2, y2 = shapes[0]
    more = " and %d more" % (len(shapes) - 1) if len(shapes) > 1 else ""
    return "%s (%g %g) (%g %g)%s" % (layer, x1 / units, y1 / units, x2 / units, y2 / units, more)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_abstract.py ABSTRACT.lef ROUTED.def")
    lef_path, def_path = sys.argv[1:]
    try:
        design, units, die, def_pins = read_def_pins(def_path)
        macro, size, lef_pins = read_macro(lef_path, units)
    except (OSError, DefError, LefError, ValueError, IndexError) as error:
        print("FAIL  cannot compare: %s" % error)
        sys.exit(1)

    faults = []
    x0, y0, x1, y1 = die
    if macro != design:
        faults.append("macro %s is not the design %s" % (macro, design))
    if size != (x1 - x0, y1 - y0):
        faults.append("size %.3f x %.3f um differs from the die %.3f x %.3f um"
                      % (size[0] / units, size[1] / units, (x1 - x0) / units, (y1 - y0) / units))

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    for name in missing:
        faults.append("missing from the abstract: %s" % name)
    for name in extra:
        faults.append("not a pin of the layout: %s" % name)

    for name in sorted(set(def_pins) & set(lef_pins)):
        layout = def_pins[name]
        abstract = lef_pins[name]
        if layout["direction"] != abstract["direction"]:
            faults.append("%s: direction %s, layout %s" % (name, abstract["direction"], layout["direction"]))
        if layout["use"] != abstract["use"]:
            faults.append("%s: use %s, layout %s" % (name, abstract["use"], layout["use"]))
        placed = Counter((layer, a - x0, b - y0, c - x0, d - y0) for layer, a, b, c, d in layout["shapes"])
        if Counter(abstract["shapes"]) != placed:
            wrong = sorted((Counter(abstract["shapes"]) - placed).elements())
            expected = sorted((placed - Counter(abstract["shapes"])).elements())
            faults.append("%s: layer or box differs, abstract %s, layout %s"
                          % (name, shape_text(wrong, units), shape_text(expected, units)))

    for fault in faults[:SHOWN]:
        print("FAIL  %s" % fault)
    if len(faults) > SHOWN:
        print("FAIL  ... %d more" % (len(faults) - SHOWN))
    print("abstract %s: %.3f x %.3f um, %d pins with %d shapes; layout %d pins"
          % (lef_path, size[0] / units, size[1] / units, len(lef_pins),
             sum(len(pin["shapes"]) for pin in lef_pins.values()), len(def_pins)))
    if faults:
        print("abstract: %d faults against %s" % (len(faults), def_path))
        sys.exit(1)
    print("abstract: size and every pin equal to %s" % def_path)


if __name__ == "__main__":
    main()
