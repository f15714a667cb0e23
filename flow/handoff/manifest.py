#!/usr/bin/env python3
"""Lists every hand-off file with its size, sha256, origin and commit."""

import argparse
import datetime
import hashlib
import pathlib
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check import Unreadable, sdc_sources  # noqa: E402

FINAL = ("6_final.odb", "6_final.spef", "6_final.v", "6_final.gds")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode:
        raise Unreadable(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def origin(path, design, run):
    """The flow file or script that made a hand-off file, and its database."""
    database = f"{run}/6_final.odb"
    name = path.name
    if name.endswith(".sdc"):
        return f"constraints/{name}", "-"
    made = {
        f"{design}.gds": f"{run}/6_final.gds",
        f"{design}.v": f"{run}/6_final.v",
        f"{design}.spef": f"{run}/6_final.spef",
        f"{design}.lef": "flow/lib/views.tcl VIEW=lef",
        f"{design}_ss.lib": "flow/lib/views.tcl VIEW=ss",
        f"{design}_ff.lib": "flow/lib/views.tcl VIEW=ff",
        f"{design}_pins.rst": "flow/handoff/pins.tcl",
        f"{design}_arcs.rst": "flow/handoff/arcs.py",
    }
    if name not in made:
        return None, None
    return made[name], database


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=pathlib.Path)
    parser.add_argument("--level", action="append", required=True,
                        help="DESIGN=RUN=SNAPSHOT: the level's flow folder and the copy the views came from")
    parser.add_argument("--rcx-rules", required=True, type=pathlib.Path)
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = f"{commit[:12]}-dirty" if changed else commit[:12]
    problems = []

    header = [
        "Auxerre-DOT hand-off",
        f"written    {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        f"commit     {commit}" + (f", dirty ({len(changed)} paths differ from it or are untracked)" if changed else ""),
    ]
    rows = []
    external = {}
    for level in args.level:
        design, run, snapshot = level.split("=")
        folder = args.handoff / design
        if not folder.is_dir():
            raise Unreadable(f"no folder {folder}")

        # The views came from a snapshot of the run. A run that changed
        # since then no longer matches them.
        for name in FINAL:
            copied = pathlib.Path(snapshot) / name
            current = pathlib.Path(run) / name
            if not copied.is_file():
                raise Unreadable(f"no snapshot {copied}")
            digest = sha256(copied)
            if not current.is_file() or sha256(current) != digest:
                problems.append(f"{current} changed after the views were made from it")
            if name == "6_final.odb":
                header.append(f"database   {run}/{name} sha256 {digest}")

        for path in sorted(folder.iterdir()):
            made, database = origin(path, design, run)
            if made is None:
                problems.append(f"{path} has no known origin")
                continue
            rows.append([f"{design}/{path.name}", f"{path.stat().st_size}", sha256(path), made, database, state])
            if path.suffix == ".sdc":
                for name in sdc_sources(path)[1]:
                    external.setdefault(name, []).append(path.name)

    # One extraction model serves every corner, so one SPEF a level does.
    models = sum(1 for line in args.rcx_rules.read_text().splitlines() if line.startswith("DensityModel"))
    if models != 1:
        problems.append(f"{args.rcx_rules} holds {models} extraction models, so each corner needs its own SPEF")
    header.append(f"spef       one a level, for SS and FF alike: {args.rcx_rules.name} holds a single extraction model")
    for name, sdcs in sorted(external.items()):
        header.append(f"sourced    {name} sha256 {sha256(pathlib.Path(name))}, not copied, by {', '.join(sdcs)}")

    if problems:
        for problem in problems:
            print(f"  miss: {problem}")
        print(f"HANDOFF MANIFEST FAIL: {len(problems)} misses")
        return 1

    titles = ["file", "bytes", "sha256", "made from", "database", "commit"]
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(len(titles))]
    lines = header + [""]
    for row in [titles] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    target = args.handoff / "manifest.txt"
    target.write_text("\n".join(lines) + "\n")
    print(f"HANDOFF MANIFEST PASS: {len(rows)} files, commit {state}, {target}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError) as error:
        print(f"HANDOFF MANIFEST ERROR: {error}")
        sys.exit(2)
