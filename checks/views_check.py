#!/usr/bin/env python3
# The top's hand-off views against its layout and its flat timing

import argparse
import re

from design_files import CannotRun, read_text, run

SIGNAL_LAYERS = ("M5",)
SUPPLY_LAYERS = ("M8", "M9")
BLOCKED_LAYERS = tuple(f"M{index}" for index in range(1, 10))
SPACING_NM = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
# drawing, label and via layers of the GDS
GDS_LAYERS = {"M5": (50, 0), "M5.LABEL": (50, 2), "M5.PIN": (50, 251), "M8": (80, 0), "M8.LABEL": (80, 2),
              "V8": (85, 0), "M9": (90, 0), "M9.LABEL": (90, 2)}
INTERFACES = ("req_", "rsp_", "ahb_")
EDGE_BAND = 1.0


def nm(text):
    return round(float(text) * 1000)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# LEF and DEF

def read_lef(path):
    """Size, pins {name: {direction, use, shapes: [(layer, box)]}} and obstructions {layer: [box]}, in nm."""
    size, pins, blocked, pin, layer, section = None, {}, {}, None, None, None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or line.lstrip().startswith("#"):
            continue
        try:
            if words[0] == "SIZE":
                size = (nm(words[1]), nm(words[3]))
            elif words[0] == "PIN":
                pin, section = words[1], "pin"
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif section == "pin" and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0].lower()] = words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section == "pin":
                pins[pin]["shapes"].append((layer, tuple(nm(value) for value in words[1:5])))
            elif words[0] == "RECT" and section == "obs":
                blocked.setdefault(layer, []).append(tuple(nm(value) for value in words[1:5]))
            elif section == "pin" and words == ["END", pin]:
                section = None
            elif section == "obs" and words == ["END"]:
                section = "done"
        except (IndexError, ValueError) as error:
            raise CannotRun(f"{path}:{number}: does not parse: {line.strip()}") from error
    if size is None or not pins or section != "done":
        raise CannotRun(f"{path}: no SIZE, PIN or complete OBS section")
    return size, pins, blocked


def transform(box, origin, orientation):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
            "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orientation]
    moved = [turn(x, y) for x, y in corners]
    xs, ys = [x + origin[0] for x, _ in moved], [y + origin[1] for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def_pins(path):
    """Die in nm, the PINS section's statements, and the nets that join nothing but their pin."""
    die, scale, statements, section, open_nets = None, None, [], None, set()
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}") from error
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(value) for value in (words[2], words[3], words[6], words[7]))
            elif words[0] in ("PINS", "NETS") and len(words) == 3:
                section = words[0]
                statements.append([])
            elif words[0] == "END" and words[1:] == [section]:
                if section == "NETS":
                    break
                section = None
            elif section == "PINS":
                statements[-1].extend(words)
                if words[-1] == ";":
                    statements.append([])
            elif section == "NETS" and words[0] == "-" and words[-1] == ";":
                # a net that joins its pin alone, on one line: '- NAME ( PIN NAME ) + USE SIGNAL ;'
                if words[2:6] == ["(", "PIN", words[1], ")"] and "(" not in words[6:]:
                    open_nets.add(words[1])
    if scale is None or die is None or section != "NETS":
        raise CannotRun(f"{path}: no UNITS, DIEAREA, PINS or NETS section")
    if scale != 1000:
        raise CannotRun(f"{path}: {scale} database units a micron, where the check takes 1000")
    pins = {}
    for words in (statement for statement in statements if statement):
        if words[0] != "-":
            raise CannotRun(f"{path}: pin statement does not parse: {' '.join(words[:8])}")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        local, place = [], None
        for index, word in enumerate(words):
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[index + 1]
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 10] if value.lstrip("-").isdigit()]
                local.append((words[index + 1], tuple(numbers[:4])))
            elif word in ("FIXED", "PLACED"):
                place = ((int(words[index + 2]), int(words[index + 3])), words[index + 5])
        if place is None:
            raise CannotRun(f"{path}: pin {words[1]} is not placed")
        pin["shapes"] = [(layer, transform(box, *place)) for layer, box in local]
        pins[words[1]] = pin
    return die, pins, open_nets


# GDS: supply nets on M8 and M9 by their labels, and the signal pins' metal and labels on M5

def read_gds(path):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun("the klayout Python module is needed for the GDS") from error
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}") from error
    if len(layout.top_cells()) != 1:
        raise CannotRun(f"{path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    index = {name: layout.find_layer(*number) for name, number in GDS_LAYERS.items()}
    missing = [name for name, layer in index.items() if layer is None]
    if missing:
        raise CannotRun(f"{path} has no layer {', '.join(missing)}")

    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    layers = {name: extractor.make_layer(index[name], name) for name in ("M8", "V8", "M9")}
    for name in ("M8", "M9"):
        label = extractor.make_text_layer(index[f"{name}.LABEL"], f"{name}.LABEL")
        extractor.connect(layers[name])
        extractor.connect(layers[name], label)
    extractor.connect(layers["V8"])
    extractor.connect(layers["M8"], layers["V8"])
    extractor.connect(layers["V8"], layers["M9"])
    extractor.extract_netlist()
    circuit = extractor.netlist().circuit_by_name(top.name)
    supply = {}
    for net_name in ("VDD", "VSS"):
        net = circuit.net_by_name(net_name) if circuit else None
        if net is None:
            raise CannotRun(f"{path}: no net labelled {net_name} on M8 or M9")
        for name in SUPPLY_LAYERS:
            region = extractor.shapes_of_net(net, layers[name], True)
            region.merge()
            supply[(net_name, name)] = region

    # signal pins lie on the die's edges, so M5 is read in a band along each edge
    die, band = top.bbox(), round(EDGE_BAND / layout.dbu)
    edges = [db.Box(die.left, die.bottom, die.right, die.bottom + band), db.Box(die.left, die.top - band, die.right, die.top),
             db.Box(die.left, die.bottom, die.left + band, die.top), db.Box(die.right - band, die.bottom, die.right, die.top)]
    metal = db.Region()
    for edge in edges:
        metal.insert(top.begin_shapes_rec_touching(index["M5"], edge))
    metal.merge()
    pin_shapes = db.Region(top.shapes(index["M5.PIN"]))
    labels = {}
    for shape in top.shapes(index["M5.LABEL"]).each():
        if shape.is_text():
            point = shape.text.trans.disp
            labels.setdefault(shape.text.string, []).append((point.x, point.y))
    return {"db": db, "dbu": layout.dbu, "supply": supply, "M5": metal, "M5.PIN": pin_shapes, "labels": labels}


def gds_box(gds, box):
    scale = 0.001 / gds["dbu"]
    return gds["db"].Box(*(round(value * scale) for value in box))


def check_lef(arguments):
    faults = []
    size, pins, blocked = read_lef(arguments.lef)
    die, layout_pins, open_nets = read_def_pins(arguments.layout)
    print(f"{arguments.lef}: {len(pins)} pins, {sum(len(boxes) for boxes in blocked.values())} obstruction shapes")

    # die
    if die[:2] != (0, 0) or (die[2], die[3]) != size:
        faults.append(f"die: LEF SIZE {size} nm against DEF DIEAREA {die} nm")

    # signal pins: the same set, direction, layer and shape
    lef_signal = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    def_signal = {name: pin for name, pin in layout_pins.items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(def_signal) - set(lef_signal)):
        faults.append(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_signal) - set(def_signal)):
        faults.append(f"pin {name}: in the LEF, not in the DEF")
    for name in sorted(set(lef_signal) & set(def_signal)):
        lef_pin, def_pin = lef_signal[name], def_signal[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"pin {name}: {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            faults.append(f"pin {name}: LEF {sorted(lef_pin['shapes'])} against DEF {sorted(def_pin['shapes'])}")
        if any(layer not in SIGNAL_LAYERS for layer, _ in lef_pin["shapes"]):
            faults.append(f"pin {name}: on {sorted({layer for layer, _ in lef_pin['shapes']})}, not on M5")

    # supply pins: VDD and VSS on M8 and M9 only
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            faults.append(f"pin {net}: missing, or not USE {use}")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != list(SUPPLY_LAYERS):
            faults.append(f"pin {net}: shapes on {layers}, not on M8 and M9")

    # obstructions: every metal blocked, none within spacing of a pin, a free way from each signal pin to the edge
    for layer in BLOCKED_LAYERS:
        if not blocked.get(layer):
            faults.append(f"obstruction: none on {layer}")
    touching = 0
    for name, pin in pins.items():
        for layer, shape in pin["shapes"]:
            gap = SPACING_NM[layer] - 1
            grown = [shape[0] - gap, shape[1] - gap, shape[2] + gap, shape[3] + gap]
            if pin["use"] == "SIGNAL":
                edges = {0: shape[0], 2: size[0] - shape[2], 1: shape[1], 3: size[1] - shape[3]}
                side = min(edges, key=edges.get)
                grown[side] = -10**6 if side in (0, 1) else 10**9
            if any(overlaps(grown, box) for box in blocked.get(layer, [])):
                touching += 1
                if touching <= 10:
                    faults.append(f"pin {name}: obstruction on {layer} within spacing of {shape} or on its way out")
    if touching > 10:
        faults.append(f"obstruction: {touching - 10} more pin shapes blocked")

    # GDS: signal pins on drawn M5 with their own label, supply pins on their own net, every strap a pin
    gds = read_gds(arguments.gds)
    db = gds["db"]
    # A port whose net joins nothing inside has its pin shape and label in the GDS but no drawn metal.
    placed, unwired = 0, []
    for name, pin in sorted(lef_signal.items()):
        for layer, shape in pin["shapes"]:
            box = gds_box(gds, shape)
            if not any(box.contains(db.Point(*point)) for point in gds["labels"].get(name, [])):
                faults.append(f"pin {name}: no label {name} on M5 inside {shape} in the GDS")
            elif (gds["M5"] & db.Region(box)).area() == box.area():
                placed += 1
            elif name in open_nets and (gds["M5.PIN"] & db.Region(box)).area() == box.area():
                unwired.append(name)
            else:
                faults.append(f"pin {name}: {shape} not covered by M5 in the GDS")
    print(f"{arguments.gds}: {placed} signal pin shapes on M5 with their label")
    if unwired:
        print(f"note: {len(unwired)} pins on open nets have their pin shape and label but no drawn M5: "
              f"{', '.join(unwired)}")
    for net in ("VDD", "VSS"):
        for layer in SUPPLY_LAYERS:
            region = db.Region()
            for shape_layer, shape in pins.get(net, {"shapes": []})["shapes"]:
                if shape_layer == layer:
                    region.insert(gds_box(gds, shape))
            region.merge()
            metal = gds["supply"][(net, layer)]
            outside, uncovered = region - metal, metal - region
            print(f"{net} {layer}: {region.count()} pin shapes merged, {metal.count()} straps in the GDS, "
                  f"{outside.area() * gds['dbu'] ** 2:.3f} um2 of pin off the net, "
                  f"{uncovered.area() * gds['dbu'] ** 2:.3f} um2 of strap not a pin")
            if not region.is_empty() and not outside.is_empty():
                faults.append(f"pin {net} on {layer}: shapes outside the GDS net {net}, first at {outside.bbox()}")
            if not uncovered.is_empty():
                faults.append(f"pin {net} on {layer}: GDS metal of {net} not in the pin, first at {uncovered.bbox()}")
    return faults


# Liberty

TOKEN = re.compile(r'"[^"]*"|[^\s{}();:,"]+|[{}();:,]')


def liberty_groups(path):
    """The file as nested groups: (type, arguments, attributes {name: [values]}, children)."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.DOTALL).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack, index = [root], 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            name, following = token, tokens[index + 1]
            if following == ":":
                end = tokens.index(";", index)
                stack[-1][2].setdefault(name, []).append(" ".join(tokens[index + 2:end]).strip('"'))
                index = end + 1
            elif following == "(":
                end = tokens.index(")", index)
                values = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
                if tokens[end + 1] == "{":
                    group = (name, values, {}, [])
                    stack[-1][3].append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    stack[-1][2].setdefault(name, []).append(values)
                    index = end + 2 if tokens[end + 1] == ";" else end + 1
            else:
                raise CannotRun(f"{path}: unexpected '{token} {following}'")
    except (ValueError, IndexError) as error:
        raise CannotRun(f"{path}: does not parse near token {index}") from error
    if len(stack) != 1:
        raise CannotRun(f"{path}: {len(stack) - 1} groups left open")
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise CannotRun(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_liberty(path):
    """{port: {"direction", "arcs": {(kind, edge, clock): table}}}; kind setup, hold, late or early."""
    library = liberty_groups(path)
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            attributes = group[2]
            templates[group[1][0]] = [(attributes[f"variable_{axis}"][0], numbers(attributes[f"index_{axis}"][0][0]))
                                      for axis in (1, 2) if f"variable_{axis}" in attributes]
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cells, where the view holds one")
    pins = [group for group in cells[0][3] if group[0] == "pin"]
    for bus in (group for group in cells[0][3] if group[0] == "bus"):
        pins += [group for group in bus[3] if group[0] == "pin"]

    ports = {}
    for pin in pins:
        arcs = {}
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "late",
                    "combinational": "through_late"}.get(timing[2].get("timing_type", [""])[0])
            if kind is None:
                continue
            # the early times of an arc stand in the group with an sdf_cond
            if kind.endswith("late") and "sdf_cond" in timing[2]:
                kind = kind.replace("late", "early")
            clock = timing[2].get("related_pin", ["-"])[0]
            for table in timing[3]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
                if edge is None:
                    continue
                axes = [list(axis) for axis in templates.get(table[1][0], [])] if table[1] else []
                for axis, key in enumerate(("index_1", "index_2")):
                    if key in table[2]:
                        axes[axis][1] = numbers(table[2][key][0][0])
                rows = [numbers(row) for row in table[2]["values"][0]]
                arcs[(kind, edge, clock)] = (axes, rows)
        ports[pin[1][0]] = {"direction": pin[2].get("direction", ["-"])[0], "arcs": arcs}
    if not ports:
        raise CannotRun(f"{path}: no pins")
    return ports


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = max(0, min(len(points) - 2, next((i for i in range(len(points) - 1) if at <= points[i + 1]), len(points) - 2)))
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


def lookup(table, conditions):
    """Table value at {variable: value}, linear in each axis."""
    axes, rows = table
    if any(variable not in conditions for variable, _ in axes):
        raise CannotRun(f"a table of the view is indexed by {[variable for variable, _ in axes]}")
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], conditions[axes[0][0]])
    column = [interpolate(axes[1][1], row, conditions[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, conditions[axes[0][0]])


def sdc_settings(path):
    """Cell derates and the output load of an SDC."""
    text = read_text(path)
    derates = dict(re.findall(r"^set_timing_derate -(early|late) ([\d.]+) -cell_delay\s*$", text, re.MULTILINE))
    load = re.findall(r"^set_load ([\d.]+) \[all_outputs\]", text, re.MULTILINE)
    if set(derates) != {"early", "late"} or len(load) != 1:
        raise CannotRun(f"{path}: no cell derates or no single set_load on all outputs")
    return {kind: float(value) for kind, value in derates.items()}, float(load[0])


def read_figures(path):
    rows = [line.split("\t") for line in read_text(path).splitlines()]
    if not rows or rows[0][:5] != ["port", "kind", "edge", "clock", "figure_ps"]:
        raise CannotRun(f"{path}: no header line of flat figures")
    figures = {}
    for row in rows[1:]:
        if len(row) != 7:
            raise CannotRun(f"{path}: line does not parse: {row}")
        figures[(row[0], row[1], row[2])] = None if row[4] == "-" else (row[3], float(row[4]), row[5], row[6])
    return figures


def check_liberty(arguments):
    derates, load = sdc_settings(arguments.sdc)
    faults, compared = [], {}
    for item in arguments.corner:
        corner, liberty, flat = item.split(":")
        ports = read_liberty(liberty)
        figures = read_figures(flat)
        compared[corner], absent = 0, 0
        worst = (0.0, None)
        for (name, kind, edge), measured in sorted(figures.items()):
            if name not in ports:
                faults.append(f"{corner} {name}: not a pin of {liberty}")
                continue
            arcs = {key: table for key, table in ports[name]["arcs"].items() if key[:2] == (kind, edge)}
            if measured is None:
                if arcs:
                    faults.append(f"{corner} {name} {kind} {edge}: arc in the view, no path in the flat design")
                absent += 1
                continue
            clock, flat_ps, start, end = measured
            table = arcs.get((kind, edge, clock))
            if table is None:
                faults.append(f"{corner} {name} {kind} {edge}: no arc on {clock} in the view, flat {flat_ps:.1f} ps")
                continue
            if kind in ("setup", "hold"):
                view_ps = lookup(table, {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
            else:
                # the chip's cell derate reaches the view's delay arcs as it reaches a cell's
                view_ps = derates[kind.split("_")[-1]] * lookup(
                    table, {"input_net_transition": 0.0, "total_output_net_capacitance": load})
            difference = view_ps - flat_ps
            compared[corner] += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{name} {kind} {edge}")
            verdict = "ok" if abs(difference) <= arguments.tolerance else "FAIL"
            if verdict == "FAIL":
                faults.append(f"{corner} {name} {kind} {edge}: view {view_ps:.1f} ps, flat {flat_ps:.1f} ps "
                              f"({start} to {end})")
            if arguments.verbose or verdict == "FAIL":
                print(f"{corner} {name:18s} {kind:5s} {edge:4s} {clock:10s} view {view_ps:8.1f} flat {flat_ps:8.1f} "
                      f"{difference:+6.1f} ps {verdict}")
        print(f"{corner}: {compared[corner]} arcs compared, worst {worst[0]:+.1f} ps ({worst[1]}), "
              f"tolerance {arguments.tolerance:g} ps; {absent} without a path in the flat design or an arc in the view")
        if compared[corner] < arguments.minimum:
            faults.append(f"{corner}: {compared[corner]} arcs compared, fewer than {arguments.minimum}")
    return faults


def sample(arguments):
    """First, middle and last bit of every port group of the core and register interfaces."""
    ports = read_liberty(arguments.lib)
    groups = {}
    for name, port in ports.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if base.startswith(INTERFACES) and port["direction"] in ("input", "output"):
            groups.setdefault(base, []).append(name)
    if not groups:
        raise CannotRun(f"{arguments.lib}: no port of the interfaces {', '.join(INTERFACES)}")
    chosen = []
    for base in sorted(groups):
        names = sorted(groups[base], key=lambda name: int(re.search(r"(\d+)\]$", name).group(1)) if "[" in name else 0)
        for index in sorted({0, len(names) // 2, len(names) - 1}):
            chosen.append(names[index])
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(chosen) + "\n")
    print(f"{arguments.out}: {len(chosen)} ports of {len(groups)} groups")
    return 0


def main(argv):
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="the abstract against the DEF and the GDS")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="layout", required=True)
    lef.add_argument("--gds", required=True)
    liberty = commands.add_parser("liberty", help="timing views against flat timing")
    liberty.add_argument("--sdc", required=True, help="the SDC of the views and of the flat timing")
    liberty.add_argument("--corner", action="append", required=True, metavar="CORNER:LIBERTY:FIGURES")
    liberty.add_argument("--tolerance", type=float, required=True, help="ps")
    liberty.add_argument("--minimum", type=int, default=20, help="fewest arcs compared at each corner")
    liberty.add_argument("--verbose", action="store_true")
    pick = commands.add_parser("sample", help="ports for the flat timing")
    pick.add_argument("--lib", required=True)
    pick.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    if arguments.command == "sample":
        return sample(arguments)
    faults = check_lef(arguments) if arguments.command == "lef" else check_liberty(arguments)
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"views {arguments.command}: {len(faults)} faults: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    run("views_check", main)
