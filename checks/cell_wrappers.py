#!/usr/bin/env python3
# LVT and SLVT cells of a netlist as wrappers of the kit's RVT models, for netlist simulation

import argparse
import re

from design_files import CannotRun, read_netlist, read_text, run

THRESHOLD = re.compile(r"^(.*_ASAP7_75t_)(L|SL)$")


def kit_models(files):
    """Port list and directions of each RVT model in the kit's Verilog."""
    models = {}
    for path in files:
        text = re.sub(r"//[^\n]*", " ", read_text(path))
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule\b", text, re.DOTALL):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"\b(input|output)\s+(?:reg\s+|wire\s+)?([^;]*);", match.group(3)):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            if any(port not in directions for port in ports):
                raise CannotRun(f"{path}: module {match.group(1)} declares no direction for some ports")
            models.setdefault(match.group(1), (ports, directions))
    return models


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-model", action="append", default=[], required=True, help="the kit's RVT cell models")
    parser.add_argument("--model", action="append", default=[], help="the project's own models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args(argv)

    modules = read_netlist(arguments.netlists)
    defined = set(modules)
    for path in arguments.model:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.MULTILINE))
    used = {master for module in modules.values() for master, _, _ in module.instances} - defined

    models = kit_models(arguments.kit_model)
    wrappers, missing = [], []
    for master in sorted(used):
        if master in models:
            continue
        match = THRESHOLD.match(master)
        twin = f"{match.group(1)}R" if match else None
        if twin not in models:
            missing.append(master)
            continue
        ports, directions = models[twin]
        lines = [f"module {master} ({', '.join(ports)});"]
        lines += [f"  {directions[port]} {port};" for port in ports]
        lines.append(f"  {twin} twin ({', '.join(f'.{port}({port})' for port in ports)});")
        lines.append("endmodule\n")
        wrappers.append("\n".join(lines))
    if missing:
        raise CannotRun(f"no model for {', '.join(missing)}")

    with open(arguments.out, "w", encoding="utf-8") as out:
        out.write("// Written by checks/cell_wrappers.py: LVT and SLVT cells on the kit's RVT models\n")
        out.write("`timescale 1ns/10ps\n\n")
        out.write("\n".join(wrappers))
    print(f"cell_wrappers: {len(wrappers)} wrappers for {len(used)} cell types")
    return 0


if __name__ == "__main__":
    run("cell_wrappers", main)
