#!/usr/bin/env python3
"""Map of a placed DEF's standard cells coloured by Vt flavour, as SVG."""

import argparse
import pathlib
import re
import sys

COLOURS = {"R": "#2b83ba", "L": "#fdae61", "SL": "#d7191c"}
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("svg", type=pathlib.Path)
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    arguments = parser.parse_args()

    text = arguments.def_file.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text,
                                              re.MULTILINE).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    width = (die[2] - die[0]) / units * arguments.scale
    height = (die[3] - die[1]) / units * arguments.scale
    cell = 0.054 * 4 * arguments.scale
    rows = 0.27 * arguments.scale

    shapes = []
    counts = {flavour: 0 for flavour in COLOURS}
    macros = []
    for statement in section.split(";"):
        match = COMPONENT.match(statement.replace("\n", " "))
        if not match:
            continue
        name, master, x, y, _ = match.groups()
        x = (int(x) - die[0]) / units * arguments.scale
        y = height - (int(y) - die[1]) / units * arguments.scale
        if master.startswith("fakeregfile"):
            macros.append((x, y))
            continue
        flavour = re.search(r"_ASAP7_75t_(\w+)$", master)
        if PHYSICAL.match(master) or not flavour or flavour.group(1) not in COLOURS:
            continue
        counts[flavour.group(1)] += 1
        shapes.append(f'<rect x="{x:.1f}" y="{y - rows:.1f}" width="{cell:.1f}" height="{rows:.1f}" '
                      f'fill="{COLOURS[flavour.group(1)]}"/>')
    if not shapes:
        print(f"{arguments.def_file}: no standard cells found", file=sys.stderr)
        return 1

    macro_width = 8.36 * arguments.scale
    macro_height = 33.6 * arguments.scale
    legend = "\n".join(f'<text x="{6 + 180 * index}" y="{height + 22:.0f}" font-family="DejaVu Sans" font-size="18" '
                       f'fill="{COLOURS[flavour]}">{NAMES[flavour]} {count}</text>'
                       for index, (flavour, count) in enumerate(counts.items()))
    with arguments.svg.open("w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 30:.0f}">\n')
        handle.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="#101010"/>\n')
        for x, y in macros:
            handle.write(f'<rect x="{x:.1f}" y="{y - macro_height:.1f}" width="{macro_width:.1f}" '
                         f'height="{macro_height:.1f}" fill="#555555"/>\n')
        handle.write("\n".join(shapes))
        handle.write(f"\n{legend}\n")
        handle.write("</svg>\n")
    print(", ".join(f"{NAMES[flavour]} {count}" for flavour, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
