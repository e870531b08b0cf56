#!/usr/bin/env python3
# Flat timing of the whole design in every mode and corner, and the copies beside the partition alone

import argparse

from design_files import CannotRun, run
from flat_results import read_runs


def worst_of(rows, key):
    values = [row[key] for row in rows if row[key] is not None]
    return min(values) if values else None


def show(value):
    return "-" if value is None else f"{value:.1f}"


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="FOLDER", help="one flat session's results")
    parser.add_argument("--orientation", action="append", default=[], metavar="COPY:ORIENTATION")
    parser.add_argument("--table", help="the report, as printed")
    arguments = parser.parse_args(argv)

    modes, runs = read_runs(arguments.run)
    orientations = dict(item.split(":", 1) for item in arguments.orientation)
    copies = sorted(runs[(modes[0], "SS")]["copies"])
    for key, result in runs.items():
        if sorted(result["copies"]) != copies:
            raise CannotRun(f"{key[0]} at {key[1]} has other copies than {modes[0]} at SS")
    shown = ", ".join(f"{copy} {orientations.get(copy, '-')}" for copy in copies)

    lines = [f"Flat timing of stronsay_l2 with l2_bank in {len(copies)} copies ({shown}). Times in ps.", "",
             f"{'mode':6s} {'corner':6s} {'setup WNS':>9s} {'TNS':>7s} {'violators':>9s} {'hold WNS':>8s} {'TNS':>7s} "
             f"{'violators':>9s}"]
    faults = []
    for mode in modes:
        for corner in ("SS", "FF"):
            summary = runs[(mode, corner)]["summary"]
            lines.append(f"{mode:6s} {corner:6s} {summary['setup_wns_ps']:9.1f} {summary['setup_tns_ps']:7.1f} "
                         f"{summary['setup_violators']:9.0f} {summary['hold_wns_ps']:8.1f} {summary['hold_tns_ps']:7.1f} "
                         f"{summary['hold_violators']:9.0f}")
            for check in ("setup", "hold"):
                if summary[f"{check}_wns_ps"] < 0 or summary[f"{check}_tns_ps"] < 0 or summary[f"{check}_violators"]:
                    faults.append(f"{mode} at {corner}: {check} WNS {summary[check + '_wns_ps']:.1f} ps, "
                                  f"{summary[check + '_violators']:.0f} violating endpoints")
    lines += ["", "Worst paths"]
    for mode in modes:
        for corner in ("SS", "FF"):
            summary = runs[(mode, corner)]["summary"]
            for check in ("setup", "hold"):
                lines.append(f"{mode:6s} {corner:6s} {check:5s} {summary[check + '_wns_ps']:8.1f}  "
                             f"{summary[check + '_worst_start']} -> {summary[check + '_worst_end']}")

    # The partition alone reads the same netlist and parasitics with its own SDC, as its sign-off does.
    lines += ["", "Inside the copies and at their pins, beside the partition alone with its port budgets",
              f"{'mode':6s} {'corner':6s} {'':10s} {'clock late':>10s} {'inside setup':>12s} {'inside hold':>11s} "
              f"{'pins setup':>10s} {'pins hold':>9s}"]
    for mode in modes:
        for corner in ("SS", "FF"):
            result = runs[(mode, corner)]
            partition = result["partition"]
            pins = list(result["partition_paths"].values())
            lines.append(f"{mode:6s} {corner:6s} {'alone':10s} {partition['clock_late_ps']:10.1f} "
                         f"{partition['inside_setup_slack_ps']:12.1f} {partition['inside_hold_slack_ps']:11.1f} "
                         f"{show(worst_of(pins, 'setup_slack_ps')):>10s} {show(worst_of(pins, 'hold_slack_ps')):>9s}")
            rows = result["copies"].values()
            paths = list(result["paths"].values())
            clocks = [row["clock_late_ps"] for row in rows]
            lines.append(f"{'':6s} {'':6s} {f'{len(copies)} copies':10s} {f'{min(clocks):.0f}-{max(clocks):.0f}':>10s} "
                         f"{show(worst_of(rows, 'inside_setup_slack_ps')):>12s} "
                         f"{show(worst_of(rows, 'inside_hold_slack_ps')):>11s} "
                         f"{show(worst_of(paths, 'setup_slack_ps')):>10s} {show(worst_of(paths, 'hold_slack_ps')):>9s}")

    lines.append("")
    for fault in faults:
        lines.append(f"FAIL  {fault}")
    lines.append(f"flat: {len(modes)} modes at SS and FF, {len(faults)} faults: {'FAIL' if faults else 'PASS'}")
    print("\n".join(lines))
    if arguments.table:
        with open(arguments.table, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    run("flat_summary", main)
