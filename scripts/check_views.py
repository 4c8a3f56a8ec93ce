#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import concurrent.futures
import csv
import fnmatch
import glob
import math
import os
import re
import shlex
import subprocess
import sys
import time

DESIGN = "hylia_drn"

# Port groups by the budgets of the constraints
GROUPS = {"fe": "north", "disp": "dispatch", "cmt": "commit", "rdr": "redirect", "rp": "register port",
          "bist": "register port", "scan": "scan", "rst_n": "reset", "rp_rst_n": "reset"}

# Commands that a plain constraints file may hold, and the queries that may stand in brackets
SDC_COMMANDS = {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_clock_latency", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
                "set_false_path", "set_multicycle_path", "set_clock_groups", "set_load", "set_driving_cell",
                "set_input_transition", "set_case_analysis", "set_timing_derate", "set_max_transition",
                "set_max_capacitance", "set_max_fanout", "set_disable_timing", "current_design", "set_units"}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_lib_cells", "get_cells", "get_nets", "list",
               "all_inputs", "all_outputs", "all_clocks", "all_registers"}

# Differences between a view and the block that are understood, as view, modes, ports, check, the largest
# difference that the reason covers in ps, and the reason. Outside shift, the resets and the first flop of chain
# 0, which sits in the register port, are bounded by a max delay that ignores clock latency, and the model's setup
# arc holds the capture register's clock insertion, so the model shows that insertion as slack.
EXPLAINED = [
    ("liberty", ("func", "bist"), "rst_n", "setup", 300.0, "max delay without clock latency"),
    ("liberty", ("func", "bist"), "rp_rst_n", "setup", 300.0, "max delay without clock latency"),
    ("liberty", ("func", "bist"), "scan_in[[]0[]]", "setup", 300.0,
     "max delay without clock latency into the register port"),
]


def explained(kind, mode, port, check):
    for view, modes, pattern, which, bound, reason in EXPLAINED:
        if view == kind and mode in modes and which == check and fnmatch.fnmatchcase(port, pattern):
            return bound, reason
    return None


def group_of(port):
    base = port.split("[")[0]
    if base in GROUPS:
        return GROUPS[base]
    return GROUPS.get(base.split("_")[0], "other")


def kit_libraries(platform, corner):
    process = corner.upper()
    found = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_{process}_nldm_*.lib.gz"))[:1]
        found += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{flavour}_{process}_nldm_*.lib"))[:1]
    found.append(f"{platform}/lib/NLDM/fakeram7_64x28.lib")
    if len(found) != 16 or not all(os.path.exists(path) for path in found):
        raise SystemExit(f"check_views: FAIL, the kit's {process} libraries are not all there")
    return found


def check_pins(views):
    """The pin list against the abstract: the same pins in the same order, on edges and layers that agree."""
    failures = []
    with open(f"{views}/{DESIGN}_pins.csv") as file:
        rows = list(csv.DictReader(file))
    lef = open(f"{views}/{DESIGN}.lef").read()
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    abstract = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body).group(1)
        layer = re.search(r"LAYER (\S+) ;", body).group(1)
        rect = [float(number) for number in re.search(r"RECT\s+([-0-9. ]+);", body).group(1).split()]
        abstract.append((name, use, layer, rect))
    signals = [entry for entry in abstract if entry[1] == "SIGNAL"]
    supplies = {entry[0]: entry[2] for entry in abstract if entry[1] in ("POWER", "GROUND")}
    if [row["pin"] for row in rows] != [entry[0] for entry in signals]:
        failures.append("the abstract's signal pins are not in the order of the pin list")
    if sorted(supplies) != ["VDD", "VSS"] or set(supplies.values()) != {"M9"}:
        failures.append(f"supply pins are {supplies}, not VDD and VSS on M9")
    by_name = {entry[0]: entry for entry in signals}
    previous = {}
    for row in rows:
        name, edge = row["pin"], row["edge"]
        x, y = float(row["x_um"]), float(row["y_um"])
        if name not in by_name:
            failures.append(f"{name} is in the pin list but not in the abstract")
            continue
        _, _, layer, (x1, y1, x2, y2) = by_name[name]
        if layer != row["layer"]:
            failures.append(f"{name} is on {row['layer']} in the pin list and on {layer} in the abstract")
        touches = {"north": y2 >= height - 1e-3, "south": y1 <= 1e-3, "west": x1 <= 1e-3, "east": x2 >= width - 1e-3}
        if not touches.get(edge, False):
            failures.append(f"{name} is listed on the {edge} edge but its shape does not reach it")
        along = x if edge in ("north", "south") else y
        if edge in previous and (along <= previous[edge][0] or int(row["order"]) != previous[edge][1] + 1):
            failures.append(f"{name} breaks the order along the {edge} edge")
        previous[edge] = (along, int(row["order"]))
    counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in ("north", "east", "south", "west")}
    print(f"check_views: pins {len(rows)} ({', '.join(f'{edge} {count}' for edge, count in counts.items())}), "
          f"{len(failures)} failures")
    return failures


def lint_sdc(path):
    """Lines of a constraints file that are not plain SDC with numbers."""
    failures = []
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            failures.append(f"line {number}: {command} is not a plain SDC command")
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in SDC_QUERIES:
                failures.append(f"line {number}: [{query} ...] is not a query of objects")
        if "$" in bare:
            failures.append(f"line {number}: a variable")
        if "-reference_pin" in line:
            failures.append(f"line {number}: a reference pin")
    return failures


def run(command, log, cwd=None, env=None):
    started = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env).returncode
    return status, time.time() - started


def block_session(args, name, corner, sdc):
    """The routed block in the layout tool with its parasitics, read with one constraints file."""
    table = f"{args.work}/{name}.tsv"
    with open(f"{args.work}/{name}.tcl", "w") as file:
        file.write(f"""set corners {corner}
source flow/corners.tcl
read_db {args.results}/{args.layout}.odb
read_spef {args.views}/{DESIGN}_{corner}.spef
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
source scripts/port_timing.tcl
write_port_slacks {table}
""")
    status, seconds = run(shlex.split(args.pnr) + [f"{args.work}/{name}.tcl"], f"{args.work}/{name}.log",
                          env=dict(os.environ, THREADS="1"))
    return status, seconds, table, []


def sta_session(args, name, libraries, netlist, top, sdc, timed, spef=""):
    """A bare timer with no environment, in an empty folder, reading only the files that it is given."""
    folder = f"{args.work}/{name}"
    os.makedirs(folder, exist_ok=True)
    table = f"{args.work}/{name}.tsv"
    reads = "\n".join(f"read_liberty {path}" for path in libraries)
    timing = (f"read_spef {spef}\n" if spef else "") + (f"write_port_slacks {table}" if timed else "")
    with open(f"{args.work}/{name}.tcl", "w") as file:
        file.write(f"""{reads}
source {os.path.abspath('scripts/port_timing.tcl')}
read_verilog {netlist}
link_design {top}
puts "check_views: reading {sdc}"
read_sdc {sdc}
puts "check_views: read {sdc}"
{timing}
""")
    command = shlex.split(args.sta) + [f"{args.work}/{name}.tcl"]
    status, seconds = run(command, f"{args.work}/{name}.log", cwd=folder, env={"PATH": os.environ["PATH"]})
    log = open(f"{args.work}/{name}.log").read()
    inside = log.split(f"check_views: reading {sdc}", 1)[-1].split(f"check_views: read {sdc}", 1)[0]
    complaints = [line for line in inside.splitlines() if re.match(r"(Warning|Error)", line)]
    if f"check_views: read {sdc}" not in log:
        complaints.append(f"the timer stopped while reading the constraints, see {args.work}/{name}.log")
    return status, seconds, table if timed else None, complaints


def check_liberty(path, mode, corner):
    """The Liberty view's library and cell names."""
    if not os.path.exists(path):
        return [f"{path} is missing"]
    text = open(path).read()
    found = [re.search(rf"^\s*{group}\s*\(\s*\"?([^\s\")]+)", text, re.M) for group in ("library", "cell")]
    library, cell = (match.group(1) if match else None for match in found)
    print(f"check_views: liberty {mode} {corner} {os.path.basename(path)}, library {library}, cell {cell}")
    if (library, cell) != (f"{DESIGN}_{mode}_{corner}", DESIGN):
        return [f"library {library} and cell {cell}, not {DESIGN}_{mode}_{corner} and {DESIGN}"]
    return []


def liberty_top(args, mode, corner):
    """A top level that holds the block as its Liberty cell, with the block's own port names, timed with the
    constraints view of the same mode and corner."""
    header = open(f"{args.views}/{DESIGN}.v").read().split(";", 1)[1].split("\n\n", 1)[0]
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", header, re.M)
    if not ports:
        raise SystemExit("check_views: FAIL, no ports in the netlist view's header")
    top = f"{args.work}/{DESIGN}_top.v"
    with open(top, "w") as file:
        file.write(f"module {DESIGN}_top ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            file.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        file.write(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for _, _, name in ports)});\nendmodule\n")

    # Keep the port budgets, and leave out what names the block's inside or its own name
    sdc = f"{args.work}/top_{mode}_{corner}.sdc"
    dropped = []
    with open(f"{args.views}/{DESIGN}_{mode}_{corner}.sdc") as source, open(sdc, "w") as out:
        for line in source:
            if "get_pins" in line or line.startswith("current_design"):
                dropped.append(line.split()[0])
                continue
            out.write(line)
    print(f"check_views: liberty {mode} {corner} top level reads the {mode} constraints less {len(dropped)} lines "
          f"({', '.join(sorted(set(dropped)))}) that name the block's inside or its name")

    # Keep the constraints' derates on the model too. Its clock-to-output arcs are written without them, and
    # its setup and hold arcs with them, which no derate of cell delays reaches.
    libraries = kit_libraries(args.platform, corner) + [f"{args.views}/{DESIGN}_{mode}_{corner}.lib"]
    return sta_session(args, f"liberty_{mode}_{corner}", libraries, top, f"{DESIGN}_top", sdc, True)


def read_table(path):
    with open(path) as file:
        return {row["port"]: row for row in csv.DictReader(file, delimiter="\t")}


def value(text):
    return math.inf if text in ("INF", "-INF", "") else float(text)


def compare(kind, mode, reference, other, reference_key, other_key):
    """Per group and check, the worst slack of each side and the largest difference at one port, with the
    ports whose difference is explained kept apart."""
    groups = {}
    notes = []
    missing = sorted(set(reference) ^ set(other))
    for port, row in reference.items():
        if port not in other:
            continue
        for check in ("setup", "hold"):
            left = value(row[f"{check}{reference_key}"])
            right = value(other[port][f"{check}{other_key}"])
            key = (group_of(port), row["direction"], check)
            entry = groups.setdefault(key, {"ports": 0, "left": math.inf, "right": math.inf, "worst": 0.0,
                                            "worst_port": "", "one_sided": []})
            entry["ports"] += 1
            entry["left"] = min(entry["left"], left)
            entry["right"] = min(entry["right"], right)
            if math.isinf(left) != math.isinf(right):
                entry["one_sided"].append(port)
            elif not math.isinf(left):
                reason = explained(kind, mode, port, check)
                if reason:
                    notes.append((port, check, right - left) + reason)
                elif abs(right - left) > abs(entry["worst"]):
                    entry["worst"] = right - left
                    entry["worst_port"] = port
    return groups, notes, missing


def show(number):
    return "unconstrained" if math.isinf(number) else f"{number:+.1f}"


def report(kind, mode, corner, compared, bound, judged):
    """Print one comparison by group and return its failures. A view that is only reported fails on nothing."""
    groups, notes, missing = compared
    failures = []
    print(f"check_views: {kind} {mode} {corner} against the block, slack in ps"
          f"{'' if judged else ', reported only'}")
    print(f"  {'group':14} {'dir':6} {'check':5} {'ports':>5} {'block':>14} {'view':>14} {'difference':>10}  port")
    for key in sorted(groups):
        entry = groups[key]
        group, direction, check = key
        over = abs(entry["worst"]) > bound
        print(f"  {group:14} {direction:6} {check:5} {entry['ports']:5} {show(entry['left']):>14} "
              f"{show(entry['right']):>14} {entry['worst']:+10.1f}  {entry['worst_port']}"
              f"{'  over the bound' if over and judged else ''}")
        if judged and over:
            failures.append(f"{kind} {mode} {corner} {group} {direction} {check}: {entry['worst']:+.1f} ps at "
                            f"{entry['worst_port']}, bound {bound} ps")
        if judged and entry["one_sided"]:
            failures.append(f"{kind} {mode} {corner} {group} {direction} {check}: timed on one side only at "
                            f"{len(entry['one_sided'])} ports, {' '.join(entry['one_sided'][:3])}")
    for port, check, difference, limit, reason in notes:
        over = abs(difference) > limit
        print(f"  explained: {port} {check} {difference:+.1f} ps, {reason} (up to {limit:.0f} ps)"
              f"{'  over its bound' if over else ''}")
        if over:
            failures.append(f"{kind} {mode} {corner} {port} {check}: {difference:+.1f} ps, over the {limit} ps "
                            f"that its reason covers")
    if judged and missing:
        failures.append(f"{kind} {mode} {corner}: {len(missing)} ports on one side only, {' '.join(missing[:5])}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--layout", required=True, help="name of the layout's database in the results folder")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--bound-ps", type=float, default=5.0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--sdc", help="take this file as the func constraints view at the first corner, and check "
                        "it alone")
    args = parser.parse_args()
    args.views, args.results, args.work = map(os.path.abspath, (args.views, args.results, args.work))
    os.makedirs(args.work, exist_ok=True)
    failures = []

    # Check the pin list against the abstract
    if not args.sdc:
        failures += [f"pins: {failure}" for failure in check_pins(args.views)]

    # Lint every constraints view
    views = {(mode, corner): f"{args.views}/{DESIGN}_{mode}_{corner}.sdc" for mode in args.modes
             for corner in args.corners}
    if args.sdc:
        views = {("func", args.corners[0]): os.path.abspath(args.sdc)}
    for (mode, corner), path in list(views.items()):
        if not os.path.exists(path):
            failures.append(f"sdc {mode} {corner}: {path} is missing")
            del views[(mode, corner)]
            continue
        found = lint_sdc(path)
        print(f"check_views: sdc {mode} {corner} {os.path.basename(path)}, {len(found)} lines that are not "
              "plain SDC")
        failures += [f"sdc {mode} {corner}: {failure}" for failure in found[:10]]
        if len(found) > 10:
            failures.append(f"sdc {mode} {corner}: {len(found) - 10} more such lines")

    # Time the block as committed and with each constraints view, read each view in a bare timer, and time
    # each Liberty view at a top level
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (mode, corner), path in views.items():
            jobs[("block", mode, corner)] = pool.submit(
                block_session, args, f"block_{mode}_{corner}", corner, f"constraints/{DESIGN}_{mode}.sdc")
            jobs[("sdc view", mode, corner)] = pool.submit(
                block_session, args, f"view_{mode}_{corner}", corner, path)
            timed = mode == "func"
            jobs[("netlist", mode, corner)] = pool.submit(
                sta_session, args, f"netlist_{mode}_{corner}", kit_libraries(args.platform, corner),
                f"{args.views}/{DESIGN}.v", DESIGN, path, timed, f"{args.views}/{DESIGN}_{corner}.spef" if timed else "")
        if not args.sdc:
            for mode, corner in views:
                liberty = f"{args.views}/{DESIGN}_{mode}_{corner}.lib"
                failures += [f"liberty {mode} {corner}: {failure}" for failure in check_liberty(liberty, mode, corner)]
                if os.path.exists(liberty):
                    jobs[("liberty", mode, corner)] = pool.submit(liberty_top, args, mode, corner)
        results = {}
        for key, job in jobs.items():
            status, seconds, table, complaints = job.result()
            print(f"check_views: {' '.join(key)} exit {status}, {seconds:.0f} s"
                  f"{f', {len(complaints)} complaints while reading the constraints' if key[0] != 'block' else ''}")
            for complaint in complaints[:5]:
                print(f"  {complaint}")
            failures += [f"{' '.join(key)}: {complaint}" for complaint in complaints]
            if status != 0 or (table and not os.path.exists(table)):
                failures.append(f"{' '.join(key)}: the run failed, see {args.work}")
            elif table:
                results[key] = read_table(table)

    # Compare each view with the block less its credit for clock reconvergence, which plain numbers cannot hold.
    # The netlist is timed by another timer than the block, so its figures are reported and not judged.
    for kind, mode, corner in sorted(results):
        if kind == "block" or ("block", mode, corner) not in results:
            continue
        block, view = results[("block", mode, corner)], results[(kind, mode, corner)]
        compared = compare(kind, mode, block, view, "_without_crpr", "")
        failures += report(kind, mode, corner, compared, args.bound_ps, kind != "netlist")

    # Report the credit that the block's own port timing takes
    for kind, mode, corner in sorted(results):
        if kind != "block":
            continue
        block = results[(kind, mode, corner)]
        groups, _, _ = compare(kind, mode, block, block, "_without_crpr", "")
        worst = max((entry["worst"], key, entry["worst_port"]) for key, entry in groups.items())
        print(f"check_views: block {mode} {corner} takes up to {worst[0]:.1f} ps of clock reconvergence credit at "
              f"its ports ({' '.join(worst[1])} at {worst[2]}), which plain numbers leave out")

    for failure in failures:
        print(f"check_views: FAIL {failure}")
    print(f"check_views: {'PASS' if not failures else 'FAIL'}, {len(failures)} failures, bound {args.bound_ps} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
