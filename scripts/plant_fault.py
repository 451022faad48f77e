#!/usr/bin/env python3
"""Copy of the RTL with the one-line change of an assertion case, or a field of the case."""

import argparse
import pathlib
import shutil
import sys

KEYS = ("file", "change", "to", "assertion", "run", "random_start")
REQUIRED = {"file", "change", "to", "assertion", "run"}


def read_case(path):
    fields = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key not in KEYS or not value.strip() or key in fields:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        fields[key] = value.strip()
    missing = REQUIRED - set(fields)
    if missing:
        raise ValueError(f"{path}: no {', '.join(sorted(missing))} line")
    return fields


def plant(fields, files, out):
    targets = [path for path in files if path.name == fields["file"]]
    if len(targets) != 1:
        raise ValueError(f"{fields['file']} is not among the RTL files")
    lines = targets[0].read_text().splitlines(keepends=True)
    matches = [number for number, line in enumerate(lines) if line.strip() == fields["change"]]
    if len(matches) != 1:
        raise ValueError(f"'{fields['change']}' occurs {len(matches)} times in {fields['file']}, expected once")

    # Keep the indentation, so that the copy differs only in the changed text
    line = lines[matches[0]]
    indent = line[:len(line) - len(line.lstrip())]
    lines[matches[0]] = indent + fields["to"] + "\n"

    out.mkdir(parents=True, exist_ok=True)
    for path in files:
        if path is not targets[0]:
            shutil.copy(path, out / path.name)
    (out / fields["file"]).write_text("".join(lines))
    return matches[0] + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, help="folder of the changed copy")
    parser.add_argument("--field", choices=KEYS, help="print this field of the case and stop")
    parser.add_argument("files", type=pathlib.Path, nargs="*")
    arguments = parser.parse_args()

    try:
        fields = read_case(arguments.case)
        if arguments.field:
            print(fields.get(arguments.field, ""))
            return 0
        if arguments.out is None or not arguments.files:
            raise ValueError("--out and the RTL files are needed to plant the fault")
        number = plant(fields, arguments.files, arguments.out)
    except (OSError, ValueError) as error:
        print(f"plant_fault: {error}", file=sys.stderr)
        return 1

    print(f"line {number} of {fields['file']}: {fields['change']} -> {fields['to']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
