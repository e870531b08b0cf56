# Readers for LEF, DEF and gate-level Verilog, shared by the check scripts

import os
import re
import sys

DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                    "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class CannotRun(Exception):
    pass


def run(name, main):
    """Exit 0 on a pass, 1 on a fault, 2 when the check cannot run."""
    try:
        sys.exit(main(sys.argv[1:]))
    except CannotRun as error:
        print(f"{name}: cannot run: {error}")
        sys.exit(2)


def read_text(path):
    if not path:
        raise CannotRun("no input file given")
    try:
        with open(os.path.expandvars(path), encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}") from error


# LEF: class, size and pin directions of every macro

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name, pin = None, None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None, "pins": {}}
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = None
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words == ["END", pin]:
                pin = None
            elif name and words[0] == "CLASS" and masters[name]["class"] is None and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                try:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError) as error:
                    raise CannotRun(f"{path}:{number}: SIZE does not parse") from error
            elif name and words == ["END", name]:
                if masters[name]["class"] is None or masters[name]["size"] is None:
                    raise CannotRun(f"{path}: macro {name} has no CLASS or SIZE")
                name = None
    if not masters:
        raise CannotRun(f"no macro in {' '.join(paths)}")
    return masters


# DEF: units, die and components with their placement

def def_statements(text, section):
    """Statements of one DEF section, each a list of words without the closing semicolon."""
    start = re.search(rf"^\s*{section}\s+(\d+)\s*;", text, re.MULTILINE)
    end = re.search(rf"^\s*END\s+{section}\b", text, re.MULTILINE)
    if not start or not end or end.start() < start.end():
        raise CannotRun(f"no {section} section")
    body = text[start.end():end.start()]
    statements = [statement.split() for statement in body.split(";") if statement.strip()]
    if len(statements) != int(start.group(1)):
        raise CannotRun(f"{section} declares {start.group(1)} entries and holds {len(statements)}")
    return statements


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    if not units or not die or not design:
        raise CannotRun(f"{path} has no DESIGN, UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    components = []
    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"{path}: component statement does not parse: {' '.join(words[:6])}")
        component = {"name": words[1].replace("\\", ""), "master": words[2], "status": None, "place": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    x, y = float(words[index + 2]) / scale, float(words[index + 3]) / scale
                    component["place"] = (x, y, DEF_ORIENTATIONS[words[index + 5]])
                except (IndexError, ValueError, KeyError) as error:
                    raise CannotRun(f"{path}: placement of {words[1]} does not parse") from error
                component["status"] = word
            elif word == "UNPLACED":
                component["status"] = word
        components.append(component)
    return {"design": design.group(1), "path": path,
            "die": tuple(float(die.group(index)) / scale for index in range(1, 5)),
            "components": components}


def oriented_size(size, orientation):
    width, height = size
    return (height, width) if "90" in orientation or "270" in orientation else (width, height)


# gate-level Verilog as the router writes it: one module after another, each instance with named pins

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


def clean_name(name):
    return name[1:] if name.startswith("\\") else name


def split_top_level(text, separator=","):
    parts, depth, current = [], 0, []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, expression):
        """Net bits of a connection, most significant first; constants stand as they are."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise CannotRun(f"module {self.name}: concatenation does not parse: {expression[:60]}")
            return [bit for part in split_top_level(expression[1:-1]) for bit in self.bits(part)]
        if CONSTANT.match(expression):
            width = int(expression.split("'")[0] or 1)
            return [expression] * width
        match = re.fullmatch(rf"({IDENTIFIER})\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
        if not match:
            raise CannotRun(f"module {self.name}: connection does not parse: {expression[:60]}")
        name = clean_name(match.group(1))
        if match.group(2) is not None:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.DOTALL)
        for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.DOTALL):
            module = Module(clean_name(match.group(1)))
            for statement in match.group(3).split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.DOTALL)
                if declaration:
                    for name in (clean_name(item.strip()) for item in declaration.group(4).split(",")):
                        if declaration.group(2) is not None:
                            module.widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
                        if declaration.group(1) != "wire":
                            module.ports[name] = declaration.group(1)
                    continue
                assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.DOTALL)
                if assign:
                    module.assigns.append((assign.group(1), assign.group(2)))
                    continue
                instance = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.DOTALL)
                if not instance:
                    raise CannotRun(f"{path}: module {module.name}: statement does not parse: {statement[:80]}")
                pins = {}
                for connection in split_top_level(instance.group(3)):
                    pin = re.fullmatch(r"\.\s*(\w+)\s*\((.*)\)", connection, re.DOTALL)
                    if not pin:
                        raise CannotRun(f"{path}: {clean_name(instance.group(2))}: pin does not parse: {connection[:60]}")
                    pins[pin.group(1)] = pin.group(2)
                module.instances.append((clean_name(instance.group(1)), clean_name(instance.group(2)), pins))
            modules[module.name] = module
    if not modules:
        raise CannotRun(f"no module in {' '.join(paths)}")
    return modules
