#!/usr/bin/env python3
"""Scan chains of a flat gate netlist: expected lengths for the shift testbench, and broken copies."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_GATE = re.compile(r"^scan_chain\d+_out_gate$")
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.DOTALL)
KEYWORDS = ("input", "output", "inout", "wire", "module", "supply0", "supply1", "reg")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.sinks = defaultdict(list)
        self.alias = {}
        self.parse()

    def parse(self):
        text = self.text
        if len(re.findall(r"^\s*module\s", text, re.MULTILINE)) != 1:
            raise NetlistError("expected exactly one module (a flat netlist)")
        position = 0
        for match in re.finditer(r";", text):
            start, end = position, match.start()
            position = match.end()
            body = re.sub(r"//[^\n]*", "", text[start:end]).strip()
            if not body:
                continue
            word = body.split()[0]
            if word in KEYWORDS:
                continue
            if word == "assign":
                assign = ASSIGN.match(body)
                if not assign:
                    raise NetlistError(f"cannot read: {body[:80]}")
                self.alias[assign.group(2)] = assign.group(1)
                continue
            statement = STATEMENT.match(body)
            if not statement:
                raise NetlistError(f"cannot read: {body[:80]}")
            master, name, connections = statement.groups()
            pins = {pin: net for pin, net in CONNECTION.findall(connections)}
            if not pins and connections.strip():
                raise NetlistError(f"cannot read the pins of {name}")
            offset = text.find(connections, start, end)
            if offset < 0:
                raise NetlistError(f"cannot place the pins of {name}")
            self.instances[name] = Instance(master, name, pins, offset, offset + len(connections))
            for pin, net in pins.items():
                if pin in ("A", "SI"):
                    self.sinks[net].append((name, pin))
        if re.sub(r"//[^\n]*", "", text[position:]).split() != ["endmodule"]:
            raise NetlistError("the netlist does not end with endmodule")

    def scan_flops(self):
        return [inst for inst in self.instances.values() if SCAN_FLOP.match(inst.master)]

    def output_gate(self, inst):
        """The AND with scan_en in front of a scan output passes the chain unchanged while scan_en is high."""
        return bool(OUTPUT_GATE.match(inst.name.lstrip("\\"))) and inst.master.startswith("AND2")

    def next_stops(self, net):
        """Scan inputs and scan outputs reachable from a net through repeaters, with the repeaters and inversions."""
        stops = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, repeaters, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            port = self.alias.get(current, current)
            if re.fullmatch(r"scan_out\[\d+\]", port):
                stops.append(("port", port, repeaters, inversions))
            for name, pin in self.sinks.get(current, []):
                inst = self.instances[name]
                if pin == "SI" and SCAN_FLOP.match(inst.master):
                    stops.append(("flop", name, repeaters, inversions))
                elif pin == "A" and "Y" in inst.pins and (REPEATER.match(inst.master) or self.output_gate(inst)):
                    inverting = bool(INVERTER.match(inst.master))
                    pending.append((inst.pins["Y"], repeaters + 1, inversions + inverting))
        return stops

    def trace(self, chain):
        """Flops of one chain from its scan input, the repeaters and inverters between them, and why it stopped."""
        flops = []
        repeaters = 0
        inversions = 0
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                place = f"after {flops[-1]}" if flops else f"at scan_in[{chain}]"
                reason = "no scan input or output" if not stops else f"{len(stops)} branches"
                return flops, repeaters, inversions, f"stops {place}: {reason}"
            kind, name, step_repeaters, step_inversions = stops[0]
            repeaters += step_repeaters
            inversions += step_inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    return flops, repeaters, inversions, f"ends at {name}"
                return flops, repeaters, inversions, None
            if name in visited:
                return flops, repeaters, inversions, f"loops back to {name}"
            visited.add(name)
            flops.append(name)
            net = self.instances[name].pins.get("QN")
            if net is None:
                return flops, repeaters, inversions, f"{name} has no QN connection"


def expected_lengths(count, chains):
    """Stitching cuts the flops, sorted by location, into bands of equal count."""
    return [(chain + 1) * count // chains - chain * count // chains for chain in range(chains)]


def command_chains(arguments):
    netlist = Netlist(arguments.netlist)
    count = len(netlist.scan_flops())
    if count < arguments.chains:
        raise NetlistError(f"{count} scan flops for {arguments.chains} chains")
    lengths = expected_lengths(count, arguments.chains)
    inverts = []
    problems = 0
    print(f"{count} scan flops in {arguments.netlist}")
    print(f"{'chain':>5}  {'expected':>8}  {'traced':>6}  {'repeaters':>9}  {'inverters':>9}  polarity")
    for chain, length in enumerate(lengths):
        flops, repeaters, inversions, stop = netlist.trace(chain)
        inverting = (length + inversions) % 2
        inverts.append(inverting)
        note = "" if stop is None else f"  ({stop})"
        if stop is not None or len(flops) != length:
            problems += 1
        print(f"{chain:>5}  {length:>8}  {len(flops):>6}  {repeaters:>9}  {inversions:>9}  "
              f"{'inverted' if inverting else 'true'}{note}")
    if problems:
        print(f"{problems} of {arguments.chains} chains differ from the stitching rule, see the shift simulation")
    with open(arguments.package, "w") as handle:
        handle.write("package scan_chains_pkg;\n")
        handle.write("  timeunit 1ns;\n  timeprecision 1ps;\n")
        handle.write(f"  localparam int CHAINS = {arguments.chains};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"  localparam bit INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
        handle.write("endpackage\n")
    return 0


def read_case(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "swap" and len(words) == 5:
                edits.append(("swap", [int(word) for word in words[1:]]))
            elif words[0] == "tie" and len(words) == 4 and words[3] in ("0", "1"):
                edits.append(("tie", [int(word) for word in words[1:]]))
            else:
                raise NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not edits:
        raise NetlistError(f"{path}: no edit")
    return edits


def command_break(arguments):
    netlist = Netlist(arguments.netlist)
    chains = {}

    def flop(chain, position):
        if chain not in chains:
            flops, _, _, stop = netlist.trace(chain)
            if stop is not None:
                raise NetlistError(f"chain {chain} of the source netlist {stop}")
            chains[chain] = flops
        if not 0 <= position < len(chains[chain]):
            raise NetlistError(f"chain {chain} has no flop {position}")
        return netlist.instances[chains[chain][position]]

    replacements = {}
    for kind, values in read_case(arguments.case):
        if kind == "swap":
            first = flop(values[0], values[1])
            second = flop(values[2], values[3])
            replacements[first.name] = second.pins["SI"]
            replacements[second.name] = first.pins["SI"]
            print(f"swapped the scan inputs of {first.name} and {second.name}")
        else:
            target = flop(values[0], values[1])
            replacements[target.name] = f"1'b{values[2]}"
            print(f"tied the scan input of {target.name} to {values[2]}")

    # Edit from the end of the file, so the earlier offsets stay valid
    text = netlist.text
    for name in sorted(replacements, key=lambda name: netlist.instances[name].start, reverse=True):
        inst = netlist.instances[name]
        connections = text[inst.start:inst.end]
        edited, done = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", lambda _: f".SI({replacements[name]})", connections)
        if done != 1:
            raise NetlistError(f"{name}: no single SI connection")
        text = text[:inst.start] + edited + text[inst.end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains", help="trace the chains and write the testbench package")
    chains.add_argument("netlist")
    chains.add_argument("--chains", type=int, default=8)
    chains.add_argument("--package", required=True)
    broken = commands.add_parser("break", help="write a copy with the edits of a case file")
    broken.add_argument("netlist")
    broken.add_argument("--case", required=True)
    broken.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return command_chains(arguments) if arguments.command == "chains" else command_break(arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
