#!/usr/bin/env python3
# ===========================================================================
# plant_m7_shape.py
# Copy of a GDS with one M7 shape planted
# ===========================================================================

# A bad input for the M7 track check. The shape is one wire on the
# reserved track nearest the die centre, or, with --wide, a double-width
# wire on the free track beside it, inside the wide-wire spacing.

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--wide", action="store_true")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()
dbu = layout.dbu
die = db.Region(top.begin_shapes_rec(layout.find_layer(235, 0))).bbox()

pitch = round(0.192 / dbu)
track = die.left + round(0.016 / dbu) + (die.width() // 2 // pitch) * pitch
y = die.bottom + die.height() // 2
if args.wide:
    left = track + round(0.048 / dbu)
    shape = db.Box(left, y, left + round(0.064 / dbu), y + round(2.0 / dbu))
else:
    half = round(0.016 / dbu)
    shape = db.Box(track - half, y, track + half, y + round(2.0 / dbu))
top.shapes(layout.layer(70, 0)).insert(shape)
layout.write(args.target)
print(f"plant_m7_shape: {shape.to_dtype(dbu)} on M7 in {args.target}")
