#!/usr/bin/env python3
# Clock insertion delay and skew of the top by group of sinks, and the tree's levels and branches

import argparse
import os
import statistics

from design_files import CannotRun, read_text, run

SINK_COLUMNS = ["clock", "pin", "part", "kind", "early_ps", "late_ps"]
TREE_COLUMNS = ["clock", "cell", "master", "kind", "level", "parent", "x_um", "y_um", "buffers", "gates", "flops",
                "partitions", "other", "early_ps", "late_ps"]
PIN_COLUMNS = ["pin", "driver", "x_um", "y_um", "early_ps", "late_ps"]
COPIES = 8


def read_table(path, columns):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise CannotRun(f"{path} does not start with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CannotRun(f"{path}:{number}: {len(fields)} fields for {len(columns)} columns")
        row = dict(zip(columns, fields))
        for key in ("early_ps", "late_ps", "x_um", "y_um"):
            if key in row:
                try:
                    row[key] = float(row[key])
                except ValueError as error:
                    raise CannotRun(f"{path}:{number}: {key} is not a number") from error
        rows.append(row)
    return rows


def read_summary(path, keys):
    summary = {}
    for line in read_text(path).splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            summary[words[0]] = words[1]
    for key in keys:
        if key not in summary:
            raise CannotRun(f"{path} has no line {key}")
    return summary


def session(entry, flat):
    corner, _, folder = entry.partition(":")
    if not folder or not os.path.isdir(folder):
        raise CannotRun(f"no folder for {entry}")
    keys = ["corner", "sinks"] + ([] if flat else ["tree_cells"])
    summary = read_summary(os.path.join(folder, "summary.txt"), keys)
    if summary["corner"] != corner:
        raise CannotRun(f"{folder} holds corner {summary['corner']}, not {corner}")
    sinks = read_table(os.path.join(folder, "sinks.tsv"), SINK_COLUMNS)
    if len(sinks) != int(summary["sinks"]):
        raise CannotRun(f"{folder}: {len(sinks)} sink rows for {summary['sinks']} sinks")
    found = {"corner": corner, "summary": summary, "sinks": sinks}
    if not flat:
        found["tree"] = read_table(os.path.join(folder, "tree.tsv"), TREE_COLUMNS)
        if len(found["tree"]) != int(summary["tree_cells"]):
            raise CannotRun(f"{folder}: {len(found['tree'])} tree rows for {summary['tree_cells']} cells")
        found["pins"] = read_table(os.path.join(folder, "partition_pins.tsv"), PIN_COLUMNS)
        if len(found["pins"]) != COPIES:
            raise CannotRun(f"{folder}: {len(found['pins'])} partition clock pins for {COPIES} copies")
    return found


def latency_row(label, rows):
    if not rows:
        raise CannotRun(f"no sinks for {label}")
    earliest = min(row["early_ps"] for row in rows)
    lates = [row["late_ps"] for row in rows]
    mean = statistics.fmean((row["early_ps"] + row["late_ps"]) / 2 for row in rows)
    return (f"  {label:<34}{len(rows):>7}{earliest:>9.1f}{mean:>9.1f}{max(lates):>9.1f}"
            f"{max(lates) - min(lates):>9.1f}")


def ancestors(cells, name):
    chain = []
    while name in cells:
        chain.append(name)
        name = cells[name]["parent"]
    return list(reversed(chain))


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", action="append", required=True, help="CORNER:FOLDER of a database session")
    parser.add_argument("--flat", action="append", default=[], help="CORNER:FOLDER of a flat session")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args(argv)

    tops = [session(entry, False) for entry in arguments.top]
    flats = {found["corner"]: found for found in (session(entry, True) for entry in arguments.flat)}
    lines = []

    # insertion delay and skew
    header = f"  {'sinks':<34}{'count':>7}{'min':>9}{'mean':>9}{'max':>9}{'skew':>9}"
    for top in tops:
        corner = top["corner"]
        lines.append(f"{corner}: clock arrival, ps (min of early, mean of early and late, max of late, "
                     f"skew as the spread of late)")
        lines.append(header)
        for clock in ("core_clk", "fabric_clk"):
            flops = [row for row in top["sinks"] if row["clock"] == clock and row["kind"] == "flop"]
            lines.append(latency_row(f"{clock} top registers", flops))
            pins = [row for row in top["sinks"] if row["clock"] == clock and row["kind"] == "partition"]
            if pins:
                lines.append(latency_row(f"{clock} partition clock pins", pins))
            if corner in flats:
                flat = [row for row in flats[corner]["sinks"] if row["clock"] == clock]
                inside = [row for row in flat if row["part"] != "top" and row["kind"] == "flop"]
                if inside:
                    lines.append(latency_row(f"{clock} flat, partition registers", inside))
                    macros = [row for row in flat if row["part"] != "top" and row["kind"] == "macro"]
                    lines.append(latency_row(f"{clock} flat, partition SRAMs", macros))
                    lines.append(latency_row(f"{clock} flat, all registers",
                                             [row for row in flat if row["kind"] == "flop"]))
        if corner in flats:
            lines.append(f"  {'core_clk flat, by copy':<34}")
            for copy in sorted({row["part"] for row in flats[corner]["sinks"] if row["part"] != "top"}):
                rows = [row for row in flats[corner]["sinks"] if row["part"] == copy and row["kind"] == "flop"]
                lines.append(latency_row(f"  {copy} registers", rows))
        lines.append("")

    # levels of the tree, from the database of the first session
    top = tops[0]
    cells = {row["cell"]: row for row in top["tree"]}
    for row in top["tree"]:
        chain = ancestors(cells, row["cell"])
        row["gated"] = any(cells[name]["kind"] == "gate" for name in chain[:-1])
    lines.append(f"{top['corner']}: tree levels below each clock pin (root tree: no clock gate above)")
    lines.append(f"  {'clock':<11}{'level':>6}{'root':>7}{'gated':>7}{'gates':>7}{'x um':>16}{'y um':>16}"
                 f"{'late ps':>18}")
    for clock in ("core_clk", "fabric_clk"):
        levels = sorted({int(row["level"]) for row in top["tree"] if row["clock"] == clock})
        for level in levels:
            members = [row for row in top["tree"] if row["clock"] == clock and int(row["level"]) == level]
            root = [row for row in members if not row["gated"] and row["kind"] != "gate"]
            gated = [row for row in members if row["gated"] and row["kind"] != "gate"]
            gates = [row for row in members if row["kind"] == "gate"]
            spread = root or members
            lines.append(f"  {clock:<11}{level:>6}{len(root):>7}{len(gated):>7}{len(gates):>7}"
                         f"{min(r['x_um'] for r in spread):>8.1f}{max(r['x_um'] for r in spread):>8.1f}"
                         f"{min(r['y_um'] for r in spread):>8.1f}{max(r['y_um'] for r in spread):>8.1f}"
                         f"{min(r['late_ps'] for r in spread):>9.1f}{max(r['late_ps'] for r in spread):>9.1f}")
    lines.append("")

    # where the partitions' clock pins hang, with the path's length
    for found in tops:
        corner = found["corner"]
        lines.append(f"{corner}: partition clock pins, driver's level and path from the clock pin")
        for pin in sorted(found["pins"], key=lambda row: row["late_ps"]):
            chain = ancestors(cells, pin["driver"])
            if not chain:
                raise CannotRun(f"{pin['pin']}: driver {pin['driver']} is not in the tree")
            length = 0.0
            previous = None
            for name in chain:
                here = (cells[name]["x_um"], cells[name]["y_um"])
                if previous:
                    length += abs(here[0] - previous[0]) + abs(here[1] - previous[1])
                previous = here
            length += abs(pin["x_um"] - previous[0]) + abs(pin["y_um"] - previous[1])
            branch = " ".join(name.replace("clkbuf_", "").replace("_core_clk", "") for name in chain[1:5])
            lines.append(f"  {pin['pin']:<18}{pin['early_ps']:>8.1f}{pin['late_ps']:>8.1f}  level "
                         f"{int(cells[pin['driver']]['level']) + 1}  path {length:7.1f} um  branch {branch}")
        lines.append("")

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    run("clock_levels", main)
