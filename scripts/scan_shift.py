#!/usr/bin/env python3
"""Scan shift through every chain of a stitched netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAINS = 16
BALANCE_PCT = 5.0
LEAST_COMPARED = 64


def fail(text):
    print(f"scan_shift: FAIL, {text}")
    sys.exit(1)


def read_netlist(path):
    """Cells of a flat netlist as name -> (master, {pin: net})."""
    cells = {}
    text = open(path).read()
    start = text.find("module ")
    if start < 0:
        fail(f"{path} holds no module")
    body = text[text.index(";", start) + 1:]
    for statement in body.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        master, name, rest = words
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", rest)}
        cells[name] = (master, pins)
    return cells


def trace_chains(cells):
    """Walk each chain back from scan_out to scan_in, counting flops, lockup latches and inversions."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        start = f"scan_in[{chain}]"
        flops = latches = inversions = 0
        seen = set()
        while net != start:
            name = drivers.get(net)
            if name is None or name in seen:
                fail(f"chain {chain} has no path from {start} to scan_out[{chain}] (stopped at net {net})")
            seen.add(name)
            master, pins = cells[name]
            if master.startswith("SDFH"):
                flops += 1
                inversions += 1
                net = pins.get("SI")
            elif master.startswith("DLL"):
                latches += 1
                net = pins.get("D")
            elif master.startswith(("BUF", "HB")):
                net = pins.get("A")
            elif master.startswith("INV"):
                inversions += 1
                net = pins.get("A")
            else:
                fail(f"chain {chain} passes through {master} {name}")
        chains.append({"flops": flops, "latches": latches, "inverted": inversions % 2})
    return chains


def read_chain_report(path):
    lengths = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0] == "chain":
            lengths[int(words[1])] = int(words[2])
    return lengths


def simulate(args, cycles, log):
    """Run the shift bench on the netlist and return each chain's length and polarity, or None where broken."""
    command = [*shlex.split(args.simulator), *args.models, args.netlist, args.bench, f"+cycles={cycles}"]
    print(f"scan_shift: shifting {cycles} cycles, log in {log}", flush=True)
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {args.timeout} s")
    if result.returncode != 0:
        fail(f"the simulation ended with code {result.returncode}, see {log}")
    measured = {}
    for line in open(log):
        match = re.match(r"CHAIN (\d+) (?:length (\d+) inverted (\d)|broken)", line)
        if match:
            chain = int(match.group(1))
            measured[chain] = None if match.group(2) is None else (int(match.group(2)), int(match.group(3)))
    if sorted(measured) != list(range(CHAINS)):
        fail(f"the simulation log {log} reports chains {sorted(measured)}, not 0 to {CHAINS - 1}")
    return measured


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", default="tests/scan_shift/scan_shift_tb.sv")
    parser.add_argument("--chains", required=True, help="chain report of the placement step")
    parser.add_argument("--simulator", required=True, help="simulator command up to the source files")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.bench, *args.models]:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    os.makedirs(args.build, exist_ok=True)

    # Trace the chains in the netlist
    print(f"scan_shift: tracing {CHAINS} chains in {args.netlist}", flush=True)
    cells = read_netlist(args.netlist)
    masters = [master for master, _ in cells.values()]
    spares = sum(1 for name, (master, _) in cells.items() if master.startswith("SDFH") and name.startswith("spare_"))
    flops = sum(1 for master in masters if master.startswith("SDFH")) - spares
    unscanned = sum(1 for master in masters if master.startswith(("DFF", "DHL", "ASYNC")))
    traced = trace_chains(cells)
    reported = read_chain_report(args.chains)
    if sorted(reported) != list(range(CHAINS)):
        fail(f"{args.chains} lists chains {sorted(reported)}, not 0 to {CHAINS - 1}")

    # Shift a pattern through every chain
    longest = max(chain["flops"] for chain in traced)
    measured = simulate(args, longest + 2 * LEAST_COMPARED, os.path.join(args.build, "shift.log"))

    # Compare simulation, netlist and report
    errors = []
    print("chain  simulated  inverted  traced  lockups  reported")
    for chain in range(CHAINS):
        trace = traced[chain]
        result = measured[chain]
        shown = ("broken", "-") if result is None else (str(result[0]), str(result[1]))
        print(f"{chain:5d}  {shown[0]:>9}  {shown[1]:>8}  {trace['flops']:6d}  {trace['latches']:7d}  "
              f"{reported[chain]:8d}")
        if result is None:
            errors.append(f"chain {chain} passes no pattern")
            continue
        if result[0] != trace["flops"] or result[0] != reported[chain]:
            errors.append(f"chain {chain} shifts through {result[0]} flops, the netlist has {trace['flops']} "
                          f"and the report {reported[chain]}")
        if result[1] != trace["inverted"]:
            errors.append(f"chain {chain} comes out {'inverted' if result[1] else 'true'}, the netlist's "
                          f"inversions say {'inverted' if trace['inverted'] else 'true'}")
    chained = sum(chain["flops"] for chain in traced)
    print(f"scan_shift: {chained} of {flops} scan flops are on a chain, {unscanned} flops or latches have no scan, "
          f"{spares} spare flops left out")
    if chained != flops:
        errors.append(f"{flops - chained} scan flops are on no chain")
    if unscanned:
        errors.append(f"{unscanned} flops or latches are not scan cells")

    # Judge count and balance on the simulated lengths
    lengths = [result[0] for result in measured.values() if result is not None]
    if len(lengths) == CHAINS:
        shortest, longest = min(lengths), max(lengths)
        balance = 100.0 * (longest - shortest) / longest
        print(f"FIGURE scan_chains {len(lengths)}")
        print(f"FIGURE scan_balance_pct {balance:.2f}")
        print(f"scan_chains: {CHAINS} chains of {shortest} to {longest} flops, {balance:.2f}% apart "
              f"(limit {BALANCE_PCT:.0f}%)")
        if balance > BALANCE_PCT:
            errors.append(f"chains are {balance:.2f}% apart, over {BALANCE_PCT:.0f}%")
    for error in errors:
        print(f"scan_shift: {error}")
    if errors:
        fail(f"{len(errors)} errors")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
