#!/usr/bin/env python3
"""Routed slack against the pending list"""
# Fail on negative setup slack at SS or hold slack at FF in the routed layout's report, unless the pending list
# has a row for sign-off's slack check. A missing or unreadable report fails.
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="slack by corner from the flow's last routed stage")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--design", default="hylia_drn")
args = parser.parse_args()

path = pathlib.Path(args.report)
if not path.is_file():
    sys.exit(f"slack: FAIL, no report {path}")

# Read one line per corner
figures = {}
for number, line in enumerate(path.read_text().splitlines(), 1):
    words = line.split()
    if len(words) != 9 or words[0] not in ("ss", "ff"):
        sys.exit(f"slack: FAIL, line {number} of {path} is not a corner's slack: {line!r}")
    try:
        figures[words[0]] = {words[i]: float(words[i + 1]) for i in range(1, 9, 2)}
    except ValueError:
        sys.exit(f"slack: FAIL, line {number} of {path} holds a figure that is not a number")
for corner, key in (("ss", "setup_wns_ps"), ("ff", "hold_wns_ps")):
    if corner not in figures or key not in figures[corner]:
        sys.exit(f"slack: FAIL, {path} has no {key} at {corner}")

# Compare with the pending list
pending = pathlib.Path(args.pending)
rows = pending.read_text().splitlines() if pending.is_file() else []
listed = any(row.split()[0].startswith(f"{args.design}:slack") for row in rows if row.strip())
setup = figures["ss"]["setup_wns_ps"]
hold = figures["ff"]["hold_wns_ps"]
print(f"slack: setup WNS {setup:.1f} ps at SS, hold WNS {hold:.1f} ps at FF")
if setup < 0 or hold < 0:
    if listed:
        print(f"slack: negative slack, listed in {pending}")
        sys.exit(0)
    sys.exit(f"slack: FAIL, negative slack that {pending} does not list")
print("slack: PASS")
