#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets of acc_slice."""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
CHAINS = 8
SRAM = "fakeregfile_128x64"
SRAM_NAME = re.compile(r"u_sram_b([01])_m([0-3])")
ORIENTATION = {"0": "FN", "1": "N"}
EDGES = [
    (re.compile(r"arr_"), "north", {"M5", "M7"}),
    (re.compile(r"(cmd|drain)_"), "south", {"M5", "M7"}),
    (re.compile(r"(clk|rst_n|scan_)"), "west", {"M4", "M6"}),
]
PORTS = {"clk": 1, "rst_n": 1, "scan_en": 1, "scan_in": 8, "scan_out": 8, "arr_valid": 1, "arr_row": 7,
         "arr_overwrite": 1, "arr_data": 256, "arr_stall": 1, "cmd_valid": 1, "cmd_data": 64, "cmd_ready": 1,
         "drain_valid": 1, "drain_data": 64, "drain_ready": 1}
SUPPLY_LAYER = "M9"
ROUTING_LAYERS = ("M2", "M7")


def read_settings(path):
    settings = {}
    for line in open(path):
        include = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if include:
            settings.update(read_settings(os.path.join(os.path.dirname(path), include.group(1))))
            continue
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.sections = set()
        self.read(path)

    def read(self, path):
        text = open(path).read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            self.die = [int(value) / self.units for value in match.groups()]
        for section, body in re.findall(r"^(\w+) \d+ ;\n(.*?)^END \1", text, re.S | re.M):
            self.sections.add(section)
            statements = [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]
            for statement in statements:
                getattr(self, "read_" + section.lower(), lambda s: None)(statement)

    def read_components(self, statement):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient)
        else:
            name, master = statement.split()[1:3]
            self.components[unescape(name)] = (master, None, None, None)

    def read_pins(self, statement):
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        self.pins[name] = {
            "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / self.units if place else None,
            "y": int(place.group(2)) / self.units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    def read_blockages(self, statement):
        match = re.match(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match and "SOFT" not in match.group(1) and "PARTIAL" not in match.group(1):
            self.blockages.append([int(value) / self.units for value in match.groups()[1:]])

    def read_nets(self, statement):
        name = unescape(statement.split()[1])
        self.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement)]


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"INFO {name}: {detail}")

    def run(self, name, function, *arguments):
        try:
            function(*arguments)
        except Exception as error:
            self.report(name, False, f"cannot run ({error})")


def core_box(settings):
    return [float(value) for value in settings["CORE_AREA"].split()]


def check_outline(checker, design, settings):
    die = [float(value) for value in settings["DIE_AREA"].split()]
    checker.report("outline settings", design.die is not None and all(abs(a - b) < 1e-6 for a, b in zip(design.die, die)),
                   f"die in the layout {design.die}, in the settings {die}")
    core = core_box(settings)
    for label, box in (("die", die), ("core", core)):
        width, height = box[2] - box[0], box[3] - box[1]
        ratio = width / height
        checker.report(f"outline {label}", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
                       f"{width:.2f} x {height:.2f} um, ratio {ratio:.3f} (target {ASPECT}, within {ASPECT_TOLERANCE:.0%})")


def check_utilization(checker, settings, netlist, sizes, held, target):
    core = core_box(settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0
    area = 0.0
    pattern = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if match and match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            area += width * height
            cells += 1
    if not cells:
        raise ValueError(f"no library cells found in {netlist}")
    utilization = area / core_area
    detail = f"{cells} synthesized cells and macros, {area:.0f} um2 over a core of {core_area:.0f} um2 is {utilization:.1%}"
    if not held:
        checker.note("utilization", f"{detail} (reported only, since the outline is inherited)")
        return
    checker.report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"{detail} (target {target:.0%} within {UTILIZATION_TOLERANCE:.0%})")


def srams(design):
    found = {}
    for name, (master, x, y, orient) in design.components.items():
        if master == SRAM:
            match = SRAM_NAME.search(name)
            if not match:
                raise ValueError(f"SRAM {name} has no buffer and pair in its name")
            found[(int(match.group(1)), int(match.group(2)))] = (name, x, y, orient)
    if len(found) != 8:
        raise ValueError(f"found {len(found)} SRAMs, expected 8")
    return found


def check_macros(checker, design, settings, sizes):
    core = core_box(settings)
    pair_width = (core[2] - core[0]) / 4
    width = sizes[SRAM][0]
    wrong = []
    for (buffer, pair), (name, x, y, orient) in sorted(srams(design).items()):
        if orient != ORIENTATION[str(buffer)]:
            wrong.append(f"{name} is {orient}, expected {ORIENTATION[str(buffer)]}")
        center = x + width / 2
        if not core[0] + pair * pair_width <= center <= core[0] + (pair + 1) * pair_width:
            wrong.append(f"{name} lies outside the quarter of pair {pair}")
    checker.report("macro orientation and pairs", not wrong,
                   "; ".join(wrong) or "buffer 0 mirrored (MY), buffer 1 R0, pair k in quarter k")


def check_blockages(checker, design, sizes):
    found = srams(design)
    width, height = sizes[SRAM]
    missing = []
    for pair in range(3):
        _, west_x, west_y, _ = found[(1, pair)]
        _, east_x, _, _ = found[(0, pair + 1)]
        gap = (west_x + width, east_x)
        covered = any(b[0] <= gap[0] and b[2] >= gap[1] and b[1] <= west_y and b[3] >= west_y + height
                      for b in design.blockages)
        if not covered:
            missing.append(f"pairs {pair} and {pair + 1} ({gap[0]:.2f} to {gap[1]:.2f} um)")
    checker.report("blockages between pairs", not missing,
                   "no hard blockage between " + ", ".join(missing) if missing
                   else f"{len(design.blockages)} hard placement blockages cover the gaps between pairs")


def check_pins(checker, design, settings):
    left, bottom, right, top = design.die
    core = core_box(settings)
    wrong = []
    for port, width in PORTS.items():
        names = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
        missing = [name for name in names if name not in design.pins]
        if missing:
            wrong.append(f"{len(missing)} pins of {port} are missing")
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(f"{name} is not placed")
            continue
        side = min((abs(pin["y"] - top), "north"), (abs(pin["y"] - bottom), "south"),
                   (abs(pin["x"] - left), "west"), (abs(pin["x"] - right), "east"))[1]
        for pattern, edge, layers in EDGES:
            if pattern.match(name):
                if side != edge or pin["layer"] not in layers:
                    wrong.append(f"{name} on the {side} edge in {pin['layer']}, expected {edge} in {'/'.join(sorted(layers))}")
                break
        else:
            wrong.append(f"{name} belongs to no interface")
    column_width = (core[2] - core[0]) / 8
    for bit in range(256):
        pin = design.pins.get(f"arr_data[{bit}]")
        column = bit // 32
        if pin and pin["x"] is not None and not core[0] + column * column_width <= pin["x"] <= core[0] + (column + 1) * column_width:
            wrong.append(f"arr_data[{bit}] lies outside column {column}")
    pair_width = (core[2] - core[0]) / 4
    for bit in range(64):
        pin = design.pins.get(f"drain_data[{bit}]")
        lane = bit // 16
        if pin and pin["x"] is not None and not core[0] + lane * pair_width <= pin["x"] <= core[0] + (lane + 1) * pair_width:
            wrong.append(f"drain_data[{bit}] lies outside the quarter of pair {lane}")
    checker.report("pin sides", not wrong, "; ".join(wrong[:10]) or
                   f"{len(design.pins)} pins on their interface's edge and layers, arr_data in column order, drain lanes under their pairs")


def check_supply(checker, design, settings):
    wrong = []
    for net in ("VDD", "VSS"):
        pin = design.pins.get(net)
        if not pin:
            wrong.append(f"no {net} pin")
        elif pin["layers"] != {SUPPLY_LAYER}:
            wrong.append(f"{net} pins on {'/'.join(sorted(pin['layers']))}")
    for name, pin in design.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in ("M8", "M9"):
            wrong.append(f"signal pin {name} on {pin['layer']}")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != ROUTING_LAYERS:
        wrong.append(f"signal routing on {layers[0]} to {layers[1]}")
    checker.report("layers", not wrong, "; ".join(wrong) or
                   f"signals on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}, supply pins on {SUPPLY_LAYER} only")


def reachable(design, masters, pin_net, net):
    """Pins that a net reaches directly or through repeaters, and through the AND with scan_en at a chain's end."""
    found = []
    queue = [net]
    visited = set()
    while queue:
        current = queue.pop()
        if current in visited or current not in design.nets:
            continue
        visited.add(current)
        for instance, pin in design.nets[current]:
            master = masters.get(instance, "")
            output_gate = re.fullmatch(r"scan_chain\d+_out_gate", instance) and master.startswith("AND2")
            if pin == "A" and (re.match(r"(BUF|HB|INV|CKINV)", master) or output_gate):
                queue.append(pin_net.get((instance, "Y")))
            else:
                found.append((instance, pin))
    return found


def check_chains(checker, design):
    if "NETS" not in design.sections:
        raise ValueError("the DEF has no NETS")
    masters = {name: component[0] for name, component in design.components.items()}
    pin_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    stitched = set()
    lengths = []
    wrong = []
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        end = f"scan_out[{chain}]"
        length = 0
        seen = set()
        while net is not None:
            reached = reachable(design, masters, pin_net, net)
            if ("PIN", end) in reached:
                break
            flops = [instance for instance, pin in reached if pin == "SI" and instance in scan_flops]
            if len(flops) != 1 or flops[0] in seen:
                wrong.append(f"chain {chain} breaks after {length} flops")
                break
            seen.add(flops[0])
            stitched.add(flops[0])
            length += 1
            net = pin_net.get((flops[0], "QN"))
        else:
            wrong.append(f"chain {chain} does not reach {end}")
        lengths.append(length)
    unstitched = len(scan_flops - stitched)
    if unstitched:
        wrong.append(f"{unstitched} scan flops are in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        wrong.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    checker.report("scan chains", not wrong, "; ".join(wrong) or
                   f"{CHAINS} chains from scan_in to scan_out, {min(lengths)} to {max(lengths)} flops, all {len(scan_flops)} scan flops stitched")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--settings", required=True, help="layout settings (config.mk)")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--utilization", choices=["hold", "report"], default="hold",
                        help="hold the utilization to its target, or only report it where the outline is inherited")
    parser.add_argument("--target", type=float, default=UTILIZATION, help="starting utilization of the outline")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes(arguments.lef)
        design = Def(arguments.def_file)
    except Exception as error:
        print(f"FAIL inputs: cannot read them ({error})")
        return 1
    checker.run("outline", check_outline, checker, design, settings)
    checker.run("utilization", check_utilization, checker, settings, arguments.netlist, sizes,
                arguments.utilization == "hold", arguments.target)
    checker.run("macro orientation and pairs", check_macros, checker, design, settings, sizes)
    checker.run("blockages between pairs", check_blockages, checker, design, sizes)
    checker.run("pin sides", check_pins, checker, design, settings)
    checker.run("layers", check_supply, checker, design, settings)
    checker.run("scan chains", check_chains, checker, design)
    print(f"Floorplan check: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
