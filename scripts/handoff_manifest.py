#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow", "typical", "fast"]


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def modes(level):
    found = sorted(path.stem[len(level) + 1:] for path in (ROOT / "constraints").glob(f"{level}_*.sdc"))
    if not found:
        raise Failure(f"constraints/ holds no SDC of {level}")
    return found


def expected_views(level):
    views = [
        ("gds", "", f"{level}.gds"),
        ("lef", "", f"{level}.lef"),
        *[("liberty", corner, f"{level}_{corner}.lib") for corner in CORNERS],
        ("netlist", "", f"{level}.v"),
        # one set of extraction rules in the kit, so one SPEF serves every timing corner
        ("spef", "all", f"{level}.spef"),
        *[("sdc", mode, f"{level}_{mode}.sdc") for mode in modes(level)],
    ]
    return views


def stamp(path):
    lines = path.read_text().split()
    if not lines:
        raise Failure(f"stage stamp {path} is empty")
    return lines[0]


def run_record(level, database, stage_stamp):
    if not database.is_file():
        raise Failure(f"stage database {database} of {level} not found")
    if not stage_stamp.is_file():
        raise Failure(f"stage stamp {stage_stamp} of {level} not found")
    written = datetime.datetime.fromtimestamp(database.stat().st_mtime, datetime.timezone.utc)
    return {
        "database": str(database),
        "database_date": written.strftime("%Y-%m-%d %H:%M:%S UTC"),
        "database_bytes": database.stat().st_size,
        "database_sha256": sha256(database),
        "stage_stamp": str(stage_stamp),
        "stage_inputs_sha256": stamp(stage_stamp),
    }


def level_views(out, level):
    folder = out / level
    if not folder.is_dir():
        raise Failure(f"{folder} not found")
    views = []
    for kind, corner, name in expected_views(level):
        path = folder / name
        if not path.is_file():
            raise Failure(f"{path} not found")
        size = path.stat().st_size
        if size == 0:
            raise Failure(f"{path} is empty")
        views.append({"level": level, "kind": kind, "corner_or_mode": corner, "file": f"{level}/{name}",
                      "bytes": size, "sha256": sha256(path)})
    names = {name for _, _, name in expected_views(level)}
    extra = sorted(path.name for path in folder.iterdir() if path.name not in names)
    if extra:
        raise Failure(f"{folder} holds files that are no view: {', '.join(extra)}")
    return views


def source_record():
    changed = git("diff", "--name-only", "HEAD").splitlines()
    return {
        "commit": git("rev-parse", "HEAD"),
        "describe": git("describe", "--always", "--dirty"),
        "branch": git("rev-parse", "--abbrev-ref", "HEAD"),
        "dirty": bool(changed),
        "changed_files": changed,
    }


def write_text(path, manifest):
    source = manifest["source"]
    lines = [
        "Brookite-MFT hand-off views",
        "",
        f"written {manifest['written']} by scripts/handoff_manifest.py",
        f"commit {source['commit']} ({source['describe']}, branch {source['branch']})",
    ]
    if source["dirty"]:
        lines.append(f"DIRTY TREE: {len(source['changed_files'])} tracked files differ from the commit: "
                     + ", ".join(source["changed_files"]))
    lines.append("")
    for level, run in manifest["runs"].items():
        lines.append(f"{level} run: {run['database']} of {run['database_date']}, sha256 {run['database_sha256'][:16]}, "
                     f"stage inputs {run['stage_inputs_sha256'][:16]}")
    lines.append("")
    headers = ["level", "kind", "corner/mode", "bytes", "sha256", "file"]
    rows = [[view["level"], view["kind"], view["corner_or_mode"] or "-", f"{view['bytes']:,}",
             view["sha256"][:16], view["file"]] for view in manifest["views"]]
    widths = [max(len(row[column]) for row in [headers] + rows) for column in range(len(headers))]
    for row in [headers] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append("The SPEF of each level is the one extraction that the kit's single set of rules gives, and serves "
                 "the slow, typical and fast timing corners alike.")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off folder.")
    parser.add_argument("--out", type=Path, required=True, help="hand-off folder, one subfolder per level")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DATABASE", "STAMP"),
                        help="a level, its final stage database and that stage's content stamp")
    options = parser.parse_args()

    try:
        source = source_record()
        views = []
        runs = {}
        for level, database, stage_stamp in options.level:
            runs[level] = run_record(level, Path(database), Path(stage_stamp))
            views += level_views(options.out, level)
    except (Failure, OSError) as error:
        print(f"handoff manifest: {error}")
        print("HANDOFF MANIFEST FAIL")
        return 1

    manifest = {
        "generated_by": "scripts/handoff_manifest.py",
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC"),
        "source": source,
        "runs": runs,
        "views": views,
    }
    (options.out / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    write_text(options.out / "manifest.txt", manifest)
    dirty = " from a dirty tree" if source["dirty"] else ""
    print(f"handoff manifest: {len(views)} views of {', '.join(runs)}{dirty}, {options.out / 'manifest.json'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
