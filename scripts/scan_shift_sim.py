#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "scan_shift"
MACROS = ROOT / "macros"
STDCELL = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
THRESHOLD = re.compile(r"^(\w+_ASAP7_75t_)(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}

# stimulus bits beyond the longest possible chain, each of them checked at scan_out
MARGIN = 256
SEED = 7
COMPILE_LIMIT = 1800
RUN_LIMIT = 1800

SHIFT_PORTS = {
    "core_clk": "clock",
    "ring_clk": "clock",
    "rst_n": "1'b1",
    "ring_rst_n": "1'b1",
    "scan_en": "1'b1",
    "scan_mode": "1'b1",
    "scan_in": "scan_in",
    "scan_out": "scan_out",
}


class Failure(Exception):
    pass


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"netlist {path} not found")
        for match in MODULE.finditer(path.read_text()):
            modules[match.group(1)] = match.group(0)
    return modules


def cell_counts(text):
    return Counter(cell for cell, _ in INSTANCE.findall(text) if cell not in KEYWORDS)


def scan_flops(name, counts):
    total = 0
    for cell, number in counts[name].items():
        if cell in counts:
            total += number * scan_flops(cell, counts)
        elif cell.startswith("SDF"):
            total += number
    return total


def cell_models():
    models = {}
    for path in sorted(STDCELL.glob("asap7sc7p5t_*.v")):
        for match in MODULE.finditer(path.read_text()):
            models[match.group(1)] = match.group(0)
    if not models:
        raise Failure(f"no cell models in {STDCELL}")
    for match in MODULE.finditer((BENCH / "cells.v").read_text()):
        models[match.group(1)] = match.group(0)
    return models


def write_library(cells, path):
    models = cell_models()
    parts = []
    for cell in sorted(cells):
        macro = MACROS / f"{cell}.v"
        if PHYSICAL.match(cell):
            parts.append(f"module {cell} ();\nendmodule\n")
            continue
        if macro.is_file():
            parts.append(macro.read_text())
            continue
        threshold = THRESHOLD.match(cell)
        rvt = threshold.group(1) + "R" if threshold else None
        text = models.get(rvt)
        if text is None or "altos_" in text:
            raise Failure(f"no simulation model for {cell}")
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        parts.append(text.replace(rvt, cell, 1))
    path.write_text("\n".join(parts))


def write_instance(top, text, path):
    ports = {name: (direction, int(msb) - int(lsb) + 1 if msb else 1)
             for direction, msb, lsb, name in PORT.findall(text)}
    missing = sorted(set(SHIFT_PORTS) - set(ports))
    if missing:
        raise Failure(f"{top} lacks the ports {', '.join(missing)}")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        raise Failure(f"{top} has {chains} scan inputs and {ports['scan_out'][1]} scan outputs")

    connections = [f"    .{name}({net})" for name, net in SHIFT_PORTS.items()]
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input" and name not in SHIFT_PORTS:
            connections.append(f"    .{name}({width}'b0)")
    path.write_text(f"{top} dut (\n" + ",\n".join(connections) + "\n);\n")
    return chains


def run(command, log, limit, cwd=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=limit)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {limit} s, see {log}")
    except OSError as error:
        raise Failure(f"{command[0]} could not start: {error}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}")


def simulate(args, chains, cycles):
    stimulus = random.Random(SEED)
    words = [stimulus.getrandbits(chains) for _ in range(cycles)]
    (args.out / "scan_in.mem").write_text("".join(f"{word:0{chains}b}\n" for word in words))

    sources = [BENCH / "scan_shift_tb.v", args.out / "library.v", *args.netlist]
    run(["verilator", "--binary", "--threads", "1", "-j", "4", "-CFLAGS", "-O1",
         "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", f"-GCHAINS={chains}", f"-GCYCLES={cycles}",
         f"-I{args.out}", "-Mdir", str(args.out / "obj"), "-o", "scan_shift_tb",
         *map(str, sources)], args.out / "compile.log", COMPILE_LIMIT)
    (args.out / "scan_out.txt").unlink(missing_ok=True)
    run([str(args.out / "obj" / "scan_shift_tb")], args.out / "run.log", RUN_LIMIT, cwd=args.out)

    lines = (args.out / "scan_out.txt").read_text().split()
    if len(lines) != cycles + 1 or lines[-1] != "end":
        raise Failure(f"scan_out.txt holds {len(lines)} lines, {cycles + 1} expected")
    if any(len(line) != chains or set(line) - {"0", "1"} for line in lines[:-1]):
        raise Failure("scan_out.txt holds a value that is not a word of 0 and 1")
    sent = [[(word >> chain) & 1 for word in words] for chain in range(chains)]
    seen = [[int(line[chains - 1 - chain]) for line in lines[:-1]] for chain in range(chains)]
    return sent, seen


# The pattern sent at cycle 0 first shows at scan_out after as many cycles as the chain has flops, and
# from there every later bit must follow, inverted or not.
def measure(sent, seen):
    seen_text = "".join(map(str, seen))
    found = []
    for inverted in (0, 1):
        expected = "".join(str(bit ^ inverted) for bit in sent)
        length = seen_text.find(expected[:64])
        while length >= 0:
            if seen_text[length:] == expected[:len(sent) - length]:
                found.append((length, inverted))
            length = seen_text.find(expected[:64], length + 1)
    if len(found) != 1:
        return None, None, "pattern not seen at scan_out" if not found else f"{len(found)} lengths fit"
    length, inverted = found[0]
    if length == 0:
        return length, inverted, "scan_in reaches scan_out through no flop"
    return length, inverted, None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise Failure(f"module {args.top} is not defined in the netlists")
        counts = {name: cell_counts(text) for name, text in modules.items()}
        cells = set().union(*counts.values()) - set(modules)
        write_library(cells, args.out / "library.v")
        chains = write_instance(args.top, modules[args.top], args.out / "dut.vh")
        flops = scan_flops(args.top, counts)
        sent, seen = simulate(args, chains, flops + MARGIN)
    except (Failure, OSError) as error:
        print(f"scan shift {args.top}: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    rows = ["chain  length  inversions  result"]
    total = 0
    failed = False
    for chain in range(chains):
        length, inverted, problem = measure(sent[chain], seen[chain])
        failed |= problem is not None
        total += length or 0
        parity = "-" if inverted is None else ("odd" if inverted else "even")
        rows.append(f"{chain:<5}  {length if length is not None else '-':<6}  {parity:<10}  "
                    + (f"FAIL, {problem}" if problem else "pass"))
    rows.append(f"scan flops: {flops} in the netlist, {total} on the chains")
    if total != flops:
        rows.append("FAIL, every scan flop must be on exactly one chain")
        failed = True
    rows.append(f"{flops + MARGIN} shift cycles, {time.monotonic() - start:.0f} s")
    rows.append("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")

    report = f"scan shift {args.top}\n" + "\n".join(rows) + "\n"
    (args.out / "report.txt").write_text(report)
    print(report, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
