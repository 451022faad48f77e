#!/usr/bin/env python3
"""Checks that the worst SRAM path slack of each class is no lower than on a reference layout."""

import argparse
import sys
from decimal import Decimal, InvalidOperation

HEADER = ("macro clock arrival_ps lead_ps slew_ps read_address_setup read_address_hold write_setup write_hold "
          "read_data_setup read_data_hold").split()
MACROS = [f"u_sram_b{bank}_m{macro}.u_macro" for bank in range(2) for macro in range(4)]

# Class, the pin whose line holds it, and the corner it is judged at
CLASSES = [
    ("read_address_setup", "rclk", "slow"),
    ("read_address_hold", "rclk", "fast"),
    ("write_setup", "wclk", "slow"),
    ("write_hold", "wclk", "fast"),
    ("read_data_setup", "rclk", "slow"),
    ("read_data_hold", "rclk", "fast"),
]


class ReportError(Exception):
    pass


def number(word, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise ReportError(f"{where}: '{word}' is not a number")
    if not value.is_finite():
        raise ReportError(f"{where}: '{word}' is not a number")
    return value


# One macro pin report: every line is read, and each of the sixteen pins must appear exactly once
def read_report(path, corner):
    with open(path, encoding="ascii") as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith(f"corner {corner} register mean "):
        raise ReportError(f"{path}: first line is not the {corner} corner's register mean")
    if len(lines) < 2 or lines[1].split() != HEADER:
        raise ReportError(f"{path}: second line is not the column header")
    pins = {}
    for index, line in enumerate(lines[2:], 3):
        where = f"{path}:{index}"
        words = line.split()
        if len(words) != len(HEADER):
            raise ReportError(f"{where}: {len(words)} fields, expected {len(HEADER)}")
        macro, clock_pin = words[0], words[1]
        if macro not in MACROS or clock_pin not in ("rclk", "wclk"):
            raise ReportError(f"{where}: unknown pin {macro}/{clock_pin}")
        if (macro, clock_pin) in pins:
            raise ReportError(f"{where}: second line for {macro}/{clock_pin}")
        values = dict(zip(HEADER[2:], words[2:]))
        for name, pin, _ in CLASSES:
            if pin == clock_pin:
                values[name] = number(values[name], where)
            elif values[name] != "-":
                raise ReportError(f"{where}: {name} given on a {clock_pin} line")
        pins[(macro, clock_pin)] = values
    missing = [f"{macro}/{pin}" for macro in MACROS for pin in ("rclk", "wclk") if (macro, pin) not in pins]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    return pins


def worst(reports, name, pin, corner):
    pins = reports[corner]
    macro = min(MACROS, key=lambda macro: pins[(macro, pin)][name])
    return pins[(macro, pin)][name], macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", nargs=2, metavar=("SLOW", "FAST"), required=True,
                        help="reference layout's reports at the slow and fast corners")
    parser.add_argument("--candidate", nargs=3, metavar=("NAME", "SLOW", "FAST"), required=True, action="append",
                        help="a checked layout's name and its reports at the slow and fast corners")
    arguments = parser.parse_args()

    try:
        reference = dict(zip(("slow", "fast"), (read_report(path, corner) for path, corner in
                                                zip(arguments.reference, ("slow", "fast")))))
        candidates = [(name, dict(zip(("slow", "fast"), (read_report(path, corner) for path, corner in
                                                          zip(paths, ("slow", "fast"))))))
                      for name, *paths in arguments.candidate]
    except (ReportError, OSError, UnicodeDecodeError) as error:
        print(f"SRAM margin check: cannot run: {error}", file=sys.stderr)
        return 2

    fails = 0
    print(f"{'class':20} {'corner':6} {'reference':>10} {'layout':>10}")
    for name, pin, corner in CLASSES:
        limit, limit_macro = worst(reference, name, pin, corner)
        for layout, reports in candidates:
            value, macro = worst(reports, name, pin, corner)
            verdict = "ok" if value >= limit else "FAIL"
            fails += verdict == "FAIL"
            print(f"{name:20} {corner:6} {limit:>10} {value:>10}  {layout} at {macro}, reference at {limit_macro} "
                  f"{verdict}")
    print(f"SRAM margin check: {'FAIL' if fails else 'pass'}, {fails} of {len(CLASSES)} classes below the reference")
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
