#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

from asap7_models import icarus_problem, kit_cells

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODEL = "rtl/macros/fakeregfile_128x64.sv"


def fail(message):
    print(f"RESET XCHECK FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log})")
    return result.returncode


def tool_errors(log):
    lines = [line.rstrip() for line in open(log) if re.search(r"error|sorry", line)]
    skipped = ["ifnone with an edge-sensitive path", "constant selects in always_"]
    return [line for line in dict.fromkeys(lines) if not any(text in line for text in skipped)]


def models(out, with_flavours):
    try:
        return kit_cells(out, with_flavours)
    except FileNotFoundError as error:
        fail(str(error))


def converted_rtl(level, sources, root, out, timeout):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    liberty = sorted(glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*"))
    if not liberty:
        fail("no ASAP7 RVT TT Liberty for the cell black boxes")
    outputs = []
    tops = ["actsched_channel"] if level == "channel" else ["actsched_channel", "actsched_cluster"]
    for top in tops:
        files = [f"{root}/{f}" for f in sources if f != MACRO_MODEL]
        blackbox = "--blackboxed-module actsched_channel" if top != "actsched_channel" else ""
        netlist = f"{out}/{top}_converted.v"
        script = f"{out}/{top}_convert.ys"
        with open(script, "w") as handle:
            handle.write(f"read_liberty -lib {' '.join(liberty)}\n")
            handle.write(f"read_verilog -lib -sv {root}/{MACRO_MODEL}\n")
            handle.write(f"read_slang {' '.join(files)} --top {top} {blackbox}\n")
            handle.write(f"hierarchy -top {top}\n")
            handle.write("proc\n")
            handle.write("opt_clean\n")
            handle.write(f"write_verilog -noattr {netlist}\n")
        if run(["yosys", "-q", "-l", f"{out}/{top}_convert.log", script], f"{out}/{top}_convert.out", timeout) != 0:
            fail(f"yosys could not convert {top} (log {out}/{top}_convert.log)")

        # a black-boxed instance keeps its parameters, which the converted partition no longer has
        if blackbox:
            text = open(netlist).read()
            text = re.sub(r"actsched_channel #\(.*?\n  \) ", "actsched_channel ", text, flags=re.S)
            open(netlist, "w").write(text)
        outputs.append(netlist)
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["channel", "cluster"])
    parser.add_argument("netlist", nargs="*")
    parser.add_argument("--patch", help="apply to a copy of the RTL before the run")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if icarus_problem():
        fail(icarus_problem())
    if not args.netlist and not shutil.which("yosys"):
        fail("yosys is not on PATH")

    kind = "netlist" if args.netlist else "rtl"
    out = os.path.abspath(args.out or f"{ROOT}/build/checks/reset_xcheck/{args.level}_{kind}")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    bench = f"{ROOT}/tests/cases/reset_xcheck_{args.level}_tb.sv"
    sources = json.load(open(f"{ROOT}/designs/{args.level}.json"))["files"]

    root = ROOT
    if args.patch:
        root = f"{out}/copy"
        shutil.copytree(f"{ROOT}/rtl", f"{root}/rtl")
        with open(args.patch) as patch:
            if subprocess.run(["patch", "-s", "-p1", "-d", root], stdin=patch).returncode != 0:
                fail(f"{args.patch} does not apply to the RTL")
        print(f"note: RTL copy in {root} with {os.path.relpath(args.patch, ROOT)} applied")

    if args.netlist:
        for netlist in args.netlist:
            if not os.path.isfile(netlist):
                fail(f"netlist {netlist} not found")
        design = [os.path.abspath(n) for n in args.netlist] + [f"{root}/{MACRO_MODEL}"]
        cells = models(out, True)
    else:
        design = [f"{root}/{f}" for f in sources]
        if MACRO_MODEL not in sources:
            design.append(f"{root}/{MACRO_MODEL}")
        cells = models(out, False)

    # compile, with the RTL converted by yosys where icarus cannot read it
    command = ["iverilog", "-g2012", "-o", f"{out}/sim.vvp", "-s", f"reset_xcheck_{args.level}_tb", bench]
    if run(command + design + cells, f"{out}/compile.log", args.timeout) != 0:
        errors = tool_errors(f"{out}/compile.log")
        if args.netlist:
            fail("icarus cannot compile the netlist:\n  " + "\n  ".join(errors[:20]))
        print("note: icarus cannot read the RTL as written:")
        for line in errors:
            print(f"  {os.path.relpath(line, ROOT) if line.startswith(ROOT) else line}")
        print("note: simulating the RTL as converted by yosys (read_slang, proc), whose muxes give X where an if takes its else branch")
        design = converted_rtl(args.level, sources, root, out, args.timeout) + [f"{root}/{MACRO_MODEL}"]
        if run(command + design + cells, f"{out}/compile.log", args.timeout) != 0:
            fail("icarus cannot compile the converted RTL:\n  " + "\n  ".join(tool_errors(f"{out}/compile.log")[:20]))

    run(["vvp", "-n", f"{out}/sim.vvp"], f"{out}/sim.log", args.timeout)
    lines = [line.rstrip() for line in open(f"{out}/sim.log")]
    failures = [line for line in lines if line.startswith("XCHECK FAIL")]
    for line in lines:
        if line.startswith("XCHECK") and not line.startswith("XCHECK FAIL") and line != "XCHECK END":
            print(line)

    first = {}
    for line in failures:
        name = line.split()[2]
        first.setdefault(name, [line, 0])[1] += 1
    for name, (line, count) in first.items():
        print(f"{line[7:]} (first of {count} cycles)")

    if "XCHECK END" not in lines:
        fail(f"the simulation did not reach its end line (log {out}/sim.log)")
    if failures:
        fail(f"{len(first)} outputs unknown after reset at the {args.level} level (log {out}/sim.log)")
    print(f"RESET XCHECK PASS: {args.level} {kind}")


if __name__ == "__main__":
    main()
