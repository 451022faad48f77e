#!/usr/bin/env python3
"""Timing before and after the Vt swaps, by corner and mode, and whether the ECO kept it met."""

import pathlib
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "max_slew_violations",
        "max_capacitance_violations", "leakage_cells_uw", "leakage_macros_uw")
# Hold at FF may lose at most this much against the closed design
HOLD_LOSS_PS = 1.0


def read_report(path):
    figures = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("corner "):
        raise ValueError(f"{path}: no header line")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 2 or words[0] not in KEYS:
            raise ValueError(f"{path}: cannot read '{line}'")
        figures[words[0]] = float(words[1])
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return figures


def main():
    folder = pathlib.Path(sys.argv[1])
    failures = []
    print(f"{'corner':6} {'mode':5} {'setup WNS ps':>21} {'hold WNS ps':>21} {'slew/cap violations':>21}")
    print(f"{'':6} {'':5} {'before':>10} {'after':>10} {'before':>10} {'after':>10} {'before':>10} {'after':>10}")
    for corner in CORNERS:
        for mode in MODES:
            try:
                before = read_report(folder / f"before_{corner}_{mode}.rpt")
                after = read_report(folder / f"after_{corner}_{mode}.rpt")
            except (OSError, ValueError) as error:
                print(f"FAIL {error}")
                return 1
            electrical = [int(figures["max_slew_violations"] + figures["max_capacitance_violations"])
                          for figures in (before, after)]
            print(f"{corner:6} {mode:5} {before['setup_wns_ps']:10.1f} {after['setup_wns_ps']:10.1f} "
                  f"{before['hold_wns_ps']:10.1f} {after['hold_wns_ps']:10.1f} {electrical[0]:10d} {electrical[1]:10d}")
            if after["setup_wns_ps"] < 0 or after["hold_wns_ps"] < 0:
                failures.append(f"{corner} {mode}: slack below zero after the swaps")
            if electrical[1] > 0:
                failures.append(f"{corner} {mode}: {electrical[1]} slew or capacitance violations after the swaps")
            if corner == "ff" and after["hold_wns_ps"] < before["hold_wns_ps"] - HOLD_LOSS_PS:
                failures.append(f"ff {mode}: hold fell from {before['hold_wns_ps']:.1f} to {after['hold_wns_ps']:.1f} ps")
    print()
    print(f"{'corner':6} {'cell leakage uW':>21} {'saved':>7}")
    print(f"{'':6} {'before':>10} {'after':>10}")
    for corner in CORNERS:
        before = read_report(folder / f"before_{corner}_func.rpt")["leakage_cells_uw"]
        after = read_report(folder / f"after_{corner}_func.rpt")["leakage_cells_uw"]
        print(f"{corner:6} {before:10.2f} {after:10.2f} {100 * (1 - after / before):6.1f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS timing kept in every mode at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
