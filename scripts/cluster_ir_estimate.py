#!/usr/bin/env python3
"""Drop of the top's grid from the bumps as one orthotropic sheet per net, for sizing M8 and M9."""

import argparse
import csv
import json
import sys

import numpy

SHEET_OHMS = {"M7": 0.401, "M8": 0.401, "M9": 0.401}


def conductances(grid):
    """Conductance of one square of sheet along x and along y, for one net."""
    along_x = grid["M8"]["width"] / (SHEET_OHMS["M8"] * grid["M8"]["pitch"])
    along_y = grid["M9"]["width"] / (SHEET_OHMS["M9"] * grid["M9"]["pitch"])
    along_y += grid["M7"]["width"] / (SHEET_OHMS["M7"] * grid["M7"]["pitch"])
    return along_x, along_y


def current_map(plan, step, watts_scale):
    columns, rows = int(round(plan["die"][0] / step)), int(round(plan["die"][1] / step))
    x = (numpy.arange(columns) + 0.5) * step
    y = (numpy.arange(rows) + 0.5) * step
    inside = numpy.zeros((rows, columns), bool)
    for left, bottom, right, top in plan["partitions"]:
        inside |= (x[None, :] >= left) & (x[None, :] < right) & (y[:, None] >= bottom) & (y[:, None] < top)
    amps = numpy.zeros((rows, columns))
    partition_area = inside.sum() * step * step / len(plan["partitions"])
    amps[inside] = plan["partition_mw"] * 1e-3 / plan["volts"] / partition_area * step * step
    amps[~inside] = plan["top_mw"] * 1e-3 / plan["volts"] / ((~inside).sum() * step * step) * step * step
    return amps * watts_scale, x, y


def solve(amps, fixed, along_x, along_y, tolerance=1e-10, limit=20000):
    """Drop in volts at each node: conjugate gradient on the five-point operator, fixed nodes at zero."""
    free = ~fixed

    def apply(volts):
        volts = numpy.where(free, volts, 0.0)
        result = numpy.zeros_like(volts)
        east = volts[:, 1:] - volts[:, :-1]
        result[:, :-1] -= along_x * east
        result[:, 1:] += along_x * east
        north = volts[1:, :] - volts[:-1, :]
        result[:-1, :] -= along_y * north
        result[1:, :] += along_y * north
        return numpy.where(free, result, 0.0)

    volts = numpy.zeros_like(amps)
    residual = numpy.where(free, amps, 0.0) - apply(volts)
    direction = residual.copy()
    norm = numpy.vdot(residual, residual)
    for _ in range(limit):
        product = apply(direction)
        alpha = norm / numpy.vdot(direction, product)
        volts += alpha * direction
        residual -= alpha * product
        renewed = numpy.vdot(residual, residual)
        if renewed ** 0.5 < tolerance * amps.sum():
            return volts
        direction = residual + renewed / norm * direction
        norm = renewed
    sys.exit("the drop did not converge")


def bumps(plan, net):
    return [(bump["x"], bump["y"]) for bump in plan["bumps"] if bump["net"] == net]


def drop(plan, grid, net, scale, step):
    amps, x, y = current_map(plan, step, scale)
    fixed = numpy.zeros(amps.shape, bool)
    half = plan["bump_size"] / 2
    for bump_x, bump_y in bumps(plan, net):
        fixed |= (abs(x[None, :] - bump_x) <= half) & (abs(y[:, None] - bump_y) <= half)
    if not fixed.any():
        sys.exit(f"no bump of {net} lies on the die")
    along_x, along_y = conductances(grid)
    volts = solve(amps, fixed, along_x, along_y)
    worst = numpy.unravel_index(numpy.argmax(volts), volts.shape)
    return 100 * volts[worst] / plan["volts"], float(x[worst[1]]), float(y[worst[0]])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True, help="cluster_plan.json from the floorplan")
    parser.add_argument("--grid", required=True, help="cluster_grid.json from the power grid")
    parser.add_argument("--bumps", required=True, help="the bump map")
    parser.add_argument("--partition-mw", type=float, default=35.0)
    parser.add_argument("--top-mw", type=float, default=15.0)
    parser.add_argument("--volts", type=float, default=0.70)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--limit", type=float, nargs=2, default=[2.0, 2.5], help="percent at peak and at 1.25 times peak")
    arguments = parser.parse_args()
    with open(arguments.plan) as stream:
        plan = json.load(stream)
    with open(arguments.grid) as stream:
        grid = json.load(stream)
    with open(arguments.bumps) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    if not rows:
        sys.exit("the bump map is empty")
    plan["bumps"] = [{"net": row["net"], "x": float(row["x_um"]), "y": float(row["y_um"])} for row in rows]
    plan["bump_size"] = float(rows[0]["pad_um"])
    plan.update(volts=arguments.volts, partition_mw=arguments.partition_mw, top_mw=arguments.top_mw)

    count = len(plan["partitions"])
    basis = "the plan's estimate" if (arguments.partition_mw, arguments.top_mw) == (35.0, 15.0) else "given"
    print(f"peak power {count * arguments.partition_mw + arguments.top_mw:.1f} mW ({basis}): {count} partitions "
          f"at {arguments.partition_mw:.2f} mW, the top's own cells {arguments.top_mw:.2f} mW")

    failed = False
    print(f"{'net':4} {'scale':>5} {'drop %':>7} {'limit %':>7}  worst at")
    for net in ("VDD", "VSS"):
        for scale, limit in zip((1.0, 1.25), arguments.limit):
            share, x, y = drop(plan, grid, net, scale, arguments.step)
            failed |= share > limit
            print(f"{net:4} {scale:5.2f} {share:7.3f} {limit:7.2f}  ({x:.0f}, {y:.0f}) um")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
