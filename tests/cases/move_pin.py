#!/usr/bin/env python3
# ===========================================================================
# move_pin.py
# Copy of an abstract LEF with one pin moved
# ===========================================================================

# Bad inputs for the abstract check:
#   move  the pin's shapes shifted by one track of its layer along its edge,
#         to a track that no other pin holds
#   swap  the pin and the one after it swapped in the file's order

import argparse
import sys
from decimal import Decimal

# Routing pitches of the ASAP7 technology LEF (1x), in um
PITCHES = {
    "M1": "0.036", "M2": "0.036", "M3": "0.036", "M4": "0.048", "M5": "0.048",
    "M6": "0.064", "M7": "0.064", "M8": "0.08", "M9": "0.08",
}

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--fault", choices=("move", "swap"), default="move")
parser.add_argument("--pin", help="pin to move, by default the first rx_ signal pin")
args = parser.parse_args()


def fail(text):
    sys.exit(f"move_pin: {text}")


with open(args.source) as stream:
    lines = stream.read().splitlines()

# Pin blocks and their shapes
size = None
blocks = []
block = None
for index, line in enumerate(lines):
    words = line.replace(";", " ; ").split()
    if words[:1] == ["SIZE"]:
        size = (Decimal(words[1]), Decimal(words[3]))
    elif words[:1] == ["PIN"] and len(words) == 2:
        block = {"name": words[1], "start": index, "use": None, "shapes": []}
    elif block and words == ["END", block["name"]]:
        block["end"] = index
        blocks.append(block)
        block = None
    elif block and words[:1] == ["USE"]:
        block["use"] = words[1]
    elif block and words[:1] == ["LAYER"]:
        layer = words[1]
    elif block and words[:1] == ["RECT"]:
        block["shapes"].append((index, layer, [Decimal(value) for value in words[1:5]]))
if size is None or not blocks:
    fail(f"no size or pins in {args.source}")

if args.pin:
    chosen = next((item for item in blocks if item["name"] == args.pin), None)
else:
    chosen = next((item for item in blocks
                   if item["name"].startswith("rx_") and item["use"] == "SIGNAL"), None)
if chosen is None or not chosen["shapes"]:
    fail(f"no pin {args.pin or 'rx_*'} with rectangles in {args.source}")
name = chosen["name"]

# Swap with the next pin
if args.fault == "swap":
    position = blocks.index(chosen)
    if position + 1 >= len(blocks):
        fail(f"{name} is the last pin, nothing to swap it with")
    following = blocks[position + 1]
    copy = (lines[:chosen["start"]]
            + lines[following["start"]:following["end"] + 1]
            + lines[chosen["end"] + 1:following["start"]]
            + lines[chosen["start"]:chosen["end"] + 1]
            + lines[following["end"] + 1:])
    detail = f"{name} and {following['name']} swapped in order"

# Move along the edge
else:
    _, layer, (left, bottom, right, top) = chosen["shapes"][0]
    if layer not in PITCHES:
        fail(f"no pitch known for {layer}")
    pitch = Decimal(PITCHES[layer])
    if left == 0 or right == size[0]:
        axis = 1
    elif bottom == 0 or top == size[1]:
        axis = 0
    else:
        fail(f"{name} does not touch the outline")

    taken = {(item_layer, tuple(box)) for item in blocks if item is not chosen
             for _, item_layer, box in item["shapes"]}

    def shifted(step):
        moved = []
        for index, item_layer, box in chosen["shapes"]:
            box = list(box)
            box[axis] += step
            box[axis + 2] += step
            moved.append((index, item_layer, box))
        return moved

    def fits(moved):
        for _, item_layer, box in moved:
            if box[axis] < 0 or box[axis + 2] > size[axis]:
                return False
            for other_layer, other in taken:
                if other_layer == item_layer and box[0] < other[2] and other[0] < box[2] \
                        and box[1] < other[3] and other[1] < box[3]:
                    return False
        return True

    moved = next((shapes for shapes in (shifted(pitch), shifted(-pitch)) if fits(shapes)), None)
    if moved is None:
        fail(f"{name} has no free track one pitch away")
    copy = list(lines)
    for index, _, box in moved:
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        copy[index] = f"{indent}RECT  {' '.join(f'{value.normalize():f}' for value in box)} ;"
    step = moved[0][2][axis] - chosen["shapes"][0][2][axis]
    detail = f"{name} moved by {step} um in {'xy'[axis]} on {layer}"

with open(args.target, "w") as stream:
    stream.write("\n".join(copy) + "\n")
print(f"move_pin: {detail}, written to {args.target}")
