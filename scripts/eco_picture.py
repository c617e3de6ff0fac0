"""Picture of a metal-only change: the rerouted nets and the used spares over the cells around them."""

import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYER_COLORS = {"M1": 0x1F77B4, "M2": 0x2CA02C, "M3": 0x9467BD, "M4": 0xD62728, "M5": 0xFF7F0E,
                "M6": 0x8C564B, "M7": 0x17BECF}
SPARE_USED = 0xF2C200
SPARE_FREE = 0xB0B0B0
MARGIN_UM = 3.0


def nets_section(path):
    nets = {}
    units = None
    with open(path) as lines:
        inside = False
        name = None
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                    nets[name] = []
                if name:
                    nets[name].append(line.rstrip("\n"))
    if units is None or not nets:
        raise SystemExit(f"eco_picture: no units or no NETS section in {path}")
    return units, nets


def components(path):
    placed = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as lines:
        inside = False
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if not placed:
        raise SystemExit(f"eco_picture: no placed component in {path}")
    return placed


def lef_sizes(lef_files):
    sizes = {}
    widths = {}
    for name in lef_files:
        macro = layer = None
        with open(name) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "LAYER" and macro is None:
                    layer = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif layer and not macro and len(words) >= 2 and words[0] == "WIDTH":
                    widths.setdefault(layer, float(words[1]))
                elif len(words) == 2 and words[0] == "END" and words[1] == layer:
                    layer = None
    return sizes, widths


def wire_shapes(body, widths, units):
    """Rectangles of a net's regular wiring, by layer; vias are drawn as small squares."""
    shapes = []
    text = " ".join(body)
    text = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
    for part in re.split(r"\bNEW\b", text):
        words = part.replace(";", " ").split()
        if not words or words[0] not in widths:
            continue
        layer = words[0]
        half = int(widths[layer] * units / 2)
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if "RECT" in part and points:
            numbers = list(map(int, re.findall(r"-?\d+", part.split("RECT", 1)[1])))[:4]
            x, y = points[0]
            shapes.append((layer, db.Box(x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])))
            continue
        for start, end in zip(points, points[1:]):
            shapes.append((layer, db.Box(min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                         max(start[0], end[0]) + half, max(start[1], end[1]) + half)))
        if len(points) >= 1 and re.search(r"\)\s+[A-Za-z]\w*\s*$", part.strip()):
            x, y = points[-1]
            shapes.append(("via", db.Box(x - half, y - half, x + half, y + half)))
    return shapes


def main():
    base_def, eco_def, used_csv, picture, width = sys.argv[1:6]
    lef_files = sys.argv[6:]
    units, base_nets = nets_section(base_def)
    _, eco_nets = nets_section(eco_def)
    changed = sorted(name for name, body in eco_nets.items() if base_nets.get(name) != body)
    if not changed:
        raise SystemExit("eco_picture: the two layouts have the same wiring")
    with open(used_csv) as rows:
        used = {row["instance"] for row in csv.DictReader(line for line in rows if not line.startswith("#"))}
    sizes, widths = lef_sizes(lef_files)
    placed = components(eco_def)
    missing = sorted(used - placed.keys())
    if missing:
        raise SystemExit(f"eco_picture: used spares missing from the layout: {' '.join(missing)}")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index + 10, 0) for index, name in enumerate(list(LAYER_COLORS) + ["via"])}
    cells = layout.layer(1, 0)
    spares_free = layout.layer(2, 0)
    spares_used = layout.layer(3, 0)

    area = db.Box()
    for name in changed:
        for layer, box in wire_shapes(eco_nets[name], widths, units):
            if layer in layers:
                top.shapes(layers[layer]).insert(box)
                area += box
    if area.empty():
        raise SystemExit("eco_picture: the changed nets have no wiring")
    area = area.enlarged(int(MARGIN_UM * units), int(MARGIN_UM * units))

    drawn = 0
    for instance, (master, x, y, orient) in placed.items():
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(x, y, x + int(w * units), y + int(h * units))
        if not box.overlaps(area):
            continue
        if instance in used:
            target = spares_used
        elif instance.startswith("spare_"):
            target = spares_free
        else:
            target = cells
        top.shapes(target).insert(box & area)
        drawn += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)

    def add(layer, fill, frame, dither):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    add(cells, 0xF0F0F0, 0xC8C8C8, 0)
    add(spares_free, SPARE_FREE, 0x808080, 0)
    add(spares_used, SPARE_USED, 0x000000, 0)
    for name, color in LAYER_COLORS.items():
        add(layers[name], color, color, 0)
    add(layers["via"], 0x000000, 0x000000, 0)
    view.max_hier()
    view.zoom_box(db.DBox(area.left / units, area.bottom / units, area.right / units, area.top / units))
    pixels = int(width)
    view.save_image(picture, pixels, int(pixels * area.height() / area.width()))
    print(f"eco_picture: {len(changed)} changed nets, {len(used)} used spares, {drawn} cells in "
          f"{area.width() / units:.1f} x {area.height() / units:.1f} um")


if __name__ == "__main__":
    main()
