#!/usr/bin/env python3
#==============================================================================
# eco_picture.py
# Picture of the cells that the ECO added and removed
#==============================================================================
"""Draw the die with the cells that the ECO added and removed.

Kept cells are grey, added cells red, removed cells blue and macros green.
Fill, decap and tap cells are left out.
"""
import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

PHYSICAL_ONLY = re.compile(r"FILLER|DECAP|TAPCELL")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macro_sizes(lefs):
    """Width and height in um of every LEF macro."""
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def placements(path):
    """Die box and placed components of a DEF, in database units."""
    die = None
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = PLACED.match(line)
                if match and not PHYSICAL_ONLY.search(match.group(2)):
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
    if die is None or not cells:
        sys.exit(f"eco_picture.py: no die or no placed components in {path}")
    return die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, start = placements(args.start_def)
    _, final = placements(args.final_def)
    added = set(final) - set(start)
    removed = set(start) - set(final)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco1")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("die", "macro", "kept", "removed", "added"), 1)}

    def draw(kind, master, x, y, orient):
        if master not in sizes:
            sys.exit(f"eco_picture.py: no LEF size for {master}")
        width, height = (round(value * 1000) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layers[kind]).insert(kdb.Box(x, y, x + width, y + height))

    top.shapes(layers["die"]).insert(kdb.Box(*die))
    for name, (master, x, y, orient) in final.items():
        if master.startswith("fake"):
            draw("macro", master, x, y, orient)
        else:
            draw("added" if name in added else "kept", master, x, y, orient)
    for name in removed:
        draw("removed", *start[name])

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    colors = {"die": (0x000000, None), "macro": (0x9ccc65, 0x558b2f), "kept": (0xd9d9d9, None),
              "removed": (0x1f4fd0, 0x1f4fd0), "added": (0xe0201b, 0xe0201b)}
    for kind, layer in layers.items():
        frame, fill = colors[kind]
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.frame_color = frame
        properties.fill_color = fill if fill is not None else frame
        properties.dither_pattern = 1 if kind == "die" else 0
        properties.width = 3 if kind in ("added", "removed") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] / 1000, die[1] / 1000, die[2] / 1000, die[3] / 1000).enlarged(2, 2))
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"eco_picture.py: {len(added)} added and {len(removed)} removed cells drawn in {args.out}")


if __name__ == "__main__":
    main()
