#!/usr/bin/env python3
# Share of SLVT standard cells in a placed or routed DEF, or in a netlist

import argparse

from design_files import CannotRun, read_def, read_lef_masters, read_netlist, run

# Taps, fill and decap carry no logic. ASAP7 classes its decap cells as spacers.
LEFT_OUT = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def cells_of(path):
    if path.endswith(".def"):
        design = read_def(path)
        return design["design"], [(component["name"], component["master"]) for component in design["components"]]
    modules = read_netlist([path])
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CannotRun(f"{path} has no single top module ({tops})")
    return tops[0], [(name, master) for master, name, _ in modules[tops[0]].instances]


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("layout", help="DEF or gate-level Verilog")
    arguments = parser.parse_args(argv)

    masters = read_lef_masters(arguments.lef)
    design, cells = cells_of(arguments.layout)
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for name, master in cells:
        if master not in masters:
            raise CannotRun(f"no LEF macro {master} (instance {name})")
        kind = masters[master]["class"]
        if not kind.startswith("CORE") or kind.startswith(LEFT_OUT):
            continue
        suffix = master.rsplit("_", 1)[-1]
        threshold = {"SL": "SLVT", "L": "LVT", "R": "RVT"}.get(suffix)
        if threshold is None:
            raise CannotRun(f"cell {master} ({name}) has no ASAP7 threshold suffix")
        counts[threshold] += 1

    total = sum(counts.values())
    if total == 0:
        raise CannotRun(f"{arguments.layout} holds no standard cell")
    share = 100.0 * counts["SLVT"] / total
    print(f"{design}: {total} standard cells without taps, fill and decap: "
          + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{design}: SLVT share {share:.1f} %, limit {arguments.limit:g} %: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    run("slvt_share", main)
