#!/usr/bin/env python3
"""Wires of two DEFs compared net by net and layer by layer, apart from the nets that an ECO changed."""

import argparse
import collections
import re
import sys

LAYER = re.compile(r"^(?:\+ )?(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\S+)")


def read_wires(path, section):
    """Routing of each net in a DEF section, as a sorted list of its elements by layer."""
    wires = {}
    inside = False
    name = None
    with open(path) as file:
        for raw in file:
            line = raw.strip()
            if line.startswith(f"{section} "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith(f"END {section}"):
                break
            if line.startswith("- "):
                name = line.split()[1]
                wires[name] = collections.defaultdict(list)
                continue
            match = LAYER.match(line)
            if match and name is not None:
                element = re.sub(r"^(?:\+ )?(?:ROUTED|NEW|FIXED|COVER)\s+", "", line).rstrip(" ;")
                wires[name][match.group(1)].append(element)
    if not wires:
        raise ValueError(f"{path}: no {section} section")
    return {name: {layer: sorted(elements) for layer, elements in layers.items()} for name, layers in wires.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changes", required=True, help="the ECO's list of changed nets (lines 'net NAME')")
    options = parser.parse_args()

    changed = set()
    with open(options.changes) as file:
        for line in file:
            words = line.split()
            if len(words) == 2 and words[0] == "net":
                changed.add(words[1])
    if not changed:
        print("FAIL no changed nets listed in", options.changes)
        return 1

    status = 0
    for section in ("NETS", "SPECIALNETS"):
        try:
            before = read_wires(options.before, section)
            after = read_wires(options.after, section)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        moved = collections.Counter()
        nets = 0
        for name, layers in before.items():
            if name in changed or name not in after:
                continue
            other = after[name]
            layers_moved = [layer for layer in set(layers) | set(other) if layers.get(layer) != other.get(layer)]
            if layers_moved:
                nets += 1
                moved.update(layers_moved)
        rerouted = sum(1 for name in changed if name in after and name in before and before[name] != after[name])
        added = sum(1 for name in after if name not in before)
        removed = sum(1 for name in before if name not in after)
        print(f"{section}: {len(changed & set(after)) if section == 'NETS' else 0} changed nets "
              f"({rerouted} rerouted, {added} new, {removed} removed); other nets moved: {nets}")
        for layer in sorted(moved, key=lambda name: (len(name), name)):
            print(f"  {layer}: {moved[layer]} other nets")
    return status


if __name__ == "__main__":
    sys.exit(main())
