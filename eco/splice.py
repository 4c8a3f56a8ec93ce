#!/usr/bin/env python3
"""Wiring splice"""

import argparse
import re
import sys

NET = re.compile(r"^\s*- (\S+)")


def fail(message):
    print(f"splice: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def net_entries(path, wanted):
    """Collect the NETS entries of the wanted nets, as text"""
    entries = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if current is None:
            match = NET.match(line)
            if not match:
                fail(f"cannot read '{line.strip()}' in the NETS of {path}")
            name = unescape(match.group(1))
            current = [] if name in wanted else False
            if current is not False:
                entries[name] = current
        if current is not False:
            current.append(line)
        if line.rstrip().endswith(";"):
            current = None
    if not inside:
        fail(f"{path} has no NETS section")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF before the ECO")
    parser.add_argument("routed", help="DEF of the route session")
    parser.add_argument("touched", help="names of the touched nets")
    parser.add_argument("out", help="DEF to write")
    options = parser.parse_args()

    touched = {line.strip() for line in open(options.touched) if line.strip()}
    if not touched:
        fail(f"{options.touched} names no net")
    routed = net_entries(options.routed, touched)
    missing = touched - set(routed)
    if missing:
        fail(f"the route session has no regular net {sorted(missing)[0]} ({len(missing)} missing)")
    for name, lines in routed.items():
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", "".join(lines).split("+")[0]))
        if pins > 1 and "ROUTED" not in "".join(lines):
            fail(f"the route session left {name} unrouted")

    # Copy the base, putting each touched net's entry in place of its old one and new nets at the end
    replaced = set()
    inside = False
    skipping = False
    with open(options.base) as base, open(options.out, "w") as out:
        for line in base:
            if line.startswith("NETS "):
                count = int(line.split()[1])
                inside = True
                out.write(line)
                continue
            if inside and line.startswith("END NETS"):
                for name in sorted(touched - replaced):
                    out.writelines(routed[name])
                inside = False
                out.write(line)
                continue
            if inside:
                if skipping:
                    skipping = not line.rstrip().endswith(";")
                    continue
                match = NET.match(line)
                if match and unescape(match.group(1)) in touched:
                    name = unescape(match.group(1))
                    out.writelines(routed[name])
                    replaced.add(name)
                    skipping = not line.rstrip().endswith(";")
                    continue
            out.write(line)
    added = len(touched - replaced)

    # Correct the count of nets
    text = open(options.out).read()
    text = text.replace(f"\nNETS {count} ;\n", f"\nNETS {count + added} ;\n", 1)
    open(options.out, "w").write(text)
    print(f"splice: {len(replaced)} nets replaced and {added} added in {options.out}")


if __name__ == "__main__":
    main()
