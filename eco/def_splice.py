#!/usr/bin/env python3
"""Splices the wiring of a metal-only ECO's changed nets from the scratch routing into the patched DEF."""

import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_nets(path):
    """Returns the DEF's lines, the index range of its NETS section and each net's lines by name."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            nets[current] = [index, index]
            order.append(current)
        elif current is None:
            raise ValueError(f"{path}:{index + 1}: line outside a net: {line}")
        nets[current][1] = index
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise ValueError(f"{path}: net {current} does not end")
    return lines, (start, end), nets, order


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(None, 2)[2] if len(head.split(None, 2)) > 2 else ""))


def wiring(text):
    """Wire segments and vias of a regular net, as (layer, x1, y1, x2, y2) and (via, x, y)."""
    if "+ ROUTED" not in text and "+ FIXED" not in text:
        return set()
    body = re.split(r"\+ (?:ROUTED|FIXED)", text, maxsplit=1)[1]
    body = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY)", body)[0].rstrip(" ;\n")
    items = set()
    for part in re.split(r"\bNEW\b", body):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        points = []
        rectangle = False
        for token in re.finditer(r"\(([^)]*)\)|([A-Za-z_][\w\[\]]*)", rest):
            if token.group(1) is not None and rectangle:
                items.add((layer, "rect") + points[-1] + tuple(int(value) for value in token.group(1).split()))
                rectangle = False
            elif token.group(1) is not None:
                values = token.group(1).split()
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif token.group(2) == "RECT":
                rectangle = True
            elif token.group(2) in ("MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE"):
                continue
            else:
                items.add(("via", token.group(2)) + points[-1])
        for first, second in zip(points, points[1:]):
            items.add((layer,) + tuple(sorted([first, second])))
    return items


def covered(item, pieces):
    """Whether a wire segment lies on colinear segments of the same layer, as when a new branch splits it."""
    if item[0] == "via" or item[1] == "rect":
        return False
    layer, (x1, y1), (x2, y2) = item
    axis = 0 if y1 == y2 else 1
    if (axis == 0) == (x1 == x2) and x1 != x2:
        return False
    spans = sorted((min(a[axis], b[axis]), max(a[axis], b[axis])) for piece in pieces if piece[0] == layer
                   and piece[1] != "rect" for a, b in [piece[1:3]] if a[1 - axis] == b[1 - axis] == (x1, y1)[1 - axis])
    reach = min((x1, y1)[axis], (x2, y2)[axis])
    for low, high in spans:
        if low <= reach < high:
            reach = high
    return reach >= max((x1, y1)[axis], (x2, y2)[axis])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="layers and vias that new wiring may use")
    args = parser.parse_args()

    changes = {}
    with open(args.changes) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2 or words[0] not in ("touched", "rerouted", "new", "spare"):
                raise ValueError(f"{args.changes}:{number}: bad line: {line.rstrip()}")
            if words[0] != "spare":
                changes[words[1]] = words[0]

    patched_lines, (start, end), patched, order = read_nets(args.patched)
    routed_lines, _, routed, _ = read_nets(args.routed)

    # DEF names escape brackets; the change list has the database's names
    def def_name(name):
        return name if name in patched else re.sub(r"([\[\]])", r"\\\1", name)

    failures = []
    replaced = {}
    layers = Counter()
    for name, kind in sorted(changes.items()):
        key = def_name(name)
        if key not in patched:
            print(f"net {name}: not in the patched DEF (removed)")
            continue
        if key not in routed:
            failures.append(f"net {name}: not in the routed DEF")
            continue
        old = "\n".join(patched_lines[patched[key][0]:patched[key][1] + 1])
        new = "\n".join(routed_lines[routed[key][0]:routed[key][1] + 1])
        if connections(old) != connections(new):
            failures.append(f"net {name}: pins differ between the patched and the routed DEF")
            continue
        pins = len(connections(new))
        new_wiring = wiring(new)
        if pins > 1 and not new_wiring:
            failures.append(f"net {name}: {pins} pins and no wiring")
            continue
        old_wiring = wiring(old) if kind == "touched" else set()
        if kind == "touched":
            missing = {item for item in old_wiring - new_wiring if not covered(item, new_wiring)}
            state = "kept" if not missing else f"{len(missing)} of {len(old_wiring)} old pieces gone"
            print(f"net {name}: touched, old wiring {state}, {len(new_wiring - old_wiring)} new pieces")
        outside = sorted({item[0] if item[0] != "via" else item[1] for item in new_wiring - old_wiring} - set(args.layers))
        if outside:
            failures.append(f"net {name}: new wiring on {' '.join(outside)}")
        for item in new_wiring:
            layers[item[0] if item[0] != "via" else item[1]] += 1
        replaced[key] = new
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        return 1

    output = patched_lines[:start + 1]
    for name in order:
        first, last = patched[name]
        if name in replaced:
            output.extend(replaced[name].split("\n"))
        else:
            output.extend(patched_lines[first:last + 1])
    output.extend(patched_lines[end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"Spliced {len(replaced)} nets; their wire pieces by layer and via: "
          + ", ".join(f"{key} {count}" for key, count in sorted(layers.items())))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        sys.exit(2)
