#!/usr/bin/env python3
"""Put a synthesized module's cells in place of each of its instances in another synthesized netlist

The ECO builds the predicate rank module once, and this script puts that one netlist both into the patched
copy's netlist, the reference of the equivalence check, and into the ECO's next-state logic, so that the two
hold the same cells between the free-vector flops and the rank choice. Everything of the outer netlist but the
instance stays as written. The script stops with an error on anything it does not read.
"""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--outer", required=True, help="netlist with instances of the module, which stays as written")
parser.add_argument("--inner", required=True, help="netlist of the module alone")
parser.add_argument("--escape", action="store_true",
                    help="name the module's cells and nets by the instance's path, as a flat netlist does; "
                         "without it they take the instance's name and an underscore as a plain prefix")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def fail(message):
    sys.exit(f"eco_join: {message}")


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))


def bits_of(expression, widths):
    """Return the bits of a connection, most significant first, as net names"""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unread concatenation {expression[:60]}")
        bits = []
        for part in re.findall(r"\\\S+\s|[^,\s{}][^,{}]*", expression[1:-1]):
            bits.extend(bits_of(part, widths))
        return bits
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", expression)
    if match:
        width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
        value = int(digits, 2 if base == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    match = re.fullmatch(r"(" + NAME + r")\s*\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = match.group(1).strip(), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    match = re.fullmatch(r"(" + NAME + r")\s*(\[\d+\])?", expression)
    if not match:
        fail(f"unread connection {expression[:60]}")
    name = match.group(1).strip()
    if match.group(2) is None and name in widths and widths[name] is not None:
        return [f"{name}[{bit}]" for bit in reversed(range(widths[name] + 1))]
    return [name + (match.group(2) or "")]


def read(path):
    """Return the module's name, text, ports as name -> (direction, msb), wires as name -> msb, and cells as a
    list of (master, name, [(pin, expression)], start, end) with their places in the text"""
    raw = pathlib.Path(path).read_text()
    text = strip_comments(raw)
    module = re.search(r"\bmodule\s+(" + NAME + r")", text)
    if not module or len(re.findall(r"\bmodule\b", text)) != 1:
        fail(f"{path} does not hold exactly one module")
    ports, wires, cells = {}, {}, []
    for statement in re.finditer(r"(\w+)\s+([^;]*);", text[module.end():]):
        word, rest = statement.group(1), statement.group(2)
        start, end = module.end() + statement.start(), module.end() + statement.end()
        if word in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"\s*(?:\[(\d+):0\]\s*)?(" + NAME + r")\s*", rest)
            if not match:
                fail(f"unread declaration in {path}: {word} {rest[:60]}")
            msb = None if match.group(1) is None else int(match.group(1))
            if word == "wire":
                wires[match.group(2).strip()] = msb
            else:
                ports[match.group(2).strip()] = (word, msb)
            continue
        if word == "assign":
            fail(f"{path} has an assignment, which this script does not join")
        match = re.fullmatch(r"\s*(" + NAME + r")\s*\((.*)\)\s*", rest, re.S)
        if not match:
            fail(f"unread statement in {path}: {word} {rest[:60]}")
        pins = re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(2))
        cells.append((word, match.group(1).strip(), pins, start, end))
    return module.group(1).strip(), text, ports, wires, cells


inner_name, _, inner_ports, inner_wires, inner_cells = read(args.inner)
# Places in the text are those of the text without its comments, which is written
outer_name, outer_raw, outer_ports, outer_wires, outer_cells = read(args.outer)
widths = dict(outer_wires)
widths.update({name: msb for name, (direction, msb) in outer_ports.items()})
instances = [cell for cell in outer_cells if cell[0] == inner_name]
if not instances:
    fail(f"{args.outer} has no instance of {inner_name}")


def local(instance, name):
    """Name a net or cell of the module inside an instance"""
    if args.escape:
        return "\\" + instance.lstrip("\\") + "." + name.lstrip("\\") + " "
    return instance.lstrip("\\").replace(".", "_") + "_" + re.sub(r"[^\w]", "_", name.lstrip("\\"))


added_wires, added_cells, cut = [], [], []
for master, instance, pins, start, end in instances:
    # Each bit of the module's ports, to the outer net that the instance joins to it
    outside = {}
    for pin, expression in pins:
        if pin not in inner_ports:
            fail(f"{instance} joins {pin}, which {inner_name} does not have")
        msb = inner_ports[pin][1]
        bits = bits_of(expression, widths)
        names = [pin] if msb is None else [f"{pin}[{bit}]" for bit in reversed(range(msb + 1))]
        if len(bits) != len(names):
            fail(f"{instance}.{pin} joins {len(bits)} bits to a port of {len(names)}")
        outside.update(zip(names, bits))
    for name, (direction, msb) in inner_ports.items():
        names = [name] if msb is None else [f"{name}[{bit}]" for bit in range(msb + 1)]
        for bit in names:
            if bit not in outside and direction == "input":
                fail(f"{instance} leaves the input {bit} open")

    def net(name):
        name = name.strip()
        if name in outside:
            return outside[name]
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", name):
            return name
        base = re.sub(r"\[\d+\]$", "", name)
        if base in inner_ports:
            return None
        return local(instance, name)

    for wire, msb in inner_wires.items():
        if wire in inner_ports:
            continue
        added_wires.append(f"  wire {'' if msb is None else f'[{msb}:0] '}{local(instance, wire)};")
    for cell_master, cell_name, cell_pins, _, _ in inner_cells:
        connections = []
        for pin, expression in cell_pins:
            bits = bits_of(expression, inner_wires)
            if len(bits) > 1:
                fail(f"{args.inner}: {cell_name}.{pin} joins a bus")
            target = net(bits[0]) if bits else None
            if bits and target is None:
                fail(f"{args.inner}: {cell_name}.{pin} joins {bits[0]}, an open output bit")
            connections.append(f".{pin}({target if target else ''})")
        added_cells.append(f"  {cell_master} {local(instance, cell_name)} ({', '.join(connections)});")
    cut.append((start, end))

# Write the outer netlist with each instance replaced
pieces, last = [], 0
for start, end in sorted(cut):
    pieces.append(outer_raw[last:start])
    last = end
pieces.append(outer_raw[last:])
joined = "".join(pieces)
position = joined.rindex("endmodule")
joined = (f"// Generated by scripts/eco_join.py: {args.inner} put in place of each {inner_name} in {args.outer}.\n"
          + joined[:position] + "\n".join(added_wires + added_cells) + "\n" + joined[position:])
pathlib.Path(args.output).write_text(joined)
print(f"eco_join: {len(instances)} instance of {inner_name} replaced by {len(inner_cells)} cells each, "
      f"in {args.output}")
