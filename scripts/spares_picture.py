"""Picture of the spare cells over the die and macro outlines, from a placed or routed DEF."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

GATE = 0x1F5FD0
FLOP = 0xD02020


def macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        with open(name) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_file, picture, width, lef_files = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4:]
    sizes = macro_sizes(lef_files)
    units = None
    die = None
    macros = []
    spares = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(def_file) as lines:
        in_components = False
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = list(map(int, re.findall(r"-?\d+", line)))
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = component.match(line)
                if not match:
                    continue
                name, cell, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                if cell.startswith("fake"):
                    if cell not in sizes:
                        raise SystemExit(f"spares_picture: no LEF size of {cell}")
                    w, h = sizes[cell]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        w, h = h, w
                    macros.append(db.Box(x, y, x + int(w * units), y + int(h * units)))
                elif name.startswith("spare_") and "_tie_" not in name:
                    spares.append((x, y, cell.startswith("DFF")))
    if units is None or die is None or not spares:
        raise SystemExit("spares_picture: no units, die area or spare cell in the DEF")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    outline = layout.layer(1, 0)
    blocks = layout.layer(2, 0)
    gates = layout.layer(3, 0)
    flops = layout.layer(4, 0)
    edge = units // 3
    for side in (db.Box(die.left, die.bottom, die.right, die.bottom + edge),
                 db.Box(die.left, die.top - edge, die.right, die.top),
                 db.Box(die.left, die.bottom, die.left + edge, die.top),
                 db.Box(die.right - edge, die.bottom, die.right, die.top)):
        top.shapes(outline).insert(side)
    for box in macros:
        top.shapes(blocks).insert(box)
    # Each spare is drawn as a 1.2 um square, or it vanishes at this scale
    half = int(0.6 * units)
    for x, y, is_flop in spares:
        top.shapes(flops if is_flop else gates).insert(db.Box(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)

    def add(layer, fill, frame):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    add(outline, 0x000000, 0x000000)
    add(blocks, 0xDDDDDD, 0x909090)
    add(gates, GATE, GATE)
    add(flops, FLOP, FLOP)
    view.max_hier()
    area = top.dbbox().enlarged(2, 2)
    view.zoom_box(area)
    view.save_image(picture, width, int(width * area.height() / area.width()))
    print(f"spares_picture: {len(spares)} spare cells, {sum(1 for s in spares if s[2])} of them flops")


if __name__ == "__main__":
    main()
