#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "reset_sim"
MACROS = ROOT / "macros"
STDCELL = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
OUTPUT = re.compile(r"^\s*output\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
INPUT = re.compile(r"^\s*input\s+([^;]+);", re.M)
TIMING = re.compile(r"^\s*// Timing\s*$.*?^\s*endspecify\s*$\n?", re.M | re.S)
FLOP_OUTPUT = re.compile(r"^(\s*buf)\s*(\((?:Q|QN), int_fwire_IQN?\);)", re.M)
THRESHOLD = re.compile(r"^(\w+_ASAP7_75t_)(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "primitive"}

TESTBENCHES = {"mgr_bank": "mgr_bank_tb.v", "mgr_top": "mgr_top_tb.v"}
PHASES = ("power_up", "core_alone", "ring_alone")
CELL_TEST = ("DFFHQNx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L", "DFFASRHQNx1_ASAP7_75t_L",
             "ICGx1_ASAP7_75t_R")

# Clock buffers and clock gates switch in zero time, so a flop behind a gate is clocked a few delta
# cycles after an ungated one. The flop and latch outputs are delayed by 10 ps to keep every capture
# ahead of the data it launches, and the clock gate keeps zero delay.
CLOCK_TO_Q = 10


class Failure(Exception):
    pass


def read_netlists(paths):
    modules = {}
    sources = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"netlist {path} not found")
        for match in MODULE.finditer(path.read_text()):
            name = match.group(1)
            if name in modules:
                raise Failure(f"module {name} is defined in both {sources[name]} and {path}")
            modules[name] = match.group(0)
            sources[name] = path
    return modules


def cell_counts(text):
    return Counter(cell for cell, _ in INSTANCE.findall(text) if cell not in KEYWORDS)


def flat_cells(name, counts):
    total = 0
    for cell, number in counts[name].items():
        total += number * (flat_cells(cell, counts) if cell in counts else 1)
    return total


def output_ports(text):
    ports = {}
    for msb, lsb, names in OUTPUT.findall(text):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = width
    return ports


def platform_models():
    modules = {}
    primitives = {}
    for path in sorted(STDCELL.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    if not modules or not primitives:
        raise Failure(f"no cell models in {STDCELL}")
    return modules, primitives


# The platform models take their inputs through the delayed_* nets of $setuphold, and Icarus does
# not support every path in their specify blocks. The timing part is cut and each delayed net is
# tied to its pin.
def adapt_model(cell, rvt, text):
    text = TIMING.sub("", text)
    if "specify" in text:
        raise Failure(f"the timing part of {rvt} could not be removed")
    pins = [pin.strip() for group in INPUT.findall(text) for pin in group.split(",")]
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins if f"delayed_{pin}" in text)
    text = re.sub(r"^endmodule", ties + "endmodule", text, flags=re.M)

    sequential = "altos_dff" in text or "altos_latch" in text
    if sequential and not cell.startswith("ICG"):
        text, found = FLOP_OUTPUT.subn(rf"\1 #({CLOCK_TO_Q}) \2", text)
        if found != 1:
            raise Failure(f"no single output buffer in the model of {rvt}")
    return re.sub(rf"\b{rvt}\b", cell, text, count=1)


def write_library(cells, path):
    modules, primitives = platform_models()
    parts = ["`timescale 1ps/1ps\n"]
    macros = []
    missing = []
    for cell in sorted(cells):
        macro = MACROS / f"{cell}.v"
        threshold = THRESHOLD.match(cell)
        if PHYSICAL.match(cell):
            parts.append(f"module {cell};\nendmodule\n")
        elif macro.is_file():
            macros.append(macro)
        elif threshold and threshold.group(1) + "R" in modules:
            rvt = threshold.group(1) + "R"
            parts.append(adapt_model(cell, rvt, modules[rvt]))
        else:
            missing.append(cell)
    if missing:
        raise Failure(f"no simulation model for {', '.join(missing)}")
    parts.extend(primitives.values())
    path.write_text("\n".join(parts) + "\n")
    return macros


def run(command, log, limit):
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
    except subprocess.TimeoutExpired:
        raise Failure(f"{Path(command[0]).name} timed out after {limit} s, see {log}")
    except OSError as error:
        raise Failure(f"{command[0]} could not start: {error}")
    if result.returncode != 0:
        unknown = sorted(set(re.findall(r"Unknown module type: (\S+)", log.read_text())))
        if unknown:
            raise Failure(f"no model for {', '.join(unknown)}, see {log}")
        raise Failure(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return time.monotonic() - start


def compile_and_run(name, top, sources, out, limit):
    command_file = out / f"{name}.f"
    command_file.write_text("+timescale+1ps/1ps\n" + "".join(f"{source}\n" for source in sources))
    compile_log = out / f"{name}_compile.log"
    elapsed = run(["iverilog", "-g2005", "-o", str(out / f"{name}.vvp"), "-s", top, "-I", str(BENCH),
                   "-c", str(command_file)], compile_log, limit)
    mismatches = re.findall(r"warning: Port \d+ \((\w+)\) of module (\w+) expects", compile_log.read_text())
    if mismatches:
        ports = ", ".join(f"{module}.{port}" for port, module in mismatches)
        raise Failure(f"port widths differ between testbench and netlist at {ports}, see {compile_log}")
    elapsed_run = run(["vvp", "-n", str(out / f"{name}.vvp")], out / f"{name}.log", limit)
    return (out / f"{name}.log").read_text().splitlines(), elapsed, elapsed_run


def check_cells(out, limit):
    lines, _, _ = compile_and_run("cells", "cells_tb", [BENCH / "cells_tb.v", out / "cells.v"], out, limit)
    bad = [line[5:] for line in lines if line.startswith("CELL ") and not line.endswith(" ok")]
    if not any(line.startswith("CELLS DONE") for line in lines):
        raise Failure(f"the cell test did not finish, see {out / 'cells.log'}")
    if bad:
        raise Failure("the cell models misbehave: " + "; ".join(bad))


def parse_log(lines):
    parsed = {"phase": [], "level": [], "control": [], "data": [], "done": None}
    for line in lines:
        fields = line.split()
        if not fields or "$finish called at" in line:
            continue
        kind = fields[0]
        if kind == "PHASE" and len(fields) == 3:
            parsed["phase"].append(fields[1])
        elif kind == "LEVEL" and len(fields) == 8 and fields[7] in ("ok", "bad"):
            parsed["level"].append(fields[1:])
        elif kind == "CONTROL" and len(fields) == 7:
            name, domain, samples, changes, unknown, first = fields[1:]
            parsed["control"].append((name, domain, int(samples), int(changes), int(unknown), first))
        elif kind == "DATA" and len(fields) == 5:
            phase, name, width, unknown = fields[1:]
            parsed["data"].append((phase, name, int(width), int(unknown)))
        elif kind == "DONE" and len(fields) == 3:
            parsed["done"] = fields[1]
        else:
            raise Failure(f"unexpected line in the simulation log: {line}")
    if parsed["done"] is None:
        raise Failure("the simulation stopped before its last phase")
    if tuple(parsed["phase"]) != PHASES:
        raise Failure(f"phases {' '.join(parsed['phase'])} ran, {' '.join(PHASES)} expected")
    return parsed


def judge(parsed, ports):
    problems = []
    controls = {row[0]: row for row in parsed["control"]}
    data = {}
    for phase, name, width, unknown in parsed["data"]:
        data.setdefault(name, {"width": width})[phase] = unknown

    listed = list(controls) + list(data)
    for name in sorted(set(ports) - set(listed)):
        problems.append(f"output {name} is in neither list of the testbench")
    for name in sorted(set(listed) - set(ports)):
        problems.append(f"the testbench lists {name}, which is not an output of the netlist")
    for name in sorted(set(controls) & set(data)):
        problems.append(f"{name} is listed as control and as data")
    for name, (_, _, samples, _, unknown, first) in controls.items():
        if ports.get(name, 1) != 1:
            problems.append(f"control output {name} is {ports[name]} bits wide")
        if samples == 0:
            problems.append(f"control output {name} was never sampled")
        if unknown:
            problems.append(f"control output {name} was unknown in {unknown} of {samples} samples, "
                            f"first at {first} ps")
    for name, row in data.items():
        if name in ports and ports[name] != row["width"]:
            problems.append(f"data output {name} is {ports[name]} bits wide, "
                            f"the testbench says {row['width']}")

    levels = parsed["level"]
    if not levels:
        problems.append("no output level was checked")
    for phase, stage, when, name, expected, seen, verdict in levels:
        if verdict != "ok":
            problems.append(f"{name} was {seen} where {expected} is expected ({phase}, {stage}, {when} ps)")
    return problems, data


def main():
    parser = argparse.ArgumentParser(description="Reset a gate-level netlist in four-state simulation "
                                                 "and check that no control output is left unknown.")
    parser.add_argument("--top", required=True, choices=sorted(TESTBENCHES))
    parser.add_argument("--netlist", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise Failure(f"module {args.top} is not defined in the netlists")
        counts = {name: cell_counts(text) for name, text in modules.items()}
        cells = set().union(*counts.values(), CELL_TEST) - set(modules)
        macros = write_library(cells, args.out / "cells.v")
        ports = output_ports(modules[args.top])
        check_cells(args.out, args.timeout)
        prepared = time.monotonic() - start

        sources = [BENCH / TESTBENCHES[args.top], args.out / "cells.v", *macros,
                   *(path.resolve() for path in args.netlist)]
        lines, compiled, simulated = compile_and_run("reset", f"{args.top}_reset_tb", sources, args.out,
                                                     args.timeout)
        parsed = parse_log(lines)
        problems, data = judge(parsed, ports)
    except Failure as error:
        print(f"reset sim {args.top}: {error}")
        print("RESET SIM FAIL")
        return 1

    rows = [f"reset sim {args.top}, {flat_cells(args.top, counts)} cells and macros, "
            f"{', '.join(path.name for path in args.netlist)}", ""]
    rows.append(f"{'control output':<18}{'domain':<8}{'samples':>8}{'changes':>9}{'unknown':>9}"
                "  first unknown")
    for name, domain, samples, changes, unknown, first in parsed["control"]:
        rows.append(f"{name:<18}{domain:<8}{samples:>8}{changes:>9}{unknown:>9}"
                    f"  {first + ' ps' if unknown else '-'}")
    rows.append("")
    ok_levels = sum(1 for row in parsed["level"] if row[-1] == "ok")
    rows.append(f"reset levels as documented: {ok_levels} of {len(parsed['level'])}")
    rows.append("")
    rows.append(f"{'data output':<18}{'width':>6}" + "".join(f"{phase:>12}" for phase in PHASES))
    for name, row in data.items():
        rows.append(f"{name:<18}{row['width']:>6}"
                    + "".join(f"{row.get(phase, '-'):>12}" for phase in PHASES))
    rows.append("unknown bits at the end of each phase, for information")
    rows.append("")
    rows.append(f"simulated to {parsed['done']} ps; models and cell test {prepared:.0f} s, "
                f"compile {compiled:.0f} s, simulation {simulated:.0f} s")
    rows.extend(f"FAIL, {problem}" for problem in problems)
    rows.append("RESET SIM FAIL" if problems else "RESET SIM PASS")

    report = "\n".join(rows) + "\n"
    (args.out / "report.txt").write_text(report)
    print(report, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
