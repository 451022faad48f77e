#!/usr/bin/env python3
"""Global-route congestion map and summary drawn from the router's own guides.

Each guide box that runs over two or more gcells along its layer's preferred direction adds one track of demand to
every gcell it covers (boxes of one gcell are pin and via access and are left out). A gcell offers its size over the
track pitch, times the derate, in tracks, and none on M2 to M4 over the SRAM macros.
"""

import argparse
import re
import sys

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_LAYERS = {"M2", "M3", "M4"}
MACRO_MASTER = "fakeregfile_128x64"
MACRO_SIZE_UM = (8.36, 33.6)
BANDS = [(0.50, "#1f2a44", "below 50%"), (0.70, "#2f8f8a", "50 to 70%"), (0.85, "#e0c030", "70 to 85%"),
         (1.00, "#f08020", "85 to 100%"), (float("inf"), "#ff1010", "above 100%")]
BOX = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;")
COMPONENT = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def numbered_lines(path):
    try:
        with open(path) as handle:
            yield from enumerate(handle, 1)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef(path):
    layers, name = {}, None
    for _, line in numbered_lines(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and not line.startswith(" "):
            name = words[1]
            layers[name] = {"direction": None, "pitch": None}
        elif name and words[:1] == ["DIRECTION"]:
            layers[name]["direction"] = words[1]
        elif name and words[:1] == ["PITCH"] and words[-1] == ";":
            layers[name]["pitch"] = [float(word) for word in words[1:-1]]

    # PITCH x y gives the pitch of vertical tracks first, so a horizontal layer takes the last value
    for layer in layers.values():
        if layer["pitch"]:
            layer["pitch"] = layer["pitch"][-1 if layer["direction"] == "HORIZONTAL" else 0]
    return layers


def read_def(path):
    design = {"units": None, "die": None, "gcell": None, "tracks": {}, "macros": []}
    for number, line in numbered_lines(path):
        words = line.split()
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = int(words[3])
        elif line.startswith("DIEAREA"):
            design["die"] = [int(word) for word in re.findall(r"-?\d+", line)[:4]]
        elif line.startswith("GCELLGRID"):
            design["gcell"] = int(words[6])
        elif line.startswith("TRACKS"):
            match = TRACKS.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed TRACKS line")
            design["tracks"].setdefault((match[4], match[1]), set()).add((int(match[2]), int(match[3])))
        elif words[:1] == ["-"] and words[2:3] == [MACRO_MASTER]:
            match = COMPONENT.search(line)
            if not match:
                fail(f"{path}:{number}: no placement on the line of {words[1]}")
            design["macros"].append((int(match[1]), int(match[2]), match[3]))
        elif line.startswith("END COMPONENTS"):
            break
    if not design["units"] or not design["die"]:
        fail(f"{path}: no UNITS or DIEAREA")
    return design


def read_guide(path, layers):
    boxes, state = [], "name"
    for number, line in numbered_lines(path):
        text = line.strip()
        match = BOX.match(text)
        if state == "boxes" and match:
            if match[5] not in layers:
                fail(f"{path}:{number}: unknown layer {match[5]}")
            x1, y1, x2, y2 = (int(value) for value in match.groups()[:4])
            if x2 <= x1 or y2 <= y1:
                fail(f"{path}:{number}: empty box")
            boxes.append((match[5], x1, y1, x2, y2))
        elif state == "boxes" and text == ")":
            state = "name"
        elif state == "open" and text == "(":
            state = "boxes"
        elif state == "name" and re.fullmatch(r"[^\s()]+", text):
            state = "open"
        else:
            fail(f"{path}:{number}: unparsed guide line: {text[:60]}")
    if state != "name" or not boxes:
        fail(f"{path}: guide ends inside a net or holds no boxes")
    return boxes


def band(usage):
    return next(index for index, (limit, _, _) in enumerate(BANDS) if usage < limit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for option in ("--guide", "--tech-lef", "--def", "--title", "--svg", "--summary"):
        parser.add_argument(option, required=True)
    parser.add_argument("--derate", type=float, default=0.75)
    arguments = parser.parse_args()
    layers = read_lef(arguments.tech_lef)
    design = read_def(vars(arguments)["def"])
    boxes = read_guide(arguments.guide, layers)
    units = design["units"]
    die_x1, die_y1, die_x2, die_y2 = design["die"]

    # gcell grid
    gcell = min(min(x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in boxes)
    if design["gcell"] and design["gcell"] != gcell:
        fail(f"smallest guide edge {gcell} differs from the DEF GCELLGRID step {design['gcell']}")
    columns, rows = max(1, (die_x2 - die_x1) // gcell), max(1, (die_y2 - die_y1) // gcell)
    cells = columns * rows
    # The last column and row run to the die edge, as in the router's grid
    edges_x = [die_x1 + i * gcell for i in range(columns)] + [die_x2]
    edges_y = [die_y1 + j * gcell for j in range(rows)] + [die_y2]
    column = lambda x: min(max((x - die_x1) // gcell, 0), columns - 1)
    row = lambda y: min(max((y - die_y1) // gcell, 0), rows - 1)

    # track pitch
    pitch, horizontal = {}, {}
    for name in SIGNAL_LAYERS:
        if name not in layers or layers[name]["direction"] not in ("HORIZONTAL", "VERTICAL"):
            fail(f"{arguments.tech_lef}: no routing direction for {name}")
        horizontal[name] = layers[name]["direction"] == "HORIZONTAL"
        grids = design["tracks"].get((name, "Y" if horizontal[name] else "X"))
        # M2 has several TRACKS lines that each step a whole cell row, so its pitch is that step over their count
        pitch[name] = min(step for _, step in grids) / len(grids) if grids else (layers[name]["pitch"] or 0) * units
        if pitch[name] <= 0:
            fail(f"no track pitch for {name} in the DEF or the LEF")

    # macro blockage
    macros, blocked = [], set()
    for x, y, orientation in design["macros"]:
        width, height = (round(size * units) for size in MACRO_SIZE_UM)
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((x, y, x + width, y + height))
        for j in range(row(y), row(y + height - 1) + 1):
            for i in range(column(x), column(x + width - 1) + 1):
                if x <= (edges_x[i] + edges_x[i + 1]) / 2 < x + width and \
                        y <= (edges_y[j] + edges_y[j + 1]) / 2 < y + height:
                    blocked.add(j * columns + i)

    # demand
    demand = {name: [0] * cells for name in SIGNAL_LAYERS}
    access = other = 0
    for name, x1, y1, x2, y2 in boxes:
        if name not in demand:
            other += 1
            continue
        first_i, last_i, first_j, last_j = column(x1), column(x2 - 1), row(y1), row(y2 - 1)
        if (last_i - first_i if horizontal[name] else last_j - first_j) < 1:
            access += 1
            continue
        for j in range(first_j, last_j + 1):
            for i in range(first_i, last_i + 1):
                demand[name][j * columns + i] += 1

    # usage per layer
    usage = {name: [None] * cells for name in SIGNAL_LAYERS}
    lines = [arguments.title, "",
             f"Gcell {gcell / units:.3f} um (smallest guide edge), grid {columns} x {rows}, derate {arguments.derate}, "
             f"{len(macros)} macros of {MACRO_MASTER}.",
             f"Of {len(boxes)} guide boxes, {access} single-gcell access boxes and {other} boxes off M2 to M7 are "
             "left out.", "", "Layer  Dir  Pitch um  Demand  Capacity  Ratio  >85%  >100%  Over macros"]
    for name in SIGNAL_LAYERS:
        total_demand = total_capacity = over_macros = hot = full = 0
        for index in range(cells):
            if name in MACRO_LAYERS and index in blocked:
                over_macros += demand[name][index]
                continue
            i, j = index % columns, index // columns
            span = edges_y[j + 1] - edges_y[j] if horizontal[name] else edges_x[i + 1] - edges_x[i]
            capacity = span / pitch[name] * arguments.derate
            usage[name][index] = demand[name][index] / capacity
            total_demand += demand[name][index]
            total_capacity += capacity
            hot += usage[name][index] > 0.85
            full += usage[name][index] > 1.0
        lines.append(f"{name:<6} {'H' if horizontal[name] else 'V':<4} {pitch[name] / units:<9.4f} {total_demand:<7} "
                     f"{total_capacity:<9.0f} {total_demand / total_capacity:<6.1%} {hot:<5} {full:<6} "
                     f"{over_macros if name in MACRO_LAYERS else '-'}")

    # hottest gcells
    peak = [max((usage[name][index], name) for name in SIGNAL_LAYERS if usage[name][index] is not None)
            for index in range(cells)]
    counts = [sum(1 for value, _ in peak if band(value) == position) for position in range(len(BANDS))]
    lines += ["", "Gcells by highest usage over M2 to M7: " +
              ", ".join(f"{label} {count}" for (_, _, label), count in zip(BANDS, counts)) + ".", "",
              "Hottest gcells (x1, y1)-(x2, y2) um, layer, demand, usage"]
    for index in sorted(range(cells), key=lambda index: (-peak[index][0], index))[:10]:
        i, j = index % columns, index // columns
        value, name = peak[index]
        lines.append(f"  ({edges_x[i] / units:.2f}, {edges_y[j] / units:.2f})-({edges_x[i + 1] / units:.2f}, "
                     f"{edges_y[j + 1] / units:.2f})  {name}  {demand[name][index]}  {value:.0%}")
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # picture
    scale, top = 8.0, 40
    width, height = (die_x2 - die_x1) / units * scale, (die_y2 - die_y1) / units * scale

    def rect(x1, y1, x2, y2, colour):
        left, right = (x1 - die_x1) / units * scale, (x2 - die_x1) / units * scale
        upper, lower = top + (die_y2 - y2) / units * scale, top + (die_y2 - y1) / units * scale
        return f'<rect x="{left:.2f}" y="{upper:.2f}" width="{right - left:.2f}" height="{lower - upper:.2f}" ' \
               f'fill="{colour}"/>'

    shapes = []
    for j in range(rows):
        start = 0
        for i in range(1, columns + 1):
            if i == columns or band(peak[j * columns + i][0]) != band(peak[j * columns + start][0]):
                shapes.append(rect(edges_x[start], edges_y[j], edges_x[i], edges_y[j + 1],
                                   BANDS[band(peak[j * columns + start][0])][1]))
                start = i

    # ImageMagick's own SVG renderer here draws no strokes, so outlines are thin filled rectangles
    line = 0.2 * units
    for x1, y1, x2, y2 in macros:
        shapes += [rect(x1, y1, x2, y1 + line, "#ffffff"), rect(x1, y2 - line, x2, y2, "#ffffff"),
                   rect(x1, y1, x1 + line, y2, "#ffffff"), rect(x2 - line, y1, x2, y2, "#ffffff")]
    legend = top + height + 14
    for position, (_, colour, label) in enumerate(BANDS):
        shapes.append(f'<rect x="{10 + position * 125}" y="{legend}" width="18" height="18" fill="{colour}"/>'
                      f'<text x="{34 + position * 125}" y="{legend + 14}">{label}</text>')
    shapes.append(f'<text x="{10 + len(BANDS) * 125}" y="{legend + 14}">highest usage over M2 to M7, gcell '
                  f'{gcell / units:.2f} um, derate {arguments.derate}</text>')
    title = arguments.title.replace("&", "&amp;").replace("<", "&lt;")
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{legend + 30:.0f}" '
           'font-family="DejaVu Sans" font-size="14">', '<rect width="100%" height="100%" fill="#ffffff"/>',
           f'<text x="10" y="26" font-size="18">{title}</text>'] + shapes + ["</svg>"]
    with open(arguments.svg, "w") as handle:
        handle.write("\n".join(svg) + "\n")


if __name__ == "__main__":
    main()
