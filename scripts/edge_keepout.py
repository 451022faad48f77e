#!/usr/bin/env python3
"""Writes routing keep-outs that hold a layout's wiring near the die edge inside a reference abstract.

A reference abstract blocks the whole core on each routing layer and, in a band along the die edge, only where its
own layout had metal; a top may route through the rest of the band. A layout that is to take the same abstract may
put metal in that band only where the reference blocks it or has a pin. For each routing layer this script writes
the band less the reference's obstructions and pin shapes, each grown by the layer's minimum spacing, as
rectangles: 'LAYER x1 y1 x2 y2 WIDTH' in microns, WIDTH being the layer's minimum width. The router must then keep
the minimum spacing from a keep-out of that effective width, so its wiring stays inside the reference's shapes
(or inside gaps between them narrower than twice the spacing, which the footprint check reports). Pins are grown
by --pin-margin where that is more, because a pin ends at the die edge and its end-of-line keep-out reaches further
than the minimum spacing: the fixed pin would otherwise break that rule against the keep-out.
"""

import argparse
import os
import re
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_lef  # noqa: E402

try:
    import klayout.db as kdb
except ImportError:  # the script cannot run without the layout module
    kdb = None

DBU = 0.001


class KeepoutError(Exception):
    pass


def layer_rules(path, names):
    """Minimum width and spacing of each named routing layer in the technology LEF."""
    rules = {}
    layer = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
                rules.setdefault(layer, {})
            elif len(words) == 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer in names and len(words) == 2 and words[0] in ("WIDTH", "SPACING"):
                rules[layer].setdefault(words[0], float(words[1]))
    for name in names:
        if "WIDTH" not in rules.get(name, {}) or "SPACING" not in rules.get(name, {}):
            raise KeepoutError(f"{path}: no WIDTH or SPACING for layer {name}")
    return rules


def region_of(shapes):
    region = kdb.Region()
    for kind, values in shapes:
        if kind == "RECT":
            x1, y1, x2, y2 = (float(value) for value in values)
            region.insert(kdb.DBox(x1, y1, x2, y2).to_itype(DBU))
        else:
            points = [kdb.DPoint(float(values[i]), float(values[i + 1])) for i in range(0, len(values), 2)]
            region.insert(kdb.DPolygon(points).to_itype(DBU))
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="reference abstract LEF with one MACRO")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the layers' width and spacing")
    parser.add_argument("--band", type=float, required=True, help="width of the edge band in microns")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers to keep out")
    parser.add_argument("--pin-margin", type=float, required=True,
                        help="growth of pin shapes in microns, where it is more than the layer's minimum spacing")
    parser.add_argument("--out", required=True, help="keep-out file to write")
    args = parser.parse_args()

    try:
        if kdb is None:
            raise KeepoutError("the klayout Python module is not available")
        if args.band <= 0:
            raise KeepoutError("the band must be wider than 0")
        macro = compare_lef.parse(args.lef)
        width_text, _, height_text = macro["header"]["SIZE"].partition(" x ")
        width, height = float(width_text), float(height_text)
        rules = layer_rules(args.tech_lef, args.layers)
        die = kdb.DBox(0, 0, width, height).to_itype(DBU)
        core = kdb.DBox(args.band, args.band, width - args.band, height - args.band).to_itype(DBU)
        band = kdb.Region(die) - kdb.Region(core)

        pins = {}
        for pin in macro["pins"].values():
            for layer, shapes in pin["shapes"].items():
                pins.setdefault(layer, []).extend(shapes)

        lines = []
        for name in args.layers:
            obstructions = region_of(macro["obs"].get(name, []))
            if not (kdb.Region(core) - obstructions).is_empty():
                raise KeepoutError(f"{args.lef}: {name} does not block the whole core, so it is not an abstract "
                                   "with edge detail")
            spacing = round(rules[name]["SPACING"] / DBU)
            pin_margin = max(spacing, round(args.pin_margin / DBU))
            keepout = band - obstructions.sized(spacing) - region_of(pins.get(name, [])).sized(pin_margin)
            rectangles = keepout.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids)
            count = 0
            for polygon in rectangles.each():
                if not polygon.is_box():
                    raise KeepoutError(f"{name}: a keep-out piece is not a rectangle: {polygon}")
                box = polygon.bbox().to_dtype(DBU)
                lines.append(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} "
                             f"{rules[name]['WIDTH']:.3f}")
                count += 1
            free = (band - keepout).area() * DBU * DBU
            print(f"{name}: {count} keep-out rectangles, {free:.2f} of {band.area() * DBU * DBU:.2f} um2 of the band "
                  f"left to route (spacing {rules[name]['SPACING']:.3f} um)")
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write("# Edge keep-outs written by scripts/edge_keepout.py: layer, box in microns, effective width\n")
            handle.write("\n".join(lines) + "\n")
    except (KeepoutError, compare_lef.LefError, OSError, ValueError) as error:
        print(f"EDGE KEEPOUT ERROR: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("EDGE KEEPOUT ERROR: script failed", file=sys.stderr)
        sys.exit(2)
