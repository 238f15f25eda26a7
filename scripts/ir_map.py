import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

BANDS = 10
LINE = re.compile(r"^IR (POWER|DROP|FEEDS) (level=.*)$")


def fields(text):
    return dict(item.split("=", 1) for item in text.split())


def read_log(path, level, problems):
    """The IR POWER, FEEDS and DROP lines of one level's run, and whether it finished."""
    if not os.path.exists(path):
        problems.append(f"{path} does not exist")
        return []
    lines = []
    finished = False
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("IR POWER FAIL: ") or line.startswith("IR DROP FAIL: "):
                problems.append(line.split(": ", 1)[1])
            elif line.startswith("IR DROP END"):
                finished = True
            elif line.startswith("IR POWER NOTE: ") or line.startswith("IR DROP NOTE: "):
                lines.append({"kind": "NOTE", "line": line})
            elif line.startswith("IR "):
                match = LINE.match(line)
                try:
                    record = fields(match.group(2))
                except (AttributeError, ValueError):
                    problems.append(f"unparsed line in {path}: {line}")
                    continue
                record["kind"] = match.group(1)
                record["line"] = line
                lines.append(record)
    if path.endswith("drop.log") and not finished:
        problems.append(f"the drop analysis of {level} did not finish ({path})")
    return lines


def draw(voltage_file, image, title, supply, step, width=900):
    """Heat map of the drop at each cell supply pin: the worst pin in each square of the given step."""
    points = []
    with open(voltage_file) as stream:
        for row in csv.DictReader(stream):
            points.append((float(row["X location"]), float(row["Y location"]), abs(supply - float(row["Voltage"]))))
    if not points:
        raise ValueError(f"{voltage_file} holds no pin")
    data = numpy.array(points)
    left, bottom = data[:, 0].min(), data[:, 1].min()
    columns = numpy.floor((data[:, 0] - left) / step).astype(int)
    rows = numpy.floor((data[:, 1] - bottom) / step).astype(int)
    grid = numpy.full((rows.max() + 1, columns.max() + 1), -1.0)
    numpy.maximum.at(grid, (rows, columns), data[:, 2])
    worst = data[:, 2].max()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir")
    scale = 1 / layout.dbu
    regions = [db.Region() for _ in range(BANDS)]
    for (row, column), drop in numpy.ndenumerate(grid):
        if drop < 0:
            continue
        band = min(BANDS - 1, int(drop / worst * BANDS)) if worst > 0 else 0
        x, y = left + column * step, bottom + row * step
        regions[band].insert(db.Box(int(x * scale), int(y * scale), int((x + step) * scale), int((y + step) * scale)))

    # blue for no drop to red for the worst
    colours = []
    for band in range(BANDS):
        share = band / (BANDS - 1)
        colours.append((int(255 * share) << 16) | (int(255 * (1 - abs(2 * share - 1))) << 8) | int(255 * (1 - share)))
    for band, region in enumerate(regions):
        top.shapes(layout.layer(band, 0)).insert(region.merged())

    # legend beside the map, and the title above it
    span_x = (grid.shape[1] * step) * scale
    span_y = (grid.shape[0] * step) * scale
    key = span_y / (BANDS + 2)
    text_layer = layout.layer(BANDS, 0)
    for band in range(BANDS):
        y = bottom * scale + band * key
        x = left * scale + span_x + key / 2
        top.shapes(layout.layer(band, 0)).insert(db.Box(int(x), int(y), int(x + key), int(y + key * 0.8)))
        label = f"{band * worst / BANDS * 1e3:.2f} mV"
        top.shapes(text_layer).insert(db.Text(label, db.Trans(int(x + key * 1.2), int(y + key * 0.4))))
    heading = db.Text(title, db.Trans(int(left * scale), int(bottom * scale + span_y + key * 0.6)))
    heading.size = int(min(key * 0.4, (span_x + key * 4) / len(title) * 1.4))
    top.shapes(text_layer).insert(heading)
    worst_at = data[numpy.argmax(data[:, 2])]
    marker = key / 3
    top.shapes(layout.layer(BANDS + 1, 0)).insert(
        db.Box(int(worst_at[0] * scale - marker), int(worst_at[1] * scale - marker),
               int(worst_at[0] * scale + marker), int(worst_at[1] * scale + marker)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(key * 0.4 * layout.dbu))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "0")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.clear_layers()
    for layer, colour in enumerate(colours + [0x000000, 0x000000]):
        properties = lay.LayerPropertiesNode()
        properties.source_layer = layer
        properties.source_datatype = 0
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if layer == BANDS + 1 else 0
        properties.width = 2 if layer == BANDS + 1 else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = db.DBox(left - step, bottom - step, left + (span_x + key * 5) * layout.dbu,
                    bottom + (span_y + key * 2) * layout.dbu)
    view.zoom_box(frame)
    height = int(width * frame.height() / frame.width())
    view.save_image(image, width, height)


def main():
    parser = argparse.ArgumentParser(description="IR maps of each level and rail, and the sum of the levels' drops")
    parser.add_argument("work", help="folder with one subfolder a level, written by ir_power.tcl and ir_drop.tcl")
    parser.add_argument("--levels", nargs="+", required=True, help="levels whose drops add, as NAME:STEP_UM")
    parser.add_argument("--volts", type=float, default=0.70)
    parser.add_argument("--sum-limit", type=float, required=True, help="percent of the supply for the sum")
    arguments = parser.parse_args()

    problems = []
    drops = {}
    for entry in arguments.levels:
        level, step = entry.split(":")
        folder = os.path.join(arguments.work, level)
        records = read_log(os.path.join(folder, "power.log"), level, problems)
        if len([record for record in records if record["kind"] == "POWER"]) != 1:
            problems.append(f"{level}: no IR POWER line")
        for record in records:
            print(record["line"])
        for record in read_log(os.path.join(folder, "drop.log"), level, problems):
            print(record["line"])
            if record["kind"] != "DROP":
                continue
            net = record.get("net", "?")
            try:
                share, limit = float(record["drop_pct"]), float(record["limit_pct"])
            except (KeyError, ValueError):
                problems.append(f"{level} {net}: unparsed figures {record}")
                continue
            drops[(level, net)] = share
            if share > limit:
                problems.append(f"{level} {net} drops {share:.3f}%, over {limit:.3f}%")
            supply = arguments.volts if net == "VDD" else 0.0
            scale = record.get("scale", "?")
            title = (f"{level} {net} at {scale} x peak: worst {float(record['drop_mv']):.2f} mV "
                     f"({share:.3f}%, limit {limit:.2f}%)")
            image = os.path.join(arguments.work, f"{level}_{net}.png")
            try:
                draw(os.path.join(folder, f"{net}.voltage.csv"), image, title, supply, float(step))
            except (OSError, KeyError, ValueError) as error:
                problems.append(f"{level} {net}: no map ({error})")
                continue
            print(f"IR MAP level={level} net={net} image={image}")

    names = [entry.split(":")[0] for entry in arguments.levels]
    for net in ("VDD", "VSS"):
        missing = [level for level in names if (level, net) not in drops]
        if missing:
            problems.append(f"{net}: no drop from {' '.join(missing)}")
            continue
        total = sum(drops[(level, net)] for level in names)
        parts = " ".join(f"{level}_pct={drops[(level, net)]:.3f}" for level in names)
        print(f"IR SUM net={net} {parts} sum_pct={total:.3f} limit_pct={arguments.sum_limit:.3f}")
        if total > arguments.sum_limit:
            problems.append(f"{net}: the levels' drops add to {total:.3f}%, over {arguments.sum_limit:.3f}%")

    for problem in dict.fromkeys(problems):
        print(f"IR DROP FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("IR DROP PASS")


if __name__ == "__main__":
    main()
