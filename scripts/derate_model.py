#!/usr/bin/env python3
"""Scales the delay arcs of a block's timing model by the derates that the block's own timing measured."""

import argparse
import re
import sys

DELAY_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
               "max_clock_tree_path", "min_clock_tree_path"}
CLOCK_TREE = {"max_clock_tree_path": "late", "min_clock_tree_path": "early"}
TABLES = {"cell_rise": "rise", "cell_fall": "fall"}

COMMENT = ("Delays include the block's derates for on-chip variation: the late derate in each plain group, the "
           "early derate in each group with an sdf_cond. Leave this cell out of the top's own cell derates.")

OPEN = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def read_derates(path):
    derates = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "derate":
            late_rise, late_fall, early_rise, early_fall = (float(word) for word in words[3:7])
            derates[(words[1], words[2])] = {"late": {"rise": late_rise, "fall": late_fall},
                                             "early": {"rise": early_rise, "fall": early_fall}}
    if not derates:
        raise ValueError(f"no derate lines in {path}")
    return derates


def scale_values(line, factor):
    def scale_string(match):
        return NUMBER.sub(lambda number: f"{float(number.group()) * factor:.2f}".rstrip("0").rstrip("."),
                          match.group())

    return re.sub(r'"[^"]*"', scale_string, line)


def derate_timing(lines, pin, derates, scaled):
    attributes = {}
    depth = 0
    for line in lines:
        match = ATTRIBUTE.match(line)
        if match and depth == 1:
            attributes[match.group(1)] = match.group(2).strip('"')
        depth += line.count("{") - line.count("}")
    timing_type = attributes.get("timing_type", "combinational")
    if timing_type not in DELAY_TYPES:
        return lines

    if timing_type in CLOCK_TREE:
        key, kind = ("clock_tree", pin), CLOCK_TREE[timing_type]
    else:
        key, kind = (attributes.get("related_pin"), pin), "early" if "sdf_cond" in attributes else "late"
    if key not in derates:
        raise ValueError(f"no derate measured for the {timing_type} arc from {key[0]} to {pin}")

    result = []
    edge = None
    in_values = False
    for line in lines:
        match = OPEN.match(line)
        if match:
            edge = TABLES.get(match.group(1))
        elif line.strip() == "}":
            edge = None
        if edge and "values" in line:
            in_values = True
        if edge and in_values:
            line = scale_values(line, derates[key][kind][edge])
            if ");" in line:
                in_values = False
        result.append(line)
    scaled[kind] += 1
    return result


def derate_model(text, derates):
    output = []
    groups = []
    timing = None
    scaled = {"late": 0, "early": 0}
    for line in text.splitlines(keepends=True):
        if timing is not None:
            timing.append(line)
            timing_depth += line.count("{") - line.count("}")
            if timing_depth == 0:
                output.extend(derate_timing(timing, pin, derates, scaled))
                timing = None
            continue

        match = OPEN.match(line)
        if match and match.group(1) == "timing":
            if not groups or groups[-1][0] != "pin":
                raise ValueError(f"a timing group outside a pin group ({' '.join(map(str, groups[-1:]))})")
            pin = groups[-1][1]
            timing = [line]
            timing_depth = 1
            continue
        if match:
            groups.append((match.group(1), match.group(2).strip().strip('"')))
        elif "}" in line:
            del groups[max(0, len(groups) - line.count("}")):]
        elif len(groups) == 1 and re.match(r"^\s*comment\s*:", line):
            line = re.sub(r":.*", f': "{COMMENT}";', line)
        output.append(line)
    return "".join(output), scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="model as the model writer left it")
    parser.add_argument("port_timing", help="port timing with the derate lines")
    parser.add_argument("output", help="derated model")
    arguments = parser.parse_args()

    try:
        derates = read_derates(arguments.port_timing)
        text, scaled = derate_model(open(arguments.raw).read(), derates)
    except (OSError, ValueError) as error:
        print(f"derate_model: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as model:
        model.write(text)
    print(f"{arguments.output}: {scaled['late']} late and {scaled['early']} early arcs derated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
