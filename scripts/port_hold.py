#!/usr/bin/env python3
"""Input port hold"""

import argparse
import math
import re
import sys

MODES = ("func", "shift", "bist")
SPARE = re.compile(r"^\s*- (spare_(\d+)_(\d+)_([a-z]+)(\d+)) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)")


def fail(message):
    print(f"port_hold: FAIL, {message}")
    sys.exit(1)


def read_table(path, mode):
    """Read one mode's table: worst hold of each port, and the endpoints of the ports under the listing bound"""
    ports = {}
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if line.startswith("# end"):
            ended = True
            continue
        if line.startswith("#"):
            continue
        if ended:
            fail(f"{path}:{number}: a line after the end line")
        if fields[0] != mode or len(fields) not in (3, 10):
            fail(f"{path}:{number}: cannot read '{line}'")
        port = ports.setdefault(fields[1], {"hold": None, "ends": [], "driver": "", "net": ""})
        try:
            port["hold"] = math.inf if fields[2] == "INF" else float(fields[2])
            if len(fields) == 10:
                x, y = float(fields[6]), float(fields[7])
                port["ends"].append({"pin": fields[3], "clock": fields[4], "hold": float(fields[5]), "x": x, "y": y})
                port["driver"], port["net"] = fields[8], fields[9]
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        fail(f"{path} has no end line, so the session did not finish")
    if not ports:
        fail(f"{path} lists no port")
    return ports


def read_spares(path):
    """Find the spare groups and the place of each gate in a DEF"""
    groups = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = None
    inside = False
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and "spare_" in line:
            match = SPARE.match(line)
            if not match:
                fail(f"cannot read the spare line '{line.strip()}' in {path}")
            name, column, row, kind, _, master, x, y = match.groups()
            group = groups.setdefault((int(column), int(row)), {"gates": {}, "xs": [], "ys": []})
            group["gates"][name.rsplit("_", 1)[1]] = name
            group["xs"].append(int(x) / units)
            group["ys"].append(int(y) / units)
    if not inside or units is None:
        fail(f"{path} has no units or no COMPONENTS section")
    if not groups:
        fail(f"{path} holds no spare group")
    for group in groups.values():
        group["x"] = (min(group["xs"]) + max(group["xs"])) / 2
        group["y"] = (min(group["ys"]) + max(group["ys"])) / 2
    return groups


def read_limits(text):
    words = text.split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def read_arrivals(path):
    arrivals = {}
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("# end"):
            ended = True
        elif not line.startswith("#"):
            pin, arrival = line.split("\t")
            arrivals[pin] = float(arrival)
    if not ended or not arrivals:
        fail(f"{path} is not a finished table of clock arrivals")
    return arrivals


def compare_arrivals(before_paths, after_paths, out):
    """Compare the clock arrival at every register pin before and after, mode by mode"""
    for mode, before_path, after_path in zip(MODES, before_paths, after_paths):
        before, after = read_arrivals(before_path), read_arrivals(after_path)
        if set(before) != set(after):
            fail(f"the {mode} arrival tables hold other register pins before and after")
        changes = sorted((after[pin] - before[pin], pin) for pin in before)
        largest = max(changes, key=lambda item: abs(item[0]))
        mean = sum(change for change, _ in changes) / len(changes)
        line = (f"clock arrival at FF in {mode}: {len(changes)} register pins, mean change {mean:+.3f} ps, "
                f"largest {largest[0]:+.3f} ps at {largest[1]}, mean {sum(before.values()) / len(before):.2f} ps "
                f"before and {sum(after.values()) / len(after):.2f} ps after")
        print(f"port_hold: {line}")
        out.write(f"# {line}\n")


def kind_of(gate):
    return gate.rstrip("0123456789")


def usable_stages(group, ends, options, taken, cap):
    """Stages that a group can still give the registers: free gates, within the cap, the last within its load"""
    distance = sum(abs(end["x"] - group["x"]) + abs(end["y"] - group["y"]) for end in ends)
    load = options.wire_cap * distance + options.pin_cap * len(ends)
    limits = read_limits(options.load_limits)
    used = set(taken.get(group["name"], []))
    room = cap - len(used)
    stages = []
    for stage in options.stages.split():
        gates = stage.split("+")
        if any(gate not in group["gates"] or gate in used for gate in gates) or len(gates) > room:
            continue
        if limits.get(kind_of(gates[-1]), 0.0) < load:
            continue
        stages.append(gates)
        used.update(gates)
        room -= len(gates)
    return stages, load


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs=3, help="the func, shift and bist tables of port_hold.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="layout, for the spare groups")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--bar", type=float, required=True, help="hold bar in ps")
    parser.add_argument("--target", type=float, required=True, help="hold in ps below which a port gets stages")
    parser.add_argument("--gain", type=float, default=7.0, help="hold in ps that one stage adds")
    parser.add_argument("--stages", default="buf0 inv0+inv1 xor0")
    parser.add_argument("--load-limits", default="buf 50 inv 27 nand 18 xor 14 aoi 14 oai 14 nor 9.5")
    parser.add_argument("--wire-cap", type=float, default=0.19, help="fF per um")
    parser.add_argument("--pin-cap", type=float, default=0.6, help="fF")
    parser.add_argument("--cap", type=int, default=4, help="most gates taken from one group")
    parser.add_argument("--reach", type=float, default=20.0, help="farthest group from a register in um")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", help="write the stages to take")
    parser.add_argument("--require", action="store_true", help="fail on a port under the bar")
    parser.add_argument("--arrivals", nargs=6, help="clock arrival tables of the three modes, before then after")
    parser.add_argument("--taken", help="list of spares taken already, a port and its spares a line")
    options = parser.parse_args()

    # Merge the modes
    tables = {}
    for mode, path in zip(MODES, options.tables):
        print(f"port_hold: reading {mode} from {path}")
        tables[mode] = read_table(path, mode)
    names = set(tables["func"])
    for mode in MODES[1:]:
        if set(tables[mode]) != names:
            fail(f"the {mode} table lists other ports than the func table")
    groups = read_spares(options.def_file)
    for key, group in groups.items():
        group["name"] = f"spare_{key[0]}_{key[1]}"
    print(f"port_hold: {len(names)} ports, {len(groups)} spare groups")

    # Keep the ports whose paths the clock captures
    ports = []
    for name in names:
        holds = {}
        ends = {}
        listed = False
        for mode in MODES:
            port = tables[mode][name]
            if port["ends"]:
                listed = True
                clocked = [end for end in port["ends"] if end["clock"] == options.clock]
                holds[mode] = min((end["hold"] for end in clocked), default=math.inf)
                for end in clocked:
                    if end["pin"] not in ends or end["hold"] < ends[end["pin"]]["hold"]:
                        ends[end["pin"]] = end
            else:
                holds[mode] = port["hold"]
        worst = min(holds.values())
        ports.append({"name": name, "holds": holds, "worst": worst, "ends": ends, "listed": listed,
                      "driver": tables["func"][name]["driver"] or tables["shift"][name]["driver"],
                      "net": tables["func"][name]["net"] or tables["shift"][name]["net"]})
    ports.sort(key=lambda port: (port["worst"], port["name"]))
    for port in ports:
        if port["worst"] < options.target and not port["listed"]:
            fail(f"{port['name']} is under {options.target} ps but its endpoints were not listed")

    # Count the usable stages within reach of each port under the target, worst first, without the spares taken
    short = [port for port in ports if port["worst"] < options.target]
    taken = {}
    if options.taken:
        for line in open(options.taken):
            for spare in line.split("#")[0].split()[1:]:
                group, gate = spare.rsplit("_", 1)
                taken.setdefault(group, []).append(gate)
    already = {group: list(gates) for group, gates in taken.items()}
    within = {}
    plan = []
    lines = []
    for port in short:
        ends = [end for end in port["ends"].values() if end["hold"] < options.target]
        reachable = []
        for group in groups.values():
            if all(abs(end["x"] - group["x"]) + abs(end["y"] - group["y"]) <= options.reach for end in ends):
                stages, load = usable_stages(group, ends, options, already, options.cap)
                reachable.append((sum(abs(end["x"] - group["x"]) + abs(end["y"] - group["y"]) for end in ends),
                                  group, stages, load))
        reachable.sort(key=lambda item: (item[0], item[1]["name"]))
        port["usable"] = sum(len(item[2]) for item in reachable)
        for _, group, stages, _ in reachable:
            within.setdefault(group["name"], len(stages))
        needed = max(1, math.ceil((options.target - port["worst"]) / options.gain))
        chosen = []
        for distance, group, _, _ in reachable:
            stages, _ = usable_stages(group, ends, options, taken, options.cap)
            while stages and len(chosen) < needed:
                gates = stages.pop(0)
                taken.setdefault(group["name"], []).extend(gates)
                chosen.extend(f"{group['name']}_{gate}" for gate in gates)
            if len(chosen) >= needed:
                break
        port["needed"] = needed
        port["chosen"] = chosen
        if chosen:
            plan.append((port, ends, chosen))
        lines.append(port)

    # Write the report
    under_bar = [port for port in ports if port["worst"] < options.bar]
    with open(options.report, "w") as out:
        out.write(f"# Input ports captured by {options.clock}, hold at FF in ps by mode, bar {options.bar} ps, "
                  f"stages below {options.target} ps\n")
        out.write("# port\tfunc\tshift\tbist\tendpoints\tusable_stages\tstages_needed\ttaken\n")
        for port in ports:
            if port["worst"] >= options.target + 5:
                continue
            holds = "\t".join(f"{port['holds'][mode]:.2f}" for mode in MODES)
            ends = ",".join(f"{pin}:{end['hold']:.2f}" for pin, end in sorted(port["ends"].items()))
            extra = ""
            if port in short:
                extra = f"\t{port['usable']}"
                if options.plan:
                    extra += f"\t{port['needed']}\t{' '.join(port['chosen']) or '-'}"
            out.write(f"{port['name']}\t{holds}\t{ends}{extra}\n")
        if options.arrivals:
            compare_arrivals(options.arrivals[:3], options.arrivals[3:], out)
        out.write(f"# end\t{len(ports)} ports\t{len(under_bar)} under the bar\t{len(short)} under the target\t"
                  f"{sum(within.values())} usable stages in {len(within)} groups\n")
    clocked = [port for port in ports if port["worst"] < math.inf]
    print(f"port_hold: {len(clocked)} ports reach registers, worst hold {ports[0]['worst']:.2f} ps at {ports[0]['name']}")
    for port in short:
        print(f"port_hold: {port['name']} {port['worst']:.2f} ps, {len(port['ends'])} endpoints, "
              f"{port['usable']} usable stages within {options.reach} um"
              + (f", needs {port['needed']}, takes {' '.join(port['chosen']) or 'none'}" if options.plan else ""))
    print(f"port_hold: {len(under_bar)} ports under the bar of {options.bar} ps, {len(short)} under the target of "
          f"{options.target} ps, {sum(within.values())} usable stages in {len(within)} groups within reach, "
          f"report in {options.report}")

    # Write the plan: port, its net, the registers that move, and the gates from the port's side
    if options.plan:
        with open(options.plan, "w") as out:
            out.write("# port\tport_net\tregister_pins\tspares\n")
            for port, ends, chosen in plan:
                pins = ",".join(sorted(end["pin"] for end in ends))
                out.write(f"{port['name']}\t{port['net']}\t{pins}\t{' '.join(chosen)}\n")
        short_of = [port for port in short if len(port["chosen"]) < port["needed"]]
        print(f"port_hold: plan of {sum(len(item[2]) for item in plan)} gates for {len(plan)} ports in {options.plan}, "
              f"{len(short_of)} ports with fewer stages than needed")

    if options.require and under_bar:
        fail(f"{len(under_bar)} ports under {options.bar} ps, worst {ports[0]['name']} at {ports[0]['worst']:.2f} ps")
    print("port_hold: PASS" if options.require else "port_hold: done")


if __name__ == "__main__":
    main()
