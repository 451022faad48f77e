#!/usr/bin/env python3
"""The [frozen] except list of the INT8 range ECO, from the ECO's change list, or a check of a configuration's list."""

import argparse
import re
import sys
import tomllib

GROUPS = (
    ("added flop", "new configuration flops (staging, tile, drain and lane copies of the range bit)"),
    ("added", "new gates of the bit 0 patch and the select logic, chain end buffers and hold buffers"),
    ("removed", "buffers of scan links that the new cut no longer uses"),
    ("reconnected", "result bit 0 inputs, scan inputs at insertions and cut points, and chain output gates"),
    ("resized", "Vt swaps to a faster flavour on paths that the new bit 0 logic made critical"),
)
FILLER = ("FILLER", "DECAP")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_changes(path):
    entries = {group: [] for group, _ in GROUPS}
    added = set()
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0] not in ("added", "removed", "reconnected", "resized"):
                continue
            name = plain(words[1])
            kind = words[0]
            if kind in ("added", "removed") and words[2].startswith(FILLER):
                continue
            if kind == "added":
                added.add(name)
                if words[2].startswith("SDFH"):
                    kind = "added flop"
            if kind == "resized" and (name in added or name in entries["resized"]):
                continue
            entries[kind].append(name)
    if not entries["added flop"]:
        raise ValueError(f"{path}: no added flops")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes")
    parser.add_argument("--check", help="configuration whose [frozen] except list must equal the change list")
    options = parser.parse_args()
    try:
        entries = read_changes(options.changes)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    wanted = sorted(set(name for names in entries.values() for name in names))

    if options.check:
        with open(options.check, "rb") as file:
            listed = tomllib.load(file).get("frozen", {}).get("except", [])
        missing = sorted(set(wanted) - set(listed))
        extra = sorted(set(listed) - set(wanted))
        for name in missing:
            print(f"FAIL not listed under except: {name}")
        for name in extra:
            print(f"FAIL listed under except but not changed: {name}")
        if missing or extra:
            return 1
        print(f"PASS except lists the {len(wanted)} changed cells of the ECO")
        return 0

    print("except = [")
    for group, reason in GROUPS:
        names = sorted(entries[group])
        print(f"  # {group} ({len(names)}): {reason}")
        for name in names:
            print(f'  "{name}",')
    print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
