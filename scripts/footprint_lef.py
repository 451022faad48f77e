#!/usr/bin/env python3
"""Writes a layout's abstract with the obstructions of the footprint it is built for.

The layout's own abstract gives the header and the pins. Its OBS block is replaced, as text, by the footprint
abstract's OBS block, so that a top routed against the footprint sees the same blocked area. This is sound only
where every metal shape of the layout lies inside the footprint's obstructions and pins, which the footprint check
(scripts/check_footprint.py) tests on the layout's GDS before this script runs.
"""

import argparse
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_lef  # noqa: E402


class FootprintLefError(Exception):
    pass


def obs_block(lines, path):
    """First and last line index of the one OBS block of the file's one MACRO."""
    name, macro_lines = compare_lef.find_macro(lines, path)
    start = end = None
    for number, line in macro_lines:
        words = line.split("#", 1)[0].split()
        if words == ["OBS"]:
            if start is not None:
                raise FootprintLefError(f"{path}:{number}: second OBS block")
            start = number - 1
        elif start is not None and end is None and words == ["END"]:
            end = number - 1
    if start is None or end is None:
        raise FootprintLefError(f"{path}: MACRO {name} has no complete OBS block")
    return start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--own", required=True, help="the layout's own abstract")
    parser.add_argument("--footprint", required=True, help="abstract of the footprint")
    parser.add_argument("--out", required=True, help="abstract to write")
    args = parser.parse_args()

    try:
        texts = {}
        for key, path in (("own", args.own), ("footprint", args.footprint)):
            with open(path, encoding="utf-8") as handle:
                texts[key] = handle.read().splitlines()
        own_start, own_end = obs_block(texts["own"], args.own)
        footprint_start, footprint_end = obs_block(texts["footprint"], args.footprint)
        lines = (texts["own"][:own_start] + texts["footprint"][footprint_start:footprint_end + 1]
                 + texts["own"][own_end + 1:])
        with open(args.out + ".part", "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")

        # The result must read back with the own abstract's pins and header and the footprint's obstructions
        written = compare_lef.parse(args.out + ".part")
        own = compare_lef.parse(args.own)
        footprint = compare_lef.parse(args.footprint)
        if written["obs"] != footprint["obs"]:
            raise FootprintLefError("the written obstructions differ from the footprint's")
        if written["pins"] != own["pins"] or written["header"] != own["header"]:
            raise FootprintLefError("the written pins or header differ from the layout's own abstract")
        os.replace(args.out + ".part", args.out)
        layers = sum(len(shapes) for shapes in footprint["obs"].values())
        print(f"{args.out}: {len(own['pins'])} pins from {args.own}, {layers} obstruction shapes from {args.footprint}")
    except (FootprintLefError, compare_lef.LefError, OSError, UnicodeDecodeError) as error:
        print(f"FOOTPRINT LEF ERROR: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FOOTPRINT LEF ERROR: script failed", file=sys.stderr)
        sys.exit(2)
