#!/usr/bin/env python3
# Hold buffers of the routed top by class of the end they pad, with skew at SS and FF

import argparse
import csv
import os
import re
import statistics

from design_files import CannotRun, read_text, run

END_COLUMNS = ["tree", "end", "end_kind", "end_cell", "source_kind", "source", "buffers", "buffer_share",
               "slack_ps", "startpoint", "endpoint", "launch_pin", "launch_early_ps", "launch_late_ps", "capture_pin",
               "capture_early_ps", "capture_late_ps", "required_ps", "arrival_ps", "buffer_delay_ps",
               "launch_leaf", "capture_leaf", "launch_gate", "capture_gate", "distance_um"]
PAIR_COLUMNS = ["capture", "capture_cell", "source_kind", "source", "hold_buffers", "launch_early_ps",
                "launch_late_ps", "capture_early_ps", "capture_late_ps", "common_pessimism_ps", "launch_leaf",
                "capture_leaf", "launch_gate", "capture_gate", "distance_um", "slack_ps", "required_ps", "arrival_ps",
                "buffer_delay_ps"]
CLASSES = {
    "a": "scan input, top flop to top flop",
    "b": "scan path through a partition's scan pin",
    "c": "functional, inside the top",
    "d": "functional, from or to a partition pin",
    "e": "top-level port",
    "f": "other",
}
PARTITION = re.compile(r"^u_bank\d+/")


def read_table(path, columns):
    text = read_text(path)
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise CannotRun(f"{path} does not start with the columns {' '.join(columns)}")
    rows = list(csv.DictReader(lines, delimiter="\t"))
    for number, row in enumerate(rows, 2):
        if None in row or any(value is None for value in row.values()):
            raise CannotRun(f"{path}:{number}: row does not have {len(columns)} fields")
    return rows


def read_summary(path):
    summary = {}
    for line in read_text(path).splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            summary[words[0]] = words[1]
    for key in ("corner", "hold_buffers", "trees", "ends", "scan_inputs"):
        if key not in summary:
            raise CannotRun(f"{path} has no line {key}")
    return summary


def number(value):
    return None if value == "-" else float(value)


def is_flop_pin(name):
    return bool(name) and name != "-" and not PARTITION.match(name) and "/" in name


def classify(row):
    end, kind, cell = row["end"], row["end_kind"], row["end_cell"]
    source_kind, source = row["source_kind"], row["source"]
    # a tree that ends on a buffer pads the register behind it
    if kind == "A" and row["endpoint"].endswith("/SI") and re.match(r"^(BUF|INV|HB)", cell):
        kind, cell = "SI", "SDFH"
    if cell.startswith("SDFH") and kind == "SI":
        if source_kind == "pin" and PARTITION.match(source):
            return "b"
        if source_kind == "pin" and source.endswith("/QN"):
            return "a"
        if source_kind == "port":
            return "e"
        return "f"
    if cell == "l2_bank" and kind.startswith("scan_in"):
        return "b"
    if kind == "port" and end.startswith("scan_out"):
        return "b" if source_kind == "pin" and PARTITION.match(source) else "e"
    if row["slack_ps"] == "-":
        return "f"
    if kind == "port" or "/" not in row["startpoint"] or row["capture_pin"] == "-":
        return "e"
    if PARTITION.match(row["launch_pin"]) or PARTITION.match(row["capture_pin"]):
        return "d"
    return "c"


def skew(row):
    launch, capture = number(row["launch_early_ps"]), number(row["capture_late_ps"])
    if launch is None or capture is None:
        return None
    return capture - launch


def spread(values):
    values = sorted(value for value in values if value is not None)
    if not values:
        return "-"
    middle = statistics.median(values)
    tenth = values[len(values) // 10]
    ninetieth = values[(len(values) * 9) // 10]
    return f"{values[0]:.1f} / {tenth:.1f} / {middle:.1f} / {ninetieth:.1f} / {values[-1]:.1f}"


def logged_buffers(paths):
    total = 0
    for path in paths:
        text = read_text(path)
        found = [int(count) for count in re.findall(r"Inserted (\d+) hold buffers", text)]
        touchup = re.findall(r"touchup\.tcl: (?:\d+ ends, (\d+) buffers|no hold end listed)", text)
        if not found and not touchup:
            raise CannotRun(f"{path} reports no hold repair")
        total += sum(found) + sum(int(count) for count in touchup if count)
    return total


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, help="NAME:FOLDER of one session's tables")
    parser.add_argument("--log", action="append", default=[], help="stage log that reports the hold repair")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args(argv)

    corners = {}
    for entry in arguments.corner:
        name, _, folder = entry.partition(":")
        if not folder or not os.path.isdir(folder):
            raise CannotRun(f"no folder for corner {entry}")
        summary = read_summary(os.path.join(folder, "summary.txt"))
        if summary["corner"] != name:
            raise CannotRun(f"{folder} holds corner {summary['corner']}, not {name}")
        ends = read_table(os.path.join(folder, "ends.tsv"), END_COLUMNS)
        pairs = read_table(os.path.join(folder, "scan_pairs.tsv"), PAIR_COLUMNS)
        if len(ends) != int(summary["ends"]):
            raise CannotRun(f"{folder}: {len(ends)} end rows for {summary['ends']} ends")
        if len(pairs) != int(summary["scan_inputs"]):
            raise CannotRun(f"{folder}: {len(pairs)} scan rows for {summary['scan_inputs']} scan inputs")
        corners[name] = (summary, ends, pairs)
    if len(corners) < 1:
        raise CannotRun("no corner given")

    names = list(corners)
    first_summary, first_ends, first_pairs = corners[names[0]]
    buffers = int(first_summary["hold_buffers"])
    for name in names[1:]:
        summary, ends, _ = corners[name]
        if int(summary["hold_buffers"]) != buffers or [row["end"] for row in ends] != [row["end"] for row in first_ends]:
            raise CannotRun(f"corners {names[0]} and {name} do not list the same buffers and ends")

    # the buffers found must be the buffers that the stage logs inserted, and the shares must add up to them
    shared = sum(float(row["buffer_share"]) for row in first_ends)
    if abs(shared - buffers) > 0.01:
        raise CannotRun(f"buffer shares add up to {shared:.2f}, not to the {buffers} hold buffers found")
    logged = logged_buffers(arguments.log) if arguments.log else None
    if logged is not None and logged != buffers:
        raise CannotRun(f"the stage logs inserted {logged} hold buffers, the database holds {buffers}")

    classes = [classify(row) for row in first_ends]
    lines = [f"hold buffers {buffers} in {first_summary['trees']} trees padding {len(first_ends)} ends "
             f"({first_summary['database']})"]
    if logged is not None:
        lines.append(f"stage logs: {logged} hold buffers inserted")
    lines.append("")
    lines.append(f"{'class':<6}{'ends':>7}{'buffers':>10}  description")
    total_ends, total_buffers = 0, 0.0
    for key, text in CLASSES.items():
        members = [row for row, found in zip(first_ends, classes) if found == key]
        share = sum(float(row["buffer_share"]) for row in members)
        total_ends += len(members)
        total_buffers += share
        lines.append(f"{key:<6}{len(members):>7}{share:>10.1f}  {text}")
    if total_ends != len(first_ends) or abs(total_buffers - buffers) > 0.01:
        raise CannotRun(f"classes hold {total_ends} ends and {total_buffers:.1f} buffers, "
                        f"not {len(first_ends)} and {buffers}")
    lines.append(f"{'all':<6}{total_ends:>7}{total_buffers:>10.1f}")

    # ports by bus
    lines.append("")
    lines.append("class e by port: ends, buffers")
    buses = {}
    for row, found in zip(first_ends, classes):
        if found != "e":
            continue
        port = row["startpoint"] if "/" not in row["startpoint"] else row["end"]
        bus = re.sub(r"\[\d+\]$", "", port)
        entry = buses.setdefault(bus, [0, 0.0])
        entry[0] += 1
        entry[1] += float(row["buffer_share"])
    for bus, (count, share) in sorted(buses.items(), key=lambda item: -item[1][1]):
        lines.append(f"  {bus:<16}{count:>7}{share:>10.1f}")

    # ends that meet hold on the routed layout at every corner without their buffers (an estimate: the wire that
    # the buffers split stays as it is)
    if len(names) > 1:
        lines.append("")
        lines.append("ends that would meet hold without their buffers at every corner: ends, buffers")
        for margin in (0.0, 5.0):
            counts = {key: [0, 0.0] for key in CLASSES}
            for index, key in enumerate(classes):
                slacks = [corners[name][1][index] for name in names]
                if any(row["slack_ps"] == "-" for row in slacks):
                    continue
                if min(float(row["slack_ps"]) - float(row["buffer_delay_ps"]) for row in slacks) >= margin:
                    counts[key][0] += 1
                    counts[key][1] += float(first_ends[index]["buffer_share"])
            text = ", ".join(f"{key} {count} / {share:.0f}" for key, (count, share) in counts.items() if count)
            lines.append(f"  slack at least {margin:.0f} ps: {text or 'none'}")

    # skew and slack without the padding, per class and corner (min / p10 / median / p90 / max)
    for name in names:
        _, ends, _ = corners[name]
        lines.append("")
        lines.append(f"{name}: capture late minus launch early clock arrival, ps; hold slack; slack less the buffers' "
                     f"delay (min / p10 / median / p90 / max)")
        for key in CLASSES:
            members = [row for row, found in zip(ends, classes) if found == key]
            if not members:
                continue
            lines.append(f"  {key} skew    {spread(skew(row) for row in members)}")
            lines.append(f"  {key} slack   {spread(number(row['slack_ps']) for row in members)}")
            lines.append(f"  {key} without {spread(number(row['slack_ps']) - float(row['buffer_delay_ps']) for row in members if row['slack_ps'] != '-')}")

    # scan neighbours: every top flop whose scan input comes from another top flop
    for name in names:
        _, _, pairs = corners[name]
        neighbours = [row for row in pairs if row["source_kind"] == "pin" and row["source"].endswith("/QN")
                      and row["capture_cell"].startswith("SDFH")]
        padded = [row for row in neighbours if int(row["hold_buffers"])]
        lines.append("")
        lines.append(f"{name}: scan neighbour pairs {len(neighbours)}, padded {len(padded)}")
        for label, group in (("padded", padded), ("unpadded", [row for row in neighbours if not int(row["hold_buffers"])])):
            if not group:
                continue
            other_leaf = sum(row["launch_leaf"] != row["capture_leaf"] for row in group)
            other_gate = sum(row["launch_gate"] != row["capture_gate"] for row in group)
            lines.append(f"  {label:<9} {len(group):>6} pairs, {other_leaf} on different leaves, "
                         f"{other_gate} under different gates, buffers {sum(int(row['hold_buffers']) for row in group)}")
            lines.append(f"  {label:<9} distance um {spread(number(row['distance_um']) for row in group)}")
            lines.append(f"  {label:<9} skew ps     {spread(number(row['capture_late_ps']) - number(row['launch_early_ps']) for row in group)}")
            lines.append(f"  {label:<9} nominal ps  {spread((number(row['capture_late_ps']) + number(row['capture_early_ps']) - number(row['launch_late_ps']) - number(row['launch_early_ps'])) / 2 for row in group)}")
            lines.append(f"  {label:<9} after CRPR  {spread(number(row['capture_late_ps']) - number(row['launch_early_ps']) - number(row['common_pessimism_ps']) for row in group)}")
            lines.append(f"  {label:<9} required    {spread(number(row['required_ps']) - number(row['launch_early_ps']) for row in group if row['required_ps'] != '-')}")
            lines.append(f"  {label:<9} data        {spread(number(row['arrival_ps']) - number(row['launch_early_ps']) - number(row['buffer_delay_ps']) for row in group if row['arrival_ps'] != '-')}")
            lines.append(f"  {label:<9} slack       {spread(number(row['slack_ps']) for row in group if row['slack_ps'] != '-')}")
            lines.append(f"  {label:<9} without     {spread(number(row['slack_ps']) - number(row['buffer_delay_ps']) for row in group if row['slack_ps'] != '-')}")
        for label, test in (("same leaf", lambda row: row["launch_leaf"] == row["capture_leaf"]),
                            ("same gate, other leaf", lambda row: row["launch_gate"] == row["capture_gate"]
                             and row["launch_leaf"] != row["capture_leaf"]),
                            ("other gate", lambda row: row["launch_gate"] != row["capture_gate"])):
            group = [row for row in neighbours if test(row)]
            with_buffers = [row for row in group if int(row["hold_buffers"])]
            lines.append(f"  {label:<22} {len(group):>6} pairs, {len(with_buffers):>6} padded, "
                         f"{sum(int(row['hold_buffers']) for row in group):>6} buffers")

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    run("hold_buffers", main)
