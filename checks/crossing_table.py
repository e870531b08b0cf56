#!/usr/bin/env python3
# Table of the partition-crossing paths with their flat slack beside the partition's port budgets

import argparse
import csv
import fnmatch
import os
import re

from design_files import CannotRun, read_text, run

PATH_COLUMNS = ["copy", "pin", "direction", "outside_pins", "setup_slack_ps", "setup_arrival_ps", "setup_start", "setup_end",
                "hold_slack_ps", "hold_arrival_ps", "hold_start", "hold_end"]
SUMMARY_KEYS = ["corner", "copies", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
                "setup_worst_start", "setup_worst_end", "hold_worst_start", "hold_worst_end"]
SUMMARY_FIGURES = SUMMARY_KEYS[2:6]


def sdc_lines(path):
    """Logical lines of an SDC, with continuations joined and comments dropped."""
    text = re.sub(r"\\\n", " ", read_text(path))
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def port_budgets(path):
    """Late input and output delays by port pattern, with the clock's period and setup uncertainty."""
    variables, budgets = {}, []
    period = uncertainty = None
    for line in sdc_lines(path):
        words = line.split()
        match = re.fullmatch(r"set\s+(\w+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", line)
        if match:
            variables[match.group(1)] = (match.group(2) or match.group(3)).split()
        elif words[0] == "create_clock":
            period = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty" and "-setup" in words:
            uncertainty = float(words[words.index("-setup") + 1])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            if "-max" not in words:
                if "-min" in words:
                    continue
                raise CannotRun(f"{path}: no -max in: {line}")
            try:
                delay = float(words[words.index("-max") + 1])
            except (IndexError, ValueError) as error:
                raise CannotRun(f"{path}: delay does not parse: {line}") from error
            target = re.search(r"(?:\$(\w+)|\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\])\s*$", line)
            if not target:
                raise CannotRun(f"{path}: ports do not parse: {line}")
            if target.group(1):
                if target.group(1) not in variables:
                    raise CannotRun(f"{path}: ${target.group(1)} is no set of ports: {line}")
                patterns = variables[target.group(1)]
            else:
                patterns = (target.group(2) or target.group(3)).split()
            budgets.append(("input" if words[0] == "set_input_delay" else "output", patterns, delay))
    if period is None or uncertainty is None or not budgets:
        raise CannotRun(f"{path} gives no clock period, setup uncertainty or port delays")
    return budgets, period, uncertainty


def budget_of(pin, direction, budgets):
    base = pin.split("[")[0]
    found = [delay for kind, patterns, delay in budgets if kind == direction
             and any(fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
    return found[-1] if found else None


def read_corner(folder):
    summary = {}
    for line in read_text(os.path.join(folder, "summary.txt")).splitlines():
        words = line.split()
        if len(words) != 2 or words[0] not in SUMMARY_KEYS:
            raise CannotRun(f"{folder}/summary.txt: line does not parse: {line}")
        summary[words[0]] = words[1]
    if set(summary) != set(SUMMARY_KEYS):
        raise CannotRun(f"{folder}/summary.txt lacks {sorted(set(SUMMARY_KEYS) - set(summary))}")
    rows = list(csv.reader(read_text(os.path.join(folder, "paths.tsv")).splitlines(), delimiter="\t"))
    if not rows or rows[0] != PATH_COLUMNS or len(rows) < 2:
        raise CannotRun(f"{folder}/paths.tsv has no header or no rows")
    paths = {}
    for row in rows[1:]:
        if len(row) != len(PATH_COLUMNS):
            raise CannotRun(f"{folder}/paths.tsv: row does not parse: {row[:3]}")
        entry = dict(zip(PATH_COLUMNS, row))
        for key in ("setup_slack_ps", "hold_slack_ps", "setup_arrival_ps"):
            try:
                entry[key] = None if entry[key] == "-" else float(entry[key])
            except ValueError as error:
                raise CannotRun(f"{folder}/paths.tsv: slack does not parse: {row[:3]}") from error
        paths[(entry["copy"], entry["pin"])] = entry
    return summary, paths


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the partition's functional constraints")
    parser.add_argument("--corner", action="append", default=[], required=True, metavar="NAME:FOLDER")
    parser.add_argument("--untimed", nargs="*", default=[], help="pins the top holds constant in this mode")
    parser.add_argument("--table", required=True)
    parser.add_argument("--paths", required=True, help="every crossing path, one line a pin of a copy")
    arguments = parser.parse_args(argv)

    budgets, period, uncertainty = port_budgets(arguments.sdc)
    corners = [item.split(":", 1) for item in arguments.corner]
    data = {name: read_corner(folder) for name, folder in corners}
    keys = sorted(set().union(*(paths.keys() for _, paths in data.values())))
    for name, (_, paths) in data.items():
        if set(paths) != set(keys):
            raise CannotRun(f"corner {name} lists other pins than the rest")

    faults, groups, lines = {}, {}, []
    for copy, pin in keys:
        base = pin.split("[")[0]
        direction = data[corners[0][0]][1][(copy, pin)]["direction"]
        untimed = any(fnmatch.fnmatchcase(base, pattern) for pattern in arguments.untimed)
        open_at_top = data[corners[0][0]][1][(copy, pin)]["outside_pins"] == "0"
        budget = budget_of(pin, direction, budgets)
        if budget is None and not untimed:
            faults.setdefault(f"{base}: no {direction} delay in {arguments.sdc}", []).append(f"{copy}/{pin}")
        slacks = {}
        for name, _ in corners:
            entry = data[name][1][(copy, pin)]
            for check in ("setup", "hold"):
                slack = entry[f"{check}_slack_ps"]
                slacks[(name, check)] = slack
                if slack is None and not untimed and not open_at_top:
                    faults.setdefault(f"{base}: no {check} path at {name}", []).append(f"{copy}/{pin}")
                elif slack is not None and slack < 0:
                    faults.setdefault(f"{base}: negative {check} slack at {name}", []).append(f"{copy}/{pin}")
        group = groups.setdefault((base, direction), {"pins": 0, "open": 0, "budget": budget, "untimed": untimed,
                                                      "worst": {}})
        group["pins"] += 1
        group["open"] += open_at_top
        for key, slack in slacks.items():
            if slack is not None and (key not in group["worst"] or slack < group["worst"][key][0]):
                group["worst"][key] = (slack, f"{copy}/{pin}")
        first = data[corners[0][0]][1][(copy, pin)]
        if first["setup_arrival_ps"] is not None:
            group["arrival"] = max(group.get("arrival", first["setup_arrival_ps"]), first["setup_arrival_ps"])
        lines.append([copy, pin, direction, "-" if budget is None else f"{budget:g}",
                      "-" if first["setup_arrival_ps"] is None else f"{first['setup_arrival_ps']:.1f}"]
                     + ["-" if slacks[(name, check)] is None else f"{slacks[(name, check)]:.1f}"
                        for name, _ in corners for check in ("setup", "hold")]
                     + [first["setup_start"], first["setup_end"]])

    with open(arguments.paths, "w", encoding="utf-8", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["copy", "pin", "direction", "budget_ps", f"{corners[0][0]}_boundary_arrival_ps"]
                        + [f"{name}_{check}_slack_ps" for name, _ in corners for check in ("setup", "hold")]
                        + ["setup_start", "setup_end"])
        writer.writerows(lines)

    columns = [f"{name} {check}" for name, _ in corners for check in ("setup", "hold")]
    table = [f"Flat timing across the partition boundary: {len(keys)} pins of "
             f"{data[corners[0][0]][0]['copies']} copies, the worst path through each",
             f"Budgets are the partition's port delays (outside / inside the partition) at {period:g} ps with "
             f"{uncertainty:g} ps of setup uncertainty.",
             f"Arrival is the latest setup arrival at the boundary at {corners[0][0]}, from the launching clock edge. "
             "Times in ps.",
             "Untimed pins are held constant or false in this mode, open pins have no connection at the top.", "",
             f"{'pins':16s} {'direction':9s} {'count':>5s} {'budget_ps':>10s} {'arrival':>8s} "
             + " ".join(f"{column:>9s}" for column in columns) + "  worst setup at"]
    for (base, direction), group in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        budget = group["budget"]
        shown = "untimed" if budget is None or group["untimed"] else f"{budget:g}/{period - uncertainty - budget:g}"
        if group["open"] == group["pins"]:
            shown = "open"
        worst = [group["worst"].get((name, check)) for name, _ in corners for check in ("setup", "hold")]
        where = group["worst"].get((corners[0][0], "setup"), (None, "-"))[1]
        arrival = f"{group['arrival']:.1f}" if "arrival" in group else "-"
        table.append(f"{base:16s} {direction:9s} {group['pins']:5d} {shown:>10s} {arrival:>8s} "
                     + " ".join(f"{'-' if item is None else format(item[0], '.1f'):>9s}" for item in worst)
                     + f"  {where}")
    table += ["", f"{'corner':8s} {'setup WNS':>10s} {'setup TNS':>10s} {'hold WNS':>10s} {'hold TNS':>10s}"]
    for name, _ in corners:
        summary = data[name][0]
        try:
            figures = {key: float(summary[key]) for key in SUMMARY_FIGURES}
        except ValueError as error:
            raise CannotRun(f"corner {name}: summary figure does not parse") from error
        table.append(f"{name:8s} " + " ".join(f"{figures[key]:10.1f}" for key in SUMMARY_FIGURES))
        for key, check in (("setup_wns_ps", "setup"), ("hold_wns_ps", "hold")):
            if figures[key] < 0:
                faults[f"flat design at {name}: {check} WNS {figures[key]:.1f} ps from "
                       f"{summary[check + '_worst_start']} to {summary[check + '_worst_end']}"] = []
    table.append("")
    for fault, pins in faults.items():
        table.append(f"FAIL  {fault}" + (f" ({len(pins)} pins, such as {pins[0]})" if pins else ""))
    table.append(f"crossing: {len(keys)} pins, {len(faults)} faults: {'FAIL' if faults else 'PASS'}")
    with open(arguments.table, "w", encoding="utf-8") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))
    return 1 if faults else 0


if __name__ == "__main__":
    run("crossing_table", main)
