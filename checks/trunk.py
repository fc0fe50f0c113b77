#!/usr/bin/env python3
"""Trunk report: clk_dsp insertion delay and skew per region, and the idle-to-load power ratio.

Arrivals are measured on the flat design at the slow corner, so a partition's registers see the
top's branch to the partition pin plus the partition's own tree. Power comes from the testbench's
workload run on the RTL: the toggles of every register and clock gate output in the load and idle
windows are put on the same cells of the flat netlist, and the timer spreads them through the logic.
"""

import argparse
import collections
import json
import re
import shlex
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import CannotRun, RAM_MASTER, file_list, level_views, liberty, main_guard, need, run, table, verdict
from netlist import Netlist

HERE = Path(__file__).resolve().parent

# limits of the trunk and of idle power (Mwanza-IQC requirements, clocks and targets)
INSERTION_LIMIT = 5.1
PARTITION_SKEW_LIMIT = 0.6
BLOCK_SKEW_LIMIT = 0.8
IDLE_RATIO_LIMIT = 0.15

REGIONS = ["ch0", "ch1", "ch2", "ch3", "calib", "capture", "egress", "control"]
REGIONAL_GATE = re.compile(r"^u_gate_(\w+)\.u_cell$")
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


# clock arrivals

def read_arrivals(path):
    sinks, branches = [], {}
    for line in need(path, "arrival report").read_text().splitlines():
        words = line.split("\t")
        try:
            if words[0] == "sink":
                sinks.append((words[1], words[2], float(words[3]), float(words[4])))
            elif words[0] == "branch":
                branches[words[1]] = (float(words[2]), float(words[3]), float(words[4]))
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise CannotRun(f"unreadable line in {path}: {line}")
    if not sinks or len(branches) != 4:
        raise CannotRun(f"{path} has {len(sinks)} sinks and {len(branches)} partition branches")
    return sinks, branches


def region_of(top, pin):
    instance, clock_pin = pin.rsplit("/", 1)
    partition = re.match(r"u_channel(\d)/", pin)
    if partition:
        return f"ch{partition.group(1)}"
    gates = [match.group(1) for cell in top.clock_path(top.pin_net(instance, clock_pin))
             if (match := REGIONAL_GATE.match(cell))]
    return gates[0] if len(gates) == 1 else f"{len(gates)} regional gates"


# workload activity

def workload_run(args):
    """The testbench's workload run on the RTL, dumped to a VCD. Gives the VCD and the run's log."""
    work = args.work / "workload"
    work.mkdir(parents=True, exist_ok=True)
    listing = file_list(work, args.rtl, args.bench)
    vcd = work / "workload.vcd"
    vcd.unlink(missing_ok=True)
    command = shlex.split(args.simulator.format(files=listing, top=args.bench_top)) + shlex.split(args.dump.format(vcd=vcd))
    log = work / "workload.log"
    run(command + ["+test=workload"], log, timeout=3600, exit_codes=(0, 1))
    return vcd, log


def windows_of(log):
    figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)$", need(log, "workload log").read_text(), re.M))
    if re.search(r"^BENCH FAIL", log.read_text(), re.M):
        raise CannotRun(f"the workload run failed its own checks ({log}), so its activity is not trusted")
    try:
        return {window: (float(figures[start]), float(figures[end])) for window, (start, end) in WINDOWS.items()}
    except KeyError as missing:
        raise CannotRun(f"{log} gives no FIGURE {missing.args[0]}")


def vcd_activity(vcd, scope, wanted, windows):
    """Toggle density (per ns) and duty of each wanted signal bit in each window. The keys of
    wanted are dotted names under scope, with [bit] on vector bits."""
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    step, depth, path, signals = None, [], scope.split("."), collections.defaultdict(list)
    with open(need(vcd, "workload VCD"), errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                while "$end" not in line:
                    line += next(stream)
                match = re.search(r"(\d+)\s*(fs|ps|ns|us)", line)
                step = int(match.group(1)) * units[match.group(2)] if match else None
            elif words[0] == "$scope":
                depth.append(words[2])
            elif words[0] == "$upscope":
                depth.pop()
            elif words[0] == "$var" and depth[:len(path)] == path:
                base = ".".join(depth[len(path):] + [words[4]])
                bits = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                width = int(words[2])
                for index in range(width):
                    number = int(bits.group(2)) + index if bits else index
                    name = base if width == 1 and not bits else f"{base}[{number}]"
                    if name in wanted:
                        signals[words[3]].append((index, name))
            elif words[0] == "$enddefinitions":
                break
        if step is None:
            raise CannotRun(f"{vcd} has no time scale")
        found = {name for entries in signals.values() for _, name in entries}
        value = {}
        changed = {}
        toggles = {window: collections.Counter() for window in windows}
        high = {window: collections.Counter() for window in windows}
        last = max(end for _, end in windows.values())
        now = 0.0

        def settle(name, bit, since, until):
            if bit != "1":
                return
            for window, (start, end) in windows.items():
                overlap = min(until, end) - max(since, start)
                if overlap > 0:
                    high[window][name] += overlap

        for line in stream:
            if not line.strip():
                continue
            if line[0] == "#":
                now = int(line[1:]) * step
                if now > last:
                    break
                continue
            if line[0] == "b":
                bits, code = line[1:].split()
            elif line[0] in "01xz":
                bits, code = line[0], line[1:].strip()
            else:
                continue
            for index, name in signals.get(code, ()):
                bit = bits[-1 - index] if index < len(bits) else ("0" if bits[0] in "01" else bits[0])
                old = value.get(name)
                if old == bit:
                    continue
                if old is not None:
                    settle(name, old, changed[name], now)
                    if old in "01" and bit in "01":
                        for window, (start, end) in windows.items():
                            if start <= now < end:
                                toggles[window][name] += 1
                value[name] = bit
                changed[name] = now
    for name, bit in value.items():
        settle(name, bit, changed[name], last)
    return {window: {name: (toggles[window][name] / (end - start), high[window][name] / (end - start)) for name in found}
            for window, (start, end) in windows.items()}, found


def write_activity(work, windows, activity, cells_of, ports):
    for window in windows:
        with open(work / f"{window}.activity", "w") as out:
            for cell, name in cells_of.items():
                if name in activity[window]:
                    out.write("cell\t{}\t{:.6g}\t{:.6g}\n".format(cell, *activity[window][name]))
            for port in ports:
                if port in activity[window]:
                    out.write("port\t{}\t{:.6g}\t{:.6g}\n".format(port, *activity[window][port]))


def standard_cell_power(path):
    try:
        groups = json.loads(need(path, "power report").read_text())
        return (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]) * 1e3
    except (ValueError, KeyError) as problem:
        raise CannotRun(f"unreadable power report {path}: {problem}")


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--partition-spef")
    parser.add_argument("--workload-vcd", type=Path)
    parser.add_argument("--workload-log", type=Path)
    parser.add_argument("--simulator", help="command with {files} and {top}")
    parser.add_argument("--dump", help="options with {vcd}")
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--bench", nargs="*", default=[])
    parser.add_argument("--bench-top", default="mwanza_iqc_tb")
    parser.add_argument("--vcd-scope", default="mwanza_iqc_tb.dut")
    parser.add_argument("--constraints", default="constraints/mwanza_iqc")
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    faults = []
    partition, partition_spef, partition_estimate = level_views(args.tool, args.work, "iqc_channel", args.partition_def,
                                                                args.partition_spef)
    top, top_spef, top_estimate = level_views(args.tool, args.work, "mwanza_iqc", args.top_def, args.top_spef,
                                              args.partition_lef)
    estimated = partition_estimate or top_estimate
    partition_netlist = Netlist(partition, {RAM_MASTER: {"A_DOUT"}})
    partition_outputs = {port for port, (direction, _) in partition_netlist.ports.items() if direction == "output"}
    top_netlist = Netlist(top, {RAM_MASTER: {"A_DOUT"}, "iqc_channel": partition_outputs})

    # Registers and clock gates of the flat netlist by their RTL names
    windows, power_problem = {}, None
    try:
        if args.simulator:
            args.workload_vcd, args.workload_log = workload_run(args)
        if not args.workload_log or not args.workload_vcd:
            raise CannotRun("no workload run is given (VCD and log of the testbench's workload)")
        windows = windows_of(args.workload_log)
        cells_of = {}
        for prefix, netlist in [("", top_netlist)] + [(f"u_channel{channel}/", partition_netlist) for channel in range(4)]:
            rtl_prefix = prefix.replace("/", ".")
            for cell, master in netlist.cells.items():
                if re.match(r"sg13g2_(s?df|\w*lgcp)", master):
                    rtl = re.sub(r"\$_\w+$", "", cell)
                    cells_of[prefix + cell] = rtl_prefix + rtl + (".GCLK" if "lgcp" in master else "")
        ports = [bit for port, (direction, high) in top_netlist.ports.items() if direction == "input" and not port.startswith("clk_")
                 for bit in ([port] if high is None else [f"{port}[{index}]" for index in range(high + 1)])]
        activity, found = vcd_activity(args.workload_vcd, args.vcd_scope, set(cells_of.values()) | set(ports), windows)
        covered = sum(1 for name in cells_of.values() if name in found) / len(cells_of)
        if covered < 0.95:
            faults.append(f"only {covered:.1%} of registers and clock gates found in the workload VCD")
        write_activity(args.work, windows, activity, cells_of, ports)
    except CannotRun as problem:
        power_problem = str(problem)
        faults.append(f"idle power not measured: {problem}")

    # flat clock arrivals and power
    result = args.work / "trunk.tsv"
    result.unlink(missing_ok=True)
    environment = {"CHECK_MODE": "func", "CHECK_CORNER": "slow", "CHECK_LIBS": " ".join(map(str, liberty("slow"))),
                   "CHECK_TOP_NETLIST": str(top), "CHECK_PARTITION_NETLIST": str(partition),
                   "CHECK_TOP_SPEF": str(top_spef), "CHECK_PARTITION_SPEF": str(partition_spef),
                   "CHECK_TREE": "1", "CHECK_RESULT": str(result), "CHECK_CONSTRAINTS": args.constraints,
                   "CHECK_WINDOWS": "" if power_problem else " ".join(windows), "CHECK_ACTIVITY_DIR": str(args.work)}
    run(args.tool.split() + [str(HERE / "trunk.tcl")], args.work / "trunk.log", timeout=1800, env=environment)
    sinks, branches = read_arrivals(result)

    # regions
    by_region = collections.defaultdict(list)
    for pin, master, late, early in sinks:
        by_region[region_of(top_netlist, pin)].append((late, (late + early) / 2))
    strays = [region for region in by_region if region not in REGIONS]
    for region in strays:
        faults.append(f"{len(by_region[region])} clk_dsp sinks pass {region}")
    rows = []
    for region in REGIONS + strays:
        if region not in by_region:
            faults.append(f"no clk_dsp sinks found behind the {region} gate")
            continue
        lates = [late for late, _ in by_region[region]]
        means = [mean for _, mean in by_region[region]]
        skew = max(means) - min(means)
        branch = branches.get(f"u_channel{region[2:]}") if region.startswith("ch") else None
        limit = PARTITION_SKEW_LIMIT if branch else None
        ok = max(lates) <= INSERTION_LIMIT and (limit is None or skew <= limit)
        rows.append([region, len(lates), f"{branch[0]:.3f}" if branch else "-", f"{min(means):.3f}", f"{statistics.mean(means):.3f}",
                     f"{max(lates):.3f}", f"{skew:.3f}", f"{limit:.1f}" if limit else "-", "pass" if ok else "FAIL"])
        if max(lates) > INSERTION_LIMIT:
            faults.append(f"{region}: insertion delay {max(lates):.3f} ns, limit {INSERTION_LIMIT} ns")
        if limit and skew > limit:
            faults.append(f"{region}: skew {skew:.3f} ns within the partition, limit {limit} ns")
    every_late = [late for values in by_region.values() for late, _ in values]
    every_mean = [mean for values in by_region.values() for _, mean in values]
    block_skew = max(every_mean) - min(every_mean)
    rows.append(["block", len(every_late), "-", f"{min(every_mean):.3f}", f"{statistics.mean(every_mean):.3f}",
                 f"{max(every_late):.3f}", f"{block_skew:.3f}", f"{BLOCK_SKEW_LIMIT:.1f}",
                 "pass" if block_skew <= BLOCK_SKEW_LIMIT and max(every_late) <= INSERTION_LIMIT else "FAIL"])
    if block_skew > BLOCK_SKEW_LIMIT:
        faults.append(f"skew across the block {block_skew:.3f} ns, limit {BLOCK_SKEW_LIMIT} ns")
    print("clk_dsp at the slow corner, func mode" + (" (parasitics estimated from the placement)" if estimated else ""))
    table(["region", "sinks", "partition pin (ns)", "earliest (ns)", "mean (ns)", "insertion (ns)", "skew (ns)",
           "skew limit", "result"], rows)

    # idle power
    if not power_problem:
        power = {window: standard_cell_power(args.work / f"{window}.power.json") for window in windows}
        ratio = power["idle"] / power["load"]
        table(["window", "from (ns)", "to (ns)", "standard-cell power (mW)"],
              [[window, f"{windows[window][0]:.1f}", f"{windows[window][1]:.1f}", f"{power[window]:.3f}"] for window in windows])
        print(f"idle to full load: {ratio:.1%} (limit {IDLE_RATIO_LIMIT:.0%})")
        if ratio > IDLE_RATIO_LIMIT:
            faults.append(f"idle power is {ratio:.1%} of full load, limit {IDLE_RATIO_LIMIT:.0%}")
    return verdict("trunk", faults)


if __name__ == "__main__":
    main_guard("trunk", body)
