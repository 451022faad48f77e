#!/usr/bin/env python3
"""Copy of a spare DEF with one spare cell broken, for the bad cases of the spare check."""

import argparse
import sys

CASES = {
    "tied_input": "input A of spare_lane1_nand20 moved from its tie net to a functional net",
    "missing_inverter": "spare_lane1_inverter0 deleted, with its net pins",
    "loaded_nor4": "output Y of spare_lane1_nor40 drives input B of a functional NAND2",
}


class EditError(Exception):
    pass


# Heads of components and nets
def scan(path):
    components, nets = {}, {}
    section, net, routing = None, None, False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if section is None:
                if words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                continue
            if words == ["END", section]:
                section = None
            elif section == "COMPONENTS":
                if words[:1] == ["-"]:
                    components[words[1]] = words[2]
            elif routing:
                routing = ";" not in line
            else:
                if words[:1] == ["-"]:
                    net = words[1]
                    nets[net] = []
                    words = words[2:]
                head, routing = split_head(words)
                nets[net] += pairs(head)
    return components, nets


def split_head(words):
    for index, word in enumerate(words):
        if word in ("+", ";"):
            return words[:index], word == "+" and words[-1] != ";"
    return words, False


def pairs(words):
    return [(words[index + 1], words[index + 2]) for index, word in enumerate(words) if word == "("]


def net_of(nets, key):
    for net, keys in nets.items():
        if key in keys:
            return net
    return None


# Edits by case
def plan_edits(case, components, nets):
    def functional(prefix):
        names = sorted(name for name, master in components.items()
                       if master.startswith(prefix) and not name.startswith("spare_"))
        if not names:
            raise EditError(f"no functional {prefix} cell")
        return names[0]

    def spare(name):
        if name not in components:
            raise EditError(f"{name} is not in the DEF")
        return name

    edits = {"drop_components": set(), "drop_pins": set(), "add_pins": {}, "add_nets": []}
    if case == "tied_input":
        key = (spare("spare_lane1_nand20"), "A")
        target = net_of(nets, (functional("NAND2"), "A"))
        if net_of(nets, key) is None or target is None:
            raise EditError("spare_lane1_nand20 A or the functional NAND2 input is not on a net")
        edits["drop_pins"].add(key)
        edits["add_pins"][target] = [key]
    elif case == "missing_inverter":
        name = spare("spare_lane1_inverter0")
        edits["drop_components"].add(name)
        edits["drop_pins"].update(key for keys in nets.values() for key in keys if key[0] == name)
    elif case == "loaded_nor4":
        output = (spare("spare_lane1_nor40"), "Y")
        load = (functional("NAND2"), "B")
        if net_of(nets, load) is None:
            raise EditError(f"{load[0]} B is not on a net")
        edits["drop_pins"].add(load)
        net = net_of(nets, output)
        if net is None:
            edits["add_nets"].append(("spare_lane1_nor40_Y", [output, load]))
        else:
            edits["add_pins"][net] = [load]
    return edits


def connections(keys):
    return " ".join(f"( {'PIN' if inst is None else inst} {pin} )" for inst, pin in keys)


# Copy with the edits
def write(source, out, edits, components, nets):
    dropped_nets = {net for net, keys in nets.items()
                    if keys and all(key in edits["drop_pins"] for key in keys) and net not in edits["add_pins"]}
    component_count = len(components) - len(edits["drop_components"])
    net_count = len(nets) - len(dropped_nets) + len(edits["add_nets"])

    section, net, routing, skipping = None, None, False, False
    with open(source) as stream, open(out, "w") as sink:
        for line in stream:
            words = line.split()
            if section is None:
                if words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                    line = f"{section} {component_count if section == 'COMPONENTS' else net_count} ;\n"
                sink.write(line)
                continue

            if words == ["END", section]:
                if section == "NETS":
                    for name, keys in edits["add_nets"]:
                        sink.write(f"    - {name} {connections(keys)} + USE SIGNAL ;\n")
                section = None
            elif skipping:
                skipping = ";" not in line
                continue
            elif section == "COMPONENTS":
                if words[:1] == ["-"] and words[1] in edits["drop_components"]:
                    skipping = ";" not in line
                    continue
            elif routing:
                routing = ";" not in line
            else:
                first = words[:1] == ["-"]
                if first:
                    net = words[1]
                    words = words[2:]
                    if net in dropped_nets:
                        skipping = ";" not in line
                        continue
                head, routing = split_head(words)
                keys = [key for key in pairs(head) if key not in edits["drop_pins"]]
                if first:
                    keys += edits["add_pins"].get(net, [])
                if keys == pairs(head):
                    sink.write(line)
                    continue
                text = " ".join(filter(None, [connections(keys), " ".join(words[len(head):])]))
                if first:
                    line = f"    - {net} {text}".rstrip() + "\n"
                elif text:
                    line = f"      {text}\n"
                else:
                    continue
            sink.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("source", help="good spare DEF")
    parser.add_argument("out", help="broken copy")
    arguments = parser.parse_args()

    try:
        components, nets = scan(arguments.source)
        if not components or not nets:
            raise EditError(f"{arguments.source}: no COMPONENTS or no NETS")
        edits = plan_edits(arguments.case, components, nets)
        write(arguments.source, arguments.out, edits, components, nets)
    except (EditError, OSError) as error:
        print(f"edit_def: {error}", file=sys.stderr)
        return 1
    print(f"edit_def: {arguments.case}: {CASES[arguments.case]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
