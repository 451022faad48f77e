#!/usr/bin/env python3
"""Map of the spare cells on the die, by kind, with the spares that an ECO used, as SVG."""

import argparse
import pathlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_([a-z]+[0-9]*)_([a-z0-9]+?)([0-9]+)$")
KINDS = (
    ("flop", "#e41a1c", "spare flops"),
    ("gate", "#ff7f00", "spare gates and ties"),
    ("used", "#4daf4a", "spares in use"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("svg", type=pathlib.Path)
    parser.add_argument("--used", type=pathlib.Path, help="names of the spares in use, one a line")
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    arguments = parser.parse_args()

    used = set()
    if arguments.used:
        used = {line.split()[0] for line in arguments.used.read_text().splitlines() if line.strip()}

    text = arguments.def_file.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text,
                                              re.MULTILINE).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    scale = arguments.scale
    width = (die[2] - die[0]) / units * scale
    height = (die[3] - die[1]) / units * scale

    background = []
    marks = []
    labels = {}
    found = {kind: 0 for kind, _, _ in KINDS}
    for statement in section.split(";"):
        match = COMPONENT.match(statement.replace("\n", " "))
        if not match:
            continue
        name, master, x, y = match.groups()
        x = (int(x) - die[0]) / units * scale
        y = height - (int(y) - die[1]) / units * scale
        spare = SPARE.match(name)
        if master.startswith("fakeregfile"):
            background.append(f'<rect x="{x:.1f}" y="{y - 33.6 * scale:.1f}" width="{8.36 * scale:.1f}" '
                              f'height="{33.6 * scale:.1f}" fill="#555555"/>')
        elif spare:
            kind = "used" if name in used else "flop" if spare.group(2) == "flop" else "gate"
            colour = dict((k, c) for k, c, _ in KINDS)[kind]
            radius = 1.2 if kind == "gate" else 2.0
            marks.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="{radius * scale:.1f}" fill="{colour}" '
                         f'fill-opacity="0.6" stroke="{colour}" stroke-width="2"/>')
            found[kind] += 1
            labels.setdefault(spare.group(1), []).append((x, y))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            background.append(f'<rect x="{x:.1f}" y="{y - 0.27 * scale:.1f}" width="{0.2 * scale:.1f}" '
                              f'height="{0.27 * scale:.1f}" fill="#303030"/>')
    if not labels:
        print(f"{arguments.def_file}: no spare cells", file=sys.stderr)
        return 1
    missing = set()
    for name in used:
        if not re.search(r"^\s*-\s+" + re.escape(name) + r"\s", section, re.MULTILINE):
            missing.add(name)
    if missing:
        print(f"{len(missing)} spares in use are not in {arguments.def_file}, first {sorted(missing)[0]}",
              file=sys.stderr)
        return 1

    for region, points in sorted(labels.items()):
        x = max(6.0, min(width - 90, sum(p[0] for p in points) / len(points) - 30))
        y = min(p[1] for p in points) - 3 * scale
        y = y if y > 20 else max(p[1] for p in points) + 5 * scale
        marks.append(f'<text x="{x:.0f}" y="{y:.0f}" font-family="DejaVu Sans" font-size="16" '
                     f'fill="#ffffff">{region}</text>')
    legend = "\n".join(f'<text x="{6 + 330 * index}" y="{height + 22:.0f}" font-family="DejaVu Sans" font-size="18" '
                       f'fill="{colour}">{label} {found[kind]}</text>'
                       for index, (kind, colour, label) in enumerate(KINDS))
    with arguments.svg.open("w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 30:.0f}">\n')
        handle.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="#101010"/>\n')
        handle.write("\n".join(background + marks))
        handle.write(f"\n{legend}\n</svg>\n")
    print(", ".join(f"{label} {found[kind]}" for kind, _, label in KINDS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
