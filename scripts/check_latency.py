#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BANKS = 8
BOUND = 14
FIGURE = re.compile(r"^FIGURE first_copy_latency(?:_bank(\d+))? (\d+)$")

# where the bench log of test=latency lands in a sign-off output folder
LOG_IN_FOLDER = Path("bench") / "run.test=latency.log"


class Failure(Exception):
    pass


def read_figures(path):
    if path.is_dir():
        path = path / LOG_IN_FOLDER
    if not path.is_file():
        raise Failure(f"bench log {path} not found")

    banks = {}
    overall = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line.startswith("FIGURE first_copy_latency"):
            continue
        match = FIGURE.match(line)
        if not match:
            raise Failure(f"line {number} cannot be read: {line}")
        bank, cycles = match.group(1), int(match.group(2))
        if bank is None:
            if overall is not None:
                raise Failure(f"line {number} repeats first_copy_latency")
            overall = cycles
        elif int(bank) >= BANKS:
            raise Failure(f"line {number} names bank {bank}, and the banks are 0 to {BANKS - 1}")
        elif int(bank) in banks:
            raise Failure(f"line {number} repeats the figure of bank {bank}")
        else:
            banks[int(bank)] = cycles
    return path, banks, overall


def main():
    parser = argparse.ArgumentParser(description="Check the first-copy latency of every bank in a bench log.")
    parser.add_argument("log", type=Path, help="bench log, or the output folder of signoff run --only bench")
    args = parser.parse_args()

    try:
        path, banks, overall = read_figures(args.log)
    except Failure as error:
        print(f"latency: {error}")
        print("LATENCY FAIL")
        return 1

    problems = []
    rows = [f"first-copy latency from {path}, bound {BOUND} cycles", "", "bank  cycles  result"]
    for bank in range(BANKS):
        cycles = banks.get(bank)
        if cycles is None:
            result = "FAIL, no figure"
            problems.append(f"bank {bank} has no figure")
        elif cycles > BOUND:
            result = "FAIL, over the bound"
            problems.append(f"bank {bank} takes {cycles} cycles")
        else:
            result = "pass"
        rows.append(f"{bank:<4}  {cycles if cycles is not None else '-':>6}  {result}")

    worst = max(banks.values(), default=None)
    rows.append(f"{'max':<4}  {worst if worst is not None else '-':>6}")
    rows.append(f"first_copy_latency {overall if overall is not None else 'missing'}")
    if overall is None:
        problems.append("the log has no first_copy_latency figure")
    elif worst is not None and overall != worst:
        problems.append(f"first_copy_latency is {overall}, the worst bank takes {worst}")

    rows.extend(f"FAIL, {problem}" for problem in problems)
    rows.append("LATENCY FAIL" if problems else "LATENCY PASS")
    print("\n".join(rows))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
