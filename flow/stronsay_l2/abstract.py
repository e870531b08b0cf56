#!/usr/bin/env python3
"""Physical views of the routed top: its abstract, opened at the pins, and its GDS with the partition in it.

Usage: abstract.py lef --straps STRAPS --header LINE IN.lef OUT.lef
       abstract.py gds --partition PARTITION.gds [--empty CELL] TOP.gds OUT.gds

The router's abstract blocks every layer over the die and gives VDD and VSS the stubs that the
power grid left at the die's edges. Here each supply pin becomes the M8 and M9 straps that the
session listed in STRAPS (net, layer and box in database units), which is where the chip's bumps
and grid connect. The obstruction is cut back around every signal pin by one and a half track
pitches and out past the die's edge, and around every supply strap by the layer's spacing.

Each strap is written as abutting pieces of about the other layer's strap pitch, so that a chip's
IR analysis, which feeds a block's current in at the middle of each pin shape, spreads it along the
strap as the M8 and M9 crossings do.

The GDS takes every cell of the partition's own file in place of the copy that the top's file
holds, and is written without time stamps, so that a rebuild gives the same bytes. Only the cells
named by --empty may stay without layout. Exit 2 when an input cannot be read.
"""

import argparse
import sys

# ASAP7 track pitch and spacing, nm
PITCH = {"M5": 48, "M6": 64, "M7": 64, "M8": 80, "M9": 80}
SPACING = {"M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
SUPPLY_LAYERS = ("M8", "M9")
# M9 straps cross an M8 strap of their own rail every 10.8 um, M8 straps an M9 strap every 6.4 um
SUPPLY_PIECE = {"M8": 6400, "M9": 10800}
# a window toward the die's edge runs past the metal that overhangs it
BEYOND_EDGE = 1000


class CannotRun(Exception):
    pass


def nm(text):
    return round(float(text) * 1000)


def micron(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}") from error


def read_straps(path):
    straps = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) != 6 or words[0] not in ("VDD", "VSS") or words[1] not in SUPPLY_LAYERS:
            raise CannotRun(f"{path}:{number}: expected 'NET LAYER X1 Y1 X2 Y2', got '{line}'")
        straps.setdefault(words[0], []).append((words[1], tuple(int(value) for value in words[2:])))
    for net in ("VDD", "VSS"):
        layers = {layer for layer, _ in straps.get(net, [])}
        if layers != set(SUPPLY_LAYERS):
            raise CannotRun(f"{path}: {net} has straps on {sorted(layers)}, not on both M8 and M9")
    return {net: sorted(shapes) for net, shapes in straps.items()}


def parse(lines):
    """Die size in nm, signal pins as [(layer, box)] and the line spans of the pins, supply pins and OBS."""
    size, signal, supply, obstruction = None, [], {}, None
    pin, use, layer, start, opened = None, None, None, None, None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            pin, use, start = words[1], "SIGNAL", index
        elif pin and words[0] == "USE":
            use = words[1].rstrip(";")
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and use == "SIGNAL":
            signal.append((layer, tuple(nm(value) for value in words[1:5])))
        elif pin and words[:2] == ["END", pin]:
            if use in ("POWER", "GROUND"):
                supply[pin] = (use, start, index)
            pin = None
        elif words[0] == "OBS":
            opened = index
        elif opened is not None and obstruction is None and words == ["END"]:
            obstruction = (opened, index)
    if size is None or obstruction is None:
        raise CannotRun("no SIZE or no OBS section in the abstract")
    if set(supply) != {"VDD", "VSS"}:
        raise CannotRun(f"supply pins {sorted(supply)} in the abstract, not VDD and VSS")
    return size, signal, supply, obstruction


def pieces(layer, box):
    x1, y1, x2, y2 = box
    upright = y2 - y1 >= x2 - x1
    low, high = (y1, y2) if upright else (x1, x2)
    count = max(1, round((high - low) / SUPPLY_PIECE[layer]))
    ends = [low + (high - low) * index // count for index in range(count + 1)]
    return [(x1, a, x2, b) if upright else (a, y1, b, y2) for a, b in zip(ends, ends[1:])]


def supply_pin(net, use, shapes):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in SUPPLY_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        for strap in (box for strap_layer, box in shapes if strap_layer == layer):
            for piece in pieces(layer, strap):
                lines.append("        RECT  " + " ".join(micron(value) for value in piece) + " ;")
    lines += ["    END", f"  END {net}"]
    return lines


def windows(size, signal, straps):
    """Boxes to keep free on each layer: {layer: [box]}."""
    width, height = size
    free = {}
    for layer, (x1, y1, x2, y2) in signal:
        if layer not in PITCH:
            raise CannotRun(f"signal pin on {layer}, which the abstract does not open")
        gap = 3 * PITCH[layer] // 2
        box = [x1 - gap, y1 - gap, x2 + gap, y2 + gap]
        edges = {0: x1, 2: width - x2, 1: y1, 3: height - y2}
        side = min(edges, key=edges.get)
        box[side] = -BEYOND_EDGE if side in (0, 1) else (width if side == 2 else height) + BEYOND_EDGE
        free.setdefault(layer, []).append(tuple(box))
    for shapes in straps.values():
        for layer, (x1, y1, x2, y2) in shapes:
            gap = SPACING[layer]
            free.setdefault(layer, []).append((x1 - gap, y1 - gap, x2 + gap, y2 + gap))
    return free


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, holes):
    """box less the holes, as rectangles in horizontal bands."""
    cuts = sorted({box[1], box[3], *[value for hole in holes for value in (hole[1], hole[3]) if box[1] < value < box[3]]})
    result = []
    for bottom, top in zip(cuts, cuts[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] < top and hole[3] > bottom)
        x = box[0]
        for left, right in spans:
            if left > x:
                result.append((x, bottom, min(left, box[2]), top))
            x = max(x, right)
        if x < box[2]:
            result.append((x, bottom, box[2], top))
    return result


def open_obstruction(lines, free):
    body, layer, cut = [], None, 0
    for line in lines:
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
            body.append(line)
        elif words and words[0] == "RECT" and layer in free:
            box = tuple(nm(value) for value in words[1:5])
            holes = [hole for hole in free[layer] if overlaps(hole, box)]
            cut += len(holes)
            for piece in subtract(box, holes) if holes else [box]:
                body.append("     RECT  " + " ".join(micron(value) for value in piece) + " ;")
        else:
            body.append(line)
    return body, cut


def build(source, straps_path, header, target):
    lines = [line for line in read_lines(source) if not line.startswith("#")]
    straps = read_straps(straps_path)
    size, signal, supply, span = parse(lines)
    free = windows(size, signal, straps)
    body, cut = open_obstruction(lines[span[0] + 1:span[1]], free)
    if not cut:
        raise CannotRun("the abstract has no obstruction over a pin")

    # supply pins replaced, in the order that the router wrote them
    result, position = [header], 0
    for net, (use, start, end) in sorted(supply.items(), key=lambda item: item[1][1]):
        result += lines[position:start] + supply_pin(net, use, straps[net])
        position = end + 1
    result += lines[position:span[0] + 1] + body + lines[span[1]:]
    with open(target, "w", encoding="utf-8") as handle:
        handle.write("\n".join(result) + "\n")
    print(f"{target}: {len(signal)} signal pin shapes, "
          + ", ".join(f"{net} {len(shapes)} straps" for net, shapes in straps.items()))


def merge(top, partition, empty, target):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun("the klayout Python module is needed for the GDS") from error
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    try:
        layout.read(top)
        before = {cell.name for cell in layout.each_cell() if cell.is_empty()}
        layout.read(partition, options)
    except RuntimeError as error:
        raise CannotRun(f"cannot read the GDS: {error}") from error
    if len(layout.top_cells()) != 1:
        raise CannotRun(f"{len(layout.top_cells())} top cells after the merge")
    hollow = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if set(hollow) - set(empty):
        raise CannotRun(f"cells without layout: {', '.join(sorted(set(hollow) - set(empty)))}")
    filled = sorted(before - set(hollow))
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(target, save)
    print(f"{target}: {len(layout.top_cell().called_cells())} cells under {layout.top_cell().name}, "
          f"empty: {', '.join(hollow) or 'none'}; filled from {partition}: {', '.join(filled) or 'none'}")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--straps", required=True)
    lef.add_argument("--header", required=True)
    lef.add_argument("source")
    lef.add_argument("target")
    gds = commands.add_parser("gds")
    gds.add_argument("--partition", required=True)
    gds.add_argument("--empty", action="append", default=[])
    gds.add_argument("top")
    gds.add_argument("target")
    arguments = parser.parse_args(argv[1:])
    try:
        if arguments.command == "lef":
            build(arguments.source, arguments.straps, arguments.header, arguments.target)
        else:
            merge(arguments.top, arguments.partition, arguments.empty, arguments.target)
    except (CannotRun, ValueError, IndexError) as error:
        print(f"abstract: cannot run: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
