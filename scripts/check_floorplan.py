#!/usr/bin/env python3
"""Floorplan and scan check of a placed Hylia-DRN layout."""

import argparse
import glob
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
    for line in open(path):
        match = re.match(r"^([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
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
    flops = [name for name, value in components.items() if value[0].startswith("SDFH")]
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
            if master.startswith("SDFH"):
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

    print(f"check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
