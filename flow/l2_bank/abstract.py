#!/usr/bin/env python3
"""Open a partition's abstract at its pins, so that the top can reach them.

Usage: abstract.py IN.lef OUT.lef    cut the obstructions back around every pin
       abstract.py --check FILE.lef  exit 1 if an obstruction comes nearer a pin than the gap

The abstract from the router blocks each metal layer over the whole die. Around a signal pin
the obstruction is cut back by one and a half track pitches on either side and up to the die's
edge, from where the top's wire comes in. The obstruction counts as wide metal, whose spacing
rule asks more than the layer's minimum: with one pitch the router found no access point on any
pin. Around a supply pin it is cut back by the layer's spacing, so
that the top's vias can land on the strap. Exit 2 when the input cannot be read.

Each supply strap is written as abutting pieces of about one strap pitch (5.4 um). The partition
draws its current all along its straps, through the rails of every row, and the top's IR analysis
feeds a block's current in at the middle of each pin shape: with one shape a strap, all of the
partition's 55.6 mW went in at its middle row, 11 um of thin M5 away from the nearest via stack.
"""

import re
import sys

# track pitch and spacing of ASAP7's metal layers, um
PITCH = {"M1": 0.036, "M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048}
SPACING = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024}
EPSILON = 1e-6
SUPPLY_PIECE = 5.4


class CannotRun(Exception):
    pass


def read(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}") from error


def parse(lines):
    """Die size, pins as {name: (use, [(layer, box)])} and the line span of the OBS section."""
    size, pins, obstruction, start = None, {}, None, None
    pin, layer = None, None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["SIGNAL", []]
        elif pin and words[0] == "USE":
            pins[pin][0] = words[1].rstrip(";")
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin][1].append((layer, tuple(float(value) for value in words[1:5])))
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif words[0] == "OBS":
            start = index
        elif start is not None and obstruction is None and words == ["END"]:
            obstruction = (start, index)
    if size is None or obstruction is None:
        raise CannotRun("no SIZE or no OBS section in the abstract")
    return size, pins, obstruction


def obstructions(lines, span):
    found, layer = {}, None
    for line in lines[span[0] + 1:span[1]]:
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            found.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return found


def windows(size, pins):
    """Boxes to keep free on each layer: {layer: [box]}."""
    width, height = size
    free = {}
    for use, shapes in pins.values():
        for layer, (x1, y1, x2, y2) in shapes:
            if layer not in PITCH:
                continue
            if use in ("POWER", "GROUND"):
                gap = SPACING[layer]
                box = (x1 - gap, y1 - gap, x2 + gap, y2 + gap)
            else:
                gap = 1.5 * PITCH[layer]
                box = [x1 - gap, y1 - gap, x2 + gap, y2 + gap]
                # open the way to the nearest edge of the die
                edges = {0: x1, 2: width - x2, 1: y1, 3: height - y2}
                side = min(edges, key=edges.get)
                box[side] = 0.0 if side in (0, 1) else (width if side == 2 else height)
                box = tuple(box)
            free.setdefault(layer, []).append(tuple(min(max(value, 0.0), limit) for value, limit in
                                                    zip(box, (width, height, width, height))))
    return free


def subtract(box, holes):
    """box less the holes, as rectangles in horizontal bands."""
    cuts = sorted({box[1], box[3], *[value for hole in holes for value in (hole[1], hole[3])
                                    if box[1] < value < box[3]]})
    pieces = []
    for bottom, top in zip(cuts, cuts[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] < top - EPSILON and hole[3] > bottom + EPSILON)
        x = box[0]
        for left, right in spans:
            if left > x + EPSILON:
                pieces.append((x, bottom, min(left, box[2]), top))
            x = max(x, right)
        if x < box[2] - EPSILON:
            pieces.append((x, bottom, box[2], top))
    return pieces


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def split_supply(lines):
    """The lines with each supply pin's rectangles cut into pieces of about SUPPLY_PIECE along their length."""
    result, pin, use = [], None, None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use = words[1], None
        elif pin and words[:1] == ["USE"]:
            use = words[1].rstrip(";")
        elif pin and words[:2] == ["END", pin]:
            pin = None
        if not (pin and use in ("POWER", "GROUND") and words[:1] == ["RECT"]):
            result.append(line)
            continue
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        upright = y2 - y1 >= x2 - x1
        length = (y2 - y1) if upright else (x2 - x1)
        count = max(1, round(length / SUPPLY_PIECE))
        indent = line[:len(line) - len(line.lstrip())]
        # one grid point of the LEF's 1 nm, so that the pieces abut exactly
        ends = [round((y1 if upright else x1) + length * index / count, 3) for index in range(count + 1)]
        for low, high in zip(ends, ends[1:]):
            box = (x1, low, x2, high) if upright else (low, y1, high, y2)
            result.append(indent + "RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;")
    return result


def cut(source, target):
    lines = split_supply(read(source))
    size, pins, span = parse(lines)
    free = windows(size, pins)
    blocked = obstructions(lines, span)
    body, layer = [], None
    for line in lines[span[0] + 1:span[1]]:
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
            body.append(line)
        elif words and words[0] == "RECT" and layer in free:
            box = tuple(float(value) for value in words[1:5])
            holes = [hole for hole in free[layer] if overlaps(hole, box)]
            for piece in subtract(box, holes) if holes else [box]:
                body.append("     RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in piece) + " ;")
        else:
            body.append(line)
    if not any(blocked.values()):
        raise CannotRun("the abstract has no obstruction to cut")
    with open(target, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines[:span[0] + 1] + body + lines[span[1]:]) + "\n")


def check(path):
    lines = read(path)
    size, pins, span = parse(lines)
    blocked = obstructions(lines, span)
    faults = []
    width, height = size
    for name, (use, shapes) in pins.items():
        for layer, shape in shapes:
            gap = SPACING.get(layer, 0.0) - EPSILON
            grown = [shape[0] - gap, shape[1] - gap, shape[2] + gap, shape[3] + gap]
            if use not in ("POWER", "GROUND"):
                edges = {0: shape[0], 2: width - shape[2], 1: shape[1], 3: height - shape[3]}
                side = min(edges, key=edges.get)
                grown[side] = 0.0 if side in (0, 1) else (width if side == 2 else height)
            if any(overlaps(grown, box) for box in blocked.get(layer, [])):
                faults.append(f"{name} ({use}) on {layer} at {shape}")
    for fault in faults[:10]:
        print(f"FAIL  obstruction at pin {fault}")
    print(f"{path}: {len(pins)} pins, {len(faults)} pin shapes blocked")
    return 1 if faults else 0


def main(argv):
    try:
        if len(argv) == 3 and argv[1] == "--check":
            return check(argv[2])
        if len(argv) == 3:
            cut(argv[1], argv[2])
            return check(argv[2])
    except (CannotRun, ValueError, IndexError) as error:
        print(f"abstract: cannot run: {error}", file=sys.stderr)
        return 2
    print(__doc__.strip().splitlines()[2], file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
