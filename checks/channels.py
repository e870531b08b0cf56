#!/usr/bin/env python3
# Channels between the partition copies at the top, and the orientation of each copy

import argparse

from design_files import CannotRun, oriented_size, read_def, read_lef_masters, run


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], required=True, help="the partition's abstract")
    parser.add_argument("--master", required=True)
    parser.add_argument("--max-channel", type=float, required=True, help="um")
    parser.add_argument("--orientation", action="append", default=[], required=True, metavar="INSTANCE:ORIENTATION")
    parser.add_argument("layout", help="placed DEF of the top")
    arguments = parser.parse_args(argv)

    masters = read_lef_masters(arguments.lef)
    if arguments.master not in masters:
        raise CannotRun(f"no LEF macro {arguments.master}")
    size = masters[arguments.master]["size"]
    design = read_def(arguments.layout)
    copies = {component["name"]: component for component in design["components"]
              if component["master"] == arguments.master}
    wanted = dict(item.split(":", 1) for item in arguments.orientation)
    if set(copies) != set(wanted):
        raise CannotRun(f"{arguments.master} instances {sorted(copies)} differ from those expected {sorted(wanted)}")

    faults = []
    boxes = {}
    for name in sorted(copies):
        place = copies[name]["place"]
        if place is None:
            raise CannotRun(f"{name} is not placed")
        x, y, orientation = place
        width, height = oriented_size(size, orientation)
        boxes[name] = (x, y, x + width, y + height)
        verdict = "ok" if orientation == wanted[name] else "FAIL"
        if verdict == "FAIL":
            faults.append(name)
        print(f"{name:10s} {orientation:5s} (expected {wanted[name]:5s}) at ({x:9.3f}, {y:9.3f}) {verdict}")

    # Copies whose x spans overlap stand in one column; each channel lies between vertical neighbours.
    channels = 0
    for name, box in sorted(boxes.items(), key=lambda item: (item[1][0], item[1][1])):
        above = [(other_box[1] - box[3], other) for other, other_box in boxes.items()
                 if other != name and other_box[0] < box[2] and box[0] < other_box[2] and other_box[1] >= box[1]]
        if not above:
            continue
        gap, other = min(above)
        channels += 1
        verdict = "ok" if 0.0 <= gap <= arguments.max_channel else "FAIL"
        if verdict == "FAIL":
            faults.append(f"{name}-{other}")
        print(f"channel {name} to {other}: {gap:.3f} um (at most {arguments.max_channel:g}) {verdict}")
    if channels == 0:
        raise CannotRun("no two copies stand in one column")

    print(f"{design['design']}: {len(boxes)} copies, {channels} channels, {len(faults)} faults: "
          f"{'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    run("channels", main)
