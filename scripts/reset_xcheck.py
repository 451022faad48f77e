#!/usr/bin/env python3
"""Copy of the RTL with the edit of a case file, for the reset X check's bad input."""

import argparse
import pathlib
import shutil
import sys


def read_case(path):
    settings = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key not in ("file", "remove") or not value.strip() or key in settings:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        settings[key] = value.strip()
    if set(settings) != {"file", "remove"}:
        raise ValueError(f"{path}: needs one 'file' and one 'remove' line")
    return settings["file"], settings["remove"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("files", type=pathlib.Path, nargs="+")
    arguments = parser.parse_args()

    try:
        name, removed = read_case(arguments.case)
        targets = [path for path in arguments.files if path.name == name]
        if len(targets) != 1:
            raise ValueError(f"{name} is not among the RTL files")
        lines = targets[0].read_text().splitlines(keepends=True)
        matches = [number for number, line in enumerate(lines) if line.strip() == removed]
        if len(matches) != 1:
            raise ValueError(f"'{removed}' occurs {len(matches)} times in {name}, expected once")

        arguments.out.mkdir(parents=True, exist_ok=True)
        for path in arguments.files:
            if path is not targets[0]:
                shutil.copy(path, arguments.out / path.name)
        del lines[matches[0]]
        (arguments.out / name).write_text("".join(lines))
    except (OSError, ValueError) as error:
        print(f"reset_xcheck: {error}", file=sys.stderr)
        return 1

    print(f"removed line {matches[0] + 1} of {name}: {removed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
