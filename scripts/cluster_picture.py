#!/usr/bin/env python3
"""Picture of the placed cluster: partitions, the top's cells by kind, and the ports; with --bumps,
the supply bumps of the bump map drawn over it (VDD red, VSS blue, each at its pad size)."""

import argparse
import csv
import struct
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path

DUMP = """read_db {odb}
set block [ord::get_db_block]
set out [open {boxes} w]
proc box {{kind shape}} {{
  upvar out out
  puts $out "$kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}}
box die [$block getDieArea]
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{[$master isBlock]}} {{
    set kind partition
  }} elseif {{[$master getType] eq "CORE_WELLTAP"}} {{
    set kind tap
  }} elseif {{[string match "ICG*" [$master getName]]}} {{
    set kind gate
  }} elseif {{[$master isSequential]}} {{
    set kind register
  }} else {{
    set kind logic
  }}
  box $kind [$inst getBBox]
}}
foreach port [$block getBTerms] {{
  if {{[$port getSigType] in {{POWER GROUND}}}} {{
    continue
  }}
  foreach pin [$port getBPins] {{
    foreach shape [$pin getBoxes] {{
      box port $shape
    }}
  }}
}}
close $out
"""

COLOURS = {
    "partition": (205, 222, 240),
    "tap": (190, 190, 190),
    "logic": (90, 90, 90),
    "register": (40, 110, 200),
    "gate": (230, 140, 20),
    "port": (210, 30, 30),
}
EDGE = (20, 40, 90)
BUMPS = {"VDD": (200, 40, 40), "VSS": (40, 60, 200)}
BUMP_EDGE = (0, 0, 0)


def read_bumps(path):
    """(net, x, y, pad) in um for each row of the bump map; comment lines start with #."""
    with open(path) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    bumps = []
    for row in rows:
        if row["net"] not in BUMPS:
            sys.exit(f"{path}: bump {row['name']} is on net {row['net']}, not VDD or VSS")
        bumps.append((row["net"], float(row["x_um"]), float(row["y_um"]), float(row["pad_um"])))
    if not bumps:
        sys.exit(f"{path}: no bumps")
    return bumps


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels-per-um", type=float, default=3.0)
    parser.add_argument("--bumps", help="bump map (signoff/cluster_bumps.csv) to draw over the floorplan")
    arguments = parser.parse_args()
    bumps = read_bumps(arguments.bumps) if arguments.bumps else []

    with tempfile.TemporaryDirectory() as scratch:
        boxes = Path(scratch) / "boxes.txt"
        script = DUMP.format(odb=Path(arguments.odb).resolve(), boxes=boxes)
        result = subprocess.run(["openroad", "-no_init", "-exit"], input=script, capture_output=True, text=True)
        if result.returncode != 0 or not boxes.exists():
            sys.exit(f"openroad could not read {arguments.odb}:\n{result.stdout}{result.stderr}")
        shapes = [(kind, *map(int, rest)) for kind, *rest in (line.split() for line in boxes.read_text().splitlines())]

    die = next(shape for shape in shapes if shape[0] == "die")
    scale = arguments.pixels_per_um / 1000.0
    width, height = int(die[3] * scale) + 1, int(die[4] * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(shape, colour, grow=0):
        _, left, bottom, right, top = shape
        x0, x1 = max(0, int(left * scale) - grow), min(width - 1, int(right * scale) + grow)
        y0, y1 = max(0, int(bottom * scale) - grow), min(height - 1, int(top * scale) + grow)
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * width
            pixels[(row + x0) * 3:(row + x1 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)

    for kind in ("partition", "tap", "logic", "register", "gate", "port"):
        for shape in shapes:
            if shape[0] == kind:
                fill(shape, COLOURS[kind], 1 if kind == "port" else 0)
    for shape in shapes:
        if shape[0] == "partition":
            _, left, bottom, right, top = shape
            for edge in ((left, bottom, right, bottom), (left, top, right, top), (left, bottom, left, top), (right, bottom, right, top)):
                fill(("edge", *edge), EDGE, 1)
    # the database is in nm, the bump map in um
    for net, x, y, pad in bumps:
        half = pad * 500.0
        square = ("bump", x * 1000.0 - half, y * 1000.0 - half, x * 1000.0 + half, y * 1000.0 + half)
        fill(square, BUMP_EDGE, 1)
        fill(square, BUMPS[net])
    write_png(arguments.out, width, height, pixels)
    counts = {kind: sum(shape[0] == kind for shape in shapes) for kind in COLOURS}
    for net in BUMPS:
        counts[f"bumps {net}"] = sum(bump[0] == net for bump in bumps)
    print(f"wrote {arguments.out} ({width} x {height}): {counts}")


if __name__ == "__main__":
    main()
