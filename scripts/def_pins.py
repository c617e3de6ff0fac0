"""Pins of a DEF file, with their shapes placed in die coordinates."""

import re

# Point transforms of the DEF orientations
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def tokens(text):
    return re.findall(r"[()]|[^\s()]+", text)


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise DefError("expected a point at '%s'" % " ".join(words[at:at + 4]))
    return int(words[at + 1]), int(words[at + 2])


def port_shapes(port, name):
    if not port["shapes"]:
        return []
    if port["place"] is None:
        raise DefError("pin %s has a shape without a placement" % name)
    (x, y), orientation = port["place"]
    transform = ORIENTATIONS[orientation]
    placed = []
    for layer, (x1, y1), (x2, y2) in port["shapes"]:
        ax, ay = transform(x1, y1)
        bx, by = transform(x2, y2)
        placed.append((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
    return placed


def parse_pin(statement):
    words = tokens(statement)
    if len(words) < 2 or words[0] != "-":
        raise DefError("unreadable pin statement '%s'" % statement[:80])
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    port = {"shapes": [], "place": None}
    at = 2
    while at < len(words):
        word = words[at]
        if word == "+":
            at += 1
            continue
        if word == "PORT":
            if port["shapes"] or port["place"]:
                ports.append(port)
            port = {"shapes": [], "place": None}
            at += 1
        elif word in ("NET", "SPECIAL", "DIRECTION", "USE"):
            if word == "DIRECTION":
                pin["direction"] = words[at + 1]
            if word == "USE":
                pin["use"] = words[at + 1]
            at += 1 if word == "SPECIAL" else 2
        elif word == "LAYER":
            layer = words[at + 1]
            at += 2
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            port["shapes"].append((layer, point(words, at), point(words, at + 4)))
            at += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            place = point(words, at + 1)
            orientation = words[at + 5]
            if orientation not in ORIENTATIONS:
                raise DefError("pin %s has an unknown orientation %s" % (name, orientation))
            port["place"] = (place, orientation)
            at += 6
        else:
            raise DefError("pin %s: '%s' is not read here" % (name, word))
    ports.append(port)
    for port in ports:
        pin["shapes"].extend(port_shapes(port, name))
    if not pin["shapes"]:
        raise DefError("pin %s has no shape" % name)
    return name, pin


def read_def_pins(path):
    """Design name, database units per micron, die box and pins of a DEF."""
    design = None
    units = None
    die = None
    pins = {}
    declared = None
    in_pins = False
    statement = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not in_pins:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    corners = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(corners) != 4:
                        raise DefError("the die is not a rectangle: %s" % line.strip())
                    die = tuple(corners)
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += line
            if statement.rstrip().endswith(";"):
                name, pin = parse_pin(statement.rstrip().rstrip(";"))
                pins[name] = pin
                statement = ""
        else:
            raise DefError("%s has no complete PINS section" % path)
    if design is None or units is None or die is None:
        raise DefError("%s lacks DESIGN, UNITS or DIEAREA" % path)
    if declared != len(pins):
        raise DefError("%s declares %d pins and holds %d" % (path, declared, len(pins)))
    return design, units, die, pins
