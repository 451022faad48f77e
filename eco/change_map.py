#!/usr/bin/env python3
"""Map of an ECO's changes on the die: new cells, reconnected cells and the other cells, as SVG."""

import argparse
import pathlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
KINDS = (
    ("flop", "#e41a1c", "new flops"),
    ("gate", "#ff7f00", "new gates and buffers"),
    ("reconnected", "#4daf4a", "reconnected cells"),
)


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("changes", type=pathlib.Path)
    parser.add_argument("svg", type=pathlib.Path)
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    arguments = parser.parse_args()

    kind_of = {}
    for line in arguments.changes.read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "added" and not words[2].startswith(("FILLER", "DECAP")):
            kind_of[plain(words[1])] = "flop" if words[2].startswith("SDFH") else "gate"
        elif len(words) >= 2 and words[0] == "reconnected":
            kind_of[plain(words[1])] = "reconnected"
    if not kind_of:
        print(f"{arguments.changes}: no changed cells", file=sys.stderr)
        return 1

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
    found = {kind: 0 for kind, _, _ in KINDS}
    for statement in section.split(";"):
        match = COMPONENT.match(statement.replace("\n", " "))
        if not match:
            continue
        name, master, x, y = match.groups()
        x = (int(x) - die[0]) / units * scale
        y = height - (int(y) - die[1]) / units * scale
        kind = kind_of.get(plain(name))
        if master.startswith("fakeregfile"):
            background.append(f'<rect x="{x:.1f}" y="{y - 33.6 * scale:.1f}" width="{8.36 * scale:.1f}" '
                              f'height="{33.6 * scale:.1f}" fill="#555555"/>')
        elif kind:
            colour = dict((k, c) for k, c, _ in KINDS)[kind]
            marks.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="{2.0 * scale:.1f}" fill="{colour}" fill-opacity="0.5" stroke="{colour}" '
                         f'stroke-width="3"/>')
            found[kind] += 1
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            background.append(f'<rect x="{x:.1f}" y="{y - 0.27 * scale:.1f}" width="{0.2 * scale:.1f}" '
                              f'height="{0.27 * scale:.1f}" fill="#303030"/>')
    missing = sorted(name for name, kind in kind_of.items() if kind and name not in
                     {plain(m.group(1)) for m in map(lambda s: COMPONENT.match(s.replace("\n", " ")),
                                                     section.split(";")) if m})
    if missing:
        print(f"{len(missing)} changed cells are not in {arguments.def_file}, first {missing[0]}", file=sys.stderr)
        return 1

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
