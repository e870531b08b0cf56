#!/usr/bin/env python3
# Rows of the clock tree report: one for each clock expected, every figure a number

import argparse

from design_files import CannotRun, read_text, run

COLUMNS = ["clock", "sinks", "tree", "latency_min_ps", "latency_max_ps", "skew_ps",
           "macros", "macro_min_ps", "macro_max_ps"]
SECTIONS = ["== report_clock_latency", "== report_clock_skew -setup", "== report_clock_skew -hold"]


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", action="append", default=[], required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("report")
    arguments = parser.parse_args(argv)

    lines = read_text(arguments.report).splitlines()
    if not lines or lines[0].split() != COLUMNS:
        raise CannotRun(f"{arguments.report} does not start with the columns {' '.join(COLUMNS)}")
    rows = {}
    for line in lines[1:]:
        if not line.strip():
            break
        words = line.split()
        if len(words) != len(COLUMNS):
            raise CannotRun(f"row does not parse: {line}")
        try:
            figures = [int(words[1]), int(words[2])] + [float(word) for word in words[3:6]] + [int(words[6])]
            figures += [None if word == "-" else float(word) for word in words[7:]]
        except ValueError as error:
            raise CannotRun(f"row does not parse: {line}") from error
        rows[words[0]] = dict(zip(COLUMNS[1:], figures))
    for section in SECTIONS:
        if not any(line.startswith(section) for line in lines):
            raise CannotRun(f"{arguments.report} has no section {section}")

    missing = [clock for clock in arguments.clock if clock not in rows]
    for clock in arguments.clock:
        if clock in rows:
            row = rows[clock]
            print(f"{arguments.name} {clock}: {row['sinks']} registers, {row['tree']} tree cells, insertion delay "
                  f"{row['latency_min_ps']:.1f} to {row['latency_max_ps']:.1f} ps, skew {row['skew_ps']:.1f} ps")
            if row["macros"]:
                print(f"{arguments.name} {clock}: {row['macros']} macros clocked at "
                      f"{row['macro_min_ps']:.1f} to {row['macro_max_ps']:.1f} ps")
    if missing:
        print(f"{arguments.name}: no row for {', '.join(missing)}: FAIL")
        return 1
    print(f"{arguments.name}: {len(arguments.clock)} clocks with a tree: PASS")
    return 0


if __name__ == "__main__":
    run("clock_report", main)
