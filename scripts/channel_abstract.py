#!/usr/bin/env python3
"""Preliminary abstract of actsched_channel (LEF and a Liberty view per corner), an estimate until the channel flow has a clock tree."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
NLDM = PLATFORM / "lib" / "NLDM"

CORNERS = {
    "SS": {"voltage": 0.63, "temperature": 100, "seq": "SEQ_LVT_SS_nldm_220123.lib", "buf": "INVBUF_LVT_SS_nldm_220122.lib.gz"},
    "TT": {"voltage": 0.70, "temperature": 25, "seq": "SEQ_LVT_TT_nldm_220123.lib", "buf": "INVBUF_LVT_TT_nldm_220122.lib.gz"},
    "FF": {"voltage": 0.77, "temperature": 0, "seq": "SEQ_LVT_FF_nldm_220123.lib", "buf": "INVBUF_LVT_FF_nldm_220122.lib.gz"},
}

# planned figures at the slow corner
CLOCK_INSERTION_PS = 300.0
COMMAND_EDGE = ("cmd_valid", "cmd_data", "cmd_pause", "cmd_paused")
MANUFACTURING_GRID = 0.001
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_DEPTH = 0.384
PIN_REACH = 14.5
SUPPLY_WIDTH = 0.288
SUPPLY_SPACING = 0.096
SUPPLY_PITCH = 5.4
SUPPLY_OFFSET = 1.35
SPINE_WEST = ("notice_valid", "notice_tag", "req_ready", "req_valid", "req_data", "rst_n")


def rtl_ports(files, top):
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "ports.json"
        cells = " ".join(f"read_liberty -lib {path};" for path in sorted(NLDM.glob("asap7sc7p5t_*_[RL]VT_SS_nldm_*.lib*")))
        script = f"{cells} read_slang --top {top} {' '.join(map(str, files))}; " \
                 f"hierarchy -top {top}; select {top}; write_json -selected {out}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"yosys could not read the ports of {top}:\n{result.stdout}{result.stderr}")
        module = json.loads(out.read_text())["modules"][top]
    ports = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        upto = port.get("upto", 0)
        msb, lsb = (offset, offset + width - 1) if upto else (offset + width - 1, offset)
        ports.append({"name": name, "direction": port["direction"], "width": width, "msb": msb, "lsb": lsb})
    if not ports:
        sys.exit(f"{top} has no ports")
    return ports


def bits(port):
    if port["width"] == 1 and port["msb"] == 0 and port["lsb"] == 0 and not port.get("bus"):
        return [port["name"]]
    step = -1 if port["msb"] >= port["lsb"] else 1
    return [f"{port['name']}[{index}]" for index in range(port["msb"], port["lsb"] + step, step)]


def write_if_changed(path, text):
    """Leave an unchanged view alone, so that the top is not synthesized again for nothing."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def snap(value):
    return round(round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID, 3)


def parse_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                node["attributes"][name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"], child["arguments"] = name, arguments
                    node["groups"].append(child)
                else:
                    node["attributes"].setdefault(name, arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                position += 1
        return node

    return group()


def find(node, kind, argument=None):
    for child in node["groups"]:
        if child["type"] == kind and (argument is None or child["arguments"][:1] == [argument]):
            return child
    raise KeyError(f"no {kind} {argument or ''}")


def table(timing, kind):
    lookup = find(timing, kind)
    rows = [[float(value) for value in row.split(",")] for row in lookup["attributes"]["values"]]
    index_1 = [float(value) for value in lookup["attributes"]["index_1"][0].split(",")]
    index_2 = [float(value) for value in lookup["attributes"]["index_2"][0].split(",")] if "index_2" in lookup["attributes"] else []
    return index_1, index_2, rows


def arc(cell, pin, timing_type):
    for timing in find(cell, "pin", pin)["groups"]:
        if timing["type"] == "timing" and timing["attributes"].get("timing_type", "combinational") == timing_type:
            return timing
    raise KeyError(f"no {timing_type} arc on {pin}")


def corner_figures(corner):
    library = parse_liberty(NLDM / f"asap7sc7p5t_{CORNERS[corner]['buf']}")
    sequential = parse_liberty(NLDM / f"asap7sc7p5t_{CORNERS[corner]['seq']}")
    buffer = find(find(library, "library"), "cell", "BUFx4_ASAP7_75t_L")
    small = find(find(library, "library"), "cell", "BUFx2_ASAP7_75t_L")
    flop = find(find(sequential, "library"), "cell", "DFFHQNx1_ASAP7_75t_L")

    # slew index 2 (20 ps) and the second load column stand for a short local net
    through = arc(buffer, "Y", "combinational")
    slews, loads, rise = table(through, "cell_rise")
    _, _, fall = table(through, "cell_fall")
    _, _, rise_slew = table(through, "rise_transition")
    _, _, fall_slew = table(through, "fall_transition")
    buffer_delay = max(rise[2][1], fall[2][1])
    launch = arc(flop, "QN", "rising_edge")
    _, _, launch_rise = table(launch, "cell_rise")
    _, _, launch_fall = table(launch, "cell_fall")
    clock_to_q = max(launch_rise[2][1], launch_fall[2][1])
    _, _, setup_rise = table(arc(flop, "D", "setup_rising"), "rise_constraint")
    _, _, setup_fall = table(arc(flop, "D", "setup_rising"), "fall_constraint")
    _, _, hold_rise = table(arc(flop, "D", "hold_rising"), "rise_constraint")
    _, _, hold_fall = table(arc(flop, "D", "hold_rising"), "fall_constraint")
    return {
        "buffer_delay": buffer_delay,
        "clock_to_q": clock_to_q,
        "setup": max(setup_rise[2][2], setup_fall[2][2]),
        "hold": max(hold_rise[2][2], hold_fall[2][2]),
        "loads": loads,
        "rise": rise[2], "fall": fall[2], "rise_slew": rise_slew[2], "fall_slew": fall_slew[2],
        "input_cap": float(find(small, "pin", "A")["attributes"]["capacitance"]),
        "clock_cap": 4 * float(find(small, "pin", "A")["attributes"]["capacitance"]),
    }


def write_liberty(path, top, ports, corner, figures, slow, area):
    scale = figures["buffer_delay"] / slow["buffer_delay"]
    insertion = CLOCK_INSERTION_PS * scale
    # input: pin, one buffer and the net to the port flop
    setup = figures["setup"] + 2 * figures["buffer_delay"] - insertion
    hold = figures["hold"] + insertion - figures["buffer_delay"]
    launch = insertion + figures["clock_to_q"] + figures["buffer_delay"]
    loads = ", ".join(f"{load:g}" for load in figures["loads"])

    def values(row, offset=0.0):
        return ", ".join(f"{value + offset:.3f}" for value in row)

    conditions = CORNERS[corner]
    lines = [
        f"library ({top}_{corner}) {{",
        '  comment : "preliminary estimate from the planned outline and the RTL ports";',
        "  delay_model : table_lookup;",
        "  capacitive_load_unit (1,ff);",
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1pW";',
        '  pulling_resistance_unit : "1kohm";',
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        f"  voltage_map (VDD, {conditions['voltage']});",
        "  voltage_map (VSS, 0);",
        "  nom_process : 1;",
        f"  nom_temperature : {conditions['temperature']};",
        f"  nom_voltage : {conditions['voltage']};",
        "  input_threshold_pct_fall : 50;",
        "  input_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  slew_derate_from_library : 1;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  default_max_transition : 320;",
        f"  operating_conditions (PVT_{corner}) {{",
        "    process : 1;",
        f"    temperature : {conditions['temperature']};",
        f"    voltage : {conditions['voltage']};",
        "  }",
        f"  default_operating_conditions : PVT_{corner};",
        "  lu_table_template (load_7) {",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1 ("{loads}");',
        "  }",
    ]
    for width in sorted({port["width"] for port in ports if port["width"] > 1}):
        lines += [f"  type (bus_{width}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;", "    downto : true;", "  }"]
    lines += [f"  cell ({top}) {{", f"    area : {area:.3f};", "    dont_use : true;", "    dont_touch : true;",
              "    interface_timing : true;"]
    clocks = [port for port in ports if port["name"] == "clk"]
    if not clocks:
        sys.exit(f"{top} has no clk port")
    for port in ports:
        header = f"    bus ({port['name']}) {{\n      bus_type : bus_{port['width']};" if port["width"] > 1 else f"    pin ({port['name']}) {{"
        lines.append(header)
        lines.append(f"      direction : {port['direction']};")
        if port["name"] == "clk":
            lines += ["      clock : true;", f"      capacitance : {figures['clock_cap']:.4f};", "    }"]
            continue
        if port["direction"] == "input":
            lines += [
                f"      capacitance : {figures['input_cap']:.4f};",
                "      timing () {", '        related_pin : "clk";', "        timing_type : setup_rising;",
                f'        rise_constraint (scalar) {{ values ("{setup:.3f}"); }}',
                f'        fall_constraint (scalar) {{ values ("{setup:.3f}"); }}',
                "      }",
                "      timing () {", '        related_pin : "clk";', "        timing_type : hold_rising;",
                f'        rise_constraint (scalar) {{ values ("{hold:.3f}"); }}',
                f'        fall_constraint (scalar) {{ values ("{hold:.3f}"); }}',
                "      }",
            ]
        else:
            lines += [
                f"      max_capacitance : {figures['loads'][-1]:g};",
                "      timing () {", '        related_pin : "clk";', "        timing_type : rising_edge;",
                f'        cell_rise (load_7) {{ values ("{values(figures["rise"], launch - figures["buffer_delay"])}"); }}',
                f'        cell_fall (load_7) {{ values ("{values(figures["fall"], launch - figures["buffer_delay"])}"); }}',
                f'        rise_transition (load_7) {{ values ("{values(figures["rise_slew"])}"); }}',
                f'        fall_transition (load_7) {{ values ("{values(figures["fall_slew"])}"); }}',
                "      }",
            ]
        lines.append("    }")
    lines += ["  }", "}", ""]
    write_if_changed(path, "\n".join(lines))
    return {"insertion": insertion, "setup": setup, "hold": hold, "launch": launch}


def edge_positions(count, left, right):
    """M5 track positions for count pins spread evenly from left to right."""
    step = (right - left) / count
    positions = []
    for index in range(count):
        track = round((left + (index + 0.5) * step - M5_OFFSET) / M5_PITCH)
        positions.append(snap(M5_OFFSET + track * M5_PITCH))
    if len(set(positions)) != count:
        sys.exit(f"{count} pins do not fit between {left} and {right} um")
    return positions


def write_lef(path, top, ports, width, height):
    west, east, command = [], [], []
    for port in ports:
        if port["name"] == "clk":
            continue
        side = command if port["name"] in COMMAND_EDGE else west if port["name"] in SPINE_WEST else east
        side.extend((bit, port["direction"]) for bit in bits(port))

    # pins keep clear of the macro columns, with clk at the middle of the spine edge
    middle = width / 2
    clock_x = edge_positions(1, middle - M5_PITCH, middle + M5_PITCH)[0]
    spine = west + east
    spine_x = edge_positions(len(west), PIN_REACH, middle - 0.5) + edge_positions(len(east), middle + 0.5, width - PIN_REACH)
    command_x = edge_positions(len(command), PIN_REACH, width - PIN_REACH)

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {top}", "  CLASS BLOCK ;", f"  FOREIGN {top} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]

    def pin(name, direction, x, y_low, use="SIGNAL"):
        low = snap(x - 0.012)
        return [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;", "    PORT",
                "      LAYER M5 ;", f"        RECT {low:.3f} {y_low:.3f} {snap(low + 0.024):.3f} {snap(y_low + PIN_DEPTH):.3f} ;",
                "    END", f"  END {name}"]

    lines += pin("clk", "input", clock_x, height - PIN_DEPTH, "CLOCK")
    for (name, direction), x in zip(spine, spine_x):
        lines += pin(name, direction, x, height - PIN_DEPTH)
    for (name, direction), x in zip(command, command_x):
        lines += pin(name, direction, x, 0.0)

    # supply pins are the partition's M6 straps, a VDD and VSS pair every pitch
    straps = {"VDD": [], "VSS": []}
    y = SUPPLY_OFFSET
    while y + 2 * SUPPLY_WIDTH + SUPPLY_SPACING <= height - 1.0:
        straps["VDD"].append(snap(y))
        straps["VSS"].append(snap(y + SUPPLY_WIDTH + SUPPLY_SPACING))
        y += SUPPLY_PITCH
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for low in straps[net]:
            lines += ["    PORT", "      LAYER M6 ;", f"        RECT 0.000 {low:.3f} {width:.3f} {snap(low + SUPPLY_WIDTH):.3f} ;", "    END"]
        lines.append(f"  END {net}")

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["  END", f"END {top}", "", "END LIBRARY", ""]
    write_if_changed(path, "\n".join(lines))
    return {"spine_pins": len(spine) + 1, "command_pins": len(command), "straps": {net: len(y) for net, y in straps.items()}}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="actsched_channel")
    parser.add_argument("--width", type=float, default=91.152)
    parser.add_argument("--height", type=float, default=136.08)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "cluster" / "abstract")
    parser.add_argument("--lef", type=Path, help="the channel flow's LEF, taken in place of the planned outline and pins")
    parser.add_argument("rtl", nargs="*", type=Path)
    arguments = parser.parse_args()

    files = arguments.rtl or sorted((ROOT / "rtl" / "common").glob("*.sv")) + sorted((ROOT / "rtl" / "macros").glob("*.sv")) \
        + sorted((ROOT / "rtl" / "channel").glob("*.sv"))
    if not any(path.parent.name == "channel" or path.stem == arguments.top for path in files):
        sys.exit("no partition RTL found")
    ports = rtl_ports(files, arguments.top)

    arguments.out.mkdir(parents=True, exist_ok=True)
    if arguments.lef:
        text = arguments.lef.read_text()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
        if not size:
            sys.exit(f"{arguments.lef} has no SIZE")
        arguments.width, arguments.height = map(float, size.groups())
        pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))
        missing = [bit for port in ports for bit in bits(port) if bit not in pins]
        if missing:
            sys.exit(f"{arguments.lef} lacks the RTL ports {', '.join(missing[:5])}")
        write_if_changed(arguments.out / f"{arguments.top}.lef", text)
        summary = {"estimate": True, "lef": str(arguments.lef), "outline_um": [arguments.width, arguments.height], "corners": {}}
    else:
        summary = {"estimate": True, "outline_um": [arguments.width, arguments.height], "corners": {}}
        summary.update(write_lef(arguments.out / f"{arguments.top}.lef", arguments.top, ports, arguments.width, arguments.height))
    slow = corner_figures("SS")
    for corner in CORNERS:
        figures = slow if corner == "SS" else corner_figures(corner)
        arcs = write_liberty(arguments.out / f"{arguments.top}_{corner}.lib", arguments.top, ports, corner, figures, slow,
                             arguments.width * arguments.height)
        summary["corners"][corner] = {key: round(value, 1) for key, value in arcs.items()}
    (arguments.out / "abstract.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(json.dumps(summary, indent=2))


if __name__ == "__main__":
    main()
