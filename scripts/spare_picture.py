#!/usr/bin/env python3
#===========================================================================
# spare_picture.py
# Placement picture with the spare groups marked
#===========================================================================

"""Draw the final placement with the spare groups and revision pairs.

Usage: spare_picture.py --def FINAL.def --lef CELLS.lef [--lef ...] --out PNG
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200

LAYERS = {
    "outline": (1, "#c0c0c0"),
    "macro": (2, "#4060a0"),
    "cell": (3, "#505050"),
    "spare": (4, "#ffd000"),
    "revision": (5, "#ff3030"),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    components = [(name, master, int(x) / units, int(y) / units, orient)
                  for name, master, x, y, orient in pattern.findall(text[start:end])]
    return die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, components = def_components(args.def_path)
    if not components:
        print("spare_picture: FAIL, no placed components in", args.def_path)
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ame")
    index = {kind: layout.layer(number, 0) for kind, (number, _) in LAYERS.items()}
    top.shapes(index["outline"]).insert(db.DBox(*die))

    counts = {"spare": 0, "revision": 0}
    for name, master, x, y, orient in components:
        if master not in sizes:
            print(f"spare_picture: FAIL, {master} of {name} is in no LEF given")
            return 1
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith("spare_"):
            kind = "spare"
        elif "u_revision." in name:
            kind = "revision"
        elif master.startswith("fakeram"):
            kind = "macro"
        elif master.startswith("TAPCELL"):
            continue
        else:
            kind = "cell"
        counts[kind] = counts.get(kind, 0) + 1
        box = db.DBox(x, y, x + width, y + height)
        if kind in ("spare", "revision"):
            box = box.enlarged(0.6, 0.6)
        top.shapes(index[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    for kind in ("outline", "macro", "cell", "spare", "revision"):
        number, colour = LAYERS[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if kind in ("outline",) else 0
        view.insert_layer(view.end_layers(), properties)
    view.remove_unused_layers()
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    height = int(WIDTH * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.out, WIDTH, height)
    print(f"spare_picture: {counts['spare']} spare and {counts['revision']} revision cells marked in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
