#!/usr/bin/env python3
"""Placed cell area and row area in each region of the floorplan: north band, each pair's channel, south band."""

import argparse
import re
import sys

SRAM = "fakeregfile_128x64"
SRAM_NAME = re.compile(r"u_sram_b([01])_m([0-3])")
FILL = re.compile(r"^(FILLER|DECAP)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    rows = []
    components = []
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                # ROW name site x y orient DO n BY 1 STEP sx 0
                rows.append((int(words[3]) / units, int(words[4]) / units, int(words[7]) * int(words[11]) / units))
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                      pending)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
                    pending = ""
    if not rows or not components:
        raise ValueError(f"{path}: no rows or no placed components")
    return rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--density", type=float, default=0.67, help="density at which the offered cell area is given")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    rows, components = read_def(arguments.def_file)
    macros = {}
    for name, master, x, y, orient in components:
        if master == SRAM:
            match = SRAM_NAME.search(name)
            width, height = sizes[master]
            macros[(int(match.group(1)), int(match.group(2)))] = (x, y, x + width, y + height)
    if len(macros) != 8:
        print(f"FAIL expected 8 SRAMs, found {len(macros)}")
        return 1
    band_bottom = min(box[1] for box in macros.values())
    band_top = max(box[3] for box in macros.values())

    def region(x, y):
        if y >= band_top:
            return "north band"
        if y < band_bottom:
            return "south band"
        for pair in range(4):
            if macros[(0, pair)][2] <= x < macros[(1, pair)][0]:
                return f"channel {pair}"
        return "beside the macros"

    names = ["north band"] + [f"channel {pair}" for pair in range(4)] + ["south band", "beside the macros"]
    row_area = dict.fromkeys(names, 0.0)
    row_height = 0.27
    for x, y, width in rows:
        # rows are cut round the macros, so each row segment lies in one region
        row_area[region(x + width / 2, y + row_height / 2)] += width * row_height
    cell_area = dict.fromkeys(names, 0.0)
    cell_count = dict.fromkeys(names, 0)
    for name, master, x, y, orient in components:
        if master == SRAM or FILL.match(master):
            continue
        if master not in sizes:
            print(f"FAIL no LEF size for {master}")
            return 1
        width, height = sizes[master]
        where = region(x + width / 2, y + height / 2)
        cell_area[where] += width * height
        cell_count[where] += 1

    print(f"Macro band: y {band_bottom:.3f} to {band_top:.3f}")
    print(f"{'region':20s} {'rows um2':>9s} {'cells um2':>10s} {'cells':>7s} {'density':>8s} "
          f"{'fits at ' + format(arguments.density, '.0%'):>12s}")
    for name in names:
        if not row_area[name] and not cell_area[name]:
            continue
        density = cell_area[name] / row_area[name] if row_area[name] else float("inf")
        print(f"{name:20s} {row_area[name]:9.1f} {cell_area[name]:10.1f} {cell_count[name]:7d} {density:8.1%} "
              f"{arguments.density * row_area[name]:12.1f}")
    total_rows = sum(row_area.values())
    total_cells = sum(cell_area.values())
    print(f"{'total':20s} {total_rows:9.1f} {total_cells:10.1f} {sum(cell_count.values()):7d} {total_cells / total_rows:8.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
