#!/usr/bin/env python3
"""Holds the spare cells of a routed acc_slice DEF to the spare plan: count, Vt, ties, loads and scan hook-up."""

import argparse
import re
import sys
import time
from collections import defaultdict

KIND_FAMILIES = {
    "flop": "SDFH",
    "inverter": "INV",
    "buffer": "BUF",
    "nand2": "NAND2",
    "nor2": "NOR2",
    "aoi22": "AOI22",
    "oai22": "OAI22",
    "nand4": "NAND4",
    "nor4": "NOR4",
    "tie": "TIELO",
}
LVT_SUFFIX = "_ASAP7_75t_L"
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
SCAN_INPUT_PORT = re.compile(r"^scan_in(\[\d+\])?$")
BUFFER_FAMILIES = {"BUF", "HB1", "HB2", "HB3", "HB4"}
CLOCK_TREE_FAMILIES = BUFFER_FAMILIES | {"INV", "CKINVDC"}
CLOCK_GATE_FAMILY = "ICG"
FAMILY = re.compile(r"^([A-Z][A-Z0-9]*?)x(?:p?\d)")
SPARE_NAME = re.compile(r"^spare_([^_]+)_(\w+)$")
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "ANALOG", "SCAN", "RESET", "TIEOFF"}
MAX_STAGES = 64


class CheckError(Exception):
    pass


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else None


# Plan
def read_plan(path):
    kinds, plan = None, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "region":
                if kinds is not None:
                    raise CheckError(f"{path}:{number}: second header line")
                kinds = words[1:]
                unknown = [kind for kind in kinds if kind not in KIND_FAMILIES]
                if unknown or len(set(kinds)) != len(kinds) or not kinds:
                    raise CheckError(f"{path}:{number}: bad kinds in header: {' '.join(kinds)}")
                continue
            if kinds is None:
                raise CheckError(f"{path}:{number}: region line before the header")
            if len(words) != len(kinds) + 1 or not all(word.isdigit() for word in words[1:]):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            if words[0] in plan:
                raise CheckError(f"{path}:{number}: region {words[0]} given twice")
            plan[words[0]] = dict(zip(kinds, map(int, words[1:])))
    if kinds is None or not plan:
        raise CheckError(f"{path}: no header or no regions")
    return kinds, plan


# Cell pins
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = block = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                where = f"{path}:{number}"
                if macro is None:
                    # PROPERTYDEFINITIONS also has lines that begin with MACRO, but they end with ';'
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = words[1]
                        pins = masters.setdefault(macro, {})
                    continue
                if block:
                    if words == ["END"]:
                        block = None
                    continue
                if words[0] in ("PORT", "OBS") and len(words) == 1:
                    block = words[0]
                elif pin is None and words[0] == "PIN":
                    if len(words) != 2:
                        raise CheckError(f"{where}: cannot read '{line.strip()}'")
                    pin = words[1]
                    pins[pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "END" and len(words) == 2 and words[1] == (pin or macro):
                    if pin is None:
                        macro = None
                    else:
                        if pins[pin]["direction"] is None:
                            raise CheckError(f"{where}: pin {pin} of {macro} has no DIRECTION")
                        pin = None
                elif words[0] == "END":
                    raise CheckError(f"{where}: unexpected '{line.strip()}' in {macro}")
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    value = words[1] if len(words) > 1 else ""
                    allowed = DIRECTIONS if words[0] == "DIRECTION" else USES
                    if value not in allowed or words[-1] != ";":
                        raise CheckError(f"{where}: cannot read '{line.strip()}'")
                    pins[pin][words[0].lower()] = value
        if macro is not None:
            raise CheckError(f"{path}: MACRO {macro} has no END")
    if not masters:
        raise CheckError("no MACRO in the LEFs")
    return masters


# Layout
class Layout:
    def __init__(self):
        self.components = {}
        self.nets = {}
        self.pin_nets = {}


def header_count(words, where):
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise CheckError(f"{where}: cannot read '{' '.join(words)}'")
    return int(words[1])


def read_components(layout, lines, path, expected):
    pending = []
    for number, line in lines:
        if not pending and line.split()[:2] == ["END", "COMPONENTS"]:
            if len(layout.components) != expected:
                raise CheckError(f"{path}:{number}: COMPONENTS says {expected}, found {len(layout.components)}")
            return
        segments = line.split(";")
        for index, segment in enumerate(segments):
            pending += segment.split()
            if index == len(segments) - 1:
                break
            if len(pending) < 3 or pending[0] != "-" or pending[2].startswith("+"):
                raise CheckError(f"{path}:{number}: cannot read component '{' '.join(pending)[:100]}'")
            if pending[1] in layout.components:
                raise CheckError(f"{path}:{number}: component {pending[1]} given twice")
            layout.components[pending[1]] = pending[2]
            pending = []
    raise CheckError(f"{path}: no END COMPONENTS")


def add_connection(layout, net, words, where):
    if len(words) < 2 or (len(words) > 2 and words[2] != "+"):
        raise CheckError(f"{where}: cannot read connection '( {' '.join(words)} )' of net {net}")
    inst, pin = words[0], words[1]
    if inst == "*":
        raise CheckError(f"{where}: wildcard connection in net {net}")
    key = (None if inst == "PIN" else inst, pin)
    if key in layout.pin_nets:
        raise CheckError(f"{where}: {inst} {pin} is on nets {layout.pin_nets[key]} and {net}")
    layout.pin_nets[key] = net
    layout.nets[net].append(key)


def read_nets(layout, lines, path, expected):
    # Only the connections at the head of each net are split into words. The routing that follows is skipped
    # line by line up to the ';' that ends the net, which keeps a 100 MB DEF to a few seconds.
    net = None
    routing = False
    connection = None
    for number, line in lines:
        if routing:
            if ";" in line:
                if not line.rstrip().endswith(";"):
                    raise CheckError(f"{path}:{number}: text after ';' in net {net}")
                routing, net = False, None
            elif line.lstrip().startswith("- "):
                raise CheckError(f"{path}:{number}: net {net} has no ';'")
            continue

        words = line.split()
        if net is None:
            if not words:
                continue
            if words[:2] == ["END", "NETS"]:
                if len(layout.nets) != expected:
                    raise CheckError(f"{path}:{number}: NETS says {expected}, found {len(layout.nets)}")
                return
            if words[0] != "-" or len(words) < 2:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()[:100]}'")
            net = words[1]
            if net in layout.nets:
                raise CheckError(f"{path}:{number}: net {net} given twice")
            layout.nets[net] = []
            words = words[2:]

        for index, word in enumerate(words):
            if connection is not None:
                if word == ")":
                    add_connection(layout, net, connection, f"{path}:{number}")
                    connection = None
                else:
                    connection.append(word)
            elif word == "(":
                connection = []
            elif word == ";":
                if index != len(words) - 1:
                    raise CheckError(f"{path}:{number}: text after ';' in net {net}")
                net = None
                break
            elif word == "+":
                if words[-1] == ";":
                    net = None
                else:
                    routing = True
                break
            else:
                raise CheckError(f"{path}:{number}: cannot read '{word}' in net {net}")
    raise CheckError(f"{path}: no END NETS")


def read_def(path):
    layout = Layout()
    found = set()
    with open(path, errors="replace") as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0] not in ("COMPONENTS", "NETS"):
                continue
            if words[0] in found:
                raise CheckError(f"{path}:{number}: second {words[0]} section")
            found.add(words[0])
            expected = header_count(words, f"{path}:{number}")
            if words[0] == "COMPONENTS":
                read_components(layout, lines, path, expected)
            else:
                read_nets(layout, lines, path, expected)
    for section in ("COMPONENTS", "NETS"):
        if section not in found:
            raise CheckError(f"{path}: no {section} section")
    return layout


def read_used(path):
    names = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise CheckError(f"{path}:{number}: one name a line, found '{line.strip()}'")
            names.update(words)
    return names


# Spare name
def split_name(name, kinds):
    match = SPARE_NAME.match(name)
    if not match:
        return None, None
    region, rest = match.groups()
    for kind in sorted(kinds, key=len, reverse=True):
        if rest.startswith(kind) and rest[len(kind):].isdigit():
            return region, kind
    return region, None


class Checker:
    def __init__(self, kinds, plan, masters, layout):
        self.kinds = kinds
        self.plan = plan
        self.masters = masters
        self.layout = layout
        self.fails = []
        self.buffered_links = []
        self.spares = {}
        self.found = defaultdict(int)
        self.in_use = {}

    def fail(self, text):
        self.fails.append(f"FAIL {text}")

    def master(self, inst):
        name = self.layout.components.get(inst)
        if name is None:
            raise CheckError(f"net pin on {inst}, which is not in COMPONENTS")
        if name not in self.masters:
            raise CheckError(f"{inst}: master {name} is not in the LEFs")
        return name

    def pin(self, inst, pin):
        pins = self.masters[self.master(inst)]
        if pin not in pins:
            raise CheckError(f"{inst}: {self.layout.components[inst]} has no pin {pin}")
        return pins[pin]

    def is_output(self, key):
        inst, pin = key
        return inst is not None and self.pin(inst, pin)["direction"] == "OUTPUT"

    def net_of(self, inst, pin):
        return self.layout.pin_nets.get((inst, pin))

    def others(self, net, key):
        return [other for other in self.layout.nets[net] if other != key]

    def signal_pins(self, inst, direction):
        return [name for name, pin in self.masters[self.master(inst)].items()
                if pin["direction"] == direction and pin["use"] in ("SIGNAL", "CLOCK")]

    @staticmethod
    def text(key):
        inst, pin = key
        return f"port {pin}" if inst is None else f"{inst} {pin}"

    def texts(self, keys, limit=4):
        words = [self.text(key) for key in keys[:limit]]
        if len(keys) > limit:
            words.append(f"and {len(keys) - limit} more")
        return ", ".join(words)

    # Names, count, master and Vt
    def collect(self):
        for inst, master in self.layout.components.items():
            if not inst.startswith("spare_"):
                continue
            region, kind = split_name(inst, self.kinds)
            if region is None:
                self.fail(f"{inst} name: not spare_<region>_<kind><index>")
                continue
            if region not in self.plan:
                self.fail(f"{inst} name: region {region} is not in the plan")
                continue
            if kind is None:
                self.fail(f"{inst} name: no kind of the plan followed by an index")
                continue
            self.master(inst)
            self.spares[inst] = (region, kind)
            self.found[region, kind] += 1
            if family(master) != KIND_FAMILIES[kind]:
                self.fail(f"{inst} master: {master} is not a {kind} ({KIND_FAMILIES[kind]}*)")
            if not master.endswith(LVT_SUFFIX):
                self.fail(f"{inst} not LVT: {master}")

        for inst, pin in self.layout.pin_nets:
            if inst in self.spares:
                self.pin(inst, pin)

        for region, counts in self.plan.items():
            for kind, planned in counts.items():
                if self.found[region, kind] != planned:
                    self.fail(f"count {region} {kind}: planned {planned}, found {self.found[region, kind]}")

    # Ties
    def tie_nets(self):
        nets = defaultdict(set)
        for inst, (region, kind) in self.spares.items():
            if kind == "tie":
                for pin in self.signal_pins(inst, "OUTPUT"):
                    net = self.net_of(inst, pin)
                    if net is not None:
                        nets[region].add(net)
        return nets

    def tie_load(self, key, region):
        inst, pin = key
        if inst not in self.spares or self.spares[inst][0] != region:
            return False
        if self.spares[inst][1] == "flop":
            return pin == "D"
        if self.spares[inst][1] == "tie":
            return False
        return pin in self.signal_pins(inst, "INPUT")

    # A spare in use gets the reasons why, and is held to the rules only when it is not on the used list
    def check_gates(self, ties, used):
        for inst, (region, kind) in sorted(self.spares.items()):
            if kind == "flop":
                continue
            reasons = []
            if kind == "tie":
                for pin in self.signal_pins(inst, "OUTPUT"):
                    net = self.net_of(inst, pin)
                    if net is None:
                        continue
                    foreign = [key for key in self.others(net, (inst, pin)) if not self.tie_load(key, region)]
                    if foreign:
                        reasons.append((f"tie net {net}",
                                        f"loads {self.texts(foreign)}, not only {region} spare inputs"))
            else:
                for pin in sorted(self.signal_pins(inst, "INPUT")):
                    net = self.net_of(inst, pin)
                    if net is None:
                        reasons.append((f"input {pin}", "unconnected"))
                    elif net not in ties[region]:
                        reasons.append((f"input {pin}", f"on net {net}, not a {region} tie net"))
                for pin in sorted(self.signal_pins(inst, "OUTPUT")):
                    net = self.net_of(inst, pin)
                    loads = self.others(net, (inst, pin)) if net is not None else []
                    if loads:
                        reasons.append((f"output {pin}", f"net {net} loads {self.texts(loads)}"))
            self.settle(inst, reasons, used)

    def settle(self, inst, reasons, used):
        if reasons:
            self.in_use[inst] = reasons
        if inst in used:
            return
        for subject, detail in reasons:
            self.fail(f"{inst} {subject}: {detail}")

    # Flops
    def trace_back(self, net, through, start):
        path = []
        for _ in range(MAX_STAGES):
            if net is None:
                return None, path, "unconnected"
            drivers = [key for key in self.layout.nets[net] if self.is_output(key)]
            if not drivers:
                ports = [key for key in self.layout.nets[net] if key[0] is None]
                if len(ports) == 1:
                    return ports[0], path, None
                return None, path, f"net {net} has no driver"
            if len(drivers) > 1:
                return None, path, f"net {net} has {len(drivers)} drivers"
            inst, pin = drivers[0]
            cell = family(self.master(inst))
            if cell not in through or inst in path:
                return drivers[0], path, None
            inputs = self.signal_pins(inst, "INPUT")
            if len(inputs) != 1:
                return drivers[0], path, None
            path.append(inst)
            net = self.net_of(inst, inputs[0])
        return None, path, f"more than {MAX_STAGES} stages from {start}"

    def check_clock(self, inst):
        source, path, problem = self.trace_back(self.net_of(inst, "CLK"), CLOCK_TREE_FAMILIES, inst)
        if problem:
            return problem
        if source[0] is None:
            return None if source[1] == CLOCK_PORT else f"reaches port {source[1]}, not {CLOCK_PORT}"
        master = self.layout.components[source[0]]
        if family(master) == CLOCK_GATE_FAMILY:
            return f"gated by {source[0]} ({master})"
        return f"driven by {source[0]} ({master}), not a clock buffer or inverter"

    def check_scan_enable(self, inst):
        source, path, problem = self.trace_back(self.net_of(inst, "SE"), BUFFER_FAMILIES, inst)
        if problem:
            return problem
        if source[0] is None and source[1] == SCAN_ENABLE_PORT:
            return None
        return f"driven by {self.text(source)}, not from port {SCAN_ENABLE_PORT}"

    def check_scan_input(self, inst):
        source, path, problem = self.trace_back(self.net_of(inst, "SI"), BUFFER_FAMILIES, inst)
        if problem:
            return problem
        if source[0] is None and SCAN_INPUT_PORT.match(source[1]):
            return None
        if source[0] is not None and family(self.layout.components[source[0]]) == "SDFH" and source[1] == "QN":
            return None
        return f"driven by {self.text(source)}, not by a scan flop or a scan input"

    def check_scan_output(self, inst):
        key = (inst, "QN")
        net = self.net_of(*key)
        path = []
        for _ in range(MAX_STAGES):
            if net is None:
                return "unconnected" if not path else f"{path[-1]} output is unconnected"
            loads = self.others(net, key)
            if len(loads) != 1:
                where = f" after {' -> '.join(path)}" if path else ""
                return f"net {net}{where} loads {self.texts(loads) or 'nothing'}, not exactly one scan input"
            load = loads[0]
            if load[0] is None:
                return f"reaches port {load[1]}"
            master = self.layout.components[load[0]]
            cell = family(self.master(load[0]))
            if cell == "SDFH" and load[1] == "SI" and load[0] != inst:
                if path:
                    self.buffered_links.append(f"{inst} QN -> {' -> '.join(path)} -> {load[0]} SI")
                return None
            outputs = self.signal_pins(load[0], "OUTPUT")
            if cell not in BUFFER_FAMILIES or len(outputs) != 1 or load[0] in path:
                return f"net {net} loads {self.text(load)} ({master}), not a scan input"
            path.append(load[0])
            key = (load[0], outputs[0])
            net = self.net_of(*key)
        return f"more than {MAX_STAGES} buffers after QN"

    def check_flops(self, ties, used):
        for inst, (region, kind) in sorted(self.spares.items()):
            if kind != "flop":
                continue
            reasons = []
            net = self.net_of(inst, "D")
            if net is None:
                reasons.append(("input D", "unconnected"))
            elif net not in ties[region]:
                reasons.append(("input D", f"on net {net}, not a {region} tie net"))
            problem = self.check_scan_output(inst)
            if problem:
                reasons.append(("output QN", problem))
            self.settle(inst, reasons, used)

            for pin, check in (("CLK", self.check_clock), ("SE", self.check_scan_enable),
                               ("SI", self.check_scan_input)):
                problem = check(inst)
                if problem:
                    self.fail(f"{inst} {pin}: {problem}")

    # Used list against the spares in use
    def check_used(self, used):
        for inst in sorted(used):
            if inst not in self.spares:
                self.fail(f"{inst} listed as used: not a spare of the layout")
            elif inst not in self.in_use:
                self.fail(f"{inst} listed as used: tied and unloaded")
        for inst, reasons in sorted(self.in_use.items()):
            if inst not in used:
                subject, detail = reasons[0]
                self.fail(f"{inst} used but not listed: {subject} {detail}")

    def run(self, used):
        self.collect()
        ties = self.tie_nets()
        self.check_gates(ties, used or set())
        self.check_flops(ties, used or set())
        if used is not None:
            self.check_used(used)


# Report
def table(title, rows, columns, cell):
    print(title)
    widths = [max(len("region"), *(len(row) for row in rows))] + [max(len(column), 5) for column in columns]
    print("  ".join(text.ljust(width) for text, width in zip(["region", *columns], widths)).rstrip())
    for row in rows:
        texts = [row] + [cell(row, column) for column in columns]
        print("  ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip())


def report(checker, arguments, used, elapsed):
    kinds, plan = checker.kinds, checker.plan
    print(f"Spare check of {arguments.def_path} against {arguments.plan}")

    columns = kinds + ["total"]

    def found(region, kind):
        if kind == "total":
            number = sum(checker.found[region, other] for other in kinds)
            planned = sum(plan[region].values())
        else:
            number, planned = checker.found[region, kind], plan[region][kind]
        return str(number) if number == planned else f"{number}/{planned}"

    table("Spares found (found/planned where they differ from the plan)", list(plan), columns, found)

    if checker.buffered_links:
        print(f"Scan links through buffers: {len(checker.buffered_links)}")
        for link in checker.buffered_links:
            print(f"  {link}")

    if used is not None:
        counts = defaultdict(int)
        for inst in checker.in_use:
            counts[checker.spares[inst]] += 1
        regions = [region for region in plan if any(counts[region, kind] for kind in kinds)]
        print(f"Spares in use: {len(checker.in_use)} ({len(used)} listed in {arguments.used})")
        if regions:
            table("Spares in use by region and kind", regions, columns,
                  lambda region, kind: str(sum(counts[region, other] for other in kinds) if kind == "total"
                                           else counts[region, kind] or "."))
            for inst in sorted(checker.in_use):
                subject, detail = checker.in_use[inst][0]
                print(f"  {inst}: {subject} {detail}")

    for line in checker.fails:
        print(line)
    print(f"Checked {len(checker.spares)} spares in {elapsed:.1f} s")
    print(f"spare check: FAIL ({len(checker.fails)})" if checker.fails else "spare check: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="spare plan, one region a line")
    parser.add_argument("--def", dest="def_path", metavar="DEF", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, action="extend", nargs="+", help="cell LEFs")
    parser.add_argument("--used", help="spares that a metal ECO used, one name a line")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        kinds, plan = read_plan(arguments.plan)
        masters = read_lefs(arguments.lef)
        used = read_used(arguments.used) if arguments.used else None
        layout = read_def(arguments.def_path)
        checker = Checker(kinds, plan, masters, layout)
        checker.run(used)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"spare check: cannot run: {error}", file=sys.stderr)
        return 2
    report(checker, arguments, used, time.monotonic() - start)
    return 1 if checker.fails else 0


if __name__ == "__main__":
    sys.exit(main())
