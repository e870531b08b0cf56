#!/usr/bin/env python3
"""Hold a placed design and its flow settings to the floorplan and scan targets.

Usage: check_floorplan.py TARGETS.toml [--def FILE]

The targets file names the DEF, the LEFs, the flow's config.mk and the targets. Exit 0 when
every target holds, 1 on a violation, 2 when the check cannot run.
"""

import fnmatch
import math
import os
import re
import sys
import tomllib

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class CannotRun(Exception):
    pass


def path_of(text):
    path = os.path.expandvars(text)
    if "$" in path:
        raise CannotRun(f"unset variable in {text}")
    return path


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}") from error


# LEF: routing layers in order, and each macro's class, size and pins

def read_lefs(paths):
    layers, masters = [], {}
    for path in paths:
        master, pin, layer = None, None, None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and len(words) > 1 and pin is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                if layer not in layers:
                    layers.append(layer)
            elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
                layer = None
            elif master is not None and words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif pin is not None and words[0] == "END" and len(words) > 1:
                pin = None if words[1] != "PORT" else pin
    if not layers or not masters:
        raise CannotRun("the LEFs give no routing layers or no macros")
    return layers, masters


# DEF: statements of each section; END lines carry no semicolon

def def_statements(text):
    words = []
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if stripped.startswith("END ") and not words:
            yield stripped.split()
            continue
        words += stripped.split()
        if words[-1] == ";":
            yield words[:-1]
            words = []
        elif words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            yield words
            words = []


def def_sections(text):
    sections, header = {}, []
    current = None
    for words in def_statements(text):
        if current is None and len(words) == 2 and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            current = words[0]
            sections[current] = []
        elif current is not None and words[:2] == ["END", current]:
            current = None
        elif current is not None:
            sections[current].append(words)
        else:
            header.append(words)
    return header, sections


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    header, sections = def_sections(read_text(path))
    design = {"units": None, "die": None, "tracks": {}, "rows": [],
              "components": {}, "pins": {}, "nets": {}, "layers_used": set(), "supply_layers_used": set()}
    for words in header:
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in words if re.fullmatch(r"-?\d+", value)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "TRACKS":
            axis, start, count, step, layer = words[1], float(words[2]), int(words[4]), float(words[6]), words[8]
            design["tracks"][(layer, axis)] = (start, count, step)
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]), float(words[4])))
    if design["units"] is None or design["die"] is None:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    scale = design["units"]

    for words in sections.get("COMPONENTS", []):
        if words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        design["components"][name] = {"master": master, "place": place}

    for words in sections.get("PINS", []):
        pin = {"net": None, "use": "SIGNAL", "layers": [], "place": None}
        name = unescape(words[1])
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                numbers = [float(words[index + offset]) / scale for offset in (3, 4, 7, 8)]
                pin["layers"].append((words[index + 1], numbers))
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        design["pins"][name] = pin
        used = "supply_layers_used" if pin["use"] in ("POWER", "GROUND") else "layers_used"
        design[used].update(layer for layer, _ in pin["layers"])

    for section in ("NETS", "SPECIALNETS"):
        for words in sections.get(section, []):
            if words[0] != "-":
                continue
            name = unescape(words[1])
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                    design["supply_layers_used" if section == "SPECIALNETS" else "layers_used"].add(words[position + 1])
            if section == "NETS":
                design["nets"][name] = connections
    for key in ("layers_used", "supply_layers_used"):
        for name in design[key].copy():
            if not re.fullmatch(r"[A-Za-z]+\d+|Pad", name):
                design[key].discard(name)
    return design


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# geometry of placed instances

def oriented_box(place, size):
    x, y, orient = place
    width, height = size
    if ORIENTATIONS[orient] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(master, orient):
    """Side of the macro's box that holds its signal pins once placed, or None if several."""
    width, height = master["size"]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        x1, y1, x2, y2 = pin["rects"][0]
        gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        sides.add(min(gaps, key=gaps.get))
    if len(sides) != 1:
        return None
    side = sides.pop()
    mirror_x = {"west": "east", "east": "west"}
    mirror_y = {"north": "south", "south": "north"}
    name = ORIENTATIONS[orient]
    if name in ("MY", "R180"):
        side = mirror_x.get(side, side)
    if name in ("MX", "R180"):
        side = mirror_y.get(side, side)
    return side


class Check:
    def __init__(self):
        self.faults = []
        self.passed = []

    def expect(self, condition, passed, fault):
        (self.passed if condition else self.faults).append(passed if condition else fault)


def check_outline(check, design, targets, core):
    x1, y1, x2, y2 = design["die"]
    scale = design["units"]
    width, height = (x2 - x1) / scale, (y2 - y1) / scale
    aspect = max(width, height) / min(width, height)
    low, high = targets["aspect"]
    check.expect(low <= aspect <= high, f"outline {width:.3f} x {height:.3f} um, aspect {aspect:.2f}",
                 f"outline aspect {aspect:.2f} outside {low} to {high}")
    if targets.get("long_edge") == "vertical":
        check.expect(height >= width, "long edge vertical", f"long edge horizontal ({width:.3f} x {height:.3f})")
    for row_x, row_y in design["rows"]:
        if not (core[0] - 1e-6 <= row_x / scale <= core[2] and core[1] - 1e-6 <= row_y / scale <= core[3]):
            check.faults.append(f"row at ({row_x / scale}, {row_y / scale}) lies outside CORE_AREA")
            break


def check_utilization(check, design, masters, targets, core):
    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CannotRun(f"no LEF for {component['master']} ({name})")
        if component["place"] is None:
            check.faults.append(f"{name} is not placed")
            continue
        if master["class"] == "CORE SPACER":
            continue
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * area / core_area
    low, high = targets["percent"]
    check.expect(low <= percent <= high, f"utilization {percent:.1f} %",
                 f"utilization {percent:.1f} % outside {low} to {high} %")


def check_pins(check, design, targets):
    scale = design["units"]
    x1, y1, x2, y2 = (value / scale for value in design["die"])
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for group in targets["group"]:
        members = {name: pin for name, pin in signal.items()
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in group["ports"])}
        check.expect(bool(members), f"pins {group['ports']}: {len(members)}", f"no pin matches {group['ports']}")
        centres = []
        for name, pin in members.items():
            if pin["place"] is None or not pin["layers"]:
                check.faults.append(f"pin {name} is not placed")
                continue
            layer, (rx1, ry1, rx2, ry2) = pin["layers"][0]
            px, py = pin["place"][0], pin["place"][1]
            box = (px + min(rx1, rx2), py + min(ry1, ry2), px + max(rx1, rx2), py + max(ry1, ry2))
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            centres.append(centre)
            if layer != group["layer"]:
                check.faults.append(f"pin {name} on {layer}, not {group['layer']}")
            touching = {"east": abs(box[2] - x2), "west": abs(box[0] - x1),
                        "north": abs(box[3] - y2), "south": abs(box[1] - y1)}
            if touching[group["edge"]] > 1e-3:
                check.faults.append(f"pin {name} is not on the {group['edge']} edge")
            axis, along = ("Y", centre[1]) if group["edge"] in ("east", "west") else ("X", centre[0])
            track = design["tracks"].get((layer, axis))
            if track is None:
                check.faults.append(f"no {layer} tracks in {axis} for pin {name}")
            elif abs(((along * scale - track[0]) / track[2]) - round((along * scale - track[0]) / track[2])) > 1e-6:
                check.faults.append(f"pin {name} at {along:.3f} um is off the {layer} tracks")
        if centres and "centred_um" in group:
            index = 1 if group["edge"] in ("east", "west") else 0
            middle = (y1 + y2) / 2 if index else (x1 + x2) / 2
            spread = [centre[index] for centre in centres]
            offset = (min(spread) + max(spread)) / 2 - middle
            check.expect(abs(offset) <= group["centred_um"], f"pins {group['ports']} centred ({offset:+.3f} um)",
                         f"pins {group['ports']} are {offset:+.3f} um off the middle of the edge")
        for name in group.get("mid_edge", []):
            pin = signal.get(name)
            if pin is None or pin["place"] is None:
                check.faults.append(f"mid-edge pin {name} is missing")
                continue
            index = 1 if group["edge"] in ("east", "west") else 0
            middle = (y1 + y2) / 2 if index else (x1 + x2) / 2
            offset = pin["place"][index] - middle
            check.expect(abs(offset) <= group["mid_edge_um"], f"pin {name} mid-edge ({offset:+.3f} um)",
                         f"pin {name} is {offset:+.3f} um from the middle of the edge")
    loose = [name for name in signal
             if not any(fnmatch.fnmatchcase(name, pattern) for group in targets["group"] for pattern in group["ports"])]
    check.expect(not loose, "every signal pin has a target", f"pins without a target: {loose[:8]}")


def check_macros(check, design, masters, targets, core):
    macros = {name: component for name, component in design["components"].items()
              if fnmatch.fnmatchcase(component["master"], targets["master"])}
    check.expect(len(macros) == targets["count"], f"{len(macros)} macros of {targets['master']}",
                 f"{len(macros)} macros of {targets['master']}, expected {targets['count']}")
    boxes = {}
    for name, macro in macros.items():
        if macro["place"] is None:
            check.faults.append(f"macro {name} is not placed")
            continue
        orient = ORIENTATIONS[macro["place"][2]]
        if orient not in targets["orientations"]:
            check.faults.append(f"macro {name} in {orient}, allowed {targets['orientations']}")
        boxes[name] = oriented_box(macro["place"], masters[macro["master"]]["size"])
        box = boxes[name]
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            check.faults.append(f"macro {name} leaves the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                check.faults.append(f"macros {first} and {second} overlap")

    for edge, wanted in targets.get("edge_rows", {}).items():
        coordinate = {"north": (3, core[3]), "south": (1, core[1])}[edge]
        on_edge = [name for name, box in boxes.items() if abs(box[coordinate[0]] - coordinate[1]) <= targets["edge_um"]]
        check.expect(len(on_edge) == wanted, f"{len(on_edge)} macros along the {edge} edge",
                     f"{len(on_edge)} macros along the {edge} edge, expected {wanted}")

    if "facing_gap_um" in targets:
        low, high = targets["facing_gap_um"]
        sides = {name: pin_side(masters[macros[name]["master"]], macros[name]["place"][2]) for name in boxes}
        opposite = {"east": "west", "west": "east", "north": "south", "south": "north"}
        for name, box in boxes.items():
            side = sides[name]
            partner = None
            for other, other_box in boxes.items():
                if other == name or sides[other] != opposite.get(side):
                    continue
                if side in ("east", "west"):
                    gap = other_box[0] - box[2] if side == "east" else box[0] - other_box[2]
                    aligned = overlaps((0, box[1], 1, box[3]), (0, other_box[1], 1, other_box[3]))
                else:
                    gap = other_box[1] - box[3] if side == "north" else box[1] - other_box[3]
                    aligned = overlaps((box[0], 0, box[2], 1), (other_box[0], 0, other_box[2], 1))
                if aligned and low <= gap <= high:
                    partner = other
            check.expect(partner is not None, f"macro {name} faces {partner} across its pin channel",
                         f"macro {name} (pins {side}) has no macro facing it across a {low} to {high} um channel")

    if "column_channel_um" in targets:
        low, high = targets["column_channel_um"]
        for name, box in boxes.items():
            gaps = [other_box[1] - box[3] for other, other_box in boxes.items()
                    if other != name and other_box[1] >= box[3] - 1e-6
                    and overlaps((box[0], 0, box[2], 1), (other_box[0], 0, other_box[2], 1))]
            if gaps:
                gap = min(gaps)
                check.expect(low <= gap <= high, f"channel above {name} {gap:.3f} um",
                             f"channel above {name} is {gap:.3f} um, outside {low} to {high}")

    halo_x, halo_y = targets["keepout_um"]
    for name, component in design["components"].items():
        if name in macros or component["place"] is None:
            continue
        master = masters[component["master"]]
        box = oriented_box(component["place"], master["size"])
        for macro, macro_box in boxes.items():
            keepout = (macro_box[0] - halo_x, macro_box[1] - halo_y, macro_box[2] + halo_x, macro_box[3] + halo_y)
            if overlaps(box, keepout):
                check.faults.append(f"{name} ({component['master']}) lies in the keep-out of {macro}")
                break


def check_scan(check, design, masters, targets):
    components = design["components"]
    scan = {name for name, component in components.items() if fnmatch.fnmatchcase(component["master"], targets["flop"])}
    plain = [name for name, component in components.items()
             if any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in targets["not_scan"])]
    check.expect(not plain, "no flop without scan", f"{len(plain)} flops without scan, such as {plain[:3]}")

    loads, driver = {}, {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = masters.get(components.get(instance, {}).get("master"))
            if master is None or pin not in master["pins"]:
                raise CannotRun(f"net {net}: no LEF pin {pin} on {instance}")
            if master["pins"][pin]["direction"] == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def through_buffers(net, seen):
        """Scan inputs and output ports that a net reaches, past buffers and inverters."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif instance in scan and pin == "SI":
                found.append((instance, pin))
            elif re.match(r"(BUF|INV|CKINV|HB)", components[instance]["master"]) and instance not in seen:
                seen.add(instance)
                if (instance, "Y") in net_of:
                    found += through_buffers(net_of[(instance, "Y")], seen)
        return found

    def clock_root(net, depth=0):
        if depth > 64 or net not in driver:
            ports = [pin for instance, pin in loads.get(net, []) if instance == "PIN"]
            for name, port in design["pins"].items():
                if port["net"] == net:
                    return name
            return ports[0] if ports else None
        instance, _ = driver[net]
        for pin in ("CLK", "A"):
            if (instance, pin) in net_of:
                return clock_root(net_of[(instance, pin)], depth + 1)
        return instance

    on_chain, lengths = set(), {}
    first = targets.get("first_chain", 0)
    for chain in range(first, first + targets["chains"]):
        start = f"{targets['in_port']}[{chain}]"
        end = f"{targets['out_port']}[{chain}]"
        if start not in design["pins"] or end not in design["pins"]:
            check.faults.append(f"chain {chain}: no port {start} or {end}")
            continue
        net = design["pins"][start]["net"]
        members, clocks, reached = [], set(), False
        while net is not None:
            reached_here = through_buffers(net, set())
            flops = [instance for instance, pin in reached_here if instance != "PIN"]
            ports = [pin for instance, pin in reached_here if instance == "PIN"]
            if end in ports:
                reached = True
            if len(flops) > 1:
                check.faults.append(f"chain {chain} forks after {members[-1] if members else start}")
                break
            if not flops:
                break
            flop = flops[0]
            if flop in on_chain:
                check.faults.append(f"chain {chain} runs into {flop}, which is on another chain or a loop")
                break
            on_chain.add(flop)
            members.append(flop)
            clocks.add(clock_root(net_of.get((flop, "CLK"))))
            net = net_of.get((flop, "QN"))
        check.expect(reached, f"chain {chain}: {len(members)} flops from {start} to {end}",
                     f"chain {chain} from {start} never reaches {end}")
        check.expect(len(clocks) == 1, f"chain {chain} on clock {sorted(map(str, clocks))}",
                     f"chain {chain} mixes clocks {sorted(map(str, clocks))}")
        if members and any(fnmatch.fnmatchcase(members[-1], pattern) for pattern in targets.get("keep_off_end", [])):
            check.faults.append(f"chain {chain} ends on {members[-1]}")
        key = tuple(sorted(map(str, clocks))) if targets.get("balance_by_clock") else ()
        lengths.setdefault(key, []).append(len(members))
    missing = scan - on_chain
    check.expect(not missing, f"every one of {len(scan)} scan flops is on a chain",
                 f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")
    for key, group in lengths.items():
        check.expect(max(group) - min(group) <= targets["balance"], f"chain lengths {list(key)} {group}",
                     f"chain lengths {list(key)} {group} differ by more than {targets['balance']}")


def check_layers(check, design, layers, targets, settings):
    top = targets["top_layer"]
    bottom = targets["bottom_layer"]
    for key, wanted in targets["settings"].items():
        check.expect(settings.get(key) == wanted, f"{key} = {wanted}", f"{key} is {settings.get(key)!r}, not {wanted!r}")
    if top not in layers:
        raise CannotRun(f"no routing layer {top} in the LEF")
    above = [layer for layer in design["layers_used"] if layer in layers and layers.index(layer) > layers.index(top)]
    check.expect(not above, f"no shape above {top}", f"shapes on {sorted(above)}, above {top}")
    supply_top = targets.get("top_supply_layer", top)
    supply_above = [layer for layer in design["supply_layers_used"]
                    if layer in layers and layers.index(layer) > layers.index(supply_top)]
    check.expect(not supply_above, f"no supply shape above {supply_top}",
                 f"supply shapes on {sorted(supply_above)}, above {supply_top}")
    if "top_supply_layer" not in targets:
        above += [layer for layer in design["supply_layers_used"] if layer in layers and layers.index(layer) > layers.index(top)]
    below = [layer for layer in design["layers_used"] if layer in layers and layers.index(layer) < layers.index(bottom)]
    check.expect(not below or bottom == layers[0], f"no shape below {bottom}", f"shapes on {sorted(below)}")


def main(argv):
    if len(argv) not in (2, 4) or (len(argv) == 4 and argv[2] != "--def"):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    try:
        with open(argv[1], "rb") as handle:
            targets = tomllib.load(handle)
        def_path = path_of(argv[3] if len(argv) == 4 else targets["def"])
        layers, masters = read_lefs([path_of(path) for path in targets["lefs"]])
        settings = read_settings(path_of(targets["config"]))
        design = read_def(def_path)
        core_area = [float(value) for value in settings.get("CORE_AREA", "").split()]
        if targets["outline"].get("core_from_def"):
            core_area = [value / design["units"] for value in design["die"]]
        if len(core_area) != 4:
            raise CannotRun("config.mk gives no CORE_AREA")

        check = Check()
        check_outline(check, design, targets["outline"], core_area)
        check_utilization(check, design, masters, targets["utilization"], core_area)
        check_pins(check, design, targets["pins"])
        check_macros(check, design, masters, targets["macros"], core_area)
        check_scan(check, design, masters, targets["scan"])
        check_layers(check, design, layers, targets["routing"], settings)
    except CannotRun as error:
        print(f"check_floorplan: cannot run: {error}", file=sys.stderr)
        return 2
    except (KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: cannot run: bad targets or input ({type(error).__name__}: {error})", file=sys.stderr)
        return 2

    name = targets.get("name", argv[1])
    for line in check.passed:
        print(f"ok    {line}")
    for line in check.faults[:50]:
        print(f"FAIL  {line}")
    if len(check.faults) > 50:
        print(f"FAIL  ... and {len(check.faults) - 50} more")
    print(f"{name}: {len(check.passed)} passed, {len(check.faults)} failed")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
