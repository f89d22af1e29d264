#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from handoff_manifest import CORNERS, expected_views, sha256

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
SHELLS = ROOT / "tests/cases/handoff"
# the blocks inside each level, whose Liberty the level's netlist needs
INNER = {"mgr_bank": [], "mgr_top": ["mgr_bank"]}
# corner names of the sign-off command's figures
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(
        description="Read every hand-off view back in a fresh tool session: GDS in KLayout, LEF and Liberty in "
        "OpenROAD around a test placement, netlist, SPEF and SDC in OpenSTA.")
    parser.add_argument("--handoff", type=Path, default=ROOT / "build/handoff", help="hand-off folder with its manifest")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff",
                        help="sign-off output folders, one per level, for the figures to compare")
    parser.add_argument("--out", type=Path, default=ROOT / "build/handoff_readback", help="folder for logs and reports")
    parser.add_argument("--levels", nargs="+", help="levels to read back (default every level of the manifest)")
    parser.add_argument("--threads", type=int, default=2, help="threads per tool session (default 2)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session (default 3600)")
    return parser.parse_args()


def check_manifest(options):
    path = options.handoff / "manifest.json"
    if not path.is_file():
        raise Failure(f"{path} not found; make handoff writes it")
    try:
        manifest = json.loads(path.read_text())
        views = manifest["views"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{path} can't be read ({error})")
    levels = options.levels or sorted({view["level"] for view in views}, key=list(INNER).index)
    needed = levels + [inner for level in levels for inner in INNER[level] if inner not in levels]
    files = {}
    for level in needed:
        listed = {view["file"]: view for view in views if view["level"] == level}
        for kind, corner, name in expected_views(level):
            view = listed.get(f"{level}/{name}")
            if view is None:
                raise Failure(f"the manifest lists no {kind} {corner} of {level}")
            file = options.handoff / view["file"]
            if not file.is_file():
                raise Failure(f"{file} not found")
            if file.stat().st_size != view["bytes"] or sha256(file) != view["sha256"]:
                raise Failure(f"{file} differs from the manifest")
            files[(level, kind, corner)] = file
    return manifest, levels, files


class Session:
    def __init__(self, name, command, environment, report, options):
        self.name = name
        self.command = command
        self.environment = environment
        self.report = report
        self.log = options.out / f"{name}.log"
        self.results = {}
        self.error = ""

    def run(self, options):
        environment = dict(os.environ)
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        environment.update(self.environment)
        if self.report:
            self.report.unlink(missing_ok=True)
        with open(self.log, "w") as output:
            try:
                process = subprocess.run(self.command, cwd=ROOT, env=environment, stdout=output,
                                         stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=options.timeout)
                status = process.returncode
            except subprocess.TimeoutExpired:
                status = None
        text = self.log.read_text(errors="replace")
        for line in text.splitlines():
            words = line.split(maxsplit=2)
            if len(words) >= 2 and words[0] == "readback":
                self.results.setdefault(words[1], []).append(words[2] if len(words) > 2 else "")
        errors = [line.strip() for line in text.splitlines() if re.match(r"\s*(\[ERROR|Error|ERROR)", line)]
        if status is None:
            self.error = f"stopped after {options.timeout} s"
        elif "fail" in self.results:
            self.error = self.results["fail"][0]
        elif errors:
            self.error = errors[0]
        elif status != 0:
            tail = text.strip().splitlines()[-1:]
            self.error = f"exited with status {status}: {' '.join(tail)}"
        elif "done" not in self.results:
            self.error = "the session did not finish"
        elif self.report and (not self.report.is_file() or self.report.stat().st_size == 0):
            self.error = f"report {self.report} is empty"
        verdict = f"failed: {self.error}" if self.error else "finished"
        print(f"{self.name} {verdict}", flush=True)
        return not self.error


def gds_session(level, files, options):
    command = ["klayout", "-zz", "-rd", f"gds_file={files[(level, 'gds', '')]}", "-rd", f"level={level}",
               "-r", str(SCRIPTS / "handoff_gds.py")]
    return Session(f"{level}_gds", command, {}, None, options)


def place_session(level, files, options):
    report = options.out / f"{level}_place.rpt"
    environment = {
        "HANDOFF_LEVEL": level,
        "HANDOFF_LEF": str(files[(level, "lef", "")]),
        "HANDOFF_SHELL": str(SHELLS / f"{level}_shell.v"),
        "HANDOFF_REPORT": str(report),
        "QT_QPA_PLATFORM": "offscreen",
    }
    for corner in CORNERS:
        environment[f"HANDOFF_LIB_{corner.upper()}"] = str(files[(level, "liberty", corner)])
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit",
               str(SCRIPTS / "handoff_place.tcl")]
    return Session(f"{level}_place", command, environment, report, options)


# Sign-off times each mode and corner in a session of its own, and so does the read-back, to compare like with
# like: a session with all three corners moved the fast corner's hold by 0.5 ps.
def timing_session(level, mode, corner, files, options):
    report = options.out / f"{level}_timing_{mode}_{corner}.rpt"
    environment = {
        "HANDOFF_LEVEL": level,
        "HANDOFF_MODE": mode,
        "HANDOFF_CORNERS": corner,
        "HANDOFF_NETLIST": str(files[(level, "netlist", "")]),
        "HANDOFF_SPEF": str(files[(level, "spef", "all")]),
        "HANDOFF_SDC": str(files[(level, "sdc", mode)]),
        f"HANDOFF_BLOCK_LIBS_{corner.upper()}": " ".join(
            str(files[(inner, "liberty", corner)]) for inner in INNER[level]),
        "HANDOFF_REPORT": str(report),
    }
    command = ["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit",
               str(SCRIPTS / "handoff_timing.tcl")]
    return Session(f"{level}_timing_{mode}_{corner}", command, environment, report, options)


def signoff_figures(level, options):
    path = options.signoff / level / "report.json"
    if not path.is_file():
        return None, f"no sign-off report at {path}"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        return None, f"{path} can't be read ({error})"
    if not isinstance(figures, dict):
        return None, f"{path} holds no table of figures"
    return figures, f"sign-off figures from {path}"


def signoff_slack(figures, check, mode, corner):
    if figures is None:
        return "-"
    for name in (SIGNOFF_CORNERS[corner], corner):
        value = figures.get(f"{check}_slack_{mode}_{name}_ns")
        if isinstance(value, (int, float)):
            return f"{value * 1000:.1f}"
    return "-"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    for row in [headers] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()


def read_level(level, files, options):
    problems = []
    modes = sorted(mode for (name, kind, mode) in files if name == level and kind == "sdc")

    gds = gds_session(level, files, options)
    if not gds.run(options):
        problems.append(f"{gds.name}: {gds.error}")

    place = place_session(level, files, options)
    if not place.run(options):
        problems.append(f"{place.name}: {place.error}")

    timings = [timing_session(level, mode, corner, files, options) for mode in modes for corner in CORNERS]
    for session in timings:
        if not session.run(options):
            problems.append(f"{session.name}: {session.error}")

    print()
    print(f"{level}")
    if not gds.error:
        try:
            cells, tops = gds.results["cells"][0].split()
            empty = gds.results["empty"][0].split()[0]
            print(f"GDS: {cells} cells, {tops} top cells, box {gds.results['box'][0]} um, {empty} empty cells")
        except (KeyError, IndexError, ValueError) as error:
            problems.append(f"{gds.name}: report can't be parsed ({error})")
    if not place.error:
        try:
            name, width, height = place.results["macro"][0].split()
            start, end, delays, slacks = place.results["arc"][0].split()
            rows = [[corner, delay, slack] for corner, delay, slack in
                    zip(CORNERS, delays.split("/"), slacks.split("/"), strict=True)]
            print(f"LEF and Liberty: {width} x {height} um, pins {place.results['pins'][0]}, "
                  f"placed at {place.results['placed'][0]}")
            print(f"Arc {start} to {end} of the test placement")
            table(["corner", "delay (ps)", "slack (ps)"], rows)
        except (KeyError, IndexError, ValueError) as error:
            problems.append(f"{place.name}: report can't be parsed ({error})")

    figures, source = signoff_figures(level, options)
    rows = []
    for session in timings:
        if session.error:
            continue
        mode, corner = session.name.split("_")[-2:]
        try:
            setup = session.results["setup"][0].split(maxsplit=2)
            hold = session.results["hold"][0].split(maxsplit=2)
            if setup[0] != corner or hold[0] != corner:
                raise ValueError(f"figures of the {setup[0]} corner")
            float(setup[1]), float(hold[1])
        except (KeyError, IndexError, ValueError) as error:
            problems.append(f"{session.name}: report can't be parsed ({error})")
            continue
        rows.append([mode, corner, setup[1], signoff_slack(figures, "setup", mode, corner),
                     hold[1], signoff_slack(figures, "hold", mode, corner), setup[2], hold[2]])
    if rows:
        print(f"Netlist, SPEF and SDC in OpenSTA, worst slack (ps) against the sign-off run ({source})")
        table(["mode", "corner", "setup", "sign-off", "hold", "sign-off", "setup endpoint", "hold endpoint"], rows)
    return problems


def main():
    options = arguments()
    try:
        manifest, levels, files = check_manifest(options)
    except (Failure, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    options.out.mkdir(parents=True, exist_ok=True)
    source = manifest.get("source", {})
    print(f"hand-off of {source.get('describe', 'an unknown commit')}, written {manifest.get('written', '?')}, "
          f"{sum(1 for key in files)} views of {', '.join(levels)}, sizes and sha256 as listed")
    print()

    problems = []
    for level in levels:
        problems += read_level(level, files, options)
    for problem in problems:
        print(f"FAIL  {problem}")
    if not problems:
        print(f"pass  hand-off read-back, {len(files)} views of {', '.join(levels)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
