#!/usr/bin/env python3
"""Fails a level's flow result on negative slack, router violations or open nets that signoff/pending does not list."""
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
        sys.exit("usage: flow_gate.py LEVEL SUMMARY_RPT ROUTE_CHECK_RPT|-")
    level, summary, route_check = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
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

    # router violations after the last re-route, and open nets on the final database
    if route_check != "-":
        path = Path(route_check)
        if not path.exists():
            sys.exit(f"cannot run: missing input {path}")
        figures = {}
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("router_violations", "unrouted_nets", "design_routed"):
                figures[fields[0]] = int(fields[1])
            elif fields and fields[0] != "unrouted":
                sys.exit(f"cannot run: unparsed line in {path}: {line}")
        for key in ("router_violations", "unrouted_nets", "design_routed"):
            if key not in figures:
                sys.exit(f"cannot run: {path} has no {key}")
        listed_routing = f"{level}:routing" in listed
        if figures["router_violations"] and not listed_routing:
            failures.append(f"{figures['router_violations']} router violations after the last re-route")
        if (figures["unrouted_nets"] or not figures["design_routed"]) and not listed_routing:
            failures.append(f"{figures['unrouted_nets']} unrouted nets, design routed {figures['design_routed']}")
        print(f"{level}: {figures['router_violations']} router violations, {figures['unrouted_nets']} unrouted nets")

    for failure in failures:
        print(f"{level}: {failure}: FAIL")
    print(f"{level}: {seen} slack figures read, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
