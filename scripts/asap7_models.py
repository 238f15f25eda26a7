import glob
import os
import re
import shutil
import subprocess

CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def kit_cells(out, with_flavours):
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    files = []
    for group in CELL_GROUPS:
        found = sorted(glob.glob(f"{stdcell}/asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not found:
            raise FileNotFoundError(f"no ASAP7 cell model for {group} under {stdcell}")
        files += found
    files.append(f"{stdcell}/empty.v")

    # the kit has RVT models only, so the LVT and SLVT cells of a netlist get renamed copies
    if with_flavours:
        os.makedirs(f"{out}/cells", exist_ok=True)
        for suffix in ["L", "SL"]:
            for source in list(files[:len(CELL_GROUPS) + 1]):
                target = f"{out}/cells/{os.path.basename(source)[:-2]}_{suffix}.v"
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", open(source).read())
                open(target, "w").write(text)
                files.append(target)
    return files


def icarus_problem():
    # icarus 12 leaves the delayed timing-check nets of the kit's models undriven, so every flop reads X
    if not shutil.which("iverilog") or not shutil.which("vvp"):
        return "iverilog or vvp is not on PATH"
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"version (\d+)", banner)
    if not match or int(match.group(1)) < 13:
        return f"the ASAP7 cell models need Icarus Verilog 13 or later, {shutil.which('iverilog')} is {banner.splitlines()[0] if banner else 'unknown'}"
    return None
