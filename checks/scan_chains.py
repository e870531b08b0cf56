#!/usr/bin/env python3
# Scan chains of a stitched netlist, traced from each scan_in bit, for the shift testbench

import argparse
import fnmatch
import os

from design_files import CannotRun, read_lef_masters, read_netlist, run

# Cells a chain may pass, with the inversion each adds. SDFH has only QN, so every stage inverts.
SCAN_FLOP = ("SDFH*", "SI", "QN", 1)
PASSING = {"BUF*": ("A", "Y", 0), "HB*": ("A", "Y", 0), "INV*": ("A", "Y", 1), "CKINV*": ("A", "Y", 1)}


class BrokenChain(Exception):
    pass


class Tracer:
    def __init__(self, modules, masters, scan_in, scan_out):
        self.modules = modules
        self.masters = masters
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.graphs = {}
        self.chains = {}

    def direction(self, module, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(pin)
        if master not in self.masters:
            raise CannotRun(f"module {module.name}: no LEF or netlist for {master}")
        direction = self.masters[master]["pins"].get(pin)
        return {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(direction)

    def graph(self, name):
        """Loads of each net, and the net of each instance pin, within one module."""
        if name in self.graphs:
            return self.graphs[name]
        module = self.modules[name]
        loads, nets = {}, {}
        for master, instance, pins in module.instances:
            for pin, expression in pins.items():
                bits = module.bits(expression)
                for index, net in enumerate(bits):
                    bit_pin = f"{pin}[{self.bit_index(master, pin, index, len(bits))}]" if len(bits) > 1 else pin
                    nets[(instance, bit_pin)] = net
                    direction = self.direction(module, master, pin if master in self.modules else bit_pin)
                    if direction in ("input", "inout"):
                        loads.setdefault(net, []).append((master, instance, bit_pin))
        for target, source in module.assigns:
            for left, right in zip(module.bits(target), module.bits(source)):
                loads.setdefault(right, []).append(("assign", left, ""))
        self.graphs[name] = (loads, nets)
        return loads, nets

    def bit_index(self, master, pin, index, count):
        high, low = self.modules[master].widths.get(pin, (count - 1, 0)) if master in self.modules else (count - 1, 0)
        return high - index if high >= low else high + index

    def continuations(self, name, net, seen):
        """Places where a chain goes on from a net, through buffers and inverters, with their inversion."""
        module = self.modules[name]
        loads, nets = self.graph(name)
        found = []
        if module.ports.get(net.split("[")[0]) == "output" and net.startswith(self.scan_out):
            found.append(("port", net, 0))
        for master, instance, pin in loads.get(net, []):
            if master == "assign":
                found += self.continuations(name, instance, seen)
            elif master in self.modules:
                if pin.startswith(self.scan_in + "["):
                    found.append(("module", (master, instance, pin), 0))
            elif fnmatch.fnmatchcase(master, SCAN_FLOP[0]) and pin == SCAN_FLOP[1]:
                found.append(("flop", instance, 0))
            else:
                for pattern, (input_pin, output_pin, inverts) in PASSING.items():
                    if fnmatch.fnmatchcase(master, pattern) and pin == input_pin and instance not in seen:
                        seen.add(instance)
                        onward = nets.get((instance, output_pin))
                        if onward:
                            found += [(kind, where, parity ^ inverts)
                                      for kind, where, parity in self.continuations(name, onward, seen)]
        return found

    def chain(self, name, start):
        """End port, flop count and inversion of the chain from an input port bit of a module."""
        if (name, start) in self.chains:
            return self.chains[(name, start)]
        _, nets = self.graph(name)
        net, flops, parity, on_chain = start, 0, 0, set()
        while True:
            onward = self.continuations(name, net, set())
            if len(onward) != 1:
                where = "nothing" if not onward else ", ".join(str(item[1]) for item in onward)
                raise BrokenChain(f"{name}: chain from {start} {'stops' if not onward else 'forks'} "
                                f"after {flops} flops at net {net} (reaches {where})")
            kind, where, inverts = onward[0]
            parity ^= inverts
            if kind == "port":
                self.chains[(name, start)] = (where, flops, parity)
                return where, flops, parity
            if kind == "flop":
                if where in on_chain:
                    raise BrokenChain(f"{name}: chain from {start} loops at {where}")
                on_chain.add(where)
                flops += 1
                parity ^= SCAN_FLOP[3]
                net = nets.get((where, SCAN_FLOP[2]))
            else:
                master, instance, pin = where
                end, inner_flops, inner_parity = self.chain(master, pin)
                flops += inner_flops
                parity ^= inner_parity
                net = nets.get((instance, end))
            if net is None:
                raise BrokenChain(f"{name}: chain from {start} has an open output after {flops} flops")


def write_glue(path, top, module, chains):
    """Package of chain lengths and inversions, and a wrapper with the testbench's ports."""
    count = len(chains)
    clocks = [port for port in module.ports if port.endswith("_clk") and module.ports[port] == "input"]
    tied = [port for port, direction in module.ports.items()
            if direction == "input" and port not in clocks + ["scan_en", "test_mode", "scan_in"]]
    with open(path, "w", encoding="utf-8") as glue:
        glue.write("// Written by checks/scan_chains.py from the stitched netlist\n")
        glue.write("`timescale 1ns/1ps\n")
        glue.write("package scan_chain_pkg;\n")
        glue.write(f"  localparam string DESIGN = \"{top}\";\n")
        glue.write(f"  localparam int CHAINS = {count};\n")
        lengths = ", ".join(str(flops) for _, flops, _ in chains)
        inverts = ", ".join(f"1'b{parity}" for _, _, parity in chains)
        glue.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        glue.write(f"  localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
        glue.write("endpackage\n\n")
        glue.write("module scan_dut (\n  input shift_clock,\n  input scan_en,\n  input test_mode,\n")
        glue.write(f"  input [{count - 1}:0] scan_in,\n  output [{count - 1}:0] scan_out\n);\n")
        connections = [f".{clock}(shift_clock)" for clock in clocks]
        connections += [".scan_en(scan_en)", ".test_mode(test_mode)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
        connections += [f".{port}('0)" for port in tied]
        glue.write(f"  {top} netlist (\n    " + ",\n    ".join(connections) + "\n  );\n")
        glue.write("endmodule\n")


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--glue", required=True, help="SystemVerilog file to write")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args(argv)

    modules = read_netlist(arguments.netlists)
    if arguments.top not in modules:
        raise CannotRun(f"no module {arguments.top} in the netlists")
    top = modules[arguments.top]
    for port in ("scan_in", "scan_out"):
        if top.ports.get(port) is None or port not in top.widths:
            raise CannotRun(f"{arguments.top} has no bus port {port}")
    high, low = top.widths["scan_in"]
    if top.widths["scan_out"] != (high, low) or low != 0:
        raise CannotRun(f"scan_in [{high}:{low}] and scan_out {list(top.widths['scan_out'])} do not pair up")

    tracer = Tracer(modules, read_lef_masters(arguments.lef), "scan_in", "scan_out")
    chains = []
    try:
        for index in range(high + 1):
            end, flops, parity = tracer.chain(arguments.top, f"scan_in[{index}]")
            if end != f"scan_out[{index}]" or flops == 0:
                raise BrokenChain(f"chain from scan_in[{index}] ends at {end} after {flops} flops")
            chains.append((end, flops, parity))
            print(f"chain {index:2d}: {flops:4d} flops, {'inverting' if parity else 'not inverting'}")
    except BrokenChain as error:
        print(f"{error}: FAIL")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.glue)), exist_ok=True)
    write_glue(arguments.glue, arguments.top, top, chains)
    print(f"{arguments.top}: {len(chains)} chains, {sum(flops for _, flops, _ in chains)} flops")
    return 0


if __name__ == "__main__":
    run("scan_chains", main)
