#!/usr/bin/env python3
"""Bump map of the cluster: a 50 um array over the whole die, VDD and VSS in a checkerboard."""

import argparse
import csv
import json
import sys

PITCH = 50.0
PAD = 16.0
EDGE = 10.0


def bumps(width, height):
    columns = int((width - 2 * EDGE) // PITCH) + 1
    rows = int((height - 2 * EDGE) // PITCH) + 1
    if columns < 2 or rows < 2:
        sys.exit(f"a die of {width} x {height} um holds no 50 um array")
    left = (width - (columns - 1) * PITCH) / 2
    bottom = (height - (rows - 1) * PITCH) / 2
    for row in range(rows):
        for column in range(columns):
            yield {
                "name": f"B{row}_{column}",
                "net": "VDD" if (row + column) % 2 == 0 else "VSS",
                "x_um": round(left + column * PITCH, 3),
                "y_um": round(bottom + row * PITCH, 3),
                "pad_um": PAD,
            }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", help="cluster_plan.json from the floorplan")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.plan) as stream:
        width, height = json.load(stream)["die"]
    rows = list(bumps(width, height))
    with open(arguments.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    counts = {net: sum(row["net"] == net for row in rows) for net in ("VDD", "VSS")}
    print(f"{len(rows)} bumps on a {width} x {height} um die: {counts['VDD']} VDD, {counts['VSS']} VSS")


if __name__ == "__main__":
    main()
