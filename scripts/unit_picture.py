#!/usr/bin/env python3
"""Routed layout picture with the cells coloured by unit."""

import argparse
import glob
import os
import re
import struct
import sys
import time
import zlib
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Top-level units in drawing order, with the instance prefixes of each
UNITS = [
    ("front end", ("u_frontend",), 0x4e79a7),
    ("rename", ("u_rename_core",), 0xf28e2b),
    ("recovery", ("u_recovery_core",), 0x59a14f),
    ("register port and BIST", ("u_regport", "u_bist", "u_cdc_control", "u_reset_"), 0xb04cc8),
    ("macro wrappers", ("g_ckpt_ram", "g_log_ram"), 0xd62728),
]
PHYSICAL = ("FILLER", "TAP", "PHY")
MAX_NET_PINS = 32
SCAN_PINS = ("SI", "SE")
MACRO_FILL = 0xd0d0d0
MARK = 0x00c8ff
TAKEN = 0x39ff14
OUTLINE = 0x202020
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
started = time.time()


def say(text):
    print(f"unit_picture: {text}", flush=True)


def fail(text):
    print(f"unit_picture: FAIL, {text}", flush=True)
    sys.exit(1)


def unit_of(name):
    plain = name.replace("\\", "")
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes:
            if plain.startswith(prefix) and "." in plain:
                return index
    return -1


def read_lef(paths):
    """Size and class of each macro in the LEF files, in um."""
    sizes = {}
    kinds = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS":
                kinds.setdefault(name, words[1])
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes.setdefault(name, (float(words[1]), float(words[3])))
    return {name: (width, height, kinds.get(name)) for name, (width, height) in sizes.items()}


def read_def(path):
    """Die area, placed components, signal pins and the cell pins of each net."""
    die = None
    scale = None
    components = []
    pins = []
    nets = []
    section = None
    statement = []
    head = None
    declared = {}
    listed = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS" and len(words) >= 4:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])
                listed[section] = 0
                say(f"reading {section.lower()}")
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if head is not None:
                nets.append(head)
                head = None
            section = None
            continue

        # Keep only the pin list of a net, which ends at its first property or its semicolon
        if section == "NETS":
            if words[0] == "-":
                listed[section] += 1
                if head is not None:
                    nets.append(head)
                head = []
            if head is not None:
                head.extend(PAIR.findall(line.split(" + ")[0].split(";")[0]))
                if "+" in words or ";" in words:
                    nets.append(head)
                    head = None
            continue

        # Gather the statements of components and pins
        statement.extend(words)
        if words[-1] != ";":
            continue
        if statement[0] == "-":
            listed[section] += 1
        if section == "COMPONENTS" and statement[0] == "-":
            for keyword in ("PLACED", "FIXED"):
                if keyword in statement:
                    at = statement.index(keyword)
                    components.append((statement[1], statement[2], float(statement[at + 2]),
                                       float(statement[at + 3]), statement[at + 5]))
                    break
        elif section == "PINS" and statement[0] == "-" and "SPECIAL" not in statement:
            for keyword in ("PLACED", "FIXED"):
                if keyword in statement:
                    at = statement.index(keyword)
                    pins.append((statement[1], float(statement[at + 2]), float(statement[at + 3])))
                    break
        statement = []
    if scale is None or die is None:
        fail(f"no UNITS or DIEAREA line in {path}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if listed.get(section) != declared.get(section):
            fail(f"the {section} section of {path} is missing or cut short ({listed.get(section)} of "
                 f"{declared.get(section)})")
    return scale, die, components, pins, nets


def label_cells(cells, nets):
    """Unit of every cell, from the named ones outwards over the nets."""
    label = [cell["unit"] for cell in cells]

    # Spread the units in rounds. In each round every unlabelled cell with a labelled net neighbour takes the
    # unit with the most votes, ties going to the earlier unit. Each net gives one vote, shared among the units
    # of its labelled cells, so a clock leaf counts no more than a data net. Labels are never changed once
    # given, so a cell gets the unit of the nearest named cells in the netlist. Nets of more than MAX_NET_PINS
    # pins (clocks, resets, scan enable) and the scan pins are left out, because they join cells of every unit.
    rounds = 0
    while True:
        votes = defaultdict(lambda: [0.0] * len(UNITS))
        for members in nets:
            known = [label[member] for member in members if label[member] >= 0]
            if not known or len(known) == len(members):
                continue
            share = 1.0 / len(known)
            for member in members:
                if label[member] < 0:
                    tally = votes[member]
                    for unit in known:
                        tally[unit] += share
        if not votes:
            break
        for member, tally in votes.items():
            label[member] = max(range(len(UNITS)), key=lambda unit: (tally[unit], -unit))
        rounds += 1
        say(f"round {rounds}: {len(votes)} cells labelled, {label.count(-1)} left")

    # Give a cell that no net reaches the unit of the nearest labelled cell
    left = [index for index, unit in enumerate(label) if unit < 0]
    if left:
        bins = defaultdict(list)
        step = 5.0
        for index, cell in enumerate(cells):
            if label[index] >= 0:
                bins[(int(cell["x"] // step), int(cell["y"] // step))].append(index)
        for index in left:
            x, y = cells[index]["x"], cells[index]["y"]
            reach = 0
            best = None
            while best is None and reach < 100:
                near = []
                for column in range(int(x // step) - reach, int(x // step) + reach + 1):
                    for row in range(int(y // step) - reach, int(y // step) + reach + 1):
                        near.extend(bins.get((column, row), ()))
                if near:
                    best = min(near, key=lambda other: (cells[other]["x"] - x) ** 2 + (cells[other]["y"] - y) ** 2)
                reach += 1
            if best is not None:
                label[index] = label[best]
        say(f"{len(left)} cells with no net path to a named cell took the unit of the nearest labelled cell")
    return label


def text_region(text, height):
    """Polygons of a text in KLayout's default font, its capital height in um, starting at 0 0."""
    generator = db.TextGenerator.default_generator()
    size = generator.text(text.upper(), 0.001, 1.0).bbox()
    return generator.text(text.upper(), 0.001, height * 1000.0 / max(size.height(), 1))


def label_spot(cells, label, unit, centre, step=10.0):
    """Middle of the unit's cells in the densest patch near its centre of mass."""
    patches = defaultdict(lambda: [0.0, 0.0, 0.0])
    for cell, owner in zip(cells, label):
        if owner == unit:
            size = cell["width"] * cell["height"]
            patch = patches[(int(cell["x"] // step), int(cell["y"] // step))]
            patch[0] += size
            patch[1] += size * cell["x"]
            patch[2] += size * cell["y"]
    densest = max(patch[0] for patch in patches.values())
    dense = [patch for patch in patches.values() if patch[0] >= 0.5 * densest]
    best = min(dense, key=lambda patch: (patch[1] / patch[0] - centre[0]) ** 2 + (patch[2] / patch[0] - centre[1]) ** 2)
    return best[1] / best[0], best[2] / best[0]


def note_png(path, notes):
    """Add text chunks after the header of a PNG file."""
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        fail(f"{path} is not a PNG file")
    chunks = b""
    for key, value in notes:
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    open(path, "wb").write(data[:header_end] + chunks + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png_file", metavar="PNG")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--lef", nargs="+", help="LEF files of the cells and macros (default: the kit's)")
    parser.add_argument("--mark", help="name prefix of cells to draw on top in their own colour, such as the spares'")
    parser.add_argument("--mark-label", default="marked cells", help="legend entry of the marked cells after their count")
    parser.add_argument("--taken", help="list of the taken spares, a port and its spares a line, drawn in a colour of their own")
    args = parser.parse_args()

    # Read the cell and macro sizes
    lef_files = args.lef
    if not lef_files:
        if "FLOW_HOME" not in os.environ:
            fail("FLOW_HOME is not set and no --lef is given")
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lef_files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lef_files.append(os.path.join(lef_dir, "fakeram7_64x28.lef"))
    try:
        masters = read_lef(lef_files)
    except OSError as error:
        fail(str(error))
    say(f"read {len(masters)} masters from {len(lef_files)} LEF files")

    # Read the layout
    say(f"reading {args.def_file}")
    try:
        scale, die, components, pins, nets = read_def(args.def_file)
    except OSError as error:
        fail(str(error))
    say(f"{len(components)} components, {len(pins)} signal pins, {len(nets)} nets")

    # Sort the components into logic cells and macros
    cells = []
    macros = []
    unknown = set()
    for name, master, x, y, orient in components:
        if name.startswith(PHYSICAL) or master.startswith(PHYSICAL):
            continue
        if master not in masters:
            unknown.add(master)
            continue
        width, height, kind = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        entry = {"name": name, "x": x / scale, "y": y / scale, "width": width, "height": height, "unit": unit_of(name)}
        if kind == "BLOCK":
            macros.append(entry)
        else:
            cells.append(entry)
    if unknown:
        fail(f"no LEF size for {len(unknown)} masters: {' '.join(sorted(unknown)[:5])}")
    if not cells:
        fail(f"no logic cell found in {args.def_file}")
    named = sum(1 for cell in cells if cell["unit"] >= 0)
    say(f"{len(cells)} logic cells, {named} of them named by unit, {len(macros)} macros")
    if named == 0:
        fail("no cell carries the name of a unit")

    # Keep the nets that are small enough to tell a unit. The macros stand in the graph as cells of their
    # wrapper, so the muxes and compare logic on their pins are given the wrapper's unit.
    nodes = cells + macros
    index_of = {node["name"]: index for index, node in enumerate(nodes)}
    graph = []
    for pairs in nets:
        members = {index_of[cell] for cell, pin in pairs if cell in index_of and pin not in SCAN_PINS}
        if len(pairs) <= MAX_NET_PINS and len(members) > 1:
            graph.append(list(members))
    say(f"{len(graph)} nets of at most {MAX_NET_PINS} pins join logic cells")
    label = label_cells(nodes, graph)[:len(cells)]

    # Build the picture's layout, one layer a unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hylia_drn_units")
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    macro_layer = layout.layer(20, 0)
    die_layer = layout.layer(21, 0)
    pin_layer = layout.layer(22, 0)
    halo_layer = layout.layer(23, 0)
    text_layer = layout.layer(24, 0)
    text_layers = [layout.layer(index + 31, 0) for index in range(len(UNITS))]

    def box(x, y, width, height):
        return db.Box(int(round(x * 1000)), int(round(y * 1000)), int(round((x + width) * 1000)),
                      int(round((y + height) * 1000)))

    # Draw the cells by unit and keep each unit's centre of mass. Marked cells count in no unit.
    def is_marked(cell):
        return bool(args.mark) and cell["name"].replace("\\", "").startswith(args.mark)

    counts = [0] * len(UNITS)
    area = [0.0] * len(UNITS)
    moment_x = [0.0] * len(UNITS)
    moment_y = [0.0] * len(UNITS)
    for cell, unit in zip(cells, label):
        if unit < 0:
            fail(f"cell {cell['name']} has no unit")
        if is_marked(cell):
            continue
        top.shapes(unit_layers[unit]).insert(box(cell["x"], cell["y"], cell["width"], cell["height"]))
        size = cell["width"] * cell["height"]
        counts[unit] += 1
        area[unit] += size
        moment_x[unit] += size * (cell["x"] + cell["width"] / 2)
        moment_y[unit] += size * (cell["y"] + cell["height"] / 2)
    for index, (name, _, _) in enumerate(UNITS):
        say(f"{name}: {counts[index]} cells, {area[index]:.1f} um2")

    # Draw the marked cells on top, each grown a little so that a single cell shows, and the taken spares over them
    taken_names = set()
    if args.taken:
        for line in open(args.taken):
            taken_names.update(line.split("#")[0].split()[1:])
        if not taken_names:
            fail(f"{args.taken} lists no spare")
    marked = [cell for cell in cells if is_marked(cell) and cell["name"].replace("\\", "") not in taken_names]
    taken = [cell for cell in cells if cell["name"].replace("\\", "") in taken_names]
    if len(taken) != len(taken_names):
        fail(f"{len(taken_names) - len(taken)} listed spares are not in {args.def_file}")
    mark_layer = layout.layer(25, 0)
    taken_layer = layout.layer(26, 0)
    for cell in marked:
        top.shapes(mark_layer).insert(box(cell["x"] - 0.3, cell["y"] - 0.1, cell["width"] + 0.6, cell["height"] + 0.2))
    for cell in taken:
        top.shapes(taken_layer).insert(box(cell["x"] - 0.8, cell["y"] - 0.6, cell["width"] + 1.6, cell["height"] + 1.2))
    if args.mark:
        say(f"{len(marked)} cells marked by the prefix {args.mark}")
        if not marked:
            fail(f"no cell name starts with {args.mark}")

    # Draw the macros, the die and the pins
    for macro in macros:
        top.shapes(macro_layer).insert(box(macro["x"], macro["y"], macro["width"], macro["height"]))
    left, bottom, right, upper = (value / scale for value in die)
    die_width = right - left
    die_height = upper - bottom
    top.shapes(die_layer).insert(db.Box(int(left * 1000), int(bottom * 1000), int(right * 1000), int(upper * 1000)))
    mark = 0.8
    for _, x, y in pins:
        x, y = x / scale, y / scale
        x = min(max(x - mark / 2, left), right - mark)
        y = min(max(y - mark / 2, bottom), upper - mark)
        top.shapes(pin_layer).insert(box(x, y, mark, mark))

    # Name each unit in its own colour on a white patch near its centre of mass, the larger units first. A
    # unit of under a twentieth of the cell area is named beside its cells with a leader, so that the name does
    # not hide them. A name is moved on until it clears the names placed before it.
    label_height = die_height * 0.03
    margin = int(label_height * 300)
    total_area = sum(area)
    placed = []
    for index in sorted(range(len(UNITS)), key=lambda unit: -area[unit]):
        if area[index] == 0:
            continue
        centre = (moment_x[index] / area[index], moment_y[index] / area[index])
        x, y = label_spot(cells, label, index, centre)
        region = text_region(UNITS[index][0], label_height)
        width = region.bbox().width() / 1000.0
        gap = 2 * label_height
        if area[index] >= total_area / 20:
            spots = [(x - width / 2, y - label_height / 2 + shift * gap) for shift in (0, 1, -1, 2, -2, 3, -3)]
        else:
            spots = [(x + gap, y - label_height / 2), (x - gap - width, y - label_height / 2),
                     (x - width / 2, y + gap), (x - width / 2, y - gap - label_height),
                     (x + gap, y + gap), (x - gap - width, y + gap),
                     (x + gap, y - 2 * gap), (x - gap - width, y - 2 * gap)]
        for spot_x, spot_y in spots:
            spot_x = min(max(spot_x, left + 1), right - width - 1)
            spot_y = min(max(spot_y, bottom + 1), upper - label_height - 1)
            spot = region.moved(int(spot_x * 1000), int(spot_y * 1000))
            extent = spot.bbox().enlarged(margin, margin)
            if not any(extent.overlaps(other) for other in placed):
                break
        placed.append(extent)
        top.shapes(text_layers[index]).insert(spot)
        top.shapes(halo_layer).insert(extent)
        if area[index] < total_area / 20:
            end = db.Point(min(max(int(x * 1000), extent.left), extent.right),
                           min(max(int(y * 1000), extent.bottom), extent.top))
            top.shapes(text_layers[index]).insert(db.Path([db.Point(int(x * 1000), int(y * 1000)), end], 400))

    # Add the legend below the die in two columns, a swatch and a name for each unit, the macros and the pins
    legend_height = die_height * 0.025
    entries = [(f"{name}, {counts[index]:,} cells", unit_layers[index]) for index, (name, _, _) in enumerate(UNITS)]
    if marked:
        entries.append((f"{len(marked)} {args.mark_label}", mark_layer))
    if taken:
        entries.append((f"{len(taken)} taken spares", taken_layer))
    entries.append((f"{len(macros)} macros", macro_layer))
    entries.append((f"{len(pins)} pins", pin_layer))
    entries.append((f"die {die_width:.1f} x {die_height:.1f} um", die_layer))
    columns = 2
    row_pitch = legend_height * 1.8
    for position, (name, layer) in enumerate(entries):
        x = left + (position % columns) * die_width / columns
        y = bottom - (position // columns + 1) * row_pitch - legend_height
        top.shapes(layer).insert(box(x, y, legend_height, legend_height))
        top.shapes(text_layer).insert(text_region(name, legend_height).moved(int((x + legend_height * 1.6) * 1000),
                                                                            int(y * 1000)))
    rows = (len(entries) + columns - 1) // columns
    frame = db.DBox(left - 2, bottom - (rows + 1) * row_pitch - legend_height, right + 2, upper + 2)

    # Render the layout, each layer in its own colour
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(f"{index + 1}/0", colour, colour, 0) for index, (_, _, colour) in enumerate(UNITS)]
    styles += [("20/0", MACRO_FILL, OUTLINE, 0), ("21/0", 0xffffff, OUTLINE, 1), ("22/0", OUTLINE, OUTLINE, 0),
               ("23/0", 0xffffff, 0xffffff, 0), ("24/0", OUTLINE, OUTLINE, 0), ("25/0", MARK, OUTLINE, 0),
               ("26/0", TAKEN, OUTLINE, 0)]
    styles += [(f"{index + 31}/0", colour, colour, 0) for index, (_, _, colour) in enumerate(UNITS)]
    for source, fill, frame_colour, pattern in styles:
        properties = lay.LayerProperties()
        properties.source = source
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = pattern
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    height = int(round(args.width * frame.height() / frame.width()))
    os.makedirs(os.path.dirname(os.path.abspath(args.png_file)), exist_ok=True)
    view.save_image_with_options(args.png_file, args.width, height, 1, 3, 0, frame, False)
    if not os.path.isfile(args.png_file):
        fail(f"no picture written to {args.png_file}")
    note_png(args.png_file, [
        ("Title", "hylia_drn routed layout, cells coloured by unit"),
        ("Source", os.path.basename(args.def_file)),
        ("Software", "scripts/unit_picture.py, run by make unit-picture"),
        ("Comment", "Generated file. A cell without a unit in its name takes the unit of its net neighbours.")])
    say(f"wrote {args.png_file}, {args.width} x {height} pixels, {len(cells)} cells in {len(UNITS)} units, "
        f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
