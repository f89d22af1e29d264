#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOP = "mgr_top"
BANK = "mgr_bank"
FLOP = re.compile(r"^DFF")
CLOCK_GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^D[HL]L")


class Failure(Exception):
    pass


def read_stat(path):
    if not path.is_file():
        raise Failure(f"{path} not found")

    # stat -json is preceded in the file by the log lines of its Liberty reads
    lines = path.read_text().splitlines()
    start = next((number for number, line in enumerate(lines) if line.strip() == "{"), None)
    if start is None:
        raise Failure(f"{path} holds no statistics")
    modules = json.loads("\n".join(lines[start:]))["modules"]
    return {name.lstrip("\\"): module for name, module in modules.items()}


def read_instances(path):
    if not path.is_file():
        raise Failure(f"{path} not found")
    modules = json.loads(path.read_text())["modules"]
    if TOP not in modules:
        raise Failure(f"{path} holds no module {TOP}")
    return {name: cell["type"].lstrip("\\") for name, cell in modules[TOP]["cells"].items()}


def figures(module, name, blocks=(BANK,)):
    cells = {cell.lstrip("\\"): count for cell, count in module["num_cells_by_type"].items()}
    unknown = [cell for cell in cells if "_ASAP7_" not in cell and cell not in blocks]
    if unknown:
        raise Failure(f"{name} holds cells that are not library cells: {' '.join(unknown)}")
    if module.get("area") is None:
        raise Failure(f"{name} has no area")
    latches = sum(count for cell, count in cells.items() if LATCH.match(cell))
    if latches:
        raise Failure(f"{name} holds {latches} latches")
    return {
        "cells": sum(count for cell, count in cells.items() if cell not in blocks),
        "flops": sum(count for cell, count in cells.items() if FLOP.match(cell)),
        "gates": sum(count for cell, count in cells.items() if CLOCK_GATE.match(cell)),
        "area": module["area"],
    }


def unit_name(module):
    # parameterized modules are named $paramod\name\PARAMETER=value
    return module.split("\\")[1] if module.startswith("$paramod") else module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    folder = arguments.folder

    units = read_stat(folder / "units_stat.json")
    instances = read_instances(folder / "units_top.json")
    flat = read_stat(folder / "flat_stat.json")

    rows = []
    for instance, module in sorted(instances.items()):
        if module == BANK:
            continue
        if module not in units:
            raise Failure(f"no statistics for {instance} ({module})")
        rows.append((unit_name(module), instance, figures(units[module], module)))
    if not rows:
        raise Failure(f"{TOP} holds no units")
    banks = sum(1 for module in instances.values() if module == BANK)
    if banks != 8:
        raise Failure(f"{TOP} holds {banks} banks, not 8")

    # the top's own cells, whose area is what its total leaves over the units
    glue = figures(units[TOP], TOP, set(instances.values()))
    glue["area"] -= sum(row[2]["area"] for row in rows)
    if glue["cells"]:
        rows.append((TOP, "(top)", glue))
    elif abs(glue["area"]) > 0.01:
        raise Failure(f"{TOP} holds no cells of its own but {glue['area']:.3f} um2 besides its units")
    whole = figures(flat[TOP], f"flat {TOP}")
    total = {key: sum(row[2][key] for row in rows) for key in ("cells", "flops", "gates", "area")}

    lines = [f"{'unit':<24} {'instance':<22} {'cells':>7} {'flops':>7} {'gates':>6} {'area um2':>9}"]
    for unit, instance, row in rows:
        lines.append(f"{unit:<24} {instance:<22} {row['cells']:>7} {row['flops']:>7} {row['gates']:>6} {row['area']:>9.1f}")
    lines.append(f"{'sum of units':<47} {total['cells']:>7} {total['flops']:>7} {total['gates']:>6} {total['area']:>9.1f}")
    lines.append(f"{'flat':<47} {whole['cells']:>7} {whole['flops']:>7} {whole['gates']:>6} {whole['area']:>9.1f}")
    lines.append(f"cells and area exclude the {banks} bank black boxes, gates are clock gates (ICG)")

    report = "\n".join(lines) + "\n"
    (folder / "top_units.txt").write_text(report)
    print(report, end="")


if __name__ == "__main__":
    try:
        main()
    except (Failure, json.JSONDecodeError, KeyError) as error:
        print(f"top_units: {error}", file=sys.stderr)
        sys.exit(1)
