#!/usr/bin/env python3
"""Holds the hand-off views of acc_slice to the RTL's ports, the die and the routed timing."""

import argparse
import re
import sys
import tomllib

TOP = "acc_slice"
SRAM = "fakeregfile_128x64"
SRAM_COUNT = 8
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCK = "clk"
CORNER_ORDER = ["ss", "tt", "ff"]
CLOCK_REPORT_CORNER = {"ss": "slow", "tt": "typical", "ff": "fast"}

# A model arc may differ from the block's own timing by 2% or 2 ps, whichever is larger. Both carry the derates and
# neither the clock uncertainty, so what is left is the interpolation in the model's tables. A model without the
# derate misses by 5%, one of another corner by a factor.
ARC_TOLERANCE = (0.02, 2.0)

# Arcs listed in each corner's table
TABLE_OUTPUTS = ["arr_stall", "cmd_ready", "drain_valid", "drain_data[0]"]
TABLE_INPUTS = ["arr_data[0]"]

# The slow model's minimum period is the period less the routed setup slack between registers
PERIOD_TOLERANCE = 5.0

# The routed clock report counts the clock port's driver, which the model leaves out
CLOCK_TREE_RATIO = (0.80, 1.05)


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def run(self, name, function, *arguments):
        try:
            function(*arguments)
        except Exception as error:
            self.report(name, False, f"cannot run ({error})")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# RTL

def read_rtl_ports(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{TOP}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ValueError(f"no ANSI header of module {TOP} in {path}")
    ports = {}
    direction = width = None
    for item in match.group(1).split(","):
        item = " ".join(item.split())
        declaration = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|var)\s+)?(?:signed\s+)?"
                                   r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)", item)
        if not declaration:
            raise ValueError(f"cannot read the port declaration '{item}'")
        if declaration.group(1):
            direction = declaration.group(1)
            width = (int(declaration.group(2)), int(declaration.group(3))) if declaration.group(2) else (None, None)
        elif direction is None:
            raise ValueError(f"port {declaration.group(4)} has no direction")
        ports[declaration.group(4)] = (direction, *width)
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        for bit in expand(name, msb, lsb):
            bits[bit] = direction
    return bits


def compare_bits(expected, found):
    problems = []
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(bit for bit in set(expected) & set(found) if expected[bit] != found[bit])
    if missing:
        problems.append("missing " + ", ".join(missing[:8]) + (" and more" if len(missing) > 8 else ""))
    if extra:
        problems.append("extra " + ", ".join(extra[:8]) + (" and more" if len(extra) > 8 else ""))
    for bit in wrong[:8]:
        problems.append(f"{bit} is {found[bit]}, expected {expected[bit]}")
    return problems


# Layout

def read_def_header(path):
    units = 1000.0
    die = None
    pins = {}
    pin = None
    with open(path) as design:
        in_pins = False
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = [number / units for number in numbers[:4]]
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    pin = words[1].replace("\\", "")
                    pins[pin] = set()
                for index, word in enumerate(words[:-1]):
                    if word == "LAYER" and pin:
                        pins[pin].add(words[index + 1])
    if die is None or not pins:
        raise ValueError(f"no die area or pins in {path}")
    return die, pins


def read_lef(path):
    macro = None
    size = None
    block = None
    pins = {}
    obstructions = set()
    section = None
    pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != TOP:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and section is None:
            block = words[1]
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set()}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif section == "pin" and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif section == "pin" and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER" and section == "pin":
            pins[pin]["layers"].add(words[1])
        elif words[0] == "LAYER" and section == "obs":
            obstructions.add(words[1])
    if macro is None or size is None:
        raise ValueError(f"no MACRO {TOP} with a SIZE in {path}")
    return {"size": size, "class": block, "pins": pins, "obstructions": obstructions}


def check_lef(checker, path, rtl, die, def_pins):
    lef = read_lef(path)
    width, height = die[2] - die[0], die[3] - die[1]
    checker.report("lef size", lef["class"] == "BLOCK" and abs(lef["size"][0] - width) < 1e-3
                   and abs(lef["size"][1] - height) < 1e-3,
                   f"CLASS {lef['class']}, SIZE {lef['size'][0]} x {lef['size'][1]} um, die {width} x {height} um")

    lef_direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    signals = {name: lef_direction.get(pin["direction"], pin["direction"])
               for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = compare_bits(port_bits(rtl), signals)
    checker.report("lef pins", not problems, "; ".join(problems) or f"{len(signals)} signal pins equal the RTL's ports")

    wrong = []
    for name, pin in sorted(lef["pins"].items()):
        if not pin["layers"]:
            wrong.append(f"{name} has no shape")
        elif name in def_pins and not def_pins[name] <= pin["layers"]:
            wrong.append(f"{name} on {','.join(sorted(pin['layers']))}, routed on {','.join(sorted(def_pins[name]))}")
    checker.report("lef layers", not wrong, "; ".join(wrong[:8]) or "every pin has shapes on its routed layers")

    supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    checker.report("lef supply and obstructions", supplies == SUPPLIES and bool(lef["obstructions"]),
                   f"supply pins {supplies}, obstructions on {' '.join(sorted(lef['obstructions'])) or 'no layer'}")


def check_gds(checker, path, die):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        checker.report("gds", False, f"top cells {tops}, expected {TOP}")
        return
    top = layout.top_cell()
    box = top.dbbox()
    sram = layout.cell(SRAM) if layout.has_cell(SRAM) else None
    copies = sum(1 for instance in top.each_inst() if sram and instance.cell_index == sram.cell_index())
    inside = (box.left >= die[0] - 1e-3 and box.bottom >= die[1] - 1e-3 and box.right <= die[2] + 1e-3
              and box.top <= die[3] + 1e-3)
    checker.report("gds", inside and sram is not None and copies == SRAM_COUNT,
                   f"top {TOP}, extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um "
                   f"(die {' '.join(f'{value:.3f}' for value in die)}), {copies} {SRAM} placed "
                   f"(expected {SRAM_COUNT}), {'empty' if sram is not None and sram.is_empty() else 'with shapes'}")


# Netlist and parasitics

def check_netlist(checker, path, rtl):
    text = open(path).read()
    match = re.search(rf"^\s*module\s+{TOP}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {TOP} in {path}")
    body = match.group(2)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                  body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    header = {name.strip() for name in match.group(1).split(",")}
    problems = compare_bits(port_bits(rtl), port_bits(ports))
    if header != set(ports):
        problems.append("the port list and the declarations differ")
    checker.report("netlist ports", not problems, "; ".join(problems) or f"{len(ports)} ports equal the RTL's")

    unconnected = []
    for name in ("scan_in", "scan_out"):
        _, msb, lsb = rtl[name]
        for bit in expand(name, msb, lsb):
            if not re.search(r"\.\w+\(\s*" + re.escape(bit) + r"\s*\)", body):
                unconnected.append(bit)
    tied = re.findall(r"^\s*assign\s+scan_out\S*\s*=\s*\S*'", body, re.M)
    checker.report("netlist scan", not unconnected and not tied,
                   f"unconnected {', '.join(unconnected)}" if unconnected else
                   "scan_out is tied" if tied else "every scan_in and scan_out bit is wired to a cell pin")


def check_spef(checker, path, rtl):
    design = None
    ports = {}
    section = None
    spef_direction = {"I": "input", "O": "output", "B": "inout"}
    with open(path) as parasitics:
        for line in parasitics:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0].startswith("*") and not words[0][1:].isdigit():
                if section == "*PORTS":
                    break
                section = words[0]
            elif section == "*PORTS":
                ports[words[0].replace("\\", "")] = spef_direction.get(words[1], words[1])
    problems = compare_bits(port_bits(rtl), ports)
    if design != TOP:
        problems.insert(0, f"design {design}")
    checker.report("spef", not problems, "; ".join(problems) or f"design {TOP}, {len(ports)} ports equal the RTL's")


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', text)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0].strip('"') if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[0].strip('"') if values else default


def parse_group(tokens, index, group):
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            end = tokens.index(";", index)
            group.attributes[name] = tokens[index + 1:end]
            index = end + 1
        elif tokens[index] == "(":
            end = tokens.index(")", index)
            arguments = [token for token in tokens[index + 1:end] if token != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                child = Group(name, arguments)
                index = parse_group(tokens, index + 1, child)
                group.groups.append(child)
            else:
                group.attributes[name] = arguments
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise ValueError(f"unexpected '{tokens[index]}' after {name}")
    return index + 1


def read_liberty(path):
    tokens = liberty_tokens(open(path).read())
    root = Group("root", [])
    parse_group(tokens, 0, root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups in {path}")
    return libraries[0]


def numbers(values):
    return [float(value) for value in ",".join(item.strip('"') for item in values).split(",") if value.strip()]


def lookup(library, table, point):
    template = {group.name(): group for group in library.children("lu_table_template")}.get(table.name())
    axes = []
    for axis in (1, 2):
        index = table.attributes.get(f"index_{axis}") or (template.attributes.get(f"index_{axis}") if template else None)
        if index is None:
            break
        variable = template.value(f"variable_{axis}") if template else None
        if variable not in point:
            raise ValueError(f"table {table.kind} has the unexpected variable {variable}")
        axes.append((numbers(index), point[variable]))
    values = numbers(table.attributes["values"])

    def interpolate(positions, target):
        if len(positions) == 1:
            return 0, 0, 0.0
        upper = next((i for i, position in enumerate(positions) if position >= target), len(positions) - 1)
        upper = max(upper, 1)
        lower = upper - 1
        return lower, upper, (target - positions[lower]) / (positions[upper] - positions[lower])

    if not axes:
        return values[0]
    first_lower, first_upper, first_weight = interpolate(*axes[0])
    if len(axes) == 1:
        return values[first_lower] + first_weight * (values[first_upper] - values[first_lower])
    columns = len(axes[1][0])
    second_lower, second_upper, second_weight = interpolate(*axes[1])

    def row(i):
        start = values[i * columns + second_lower]
        return start + second_weight * (values[i * columns + second_upper] - start)

    return row(first_lower) + first_weight * (row(first_upper) - row(first_lower))


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pin.name())
            for bit in expand(match.group(1), int(match.group(2)), int(match.group(3))) if match else [pin.name()]:
                pins[bit] = pin
    return pins


def arcs(pin, timing_type, related=CLOCK):
    return [timing for timing in pin.children("timing")
            if timing.value("timing_type", "combinational") == timing_type and timing.value("related_pin") == related]


def read_port_timing(path):
    timing = {"load": {}, "through_late": {}, "through_early": {}}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "derate":
            continue
        if words[0] == "period":
            timing["period"] = float(words[1])
        elif words[0] == "load":
            timing["load"][words[1]] = float(words[2])
        elif words[0].startswith("through_"):
            timing[words[0]][(words[1], words[2])] = (float(words[3]), float(words[4]))
        else:
            timing.setdefault(words[0], {})[words[1]] = (float(words[2]), float(words[3]))
    if "period" not in timing or "clock_to_output_late" not in timing or "setup" not in timing:
        raise ValueError(f"{path} holds no period, clock-to-output or setup figures")
    return timing


def read_clock_report(path):
    insertion = {}
    for line in open(path):
        match = re.match(r"Clock (\w+) func: insertion ([\d.]+) / ([\d.]+) / ([\d.]+) ps", line)
        if match:
            insertion[match.group(1)] = float(match.group(4))
    if not insertion:
        raise ValueError(f"no functional insertion delays in {path}")
    return insertion


def read_route_timing(path):
    for line in open(path):
        match = re.match(r"func\s+(-?[\d.]+)\s", line)
        if match:
            return float(match.group(1))
    raise ValueError(f"no functional setup slack in {path}")


def within(model, block):
    fraction, floor = ARC_TOLERANCE
    return abs(model - block) <= max(fraction * abs(block), floor)


def delay_rows(library, pins, timing, group, port, name, found_arcs, figures):
    late = [arc for arc in found_arcs if "sdf_cond" not in arc.attributes]
    early = [arc for arc in found_arcs if "sdf_cond" in arc.attributes] or late
    if not late:
        return None
    # The top adds the model pin's own capacitance to the load
    load = timing["load"][port] + float(pins[port].value("capacitance", 0.0))
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
    rows = []
    for kind, chosen in (("late", late[0]), ("early", early[0])):
        if figures.get(kind) is None:
            continue
        for edge, table, block in zip(("rise", "fall"), ("cell_rise", "cell_fall"), figures[kind]):
            rows.append((group, port, f"{name} {kind}", edge, lookup(library, chosen.children(table)[0], point), block))
    return rows


def compare_arcs(library, pins, timing):
    rows = []
    missing = []
    for port, late in sorted(timing["clock_to_output_late"].items()):
        found = arcs(pins[port], "rising_edge") if port in pins else []
        compared = delay_rows(library, pins, timing, "clock to output", port, "clock to output", found,
                              {"late": late, "early": timing["clock_to_output_early"].get(port)})
        if compared is None:
            missing.append(("clock to output", port, "no arc"))
        else:
            rows.extend(compared)

    for (source, port), late in sorted(timing["through_late"].items()):
        found = arcs(pins[port], "combinational", source) if port in pins else []
        compared = delay_rows(library, pins, timing, "combinational", port, f"from {source}", found,
                              {"late": late, "early": timing["through_early"].get((source, port))})
        if compared is None:
            missing.append(("combinational", port, f"no arc from {source}"))
        else:
            rows.extend(compared)

    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    for kind, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
        for port, block in sorted(timing.get(kind, {}).items()):
            found = arcs(pins[port], timing_type) if port in pins else []
            if not found:
                missing.append(("setup and hold", port, f"no {kind} arc"))
                continue
            for edge, table, value in zip(("rise", "fall"), ("rise_constraint", "fall_constraint"), block):
                model = lookup(library, found[0].children(table)[0], point)
                rows.append(("setup and hold", port, kind, edge, model, value))
    return rows, missing


def write_table(path, library, corner, rows):
    order = TABLE_OUTPUTS + TABLE_INPUTS
    chosen = sorted((row for row in rows if row[1] in order), key=lambda row: order.index(row[1]))
    fraction, floor = ARC_TOLERANCE
    with open(path, "w") as table:
        table.write(f"{library.name()} against the block's own timing at {corner} (ps)\n"
                    f"Delays at an ideal clock edge and the port's load, checks at ideal slews, both without clock "
                    f"uncertainty\nTolerance {fraction:.0%} or {floor:g} ps, whichever is larger\n\n")
        table.write(f"{'Port':<15} {'Arc':<24} {'Edge':<5} {'Model':>8} {'Block':>8} {'Difference':>11}  Within\n")
        for _, port, arc, edge, model, block in chosen:
            table.write(f"{port:<15} {arc:<24} {edge:<5} {model:8.2f} {block:8.2f} {model - block:+11.2f}  "
                        f"{'yes' if within(model, block) else 'no'}\n")


def check_liberty(checker, corner, path, port_timing_path, rtl, unread, routed_clock, clock_to_output, tables):
    library = read_liberty(path)
    timing = read_port_timing(port_timing_path)
    cells = {cell.name(): cell for cell in library.children("cell")}
    checker.report(f"{corner} library", library.name() == f"{TOP}_{corner}" and TOP in cells,
                   f"library {library.name()}, cells {' '.join(sorted(cells))}, "
                   f"{library.value('nom_voltage')} V, {library.value('nom_temperature')} C")
    if TOP not in cells:
        return
    pins = liberty_pins(cells[TOP])

    expected = port_bits(rtl)
    found = {name: pin.value("direction") for name, pin in pins.items()}
    problems = compare_bits(expected, found)
    if CLOCK in pins and pins[CLOCK].value("clock") != "true":
        problems.append(f"{CLOCK} is not a clock")
    checker.report(f"{corner} pins", not problems, "; ".join(problems) or f"{len(found)} pins equal the RTL's ports")

    missing = []
    inputs = outputs = 0
    for bit, direction in sorted(expected.items()):
        if bit == CLOCK or bit not in pins or bit in unread:
            continue
        if direction == "input":
            if not arcs(pins[bit], "setup_rising") or not arcs(pins[bit], "hold_rising"):
                missing.append(f"{bit} has no setup and hold against {CLOCK}")
            inputs += 1
        else:
            if not arcs(pins[bit], "rising_edge"):
                missing.append(f"{bit} has no clock-to-output arc from {CLOCK}")
            outputs += 1
    checker.report(f"{corner} arcs", not missing,
                   "; ".join(missing[:8]) or f"{inputs} inputs with setup and hold, {outputs} outputs with clock to "
                   f"output, {len(unread & set(expected))} unread inputs left out")

    # Every arc against the block's own timing at this corner. A second arc with an sdf_cond carries the early times.
    rows, missing = compare_arcs(library, pins, timing)
    if tables:
        write_table(f"{tables}/arcs_{corner}.txt", library, corner, rows)
    for group in ("clock to output", "combinational", "setup and hold"):
        chosen = [row for row in rows if row[0] == group]
        wrong = [(port, detail) for kind, port, detail in missing if kind == group]
        wrong += [(port, f"{arc.removeprefix(group + ' ')} {edge} {model:.1f} ps, block {block:.1f} ps")
                  for _, port, arc, edge, model, block in chosen if not within(model, block)]
        for port, detail in wrong:
            checker.report(f"{corner} {group} {port}", False, detail)
        if not wrong and chosen:
            _, port, arc, edge, model, block = max(chosen, key=lambda row: abs(row[4] - row[5]))
            checker.report(f"{corner} {group}", True,
                           f"{len(chosen)} arcs of {len({row[1] for row in chosen})} pins match the block, the "
                           f"furthest {port} {arc.removeprefix(group + ' ')} {edge} ({model:.1f} ps, "
                           f"block {block:.1f} ps)")
    for _, port, arc, edge, model, _ in rows:
        if arc == "clock to output late" and edge == "rise":
            clock_to_output[corner][port] = model

    tree = [arc for arc in pins[CLOCK].children("timing") if arc.value("timing_type") == "max_clock_tree_path"] \
        if CLOCK in pins else []
    if not tree:
        checker.report(f"{corner} clock tree", False, "no max_clock_tree_path on clk")
    else:
        model_value = lookup(library, tree[0].children("cell_rise")[0], {"input_net_transition": 0.0})
        routed_value = routed_clock["insertion"][CLOCK_REPORT_CORNER[corner]]
        ratio = model_value / routed_value
        checker.report(f"{corner} clock tree", CLOCK_TREE_RATIO[0] <= ratio <= CLOCK_TREE_RATIO[1],
                       f"longest clock path {model_value:.1f} ps, routed {routed_value:.1f} ps, ratio {ratio:.2f} "
                       f"(from {CLOCK_TREE_RATIO[0]} to {CLOCK_TREE_RATIO[1]})")

    if corner == "ss":
        period = [arc for arc in pins[CLOCK].children("timing") if arc.value("timing_type") == "minimum_period"]
        if not period:
            checker.report(f"{corner} minimum period", False, "no minimum_period on clk")
        else:
            model_value = numbers(period[0].children("rise_constraint")[0].attributes["values"])[0]
            routed_value = timing["period"] - routed_clock["setup_slack"]
            checker.report(f"{corner} minimum period", abs(model_value - routed_value) <= PERIOD_TOLERANCE,
                           f"{model_value:.1f} ps, routed {routed_value:.1f} ps (period {timing['period']:.0f} ps "
                           f"less {routed_clock['setup_slack']} ps of slack)")


def check_corner_order(checker, clock_to_output):
    corners = [corner for corner in CORNER_ORDER if clock_to_output.get(corner)]
    wrong = []
    for slower, faster in zip(corners, corners[1:]):
        for port, value in sorted(clock_to_output[slower].items()):
            if port in clock_to_output[faster] and not value > clock_to_output[faster][port]:
                wrong.append(f"{port} {value:.1f} ps at {slower}, {clock_to_output[faster][port]:.1f} ps at {faster}")
    checker.report("corner order", not wrong,
                   "; ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else "")
                   or f"clock to output falls from {' to '.join(corners)} at every output")


def read_unread_inputs(path):
    settings = tomllib.load(open(path, "rb"))
    return {name for entry in settings.get("allow", []) if entry.get("what") == "unread_input"
            for name in entry.get("names", [])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL file with the top module")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die and pin layers")
    parser.add_argument("--clock-report", required=True, help="routed clock report")
    parser.add_argument("--route-timing", required=True, help="routed timing summary")
    parser.add_argument("--allow", required=True, help="sign-off configuration with the unread inputs")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--timing", nargs=3, action="append", required=True,
                        metavar=("CORNER", "LIBERTY", "PORT_TIMING"), help="corner (ss, tt, ff), model, port timing")
    parser.add_argument("--tables", help="folder for each corner's table of chosen arcs (arcs_CORNER.txt)")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        rtl = read_rtl_ports(arguments.rtl)
        die, def_pins = read_def_header(arguments.def_file)
        routed_clock = {"insertion": read_clock_report(arguments.clock_report),
                        "setup_slack": read_route_timing(arguments.route_timing)}
        unread = read_unread_inputs(arguments.allow)
    except Exception as error:
        print(f"FAIL inputs: cannot read them ({error})")
        return 1
    print(f"RTL: {len(rtl)} ports, {len(port_bits(rtl))} bits; die {die[2] - die[0]} x {die[3] - die[1]} um")

    checker.run("lef", check_lef, checker, arguments.lef, rtl, die, def_pins)
    checker.run("gds", check_gds, checker, arguments.gds, die)
    checker.run("netlist", check_netlist, checker, arguments.netlist, rtl)
    checker.run("spef", check_spef, checker, arguments.spef, rtl)
    clock_to_output = {}
    for corner, liberty, port_timing in arguments.timing:
        if corner not in CLOCK_REPORT_CORNER:
            checker.report(f"{corner} liberty", False, f"unknown corner, expected one of {' '.join(CORNER_ORDER)}")
            continue
        clock_to_output[corner] = {}
        checker.run(f"{corner} liberty", check_liberty, checker, corner, liberty, port_timing, rtl, unread,
                    routed_clock, clock_to_output, arguments.tables)
    checker.run("corner order", check_corner_order, checker, clock_to_output)
    print(f"Views check: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
