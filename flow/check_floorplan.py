#!/usr/bin/env python3
"""Holds a placed level's DEF and the flow's settings to the floorplan and scan targets.

    check_floorplan.py LEVEL PLACED.def [--partition-lef LEF] [--settings DIR]

Exits 1 on the first run that finds a fault, and names every fault found.
"""

import argparse
import collections
import math
import os
import re
import sys
from pathlib import Path

PARTITION = "iqc_channel"
BLOCK_TOPS = ["mwanza_iqc", "mwanza_iqc_deep"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


# settings

def read_settings(paths):
    """The 'set NAME VALUE' lines of the flow's Tcl settings, with braced values kept whole. A settings
    file that sources another at its start takes that one's settings first."""
    settings = {}
    for path in paths:
        text = Path(path).read_text()
        for source in re.findall(r"^source (\S+\.tcl)$", text, re.M):
            settings.update(read_settings([source]))
        for match in re.finditer(r"^set (\w+) ", text, re.M):
            rest = text[match.end():]
            if rest.startswith("{"):
                depth = 0
                for end, char in enumerate(rest):
                    depth += {"{": 1, "}": -1}.get(char, 0)
                    if depth == 0:
                        break
                settings[match.group(1)] = rest[1:end]
            else:
                settings[match.group(1)] = rest.split("\n", 1)[0].strip()
    return settings


def tcl_list(value):
    return re.findall(r"\{[^{}]*\}|\S+", value)


def tcl_dict(value):
    words = tcl_list(value)
    return {key: tcl_list(item.strip("{}")) for key, item in zip(words[::2], words[1::2])}


# LEF and DEF

def read_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            pins[match.group(1)] = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", match.group(2), re.M | re.S):
                boxes = [tuple(map(float, box)) for box in re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2))]
                pins[match.group(1)][pin.group(1)] = boxes
    return sizes, pins


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = tuple(die)
        rows = [(float(x) / self.units, float(y) / self.units, int(count), float(step) / self.units)
                for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
        self.rows = rows
        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            words = statement.split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            where = (float(placed.group(2)) / self.units, float(placed.group(3)) / self.units, placed.group(4)) if placed else None
            self.components[words[1]] = (words[2], where)
        self.pins = {}
        for statement in statements(section(text, "PINS")):
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            self.pins[name] = {
                "net": net.group(1) if net else None,
                "use": use.group(1) if use else "SIGNAL",
                "layers": re.findall(r"\+ LAYER (\S+)", statement),
                "at": (float(placed.group(1)) / self.units, float(placed.group(2)) / self.units) if placed else None,
            }
        self.blockages = [tuple(float(value) / self.units for value in box)
                          for box in re.findall(r"- PLACEMENT\s+RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section(text, "BLOCKAGES"))]
        self.nets = {}
        for statement in statements(section(text, "NETS")):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        self.special = collections.defaultdict(list)
        for statement in statements(section(text, "SPECIALNETS")):
            name = statement.split()[1]
            for layer, width, x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                self.special[name].append((layer, float(width) / self.units, *(float(value) / self.units for value in (x1, y1, x2, y2))))
        self.net_of_pin = {}
        for net, pins in self.nets.items():
            for owner, pin in pins:
                self.net_of_pin[(owner, pin)] = net


def box_of(design, sizes, name):
    master, (x, y, orient) = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def union_area(boxes):
    """Area covered by boxes that may overlap, on the grid of their own edges."""
    xs = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    ys = sorted({box[1] for box in boxes} | {box[3] for box in boxes})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


# checks

class Checks:
    def __init__(self):
        self.faults = []

    def expect(self, ok, what):
        print(f"{'pass' if ok else 'FAIL'}: {what}")
        if not ok:
            self.faults.append(what)


def core_of(design):
    x0 = min(row[0] for row in design.rows)
    y0 = min(row[1] for row in design.rows)
    x1 = max(row[0] + row[2] * row[3] for row in design.rows)
    y1 = max(row[1] for row in design.rows)
    return x0, y0, x1, y1


def check_area(checks, design, sizes, settings, level, core):
    macros = [name for name, (master, _) in design.components.items() if master in settings["block_masters"]]
    cells = [name for name, (master, _) in design.components.items()
             if master not in settings["block_masters"] and not master.startswith(("sg13g2_fill", "sg13g2_decap"))]
    cell_area = sum(sizes[design.components[name][0]][0] * sizes[design.components[name][0]][1] for name in cells)
    core_area = (core[2] - core[0]) * (core[3] + 3.78 - core[1])
    closed = [box_of(design, sizes, name) for name in macros] + design.blockages
    utilization = cell_area / (core_area - union_area(closed))
    target = float(settings["target_utilization" if level == PARTITION else "strip_utilization"])
    checks.expect(utilization <= target + 0.02, f"utilization {utilization:.1%} as placed, at most {target:.0%} and 2 points")
    if level == PARTITION:
        checks.expect(utilization >= target - 0.15, f"utilization {utilization:.1%} as placed, at least {target - 0.15:.0%}")
    unplaced = [name for name in cells if design.components[name][1] is None]
    checks.expect(not unplaced, f"every cell placed ({len(unplaced)} unplaced)")


def check_keepouts(checks, design, sizes, settings, core):
    halo_x, halo_y = float(settings["ram_halo_x"]), float(settings["ram_halo_y"])
    keepouts = []
    for name, (master, where) in design.components.items():
        if master in settings["block_masters"] and where:
            box = box_of(design, sizes, name)
            margin = (halo_x, halo_y) if master == settings["ram_master"] else (0.0, 0.0)
            keepouts.append((name, (box[0] - margin[0], box[1] - margin[1], box[2] + margin[0], box[3] + margin[1])))
    keepouts += [(f"blockage {box}", box) for box in design.blockages]
    inside, outside = [], []
    for name, (master, where) in design.components.items():
        if master in settings["block_masters"] or where is None:
            continue
        box = box_of(design, sizes, name)
        if box[0] < core[0] - 1e-3 or box[2] > core[2] + 1e-3 or box[1] < core[1] - 1e-3 or box[3] > core[3] + 3.78 + 1e-3:
            outside.append(name)
        for keepout, area in keepouts:
            if overlap(box, area):
                inside.append((name, keepout))
                break
    checks.expect(not inside, f"no cell in a RAM halo, partition or channel keep-out ({len(inside)} found{': ' + unescape(inside[0][0]) + ' in ' + unescape(inside[0][1]) if inside else ''})")
    checks.expect(not outside, f"no cell outside the core ({len(outside)} found)")


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), unescape(name)) for pattern in patterns)


def edge_of(design, name):
    x, y = design.pins[name]["at"]
    x0, y0, x1, y1 = design.die
    distances = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
    return min(distances, key=distances.get), x, y


def check_pins(checks, design, settings, level, partition_spans):
    signals = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    unplaced = [name for name in signals if design.pins[name]["at"] is None]
    checks.expect(not unplaced, f"every signal port has a pin ({len(unplaced)} without)")
    wrong = []
    middle = (design.die[0] + design.die[2]) / 2
    for name in signals:
        if design.pins[name]["at"] is None:
            continue
        edge, x, y = edge_of(design, name)
        plain = unescape(name)
        if plain == settings["clock_pin"]:
            if edge != "north" or abs(x - middle) > 10:
                wrong.append(f"{plain} at {edge} x={x:.1f}, not the middle of the north edge")
            continue
        if level == PARTITION:
            expected = "south" if matches(name, tcl_list(settings["south_pins"])) else "north"
        else:
            channel = re.match(r"(adc|bf)(\d)_", plain)
            expected = {"adc": "south", "bf": "north"}[channel.group(1)] if channel else "west"
            if channel:
                low, high = partition_spans[int(channel.group(2))]
                if not low <= x <= high:
                    wrong.append(f"{plain} at x={x:.1f}, outside partition {channel.group(2)}")
        if edge != expected:
            wrong.append(f"{plain} on the {edge} edge, not the {expected}")
    checks.expect(not wrong, f"pin sides ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")


# The edge that a RAM's pins face, by DEF orientation, for a RAM whose LEF has them on its bottom edge
PIN_SIDES = {"N": "south", "FN": "south", "S": "north", "FS": "north", "W": "east", "FE": "east", "E": "west", "FW": "west"}

# Orientations that each arrangement of a top's capture RAMs allows, and how the check names them
ARRANGED = {"stacked": ({"N"}, "R0 with its pins down"), "side": ({"W", "E"}, "R90 or R270 with its pins to the side")}


def facing_room(box, side, core):
    """The strip of two rows in front of a RAM's pin edge, and the room to the core's edge there."""
    depth = 2 * 3.78
    if side == "south":
        return (box[0], box[1] - depth, box[2], box[1]), box[1] - core[1]
    if side == "north":
        return (box[0], box[3], box[2], box[3] + depth), core[3] + 3.78 - box[3]
    if side == "east":
        return (box[2], box[1], box[2] + depth, box[3]), core[2] - box[2]
    return (box[0] - depth, box[1], box[0], box[3]), box[0] - core[0]


def check_macros(checks, design, sizes, pins, settings, level, core, partition_spans):
    rams = sorted(name for name, (master, _) in design.components.items() if master == settings["ram_master"])
    expected = 2 if level == PARTITION else 8
    checks.expect(len(rams) == expected, f"{len(rams)} RAMs, {expected} expected")
    pin_edge = min(box[1] for boxes in pins[settings["ram_master"]].values() for box in boxes)
    checks.expect(pin_edge < 1.0, "the RAM's LEF has its signal pins on its bottom edge")
    arrangement = settings.get("pair_arrangement", "stacked")
    allowed, wanted = ARRANGED["stacked" if level == PARTITION else arrangement]
    boxes = {name: box_of(design, sizes, name) for name in rams}
    for name in rams:
        orient = design.components[name][1][2]
        box = boxes[name]
        side = PIN_SIDES.get(orient, "south")
        checks.expect(orient in allowed, f"{unescape(name)} in {wanted} (found {orient})")
        # The pin edge faces rows: two rows or more in front of it before the core edge or another macro.
        facing, room = facing_room(box, side, core)
        blocked = [other for other, other_box in boxes.items() if other != name and overlap(facing, other_box)]
        checks.expect(room >= 2 * 3.78 and not blocked,
                      f"{unescape(name)} faces rows of logic ({room:.1f} um to the core edge{', faces ' + unescape(blocked[0]) if blocked else ''})")
    if level == PARTITION:
        channel = float(settings["ram_east_channel"])
        east = [name for name in rams if abs(boxes[name][2] + channel - core[2]) < 0.5]
        checks.expect(len(east) == 2, f"both RAMs by the east edge, with a {channel:g} um routing channel")
        stacked = len({round(boxes[name][0], 2) for name in rams}) == 1
        top = max(boxes[name][3] for name in rams)
        checks.expect(stacked and core[3] + 3.78 - top <= float(settings["ram_top_band"]) + 3.78,
                      "RAMs stacked in the north-east corner")
    else:
        for name in rams:
            channel = int(re.search(r"(\d+)", unescape(name)).group(1))
            low, high = partition_spans[channel]
            checks.expect(low - 0.5 <= boxes[name][0] and boxes[name][2] <= high + 0.5,
                          f"{unescape(name)} over partition {channel}")
        check_pin_bands(checks, design, sizes, settings, boxes, partition_spans, arrangement)


def check_pin_bands(checks, design, sizes, settings, boxes, partition_spans, arrangement):
    """The bands of rows that a channel's RAM pins face are at least strip_band_min wide: under and
    between a stacked pair, or between a pair side by side, where both RAMs' pins face one band."""
    least = float(settings["strip_band_min"])
    top_of_partitions = max(box_of(design, sizes, name)[3] for name, (master, _) in design.components.items() if master == PARTITION)
    strip_bottom = min((row[1] for row in design.rows if row[1] > top_of_partitions), default=None)
    for channel, (low, high) in sorted(partition_spans.items()):
        pair = sorted((box for name, box in boxes.items() if low - 0.5 <= box[0] and box[2] <= high + 0.5), key=lambda box: (box[1], box[0]))
        if len(pair) != 2:
            checks.expect(False, f"channel {channel}: {len(pair)} capture RAMs over the partition, 2 expected")
            continue
        if arrangement == "side":
            left, right = sorted(pair)
            band = right[0] - left[2]
            checks.expect(band >= 2 * least - 1e-3, f"channel {channel}: shared pin band {band:.2f} um, at least {2 * least:.2f}")
        else:
            lower, upper = pair
            under = lower[1] - strip_bottom if strip_bottom is not None else -1.0
            between = upper[1] - lower[3]
            checks.expect(under >= least - 1e-3 and between >= least - 1e-3,
                          f"channel {channel}: pin bands {under:.2f} um under and {between:.2f} um between the RAMs, at least {least:.2f}")


def check_layers(checks, design, settings, level):
    top = LAYERS.index(settings["max_routing_layer"])
    high = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")
            and any(LAYERS.index(layer) > top for layer in pin["layers"])]
    checks.expect(not high, f"signal pins on {settings['max_routing_layer']} or lower ({len(high)} above)")
    supply_layer = "TopMetal1" if level == PARTITION else "TopMetal2"
    supply = {layer for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    checks.expect(supply == {supply_layer}, f"supply pins on {supply_layer} only (found {', '.join(sorted(supply)) or 'none'})")
    used = {shape[0] for shapes in design.special.values() for shape in shapes}
    if level == PARTITION:
        checks.expect("TopMetal2" not in used, "no partition supply wire on TopMetal2")
    checks.expect(all(net in design.special for net in ("VDD", "VSS")), "VDD and VSS have a grid")

    # TopMetal2 lines wider than 5 um that run side by side for over 50 um stay 5 um apart (TM2.bR).
    lines = [(width, x1, y1, x2, y2) for shapes in design.special.values()
             for layer, width, x1, y1, x2, y2 in shapes if layer == "TopMetal2"]
    close = 0
    for index, (width_a, *a) in enumerate(lines):
        for width_b, *b in lines[index + 1:]:
            if max(width_a, width_b) <= 5.0:
                continue
            if a[1] == a[3] and b[1] == b[3]:
                run = min(max(a[0], a[2]), max(b[0], b[2])) - max(min(a[0], a[2]), min(b[0], b[2]))
                gap = abs(a[1] - b[1]) - (width_a + width_b) / 2
            elif a[0] == a[2] and b[0] == b[2]:
                run = min(max(a[1], a[3]), max(b[1], b[3])) - max(min(a[1], a[3]), min(b[1], b[3]))
                gap = abs(a[0] - b[0]) - (width_a + width_b) / 2
            else:
                continue
            if run > 50.0 and gap < 5.0:
                close += 1
    checks.expect(close == 0, f"TopMetal2 lines over 5 um wide keep 5 um apart ({len(lines)} lines, {close} too close)")


def through_buffers(design, net, masters):
    """The loads of a net, seen through buffers and inverters."""
    loads = []
    for owner, pin in design.nets.get(net, []):
        if owner == "PIN":
            loads.append(("PIN", pin))
        elif re.match(r"sg13g2_(buf|inv|dlygate)", masters.get(owner, "")) and pin == "A":
            out = design.net_of_pin.get((owner, "X")) or design.net_of_pin.get((owner, "Y"))
            if out:
                loads += through_buffers(design, out, masters)
        elif pin not in OUTPUT_PINS:
            loads.append((owner, pin))
    return loads


def clock_root(design, masters, net, seen=None):
    seen = seen or set()
    if net in seen:
        return "loop"
    seen.add(net)
    for owner, pin in design.nets.get(net, []):
        if owner == "PIN" and design.pins.get(pin, {}).get("net") == net and pin in design.pins:
            if unescape(pin) in ("clk_dsp", "clk_ring", "clk_scan"):
                return unescape(pin)
    for owner, pin in design.nets.get(net, []):
        if owner == "PIN" or pin not in OUTPUT_PINS:
            continue
        master = masters[owner]
        if master.startswith("sg13g2_mux2"):
            roots = {clock_root(design, masters, design.net_of_pin.get((owner, side)), seen) for side in ("A0", "A1")}
            roots.discard("clk_scan")
            return roots.pop() if len(roots) == 1 else "mixed"
        if master.startswith("sg13g2_slgcp"):
            return clock_root(design, masters, design.net_of_pin.get((owner, "CLK")), seen)
        if re.match(r"sg13g2_(buf|inv)", master):
            return clock_root(design, masters, design.net_of_pin.get((owner, "A")), seen)
        return f"{unescape(owner)}/{pin}"
    return "none"


def check_scan(checks, design, settings, level):
    masters = {name: master for name, (master, _) in design.components.items()}
    scan_names = set(tcl_list(settings["scan_masters"])[1::2])
    # Spare flops (spare_*) have their clock, data and scan inputs tied, and stand on no chain.
    flops = {name for name, master in masters.items() if master in scan_names and not unescape(name).startswith("spare_")}
    plain = {name for name, master in masters.items() if master in set(tcl_list(settings["scan_masters"])[::2])}
    checks.expect(not plain, f"every flop is a scan flop ({len(plain)} plain)")
    # SCE must follow scan_en through buffers and pairs of inverters, so every flop loads SCD in shift.
    enable_nets, frontier = {}, [(design.pins[port]["net"], 0) for port in design.pins if unescape(port) == "scan_en"]
    while frontier:
        net, inverted = frontier.pop()
        if net is None or net in enable_nets:
            continue
        enable_nets[net] = inverted
        for owner, pin in design.nets.get(net, []):
            kind = re.match(r"sg13g2_(buf|inv)_", masters.get(owner, ""))
            if owner != "PIN" and pin == "A" and kind:
                output = "X" if kind.group(1) == "buf" else "Y"
                frontier.append((design.net_of_pin.get((owner, output)), inverted ^ (kind.group(1) == "inv")))
    loose = [name for name in flops if enable_nets.get(design.net_of_pin.get((name, "SCE"))) != 0]
    checks.expect(not loose, f"every scan flop's SCE follows scan_en ({len(loose)} do not)")
    sync = re.compile(settings["sync_first_stage"])
    chains_of = tcl_dict(settings["scan_chains_of"])
    covered, lengths, faults = collections.Counter(), {}, []
    for root, chains in chains_of.items():
        for chain in chains:
            port_in, port_out = f"scan_in\\[{chain}\\]", f"scan_out\\[{chain}\\]"
            if port_in not in design.pins:
                port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
            net, order = design.pins[port_in]["net"], []
            while True:
                loads = [load for load in through_buffers(design, net, masters) if load[1] == "SCD"]
                ends = [load for load in through_buffers(design, net, masters) if load == ("PIN", port_out)]
                if ends or not loads or len(order) > len(flops):
                    break
                flop = loads[0][0]
                order.append(flop)
                net = design.net_of_pin.get((flop, "Q"))
            if not ends:
                faults.append(f"chain {chain} does not reach {unescape(port_out)}")
                continue
            covered.update(order)
            lengths[chain] = len(order)
            roots = {clock_root(design, masters, design.net_of_pin.get((flop, "CLK"))) for flop in order}
            if roots != {root}:
                faults.append(f"chain {chain} on clock roots {sorted(roots)}, not {root} alone")
            if order and sync.search(unescape(order[-1])):
                faults.append(f"chain {chain} ends on the synchronizer stage {unescape(order[-1])}")
    missing = flops - set(covered)
    twice = [name for name, count in covered.items() if count > 1]
    checks.expect(not faults, f"chains reach their scan outputs on one clock root, none ending on a synchronizer's first stage{': ' + faults[0] if faults else ''}")
    checks.expect(not missing and not twice, f"every scan flop on exactly one chain ({len(missing)} on none, {len(twice)} on two)")
    if lengths:
        checks.expect(max(lengths.values()) - min(lengths.values()) <= max(2, 0.1 * max(lengths.values())) or level != PARTITION,
                      f"chain lengths {min(lengths.values())} to {max(lengths.values())}")
    if level != PARTITION:
        check_partition_chains(checks, design, masters)


def check_spares(checks, design, settings):
    """Every register of a spare group has a spare cell within spare_reach of it."""
    reach = float(settings["spare_reach"])
    groups = tcl_dict(settings["spare_groups"])
    spares = [where for name, (_, where) in design.components.items() if unescape(name).startswith("spare_") and where]
    for group, terms in groups.items():
        keep = [term for term in terms if not term.startswith("!")]
        drop = [term[1:] for term in terms if term.startswith("!")]
        registers = [where for name, (master, where) in design.components.items()
                     if where and master.startswith("sg13g2_sdf") and not unescape(name).startswith("spare_")
                     and matches(name, keep) and not matches(name, drop)]
        farthest = max((min(math.dist(register[:2], spare[:2]) for spare in spares) for register in registers), default=None)
        checks.expect(registers and farthest is not None and farthest <= reach,
                      f"{group}: a spare cell within {reach:.0f} um of each of its {len(registers)} registers"
                      f" (farthest {farthest if farthest is None else round(farthest, 1)} um)")


def check_partition_chains(checks, design, masters):
    """Chains 0 to 15 run from the top's pins straight through the partitions."""
    net_of = {(unescape(owner), unescape(pin)): net for (owner, pin), net in design.net_of_pin.items()}
    port = {unescape(name): name for name in design.pins}
    partitions = {int(re.search(r"(\d+)", unescape(name)).group(1)): unescape(name)
                  for name, master in masters.items() if master == PARTITION}
    broken = []
    for chain in range(16):
        channel, bit = divmod(chain, 4)
        loads = [(unescape(owner), unescape(pin)) for owner, pin in through_buffers(design, design.pins[port[f"scan_in[{chain}]"]]["net"], masters)]
        if (partitions.get(channel), f"scan_in[{bit}]") not in loads:
            broken.append(f"scan_in[{chain}]")
            continue
        out_net = net_of.get((partitions[channel], f"scan_out[{bit}]"))
        if out_net is None or ("PIN", port[f"scan_out[{chain}]"]) not in through_buffers(design, out_net, masters):
            broken.append(f"scan_out[{chain}]")
    checks.expect(not broken, f"partition chains 0 to 15 joined to the top's scan pins ({len(broken)} broken{': ' + broken[0] if broken else ''})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=[PARTITION, *BLOCK_TOPS])
    parser.add_argument("def_file")
    parser.add_argument("--partition-lef")
    parser.add_argument("--settings", default="flow")
    args = parser.parse_args()

    settings = read_settings([Path(args.settings, "block.tcl"), Path(args.settings, args.level, "config.tcl")])
    # The flow's trial arrangement comes from the environment, as the floorplan takes it.
    if args.level != PARTITION and os.environ.get("DEEP_PAIRS"):
        settings["pair_arrangement"] = os.environ["DEEP_PAIRS"]
    platform = os.environ.get("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
    sram = os.environ.get("SRAM_DIR", os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"))
    lefs = [Path(platform, "lef/sg13g2_stdcell.lef"), Path(sram, "lef", settings["ram_master"] + ".lef")]
    if args.partition_lef:
        lefs.append(Path(args.partition_lef))
    sizes, pins = read_sizes(lefs)
    settings["block_masters"] = {settings["ram_master"], PARTITION}

    design = Design(args.def_file)
    core = core_of(design)
    partition_spans = {}
    for name, (master, where) in design.components.items():
        if master == PARTITION:
            channel = int(re.search(r"(\d+)", unescape(name)).group(1))
            partition_spans[channel] = (where[0], where[0] + sizes[PARTITION][0])
    if args.level != PARTITION:
        settings["target_utilization"] = settings["strip_utilization"]

    checks = Checks()
    print(f"{args.level}: {args.def_file}")
    check_area(checks, design, sizes, settings, args.level, core)
    check_keepouts(checks, design, sizes, settings, core)
    check_pins(checks, design, settings, args.level, partition_spans)
    check_macros(checks, design, sizes, pins, settings, args.level, core, partition_spans)
    check_layers(checks, design, settings, args.level)
    check_scan(checks, design, settings, args.level)
    check_spares(checks, design, settings)
    if checks.faults:
        print(f"{args.level}: {len(checks.faults)} floorplan or scan faults")
        return 1
    print(f"{args.level}: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
