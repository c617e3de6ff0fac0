"""Picture of each planned bus's routed wire over the die and macro outlines, one panel a bus."""

import sys

import klayout.db as db
import klayout.lay as lay

# Panels in reading order, with the colour of the layer pair's wire and of the rest, which is
# drawn on top
PANELS = ["lane_result", "parent_dispatch", "up", "table_write", "counter_read", "child_link"]
ON_PAIR = 0x1F5FD0
OFF_PAIR = 0xE8701A


def main():
    pieces_file, plan_file, picture, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

    pairs = {}
    with open(plan_file) as lines:
        next(lines)
        for line in lines:
            fields = line.rstrip("\n").split(",")
            if len(fields) == 5:
                pairs[fields[0]] = fields[4].split("/")

    die = None
    macros = []
    pieces = {name: [] for name in PANELS}
    with open(pieces_file) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = db.Box(*map(int, words[1:5]))
            elif words[0] == "macro":
                macros.append(db.Box(*map(int, words[1:5])))
            elif words[0] == "bus" and words[1] in pieces:
                pieces[words[1]].append((words[2], *map(int, words[3:7])))
            else:
                raise SystemExit(f"bus_picture: cannot read line: {line.strip()}")
    if die is None or not all(pieces.values()) or set(PANELS) - set(pairs):
        raise SystemExit("bus_picture: no die outline, or a bus without wire or layer pair")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("buses")
    outline = layout.layer(1, 0)
    blocks = layout.layer(2, 0)
    on_pair = layout.layer(3, 0)
    off_pair = layout.layer(4, 0)
    labels = layout.layer(5, 0)

    # Wire is drawn wider than the metal, or it vanishes at this scale
    half = 150
    gap = 12000
    for index, name in enumerate(PANELS):
        shift = db.Trans(db.Vector((index % 2) * (die.width() + gap), -(index // 2) * (die.height() + gap)))
        frame = die.transformed(shift)
        for side in (db.Box(frame.left, frame.bottom, frame.right, frame.bottom + 300),
                     db.Box(frame.left, frame.top - 300, frame.right, frame.top),
                     db.Box(frame.left, frame.bottom, frame.left + 300, frame.top),
                     db.Box(frame.right - 300, frame.bottom, frame.right, frame.top)):
            top.shapes(outline).insert(side)
        for box in macros:
            top.shapes(blocks).insert(box.transformed(shift))
        for layer, x1, y1, x2, y2 in pieces[name]:
            box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            top.shapes(on_pair if layer in pairs[name] else off_pair).insert(box.transformed(shift))
        corner = db.Trans(db.Vector(die.left + 1500, die.top + 2500)) * shift
        top.shapes(labels).insert(db.Text(name, corner))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "6")
    view.set_config("text-color", "#000000")
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)

    def add(layer, fill, frame, pattern):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)

    add(outline, 0x000000, 0x000000, 0)
    add(blocks, 0xDDDDDD, 0x909090, 0)
    add(on_pair, ON_PAIR, ON_PAIR, 0)
    add(off_pair, OFF_PAIR, OFF_PAIR, 0)
    add(labels, 0x000000, 0x000000, 0)

    view.max_hier()
    area = top.dbbox().enlarged(4, 4)
    area = db.DBox(area.left, area.bottom, area.right, area.top + 12)
    view.zoom_box(area)
    view.save_image(picture, width, int(width * area.height() / area.width()))


if __name__ == "__main__":
    main()
