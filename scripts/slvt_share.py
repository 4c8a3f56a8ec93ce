#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a layout."""

import argparse
import re
import sys

LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram7_")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(text):
    print(f"slvt_share: FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()

    # Count the components by flavour
    print(f"slvt_share: reading {args.def_file}")
    counts = {"R": 0, "L": 0, "SL": 0}
    spares = {"R": 0, "L": 0, "SL": 0}
    physical = macros = 0
    unknown = set()
    section = False
    declared = None
    listed = 0
    try:
        lines = open(args.def_file)
    except OSError as error:
        fail(str(error))
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            section = True
            declared = int(words[1])
            continue
        if section and words[0] == "END":
            break
        if section and words[0] == "-":
            if len(words) < 3:
                fail(f"a component line is cut short: {line.strip()}")
            listed += 1
            master = words[2]
            match = FLAVOUR.search(master)
            if PHYSICAL.match(master):
                physical += 1
            elif MACRO.match(master):
                macros += 1
            elif match:
                counts[match.group(1)] += 1
                if words[1].startswith("spare_"):
                    spares[match.group(1)] += 1
            else:
                unknown.add(master)
    if declared is None or listed != declared:
        fail(f"the COMPONENTS section is missing or cut short ({listed} of {declared})")
    if unknown:
        fail(f"masters of no known flavour: {' '.join(sorted(unknown)[:10])}")

    # Judge the share of the cells with a function
    cells = sum(counts.values())
    if cells == 0:
        fail("no standard cells found")
    share = 100.0 * counts["SL"] / cells
    print(f"slvt_share: {physical} tap and fill cells and {macros} macros left out")
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"slvt_share: {name:4} {counts[flavour]:7d}  {100.0 * counts[flavour] / cells:5.2f}%")
    print(f"FIGURE slvt_share {share:.2f}")
    print(f"slvt_share: {share:.2f}% of {cells} cells (limit {LIMIT_PCT:.0f}%)")
    logic = cells - sum(spares.values())
    if logic == 0:
        fail("no standard cells outside the spares")
    print(f"slvt_share: {100.0 * (counts['SL'] - spares['SL']) / logic:.2f}% of {logic} cells without the "
          f"{sum(spares.values())} spares ({spares['SL']} of them SLVT)")
    if share > LIMIT_PCT:
        fail(f"{share:.2f}% is over the limit")
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
