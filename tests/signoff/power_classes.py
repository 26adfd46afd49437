#!/usr/bin/env python3
# ============================================================================
# power_classes.py : virus power of a level by cell class
# ============================================================================
"""Sums a sign-off run's power/instances.tsv by class of cell."""

import csv
import re
import sys

CLASSES = [
    ("partitions", lambda name, cell: cell == "pce_sector"),
    ("banks", lambda name, cell: cell.startswith("fakeram")),
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("clock tree and gates", lambda name, cell: name.startswith("clkbuf_") or cell.startswith("ICG")),
    ("registers", lambda name, cell: re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell) is not None),
    ("hold cells", lambda name, cell: name.startswith("hold")),
    ("fill, decap and taps", lambda name, cell: re.match(r"(FILLER|DECAP|TAPCELL)", cell) is not None),
    ("other logic", lambda name, cell: True),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_classes.py RUN/power/instances.tsv")
    totals = {label: [0, 0.0, 0.0] for label, _ in CLASSES}
    with open(sys.argv[1]) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            for label, test in CLASSES:
                if test(row["instance"], row["cell"]):
                    totals[label][0] += 1
                    totals[label][1] += float(row["total_w"])
                    totals[label][2] += float(row["leakage_w"])
                    break
    whole = sum(total for _, total, _ in totals.values())
    if whole <= 0:
        sys.exit("power_classes: no power in " + sys.argv[1])
    print(f"{'class':24s} {'instances':>9s} {'mW':>9s} {'leakage mW':>11s}")
    for label, (count, total, leakage) in totals.items():
        print(f"{label:24s} {count:9d} {total * 1e3:9.2f} {leakage * 1e3:11.3f}")
    print(f"{'total':24s} {'':9s} {whole * 1e3:9.2f}")


if __name__ == "__main__":
    main()
