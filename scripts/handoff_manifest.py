#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py  Manifest of the hand-off views
# ----------------------------------------------------------------------------
"""Write MANIFEST.tsv for a hand-off folder: each file with its size,
SHA-256, level, source in the build, the commit its sign-off run was made
on and that run's name. A level's run must have ended in PASS, and every
build file that its report lists must be unchanged since, or the manifest
is not written."""

import argparse
import csv
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_commit(runs, name):
    with open(runs) as handle:
        for row in csv.DictReader(handle):
            if row["run"] == name:
                return row["commit"]
    return None


def covered(level, report_path):
    """The report's verdict and the build files it lists that have changed."""
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        return [f"{level}: no sign-off report: {error}"]
    if report.get("verdict") != "PASS":
        return [f"{level}: the sign-off report {report_path} says {report.get('verdict')}"]
    inputs = {path: digest for path, digest in report.get("inputs", {}).items() if path.startswith("build/")}
    if not inputs:
        return [f"{level}: the sign-off report {report_path} lists no build file"]
    return [f"{level}: {path} has changed since sign-off" for path, digest in sorted(inputs.items())
            if not Path(path).is_file() or sha256(path) != digest]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--runs", required=True, help="runs/runs.csv")
    parser.add_argument("--release", help="the release that the hand-off belongs to")
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=RUN:REPORT")
    parser.add_argument("--entry", action="append", required=True, metavar="LEVEL/FILE=SOURCE")
    args = parser.parse_args()

    levels, problems = {}, []
    for item in args.level:
        level, rest = item.split("=", 1)
        run, report = rest.split(":", 1)
        commit = run_commit(args.runs, run) if run else None
        if not run:
            problems.append(f"{level}: no whole sign-off run of {level} in {args.runs}")
        elif commit is None:
            problems.append(f"{level}: no run {run} in {args.runs}")
        levels[level] = (run, commit)
        problems += covered(level, report)

    rows = []
    for item in args.entry:
        name, source = item.split("=", 1)
        level = name.split("/", 1)[0]
        path = args.folder / name
        if level not in levels:
            problems.append(f"{name}: no sign-off run for level {level}")
            continue
        if not path.is_file():
            problems.append(f"{name}: missing")
            continue
        run, commit = levels[level]
        rows.append([name, path.stat().st_size, sha256(path), level, source, commit, run])

    for problem in problems:
        print(f"handoff_manifest: {problem}")
    if problems:
        print(f"handoff_manifest: FAIL, {len(problems)} problems, no manifest written")
        sys.exit(1)

    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    manifest = args.folder / "MANIFEST.tsv"
    with open(manifest, "w") as handle:
        if args.release:
            handle.write(f"# release {args.release}\n")
        handle.write(f"# hand-off written on tree {head}{' with changes' if dirty else ''}\n")
        handle.write("file\tbytes\tsha256\tlevel\tsource\tsource_commit\tsignoff_run\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    total = sum(row[1] for row in rows)
    print(f"handoff_manifest: PASS, {len(rows)} files, {total / 1e6:.1f} MB, {manifest}")


if __name__ == "__main__":
    main()
