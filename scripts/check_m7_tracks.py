#!/usr/bin/env python3
# ===========================================================================
# check_m7_tracks.py
# Reserved M7 tracks are empty in the GDS
# ===========================================================================

# Rules held here:
#   the chip's tracks lie at x = 0.016 + k * 0.192 um from the die origin,
#   each 0.032 um wide, and no block shape may touch one;
#   an M7 shape wider than the minimum width (0.032 um) needs 0.072 um to
#   a reserved track, by the M7 SPACINGTABLE of the ASAP7 technology LEF
#   (width 0.033 um and up). The kit's KLayout deck holds only M7.S.1.

import argparse
import sys

import klayout.db as db

M7 = [(70, 0), (70, 251)]
DIE_OUTLINE = (235, 0)
TRACK_FIRST = 0.016
TRACK_PITCH = 0.192
WIRE_WIDTH = 0.032
WIDE_SPACING = 0.072


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default=None)
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit("check_m7_tracks: FAIL, no top cell")
    dbu = layout.dbu

    outline_index = layout.find_layer(*DIE_OUTLINE)
    if outline_index is None:
        sys.exit("check_m7_tracks: FAIL, no die outline (235/0) to place the tracks")
    die = db.Region(top.begin_shapes_rec(outline_index)).bbox()
    if die.empty():
        sys.exit("check_m7_tracks: FAIL, empty die outline")

    metal = db.Region()
    for layer, datatype in M7:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        sys.exit("check_m7_tracks: FAIL, no M7 shapes at all")

    # Reserved tracks over the die height
    first = round(TRACK_FIRST / dbu)
    pitch = round(TRACK_PITCH / dbu)
    half = round(WIRE_WIDTH / dbu) // 2
    tracks = db.Region()
    centre = die.left + first
    count = 0
    while centre <= die.right:
        tracks.insert(db.Box(centre - half, die.bottom, centre + half, die.top))
        centre += pitch
        count += 1

    # Shapes on a track
    on_track = metal & tracks

    # Wide shapes too near a track: an opening by just over half the least
    # width leaves only the parts wider than it.
    shrink = half + 1
    wide = metal.sized(-shrink).sized(shrink)
    near = wide.sized(round(WIDE_SPACING / dbu)) & tracks

    print(f"check_m7_tracks: {count} reserved tracks, {metal.count()} M7 shapes, "
          f"{wide.count()} wider than {WIRE_WIDTH} um")
    faults = [("on a reserved track", on_track), (f"wide, within {WIDE_SPACING} um of a track", near)]
    failed = False
    for label, region in faults:
        if region.is_empty():
            continue
        failed = True
        print(f"check_m7_tracks: {region.count()} M7 shapes {label}")
        for box in list(region.each())[: args.show]:
            box = box.bbox()
            print(f"  ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    print("check_m7_tracks: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
