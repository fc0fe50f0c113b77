#!/usr/bin/env python3
"""Full-load power of a signed-off level by group and by unit, from its DEF and sign-off's power table."""

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

CLOCK_PORTS = ("clk_dsp", "clk_ring", "clk_scan")
GATE = re.compile(r"sg13g2_s?lgcp_")
FLOP = re.compile(r"sg13g2_s?df")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
IDLE = re.compile(r"sg13g2_(tie|fill|decap|antenna)")
REGIONAL = re.compile(r"^u_gate_[^.]*\.u_cell$")
TOGGLING, GATED, SCAN = range(3)
GROUPS = ["clock tree, toggling", "clock tree, behind leaf gates", "clock tree, scan clock only",
          "clock gates, regional", "clock gates, leaf", "flops, every cycle", "flops, behind leaf gates",
          "flops, no functional clock", "RAMs", "partitions", "data buffers and inverters", "other logic",
          "tie, fill, decap, antenna"]
KIND = dict(zip(GROUPS, ["clock"] * 5 + ["flops"] * 3 + ["macros"] * 2 + ["logic"] * 3))
NUMBER = r"\t(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"


def fail(message):
    sys.exit(f"power_groups: {message}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def lef_directions(paths):
    return {master: dict(re.findall(r"^\s*PIN (\S+)\s+DIRECTION (\w+)", body, re.M))
            for path in paths for master, body in re.findall(r"^MACRO (\S+)$(.*?)^END \1$", read(path), re.M | re.S)}


def read_def(path):
    text = read(path)

    def section(name):
        start, end = text.find(f"\n{name} "), text.find(f"\nEND {name}")
        return text[start:end] if 0 <= start < end else fail(f"{path}: no {name} section")

    design = re.search(r"^DESIGN (\S+) ;", text, re.M) or fail(f"{path}: no DESIGN line")
    masters = {name.replace("\\", ""): master
               for name, master in re.findall(r"^\s*- (\S+) (\S+)", section("COMPONENTS"), re.M)}
    ports = dict(re.findall(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION (\w+)", section("PINS"), re.M))
    nets = {}
    for chunk in re.split(r"\n\s*- ", section("NETS"))[1:]:
        head = re.split(r"\s\+\s|;", chunk, maxsplit=1)[0]
        nets[chunk.split(None, 1)[0]] = [(name.replace("\\", ""), pin)
                                         for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return design.group(1), masters, ports, nets


def read_power(path):
    lines = read(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}:1: not sign-off's instance table")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = re.fullmatch(r"([^\t]+)\t([^\t]+)" + NUMBER * 4, line)
        if not fields:
            fail(f"{path}:{number}: unreadable line {line!r}")
        rows[fields[1]] = (fields[2], [float(value) * 1e3 for value in fields.groups()[2:]])
    return rows


def reach(start, step, memo):
    """Endpoints reached from start, where step(cell) gives (endpoints, next cells)."""
    stack = [(start, False)]
    while stack:
        cell, expanded = stack.pop()
        if expanded:
            ends, following = step(cell)
            memo[cell] = frozenset(ends).union(*(memo[other] for other in following))
        elif cell not in memo:
            # An empty entry stands until the cell is expanded, so a loop ends here.
            memo[cell] = frozenset()
            stack.append((cell, True))
            stack.extend((other, False) for other in step(cell)[1] if other not in memo)
    return memo[start]


def majority(units, empty):
    counts = collections.Counter(units)
    return min(counts, key=lambda unit: (-counts[unit], unit)) if counts else empty


def columns(title, header, rows):
    text = [header] + [[f"{round(value, 3) or 0.0:.3f}" if isinstance(value, float) else str(value)
                        for value in row] for row in rows]
    widths = [max(len(row[index]) for row in text) for index in range(len(header))]
    lines = ["  ".join(value.ljust(widths[0]) if index == 0 else value.rjust(widths[index])
                       for index, value in enumerate(row)) for row in text]
    return [title, lines[0], "-" * len(lines[0])] + lines[1:] + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("run", type=Path, help="sign-off's run folder")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and macros, for pin directions")
    parser.add_argument("--config", help="sign-off's configuration, for the partitions' macro_mw")
    parser.add_argument("--out")
    args = parser.parse_args()

    # inputs
    design, masters, ports, nets = read_def(args.def_file)
    directions = lef_directions(args.lef)
    power = read_power(args.run / "power/instances.tsv")
    clocks_log = read(args.run / "power/clocks.log")
    report = json.loads(read(args.run / "report.json"))["figures"]
    partition_mw = tomllib.loads(read(args.config))["power"]["macro_mw"] if args.config else {}
    if unknown := sorted({master for master in masters.values() if master not in directions}):
        fail(f"no LEF gives the pins of {', '.join(unknown)}")
    if missing := sorted(set(masters) ^ set(power)):
        fail(f"{len(missing)} instances are in only one of the DEF and the power table, such as {missing[0]}")
    for name, master in masters.items():
        if not master.startswith(("sg13g2_", "RM_IHPSG13_")):
            if master not in partition_mw:
                fail(f"{name} ({master}) has no macro_mw in a configuration (--config)")
            power[name] = (master, [0.0, 0.0, 0.0, partition_mw[master]])

    # connectivity
    drivers, loads, port_nets = collections.defaultdict(list), {}, {}
    for net, pins in nets.items():
        loads[net] = []
        for name, pin in pins:
            if name == "PIN":
                port_nets[pin] = net
                if ports.get(pin) == "OUTPUT":
                    loads[net].append(("PIN", pin))
            elif pin not in directions[masters[name]]:
                fail(f"{masters[name]} has no pin {pin} (net {net})")
            elif directions[masters[name]][pin] == "OUTPUT":
                drivers[name].append(net)
            else:
                loads[net].append((name, pin))

    def is_sink(name, pin):
        return (FLOP.match(masters[name]) and pin == "CLK") or not masters[name].startswith("sg13g2_")

    # clock network
    # A cell takes the most active of its clock paths, and the scan clock is idle in function. Regional
    # gates count as open, so only a leaf gate marks what lies below it as gated. Some regional gates
    # stay shut through the workload's window, which the regions table shows.
    state, region, leaf_drivers = {}, {}, {}
    traced = [port for port in CLOCK_PORTS if port in port_nets]
    queue = collections.deque((port_nets[port], None, SCAN if port == "clk_scan" else TOGGLING, "(trunk)")
                              for port in traced)
    while queue:
        net, driver, rank, above = queue.popleft()
        for name, pin in loads[net]:
            if name == "PIN" or state.get(name, SCAN + 1) <= rank:
                continue
            if (FLOP.match(masters[name]) or GATE.match(masters[name])) and pin != "CLK":
                continue
            state[name], region[name] = rank, above
            if is_sink(name, pin):
                entry = leaf_drivers.setdefault(driver, [rank, set()])
                entry[0] = min(entry[0], rank)
                entry[1].add(name)
                continue
            below = max(rank, GATED) if GATE.match(masters[name]) and not REGIONAL.match(name) else rank
            queue.extend((out, name, below, name if REGIONAL.match(name) else above) for out in drivers[name])
    tree = {name for name in state if not FLOP.match(masters[name]) and masters[name].startswith("sg13g2_")}

    # groups
    def group_of(name):
        master = masters[name]
        if GATE.match(master):
            return GROUPS[3] if REGIONAL.match(name) else GROUPS[4]
        if name in tree:
            return GROUPS[state[name]]
        if FLOP.match(master):
            return GROUPS[5 + state.get(name, SCAN)]
        if not master.startswith("sg13g2_"):
            return GROUPS[8] if master.startswith("RM_IHPSG13_") else GROUPS[9]
        return GROUPS[10] if BUFFER.match(master) else GROUPS[12] if IDLE.match(master) else GROUPS[11]

    group = {name: group_of(name) for name in masters}
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in GROUPS + ["total"]}
    for name, (_, values) in power.items():
        for row in sums[group[name]], sums["total"]:
            row[:] = [row[0] + 1] + [old + new for old, new in zip(row[1:], values)]
    total, grouped = sums["total"][4], sum(sums[name][4] for name in GROUPS)
    if abs(grouped - total) > 1e-3 * total:
        fail(f"the groups add up to {grouped:.4f} mW, the table to {total:.4f} mW")
    if abs(total - report["power_mw"]) > 1e-3 * total:
        fail(f"the table gives {total:.4f} mW, report.json {report['power_mw']:.4f} mW")

    # units
    def own_unit(name):
        flat = "spares" if name.startswith("spare_") else design if FLOP.match(masters[name]) else name
        return name.split(".")[0] if "." in name else flat

    registered = tree | {name for name, master in masters.items()
                         if FLOP.match(master) or not master.startswith("sg13g2_")}

    def clock_step(name):
        loaded = [(load, pin) for net in drivers[name] for load, pin in loads[net] if load != "PIN"]
        return [load for load, pin in loaded if is_sink(load, pin)], [load for load, _ in loaded if load in tree]

    def data_step(name):
        loaded = [(load, pin) for net in drivers[name] for load, pin in loads[net]]
        return ([pin if load == "PIN" else load for load, pin in loaded if load == "PIN" or load in registered],
                [load for load, _ in loaded if load != "PIN" and load not in registered])

    unit, sinks, cones = {}, {}, {}
    for name in registered - tree:
        unit[name] = own_unit(name)
    for name in tree:
        unit[name] = majority((unit[sink] for sink in reach(name, clock_step, sinks)), own_unit(name))
    for name in set(masters) - registered:
        if "." in name or name.startswith("spare_"):
            unit[name] = own_unit(name)
        else:
            ends = reach(name, data_step, cones)
            unit[name] = majority((unit[end] for end in ends if end in unit), "(ports)" if ends else "(none)")

    # groups table
    out = [f"{design}: full-load power {total:.3f} mW from {args.run}/power/instances.tsv (report.json "
           f"{report['power_mw']:.3f} mW), clocks traced from {', '.join(traced)} in {args.def_file}.",
           "Gate classes by instance name: a regional gate is a u_gate_* wrapper in the level's own module and "
           "counts as open; every other gate is a leaf gate, and only a leaf gate marks the cells below it gated.",
           "Units by the first level of the instance name. A flat-named clock cell goes to the unit of most of its "
           "sinks, a flat-named data cell to the unit of most of the first registers it reaches forward, else "
           f"(ports) or (none). Flat flops belong to {design}, spare_* cells to spares.", ""]
    rows = [[name, count, *(["-"] * 3 if name == GROUPS[9] else [internal, switching, leakage]), subtotal,
             f"{100 * subtotal / total:.1f}"] for name, (count, internal, switching, leakage, subtotal) in sums.items()]
    out += columns("By group, in mW:", ["group", "cells", "internal", "switching", "leakage", "total", "share %"], rows)

    # sign-off's own classes
    classes = {words[2]: words[1] for words in map(str.split, clocks_log.splitlines())
               if words[:1] == ["GROUP"] and len(words) == 3}
    kinds = ["clock", "sequential", "combinational", "macro"]
    split = {name: dict.fromkeys(kinds, 0.0) for name in GROUPS}
    for name, (master, values) in power.items():
        kind = classes.get(name, "combinational") if master.startswith("sg13g2_") else "macro"
        split[group[name]][kind] += values[3]
    rows = [[name, *split[name].values()] for name in GROUPS if sums[name][0]]
    rows.append(["sign-off's figure"] + [float(report[f"{kind}_power_mw"]) for kind in kinds])
    for index, kind in enumerate(kinds, 1):
        if abs(sum(row[index] for row in rows[:-1]) - rows[-1][index]) > 1e-3 * total:
            fail(f"power/clocks.log's {kind} cells do not add up to report.json's {kind}_power_mw")
    out += columns("Sign-off's classes (power/clocks.log), in mW:", ["group"] + kinds, rows)

    # units and regions
    def breakdown(keys):
        table = collections.defaultdict(collections.Counter)
        for name, key in keys.items():
            table[key]["cells"] += 1
            table[key]["flop count"] += KIND[group[name]] == "flops"
            table[key][KIND[group[name]]] += power[name][1][3]
        return sorted(([key, counts["cells"], counts["flop count"]] + [float(counts[kind]) for kind in
                       ("flops", "clock", "logic", "macros")] + [sum(counts[kind] for kind in set(KIND.values()))]
                       for key, counts in table.items()), key=lambda row: (-row[-1], row[0]))

    header = ["cells", "flops", "flops mW", "clock mW", "logic mW", "macros mW", "total mW"]
    out += columns("By unit (clock holds the tree, muxes and gates, logic the data cells and ties):",
                   ["unit"] + header, breakdown(unit))
    out += columns("By regional gate (the clock cells and sinks below it):", ["region"] + header, breakdown(region))

    # tree sizes and leaf fanout
    counts, sizes = collections.Counter(), collections.Counter()
    for name in (name for name in tree if group[name] == GROUPS[TOGGLING]):
        counts[masters[name]] += 1
        sizes[masters[name]] += power[name][1][3]
    rows = [[master, counts[master], sizes[master], 1e3 * sizes[master] / counts[master]] for master in sorted(counts)]
    out += columns("Clock tree cells on the toggling branches:", ["master", "cells", "mW", "uW each"], rows)
    histogram = collections.defaultdict(lambda: [0, 0, 0, 0])
    for rank, driven in leaf_drivers.values():
        histogram[len(driven)][rank] += 1
        histogram[len(driven)][3] += len(driven)
    rows = [[fanout, *histogram[fanout]] for fanout in sorted(histogram)]
    out += columns("Leaf drivers (cells driving sinks' clock pins) by fanout:",
                   ["sinks", "toggling", "gated", "scan only", "sinks driven"], rows)

    if args.out:
        Path(args.out).write_text("\n".join(out))
    else:
        print("\n".join(out), end="")


if __name__ == "__main__":
    main()
