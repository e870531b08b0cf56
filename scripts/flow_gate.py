#!/usr/bin/env python3
"""Fails a level's flow result on negative slack or router violations that signoff/pending does not list."""
import json
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip():
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: flow_gate.py LEVEL SUMMARY_RPT ROUTE_JSON|-")
    level, summary, route_json = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
    listed = pending_keys(Path("signoff/pending"))
    failures = []

    # slack, for every mode and corner block of the summary
    if not summary.exists():
        sys.exit(f"cannot run: missing input {summary}")
    block = "?"
    seen = 0
    for line in summary.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("mode", "corner"):
            block = f"{fields[1]}" if fields[0] == "mode" else f"{block}/{fields[1]}"
            continue
        match = re.fullmatch(r"(setup|hold)_w(?:n)?s_ps", fields[0])
        if not match:
            continue
        try:
            value = float(fields[1])
        except (IndexError, ValueError):
            sys.exit(f"cannot run: unparsed line in {summary}: {line}")
        seen += 1
        if value < 0 and f"{level}:slack" not in listed:
            failures.append(f"{match.group(1)} slack {value} ps in {block}")
    if seen == 0:
        sys.exit(f"cannot run: no slack figures in {summary}")

    # router violations
    if route_json != "-":
        path = Path(route_json)
        if not path.exists():
            sys.exit(f"cannot run: missing input {path}")
        metrics = json.loads(path.read_text())
        if "detailedroute__route__drc_errors" not in metrics:
            sys.exit(f"cannot run: {path} has no router violation count")
        count = metrics["detailedroute__route__drc_errors"]
        if count and f"{level}:routing" not in listed:
            failures.append(f"{count} router violations")
        print(f"{level}: {count} router violations")

    for failure in failures:
        print(f"{level}: {failure}: FAIL")
    print(f"{level}: {seen} slack figures read, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
