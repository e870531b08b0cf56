#!/usr/bin/env python3
# Every partition-crossing path of the flat design beside the partition's port budgets, both modes

import argparse
import csv
import fnmatch
import io
import subprocess

from design_files import CannotRun, read_text, run
from flat_results import budget_of, port_budgets, read_runs

# the four checks of a pin: the two that govern first
CHECKS = [("SS", "setup"), ("FF", "hold"), ("SS", "hold"), ("FF", "setup")]
SHORT = {"input": "in", "output": "out"}
REASONS = {"held": "held constant (set_case_analysis)",
           "false": "false path in the top's SDC",
           "open": "open at the top"}
CSV_COLUMNS = ["mode", "copy", "orientation", "pin", "group", "direction", "budget_max_ps", "budget_min_ps",
               "SS_setup_arrival_ps", "SS_setup_slack_ps", "SS_setup_budget_slack_ps",
               "FF_hold_arrival_ps", "FF_hold_slack_ps", "FF_hold_budget_slack_ps",
               "SS_hold_slack_ps", "FF_setup_slack_ps", "worst_slack_ps",
               "SS_setup_start", "SS_setup_end", "FF_hold_start", "FF_hold_end", "untimed"]


def show(value, width=0):
    text = "-" if value is None else f"{value:.1f}"
    return f"{text:>{width}s}"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def untimed_rules(items):
    """MODE:PIN[:CHECK]=REASON, as the makefile gives them."""
    rules = []
    for item in items:
        try:
            where, reason = item.split("=")
            mode, pattern, *check = where.split(":")
        except ValueError as error:
            raise CannotRun(f"untimed pin does not parse: {item}") from error
        if reason not in REASONS or check not in ([], ["setup"], ["hold"]):
            raise CannotRun(f"untimed pin does not parse: {item}")
        rules.append((mode, pattern, check[0] if check else None, reason))
    return rules


def untimed_reason(rules, mode, base, check):
    for rule_mode, pattern, rule_check, reason in rules:
        if rule_mode == mode and fnmatch.fnmatchcase(base, pattern) and rule_check in (None, check):
            return reason
    return None


def budget_slack(check, direction, arrival, budget_max, budget_min, clock, constraints):
    """Flat arrival at the boundary against the arrival that the partition's own timing assumes (inputs) or
    requires (outputs), counted from the copy's mean clock arrival at its registers."""
    if arrival is None or clock is None:
        return None
    if check == "setup":
        if budget_max is None:
            return None
        if direction == "input":
            return clock + budget_max - arrival
        return clock + constraints["period"] - constraints["setup_uncertainty"] - budget_max - arrival
    if budget_min is None:
        return None
    if direction == "input":
        return arrival - clock - budget_min
    return arrival - clock - constraints["hold_uncertainty"] + budget_min


def build_rows(modes, runs, constraints, rules, orientations, faults, overruns):
    rows = []
    for mode in modes:
        keys = set(runs[(mode, "SS")]["paths"])
        if set(runs[(mode, "FF")]["paths"]) != keys:
            raise CannotRun(f"mode {mode}: SS and FF list other pins")
        for copy, pin in sorted(keys):
            first = runs[(mode, "SS")]["paths"][(copy, pin)]
            direction = first["direction"]
            base = pin.split("[")[0]
            open_at_top = first["outside_pins"] == "0"
            budget_max = budget_of(pin, direction, "max", constraints[mode])
            budget_min = budget_of(pin, direction, "min", constraints[mode])
            row = {"mode": mode, "copy": copy, "orientation": orientations.get(copy, "-"), "pin": pin, "group": base,
                   "direction": direction, "budget_max": budget_max, "budget_min": budget_min, "untimed": []}
            for corner, check in CHECKS:
                entry = runs[(mode, corner)]["paths"][(copy, pin)]
                slack = entry[f"{check}_slack_ps"]
                arrival = entry[f"{check}_arrival_ps"]
                clock = runs[(mode, corner)]["copies"][copy]["clock_late_ps" if check == "setup" else "clock_early_ps"]
                row[f"{corner}_{check}"] = slack
                row[f"{corner}_{check}_arrival"] = arrival
                row[f"{corner}_{check}_budget"] = budget_slack(check, direction, arrival, budget_max, budget_min,
                                                               clock, constraints[mode])
                row[f"{corner}_{check}_ends"] = (entry[f"{check}_start"], entry[f"{check}_end"])
                reason = "open" if open_at_top else untimed_reason(rules, mode, base, check)
                if slack is None:
                    if reason is None:
                        faults.setdefault(f"{mode}: {base} has no {check} path at {corner}", []).append(f"{copy}/{pin}")
                    elif f"{check}: {REASONS[reason]}" not in row["untimed"]:
                        row["untimed"].append(f"{check}: {REASONS[reason]}")
                    continue
                if (budget_max if check == "setup" else budget_min) is None:
                    faults.setdefault(f"{mode}: {base} has no {direction} delay for {check} in the partition's SDC",
                                      []).append(f"{copy}/{pin}")
                if slack < 0:
                    faults.setdefault(f"{mode}: negative {check} slack at {corner} through {base}", []).append(
                        f"{copy}/{pin}")
                margin = row[f"{corner}_{check}_budget"]
                if (corner, check) in (("SS", "setup"), ("FF", "hold")) and margin is not None and margin < 0:
                    # An output's budget is the partition's own promise, which its sign-off holds; an input's is the
                    # top's share, which the revision let the top overrun where the partition has room to spare.
                    if direction == "output":
                        faults.setdefault(f"{mode}: budget miss, {base} arrives after its {check} budget at {corner}",
                                          []).append(f"{copy}/{pin}")
                    else:
                        overruns.setdefault((mode, base, check), []).append((margin, f"{copy}/{pin}"))
            row["worst"] = worst(row[f"{corner}_{check}"] for corner, check in CHECKS)
            rows.append(row)
    rows.sort(key=lambda row: (row["worst"] is None, row["worst"] if row["worst"] is not None else 0,
                               row["mode"], row["copy"], row["pin"]))
    return rows


def csv_text(rows, comment=None, delimiter=","):
    handle = io.StringIO()
    if comment:
        handle.write(f"# {comment}\n")
    writer = csv.writer(handle, delimiter=delimiter, lineterminator="\n")
    writer.writerow(CSV_COLUMNS)
    for row in rows:
        figures = [row["SS_setup_arrival"], row["SS_setup"], row["SS_setup_budget"],
                   row["FF_hold_arrival"], row["FF_hold"], row["FF_hold_budget"],
                   row["SS_hold"], row["FF_setup"], row["worst"]]
        writer.writerow([row["mode"], row["copy"], row["orientation"], row["pin"], row["group"], row["direction"],
                         "" if row["budget_max"] is None else f"{row['budget_max']:g}",
                         "" if row["budget_min"] is None else f"{row['budget_min']:g}"]
                        + ["" if value is None else f"{value:.1f}" for value in figures]
                        + [*row["SS_setup_ends"], *row["FF_hold_ends"], "; ".join(row["untimed"])])
    return handle.getvalue()


def budget_text(group, constraints):
    budget_max = group["budget_max"]
    if budget_max is None:
        return "-"
    inside = constraints["period"] - constraints["setup_uncertainty"] - budget_max
    return f"{budget_max:g}/{inside:g}" if group["direction"] == "input" else f"{inside:g}/{budget_max:g}"


def report_lines(modes, runs, rows, constraints, faults, overruns, worst_rows):
    copies = sorted({row["copy"] for row in rows})
    lines = [f"Flat timing of stronsay_l2 with the l2_bank netlist and parasitics in each of its {len(copies)} copies, "
             f"{len(rows)} rows of a copy's pin in a mode.",
             "Times in ps. Arrivals count from the launching clock edge at the clock pin. Budget slack compares the",
             "flat arrival at the boundary with the arrival that the partition's port delay assumes (inputs) or",
             "requires (outputs), from the copy's mean clock arrival at its registers: late for setup at SS, early",
             "for hold at FF. For an input it is the top's share of the path, for an output the partition's.",
             "A path's slack is its budget slack plus the slack of the other side. Alone is the partition by",
             "itself with its own SDC of the mode on the same netlist and parasitics, as its sign-off times it.",
             ""]

    lines += ["Flat timing, whole design",
              f"{'mode':6s} {'corner':6s} {'setup WNS':>9s} {'TNS':>6s} {'viol':>4s} {'hold WNS':>8s} {'TNS':>6s} "
              f"{'viol':>4s}  worst setup path; worst hold path"]
    for mode in modes:
        for corner in ("SS", "FF"):
            summary = runs[(mode, corner)]["summary"]
            lines.append(f"{mode:6s} {corner:6s} {summary['setup_wns_ps']:9.1f} {summary['setup_tns_ps']:6.1f} "
                         f"{summary['setup_violators']:4.0f} {summary['hold_wns_ps']:8.1f} {summary['hold_tns_ps']:6.1f} "
                         f"{summary['hold_violators']:4.0f}  {summary['setup_worst_start']} -> "
                         f"{summary['setup_worst_end']}; {summary['hold_worst_start']} -> {summary['hold_worst_end']}")
    lines.append("")

    heading = (f"{'group':15s} {'dir':3s} {'pins':>4s} {'budget':>9s} {'arrival':>7s} {'SS setup':>8s} {'budget':>7s} "
               f"{'alone':>6s} {'FF hold':>7s} {'budget':>7s} {'alone':>6s} {'SS hold':>7s} {'FF setup':>8s}  "
               "worst SS setup at")
    for mode in modes:
        lines += [f"By pin group, {mode} mode: the worst of the {len(copies)} copies, beside the partition alone with its "
                  "port budgets (budget outside/inside in the order of the path)", heading]
        groups = {}
        for row in rows:
            if row["mode"] == mode:
                groups.setdefault((row["direction"], row["group"]), []).append(row)
        alone = {check: {} for check in ("setup", "hold")}
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            for pin, entry in runs[(mode, corner)]["partition_paths"].items():
                base = pin.split("[")[0]
                slack = entry[f"{check}_slack_ps"]
                if slack is not None:
                    alone[check][base] = min(slack, alone[check].get(base, slack))
        for (direction, name), members in sorted(groups.items()):
            first = members[0]
            setup_rows = [row for row in members if row["SS_setup"] is not None]
            where = min(setup_rows, key=lambda row: row["SS_setup"]) if setup_rows else None
            arrivals = [row["SS_setup_arrival"] for row in setup_rows if row["SS_setup_arrival"] is not None]
            lines.append(f"{name:15s} {SHORT[direction]:3s} {len(members):4d} {budget_text(first, constraints[mode]):>9s} "
                         f"{show(max(arrivals) if arrivals else None, 7)} "
                         f"{show(worst(row['SS_setup'] for row in members), 8)} "
                         f"{show(worst(row['SS_setup_budget'] for row in members), 7)} "
                         f"{show(alone['setup'].get(name), 6)} "
                         f"{show(worst(row['FF_hold'] for row in members), 7)} "
                         f"{show(worst(row['FF_hold_budget'] for row in members), 7)} "
                         f"{show(alone['hold'].get(name), 6)} "
                         f"{show(worst(row['SS_hold'] for row in members), 7)} "
                         f"{show(worst(row['FF_setup'] for row in members), 8)}"
                         f"  {where['copy'] + '/' + where['pin'] if where else '-'}")
            reasons = {}
            for row in members:
                for item in row["untimed"]:
                    check, reason = item.split(": ", 1)
                    if check not in reasons.setdefault(reason, []):
                        reasons[reason].append(check)
            for reason, checks in reasons.items():
                lines.append(f"{'':20s}untimed ({', '.join(sorted(checks, reverse=True))}): {reason}")
        lines.append("")

    for mode in modes:
        lines += [f"By copy, {mode} mode: clock is the mean late arrival at the copy's registers at SS, inside the worst "
                  "path between its own registers",
                  f"{'copy':8s} {'orient':6s} {'clock':>6s} {'SS setup':>8s} {'FF hold':>7s} {'SS hold':>7s} "
                  f"{'FF setup':>8s} {'budget setup in/out':>19s} {'budget hold in/out':>18s} "
                  f"{'inside SS setup':>15s} {'inside FF hold':>14s}"]
        for copy in copies:
            members = [row for row in rows if row["mode"] == mode and row["copy"] == copy]
            budgets = {(key, direction): show(worst(row[key] for row in members if row["direction"] == direction))
                       for key in ("SS_setup_budget", "FF_hold_budget") for direction in ("input", "output")}
            lines.append(f"{copy:8s} {members[0]['orientation']:6s} "
                         f"{show(runs[(mode, 'SS')]['copies'][copy]['clock_late_ps'], 6)} "
                         + " ".join(show(worst(row[key] for row in members), width) for key, width in
                                    (("SS_setup", 8), ("FF_hold", 7), ("SS_hold", 7), ("FF_setup", 8)))
                         + f" {budgets[('SS_setup_budget', 'input')] + '/' + budgets[('SS_setup_budget', 'output')]:>19s}"
                         + f" {budgets[('FF_hold_budget', 'input')] + '/' + budgets[('FF_hold_budget', 'output')]:>18s}"
                         + f" {show(runs[(mode, 'SS')]['copies'][copy]['inside_setup_slack_ps'], 15)}"
                         + f" {show(runs[(mode, 'FF')]['copies'][copy]['inside_hold_slack_ps'], 14)}")
        partition = runs[(mode, "SS")]["partition"]
        lines.append(f"{'alone':8s} {'-':6s} {show(partition['clock_late_ps'], 6)} {'':72s} "
                     f"{show(partition['inside_setup_slack_ps'], 15)} "
                     f"{show(runs[(mode, 'FF')]['partition']['inside_hold_slack_ps'], 14)}")
        lines.append("")

    lines += [f"Worst {worst_rows} rows by the worst of their four slacks (every row in the CSV)",
              f"{'mode':6s} {'pin':24s} {'dir':3s} {'budget':>6s} {'SS setup':>8s} {'budget':>7s} {'FF hold':>7s} "
              f"{'budget':>7s} {'SS hold':>7s} {'FF setup':>8s}  SS setup path; FF hold path"]
    for row in rows[:worst_rows]:
        lines.append(f"{row['mode']:6s} {row['copy'] + '/' + row['pin']:24s} {SHORT[row['direction']]:3s} "
                     f"{show(row['budget_max'], 6)} "
                     + " ".join(show(row[key], width) for key, width in
                                (("SS_setup", 8), ("SS_setup_budget", 7), ("FF_hold", 7), ("FF_hold_budget", 7),
                                 ("SS_hold", 7), ("FF_setup", 8)))
                     + f"  {' -> '.join(row['SS_setup_ends'])}; {' -> '.join(row['FF_hold_ends'])}")
    lines.append("")

    if overruns:
        lines.append("Inputs whose flat arrival overruns the top's share of the budget (not a fault: the path slack "
                     "above holds them)")
        for (mode, base, check), items in sorted(overruns.items(), key=lambda item: min(item[1])[0]):
            margin, where = min(items)
            lines.append(f"  {mode:6s} {base:15s} {check:5s} {len(items):4d} pins, worst {margin:.1f} at {where}")
        lines.append("")
    for fault, pins in faults.items():
        lines.append(f"FAIL  {fault}" + (f" ({len(pins)} pins, such as {pins[0]})" if pins else ""))
    lines.append(f"crossing: {len(rows)} rows, {len(faults)} faults: {'FAIL' if faults else 'PASS'}")
    return lines


def commit_name():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise CannotRun(f"git cannot name the commit: {error}") from error
    return head.stdout.strip() + ("+dirty" if status.stdout.strip() else "")


def write(path, text):
    with open(path, "w", encoding="utf-8", newline="") as handle:
        handle.write(text)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="FOLDER", help="one flat session's results")
    parser.add_argument("--partition-sdc", action="append", required=True, metavar="MODE:SDC")
    parser.add_argument("--untimed", action="append", default=[], metavar="MODE:PIN[:CHECK]=REASON")
    parser.add_argument("--orientation", action="append", default=[], metavar="COPY:ORIENTATION")
    parser.add_argument("--table", help="the check's report")
    parser.add_argument("--paths", help="every row, tab separated")
    parser.add_argument("--report", help="the committed report, with a header")
    parser.add_argument("--csv", help="the committed rows, with a header")
    parser.add_argument("--run-name", default="unnamed", help="the layout that the sessions read")
    parser.add_argument("--target", default="crossing-report")
    parser.add_argument("--worst-rows", type=int, default=25)
    arguments = parser.parse_args(argv)

    modes, runs = read_runs(arguments.run)
    constraints = {}
    for item in arguments.partition_sdc:
        mode, _, path = item.partition(":")
        constraints[mode] = port_budgets(read_text(path), path)
    missing = [mode for mode in modes if mode not in constraints]
    if missing:
        raise CannotRun(f"no partition SDC for the mode {' '.join(missing)}")
    orientations = dict(item.split(":", 1) for item in arguments.orientation)

    faults = {}
    overruns = {}
    rows = build_rows(modes, runs, constraints, untimed_rules(arguments.untimed), orientations, faults, overruns)
    for mode in modes:
        for corner in ("SS", "FF"):
            summary = runs[(mode, corner)]["summary"]
            for check in ("setup", "hold"):
                if summary[f"{check}_wns_ps"] < 0 or summary[f"{check}_violators"] > 0:
                    faults[f"flat design, {mode} at {corner}: {check} WNS {summary[check + '_wns_ps']:.1f} ps, "
                           f"{summary[check + '_violators']:.0f} violating endpoints, worst from "
                           f"{summary[check + '_worst_start']} to {summary[check + '_worst_end']}"] = []

    lines = report_lines(modes, runs, rows, constraints, faults, overruns, arguments.worst_rows)
    print("\n".join(lines))
    if arguments.table:
        write(arguments.table, "\n".join(lines) + "\n")
    if arguments.paths:
        write(arguments.paths, csv_text(rows, delimiter="\t"))
    if arguments.report or arguments.csv:
        header = (f"Generated by checks/crossing_table.py (make {arguments.target}) from layout {arguments.run_name}, "
                  f"commit {commit_name()}. Do not edit.")
        if arguments.report:
            write(arguments.report, "\n".join([header, ""] + lines) + "\n")
        if arguments.csv:
            write(arguments.csv, csv_text(rows, header))
    return 1 if faults else 0


if __name__ == "__main__":
    run("crossing_table", main)
