#!/usr/bin/env python3
"""Point a patched copy's design description at the copy"""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
args = parser.parse_args()

copy = pathlib.Path(args.copy)
design = json.loads((copy / "design.json").read_text())

# Name the copy's files from the project's root, where the sign-off command and the bench run
def moved(path):
    return str(copy / path)

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])

# Read the vectors from the copy, since the bench takes them from tests/cases by default
cases = f"+cases={copy}/tests/cases/"
design["bench"]["plusargs"] = [f"{plusargs} {cases}" for plusargs in design["bench"]["plusargs"]]

(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design: {len(design['files'])} RTL files and {len(design['bench']['plusargs'])} bench runs in {copy}")
