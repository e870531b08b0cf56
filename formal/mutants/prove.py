#!/usr/bin/env python3
# Proofs that the mutants which survive the sign-off mutant check are equivalent, with their controls

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
TOOLS = ("sby", "yosys", "yosys-abc")

# Each mutant is a copy of one RTL module, renamed with _mutant, with text replaced. Each text must occur exactly
# once, so that a change of the RTL stops the proof instead of leaving the mutation out. Numbers above 100 are
# controls, which change the same place in a way that a test can see. Mutants 25 and 28 are their own controls,
# run from any start instead of all ones.
MUTATIONS = {
    8: ("rtl/l2_resv_table.sv", [
        ("      .clk        (clk),\n      .enable     ((set & core_select[c]) | ~rst_n),",
         "      .clk        ((c == 4) ? ~clk : clk),\n      .enable     ((set & core_select[c]) | ~rst_n),"),
    ]),
    108: ("rtl/l2_resv_table.sv", [
        ("      .clk        (clk),\n      .enable     ((set & core_select[c]) | ~rst_n),",
         "      .clk        ((c == 4) ? 1'b0 : clk),\n      .enable     ((set & core_select[c]) | ~rst_n),"),
    ]),
    25: ("rtl/l2_hub_queue.sv", [
        (".enable     (write_valid | order_valid_q[0] | !rst_n),",
         ".enable     (write_valid | order_valid_q[0] | !1'b1),"),
    ]),
    27: ("rtl/l2_hub_queue.sv", [
        ("          next_index[k][i] = alloc_index;",
         "          if (!(k == 2 && i == 0)) next_index[k][i] = alloc_index;"),
    ]),
    127: ("rtl/l2_hub_queue.sv", [
        ("          next_index[k][i] = alloc_index;",
         "          if (!(k == 1 && i == 0)) next_index[k][i] = alloc_index;"),
    ]),
    28: ("rtl/l2_hub_queue.sv", [
        (".enable     (write_valid | order_valid_q[0] | !rst_n),",
         ".enable     (write_valid | order_valid_q[0] | 1'b0),"),
    ]),
    29: ("rtl/l2_subbank.sv", [
        (".enable     (exec_pending_q | ~rst_n),",
         ".enable     (exec_pending_q | ~1'b0),"),
    ]),
    129: ("rtl/l2_subbank.sv", [
        (".enable     (exec_pending_q | ~rst_n),",
         ".enable     (~rst_n),"),
    ]),
    30: ("rtl/l2_hub_queue.sv", [
        ("(next_bank[k][0] != BANK_BITS'(b))",
         "((next_bank[k][0] != BANK_BITS'(b)) | (k == 1 && b == 3))"),
    ]),
    130: ("rtl/l2_hub_queue.sv", [
        ("!next_fence[k][0]",
         "(!next_fence[k][0] | (k == 1 && b == 3))"),
    ]),
}

# proof file, task, mutant, expected status
RUNS = [
    ("word_gate_clock", "proof", 8, "PASS"),
    ("word_gate_clock", "control", 108, "FAIL"),
    ("control_gate_reset_25", "proof", 25, "PASS"),
    ("control_gate_reset_25", "control", 25, "FAIL"),
    ("append_index", "proof", 27, "PASS"),
    ("append_index", "control", 127, "FAIL"),
    ("control_gate_reset_28", "proof", 28, "PASS"),
    ("control_gate_reset_28", "control", 28, "FAIL"),
    ("result_gate", "proof", 29, "PASS"),
    ("result_gate", "control", 129, "FAIL"),
    ("bank_compare", "proof", 30, "PASS"),
    ("bank_compare", "control", 130, "FAIL"),
]


class CannotRun(Exception):
    pass


def write_mutant(number, out):
    source, replacements = MUTATIONS[number]
    text = (ROOT / source).read_text()

    modules = re.findall(r"^module\s+(\w+)", text, flags=re.MULTILINE)
    if len(modules) != 1:
        raise CannotRun(f"{source}: expected one module, found {modules}")
    text = re.sub(rf"^module\s+{modules[0]}\b", f"module {modules[0]}_mutant", text, flags=re.MULTILINE)

    for old, new in replacements:
        count = text.count(old)
        if count != 1:
            raise CannotRun(f"mutant {number}: {source} holds {count} copies of {old!r}, expected 1")
        text = text.replace(old, new)

    out.mkdir(parents=True, exist_ok=True)
    path = out / f"{number}.sv"
    path.write_text(f"// mutant {number}, made from {source}\n" + text)
    return path


def status_of(workdir):
    status = workdir / "status"
    if not status.exists():
        return "ERROR"
    words = status.read_text().split()
    return words[0] if words else "ERROR"


def run(name, task, number, expected, out, limit):
    workdir = out / f"{name}_{task}"
    command = ["sby", "-f", "-d", str(workdir), str(HERE / f"{name}.sby"), task]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=limit)
        (out / f"{name}_{task}.log").write_text(result.stdout + result.stderr)
        status = status_of(workdir)
    except subprocess.TimeoutExpired:
        status = "TIMEOUT"
    seconds = time.monotonic() - start

    # Only PASS and FAIL are verdicts. An error, time-out or unknown result counts against both kinds of run.
    good = status == expected
    return name, task, number, expected, status, seconds, good


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/formal/mutants")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, default=600, help="seconds for one run, beyond the .sby time-out")
    arguments = parser.parse_args(argv)
    out = (ROOT / arguments.out).resolve()

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        print(f"mutant proofs: not on PATH: {' '.join(missing)}")
        return 1

    try:
        for number in MUTATIONS:
            write_mutant(number, out / "rtl")
    except (CannotRun, OSError) as error:
        print(f"mutant proofs: {error}")
        return 1

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda entry: run(*entry, out, arguments.limit), RUNS))
    total = time.monotonic() - start

    # summary
    lines = [f"{'proof':<24}{'task':<9}{'mutant':>7}  {'expected':<9}{'result':<9}{'seconds':>8}"]
    for name, task, number, expected, status, seconds, good in results:
        mark = "" if good else "  <-- wrong"
        lines.append(f"{name:<24}{task:<9}{number:>7}  {expected:<9}{status:<9}{seconds:>8.1f}{mark}")
    bad = sum(1 for result in results if not result[-1])
    lines.append(f"{len(results) - bad} of {len(results)} as expected, {total:.0f} s with {arguments.jobs} jobs")
    report = "\n".join(lines)
    print(report)
    (out / "summary.txt").write_text(report + "\n")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
