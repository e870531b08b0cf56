#!/usr/bin/env python3
# Utilization of a placed partition: standard cells and macros over the core area

import argparse
import re

from design_files import CannotRun, oriented_size, read_def, read_lef_masters, read_text, run


def core_area_of(config):
    match = re.search(r"^\s*(?:export\s+)?CORE_AREA\s*[:?]?=\s*(.+?)\s*$", read_text(config), re.MULTILINE)
    if not match:
        raise CannotRun(f"{config} sets no CORE_AREA")
    try:
        x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    except ValueError as error:
        raise CannotRun(f"CORE_AREA in {config} does not parse: {match.group(1)}") from error
    return (x2 - x1) * (y2 - y1)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--config", required=True, help="flow settings with CORE_AREA")
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--window", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("layout", help="placed DEF")
    arguments = parser.parse_args(argv)

    masters = read_lef_masters(arguments.lef)
    design = read_def(arguments.layout)
    core = core_area_of(arguments.config)

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unplaced = []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise CannotRun(f"no LEF macro {component['master']} (instance {component['name']})")
        if component["place"] is None:
            unplaced.append(component["name"])
            continue
        if master["class"].startswith("CORE SPACER"):
            continue
        width, height = oriented_size(master["size"], component["place"][2])
        kind = "macros" if master["class"].startswith("BLOCK") else "taps" if "WELLTAP" in master["class"] else "cells"
        areas[kind] += width * height
    if unplaced:
        raise CannotRun(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")

    used = sum(areas.values())
    percent = 100.0 * used / core
    low, high = arguments.window
    print(f"{design['design']}: core {core:.1f} um2, cells {areas['cells']:.1f}, taps {areas['taps']:.1f}, "
          f"macros {areas['macros']:.1f} um2")
    verdict = "PASS" if low <= percent <= high else "FAIL"
    print(f"{design['design']}: utilization {percent:.1f} % (target {arguments.target:g} %, "
          f"window {low:g} to {high:g} %): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    run("utilization", main)
