#!/usr/bin/env python3
"""Taken spare cells against the ECO list"""
import argparse
import collections
import re
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--list", required=True, help="taken spares, one port a line")
parser.add_argument("--cap", type=int, default=4, help="most gates taken from one group")
args = parser.parse_args()
SPARE = re.compile(r"spare_(\d+)_(\d+)_([a-z]+)\d+$")
REGISTER = re.compile(r"DFF|SDF|DHL|DLL")
SHOWN = 5
started = time.time()

# Name the inputs, output and unused input level of each kind
KINDS = {
    "nand": (("A", "B"), "Y", "high"),
    "nor": (("A", "B"), "Y", "low"),
    "inv": (("A",), "Y", None),
    "buf": (("A",), "Y", None),
    "xor": (("A", "B"), "Y", None),
    "aoi": (("A1", "A2", "B1", "B2"), "Y", "high"),
    "oai": (("A1", "A2", "B1", "B2"), "Y", "low"),
}
INVERTING = {"inv", "nand", "nor", "aoi", "oai"}


def stop(message):
    print(f"taken_spares: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_def(path):
    # Keep masters, port directions and connections, and skip the wiring
    print(f"taken_spares: reading {path}", flush=True)
    begun = time.time()
    masters, directions, nets = {}, {}, {}
    pins = collections.defaultdict(dict)
    declared = {}
    section = None
    header = None
    in_wiring = False
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split(None, 2)
                if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    if section in declared or len(words) < 2 or not words[1].isdigit():
                        stop(f"line {number} of {path} opens {section} twice or without a count")
                    declared[section] = int(words[1])
                    statements = 0
                continue
            if in_wiring:
                in_wiring = not line.rstrip().endswith(";")
                continue
            words = line.split()
            if header is None:
                if words == ["END", section]:
                    if statements != declared[section]:
                        stop(f"{section} of {path} declares {declared[section]} but holds {statements}")
                    section = None
                    continue
                if not words:
                    continue
                if words[0] != "-" or len(words) < 2:
                    stop(f"unparsed line {number} of {path}: {line.strip()[:80]}")
                header = []
                statements += 1
            if section != "NETS":
                header += words
                if line.rstrip().endswith(";"):
                    if section == "COMPONENTS":
                        masters[unescape(header[1])] = header[2]
                    elif "DIRECTION" in header:
                        directions[unescape(header[1])] = header[header.index("DIRECTION") + 1]
                    header = None
                continue

            # Read connections up to the first attribute of a net
            ending = line.rstrip().endswith(";")
            if "+" in words:
                in_wiring = not ending
                words = words[:words.index("+")]
                ending = True
            header += words
            if not ending:
                continue
            if header and header[-1] == ";":
                header.pop()
            name = unescape(header[1])
            connections = header[2:]
            if len(connections) % 4 or any(connections[i] != "(" or connections[i + 3] != ")"
                                           for i in range(0, len(connections), 4)):
                stop(f"unparsed connections in net {name} of {path}")
            nets[name] = [(unescape(connections[i + 1]), unescape(connections[i + 2]))
                          for i in range(0, len(connections), 4)]
            for cell, pin in nets[name]:
                if pin in pins[cell]:
                    stop(f"{cell} {pin} is on both {pins[cell][pin]} and {name} in {path}")
                pins[cell][pin] = name
            header = None
    if section or header is not None:
        stop(f"{path} ends inside {section}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            stop(f"{path} has no {section} section")
    print(f"taken_spares: read {len(masters)} components, {len(directions)} pins, {len(nets)} nets "
          f"in {time.time() - begun:.1f} s", flush=True)
    return masters, directions, nets, pins


# Read the list
try:
    lines = open(args.list).read().splitlines()
except OSError as error:
    stop(f"cannot read {args.list}: {error.strerror}")
chains = {}
problems = []
for number, line in enumerate(lines, 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if len(words) < 2:
        stop(f"line {number} of {args.list} names no spare: {line.strip()}")
    if words[0] in chains:
        problems.append(f"port {words[0]} listed twice")
    chains[words[0]] = words[1:]
if not chains:
    stop(f"{args.list} lists no port")
listed = collections.Counter(spare for chain in chains.values() for spare in chain)
problems += [f"{spare} listed {count} times" for spare, count in listed.items() if count > 1]

masters, directions, nets_base, pins_base = read_def(args.base)
_, directions_eco, nets_eco, pins_eco = read_def(args.eco)
spares = {name: SPARE.match(name) for name in masters if SPARE.match(name)}
if not spares:
    stop(f"{args.base} holds no spare cell")

# Find the taken spares
taken = {name for name in spares if pins_base.get(name, {}) != pins_eco.get(name, {})}
per_group = collections.Counter(match.group(1, 2) for name, match in spares.items() if name in taken)
for name in sorted(taken):
    if name not in listed:
        changes = [f"{pin} {pins_base[name].get(pin)} -> {pins_eco.get(name, {}).get(pin)}"
                   for pin in sorted(pins_base[name].keys() | pins_eco.get(name, {}).keys())
                   if pins_base[name].get(pin) != pins_eco.get(name, {}).get(pin)]
        problems.append(f"{name} taken but not listed ({', '.join(changes)})")
    if spares[name].group(3) not in KINDS:
        problems.append(f"{name} is a {spares[name].group(3)} and must not be taken")
problems += [f"{spare} listed but not taken" for spare in listed if spare not in taken]
problems += [f"group spare_{column}_{row} gives {count} gates, more than {args.cap}"
             for (column, row), count in per_group.items() if count > args.cap]


def check_ties(name, kind, used, roles):
    """Return whether the gate inverts, after checking its unused inputs"""
    inputs, _, level = KINDS[kind]
    for pin, role in roles.items():
        if role not in ("high", "low"):
            problems.append(f"{name} {pin} is on {role}, not on its group's tie nets")
            return True
    if kind in ("nand", "nor") and roles != {pin: level for pin in roles}:
        problems.append(f"{name} has an unused input that is not {level}")
    if kind == "xor":
        return roles[("B" if used == "A" else "A")] == "high"
    if kind in ("aoi", "oai"):
        partner = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}[used]
        other = [role for pin, role in roles.items() if pin != partner]
        if roles[partner] != level or sorted(other) != ["high", "low"]:
            problems.append(f"{name} ties {', '.join(f'{pin} {role}' for pin, role in sorted(roles.items()))}, "
                            f"so it does not pass {used}")
    return kind in INVERTING


# Follow each chain from the port's buffers to the registers
print("taken_spares: following the chains", flush=True)
for port, chain in chains.items():
    if directions_eco.get(port) != "INPUT":
        problems.append(f"{port} is not an input port")
        continue
    port_net = pins_eco["PIN"].get(port)
    buffers = {cell for cell, _ in nets_eco.get(port_net, []) if cell != "PIN"}
    if len(buffers) != 1:
        problems.append(f"{port} drives {len(buffers)} cells, not one buffer")
        continue
    buffer = buffers.pop()
    outputs = {net for net in pins_eco[buffer].values() if net != port_net}
    outputs_base = {net for net in pins_base[buffer].values() if net != pins_base["PIN"].get(port)}
    if len(outputs) != 1 or len(outputs_base) != 1:
        problems.append(f"{port} buffer {buffer} drives no single net")
        continue
    buffer_net = outputs.pop()

    # Start at the net of the first spare, which is the port buffer's or one behind further buffers of the port
    reached = {buffer_net: buffer}
    pending = [buffer_net]
    while pending:
        for cell, pin in nets_base.get(pending.pop(), []):
            if cell == "PIN" or cell in spares or not masters.get(cell, "").startswith("BUF"):
                continue
            for next_net in set(pins_base[cell].values()) - set(reached):
                if (cell, pin) not in nets_base[next_net]:
                    reached[next_net] = cell
                    pending.append(next_net)
    first = chain[0] if chain and chain[0] in spares else None
    starts = [net for net in reached if first and net in pins_eco.get(first, {}).values()]
    if len(starts) != 1:
        problems.append(f"{port} chain does not start on the port buffer's net or one buffered from it")
        continue
    start = starts[0]
    loads_base = {pin for pin in nets_base[start] if pin[0] != reached[start]}
    loads_eco = {pin for pin in nets_eco[start] if pin[0] != reached[start]}
    buffer = reached[start]
    net, driver, inverting, steps = start, None, False, []
    for name in chain:
        match = spares.get(name)
        if not match or match.group(3) not in KINDS or name not in taken:
            break
        inputs, output, _ = KINDS[match.group(3)]
        group = f"spare_{match.group(1)}_{match.group(2)}_"
        used = [pin for pin in inputs if pins_eco[name].get(pin) == net]
        if len(used) != 1:
            problems.append(f"{name} has {len(used)} inputs on {net}, not one")
            break
        loads = {pin for pin in nets_eco[net] if pin[0] != (driver or buffer)} - {(name, used[0])}
        if driver and loads:
            problems.append(f"{net} between {driver} and {name} has other loads: {sorted(loads)[:SHOWN]}")
        if not driver and loads - loads_base:
            problems.append(f"{net} gains loads beyond its base ones: {sorted(loads - loads_base)[:SHOWN]}")
        roles = {pin: pins_eco[name].get(pin) for pin in inputs if pin != used[0]}
        roles = {pin: tie.removeprefix(group) if tie in (group + "high", group + "low") else tie
                 for pin, tie in roles.items()}
        inverting ^= check_ties(name, match.group(3), used[0], roles)
        steps.append(f"{name} ({match.group(3)} {used[0]})")
        driver, net = name, pins_eco[name].get(output)
        if net is None:
            problems.append(f"{name} output {output} is not connected")
            break
    else:
        # Check the registers on the last net
        registers = {pin for pin in nets_eco[net] if pin[0] != driver}
        strays = [pin for pin in registers if pin not in loads_base or not REGISTER.search(masters.get(pin[0], ""))]
        if not registers or strays:
            problems.append(f"{port} chain ends on {net}, which drives {len(registers)} loads "
                            f"and {len(strays)} that are not the port's registers")
        dropped = loads_base - registers - loads_eco
        if dropped:
            problems.append(f"{port} loses loads: {sorted(dropped)[:SHOWN]}")
        if inverting:
            problems.append(f"{port} chain inverts")
        pins = " ".join(f"{cell} {pin}" for cell, pin in sorted(registers))
        print(f"taken_spares: {port}: {start} -> {' -> '.join(steps)} -> {net}: {pins}")
        continue
    problems.append(f"{port} chain is not connected as listed ({' '.join(chain)})")

# Give the verdict
print(f"FIGURE spares_taken {len(taken)}")
counts = (f"{len(taken)} spares taken from {len(per_group)} groups for {len(chains)} listed ports, "
          f"at most {max(per_group.values(), default=0)} from one group")
seconds = f"{time.time() - started:.0f} s"
for problem in problems:
    print(f"taken_spares: {problem}")
if problems:
    print(f"taken_spares: FAIL, {len(problems)} problem{'s' * (len(problems) > 1)}, {counts}, "
          f"first: {problems[0]} ({seconds})")
    sys.exit(1)
print(f"taken_spares: PASS, {counts} ({seconds})")
