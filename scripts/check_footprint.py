#!/usr/bin/env python3
"""Checks that every metal shape of a layout lies inside the obstructions and pins of a reference abstract LEF.

A macro can take another macro's abstract only if its own metal lies inside what that abstract blocks or gives as
pins, since a top routed against the abstract may use everything else. The layout's GDS is read flat, and each
metal layer's drawing and pin shapes, less the reference's obstructions and pin shapes on that layer, must leave
nothing. The reference's size must also hold the whole layout.
"""

import argparse
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_lef  # noqa: E402

try:
    import klayout.db as kdb
except ImportError:  # the check cannot run without the layout module
    kdb = None

# GDS data types read for each metal layer: drawing and pin
DATATYPES = (0, 251)
SHOWN = 5


class FootprintError(Exception):
    pass


def layer_map(items):
    layers = {}
    for item in items:
        name, _, number = item.partition(":")
        if not name or not number.isdigit():
            raise FootprintError(f"layer '{item}' must read NAME:GDS_LAYER")
        layers[name] = int(number)
    return layers


def region_of(shapes, dbu):
    region = kdb.Region()
    for kind, values in shapes:
        if kind == "RECT":
            x1, y1, x2, y2 = (float(value) for value in values)
            region.insert(kdb.DBox(x1, y1, x2, y2).to_itype(dbu))
        else:
            points = [kdb.DPoint(float(values[i]), float(values[i + 1])) for i in range(0, len(values), 2)]
            region.insert(kdb.DPolygon(points).to_itype(dbu))
    return region


def planted(path):
    """Shapes added to the layout as a bad case: lines 'LAYER x1 y1 x2 y2' in microns."""
    shapes = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 5:
                raise FootprintError(f"{path}:{number}: expected 'LAYER x1 y1 x2 y2'")
            try:
                values = tuple(compare_lef.Decimal(word) for word in words[1:])
            except compare_lef.InvalidOperation:
                raise FootprintError(f"{path}:{number}: not a number in '{line.strip()}'")
            shapes.setdefault(words[0], []).append(("RECT", values))
    if not shapes:
        raise FootprintError(f"{path}: no shapes")
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="layout to check")
    parser.add_argument("--top", required=True, help="top cell of the layout")
    parser.add_argument("--lef", required=True, help="reference abstract LEF with one MACRO")
    parser.add_argument("--layers", nargs="+", required=True, help="metal layers as NAME:GDS_LAYER")
    parser.add_argument("--plant", help="file of shapes to add to the layout, for the bad case")
    args = parser.parse_args()

    try:
        if kdb is None:
            raise FootprintError("the klayout Python module is not available")
        layers = layer_map(args.layers)
        macro = compare_lef.parse(args.lef)
        width, _, height = macro["header"]["SIZE"].partition(" x ")
        origin = macro["header"].get("ORIGIN", "0 0").split()
        if any(compare_lef.Decimal(value) != 0 for value in origin):
            raise FootprintError(f"{args.lef}: ORIGIN {' '.join(origin)} is not 0 0")
        extra = planted(args.plant) if args.plant else {}
        unknown = sorted(set(extra) - set(layers))
        if unknown:
            raise FootprintError(f"planted shapes on layers that are not checked: {' '.join(unknown)}")

        layout = kdb.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise FootprintError(f"{args.gds}: no cell {args.top}")
        dbu = layout.dbu

        results = []

        def report(item, passed, detail):
            print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
            results.append(passed)

        outline = kdb.DBox(0, 0, float(width), float(height))
        box = top.dbbox()
        report("outline", outline.contains(box.p1) and outline.contains(box.p2),
               f"layout {box} within reference size {width} x {height}")

        pins = {}
        for pin in macro["pins"].values():
            for layer, shapes in pin["shapes"].items():
                pins.setdefault(layer, []).extend(shapes)

        for name, number in layers.items():
            metal = kdb.Region()
            for datatype in DATATYPES:
                index = layout.find_layer(number, datatype)
                if index is not None:
                    metal.insert(top.begin_shapes_rec(index))
            if name in extra:
                metal.insert(region_of(extra[name], dbu))
            metal.merge()
            if metal.is_empty():
                raise FootprintError(f"no shapes on {name} (GDS layer {number}): the layer map does not fit")
            allowed = region_of(macro["obs"].get(name, []), dbu) + region_of(pins.get(name, []), dbu)
            outside = metal - allowed
            area = outside.area() * dbu * dbu
            if outside.is_empty():
                report(name, True, f"{metal.count()} merged shapes, all inside")
            else:
                boxes = sorted((polygon.bbox().to_dtype(dbu) for polygon in outside.each()),
                               key=lambda item: (item.left, item.bottom))
                shown = ", ".join(str(item) for item in boxes[:SHOWN])
                report(name, False, f"{area:.4f} um2 in {outside.count()} pieces outside: {shown}"
                       f"{' ...' if len(boxes) > SHOWN else ''}")
    except (FootprintError, compare_lef.LefError, OSError, RuntimeError) as error:
        print(f"FOOTPRINT CHECK ERROR: {error}", file=sys.stderr)
        return 2

    passed = all(results)
    print("FOOTPRINT CHECK PASS" if passed else "FOOTPRINT CHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    # A crash must not read as a finding (exit 1), so it exits 2 like a file error
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FOOTPRINT CHECK ERROR: script failed", file=sys.stderr)
        sys.exit(2)
