#!/usr/bin/env python3
"""Floorplan and scan check of a placed Hylia-DRN layout."""

import argparse
import glob
import json
import math
import os
import re
import sys

EDGE_OF_PREFIX = [
    ("clk", "north"), ("fe_", "north"),
    ("disp_", "south"), ("cmt_", "south"),
    ("rdr_", "east"),
    ("rp_", "west"), ("bist_", "west"), ("scan_", "west"), ("rst_n", "west"),
]
ORIENT_OF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
failures = []


def check(condition, text):
    print(("pass: " if condition else "FAIL: ") + text)
    if not condition:
        failures.append(text)


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = re.sub(r"\s+", " ", match.group(2))
    return settings


def read_lef_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes.setdefault(macro, (float(words[1]), float(words[3])))
    return sizes


def read_lef_pins():
    """Direction of every signal pin of every cell in the kit's LEF files."""
    pins = {}
    for path in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pins.setdefault(macro, {})
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[macro].setdefault(pin, words[1])
            elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
    return pins


def sections(path):
    """Statements of a DEF file by section, each statement as a list of words."""
    found = {}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                found[section] = []
            elif words[0] in ("DIEAREA", "UNITS", "ROW"):
                found.setdefault(words[0], []).append(words)
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if words[-1] == ";":
            found[section].append(statement)
            statement = []
    return found


def point_after(words, keyword):
    at = words.index(keyword)
    return int(words[at + 2]), int(words[at + 3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="area record of the floorplan stage")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the placement stage")
    parser.add_argument("--design", default="design.json", help="design description, for the clock ports")
    parser.add_argument("placed_def")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes()
    check(len(sizes) > 100, f"{len(sizes)} cell sizes read from the kit's LEF files")
    print(f"check: reading {arguments.placed_def}")
    placed = sections(arguments.placed_def)
    for name in ("DIEAREA", "UNITS", "ROW", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in placed:
            check(False, f"placed DEF has a {name} section")
            return 1
    dbu = float(placed["UNITS"][0][3])
    die = [int(word) / dbu for word in placed["DIEAREA"][0] if re.match(r"^-?\d+$", word)]
    margin = float(settings["CORE_MARGIN"])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    width = core[2] - core[0]
    height = core[3] - core[1]

    # Outline from the synthesized area at the floorplan
    print(f"check: reading {arguments.floorplan_def}")
    floorplan = sections(arguments.floorplan_def)
    area = 0.0
    unknown = set()
    for words in floorplan["COMPONENTS"]:
        master = words[2]
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    check(not unknown, f"every floorplan cell has a LEF size ({len(unknown)} unknown)")
    rows = [row for row in floorplan["ROW"]]
    row_box = [min(int(r[3]) for r in rows) / dbu, min(int(r[4]) for r in rows) / dbu]
    check(abs(row_box[0] - core[0]) < 0.06 and abs(row_box[1] - core[1]) < 0.3,
          f"core starts at the floorplan's rows ({row_box[0]:.3f}, {row_box[1]:.3f})")
    utilization = 100.0 * area / (width * height)
    record = dict(line.split() for line in open(arguments.floorplan) if line.strip())
    check(abs(float(record["utilization_pct"]) - utilization) < 0.1,
          f"floorplan record agrees on utilization ({record['utilization_pct']}%)")
    target = float(settings["CORE_UTILIZATION"])
    if settings.get("CORE_WIDTH") and settings.get("CORE_HEIGHT"):
        check(abs(width - float(settings["CORE_WIDTH"])) < 0.001 and abs(height - float(settings["CORE_HEIGHT"])) < 0.001,
              f"core {width:.3f} x {height:.3f} um is the fixed outline")
        check(utilization <= target + 3.0, f"utilization at the floorplan {utilization:.2f}% within 3 points over {target}%")
    else:
        check(abs(utilization - target) <= 0.5, f"utilization at the floorplan {utilization:.2f}% is {target}%")
    aspect = float(settings["CORE_ASPECT"])
    check(abs(width / height - aspect) < 0.01 and width > height,
          f"core {width:.3f} x {height:.3f} um is {aspect}:1 with the long edges north and south")

    # Macro columns
    components = {}
    for words in placed["COMPONENTS"]:
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        location = point_after(words, status) if status != "UNPLACED" else None
        orient = words[words.index(status) + 5] if location else None
        components[words[1]] = (words[2], status, location, orient)
    master = settings["MACRO_MASTER"]
    macro_width, macro_height = sizes[master]
    macros = {name: value for name, value in components.items() if value[0] == master}
    ckpt = [name for name in macros if re.search(settings["CKPT_MACROS"].replace("*", ".*"), name)]
    logs = [name for name in macros if re.search(settings["LOG_MACROS"].replace("*", ".*"), name)]
    check(len(ckpt) == int(settings["CKPT_MACRO_COUNT"]) and len(logs) > 0 and len(ckpt) + len(logs) == len(macros),
          f"{len(ckpt)} checkpoint and {len(logs)} log macros")
    columns = {"west": [], "east": []}
    for name, (_, status, location, orient) in sorted(macros.items()):
        x = location[0] / dbu
        if abs(x - core[0]) < 0.001 and orient == ORIENT_OF["MY"] and status == "FIXED":
            columns["west"].append(name)
        elif abs(x + macro_width - core[2]) < 0.001 and orient == ORIENT_OF["R0"] and status == "FIXED":
            columns["east"].append(name)
        else:
            check(False, f"macro {name} at x {x:.3f} {orient} {status} is flush west (MY) or east (R0)")
    # The west column takes the odd log macro of an odd width
    expected = {"west": (len(ckpt) // 2, (len(logs) + 1) // 2), "east": (len(ckpt) // 2, len(logs) // 2)}
    for side, names in columns.items():
        kinds = (sum(name in ckpt for name in names), sum(name in logs for name in names))
        check(kinds == expected[side],
              f"{side} column holds {kinds[0]} checkpoint and {kinds[1]} log macros, fixed, pins to the centre")
        spans = sorted((components[name][2][1] / dbu, components[name][2][1] / dbu + macro_height) for name in names)
        check(all(b[0] >= a[1] - 0.001 for a, b in zip(spans, spans[1:])), f"{side} column macros do not overlap")

    # Halos and keep-outs
    halo_x = float(settings["MACRO_HALO_X"])
    halo_y = float(settings["MACRO_HALO_Y"])
    halos = []
    for name in macros:
        x, y = (value / dbu for value in components[name][2])
        halos.append((x - halo_x, y - halo_y, x + macro_width + halo_x, y + macro_height + halo_y))
    bad_rows = 0
    for row in placed["ROW"]:
        x, y, count, step = int(row[3]) / dbu, int(row[4]) / dbu, int(row[7]), int(row[11]) / dbu
        box = (x, y, x + count * step, y + sizes.get("TAPCELL_ASAP7_75t_R", (0, 0.27))[1])
        if any(box[0] < h[2] - 0.01 and box[2] > h[0] + 0.01 and box[1] < h[3] - 0.01 and box[3] > h[1] + 0.01 for h in halos):
            bad_rows += 1
    check(bad_rows == 0, f"no row inside a macro halo of {halo_x} x {halo_y} um ({bad_rows} do)")
    channel = float(settings["MACRO_CHANNEL"])
    keepouts = []
    for words in placed.get("BLOCKAGES", []):
        if "PLACEMENT" in words and "SOFT" in words:
            numbers = [int(word) / dbu for word in words if re.match(r"^-?\d+$", word)]
            keepouts.append(numbers[-4:])
    for side, face in (("west", core[0] + macro_width), ("east", core[2] - macro_width)):
        found = [k for k in keepouts if abs((k[0] if side == "west" else k[2]) - face) < 0.01
                 and abs(abs(k[2] - k[0]) - channel) < 0.01]
        check(len(found) == 1, f"{side} pin face has its {channel} um keep-out")

    # Pins on their interface edges
    pins = {}
    for words in placed["PINS"]:
        if "SPECIAL" in words:
            continue
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        status = next((word for word in words if word in ("PLACED", "FIXED")), None)
        pins[words[1]] = (layer, point_after(words, status) if status else None)
    wrong = []
    layers_used = {}
    for name, (layer, location) in pins.items():
        expected = next((edge for prefix, edge in EDGE_OF_PREFIX if name.startswith(prefix)), None)
        if location is None or expected is None:
            wrong.append(name)
            continue
        x, y = location[0] / dbu, location[1] / dbu
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        if min(distance, key=distance.get) != expected or distance[expected] > 0.5:
            wrong.append(name)
        layers_used.setdefault(expected, {}).setdefault(layer, 0)
        layers_used[expected][layer] += 1
    check(not wrong, f"{len(pins)} pins on their interface edges ({len(wrong)} not: {wrong[:5]})")
    clock_x = pins["clk"][1][0] / dbu if "clk" in pins and pins["clk"][1] else None
    check(clock_x is not None and abs(clock_x - (die[0] + die[2]) / 2) < 1.0, f"clk at the centre of the north edge ({clock_x})")
    south = layers_used.get("south", {})
    check(set(south) == set(settings["SOUTH_PIN_LAYERS"].split()) and max(south.values()) - min(south.values()) <= 1,
          f"south pins alternate {settings['SOUTH_PIN_LAYERS']} ({south})")

    # Routing layers: signals and pins up to M7, M8 and M9 for the supply only
    def level(layer):
        return int(layer[1:]) if layer and layer.startswith("M") and layer[1:].isdigit() else 0
    top = settings["SIGNAL_LAYERS"].split("-")[-1]
    check(level(top) <= 7, f"signal layers {settings['SIGNAL_LAYERS']} end at or below M7")
    check(all(level(layer) <= 7 for layer, _ in pins.values()), "no signal pin above M7")
    high_wires = 0
    for words in placed["NETS"]:
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW") and at + 1 < len(words) and level(words[at + 1]) > 7:
                high_wires += 1
    check(high_wires == 0, f"no signal wire above M7 ({high_wires} segments)")

    # Scan chains, traced through the placed netlist
    net_of = {}
    members = {}
    for words in placed["NETS"]:
        name = words[1]
        at = 2
        while at < len(words) and words[at] == "(":
            instance, pin = words[at + 1], words[at + 2]
            net_of[(instance, pin)] = name
            members.setdefault(name, []).append((instance, pin))
            at += 4
    spares = {name for name in components if name.startswith("spare_")}
    flops = [name for name, value in components.items() if value[0].startswith("SDFH") and name not in spares]
    plain = [name for name, value in components.items() if re.match(r"^(DFF|ASYNC)", value[0])]
    check(not plain, f"every flop is a scan flop ({len(plain)} are not)")
    driver = {}
    for (instance, pin), net in net_of.items():
        if instance != "PIN" and pin in ("Y", "QN", "Q", "GCLK", "L", "H"):
            driver[net] = instance
    input_of = {"SDFH": "SI", "DLL": "D", "BUF": "A", "INV": "A", "HB": "A"}
    chains = int(settings["SCAN_CHAINS"])
    lengths = []
    seen = set()
    walked = set()
    for index in range(chains):
        # Walk back from scan_out, since every net has one driver
        net = net_of.get(("PIN", f"scan_out[{index}]"))
        count = 0
        for _ in range(len(components)):
            if net is None or ("PIN", f"scan_in[{index}]") in members.get(net, []):
                break
            instance = driver.get(net)
            master = components[instance][0] if instance else ""
            pin = next((entry for prefix, entry in input_of.items() if master.startswith(prefix)), None)
            walked.add(instance)
            if master.startswith("SDFH") and instance not in spares:
                count += 1
                seen.add(instance)
            net = net_of.get((instance, pin)) if pin else None
        check(net is not None, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] with {count} flops")
        lengths.append(count)
    spread = 100.0 * (max(lengths) - min(lengths)) / max(max(lengths), 1)
    check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops lie on a chain")
    check(spread <= float(settings["SCAN_BALANCE_PCT"]),
          f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {spread:.2f}% apart")
    report = dict(line.split(None, 1) for line in open(arguments.chains) if not line.startswith("chain "))
    check(int(report["flops"]) == len(seen), f"chain report agrees ({report['flops'].strip()} flops)")

    # scan_en reaches every SE pin through buffers and inverter pairs alone
    reached = 0
    tree = set()
    for flop in flops:
        net = net_of.get((flop, "SE"))
        inversions = 0
        for _ in range(40):
            if net is None or ("PIN", "scan_en") in members.get(net, []):
                break
            instance = driver.get(net)
            master = components[instance][0] if instance else ""
            if not master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = None
                break
            inversions += master.startswith(("INV", "CKINV"))
            tree.add(instance)
            net = net_of.get((instance, "A"))
        if net is not None and inversions % 2 == 0:
            reached += 1
    check(reached == len(flops), f"scan_en reaches {reached} of {len(flops)} SE pins through a tree of {len(tree)} cells")

    # Spare groups on their grid
    for name in ("SPARE_PITCH", "SPARE_CELLS", "SPARE_SHIFT"):
        if name not in settings:
            check(False, f"{name} is set in {arguments.settings}")
            return 1
    kinds = {}
    words = settings["SPARE_CELLS"].split()
    for at in range(0, len(words) - 2, 3):
        kinds[words[at]] = (words[at + 1], int(words[at + 2]))
    unsized = [master for master, _ in kinds.values() if master not in sizes]
    if len(words) % 3 or not kinds or unsized:
        check(False, f"SPARE_CELLS gives kind, cell and count of cells in the kit ({settings['SPARE_CELLS']})")
        return 1
    pitch = round(float(settings["SPARE_PITCH"]) * dbu)
    reach = float(settings["SPARE_SHIFT"])
    group_width = sum(round(sizes[master][0] * dbu) * count for master, count in kinds.values())
    row_ys = sorted({int(row[4]) for row in placed["ROW"]})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    site_width = int(placed["ROW"][0][11])
    box = [round(value * dbu) for value in core]
    columns = max(1, math.floor((box[2] - box[0]) / pitch + 0.5))
    rows = max(1, math.floor((box[3] - box[1]) / pitch + 0.5))
    grid_x = box[0] + (box[2] - box[0] - (columns - 1) * pitch) // 2
    grid_y = box[1] + (box[3] - box[1] - (rows - 1) * pitch) // 2

    # Keep-outs: macros grown by their halos, and placement blockages
    keepouts = []
    grow_x, grow_y = round(halo_x * dbu), round(halo_y * dbu)
    for name in macros:
        x, y = components[name][2]
        width, height = round(macro_width * dbu), round(macro_height * dbu)
        keepouts.append((x - grow_x, y - grow_y, x + width + grow_x, y + height + grow_y))
    for words in placed.get("BLOCKAGES", []):
        if "PLACEMENT" in words:
            keepouts.append(tuple(int(word) for word in words if re.match(r"^-?\d+$", word))[-4:])

    def clear(span):
        return span[0] >= box[0] and span[2] <= box[2] and not any(
            span[0] < k[2] and span[2] > k[0] and span[1] < k[3] and span[3] > k[1] for k in keepouts)

    expected = {}
    for row in range(rows):
        for column in range(columns):
            x, y = grid_x + column * pitch, grid_y + row * pitch
            if clear((x - group_width // 2, y - row_height // 2, x + group_width // 2, y + row_height // 2)):
                expected[(column, row)] = (x, y)

    # Sort the spares into groups by name
    groups = {}
    misnamed = []
    for name in spares:
        match = re.match(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$", name)
        if not match:
            misnamed.append(name)
            continue
        point = (int(match.group(1)), int(match.group(2)))
        groups.setdefault(point, {}).setdefault(match.group(3), []).append((int(match.group(4)), name))
    per_group = sum(count for _, count in kinds.values())
    print(f"check: spare grid of {columns} x {rows} at {pitch / dbu:g} um, {len(expected)} points clear of the"
          f" keep-outs, {per_group} cells a group")
    check(not misnamed, f"every spare is named spare_<column>_<row>_<kind><n>"
          f" ({len(misnamed)} are not: {misnamed[:3]})")
    missing = sorted(set(expected) - set(groups))
    stray = sorted(set(groups) - set(expected))
    check(not missing, f"every grid point holds a spare group ({len(missing)} do not: {missing[:5]})")
    check(not stray, f"no spare group lies off the grid ({len(stray)} do: {stray[:5]})")

    # Each group complete, with the set cells
    incomplete = []
    for point, found in sorted(groups.items()):
        wanted = {kind: (master, list(range(count))) for kind, (master, count) in kinds.items()}
        have = {kind: sorted(entries) for kind, entries in found.items()}
        if set(have) != set(wanted) or any(
                [n for n, _ in have[kind]] != wanted[kind][1]
                or any(components[name][0] != wanted[kind][0] for _, name in have[kind]) for kind in wanted):
            incomplete.append(point)
    check(not incomplete, f"every spare group holds its {per_group} cells of {len(kinds)} kinds"
          f" ({len(incomplete)} do not: {incomplete[:5]})")

    # Fixed at the grid point
    loose = [name for name in spares if components[name][1] != "FIXED"]
    check(not loose, f"every spare is FIXED ({len(loose)} are not: {sorted(loose)[:3]})")
    farthest = 0.0
    off = []
    for point, found in groups.items():
        placed_cells = [components[name] for entries in found.values() for _, name in entries
                        if components[name][2]]
        if point not in expected or not placed_cells:
            continue
        low = min(cell[2][0] for cell in placed_cells)
        high = max(cell[2][0] + round(sizes[cell[0]][0] * dbu) for cell in placed_cells)
        bottom = min(cell[2][1] for cell in placed_cells)
        top = max(cell[2][1] for cell in placed_cells) + row_height
        distance = math.hypot((low + high) / 2 - expected[point][0], (bottom + top) / 2 - expected[point][1])
        distance /= dbu
        farthest = max(farthest, distance)
        if distance * dbu > reach * dbu + site_width or high - low > group_width + 2 * reach * dbu:
            off.append(point)
    check(not off, f"every spare group lies within {reach} um of its grid point, at most {farthest:.2f} um"
          f" ({len(off)} do not: {off[:5]})")

    # Report the reach of the grid over the logic cells
    present = {point: expected[point] for point in groups if point in expected}
    farthest = 0.0
    beyond = 0
    logic = 0
    for name, (master, _, location, _) in components.items():
        if name in spares or not location or master == settings["MACRO_MASTER"] or \
                re.match(r"^(TAPCELL|FILLER|DECAP)", master) or master not in sizes:
            continue
        x = location[0] + sizes[master][0] * dbu / 2
        y = location[1] + sizes[master][1] * dbu / 2
        column, row = round((x - grid_x) / pitch), round((y - grid_y) / pitch)
        near = [present[(c, r)] for c in range(column - 2, column + 3) for r in range(row - 2, row + 3)
                if (c, r) in present] or list(present.values())
        distance = min(math.hypot(x - px, y - py) for px, py in near) / dbu if near else float("inf")
        farthest = max(farthest, distance)
        beyond += distance > pitch / dbu / math.sqrt(2)
        logic += 1
    print(f"check: {logic} logic cells lie up to {farthest:.1f} um from a spare grid point, {beyond} of them more"
          f" than half a grid diagonal ({pitch / dbu / math.sqrt(2):.1f} um)")

    # Inputs tied within the group
    directions = read_lef_pins()
    untied = []
    for name in sorted(spares):
        master = components[name][0]
        group = name.rsplit("_", 1)[0]
        for pin, direction in directions.get(master, {}).items():
            if direction != "INPUT":
                continue
            net = net_of.get((name, pin))
            sources = [instance for instance, entry in members.get(net, []) if instance == "PIN" or
                       directions.get(components.get(instance, ("",))[0], {}).get(entry) == "OUTPUT"]
            if len(sources) != 1 or not re.match(rf"^{group}_tie(hi|lo)\d+$", sources[0]):
                untied.append(f"{name}/{pin}")
    check(not untied, f"every spare input is driven by a tie cell of its own group"
          f" ({len(untied)} are not: {untied[:3]})")

    # Off the chains and the clock nets
    chained = sorted(spares & walked)
    check(not chained, f"no spare lies on a scan chain ({len(chained)} do: {chained[:3]})")

    # Clock nets are those marked so, and every net from a clock port through buffers, inverters and clock gates
    clock_nets = {words[1] for words in placed["NETS"]
                  if "USE" in words and words[words.index("USE") + 1] == "CLOCK"}
    if not os.path.isfile(arguments.design):
        check(False, f"design description {arguments.design} is there, for the clock ports")
        return 1
    ports = [port["port"] for port in json.load(open(arguments.design))["clocks"]]
    pending = [net_of.get(("PIN", port)) for port in ports]
    if not ports or None in pending:
        check(False, f"the clock ports of {arguments.design} ({ports}) are in the placed DEF")
        return 1
    traced = set()
    while pending:
        net = pending.pop()
        if net in traced:
            continue
        traced.add(net)
        for instance, _ in members.get(net, []):
            master = components.get(instance, ("",))[0]
            if instance in spares or not master.startswith(("BUF", "INV", "CKINV", "HB", "ICG")):
                continue
            pending += [net_of[(instance, pin)] for pin, direction in directions.get(master, {}).items()
                        if direction == "OUTPUT" and (instance, pin) in net_of]
    clock_nets |= traced
    clocked = sorted({instance for net in clock_nets for instance, _ in members.get(net, [])
                      if instance in spares})
    check(not clocked, f"no spare is on any of {len(clock_nets)} clock nets ({len(clocked)} are: {clocked[:3]})")
    slvt = sorted(name for name in spares if components[name][0].endswith("_ASAP7_75t_SL"))
    check(not slvt, f"no spare is SLVT ({len(slvt)} are: {slvt[:3]})")

    print(f"check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
