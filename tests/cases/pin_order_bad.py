#!/usr/bin/env python3
"""Write copies of the pin table with one fault each, for flow/pins.py and flow/check_pins.py to fail on."""

import csv
import sys


def swap(rows, level, first, second):
    index = [next(i for i, row in enumerate(rows) if row["level"] == level and row["port"] == port) for port in (first, second)]
    rows = [dict(row) for row in rows]
    rows[index[0]]["port"], rows[index[1]]["port"] = second, first
    return rows


def main():
    table, out = sys.argv[1], sys.argv[2]
    with open(table, newline="") as handle:
        reader = csv.DictReader(handle)
        columns, rows = reader.fieldnames, list(reader)

    cases = {
        # ren_ready is in no row
        "missing": [row for row in rows if row["port"] != "ren_ready"],
        # two pins of the top region swapped against the layout
        "swapped": swap(rows, "hunza_prf", "ret_ready", "ret_flush"),
        # the top's cluster rows against the partition's own order
        "swapped_cluster": swap(rows, "hunza_prf", "iss_valid", "iss_ready"),
    }
    for name, case in cases.items():
        with open(f"{out}/{name}.csv", "w", newline="") as handle:
            writer = csv.DictWriter(handle, columns, lineterminator="\n")
            writer.writeheader()
            writer.writerows(case)


if __name__ == "__main__":
    main()
