#!/usr/bin/env python3
"""Scan-link and hold-cell drivers whose loads or routed wire differ between two dumps of scan_links.tcl."""

import csv
import sys


def load(path):
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        return {row["driver"]: row for row in rows}


def main():
    before, after = load(sys.argv[1]), load(sys.argv[2])
    tolerance = 0.001

    changed = []
    for driver in sorted(set(before) | set(after)):
        old, new = before.get(driver), after.get(driver)
        if old is None or new is None:
            row = old or new
            state = "removed" if new is None else "added"
            print(f"{state}\t{driver}\t{row['master']}\t{row['wire_um']}\t{row['sinks']}")
            continue
        sinks_differ = old["sinks"] != new["sinks"]
        wire_differs = abs(float(old["wire_um"]) - float(new["wire_um"])) > tolerance
        master_differs = old["master"] != new["master"]
        if sinks_differ or wire_differs or master_differs:
            changed.append((driver, old, new, sinks_differ, wire_differs, master_differs))

    print()
    print("driver\tmaster_before\tmaster_after\twire_before\twire_after\tsinks_changed\tsi_before\tsi_after")
    for driver, old, new, sinks_differ, wire_differs, master_differs in changed:
        si_old = [s for s in old["sinks"].split() if s.endswith("/SI")]
        si_new = [s for s in new["sinks"].split() if s.endswith("/SI")]
        print("\t".join([driver, old["master"], new["master"], old["wire_um"], new["wire_um"],
                         "yes" if sinks_differ else "no", ",".join(si_old) or "-", ",".join(si_new) or "-"]))
    print(f"\n{len(changed)} drivers changed")


if __name__ == "__main__":
    main()
