#!/usr/bin/env python3
"""Activity of the bench's workload and idle windows on the pins of a netlist's cells."""

import argparse
import os
import re
import shlex
import subprocess
import sys

# Every time of the bench and of this wrapper is a whole number of ps, which is the simulator's tick
TICKS_PER_NS = 1000
SCOPE = "power_tb/bench/dut"
WINDOWS = ("workload", "idle")
HEADER_KEYS = ("SAIFVERSION", "DIRECTION", "DESIGN", "PROGRAM_NAME", "DIVIDER", "TIMESCALE", "DURATION")


def fail(text):
    print(f"activity: FAIL, {text}")
    sys.exit(1)


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_name(name):
    """Escape the bit brackets. The database keeps dots and dollars in flat names as they are, and the reader
    matches nothing where they are escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def rename_child(text):
    """An instance of the simulation with its names in the database's form."""
    lines = []
    for line in text.split("\n"):
        match = re.match(r"(\(INSTANCE |\()(\S+)(.*)$", line)
        if match and match.group(2) != "NET":
            line = match.group(1) + saif_name(plain_name(match.group(2))) + match.group(3)
        lines.append(line)
    return "\n".join(lines)


def read_saif(path, scope):
    """Header lines, the nets of the scope and the text of each instance below it."""
    header = []
    nets = {}
    children = []
    path_names = []
    depth_of_scope = None
    child_lines = None
    child_depth = 0
    for line in open(path):
        text = line.strip()
        if not path_names and text.startswith("(") and text[1:].split(None, 1)[0] in HEADER_KEYS:
            header.append(text)
            continue
        if child_lines is not None:
            child_lines.append(text)
            child_depth += text.count("(") - text.count(")")
            if child_depth <= 0:
                children.append("\n".join(child_lines))
                child_lines = None
            continue
        if text.startswith("(INSTANCE "):
            path_names.append(plain_name(text.split(None, 1)[1]))
            if depth_of_scope is not None:
                path_names.pop()
                child_lines = [text]
                child_depth = 1
            elif "/".join(path_names) == scope:
                depth_of_scope = len(path_names)
            continue
        if depth_of_scope is not None and len(path_names) == depth_of_scope:
            match = re.match(r"\((\S+) (\(T0 .*\))\)$", text)
            if match:
                nets[plain_name(match.group(1))] = match.group(2)
    if depth_of_scope is None:
        fail(f"{path} has no instance {scope}")
    return header, nets, children


def read_netlist(path):
    """Pins of each cell as name -> [(pin, net)]."""
    text = open(path).read()
    start = text.find("module ")
    if start < 0:
        fail(f"{path} holds no module")
    body = text[text.index(";", start) + 1:]
    cells = {}
    for statement in body.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        name = words[1][1:] if words[1].startswith("\\") else words[1]
        pins = re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", words[2])
        cells[name] = [(pin, net[1:] if net.startswith("\\") else net) for pin, net in pins if net]
    return cells


def simulate(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"the simulation ended with code {result.returncode}, see {log}")
    return open(log).read()


def write_pin_saif(saif, netlist_cells, out_path):
    """Write each cell pin with the activity of its net, and return the count of pins written."""
    header, nets, children = read_saif(saif, SCOPE)
    if not nets:
        fail(f"no net activity under {SCOPE} in {saif}")
    written = missing = 0
    modelled = {plain_name(child.split("\n", 1)[0].split(None, 1)[1]) for child in children}
    with open(out_path, "w") as out:
        out.write("(SAIFILE\n" + "\n".join(header) + "\n")
        for name in SCOPE.split("/"):
            out.write(f"(INSTANCE {saif_name(name)}\n")
        out.write("(NET\n")
        for net, activity in nets.items():
            out.write(f"({saif_name(net)} {activity})\n")
        out.write(")\n")
        for child in children:
            out.write(rename_child(child) + "\n")
        for cell, pins in netlist_cells.items():
            if cell in modelled:
                continue
            rows = []
            for pin, net in pins:
                if net in nets:
                    rows.append(f"({pin} {nets[net]})")
                else:
                    missing += 1
            if rows:
                out.write(f"(INSTANCE {saif_name(cell)}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
                written += len(rows)
        out.write(")\n" * len(SCOPE.split("/")) + ")\n")
    print(f"activity: {len(nets)} nets, {written} cell pins written to {out_path}, {missing} pins on nets "
          "without activity", flush=True)
    if written == 0:
        fail("no pin matched a net of the simulation")
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell models and the files the bench needs")
    parser.add_argument("--simulator", required=True, help="simulator command up to the top's name")
    parser.add_argument("--options", default="", help="simulator options after the top's name")
    parser.add_argument("--activity", required=True,
                        help="simulator options that record activity, with {scope}, {ticks} and {file} to fill in")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.netlist, *args.models]:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    os.makedirs(args.build, exist_ok=True)
    bench = ["tb/hy_tb_pkg.sv", "tb/hylia_drn_tb.sv"]
    plusargs = ["+test=workload", f"+period_ns={args.period_ns}"]
    run = shlex.split(args.simulator)
    options = shlex.split(args.options)

    # Run the workload once for its windows
    log = os.path.join(args.build, "bench.log")
    print(f"activity: workload run on {args.netlist}, log in {log}", flush=True)
    text = simulate([*run, "hylia_drn_tb", *options, *args.models, args.netlist, *bench, *plusargs], log, args.timeout)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    errors = len(re.findall(r"^ERROR", text, re.M))
    verdict = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    print(f"activity: bench {verdict[-1] if verdict else 'gave no verdict'}, {errors} errors", flush=True)
    needed = ["uops_per_cycle", "rename_width", "workload_start_ns", "workload_end_ns", "idle_start_ns", "idle_end_ns"]
    if any(name not in figures for name in needed):
        fail(f"the workload run printed no {', '.join(n for n in needed if n not in figures)}, see {log}")
    if float(figures["uops_per_cycle"]) < float(figures["rename_width"]):
        fail(f"the workload run sustained {figures['uops_per_cycle']} micro-ops per cycle, below the width "
             f"{figures['rename_width']}")
    if not re.search(r"workload: idle window starts", text) or re.search(r"dispatched in the idle window", text):
        fail("the idle window did not start, or micro-ops were dispatched in it")

    # Record each window and move its activity onto the cells' pins
    netlist_cells = read_netlist(args.netlist)
    for window in WINDOWS:
        start = float(figures[f"{window}_start_ns"])
        end = float(figures[f"{window}_end_ns"])
        saif = os.path.join(args.build, f"{window}_nets.saif")
        record = args.activity.format(scope=SCOPE.replace("/", "."), ticks=round(start * TICKS_PER_NS), file=saif)
        print(f"activity: {window} window, {start:.3f} to {end:.3f} ns", flush=True)
        simulate([*run, "power_tb", *options, *shlex.split(record), *args.models, args.netlist, *bench,
                  "tests/power/power_tb.sv", *plusargs, f"+from_ns={start}", f"+to_ns={end}"],
                 os.path.join(args.build, f"{window}_run.log"), args.timeout)
        duration = re.search(r"\(DURATION (\d+)\)", open(saif).read(2000))
        expected = round((end - start) * TICKS_PER_NS)
        if not duration or abs(int(duration.group(1)) - expected) > 1:
            fail(f"{saif} covers {duration.group(1) if duration else 'no'} ticks, not the window's {expected}")
        write_pin_saif(saif, netlist_cells, os.path.join(args.build, f"{window}.saif"))
        print(f"FIGURE {window}_window_ns {end - start:.3f}")


if __name__ == "__main__":
    main()
