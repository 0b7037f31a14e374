#!/usr/bin/env python3
# ===========================================================================
# check_m7_tracks.py
# Reserved M7 tracks are empty in the GDS and abstract
# ===========================================================================

# Rules held here, on the GDS and on the abstract's M7 obstructions and
# pins alike:
#   the chip's tracks lie at x = 0.016 + k * 0.192 um from the die origin,
#   each 0.032 um wide over the whole die height, and no block shape may
#   touch one or come within the M7 spacing (0.032 um) of it;
#   an M7 shape wider than the minimum width (0.032 um) needs 0.072 um to
#   a reserved track, by the M7 SPACINGTABLE of the ASAP7 technology LEF
#   (width 0.033 um and up). The kit's KLayout deck holds only M7.S.1.
# The abstract must also cover every M7 shape of the GDS.

import argparse
import os
import sys

import klayout.db as db

M7 = [(70, 0), (70, 251)]
M7_NAME = "M7"
DIE_OUTLINE = (235, 0)
TRACK_FIRST = 0.016
TRACK_PITCH = 0.192
WIRE_WIDTH = 0.032
SPACING = 0.032
WIDE_SPACING = 0.072


def fail(text):
    sys.exit(f"check_m7_tracks: FAIL, {text}")


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------


def read_gds(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        fail("no top cell")
    dbu = layout.dbu

    outline_index = layout.find_layer(*DIE_OUTLINE)
    if outline_index is None:
        fail("no die outline (235/0) to place the tracks")
    die = db.Region(top.begin_shapes_rec(outline_index)).bbox()
    if die.empty():
        fail("empty die outline")

    metal = db.Region()
    for layer, datatype in M7:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail("no M7 shapes at all")
    return dbu, die, metal


# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------


def read_lef(path):
    """Size and rectangles by (PORT or OBS, layer) of the one macro."""
    if not os.path.isfile(path):
        fail(f"no abstract {path}")
    macros = []
    size = None
    rects = {}
    section = None
    layer = None
    closed = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if section:
                if key == "END":
                    section = None
                elif key == "LAYER" and len(words) >= 3:
                    layer = words[1]
                elif key == "RECT" and layer:
                    values = [word for word in words[1:] if word != ";"]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    try:
                        lx, ly, ux, uy = (float(value) for value in values)
                    except ValueError:
                        fail(f"{path}:{number}: rectangle not understood: {line.strip()}")
                    rects.setdefault((section, layer), []).append((lx, ly, ux, uy))
                else:
                    fail(f"{path}:{number}: shape not understood: {line.strip()}")
            elif key == "MACRO":
                macros.append(words[1])
            elif key == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: size not understood: {line.strip()}")
            elif key in ("PORT", "OBS"):
                section = key
                layer = None
            elif key == "END" and words[1:] == ["LIBRARY"]:
                closed = True
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    if size is None:
        fail(f"{path} gives no size")
    if section or not closed:
        fail(f"{path} ends before END LIBRARY")
    return macros[0], size, rects


# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------


def reserved_tracks(die, dbu):
    first = round(TRACK_FIRST / dbu)
    pitch = round(TRACK_PITCH / dbu)
    half = round(WIRE_WIDTH / dbu) // 2
    tracks = db.Region()
    centre = die.left + first
    while centre <= die.right:
        tracks.insert(db.Box(centre - half, die.bottom, centre + half, die.top))
        centre += pitch
    return tracks


def faults(metal, tracks, dbu):
    # Touching counts as on the track. Shapes at exactly the spacing stay
    # clear of the band grown by one database unit less.
    on_track = metal.interacting(tracks)
    close = (metal - on_track).interacting(tracks.sized(round(SPACING / dbu) - 1, 0))

    # Wide shapes too near a track: an opening by just over half the least
    # width leaves only the parts wider than it.
    shrink = round(WIRE_WIDTH / dbu) // 2 + 1
    wide = metal.sized(-shrink).sized(shrink)
    near = wide.sized(round(WIDE_SPACING / dbu)) & tracks
    return wide, [
        ("on a reserved track", on_track),
        (f"within {SPACING} um of a track", close),
        (f"wide, within {WIDE_SPACING} um of a track", near),
    ]


def show(source, label, region, dbu, count):
    print(f"check_m7_tracks: {source}, {region.count()} M7 shapes {label}")
    for polygon in list(region.each())[:count]:
        box = polygon.bbox()
        print(f"  ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) ({box.right * dbu:.3f}, {box.top * dbu:.3f})")


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--top", default=None)
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    dbu, die, metal = read_gds(args.gds, args.top)
    macro, size, rects = read_lef(args.lef)

    width, height = die.width() * dbu, die.height() * dbu
    if abs(size[0] - width) > dbu or abs(size[1] - height) > dbu:
        fail(f"abstract {macro} is {size[0]} x {size[1]} um, the GDS die {width:.3f} x {height:.3f} um")

    # Abstract shapes, from the macro origin to the die's lower left corner
    abstract = {"OBS": db.Region(), "PORT": db.Region()}
    for (section, layer), boxes in rects.items():
        if layer != M7_NAME:
            continue
        for lx, ly, ux, uy in boxes:
            box = db.Box(round(lx / dbu), round(ly / dbu), round(ux / dbu), round(uy / dbu))
            abstract[section].insert(box.moved(die.left, die.bottom))
    blocked = abstract["OBS"].count()
    pins = abstract["PORT"].count()
    if blocked + pins == 0:
        fail(f"abstract {macro} has no M7 obstruction or pin, where the GDS has {metal.count()} M7 shapes")
    abstract_metal = (abstract["OBS"] + abstract["PORT"]).merged()

    tracks = reserved_tracks(die, dbu)
    wide, gds_faults = faults(metal, tracks, dbu)
    print(f"check_m7_tracks: GDS, {tracks.count()} reserved tracks, {metal.count()} M7 shapes, "
          f"{wide.count()} wider than {WIRE_WIDTH} um")
    wide, abstract_faults = faults(abstract_metal, tracks, dbu)
    print(f"check_m7_tracks: abstract {macro}, {blocked} M7 obstructions and {pins} M7 pin shapes, "
          f"{abstract_metal.count()} merged, {wide.count()} wider than {WIRE_WIDTH} um")

    uncovered = metal - abstract_metal
    found = [("GDS", label, region) for label, region in gds_faults]
    found += [("abstract", label, region) for label, region in abstract_faults]
    found += [("GDS", "outside the abstract's M7 obstructions and pins", uncovered)]
    failed = False
    for source, label, region in found:
        if region.is_empty():
            continue
        failed = True
        show(source, label, region, dbu, args.show)
    print("check_m7_tracks: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
