"""Corner views of the score macro, built at run time from the kit's typical view.

usage: macro_views.py OUT_DIR

The kit gives fakeregfile_128x64 a typical view only. Each corner's view scales delay, setup,
hold and minimum period by the clock-to-output ratio of the kit's DFFHQNx1 (RVT) between that
corner and typical, and output transitions by its transition ratio, each the mean over both
edges and every table point. The kit's placeholder energies are set to zero, because the
macro's power is given to sign-off as a fixed figure. The cell keeps the kit's name and each
library is named after its corner.
"""
import gzip
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
MACRO = "fakeregfile_128x64"
REFERENCE_CELL = "DFFHQNx1_ASAP7_75t_R"
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


def read_text(path):
    if os.path.exists(path):
        return open(path).read()
    if os.path.exists(path + ".gz"):
        return gzip.open(path + ".gz", "rt").read()
    raise FileNotFoundError(path)


def table_values(block, kind):
    values = []
    for match in re.finditer(kind + r" ?\(\w+\) \{(.*?)\}", block, re.S):
        body = re.search(r"values \((.*?)\);", match.group(1), re.S)
        if body is None:
            raise ValueError(f"{kind} table without values")
        values.append([float(x) for x in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", body.group(1))])
    if not values:
        raise ValueError(f"no {kind} table")
    return values


def clock_to_output(corner):
    text = read_text(f"{NLDM}/asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib")
    start = text.find(f"cell ({REFERENCE_CELL})")
    if start < 0:
        raise ValueError(f"{REFERENCE_CELL} not in the {corner} library")
    end = text.find("\n  cell (", start + 1)
    cell = text[start:end if end > 0 else len(text)]
    arcs = [arc for arc in re.split(r"timing \(\) \{", cell)[1:] if "rising_edge" in arc]
    if len(arcs) != 1:
        raise ValueError(f"{REFERENCE_CELL} has {len(arcs)} clock-to-output arcs at {corner}")
    delay = table_values(arcs[0], "cell_rise") + table_values(arcs[0], "cell_fall")
    transition = table_values(arcs[0], "rise_transition") + table_values(arcs[0], "fall_transition")
    return delay, transition


def mean_ratio(corner_tables, typical_tables):
    ratios = [a / b for ct, tt in zip(corner_tables, typical_tables) for a, b in zip(ct, tt)]
    if not ratios or len(corner_tables) != len(typical_tables):
        raise ValueError("reference tables differ in shape")
    return sum(ratios) / len(ratios)


def scale_values(block, factor):
    def scale_row(row):
        return re.sub(r"-?\d+\.?\d*", lambda m: f"{float(m.group(0)) * factor:.4f}", row.group(0))
    return re.sub(r"values \(.*?\)", lambda m: re.sub(r'"[^"]*"', scale_row, m.group(0)), block, flags=re.S)


def scaled_view(text, name, delay, transition):
    groups = re.split(r"(\n\s*(?:cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint|rise_power|fall_power)"
                      r"\s*\(\w+\)\s*\{.*?\})", text, flags=re.S)
    out = []
    counts = {"delay": 0, "transition": 0, "check": 0, "energy": 0}
    for part in groups:
        kind = re.match(r"\n\s*(\w+)", part)
        if kind and part.rstrip().endswith("}") and "values" in part:
            if kind.group(1) in ("cell_rise", "cell_fall"):
                part = scale_values(part, delay)
                counts["delay"] += 1
            elif kind.group(1) in ("rise_transition", "fall_transition"):
                part = scale_values(part, transition)
                counts["transition"] += 1
            elif kind.group(1) in ("rise_constraint", "fall_constraint"):
                part = scale_values(part, delay)
                counts["check"] += 1
            else:
                part = scale_values(part, 0.0)
                counts["energy"] += 1
        out.append(part)
    text = "".join(out)
    text = re.sub(r"(min_period\s*:\s*)([\d.]+)", lambda m: f"{m.group(1)}{float(m.group(2)) * delay:.4f}", text)
    text = re.sub(rf"library\s*\(\s*{MACRO}\s*\)", f"library({name})", text, count=1)
    if 0 in counts.values():
        raise ValueError(f"view tables not found: {counts}")
    return text, counts


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    typical = read_text(f"{NLDM}/{MACRO}.lib")
    reference = {corner: clock_to_output(kit) for corner, kit in CORNERS.items()}
    lines = [f"reference {REFERENCE_CELL}, clock to output, mean over both edges and every table point"]
    for corner in CORNERS:
        delay = mean_ratio(reference[corner][0], reference["tt"][0])
        transition = mean_ratio(reference[corner][1], reference["tt"][1])
        text, counts = scaled_view(typical, f"{MACRO}_{corner}", delay, transition)
        open(f"{out_dir}/{MACRO}_{corner}.lib", "w").write(text)
        lines.append(f"{corner} delay {delay:.4f} transition {transition:.4f} "
                     f"tables {counts['delay']} delay {counts['transition']} transition {counts['check']} check "
                     f"{counts['energy']} energy set to 0")
    open(f"{out_dir}/ratios.txt", "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
