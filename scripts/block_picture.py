#!/usr/bin/env python3
"""Picture of a layout with a set of its cells in red

Draws the die, the SRAMs and the standard cells of a DEF, with the cells that a file lists one
to a line in red (the cells that an ECO added, say), and writes a PNG. A listed cell whose line
adds the word 'used' is drawn in blue (a spare cell that a change took, say).

usage: block_picture.py DEF LISTED_CELLS PNG WIDTH LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    def_path, added_path, png_path, width = sys.argv[1:5]
    lefs = sys.argv[5:]

    # Read the cell sizes
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    added = {}
    for line in open(added_path):
        words = line.replace("\\", "").split()
        if words:
            added[words[0]] = "used" if words[1:] == ["used"] else "added"
    used = sum(1 for kind in added.values() if kind == "used")
    print(f"block_picture: {len(added)} cells listed in {added_path}, {used} of them marked used")

    # Read the placed cells
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("epf")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "macro", "cell", "added", "used"], 1)}
    x0, y0, x1, y1 = die
    for edge in (db.DBox(x0, y0, x1, y0 + 0.4), db.DBox(x0, y1 - 0.4, x1, y1),
                 db.DBox(x0, y0, x0 + 0.4, y1), db.DBox(x1 - 0.4, y0, x1, y1)):
        top.shapes(layers["die"]).insert(edge)
    found = 0
    for entry in components.split(";"):
        match = pattern.search(entry)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(x) / units, int(y) / units
        if name.replace("\\", "") in added:
            kind = added[name.replace("\\", "")]
            found += 1
        elif master.startswith("fakeram"):
            kind = "macro"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x0 + w, y0 + h))
    if found != len(added):
        sys.exit(f"block_picture: {found} of {len(added)} listed cells found in {def_path}")

    # Draw the layers
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, True)
    styles = {"die": (0x000000, 0x000000), "macro": (0x8080a0, 0xc8c8dc),
              "cell": (0xb4b4b4, 0xdcdcdc), "added": (0xd00000, 0xff0000), "used": (0x0000c0, 0x2040ff)}
    for kind, (frame, fill) in styles.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layers[kind] + 1}/0@{index + 1}"
        props.source_layer_index = layers[kind]
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = 0
        props.width = 3 if kind in ("added", "used") else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    height = int(int(width) * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(png_path, int(width), height)
    print(f"block_picture: {found - used} listed cells drawn in red and {used} in blue, {png_path} written")


if __name__ == "__main__":
    main()
