#!/usr/bin/env python3
"""ECO wiring against the base layout"""
import argparse
import hashlib
import re
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--touched", help="net names written by the ECO stage, one a line")
args = parser.parse_args()
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
LABELS = ("components", "pins", "special nets", "nets")
SHOWN = 5
started = time.time()


def stop(message):
    print(f"wiring: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_net(words, path):
    # Split a net into its connections and the rest, which holds the wiring
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            stop(f"unparsed connection in net {words[1]} of {path}")
        connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    rest = words[index:]
    if not rest or rest[0] not in (";", "+"):
        stop(f"unparsed net {words[1]} of {path} at {' '.join(rest[:4])}")
    wiring = " ".join(rest)
    routed = any(f"+ {kind} " in wiring for kind in ("ROUTED", "FIXED", "COVER", "NOSHIELD"))
    digest = hashlib.blake2b(wiring.encode(), digest_size=16).digest()
    return frozenset(connections), digest, "+ USE CLOCK" in wiring, routed


def read_def(path):
    print(f"wiring: reading {path}", flush=True)
    begun = time.time()
    found = {section: {} for section in SECTIONS}
    declared = {}
    section = None
    lines = []
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split(None, 2)
                if words and words[0] in SECTIONS:
                    section = words[0]
                    if section in declared or len(words) < 2 or not words[1].isdigit():
                        stop(f"line {number} of {path} opens {section} twice or without a count")
                    declared[section] = int(words[1])
                continue
            if not lines:
                words = line.split()
                if words == ["END", section]:
                    section = None
                    continue
                if not words:
                    continue
                if words[0] != "-" or len(words) < 2:
                    stop(f"unparsed line {number} of {path}: {line.strip()[:80]}")
            lines.append(line)
            if not line.rstrip().endswith(";"):
                continue

            # Store a whole statement
            words = " ".join(lines).split()
            lines = []
            name = unescape(words[1])
            if name in found[section]:
                stop(f"{section} of {path} names {name} twice")
            if section == "NETS":
                found[section][name] = read_net(words, path)
            else:
                found[section][name] = " ".join(words[2:])
    if section or lines:
        stop(f"{path} ends inside {section}")
    for section in SECTIONS:
        if section not in declared:
            stop(f"{path} has no {section} section")
        if declared[section] != len(found[section]):
            stop(f"{section} of {path} declares {declared[section]} but holds {len(found[section])}")
    sizes = ", ".join(f"{len(found[section])} {label}" for section, label in zip(SECTIONS, LABELS))
    print(f"wiring: read {sizes} in {time.time() - begun:.1f} s", flush=True)
    return found


def placement(text):
    words = text.split()
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
            return f"{words[0]} {word} ({words[index + 2]} {words[index + 3]}) {words[index + 5]}"
    return text


base = read_def(args.base)
eco = read_def(args.eco)
problems = []


def report(kind, names, detail=lambda name: name):
    if names:
        shown = ", ".join(detail(name) for name in sorted(names)[:SHOWN])
        print(f"wiring: {len(names)} {kind}: {shown}")
        problems.append((kind, sorted(names)))


# Compare cells
print("wiring: comparing components, pins and special nets", flush=True)
cells_base, cells_eco = base["COMPONENTS"], eco["COMPONENTS"]
report("cells added", cells_eco.keys() - cells_base.keys())
report("cells removed", cells_base.keys() - cells_eco.keys())
report("cells changed", [name for name in cells_base.keys() & cells_eco.keys() if cells_base[name] != cells_eco[name]],
       lambda name: f"{name} {placement(cells_base[name])} -> {placement(cells_eco[name])}")

# Compare pins and power nets
for section, label in (("PINS", "pins"), ("SPECIALNETS", "special nets")):
    old, new = base[section], eco[section]
    report(f"{label} changed", [name for name in old.keys() | new.keys() if old.get(name) != new.get(name)])

# Split nets by their connections
print("wiring: comparing nets", flush=True)
nets_base, nets_eco = base["NETS"], eco["NETS"]
report("nets removed", nets_base.keys() - nets_eco.keys())
kept = [name for name in nets_eco if name in nets_base and nets_base[name][0] == nets_eco[name][0]]
touched = {name for name in nets_eco if name not in nets_base or nets_base[name][0] != nets_eco[name][0]}
clocks = [name for name in kept if nets_base[name][2]]

# Hold untouched nets to their base wiring, clock nets first
rewired = {name for name in kept if nets_base[name][1] != nets_eco[name][1]}
report("clock nets rewired", [name for name in rewired if nets_base[name][2]])
report("signal nets rewired", [name for name in rewired if not nets_base[name][2]])

# Check the touched nets
report("touched nets unrouted", [name for name in touched if len(nets_eco[name][0]) > 1 and not nets_eco[name][3]])
if args.touched:
    try:
        listed = {unescape(line.strip()) for line in open(args.touched) if line.strip()}
    except OSError as error:
        stop(f"cannot read {args.touched}: {error.strerror}")
    if not listed:
        stop(f"{args.touched} names no net")
    report("touched nets not in the touched list", touched - listed)
    report("listed nets not touched", listed - touched)
rerouted = sum(1 for name in touched if name not in nets_base or nets_base[name][1] != nets_eco[name][1]) + len(rewired)
print(f"FIGURE nets_rerouted {rerouted}")
if rerouted != len(touched):
    problems.append(("rerouted count", [f"{rerouted} rerouted against {len(touched)} touched"]))

# Give the verdict
counts = f"{len(kept)} nets compared ({len(clocks)} clock), {len(touched)} touched, {rerouted} rerouted"
seconds = f"{time.time() - started:.0f} s"
if problems:
    problems.sort(key=lambda problem: problem[0] != "clock nets rewired")
    first = "; ".join(f"{kind}: {' '.join(names[:3])}" for kind, names in problems[:3])
    print(f"wiring: FAIL, {counts}, {first} ({seconds})")
    sys.exit(1)
print(f"wiring: PASS, {counts} ({seconds})")
