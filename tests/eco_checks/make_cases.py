#!/usr/bin/env python3
"""ECO check cases from the base layout"""
import argparse
import pathlib
import re
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("base", help="base DEF")
parser.add_argument("work", help="directory for the case files")
args = parser.parse_args()
work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
REGISTER_22 = r"u_frontend.u_fetch_in.group\[22\]$_DFF_P_"
TRACK = 54

# Read placements and connections, names as escaped in the DEF
print(f"make_cases: reading {args.base}", flush=True)
started = time.time()
places, nets, pins = {}, {}, {}
moved_cell = clock_net = None
section = None
header = None
with open(args.base) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            at = words.index("(")
            places[words[1]] = (int(words[at + 1]), int(words[at + 2]))
            if moved_cell is None and not re.match(r"FILLER|TAP|PHY_|spare_", words[1]):
                moved_cell = words[1]
        elif section == "NETS":
            if words[0] == "-":
                header = words
            elif header is None:
                continue
            else:
                header += words
            if "+" in words or line.rstrip().endswith(";"):
                if clock_net is None and header[1].startswith("clknet_") and "CLOCK" in header:
                    clock_net = header[1]
                connections = header[2:header.index("+")] if "+" in header else header[2:-1]
                nets[header[1]] = [tuple(connections[i + 1:i + 3]) for i in range(0, len(connections), 4)]
                for cell, pin in nets[header[1]]:
                    pins.setdefault(cell, {})[pin] = header[1]
                header = None
if not (nets and places and moved_cell and clock_net):
    sys.exit(f"make_cases: {args.base} is not a routed DEF with clock nets")
print(f"make_cases: read {len(places)} cells and {len(nets)} nets in {time.time() - started:.1f} s", flush=True)


def take(plan):
    """Return the connections of every net that a plan of spare chains touches"""
    touched = {}

    def net_of(name):
        return touched.setdefault(name, list(nets.get(name, [])))

    for port, chain in plan:
        buffer = next(cell for cell, _ in nets[port] if cell != "PIN")
        buffer_net = next(net for net in pins[buffer].values() if net != port)
        registers = [pin for pin in nets[buffer_net] if pin[0] != buffer]
        net_of(buffer_net)[:] = [pin for pin in nets[buffer_net] if pin[0] == buffer]
        net = buffer_net
        for spare, used, moves in chain:
            group = spare.rsplit("_", 1)[0]
            net_of(pins[spare][used]).remove((spare, used))
            net_of(net).append((spare, used))
            for pin, level in moves.items():
                net_of(pins[spare][pin]).remove((spare, pin))
                net_of(f"{group}_{level}").append((spare, pin))
            net = f"{spare}_y"
            net_of(net).append((spare, "Y"))
        net_of(net).extend(registers)
        print(f"make_cases: {port} through {buffer} on {buffer_net}, {len(chain)} spares, "
              f"registers {' '.join(cell + ' ' + pin for cell, pin in registers)}")
    return touched


def statement(name, connections):
    # Route from the driver to each load, on M2 then M3
    x0, y0 = places[connections[0][0]]
    segments = []
    for cell, _ in connections[1:]:
        x, y = places[cell]
        segments += [f"M2 ( {x0 + 27} {y0 + 135} ) ( {x + 27} * )", f"M3 ( {x + 27} {y0 + 135} ) ( * {y + 135} )"]
    pins_text = " ".join(f"( {cell} {pin} )" for cell, pin in connections)
    return f"    - {name} {pins_text} + USE SIGNAL\n      + ROUTED " + "\n      NEW ".join(segments) + " ;\n"


def write_case(name, touched, move=None, shift=None, cut=False):
    """Write the base DEF with the touched nets replaced, a cell moved or a clock segment shifted"""
    path = work / f"{name}.def"
    added = [net for net in touched if net not in nets]
    section = None
    skipping = shifting = False
    with open(args.base) as source, open(path, "w") as target:
        for line in source:
            words = line.split(None, 2) + ["", ""]
            if cut and words[:1] == ["SPECIALNETS"]:
                target.write("END DESIGN\n")
                break
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            if words[:1] == ["NETS"]:
                section = "NETS"
                line = f"NETS {int(words[1]) + len(added)} ;\n"
            elif line.startswith("END NETS"):
                target.writelines(statement(net, touched[net]) for net in added)
            elif section == "NETS" and words[0] == "-" and words[1] in touched:
                target.write(statement(words[1], touched[words[1]]))
                skipping = not line.rstrip().endswith(";")
                continue
            elif section == "NETS" and words[0] == "-":
                shifting = words[1] == shift
            elif shifting and re.match(r"\s*NEW M\d+ \( \d+ \d+ \) \( ", line):
                x = re.search(r"\( (\d+) ", line).group(1)
                line = line.replace(f"( {x} ", f"( {int(x) + TRACK} ", 1)
                shifting = False
                print(f"make_cases: {name}: shifted {shift} segment {line.strip()}")
            elif words[0] == "-" and words[1] == move:
                x, y = places[move]
                line = line.replace(f"( {x} {y} )", f"( {x + TRACK} {y} )")
                print(f"make_cases: {name}: moved {move} by {TRACK} units")
            target.write(line)
    print(f"make_cases: wrote {path}", flush=True)


def write_text(name, lines):
    (work / name).write_text("".join(line + "\n" for line in lines))


def write_touched(name, touched):
    write_text(name, sorted(re.sub(r"\\(.)", r"\1", net) for net in touched))


# Find the register of fe_group[22]
buffer = next(cell for cell, _ in nets["fe_group[22]"] if cell != "PIN")
buffer_net = next(net for net in pins[buffer].values() if net != "fe_group[22]")
if (REGISTER_22, "D") not in nets[buffer_net]:
    sys.exit(f"make_cases: {buffer_net} from fe_group[22] does not drive {REGISTER_22} D")

# Build the good case
chain_22 = ("fe_group[22]", [("spare_8_10_buf0", "A", {})])
chain_26 = ("fe_group[26]", [("spare_9_10_inv0", "A", {}), ("spare_9_10_aoi0", "A1", {"B1": "low"})])
good = take([chain_22, chain_26])
write_case("good", good)
write_touched("good.touched", good)
header = "# port          spares from the port buffer's side to the registers"
write_text("good.list", [header, "fe_group[22]    spare_8_10_buf0", "fe_group[26]    spare_9_10_inv0 spare_9_10_aoi0"])

# Break the wiring
write_case("clock", good, shift=clock_net)
write_case("moved", good, move=moved_cell)
write_case("truncated", good, cut=True)

# Break the list
write_text("unlisted.list", [header, "fe_group[22]    spare_8_10_buf0"])
write_text("untaken.list", [header, "fe_group[22]    spare_8_10_buf0", "fe_group[26]    spare_9_10_inv0 spare_9_10_aoi0",
                            "fe_group[30]    spare_10_10_buf0"])

# Leave the aoi's other pair high
aoi = take([chain_22, ("fe_group[26]", [("spare_9_10_inv0", "A", {}), ("spare_9_10_aoi0", "A1", {})])])
write_case("aoi", aoi)
write_touched("aoi.touched", aoi)

# Take a single inverter
inverting = take([("fe_group[22]", [("spare_8_10_inv0", "A", {})]), chain_26])
write_case("inverting", inverting)
write_touched("inverting.touched", inverting)
write_text("inverting.list", [header, "fe_group[22]    spare_8_10_inv0", "fe_group[26]    spare_9_10_inv0 spare_9_10_aoi0"])
print(f"make_cases: done in {time.time() - started:.0f} s")
