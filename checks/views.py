#!/usr/bin/env python3
"""Hand-off views of the block against its netlist and against flat timing.

The abstract's pins and the ports of every timing model must equal the netlist's ports, with the
same direction and width, and every signal pin must reach the edge of the outline. Then we time a
few ports of each interface twice with the same constraints at the slow corner: on the flat routed
block, and on the slow model alone. Setup and clock-to-output must agree within 5% or 20 ps,
whichever is larger. Given the clk_dsp period at which the models were written, both are timed at
it, and the slow model's minimum period of clk_dsp must not exceed it.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import CannotRun, block_views, liberty, main_guard, need, run, table, verdict

HERE = Path(__file__).resolve().parent
SHARE = 0.05
FLOOR = 0.020

# Ports sampled by interface. Inputs are measured by setup, outputs by clock-to-output. The adc and
# bf ports cover three of the four partitions, the scan ports the chains through a partition and
# the top's own chains on both clocks, and in shift the scan clock.
SAMPLES = [
    ("adc", "adc0_i[0]", "func", "clk_dsp"),
    ("adc", "adc1_q[11]", "func", "clk_dsp"),
    ("adc", "adc3_i[5]", "func", "clk_dsp"),
    ("bf", "bf0_i[0]", "func", "clk_dsp"),
    ("bf", "bf2_q[13]", "func", "clk_dsp"),
    ("bf", "bf3_valid", "func", "clk_dsp"),
    ("tone", "tone_ack", "func", "clk_dsp"),
    ("tone", "tone_sync", "func", "clk_dsp"),
    ("tone", "tone_req", "func", "clk_dsp"),
    ("ring", "ring_in[0]", "func", "clk_ring"),
    ("ring", "ring_in_valid", "func", "clk_ring"),
    ("ring", "ring_out[7]", "func", "clk_ring"),
    ("ring", "ring_out_valid", "func", "clk_ring"),
    ("scan", "scan_in[0]", "func", "clk_dsp"),
    ("scan", "scan_out[16]", "func", "clk_dsp"),
    ("scan", "scan_in[19]", "func", "clk_ring"),
    ("scan", "scan_out[19]", "func", "clk_ring"),
    ("scan", "scan_in[5]", "shift", "clk_scan"),
    ("scan", "scan_in[17]", "shift", "clk_scan"),
    ("scan", "scan_out[10]", "shift", "clk_scan"),
    ("scan", "scan_out[19]", "shift", "clk_scan"),
]

# Timing of the sampled ports, from the clock port
# Each sampled input gets zero delay, so its setup is the period less the slack, and each output's
# clock-to-output is its latest arrival from its clock's edge. Setup is read without the clock's
# uncertainty, which the chip adds to the model's figure in the same way.
MEASURE = r"""
set out [open $::env(CHECK_RESULT) w]
foreach {port clock kind} $::env(CHECK_SAMPLES) {
    set period [get_property [get_clocks $clock] period]
    if {$kind eq "setup"} {
        set_clock_uncertainty -setup 0 [get_clocks $clock]
        set_input_delay 0 -clock $clock [get_ports $port]
        set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max]
        set value [expr {[llength $paths] ? $period - [get_property [lindex $paths 0] slack] : "none"}]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
        set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
        set value [expr {[llength $paths] ? [get_property [lindex $paths 0] arrival] : "none"}]
    }
    puts $out "$port\t$clock\t$kind\t$value"
}
foreach clock [all_clocks] {
    puts $out "period\t[get_property $clock name]\tperiod\t[get_property $clock period]"
}
close $out
"""

MODEL = """
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_HARNESS)
link_design harness
set ::clock_tree_built 0
read_sdc $::env(CHECK_CONSTRAINTS)/$::env(CHECK_MODE).sdc
set_propagated_clock [all_clocks]
""" + MEASURE


def bit_range(indices, name):
    """(msb, lsb) of a bus whose bits are given, or None for a single bit."""
    if indices == [None]:
        return None
    if None in indices:
        raise CannotRun(f"{name} is both a bus and a single bit")
    if sorted(indices) != list(range(min(indices), max(indices) + 1)):
        return ("gap", tuple(sorted(indices)))
    return (max(indices), min(indices))


def netlist_ports(path, module):
    """{port: (direction, (msb, lsb) or None)} of one module of a Verilog netlist."""
    text = need(path, "netlist").read_text()
    match = re.search(rf"^\s*module\s+\\?{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} has no module {module}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);",
                                              match.group(1), re.M):
        span = tuple(int(value) for value in re.findall(r"\d+", width)) if width else None
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            ports[name] = (direction, (max(span), min(span)) if span else None)
    if not ports:
        raise CannotRun(f"no ports in module {module} of {path}")
    return ports


def group_bits(bits, where):
    """{port: (direction, range)} from {bit name: direction}."""
    found = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        found.setdefault(base, [set(), []])
        found[base][0].add(direction)
        found[base][1].append(index)
    ports = {}
    for base, (directions, indices) in found.items():
        direction = directions.pop() if len(directions) == 1 else "mixed (" + " ".join(sorted(map(str, directions))) + ")"
        ports[base] = (direction, bit_range(indices, f"{where}: {base}"))
    return ports


def read_lef(path, macro):
    text = need(path, "LEF").read_text()
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} has no macro {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CannotRun(f"{path}: macro {macro} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"\bUSE\s+(\w+)", pin)
        rects = [tuple(float(value) for value in rect) for rect in
                 re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin)]
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1).upper() if use else "SIGNAL",
                      "layers": {layer for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S)
                                 for layer in re.findall(r"LAYER\s+(\S+)\s*;", port)}, "rects": rects}
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins,
            "obstructions": set(re.findall(r"LAYER\s+(\S+)\s*;", obstructions.group(1))) if obstructions else set()}


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"[^"]*"|([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;\n]*?)\s*;', re.S)


def read_liberty(path):
    """The cells of a Liberty file as nested groups: {kind, name, attributes, groups}."""
    text = need(path, "Liberty").read_text()
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        kind, args, close, attribute, value = match.groups()
        if kind:
            group = {"kind": kind, "name": args.strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif close:
            if len(stack) == 1:
                raise CannotRun(f"{path}: unbalanced braces")
            stack.pop()
        elif attribute:
            stack[-1]["attributes"].setdefault(attribute, value.strip('"'))
    if len(stack) != 1:
        raise CannotRun(f"{path}: a group is not closed")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise CannotRun(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_ports(path):
    library = read_liberty(path)
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cells, a block model has one")
    cell = cells[0]
    types = {group["name"]: group["attributes"] for group in library["groups"] + cell["groups"] if group["kind"] == "type"}
    bits, buses = {}, {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            bits[group["name"]] = group["attributes"].get("direction")
        elif group["kind"] == "bus":
            bus_type = types.get(group["attributes"].get("bus_type"))
            if not bus_type:
                raise CannotRun(f"{path}: bus {group['name']} has no type")
            high, low = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])), reverse=True)
            buses[group["name"]] = (group["attributes"].get("direction"), (high, low))
            for pin in group["groups"]:
                if pin["kind"] == "pin":
                    bits[pin["name"]] = pin["attributes"].get("direction") or group["attributes"].get("direction")
    ports = group_bits(bits, str(path))
    problems = []
    for name, (direction, span) in buses.items():
        if ports.get(name, (direction, span)) != (direction, span):
            problems.append(f"Liberty {Path(path).name}: bus {name} is {describe(span)}, its pins are {describe(ports[name][1])}")
        ports[name] = (direction, span)
    return cell["name"], ports, problems


def compare_ports(reference, view, label):
    faults = []
    for name in sorted(set(reference) - set(view)):
        faults.append(f"{label}: {name} is missing")
    for name in sorted(set(view) - set(reference)):
        faults.append(f"{label}: {name} is not a port of the netlist")
    for name in sorted(set(reference) & set(view)):
        (want_direction, want_span), (direction, span) = reference[name], view[name]
        if direction != want_direction:
            faults.append(f"{label}: {name} is {direction}, the netlist's is {want_direction}")
        if span != want_span:
            faults.append(f"{label}: {name} is {describe(span)}, the netlist's is {describe(want_span)}")
    return faults


def describe(span):
    if span is None:
        return "one bit"
    if span[0] == "gap":
        return f"bits {','.join(map(str, span[1]))}"
    return f"[{span[0]}:{span[1]}]"


def on_edge(rect, size):
    left, bottom, right, top = rect
    return min(left, bottom) <= 0.0 or right >= size[0] - 1e-6 or top >= size[1] - 1e-6


def check_lef(lef, netlist, physical, label):
    signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    faults = compare_ports({name: port for name, port in netlist.items() if port[0] != "inout"},
                           group_bits(signal, label), label)
    for name, pin in lef["pins"].items():
        if name in signal and not any(on_edge(rect, lef["size"]) for rect in pin["rects"]):
            faults.append(f"{label}: {name} does not reach the edge of the outline")
    if not {"POWER", "GROUND"} <= {pin["use"] for pin in supply.values()}:
        faults.append(f"{label}: no supply pin for power and ground")
    if physical is not None:
        wanted = {name for name, port in physical.items() if port[0] == "inout"}
        for name in sorted(wanted ^ set(supply)):
            faults.append(f"{label}: supply {name} is {'missing' if name in wanted else 'not an inout of the physical netlist'}")
    for name, pin in supply.items():
        covered = pin["layers"] & lef["obstructions"]
        if covered:
            faults.append(f"{label}: supply pin {name} lies under an obstruction on {' '.join(sorted(covered))}")
    layers = sorted({layer for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]})
    supply_layers = sorted({layer for pin in supply.values() for layer in pin["layers"]})
    return faults, [label, len(group_bits(signal, label)), " ".join(layers) or "-", " ".join(supply_layers) or "-",
                    " ".join(sorted(lef["obstructions"])) or "-"]


def without_driving_cells(source, folder):
    """Constraints without their driving cells. The project's SDCs that they source are read in
    their place from under folder, as the hand-off keeps them beside a level's own."""
    text = need(source, "constraints").read_text()
    text = re.sub(r"^[ \t]*set_driving_cell\b(?:[^\n]*\\\n)*[^\n]*$", "", text, flags=re.M)
    return re.sub(r"^[ \t]*source[ \t]+(constraints/\S+)[ \t]*$",
                  lambda match: without_driving_cells(Path(folder) / match.group(1), folder).rstrip("\n"), text, flags=re.M)


def harness(netlist, module, path):
    ports = [(name, port) for name, port in netlist.items() if port[0] != "inout"]
    lines = [f"module harness ({', '.join(name for name, _ in ports)});"]
    lines += [f"  {direction} {'' if span is None else f'[{span[0]}:{span[1]}] '}{name};" for name, (direction, span) in ports]
    lines.append(f"  {module} u_block ({', '.join(f'.{name}({name})' for name, _ in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def minimum_period(path, clock):
    """The larger of the rise and fall minimum_period of a clock pin in a timing model, or None."""
    text = need(path, "slow model").read_text()
    values = re.findall(rf'related_pin\s*:\s*"{clock}"\s*;\s*timing_type\s*:\s*minimum_period\s*;'
                        r'\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([\d.]+)"\s*\)\s*;?\s*\}'
                        r'\s*fall_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([\d.]+)"\s*\)', text)
    return max(float(value) for pair in values for value in pair) if values else None


def read_measures(path):
    found = {}
    for line in need(path, "timing result").read_text().splitlines():
        words = line.split("\t")
        if len(words) != 4:
            raise CannotRun(f"unreadable line in {path}: {line}")
        try:
            found[(words[0], words[1])] = None if words[3] == "none" else float(words[3])
        except ValueError:
            raise CannotRun(f"unreadable line in {path}: {line}")
    return found


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--module", default="mwanza_iqc")
    parser.add_argument("--netlist", required=True, help="the block's netlist, whose ports the views must have")
    parser.add_argument("--physical-netlist", help="the netlist with supply ports, for the abstract's supply pins")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="every timing model, for its ports")
    parser.add_argument("--model", required=True, help="the slow timing model, for the timing comparison")
    parser.add_argument("--ports", nargs="*", help="only these sampled ports")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--partition-spef")
    parser.add_argument("--constraints", default="constraints/mwanza_iqc")
    parser.add_argument("--period", help="clk_dsp period (ns) at which the models were written")
    args = parser.parse_args()
    args.top = args.module
    if args.period is not None:
        try:
            if float(args.period) <= 0:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{args.period} is no clk_dsp period")
    args.work.mkdir(parents=True, exist_ok=True)
    faults = []

    # ports of the views
    netlist = netlist_ports(args.netlist, args.module)
    physical = None
    if args.physical_netlist:
        physical = netlist_ports(args.physical_netlist, args.module)
        faults += compare_ports({name: port for name, port in netlist.items() if port[0] != "inout"},
                                {name: port for name, port in physical.items() if port[0] != "inout"},
                                f"physical netlist {Path(args.physical_netlist).name}")
    lef_faults, lef_row = check_lef(read_lef(args.lef, args.module), netlist, physical, f"LEF {Path(args.lef).name}")
    faults += lef_faults
    print(f"{args.module}: {len(netlist)} ports in {args.netlist}")
    table(["abstract", "signal ports", "signal pin layers", "supply pin layers", "obstructions"], [lef_row])
    rows = []
    for path in args.liberty:
        label = f"Liberty {Path(path).name}"
        cell, ports, found = liberty_ports(path)
        found += compare_ports({name: port for name, port in netlist.items() if port[0] != "inout"}, ports, label)
        if cell != args.module:
            found.append(f"{label}: the cell is {cell}, not {args.module}")
        rows.append([label, cell, len(ports), len(found), "pass" if not found else "FAIL"])
        faults += found
    rows.append([f"LEF {Path(args.lef).name}", args.module, lef_row[1], len(lef_faults), "pass" if not lef_faults else "FAIL"])
    table(["view", "cell", "ports", "faults", "result"], rows)

    # minimum period of the slow model
    if args.period is not None:
        minimum = minimum_period(args.model, "clk_dsp")
        if minimum is None:
            faults.append(f"the slow model {Path(args.model).name} gives clk_dsp no minimum_period")
            print(f"slow model: clk_dsp has no minimum_period, models written at {args.period} ns: FAIL")
        else:
            result = "pass" if minimum <= float(args.period) else "FAIL"
            if result == "FAIL":
                faults.append(f"the slow model's clk_dsp minimum period {minimum:.5f} ns is above the period of "
                              f"{args.period} ns at which it was written")
            print(f"slow model: clk_dsp minimum period {minimum:.5f} ns, written at {args.period} ns: {result}")

    # samples
    samples = [sample for sample in SAMPLES if not args.ports or sample[1] in args.ports]
    if args.ports:
        unknown = set(args.ports) - {sample[1] for sample in samples}
        if unknown:
            raise CannotRun(f"no sample named {' '.join(sorted(unknown))}")
    directions = {}
    for interface, port, mode, clock in samples:
        base = re.sub(r"\[\d+\]$", "", port)
        if base not in netlist or netlist[base][0] not in ("input", "output"):
            raise CannotRun(f"sampled port {port} is not an input or output of {args.netlist}")
        directions[port] = "setup" if netlist[base][0] == "input" else "output"

    # flat block and the model, one session each for every mode
    partition, partition_spef, top, top_spef, estimated = block_views(args)
    if estimated:
        faults.append("parasitics estimated from the placement: the extracted slow-corner SPEF of "
                      + " and ".join(estimated) + " is missing")
    constraints = args.work / "constraints"
    constraints.mkdir(exist_ok=True)
    harness(netlist, args.module, args.work / "harness.v")
    # Port delays count from the clock port on both sides, as the model's arcs do.
    (args.work / "flat.tcl").write_text(f"source {HERE / 'flat_load.tcl'}\n" + MEASURE)
    (args.work / "model.tcl").write_text(MODEL)
    measures = {}
    for mode in sorted({sample[2] for sample in samples}):
        (constraints / f"{mode}.sdc").write_text(without_driving_cells(Path(args.constraints) / f"{mode}.sdc", args.constraints))
        wanted = " ".join(f"{{{port}}} {clock} {directions[port]}" for _, port, sample_mode, clock in samples if sample_mode == mode)
        for side in ("flat", "model"):
            result = args.work / f"{side}_{mode}.tsv"
            result.unlink(missing_ok=True)
            environment = {"CHECK_MODE": mode, "CHECK_CORNER": "slow", "CHECK_SAMPLES": wanted, "CHECK_RESULT": str(result),
                           "CHECK_CONSTRAINTS": str(constraints), "CHECK_LIBS": " ".join(map(str, liberty("slow", args.top))),
                           "CHECK_TOP": args.top,
                           "CHECK_TOP_NETLIST": str(top), "CHECK_PARTITION_NETLIST": str(partition),
                           "CHECK_TOP_SPEF": str(top_spef), "CHECK_PARTITION_SPEF": str(partition_spef), "CHECK_TREE": "0",
                           "CHECK_MODEL": str(need(args.model, "slow model")), "CHECK_HARNESS": str(args.work / "harness.v")}
            if args.period is not None:
                environment["CLK_DSP_PERIOD"] = args.period
            run(args.tool.split() + [str(args.work / f"{side}.tcl")], args.work / f"{side}_{mode}.log", timeout=1800,
                env=environment)
            measures[(side, mode)] = read_measures(result)
            timed = measures[(side, mode)].get(("period", "clk_dsp"))
            if args.period is not None and mode == "func" and (timed is None or abs(timed - float(args.period)) > 0.0005):
                raise CannotRun(f"{result.name}: clk_dsp is timed at {timed} ns, not at the {args.period} ns asked for")

    # comparison
    rows = []
    for interface, port, mode, clock in samples:
        flat = measures[("flat", mode)].get((port, clock))
        model = measures[("model", mode)].get((port, clock))
        what = "setup" if directions[port] == "setup" else "clock to output"
        limit = max(SHARE * abs(flat), FLOOR) if flat is not None else None
        if flat is None or model is None:
            result = "FAIL"
            faults.append(f"{port}: no {what} path against {clock} in {mode} on the {'flat block' if flat is None else 'model'}")
        else:
            result = "pass" if abs(model - flat) <= limit else "FAIL"
            if result == "FAIL":
                faults.append(f"{port}: {what} against {clock} in {mode} is {model:.3f} ns in the model and {flat:.3f} ns flat, "
                              f"off by {model - flat:+.3f} ns, limit {limit:.3f} ns")
        rows.append([interface, port, mode, clock, what, "-" if flat is None else f"{flat:.3f}",
                     "-" if model is None else f"{model:.3f}", "-" if flat is None or model is None else f"{model - flat:+.3f}",
                     "-" if limit is None else f"{limit:.3f}", result])
    print(f"slow model {args.model} against flat timing at the slow corner (ns)")
    table(["interface", "port", "mode", "clock", "measure", "flat", "model", "difference", "limit", "result"], rows)
    return verdict("views", faults)


if __name__ == "__main__":
    main_guard("views", body)
