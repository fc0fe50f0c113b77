#!/usr/bin/env python3
"""Trunk report: clock insertion and skew per region, clock gate enables and idle power."""

import argparse
import collections
import math
import re
import statistics
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import (CannotRun, PLATFORM, SRAM, THREADS, block_views, layout_arguments, liberty, main_guard, need,
                    ram_masters, run, settings, table, verdict)
from netlist import PASS_THROUGH, Netlist
import trunk_activity

HERE = Path(__file__).resolve().parent

# limits of the trunk and of idle power (Mwanza-IQC requirements, clocks and targets)
INSERTION_LIMIT = 5.1
PARTITION_SKEW_LIMIT = 0.6
BLOCK_SKEW_LIMIT = 0.8
IDLE_RATIO_LIMIT = 0.15
BLOCK_MEAN_WINDOW = 0.05
ANNOTATED_LEAST = 0.95

TRUNK_REGIONS = ["ch0", "ch1", "ch2", "ch3", "calib", "capture", "egress", "control"]
REGIONAL_GATE = re.compile(r"^u_gate_(\w+)\.u_cell$")
RING_ROOT = "u_root_mux_ring.u_cell"
MODE_CLOCK = {"func": "clk_dsp", "shift": "clk_scan"}
CORNER_NAME = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
CORNER_RC = {"slow": "maximum", "fast": "minimum", "typ": "nominal"}
POWER_CORNERS = ["typ", "slow"]


def corner_libraries(corner, top):
    if corner != "typ":
        return liberty(corner, top)
    return [need(PLATFORM / "lib/sg13g2_stdcell_typ_1p20V_25C.lib", "cell Liberty"),
            *[need(SRAM / f"lib/{ram}_typ_1p20V_25C.lib", "RAM Liberty") for ram in ram_masters(top)]]


# timer sessions

def read_session(path):
    found = {"sinks": [], "branches": {}, "annotated": {}, "power": collections.defaultdict(dict), "periods": {},
             "gates": {}}
    for line in need(path, "timer result").read_text().splitlines():
        words = line.split("\t")
        try:
            if words[0] == "sink":
                found["sinks"].append((words[1], words[2], words[3], float(words[4]), float(words[5])))
            elif words[0] == "branch":
                found["branches"][words[1]] = (float(words[2]), float(words[3]), float(words[4]))
            elif words[0] == "annotated":
                found["annotated"][words[1]] = (int(words[2]), int(words[3]))
            elif words[0] == "power":
                found["power"][words[1]][words[2]] = tuple(float(word) * 1e3 for word in words[3:7])
            elif words[0] == "period":
                found["periods"][words[1]] = float(words[2])
            elif words[0] == "gate":
                found["gates"][words[1]] = float(words[2])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise CannotRun(f"unreadable line in {path}: {line}")
    found["power"] = dict(found["power"])
    return found


def timer_session(args, views, mode, corner, period, windows, activity, arrivals=False, gates=False, tool=None,
                  script="trunk.tcl"):
    """One mode at one corner. func is timed at the clk_dsp period given, and must come out at it."""
    stem = mode if script == "trunk.tcl" else Path(script).stem
    name = f"{stem}_{corner}_{period}" if mode == "func" else f"{stem}_{corner}"
    result = args.work / f"{name}.tsv"
    result.unlink(missing_ok=True)
    environment = {"CHECK_MODE": mode, "CHECK_CORNER": corner,
                   "CHECK_LIBS": " ".join(map(str, corner_libraries(corner, args.top))), "CHECK_TOP": args.top,
                   "CHECK_TOP_NETLIST": str(views["top"]), "CHECK_PARTITION_NETLIST": str(views["partition"]),
                   "CHECK_TOP_SPEF": str(views["spef"][corner][0]), "CHECK_PARTITION_SPEF": str(views["spef"][corner][1]),
                   "CHECK_TREE": "1", "CHECK_RESULT": str(result), "CHECK_CONSTRAINTS": args.constraints,
                   "CHECK_ARRIVALS": "1" if arrivals else "0", "CHECK_GATES": "1" if gates else "0",
                   "CHECK_WINDOWS": " ".join(windows), "CHECK_ACTIVITY_DIR": str(activity or args.work),
                   "CHECK_RAM_MASTERS": " ".join(ram_masters(args.top)), "CLK_DSP_PERIOD": period}
    command = (tool or args.tool.split()) + [str(HERE / script)]
    run(command, args.work / f"{name}.log", timeout=1800, env=environment)
    found = read_session(result)
    if mode == "func":
        timed = found["periods"].get("clk_dsp")
        if timed is None or abs(timed - float(period)) > 0.0005:
            raise CannotRun(f"{result.name}: clk_dsp is timed at {timed} ns, not at the {period} ns asked for")
    missing = [window for window in windows if window not in found["power"]]
    if missing:
        raise CannotRun(f"{result.name} gives no power for the {' and '.join(missing)} window")
    return found


# regions

def region_of(top, partitions, pin):
    instance, clock_pin = pin.rsplit("/", 1)
    head = instance.split("/", 1)[0]
    if head in partitions:
        return f"ch{partitions.index(head)}"
    path = top.clock_path(top.pin_net(instance, clock_pin))
    gates = [match.group(1) for cell in path if (match := REGIONAL_GATE.match(cell))]
    if not gates and RING_ROOT in path:
        return "ring"
    return gates[0] if len(gates) == 1 else f"{len(gates)} regional gates"


def trunk_table(mode, corner, sinks, branches, regions, rams, faults):
    """One mode and corner: rows of regions and the block, with faults against the limits."""
    by_region = collections.defaultdict(list)
    for pin, late, early in sinks:
        by_region[regions[pin]].append((pin, late, early))
    strays = sorted(region for region in by_region if region not in TRUNK_REGIONS + ["ring"])
    for region in strays:
        faults.append(f"{mode} {corner}: {len(by_region[region])} sinks pass {region}")
    label = f"{mode} {corner}"
    rows, largest = [], None

    def row(region, entries, limit, branch):
        lates = [late for _, late, _ in entries]
        earlies = [early for _, _, early in entries]
        means = [(late + early) / 2 for _, late, early in entries]
        skew = max(means) - min(means)
        ok = max(lates) <= INSERTION_LIMIT and (limit is None or skew <= limit)
        ram_count = sum(1 for pin, _, _ in entries if pin in rams)
        rows.append([region, len(entries), ram_count, f"{branch[0]:.3f}" if branch else "-", f"{min(earlies):.3f}",
                     f"{max(lates):.3f}", f"{statistics.mean(means):.3f}", f"{skew:.3f}",
                     f"{limit:.1f}" if limit else "-", "pass" if ok else "FAIL"])
        if max(lates) > INSERTION_LIMIT:
            faults.append(f"{label} {region}: insertion delay {max(lates):.3f} ns, limit {INSERTION_LIMIT} ns")
        return skew

    for region in TRUNK_REGIONS + ["ring"] + strays:
        entries = by_region.get(region)
        if not entries:
            if region in TRUNK_REGIONS:
                faults.append(f"{label}: no sinks found behind the {region} gate")
            continue
        partition = region.startswith("ch")
        skew = row(region, entries, PARTITION_SKEW_LIMIT if partition else None,
                   branches.get(f"u_channel{region[2:]}") if partition else None)
        if partition and skew > PARTITION_SKEW_LIMIT:
            faults.append(f"{label} {region}: skew {skew:.3f} ns within the partition, limit {PARTITION_SKEW_LIMIT} ns")
        worst = max(entries, key=lambda entry: entry[1])
        if largest is None or worst[1] > largest[1]:
            largest = worst
    trunk = [entry for region in TRUNK_REGIONS for entry in by_region.get(region, [])]
    if trunk:
        block_skew = row("block", trunk, BLOCK_SKEW_LIMIT, None)
        if block_skew > BLOCK_SKEW_LIMIT:
            faults.append(f"{label}: skew across the block {block_skew:.3f} ns, limit {BLOCK_SKEW_LIMIT} ns")
    if "ring" in by_region and trunk:
        every = [(late + early) / 2 for _, late, early in trunk + by_region["ring"]]
        spread = max(every) - min(every)
    else:
        spread = None
    return rows, largest, spread


# clock gate enables

def enable_source(netlist, cell):
    """The master that drives a clock gate's enable, seen back through buffers and inverters."""
    net = netlist.pin_net(cell, "GATE")
    for _ in range(64):
        found = netlist.driver(net) if net else None
        if found is None:
            return None
        driver = found[0]
        if not PASS_THROUGH.match(netlist.cells[driver]):
            return netlist.cells[driver]
        net = netlist.pin_net(driver, "A")
    return None


def gate_unit(cell):
    """The partition or top unit of a clock gate."""
    return cell.split("/", 1)[0] if "/" in cell else cell.split(".", 1)[0]


def session_label(key):
    mode, corner, period = key
    return f"{mode} {corner} {float(period):.3f}" if mode == "func" else f"{mode} {corner}"


def gate_tables(sessions, keys, top_netlist, partition_netlist, partitions, regions_of, grade, faults):
    """Setup slack of the regional gates' enables, one row per region, and the worst leaf gate
    enable of each unit, in every session of keys. A gate whose enable the timer does not check
    must be tied to a constant."""
    cells = sorted(sessions[keys[0]]["gates"])
    for key in keys:
        if set(sessions[key]["gates"]) != set(cells):
            raise CannotRun(f"the {session_label(key)} session names other clock gates than the "
                            f"{session_label(keys[0])} session")
    if not cells:
        raise CannotRun("the timer finds no clock gate")
    tied = {}
    for cell in cells:
        netlist, local = (partition_netlist, cell.split("/", 1)[1]) if "/" in cell else (top_netlist, cell)
        tied[cell] = bool(re.match(r"sg13g2_tie", enable_source(netlist, local) or ""))
    for key in keys:
        for cell in cells:
            if math.isinf(sessions[key]["gates"][cell]) and not tied[cell]:
                faults.append(f"{session_label(key)}: the enable of {cell} has no setup check and is not tied")

    def slacks(group):
        values = []
        for key in keys:
            timed = [sessions[key]["gates"][cell] for cell in group if not math.isinf(sessions[key]["gates"][cell])]
            values.append(f"{min(timed):+.3f}" if timed else "tied" if all(tied[cell] for cell in group) else "none")
        return values

    def worst_at_grade(group):
        timed = [cell for cell in group if not math.isinf(sessions[grade]["gates"][cell])]
        return min(timed, key=lambda cell: sessions[grade]["gates"][cell]) if timed else "-"

    regional, leaves = [], collections.defaultdict(list)
    for cell in cells:
        match = REGIONAL_GATE.match(cell)
        if match:
            regional.append(match.group(1))
        else:
            leaves[gate_unit(cell)].append(cell)
    for region in TRUNK_REGIONS:
        if region not in regional:
            faults.append(f"no regional gate u_gate_{region}.u_cell")
    regional_rows = [[region, f"u_gate_{region}.u_cell", *slacks([f"u_gate_{region}.u_cell"])]
                     for region in TRUNK_REGIONS if region in regional]
    region_of_gate = {cell: regions_of(f"{cell}/CLK") for group in leaves.values() for cell in group}
    by_region = collections.defaultdict(list)
    for cell, region in region_of_gate.items():
        by_region[region].append(cell)
    order = TRUNK_REGIONS + sorted(set(by_region) - set(TRUNK_REGIONS))
    region_rows = [[region, len(by_region[region]), *slacks(by_region[region]), worst_at_grade(by_region[region])]
                   for region in order if region in by_region]
    unit_rows = []
    for unit in sorted(leaves, key=lambda name: (name in partitions, name)):
        group = leaves[unit]
        where = sorted({region_of_gate[cell] for cell in group})
        unit_rows.append([unit, len(group), " ".join(where), *slacks(group), worst_at_grade(group)])
    if not unit_rows:
        faults.append("no leaf clock gate found")
    return regional_rows, region_rows, unit_rows


# power

def total(power, region):
    return power.get(region, (0, 0, 0, 0))[3]


def standard_cells(power):
    return sum(values[3] for region, values in power.items() if not region.startswith("ram:"))


def macros(power):
    return sum(values[3] for region, values in power.items() if region.startswith("ram:"))


def power_rows(windows, corner, period, power, partitions):
    rows = []
    for window, (start, end) in windows.items():
        regions = power[window]
        rows.append([window, f"{start:.1f}", f"{end:.1f}", f"{float(period):.3f}", CORNER_NAME[corner],
                     f"{total(regions, 'top'):.3f}", *[f"{total(regions, partition):.3f}" for partition in partitions],
                     f"{standard_cells(regions):.3f}", f"{macros(regions):.3f}"])
    return rows


def stated_block_mean(path, stage):
    """The block mean in ns that a top's settings state for a stage, as one time or by stage."""
    reference = settings(path).get("mean_arrival_reference", "")
    words = reference.split()
    text = words[0] if len(words) == 1 else dict(zip(words[0::2], words[1::2])).get(stage)
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CannotRun(f"{path} states no block mean for {stage}: mean_arrival_reference {{{reference}}}")


def frequency(period):
    return f"{1000 / float(period):.0f} MHz"


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    layout_arguments(parser, "for the typical corner")
    parser.add_argument("--bench", nargs="*", default=[], help="testbench sources of the workload")
    parser.add_argument("--bench-top", default="mwanza_iqc_tb")
    parser.add_argument("--workload", default="+test=workload +seed=1")
    parser.add_argument("--open-timer", default="sta -no_init -no_splash -threads {threads} -exit")
    parser.add_argument("--define", nargs="*", default=[], help="defines of the workload's bench and RTL")
    parser.add_argument("--constraints", help="folder of the top's SDC files, constraints/TOP unless given")
    parser.add_argument("--block-mean", type=Path,
                        help="the top's layout settings, whose mean_arrival_reference states the block mean")
    parser.add_argument("--block-mean-stage", default="6_1_final", help="the layout stage of the top DEF")
    parser.add_argument("--periods", nargs="+", default=["6.667", "6.06"],
                        help="clk_dsp periods (ns) of the power and gate figures, the release's first")
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    started = time.monotonic()
    args.constraints = args.constraints or f"constraints/{args.top}"
    # A missing stated mean is reported once the figures are out.
    stated_mean, mean_problem = None, None
    if args.block_mean:
        try:
            stated_mean = stated_block_mean(args.block_mean, args.block_mean_stage)
        except CannotRun as problem:
            mean_problem = str(problem)
    for period in args.periods:
        try:
            if float(period) <= 0:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{period} is no clk_dsp period")
    periods, release, grade = args.periods, args.periods[0], args.periods[-1]
    args.work.mkdir(parents=True, exist_ok=True)
    faults = []
    partition, partition_spef, top, top_spef, estimated = block_views(args)
    spef = {"typ": (top_spef, partition_spef),
            "slow": (Path(args.top_slow_spef or top_spef), Path(args.partition_slow_spef or partition_spef)),
            "fast": (Path(args.top_fast_spef or top_spef), Path(args.partition_fast_spef or partition_spef))}
    nominal_only = {corner for corner in ("slow", "fast")
                    if not (getattr(args, f"top_{corner}_spef") and getattr(args, f"partition_{corner}_spef"))}
    for corner, files in spef.items():
        for file in files:
            need(file, f"{corner} parasitics")
    views = {"top": top, "partition": partition, "spef": spef}

    ram_outputs = {master: {"A_DOUT"} for master in ram_masters(args.top)}
    partition_netlist = Netlist(partition, ram_outputs)
    partition_outputs = {port for port, (direction, _) in partition_netlist.ports.items() if direction == "output"}
    top_netlist = Netlist(top, dict(ram_outputs, iqc_channel=partition_outputs))
    partitions = sorted(cell for cell, master in top_netlist.cells.items() if master == "iqc_channel")
    rams = {f"{cell}/A_CLK" for cell, master in top_netlist.cells.items() if master in ram_outputs}
    rams |= {f"{instance}/{cell}/A_CLK" for instance in partitions
             for cell, master in partition_netlist.cells.items() if master in ram_outputs}

    # activity of every net over the workload's windows, at each period
    windows, simulated, power_problem = {}, None, None
    try:
        if not args.bench:
            raise CannotRun("no testbench is given for the workload")
        bench = [need(source, "testbench source").resolve() for source in args.bench]
        runs, simulated = trunk_activity.simulate(args.work / "workload", [top, partition], bench, args.bench_top,
                                                  args.workload.split(), periods, ram_masters(args.top), args.define)
        for period, (period_windows, saifs) in runs.items():
            activity = trunk_activity.saif_activity(saifs, period_windows, [args.bench_top, "dut"], set(partitions))
            trunk_activity.write_activity(args.work / "workload" / period, activity)
            windows[period] = period_windows
    except CannotRun as problem:
        power_problem = str(problem)

    # Clock arrivals come from the release's period alone, and gate enables from every session but the
    # typical corner's. shift times clk_scan and runs once.
    sessions = {}
    for mode in MODE_CLOCK:
        for corner in ("slow", "fast"):
            for period in periods if mode == "func" else [release]:
                power_windows = list(windows.get(period, {})) if corner in POWER_CORNERS and mode == "func" else []
                sessions[mode, corner, period] = timer_session(args, views, mode, corner, period, power_windows,
                                                               args.work / "workload" / period,
                                                               arrivals=period == release, gates=True)
    if not power_problem:
        for period in periods:
            sessions["func", "typ", period] = timer_session(args, views, "func", "typ", period, list(windows[period]),
                                                            args.work / "workload" / period)
        open_timer = args.open_timer.format(threads=THREADS).split()
        open_power = timer_session(args, views, "func", "typ", release, ["load"], args.work / "workload" / release,
                                   tool=open_timer, script="trunk_open_power.tcl")["power"]
    trunk_sessions = {(mode, corner): sessions[mode, corner, release] for mode in MODE_CLOCK for corner in ("slow", "fast")}

    # regions of the sinks
    pins = {pin for found in trunk_sessions.values() for _, pin, *_ in found["sinks"]}
    regions = {pin: region_of(top_netlist, partitions, pin) for pin in pins}

    # header
    print("Trunk and idle power of the flat block: the top's netlist with the four partitions linked in.")
    print(f"Inputs: top DEF {args.top_def}, partition DEF {args.partition_def}, each level's netlist written from its DEF,")
    for corner in ("slow", "fast", "typ"):
        note = " (estimated from the placement)" if estimated else (
            " (nominal, the corner's own is missing)" if corner in nominal_only else "")
        print(f"  {CORNER_NAME[corner]}: SPEF {spef[corner][0]} and {spef[corner][1]}{note}")
    print(f"Workload: {' '.join(map(str, args.bench))} with {args.workload}, run on both netlists with cell models")
    print("  from the kit's Liberty and the kit's RAM model, without cell delays.")
    print("Insertion counts from the block's clock port (clk_dsp in func, clk_scan in shift) to the clock pin of every")
    print("flop and RAM, through the partition's own tree: its max is the latest late arrival with the SDC's 1.05 late")
    print("derate, its min the earliest early arrival with the 0.95 early derate. Skew is the spread of the mean of")
    print("early and late arrival, which is the arrival without derates. Partition pin is the late arrival there.")
    print("Sign-off's clock latency counts differently: the mean, not the largest, of that underated arrival, over the")
    print("top's own registers alone (no RAM and no partition register, since its top run sees each partition as one")
    print("Liberty cell), from the clock port, for the clock, mode and corner where the mean is largest.")

    # trunk tables
    largest = None
    for (mode, corner), found_session in trunk_sessions.items():
        sinks, branches = found_session["sinks"], found_session["branches"]
        clock = MODE_CLOCK[mode]
        chosen = [(pin, late, early) for name, pin, _, late, early in sinks if name == clock]
        if not chosen:
            faults.append(f"{mode} {corner}: no register is clocked by {clock}")
            continue
        found = {pin for pin, _, _ in chosen}
        for ram in sorted(rams - found):
            faults.append(f"{mode} {corner}: RAM clock pin {ram} is no {clock} sink")
        rows, worst, spread = trunk_table(mode, corner, chosen, branches, regions, rams, faults)
        print()
        print(f"{clock} in {mode} at the {corner} corner ({CORNER_NAME[corner]}, {CORNER_RC[corner]} RC)")
        table(["region", "sinks", "RAMs", "partition pin (ns)", "insertion min (ns)", "insertion max (ns)",
               "mean (ns)", "skew (ns)", "skew limit (ns)", "result"], rows)
        if spread is not None:
            print(f"The ring row is the clk_ring tree, which {clock} also drives in {mode}. The block row and its limit")
            print(f"cover the trunk alone: across both trees the arrivals spread {spread:.3f} ns, and shift.sdc cuts the")
            print("hold checks between them.")
        if worst and (largest is None or worst[1] > largest[0]):
            largest = (worst[1], mode, corner, worst[0])
    if largest:
        print(f"\nLargest insertion: {largest[0]:.3f} ns in {largest[1]} at the {largest[2]} corner, at {largest[3]}"
              f" (limit {INSERTION_LIMIT} ns).")

    # sign-off's clock latency, measured the same way here
    means = []
    for (mode, corner), found_session in trunk_sessions.items():
        own = collections.defaultdict(list)
        for clock, pin, master, late, early in found_session["sinks"]:
            if master not in ram_outputs and pin.split("/", 1)[0] not in partitions:
                own[clock].append((late + early) / 2)
        means += [(statistics.mean(values), clock, mode, corner) for clock, values in own.items()]
    if means:
        mean, clock, mode, corner = max(means)
        print(f"Sign-off's measure taken here: {mean:.3f} ns, the mean arrival of {clock} at the top's own registers"
              f" in {mode} at the {corner} corner.")

    # block mean against its stated window
    if args.block_mean:
        block = [(late + early) / 2 for clock, pin, master, late, early in trunk_sessions["func", "slow"]["sinks"]
                 if clock == "clk_dsp" and master not in ram_outputs]
        if not block:
            raise CannotRun("func slow: no clk_dsp register for the block mean")
        block_mean = statistics.mean(block)
        if stated_mean is None:
            print(f"Block mean: {block_mean:.3f} ns in func at the slow corner, with no stated value for"
                  f" {args.block_mean_stage} in {args.block_mean}.")
        else:
            off = block_mean - stated_mean
            print(f"Block mean: {block_mean:.3f} ns in func at the slow corner, stated {stated_mean:.3f} ns at"
                  f" {args.block_mean_stage} ({args.block_mean}), off by {off:+.3f} ns, window {BLOCK_MEAN_WINDOW} ns.")
        print(f"It is the mean arrival of clk_dsp from its port at the {len(block)} registers of the block, the"
              " partitions' included and the RAMs left out.")
        if stated_mean is not None and abs(off) > BLOCK_MEAN_WINDOW:
            faults.append(f"func slow: block mean {block_mean:.3f} ns is {off:+.3f} ns off the stated {stated_mean:.3f} ns,"
                          f" window {BLOCK_MEAN_WINDOW} ns")

    # RAM sinks
    arrivals = {(mode, corner): {pin: (late, early) for name, pin, _, late, early in found_session["sinks"]
                                 if name == MODE_CLOCK[mode]}
                for (mode, corner), found_session in trunk_sessions.items()}
    if rams:
        print("\nRAM clock pins, counted as sinks of their regions: early / late arrival (ns)")
        columns = [key for key in arrivals]
        ram_rows = [[ram, regions.get(ram, "-"), *[
            "{1:.3f} / {0:.3f}".format(*arrivals[key][ram]) if ram in arrivals[key] else "none" for key in columns]]
            for ram in sorted(rams)]
        table(["RAM clock pin", "region", *[f"{mode} {corner}" for mode, corner in columns]], ram_rows)

    # clock gate enables
    gate_keys = sorted((key for key in sessions if key[1] != "typ"),
                       key=lambda key: (list(MODE_CLOCK).index(key[0]), periods.index(key[2]), key[1] != "slow"))
    regional_rows, region_rows, unit_rows = gate_tables(sessions, gate_keys, top_netlist, partition_netlist, partitions,
                                                        lambda pin: region_of(top_netlist, partitions, pin),
                                                        ("func", "slow", grade), faults)
    columns = [session_label(key) for key in gate_keys]
    worst = f"worst at {session_label(('func', 'slow', grade))}"
    print("\nSetup slack (ns) of the clock gate enables, in func at each clk_dsp period and in shift, where clk_scan")
    print("runs at its own period, each on the corner's own extraction. Regional gates, one per region:")
    table(["region", "gate", *columns], regional_rows)
    if region_rows:
        print("Worst leaf gate enable in each region, by the regional gate that its clock passes:")
        table(["region", "gates", *columns, worst], region_rows)
    if unit_rows:
        print("Worst leaf gate enable of each unit:")
        table(["unit", "gates", "region", *columns, worst], unit_rows)

    # power
    if power_problem:
        for fault in faults:
            print(f"FAIL: {fault}")
        raise CannotRun(f"idle power not measured: {power_problem}")
    print("\nStandard-cell power (mW) over the workload's windows, with every net's toggles from that run at each")
    print("clk_dsp period, in func with the nominal parasitics at the typical corner and the maximum at the slow one.")
    print("Top is the top's own cells, each partition column its own cells, RAMs the RAM macros, which the ratio")
    print("leaves out.")
    power = {(corner, period): sessions["func", corner, period]["power"] for period in periods for corner in POWER_CORNERS}
    rows = [row for period in periods for corner in POWER_CORNERS
            for row in power_rows(windows[period], corner, period, power[corner, period], partitions)]
    table(["window", "from (ns)", "to (ns)", "period (ns)", "corner", "top",
           *[f"ch{index}" for index in range(len(partitions))], "standard cells", "RAMs"], rows)
    for period in periods:
        for corner in POWER_CORNERS:
            annotated, leaf_pins = sessions["func", corner, period]["annotated"].get("load", (0, 0))
            share = annotated / leaf_pins if leaf_pins else 0.0
            label = f"{CORNER_NAME[corner]} at {float(period):.3f} ns"
            if corner == "typ":
                print(f"Activity at {float(period):.3f} ns from the workload on {annotated} of {leaf_pins} leaf pins"
                      f" ({share:.1%}), the rest spread by the timer.")
            if share < ANNOTATED_LEAST:
                faults.append(f"{label}: activity on only {share:.1%} of the leaf pins, at least {ANNOTATED_LEAST:.0%}")
            load = standard_cells(power[corner, period]["load"])
            if load <= 0:
                raise CannotRun(f"{label}: no full-load power")
            ratio = standard_cells(power[corner, period]["idle"]) / load
            print(f"idle to full load at {CORNER_NAME[corner]}, {float(period):.3f} ns ({frequency(period)}):"
                  f" {ratio:.1%} (limit {IDLE_RATIO_LIMIT:.0%})")
            if ratio > IDLE_RATIO_LIMIT:
                faults.append(f"{label}: idle power is {ratio:.1%} of full load, limit {IDLE_RATIO_LIMIT:.0%}")

    print(f"\nFull load at the typical corner at {float(release):.3f} ns, the same activity in the open timer, which")
    print("adds each input pin's unconditional internal power group to its conditional ones in every state.")
    print("Sign-off's power figures count this way, and its top counts each partition at its own run's figure,")
    print("which takes channel 0's activity.")
    ours = power["typ", release]["load"]
    theirs = open_power["load"]
    comparison = []
    for region in ["top", *partitions]:
        comparison.append([region, f"{total(ours, region):.3f}", f"{total(theirs, region):.3f}",
                           f"{total(theirs, region) - total(ours, region):+.3f}"])
    comparison.append(["standard cells", f"{standard_cells(ours):.3f}", f"{standard_cells(theirs):.3f}",
                       f"{standard_cells(theirs) - standard_cells(ours):+.3f}"])
    comparison.append(["RAMs", f"{macros(ours):.3f}", f"{macros(theirs):.3f}", f"{macros(theirs) - macros(ours):+.3f}"])
    table(["region", "this check (mW)", "open timer (mW)", "difference (mW)"], comparison)
    if partitions:
        first = partitions[0]
        composed = (total(theirs, "top") + total(theirs, "ram:top")
                    + len(partitions) * (total(theirs, first) + total(theirs, f"ram:{first}")))
        print(f"Added up as sign-off's top adds it, the top's own cells and RAMs and {len(partitions)} times {first} with its")
        print(f"RAMs, the open timer's figure is {composed:.3f} mW, and {first} with its RAMs "
              f"{total(theirs, first) + total(theirs, f'ram:{first}'):.3f} mW.")

    if simulated:
        print(f"\nWorkload on the routed netlists: {simulated['build']:.0f} s to build, {simulated['runs']:.0f} s for"
              f" {5 * len(periods)} runs; the whole check took {time.monotonic() - started:.0f} s.")
    if mean_problem:
        for fault in faults:
            print(f"FAIL: {fault}")
        raise CannotRun(f"block mean not judged: {mean_problem}")
    return verdict("trunk", faults)


if __name__ == "__main__":
    main_guard("trunk", body)
