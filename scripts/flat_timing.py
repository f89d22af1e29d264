#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"


def arguments():
    parser = argparse.ArgumentParser(
        description="Times mgr_top flat, with the bank netlist linked into every bank instance, in one "
        "OpenSTA session per mode and corner.")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/mgr_top/6_final.v")
    parser.add_argument("--bank-netlist", type=Path, default=ROOT / "build/mgr_bank/6_final.v")
    parser.add_argument("--top-spef", type=Path, default=ROOT / "build/mgr_top/6_final.spef")
    parser.add_argument("--bank-spef", type=Path, default=ROOT / "build/mgr_bank/6_final.spef")
    parser.add_argument("--no-spef", action="store_true",
                        help="development only: time without parasitics, so wires carry no load")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="development only: keep the clocks ideal, for netlists without a tree")
    parser.add_argument("--clock-levels", action="store_true",
                        help="measure insertion delay and skew across the levels in func mode instead")
    parser.add_argument("--ideal-ok", action="store_true",
                        help="development only: with --clock-levels, print the figures of a netlist "
                        "without a tree instead of failing")
    parser.add_argument("--skew-limit", type=float, default=50.0,
                        help="largest distance in ps of a port-register skew from the mean skew of its "
                        "clock at the slow corner (default 50)")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time (default 2)")
    parser.add_argument("--threads", type=int, default=2, help="threads per session (default 2)")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds per session (default 7200)")
    parser.add_argument("--out", type=Path,
                        help="folder for logs and reports (default build/checks/flat_timing or clock_levels)")
    options = parser.parse_args()
    if options.out is None:
        options.out = ROOT / "build/checks" / ("clock_levels" if options.clock_levels else "flat_timing")
    if options.clock_levels and options.ideal_clocks:
        parser.error("--clock-levels always propagates the clocks; use --ideal-ok")
    if options.ideal_ok and not options.clock_levels:
        parser.error("--ideal-ok applies to --clock-levels only")
    return options


class Session:
    def __init__(self, mode, corner, options):
        self.mode = mode
        self.corner = corner
        self.name = f"{mode}_{corner}"
        self.log = options.out / f"{self.name}.log"
        self.report = options.out / f"{self.name}.rpt"
        self.results = {}
        self.lines = []
        self.error = ""
        self.seconds = 0.0

    def start(self, options):
        script = "clock_levels.tcl" if options.clock_levels else "flat_timing.tcl"
        spef = not options.no_spef
        environment = dict(os.environ)
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        environment.update({
            "FLAT_MODE": self.mode,
            "FLAT_CORNER": self.corner,
            "FLAT_TOP_NETLIST": str(options.top_netlist.resolve()),
            "FLAT_BANK_NETLIST": str(options.bank_netlist.resolve()),
            "FLAT_TOP_SPEF": str(options.top_spef.resolve()) if spef else "",
            "FLAT_BANK_SPEF": str(options.bank_spef.resolve()) if spef else "",
            "FLAT_SDC": str(ROOT / f"constraints/mgr_top_{self.mode}.sdc"),
            "FLAT_IDEAL_CLOCKS": "1" if options.ideal_clocks else "0",
            "FLAT_IDEAL_OK": "1" if options.ideal_ok else "0",
            "FLAT_REPORT": str(self.report.resolve()),
        })
        command = ["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit",
                   str(SCRIPTS / script)]
        self.report.unlink(missing_ok=True)
        self.output = open(self.log, "w")
        self.begun = time.monotonic()
        self.process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=self.output,
                                        stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)

    def poll(self, timeout):
        self.seconds = time.monotonic() - self.begun
        if self.process.poll() is None:
            if self.seconds < timeout:
                return False
            self.process.kill()
            self.process.wait()
            self.error = f"stopped after {timeout} s"
        self.output.close()
        self.read()
        return True

    def read(self):
        for line in self.log.read_text(errors="replace").splitlines():
            words = line.split(maxsplit=2)
            if len(words) >= 2 and words[0] in ("flat", "clocks"):
                self.lines.append(words[1:])
                self.results.setdefault(words[1], []).append(words[2] if len(words) > 2 else "")
        if "fail" in self.results:
            self.error = self.results["fail"][0]
        elif not self.error and self.process.returncode != 0:
            tail = self.log.read_text(errors="replace").strip().splitlines()[-1:]
            self.error = f"sta exited with status {self.process.returncode}: {' '.join(tail)}"
        elif not self.error and "done" not in self.results:
            self.error = "the session did not finish"


def run(sessions, options):
    waiting = list(sessions)
    running = []
    while waiting or running:
        while waiting and len(running) < options.jobs:
            session = waiting.pop(0)
            session.start(options)
            running.append(session)
            print(f"started {session.name}, log {session.log}", flush=True)
        time.sleep(2)
        for session in list(running):
            if session.poll(options.timeout):
                running.remove(session)
                verdict = f": {session.error}" if session.error else ""
                print(f"{session.name} {'failed' if session.error else 'finished'} in {session.seconds:.0f} s{verdict}",
                      flush=True)


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    for row in [headers] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()


def timing_summary(sessions):
    problems = []
    rows = []
    ends = []
    bank_hold = {}
    names = []
    for session in sessions:
        if session.error:
            problems.append(f"{session.name}: {session.error}")
            continue
        try:
            setup = session.results["setup"][0].split(maxsplit=2)
            hold = session.results["hold"][0].split(maxsplit=2)
            banks = int(session.results["banks"][0])
            holds = [line.split(maxsplit=2) for line in session.results["bank_hold"]]
            if len(holds) != banks:
                raise ValueError(f"{len(holds)} bank hold figures for {banks} banks")
            figures = [float(value) for value in setup[:2] + hold[:2]] + [float(row[1]) for row in holds]
        except (KeyError, IndexError, ValueError) as error:
            problems.append(f"{session.name}: report can't be parsed ({error})")
            continue
        names.append(session.name)
        rows.append([session.mode, session.corner, setup[0], setup[1], hold[0], hold[1],
                     f"{session.seconds:.0f}"])
        ends.append([session.mode, session.corner, "setup", setup[0], setup[2]])
        ends.append([session.mode, session.corner, "hold", hold[0], hold[2]])
        for bank, slack, endpoint in holds:
            bank_hold.setdefault(bank, {})[session.name] = (slack, endpoint)
        if min(figures) < 0:
            problems.append(f"{session.name}: negative slack (setup {setup[0]} ps, hold {hold[0]} ps)")

    if rows:
        print("Limit: no negative setup or hold slack in any session")
        print()
        print("Flat timing of mgr_top (ps)")
        table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "run time (s)"], rows)
        print("Worst endpoints")
        table(["mode", "corner", "check", "slack", "endpoint"], ends)
        print("Hold inside each bank (ps)")
        table(["bank"] + [name.replace("_", " ") for name in names],
              [[bank] + [bank_hold[bank].get(name, ("-",))[0] for name in names] for bank in sorted(bank_hold)])
        worst = {}
        for bank, figures in bank_hold.items():
            for name, (slack, endpoint) in figures.items():
                if name not in worst or float(slack) < float(worst[name][1]):
                    worst[name] = (bank, slack, endpoint)
        print("Worst hold endpoint inside a bank")
        table(["session", "bank", "slack", "endpoint"],
              [[name.replace("_", " "), *worst[name]] for name in names])
    return problems


GROUPS = {"from_top": "from top", "to_top": "to top", "from_banks": "from banks"}


def boundary_summary(sessions, options):
    problems = []
    rows = []
    for session in sessions:
        if session.error:
            continue
        try:
            banks = int(session.results["banks"][0])
            lines = [line.split() for line in session.results.get("boundary", [])]
            if len(lines) != banks * len(GROUPS) or len({tuple(line[:2]) for line in lines}) != len(lines):
                raise ValueError(f"{len(lines)} boundary groups for {banks} banks")
            found = []
            for line in lines:
                if len(line) != 10 or line[1] not in GROUPS:
                    raise ValueError(f"boundary line '{' '.join(line)}'")
                bank, group, setup_count, setup, setup_start, setup_end, hold_count, hold, hold_start, hold_end = line
                counts = [int(setup_count), int(hold_count)]
                for count, slack in zip(counts, [setup, hold]):
                    if (count == 0) != (slack == "-"):
                        raise ValueError(f"boundary line '{' '.join(line)}'")
                    if count:
                        float(slack)
                found.append([bank, session.mode, session.corner, GROUPS[group], setup_count, setup, hold_count, hold,
                              f"{setup_start} to {setup_end}" if counts[0] else "",
                              f"{hold_start} to {hold_end}" if counts[1] else ""])
        except (KeyError, IndexError, ValueError) as error:
            problems.append(f"{session.name}: boundary report can't be parsed ({error})")
            continue
        rows += found
        # every bank must meet the top both ways, in setup and in hold
        for row in found:
            bank, group, setup_count, hold_count = row[0], row[3], int(row[4]), int(row[6])
            if group != "from banks" and not (setup_count and hold_count):
                problems.append(f"{session.name}: {bank} has no boundary path {group} "
                                f"({setup_count} setup, {hold_count} hold endpoints)")

    headers = ["bank", "mode", "corner", "group", "setup endpoints", "setup WNS (ps)", "hold endpoints",
               "hold WNS (ps)", "worst setup path", "worst hold path"]
    path = options.out / "boundary_by_bank.csv"
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(headers)
        writer.writerows(sorted(rows, key=lambda row: (row[0], row[1], row[2] != "slow", row[3])))
    if not rows:
        problems.append("no boundary figures in any session")
        return problems

    print("Boundary paths of each bank: worst slack over the groups and sessions, and the fewest endpoints "
          "of each group in a session (ps)")
    for bank in sorted({row[0] for row in rows}):
        own = [row for row in rows if row[0] == bank]
        parts = []
        for check, slack_column in (("setup", 5), ("hold", 7)):
            timed = [row for row in own if row[slack_column] != "-"]
            if timed:
                worst = min(timed, key=lambda row: float(row[slack_column]))
                parts.append(f"{check} {worst[slack_column]} ({worst[1]} {worst[2]}, {worst[3]})")
            else:
                parts.append(f"{check} -")
        counts = ", ".join(f"{label} {min(int(row[4]) for row in own if row[3] == label)}"
                           for label in GROUPS.values())
        print(f"{bank}: {', '.join(parts)}; endpoints {counts}")
    print(f"table {path}")
    print()
    return problems


def slew_row(text, words):
    fields = text.split()
    if len(fields) != words:
        raise ValueError(f"slew line '{text}'")
    for value in fields[-3:]:
        float(value)
    return fields


def slew_summary(sessions):
    problems = []
    rows = []
    pins = []
    banks = []
    for session in sessions:
        if session.error:
            continue
        try:
            worst = slew_row(session.results["slew_worst"][0], 4)
            over = int(session.results["slew_over"][0])
            listed = [slew_row(line, 4) for line in session.results.get("slew_pin", [])]
            if len(listed) != min(over, 10) or (float(worst[3]) < 0) != (over > 0):
                raise ValueError(f"{len(listed)} slew pins listed for {over} over the limit, worst slack {worst[3]}")
            bank_count = int(session.results["banks"][0])
            bank_rows = [slew_row(line, 6) for line in session.results.get("bank_slew", [])]
            if not bank_rows or len(bank_rows) != bank_count:
                raise ValueError(f"{len(bank_rows)} bank input slews for {bank_count} banks")
        except (KeyError, IndexError, ValueError) as error:
            problems.append(f"{session.name}: slew report can't be parsed ({error})")
            continue
        rows.append([session.mode, session.corner, over, worst[0], worst[1], worst[2]])
        pins += [[session.mode, session.corner, *row[:3]] for row in listed]
        banks.append([session.mode, session.corner, *min(bank_rows, key=lambda row: float(row[5]))[:5]])
        if over:
            problems.append(f"{session.name}: {over} pins over their slew limit, worst {listed[0][0]} at "
                            f"{listed[0][1]} ps (limit {listed[0][2]} ps)")

    if rows:
        print("Limit: no pin's slew above its Liberty limit")
        print()
        print("Slew (ps)")
        table(["mode", "corner", "pins over", "worst pin", "slew", "limit"], rows)
        if pins:
            print("Pins over their slew limit, worst first (ps)")
            table(["mode", "corner", "pin", "slew", "limit"], pins)
        print("Worst bank input, at the loads of its port's net inside the bank (ps)")
        table(["mode", "corner", "bank", "port", "load pin", "slew", "limit"], banks)
    return problems


def clock_summary(sessions, options):
    problems = []
    unjudged = []
    print(f"Limit: at the slow corner, every port-register pair within {options.skew_limit:.0f} ps of the "
          "mean skew of its clock")
    print()
    for session in sessions:
        if session.error:
            problems.append(f"{session.name}: {session.error}")
            continue
        try:
            latency = {}
            ports = {}
            skews = {}
            means = {}
            spreads = {}
            for key, *rest in session.lines:
                if key == "latency":
                    clock, group, count, low, mean, high = rest[0].split()
                    latency[(clock, group)] = [count, low, mean, high]
                elif key == "port_latency":
                    clock, group, count, low, mean, high = rest[0].split()
                    ports[(clock, group)] = [count, low, mean, high]
                elif key == "skew":
                    clock, group, count, low, mean, high = rest[0].split()
                    skews[(clock, group)] = [count, low, mean, high]
                elif key == "skew_mean":
                    clock, mean, furthest, skew, launch, capture = rest[0].split()
                    means[clock] = (float(mean), float(furthest), skew, launch, capture)
                elif key == "bank_spread":
                    clock, spread = rest[0].split()
                    spreads[clock] = float(spread)
            clocks = sorted(means)
            if not clocks or set(clocks) != set(spreads):
                raise ValueError("no skew figures")
        except (ValueError, IndexError) as error:
            problems.append(f"{session.name}: report can't be parsed ({error})")
            continue

        print(f"Clock levels at the {session.corner} corner, func mode (ps, run time {session.seconds:.0f} s)")
        if "no_tree" in session.results:
            count, net = session.results["no_tree"][0].split(maxsplit=1)
            print(f"No clock tree: the net {net} drives {count} register clock pins, so the figures below are "
                  "delays of unbuffered nets and the skew limit is not judged.")
        for clock in clocks:
            rows = []
            groups = ["top"] + sorted({group for key, group in latency if key == clock and group != "top"})
            for group in groups:
                registers = latency.get((clock, group), ["-"] * 4)
                port = ports.get((clock, group), ["-"] * 4)
                skew = skews.get((clock, group), ["-"] * 4)
                rows.append([group, *registers, *port, *skew])
            print(f"{clock}: insertion delay of all registers, of the port registers, and skew to them")
            table(["level", "registers", "min", "mean", "max", "port regs", "min", "mean", "max",
                   "pairs", "min skew", "mean skew", "max skew"], rows)
            mean, furthest, skew, launch, capture = means[clock]
            print(f"{clock}: mean port skew {mean:.1f}, furthest pair {furthest:.1f} from it "
                  f"(skew {skew}, {launch} to {capture}); spread of the bank means {spreads[clock]:.1f}")
            print()
            if "no_tree" in session.results:
                unjudged.append(f"{session.name} {clock}")
            elif session.corner == "slow" and furthest > options.skew_limit:
                problems.append(f"{clock}: a port-register pair lies {furthest:.1f} ps from the mean skew "
                                f"at the slow corner, over the {options.skew_limit:.0f} ps limit")
    if "slow" not in options.corners:
        problems.append("the skew limit applies at the slow corner, which was not run")
    return problems, unjudged


def main():
    options = arguments()
    if options.clock_levels:
        options.modes = ["func"]
    inputs = [options.top_netlist, options.bank_netlist]
    if not options.no_spef:
        inputs += [options.top_spef, options.bank_spef]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"FAIL  missing input: {', '.join(missing)}")
        return 1
    options.out.mkdir(parents=True, exist_ok=True)

    notes = []
    if options.no_spef:
        notes.append("no parasitics, so wires carry no load")
    if options.ideal_clocks:
        notes.append("ideal clocks")
    if options.ideal_ok:
        notes.append("a netlist without a clock tree is accepted")
    if notes:
        print(f"DEVELOPMENT RUN ({'; '.join(notes)}): the figures are not sign-off figures.")
    print(f"netlists {options.top_netlist} and {options.bank_netlist}")
    if not options.no_spef:
        print(f"parasitics {options.top_spef} and {options.bank_spef}")
    print()

    sessions = [Session(mode, corner, options) for mode in options.modes for corner in options.corners]
    run(sessions, options)
    print()
    unjudged = []
    if options.clock_levels:
        problems, unjudged = clock_summary(sessions, options)
    else:
        problems = timing_summary(sessions)
        problems += slew_summary(sessions)
        problems += boundary_summary(sessions, options)

    for problem in problems:
        print(f"FAIL  {problem}")
    if unjudged and not problems:
        print(f"not judged  no clock tree ({', '.join(unjudged)})")
    elif not problems:
        check = "clock levels" if options.clock_levels else "flat timing"
        print(f"pass  {check}, {len(sessions)} sessions")
    if notes:
        print(f"DEVELOPMENT RUN ({'; '.join(notes)})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
