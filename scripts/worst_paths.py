#!/usr/bin/env python3
"""Worst path of each sign-off timing report.

Reads signoff's setup.rpt and hold.rpt for each mode and corner under a timing folder and prints,
for each, the path with the least slack, as the report gives it. Usage:

    worst_paths.py TIMING_DIR MODE:CORNER:CHECK ...

where CHECK is setup or hold. A missing report, a report with no path, or a path without a
slack line fails.
"""
import re
import sys
from pathlib import Path


def paths(text):
    """Split a report into its paths, each from its Startpoint line to its slack line."""
    found = []
    for chunk in re.split(r"(?m)^(?=Startpoint: )", text):
        if not chunk.startswith("Startpoint: "):
            continue
        match = re.search(r"(?m)^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$", chunk)
        if not match:
            raise ValueError("a path without a slack line: " + chunk.splitlines()[0])
        end = match.end()
        found.append((float(match.group(1)), chunk[:end].rstrip()))
    return found


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip())
        return 2
    timing = Path(argv[1])
    status = 0
    for item in argv[2:]:
        try:
            mode, corner, check = item.split(":")
        except ValueError:
            print(f"worst paths: {item} is not MODE:CORNER:CHECK")
            return 2
        report = timing / mode / corner / f"{check}.rpt"
        if not report.is_file():
            print(f"worst paths: missing {report}")
            status = 1
            continue
        try:
            found = paths(report.read_text())
        except ValueError as error:
            print(f"worst paths: {report}: {error}")
            status = 1
            continue
        if not found:
            print(f"worst paths: no path in {report}")
            status = 1
            continue
        slack, path = min(found, key=lambda entry: entry[0])
        print(f"== {mode} {corner} {check}: worst of {len(found)} paths in {report.name}, slack {slack:g}")
        print(path)
        print()
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
