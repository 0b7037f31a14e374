#!/usr/bin/env python3
# ===========================================================================
# drc_windows.py
# Die windows covered by finished DRC draws
# ===========================================================================

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

# Window size of sign-off's help. The halo is written nowhere, so it
# was measured on the window files of run 4's draws, where every window
# fits the grid grown by 0.6 um within 5 nm.
WINDOW_SIZE = 10.0
HALO        = 0.6
TOLERANCE   = 0.005
DIE_OUTLINE = (235, 0)

# M2 to M9 and the vias V1 to V8 of the ASAP7 layer map
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}

VERDICT     = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL)\b")
WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class DrawError(Exception):
    pass


# ---------------------------------------------------------------------------
# Window files
# ---------------------------------------------------------------------------

# A window's GDS keeps, whole, every shape that reaches into the window
# grown by the halo. The smallest right edge of the routing shapes then
# lies at the grown window's left side, their largest left edge at its
# right side, and so on. Cell layers are left out, since a cell reaches
# up to its own width past the window.
def extent(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DrawError(f"{path} has {len(tops)} top cells")
    top = tops[0]

    die = None
    low = [math.inf, math.inf]
    high = [-math.inf, -math.inf]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIE_OUTLINE:
            die = top.dbbox_per_layer(index)
            continue
        if info.layer not in ROUTING_LAYERS:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            low = [min(low[0], box.right), min(low[1], box.top)]
            high = [max(high[0], box.left), max(high[1], box.bottom)]
            shapes.next()
    if die is None or die.empty():
        raise DrawError(f"{path} has no die outline on {DIE_OUTLINE[0]}/{DIE_OUTLINE[1]}")
    if math.isinf(low[0]):
        raise DrawError(f"{path} has no routing shape to place it by")
    return die, low, high


def grid_of(die):
    columns = math.ceil(die.width() / WINDOW_SIZE - 1e-9)
    rows = math.ceil(die.height() / WINDOW_SIZE - 1e-9)
    return columns, rows, die.width() / columns, die.height() / rows


# The one grid index whose grown window holds every shape's reach
def place(low, high, origin, pitch, count, path, axis):
    found = [index for index in range(count)
             if origin + index * pitch - HALO - TOLERANCE <= low
             and high <= origin + (index + 1) * pitch + HALO + TOLERANCE]
    if len(found) != 1:
        raise DrawError(f"{path} fits {len(found)} grid {axis}s "
                        f"(shapes reach {low:.3f} to {high:.3f} um)")
    return found[0]


def window_number(path):
    return int(re.fullmatch(r"window(\d+)\.gds", path.name).group(1))


# ---------------------------------------------------------------------------
# Draws
# ---------------------------------------------------------------------------

# Grid, and the (column, row) of each window, of one finished draw
def read_draw(folder, log):
    drc = folder / "drc"
    files = sorted(drc.glob("window*.gds"), key=window_number) if drc.is_dir() else []
    if not files:
        raise DrawError(f"{folder} has no window files in drc/")

    if not log.is_file():
        raise DrawError(f"no log {log} for {folder}")
    lines = log.read_text().splitlines()
    if not any(VERDICT.match(line) for line in lines):
        raise DrawError(f"{log} has no verdict line, so the draw did not finish")
    note = next((WINDOW_NOTE.search(line) for line in lines if WINDOW_NOTE.search(line)), None)
    if note is None:
        raise DrawError(f"{log} does not say how many windows the deck ran on")
    drawn, total = int(note.group(1)), int(note.group(2))
    if drawn != len(files):
        raise DrawError(f"{log} says {drawn} windows, {drc} holds {len(files)}")

    grid = None
    windows = []
    for path in files:
        deck_log = path.with_suffix(".log")
        if not deck_log.is_file() or "DECK FINISHED" not in deck_log.read_text():
            raise DrawError(f"the deck did not finish on {path}")
        die, low, high = extent(path)
        here = grid_of(die)
        if grid is None:
            grid = here
            if grid[0] * grid[1] != total:
                raise DrawError(f"a grid of {grid[0]} x {grid[1]} over the die is not "
                                f"the {total} windows that {log} names")
        elif here != grid:
            raise DrawError(f"{path} lies on another die than the rest of {folder}")
        columns, rows, width, height = grid
        column = place(low[0], high[0], die.left, width, columns, path, "column")
        row = place(low[1], high[1], die.bottom, height, rows, path, "row")
        windows.append((column, row))
    if len(set(windows)) != len(windows):
        raise DrawError(f"{folder} cuts one window twice")
    return grid, windows


# Top row first; each place gives the number of draws
def coverage_map(grid, counts):
    columns, rows = grid[:2]
    lines = []
    for row in reversed(range(rows)):
        marks = "".join(str(min(counts.get((column, row), 0), 9)) if counts.get((column, row)) else "."
                        for column in range(columns))
        lines.append(f"    row {row:2d}  {marks}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+",
                        help="folders of finished draws, each FOLDER or FOLDER=LOG; "
                             "the log defaults to FOLDER.log")
    parser.add_argument("--list", action="store_true", help="list each draw's windows")
    args = parser.parse_args()

    grid = None
    counts = {}
    try:
        for argument in args.draws:
            folder, _, log = argument.partition("=")
            folder = Path(folder.rstrip("/"))
            log = Path(log) if log else folder.with_name(folder.name + ".log")
            here, windows = read_draw(folder, log)
            if grid is not None and here != grid:
                raise DrawError(f"{folder} was drawn on another die")
            grid = here
            for window in windows:
                counts[window] = counts.get(window, 0) + 1
            new = sum(1 for window in windows if counts[window] == 1)
            print(f"{folder}: {len(windows)} windows, {new} not in an earlier folder")
            if args.list:
                print("    " + " ".join(f"{column},{row}" for column, row in sorted(windows)))
    except DrawError as error:
        print(f"drc_windows: FAIL, {error}")
        return 1

    columns, rows, width, height = grid
    missing = [(column, row) for row in range(rows) for column in range(columns)
               if (column, row) not in counts]
    print()
    print(f"Grid: {columns} columns x {rows} rows of {width:.3f} x {height:.3f} um, "
          f"from the die's lower left corner; window (column, row)")
    print("Draws that covered each window, top row first:")
    print("\n".join(coverage_map(grid, counts)))
    print()
    print(f"drc_windows: {len(counts)} of {columns * rows} windows covered, {len(missing)} not")
    if missing:
        print("Not covered: " + " ".join(f"{column},{row}" for column, row in missing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
