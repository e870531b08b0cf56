# Readers for the flat timing sessions and for the partition's port budgets

import csv
import fnmatch
import os
import re

from design_files import CannotRun, read_text

SUMMARY_KEYS = ["mode", "corner", "copies", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
                "setup_violators", "hold_violators", "setup_worst_start", "setup_worst_end",
                "hold_worst_start", "hold_worst_end"]
SUMMARY_FIGURES = ["copies", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "setup_violators",
                   "hold_violators"]
PARTITION_KEYS = ["mode", "corner", "registers", "clock_early_ps", "clock_late_ps", "setup_wns_ps", "hold_wns_ps",
                  "inside_setup_slack_ps", "inside_setup_start", "inside_setup_end",
                  "inside_hold_slack_ps", "inside_hold_start", "inside_hold_end"]
PATH_COLUMNS = ["copy", "pin", "direction", "outside_pins", "setup_slack_ps", "setup_arrival_ps", "setup_start",
                "setup_end", "hold_slack_ps", "hold_arrival_ps", "hold_start", "hold_end"]
COPY_COLUMNS = ["copy", "registers", "clock_early_ps", "clock_late_ps", "inside_setup_slack_ps", "inside_setup_start",
                "inside_setup_end", "inside_hold_slack_ps", "inside_hold_start", "inside_hold_end"]
PARTITION_PATH_COLUMNS = ["pin", "direction", "setup_slack_ps", "hold_slack_ps"]


def number(text, where):
    """A figure of a report, or None where the report gives none ('-')."""
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError as error:
        raise CannotRun(f"{where}: '{text}' is no number") from error


def read_keys(path, keys, figures):
    """A report of 'key value' lines that must hold every key once and no other."""
    found = {}
    for line in read_text(path).splitlines():
        words = line.split(maxsplit=1)
        if len(words) != 2 or words[0] not in keys or words[0] in found:
            raise CannotRun(f"{path}: line does not parse: {line}")
        found[words[0]] = words[1]
    missing = [key for key in keys if key not in found]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    for key in figures:
        found[key] = number(found[key], f"{path} {key}")
        if found[key] is None:
            raise CannotRun(f"{path} gives no figure for {key}")
    return found


def read_table(path, columns, figures):
    rows = list(csv.reader(read_text(path).splitlines(), delimiter="\t"))
    if not rows or rows[0] != columns:
        raise CannotRun(f"{path} has not the columns {' '.join(columns)}")
    if len(rows) < 2:
        raise CannotRun(f"{path} has no rows")
    table = []
    for number_of_line, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            raise CannotRun(f"{path}:{number_of_line}: row does not parse")
        entry = dict(zip(columns, row))
        for key in figures:
            entry[key] = number(entry[key], f"{path}:{number_of_line} {key}")
        table.append(entry)
    return table


def read_run(folder):
    """One session's results: summary, crossing paths by copy and pin, copies, and the partition alone."""
    summary = read_keys(os.path.join(folder, "summary.txt"), SUMMARY_KEYS, SUMMARY_FIGURES)
    paths = {}
    for entry in read_table(os.path.join(folder, "paths.tsv"), PATH_COLUMNS,
                            ["setup_slack_ps", "setup_arrival_ps", "hold_slack_ps", "hold_arrival_ps"]):
        key = (entry["copy"], entry["pin"])
        if key in paths:
            raise CannotRun(f"{folder}/paths.tsv lists {entry['copy']}/{entry['pin']} twice")
        paths[key] = entry
    copies = {entry["copy"]: entry for entry in read_table(
        os.path.join(folder, "copies.tsv"), COPY_COLUMNS,
        ["clock_early_ps", "clock_late_ps", "inside_setup_slack_ps", "inside_hold_slack_ps"])}
    if len(copies) != summary["copies"] or {copy for copy, _ in paths} != set(copies):
        raise CannotRun(f"{folder}: the copies of summary.txt, paths.tsv and copies.tsv differ")
    partition = read_keys(os.path.join(folder, "partition.txt"), PARTITION_KEYS,
                          ["clock_early_ps", "clock_late_ps", "setup_wns_ps", "hold_wns_ps",
                           "inside_setup_slack_ps", "inside_hold_slack_ps"])
    if (partition["mode"], partition["corner"]) != (summary["mode"], summary["corner"]):
        raise CannotRun(f"{folder}: partition.txt is of another mode or corner than summary.txt")
    partition_paths = {entry["pin"]: entry for entry in read_table(
        os.path.join(folder, "partition_paths.tsv"), PARTITION_PATH_COLUMNS, ["setup_slack_ps", "hold_slack_ps"])}
    return {"summary": summary, "paths": paths, "copies": copies, "partition": partition,
            "partition_paths": partition_paths}


def read_runs(folders):
    """Every session by (mode, corner); each mode must have exactly the corners SS and FF."""
    runs = {}
    for folder in folders:
        run = read_run(folder)
        key = (run["summary"]["mode"], run["summary"]["corner"])
        if key in runs:
            raise CannotRun(f"{folder} repeats mode {key[0]} at {key[1]}")
        runs[key] = run
    modes = []
    for mode, _ in runs:
        if mode not in modes:
            modes.append(mode)
    for mode in modes:
        corners = sorted(corner for other, corner in runs if other == mode)
        if corners != ["FF", "SS"]:
            raise CannotRun(f"mode {mode} has the corners {' '.join(corners)}, not SS and FF")
    return modes, runs


def sdc_lines(text):
    """Logical lines of an SDC, with continuations joined and comments dropped."""
    for line in re.sub(r"\\\n", " ", text).splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


PORTS = r"(?:\$(\w+)|\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\]|\[(all_inputs|all_outputs)\])"


def port_budgets(text, name):
    """Input and output delays by port pattern (late and early), the clock period and both uncertainties."""
    variables, budgets = {}, []
    period = setup = hold = None
    for line in sdc_lines(text):
        words = line.split()
        match = re.fullmatch(r"set\s+(\w+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", line)
        if match:
            variables[match.group(1)] = (match.group(2) or match.group(3)).split()
        elif words[0] == "create_clock":
            period = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty":
            if "-setup" in words:
                setup = float(words[words.index("-setup") + 1])
            if "-hold" in words:
                hold = float(words[words.index("-hold") + 1])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            sides = [side for side in ("-max", "-min") if side in words]
            if len(sides) != 1:
                raise CannotRun(f"{name}: neither -max nor -min alone in: {line}")
            try:
                delay = float(words[words.index(sides[0]) + 1])
            except (IndexError, ValueError) as error:
                raise CannotRun(f"{name}: delay does not parse: {line}") from error
            target = re.search(PORTS + r"\s*$", line)
            if not target:
                raise CannotRun(f"{name}: ports do not parse: {line}")
            direction = "input" if words[0] == "set_input_delay" else "output"
            if target.group(1):
                if target.group(1) not in variables:
                    raise CannotRun(f"{name}: ${target.group(1)} is no set of ports: {line}")
                patterns = variables[target.group(1)]
            elif target.group(4):
                if target.group(4) != f"all_{direction}s":
                    raise CannotRun(f"{name}: {target.group(4)} with {words[0]}: {line}")
                patterns = ["*"]
            else:
                patterns = (target.group(2) or target.group(3)).split()
            budgets.append((direction, sides[0][1:], patterns, delay))
    if period is None or setup is None or hold is None or not budgets:
        raise CannotRun(f"{name} gives no clock period, setup or hold uncertainty, or port delays")
    return {"budgets": budgets, "period": period, "setup_uncertainty": setup, "hold_uncertainty": hold}


def budget_of(pin, direction, side, constraints):
    """The last delay of this side that names the pin, as the SDC would apply it, or None."""
    base = pin.split("[")[0]
    found = [delay for kind, which, patterns, delay in constraints["budgets"] if kind == direction and which == side
             and any(fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
    return found[-1] if found else None
