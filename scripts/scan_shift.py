#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

from asap7_models import icarus_problem, kit_cells

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODEL = "rtl/macros/fakeregfile_128x64.sv"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"sync\w*[./]meta(?![A-Za-z0-9])")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def parse_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                module, position = parse_module(tokens, position + 1)
                modules[module.name] = module
            else:
                position += 1
    return modules


def parse_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return (msb, lsb), position + 5


def parse_expression(tokens, position):
    # returns the bits of one connection, most significant first
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
        if bits_per_digit is None:
            number = bin(int(digits))[2:]
        else:
            number = "".join(d * bits_per_digit if d in "xXzZ" else bin(int(d, 16))[2:].zfill(bits_per_digit) for d in digits)
        width = int(width) if width else len(number)
        number = number.rjust(width, "0")[-width:]
        return [("const", b.lower()) for b in number], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [("net", name, i) for i in range(high, low + step, step)], position + 5
        return [("net", name, high)], position + 3
    return [("net", name, None)], position


def parse_module(tokens, position):
    module = Module(tokens[position])
    position += 1
    if tokens[position] == "(":
        while tokens[position] != ")":
            if tokens[position] not in "(,":
                module.ports.append(tokens[position])
            position += 1
    position = tokens.index(";", position) + 1
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            position += 1
            if tokens[position] in ("wire", "reg"):
                position += 1
            width, position = parse_range(tokens, position)
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if width:
                        module.ranges[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                position += 1
            position += 1
        elif keyword == "assign":
            left, position = parse_expression(tokens, position + 1)
            right, position = parse_expression(tokens, position + 1)
            module.assigns.append((left, right))
            position += 1
        else:
            cell = keyword
            position += 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = tokens[position]
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = parse_expression(tokens, position)
                    position += 1
                else:
                    position += 1
            module.instances.append((cell, name, pins))
            position += 2
    return module, position + 1


class Design:
    def __init__(self):
        self.parent = []
        self.cells = []
        self.constants = {value: self.new() for value in "01xz"}

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def port_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]
    return [(name, None)]


def flatten(design, modules, module, prefix, bound):
    nets = dict(bound)

    def node(bit):
        if bit[0] == "const":
            return design.constants[bit[1]]
        key = (bit[1], bit[2])
        if key not in nets:
            nets[key] = design.new()
        return nets[key]

    for left, right in module.assigns:
        for a, b in zip(reversed(left), reversed(right)):
            design.union(node(a), node(b))
    for cell, name, pins in module.instances:
        if cell in modules:
            child = modules[cell]
            child_bound = {}
            for pin, bits in pins.items():
                for (port, index), bit in zip(reversed(port_bits(child, pin)), reversed(bits)):
                    child_bound[(port, index)] = node(bit)
            flatten(design, modules, child, f"{prefix}{name}/", child_bound)
        else:
            flat = {}
            for pin, bits in pins.items():
                for i, bit in enumerate(bits):
                    flat[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - i}]"] = node(bit)
            design.cells.append((FLAVOUR.sub("", cell), f"{prefix}{name}", flat))
    return nets


def trace_chains(design, top, nets):
    loads = {}
    for cell, name, pins in design.cells:
        for pin, net in pins.items():
            loads.setdefault(design.find(net), []).append((cell, name, pin, pins))
    outputs = {}
    for port in top.ports:
        if top.directions.get(port) == "output":
            for bit in port_bits(top, port):
                outputs.setdefault(design.find(nets[bit]), []).append(bit)

    # follow buffers and inverters to the next chain element
    def next_elements(net, inversions):
        found = []
        frontier = [(net, inversions)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            net = design.find(net)
            if net in seen:
                continue
            seen.add(net)
            for bit in outputs.get(net, []):
                if bit[0] == "scan_out":
                    found.append(("port", bit, inversions, None))
            for cell, name, pin, pins in loads.get(net, []):
                if re.match(r"(BUF|HB)", cell) and pin == "A":
                    frontier.append((pins["Y"], inversions))
                elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                    frontier.append((pins["Y"], inversions + 1))
                elif re.match(r"SDF[HL]", cell) and pin == "SI":
                    found.append(("flop", name, inversions + 1, pins["QN"]))
                elif re.match(r"D[HL]L", cell) and pin == "D":
                    found.append(("latch", name, inversions, pins["Q"]))
        return found

    chains = []
    scan_in = sorted(port_bits(top, "scan_in"), key=lambda bit: bit[1] or 0) if "scan_in" in top.ports else []
    for k, bit in enumerate(scan_in):
        flops, latches, inversions = [], [], 0
        net = nets.get(bit)
        visited = set()
        end = None
        last = None
        while net is not None:
            found = next_elements(net, inversions)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{k}]"
                if not found:
                    return chains, f"chain {k} is broken after {where} ({len(flops)} flops): nothing takes its data on SI, a lockup D or scan_out"
                names = ", ".join(str(f[1]) for f in found[:4])
                return chains, f"chain {k} forks after {where}: {names}"
            kind, name, inversions, net = found[0]
            if kind == "port":
                end = name
                break
            if name in visited:
                return chains, f"chain {k} loops back to {name}"
            visited.add(name)
            (flops if kind == "flop" else latches).append(name)
            last = (kind, name)
        if end != ("scan_out", bit[1]):
            return chains, f"chain {k} ends on {end[0]}[{end[1]}], not scan_out[{k}]"
        # the crossing check refuses a scan_out driven by a synchronizer's first stage
        if last is not None and last[0] == "flop" and SYNCHRONIZER_FIRST_STAGE.search(last[1]):
            return chains, f"chain {k} ends on the synchronizer's first stage {last[1]}"
        chains.append({"flops": flops, "latches": latches, "inversions": inversions})
    return chains, None


def write_bench(path, top, chains, cycles, pattern_file):
    clocks = ["scan_clk"] if "scan_clk" in top.ports else ["clk"]
    lines = ["`timescale 1ps/1ps", "", "module scan_shift_tb;", ""]
    for port in top.ports:
        width = ""
        if port in top.ranges:
            width = f"[{top.ranges[port][0]}:{top.ranges[port][1]}] "
        if top.directions[port] == "input":
            value = {"test_mode": "'1", "scan_en": "'1", "rst_n": "'1"}.get(port, "'0")
            lines.append(f"  logic {width}{port} = {value};")
        else:
            lines.append(f"  wire {width}{port};")
    count = len(chains)
    lines += [f"  logic [{count - 1}:0] pattern [{cycles}];", "",
              f"  {top.name} dut (" + ", ".join(f".{p}({p})" for p in top.ports) + ");", ""]
    for clock in clocks:
        lines.append(f"  always #5000 {clock} = ~{clock};")
    # scan_in changes early in the low phase, and scan_out is read in the next low phase, after the lockup latch opens
    lines += ["", "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              "    #1000;",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      scan_in[{count - 1}:0] = pattern[cycle];",
              "      #2000;",
              "      if (cycle > 0) begin",
              f"        $display(\"SHIFT %0d %b\", cycle - 1, scan_out[{count - 1}:0]);",
              "      end",
              "      #8000;",
              "    end",
              "    #2000;",
              f"    $display(\"SHIFT %0d %b\", {cycles - 1}, scan_out[{count - 1}:0]);",
              "    $display(\"SHIFT END\");",
              "    $finish;",
              "  end", "", "endmodule"]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--chains", type=int, help="chains the level must have")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if icarus_problem():
        fail(icarus_problem())
    for netlist in args.netlist:
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} not found")

    modules = parse_netlists(args.netlist)
    if not modules:
        fail("no module in the netlists")
    used = {cell for m in modules.values() for cell, _, _ in m.instances}
    top_name = args.top or next((m for m in modules if m not in used), None)
    if top_name not in modules:
        fail(f"top module {top_name} is not in the netlists")
    top = modules[top_name]
    out = os.path.abspath(args.out or f"{ROOT}/build/checks/scan_shift/{top_name}")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # trace
    design = Design()
    bound = {bit: design.new() for port in top.ports for bit in port_bits(top, port)}
    nets = flatten(design, modules, top, "", bound)
    chains, problem = trace_chains(design, top, nets)
    for k, chain in enumerate(chains):
        print(f"chain {k}: {len(chain['flops'])} flops, {len(chain['latches'])} latches, "
              f"{chain['inversions']} inversions, last flop {chain['flops'][-1] if chain['flops'] else '-'}")
    if problem:
        fail(problem)
    if not chains:
        fail(f"no scan chain found from scan_in in {top_name}")
    if args.chains is not None and len(chains) != args.chains:
        fail(f"{len(chains)} chains traced, the level has {args.chains}")
    for k, chain in enumerate(chains):
        if not chain["flops"]:
            fail(f"chain {k} holds no flop")
    all_flops = sum(len(c["flops"]) for c in chains)
    scan_flops = sum(1 for cell, _, _ in design.cells if re.match(r"SDF[HL]", cell))
    print(f"{all_flops} of {scan_flops} scan flops are on the chains")

    # shift a random pattern through every chain at once
    longest = max(len(c["flops"]) for c in chains)
    cycles = longest + 64
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(f"{out}/pattern.txt", "w") as handle:
        for row in pattern:
            handle.write("".join(str(b) for b in reversed(row)) + "\n")
    write_bench(f"{out}/scan_shift_tb.sv", top, chains, cycles, f"{out}/pattern.txt")
    try:
        cells = kit_cells(out, True)
    except FileNotFoundError as error:
        fail(str(error))
    sources = [f"{out}/scan_shift_tb.sv"] + [os.path.abspath(n) for n in args.netlist] + [f"{ROOT}/{MACRO_MODEL}"] + cells
    command = ["iverilog", "-g2012", "-o", f"{out}/sim.vvp", "-s", "scan_shift_tb"] + sources
    for step, log in [(command, "compile.log"), (["vvp", "-n", f"{out}/sim.vvp"], "sim.log")]:
        try:
            with open(f"{out}/{log}", "w") as handle:
                result = subprocess.run(step, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"{step[0]} timed out after {args.timeout} s (log {out}/{log})")
        if result.returncode != 0:
            fail(f"{step[0]} failed (log {out}/{log})")

    observed = {}
    lines = open(f"{out}/sim.log").read().splitlines()
    for line in lines:
        match = re.match(r"SHIFT (\d+) ([01xz]+)$", line)
        if match:
            observed[int(match.group(1))] = match.group(2)[::-1]
    if "SHIFT END" not in lines or len(observed) != cycles:
        fail(f"the simulation did not reach its end line (log {out}/sim.log)")

    # each chain must give its input back after exactly its traced length
    failures = 0
    for k, chain in enumerate(chains):
        length = len(chain["flops"])
        parity = chain["inversions"] % 2
        sent = [row[k] for row in pattern]
        seen = [observed[c][k] for c in range(cycles)]
        wrong = [c for c in range(length - 1, cycles) if seen[c] != str(sent[c - length + 1] ^ parity)]
        if not wrong:
            print(f"chain {k}: {cycles - length + 1} bits back after {length} cycles, {'inverted' if parity else 'true'}")
            continue
        failures += 1
        matches = [(d, p) for d in range(1, cycles - 31) for p in (0, 1)
                   if all(seen[c] == str(sent[c - d + 1] ^ p) for c in range(d - 1, cycles))]
        found = ", ".join(f"{d} cycles {'inverted' if p else 'true'}" for d, p in matches) or "no length"
        print(f"chain {k}: {len(wrong)} of {cycles - length + 1} bits wrong, first in cycle {wrong[0]} "
              f"(expected {sent[wrong[0] - length + 1] ^ parity}, seen {seen[wrong[0]]}); the output fits {found}, "
              f"the trace gives {length} cycles {'inverted' if parity else 'true'}")
    if failures:
        fail(f"{failures} of {len(chains)} chains do not shift as traced")
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {all_flops} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
