#!/usr/bin/env python3
"""Standard cells by Vt flavour in a DEF or a flat netlist, against the SLVT ceiling and an optional RVT floor."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift import Netlist, NetlistError  # noqa: E402

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(\w+)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def def_masters(path):
    text = path.read_text()
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
    end = re.search(r"^\s*END\s+COMPONENTS\b", text, re.MULTILINE)
    if not header or not end or end.start() < header.end():
        raise NetlistError(f"{path}: no COMPONENTS section")
    masters = []
    for statement in text[header.end():end.start()].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"{path}: cannot read component '{' '.join(words)[:80]}'")
        masters.append(words[2])
    if len(masters) != int(header.group(1)):
        raise NetlistError(f"{path}: COMPONENTS says {header.group(1)}, found {len(masters)}")
    return masters


def netlist_masters(path):
    return [inst.master for inst in Netlist(path).instances.values()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=pathlib.Path, help="DEF (.def) or flat Verilog netlist (.v)")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="SLVT ceiling in percent of cells")
    parser.add_argument("--min-rvt", type=float, help="RVT floor in percent of cells, not checked if left out")
    arguments = parser.parse_args()

    try:
        if arguments.design.suffix == ".def":
            masters = def_masters(arguments.design)
        elif arguments.design.suffix == ".v":
            masters = netlist_masters(arguments.design)
        else:
            raise NetlistError(f"{arguments.design}: neither .def nor .v")
    except (NetlistError, OSError) as error:
        print(f"check_vt: {error}", file=sys.stderr)
        return 1

    # Taps, fill and decap are counted apart and left out of the share, like the placed cell count at sign-off
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = {flavour: 0 for flavour in FLAVOURS.values()}
    macros = {}
    for master in masters:
        match = STANDARD_CELL.match(master)
        if match and match.group(1) in FLAVOURS and PHYSICAL_CELL.match(master):
            physical[FLAVOURS[match.group(1)]] += 1
        elif match and match.group(1) in FLAVOURS:
            counts[FLAVOURS[match.group(1)]] += 1
        elif match:
            print(f"check_vt: {master} has an unknown Vt suffix", file=sys.stderr)
            return 1
        else:
            macros[master] = macros.get(master, 0) + 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"check_vt: no standard cells in {arguments.design}", file=sys.stderr)
        return 1

    share = {flavour: 100.0 * count / cells for flavour, count in counts.items()}
    print(f"Vt mix of {arguments.design}")
    print(f"{'Flavour':<8} {'Cells':>7} {'Share':>7}")
    for flavour, count in counts.items():
        print(f"{flavour:<8} {count:>7} {share[flavour]:>6.1f}%")
    print(f"{'Total':<8} {cells:>7}")
    other = ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "no macros"
    flavours = ", ".join(f"{count} {flavour}" for flavour, count in physical.items() if count)
    print(f"Not counted: {sum(physical.values())} tap, fill and decap cells ({flavours or 'none'}), {other}")

    failed = share["SLVT"] > arguments.max_slvt
    print(f"SLVT {share['SLVT']:.1f}% of cells, ceiling {arguments.max_slvt:g}%: {'FAIL' if failed else 'pass'}")
    if arguments.min_rvt is None:
        print(f"RVT {share['RVT']:.1f}% of cells, no floor given")
    else:
        low = share["RVT"] < arguments.min_rvt
        print(f"RVT {share['RVT']:.1f}% of cells, floor {arguments.min_rvt:g}%: {'FAIL' if low else 'pass'}")
        failed = failed or low
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
