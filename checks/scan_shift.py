#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed or routed level.

We trace each chain in the level's netlist, then shift random bits through all chains at once in
Verilator, with test_mode and scan_en at 1 and the scan clock running, and expect every bit out of
a chain exactly its length later. Cell models come from the kit's Liberty at run time.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import (CannotRun, PLATFORM, SRAM, THREADS, level_lefs, main_guard, need, ram_masters, run, settings, table,
                    verdict)
from netlist import CLOCK_MUX, Netlist

HERE = Path(__file__).resolve().parent
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PARTITION_CHAINS = list(range(4))
TOP_CHAINS = list(range(20))
FLUSH = 64


def clock_tree(netlist, flop):
    """The clock mux or port at the root of a flop's clock."""
    root = netlist.clock_path(netlist.pin_net(flop, "CLK"))[-1]
    if root in netlist.cells and not CLOCK_MUX.match(netlist.cells[root]):
        return f"{root} (no clock root)"
    return root


def trace_chain(netlist, chain, scan_flops):
    """Walks a chain from its scan input to its scan output. Returns the flops and partitions passed."""
    start = f"scan_in[{chain}]"
    end = ("PORT", f"scan_out[{chain}]")
    net = netlist.net(start)
    order, partitions, faults = [], [], []
    for _ in range(len(scan_flops) + 4):
        loads = netlist.loads(net)
        nexts = [load for load in loads if load[1] == "SCD" or (netlist.cells.get(load[0]) == "iqc_channel" and load[1].startswith("scan_in["))]
        if end in loads:
            if nexts:
                faults.append(f"chain {chain} forks at its scan output")
            return order, partitions, faults
        if len(nexts) != 1:
            faults.append(f"chain {chain} has {len(nexts)} next stages after {order[-1] if order else start}")
            return order, partitions, faults
        cell, pin = nexts[0]
        if pin == "SCD":
            order.append(cell)
            net = netlist.pin_net(cell, "Q")
        else:
            partitions.append(f"{cell}.{pin}")
            net = netlist.pin_net(cell, pin.replace("scan_in", "scan_out"))
        if net is None:
            faults.append(f"chain {chain} stops at {cell}")
            return order, partitions, faults
    faults.append(f"chain {chain} loops")
    return order, partitions, faults


# simulation

def cell_models(work, rams):
    """Cell models from the slow Liberty, and empty RAMs: shift holds every RAM disabled."""
    models = work / "sg13g2_cells.v"
    ram = work / "sg13g2_ram.v"
    liberty = need(PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib", "cell Liberty")
    ram_liberties = [need(SRAM / f"lib/{master}_slow_1p08V_125C.lib", "RAM Liberty") for master in rams]
    script = (f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}; design -reset; "
              + "".join(f"read_liberty -lib {path}; " for path in ram_liberties) + f"write_verilog -noattr -blackboxes {ram}")
    run(["yosys", "-q", "-p", script], work / "cell_models.log", timeout=300, env={"TMPDIR": "/tmp"})
    text = models.read_text()
    if "module sg13g2_sdfrbpq_1" not in text or "module sg13g2_slgcp_1" in text:
        raise CannotRun("the cell models from Liberty lack the scan flop or already hold a clock gate")
    return [models, ram]


def simulate(work, level, netlists, models, chains, cycles, seed):
    build = work / f"obj_{level}"
    trace = work / f"{level}_trace.txt"
    defines = [f"+define+CHAINS={len(chains)}", f"+define+CYCLES={cycles}", f"+define+DUT={level}",
               f'+define+TRACE="{trace}"']
    if level != "iqc_channel":
        defines.append("+define+TOP_LEVEL")
    command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
               "--Mdir", str(build), "-j", str(THREADS), "-o", "scan_shift", *defines,
               str(HERE / "scan_shift_tb.sv"), str(HERE / "clock_gate_model.sv"), *map(str, models), *map(str, netlists)]
    run(command, work / f"{level}_build.log", timeout=3600)
    run([str(build / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+seed={seed}"],
        work / f"{level}_run.log", timeout=1800)
    lines = need(trace, "scan trace").read_text().split()
    if len(lines) != 2 * cycles:
        raise CannotRun(f"scan trace has {len(lines) // 2} of {cycles} cycles")
    bits = numpy.array([[int(bit) for bit in word] for word in lines], dtype=numpy.int8)
    # Bit strings are written MSB first.
    inputs = bits[0::2, ::-1]
    outputs = bits[1::2, ::-1]
    return inputs, outputs


def measured_delay(inputs, outputs, longest):
    """The one shift delay under which the output repeats the input, or None."""
    cycles = len(inputs)
    found = [delay for delay in range(0, min(longest + FLUSH, cycles - FLUSH))
             if numpy.array_equal(outputs[delay:], inputs[:cycles - delay])]
    return found[0] if len(found) == 1 else None


# checks of one level

def check_level(level, netlist, sync_first, faults, partition_lengths=None):
    # Spare flops have their inputs tied and stand on no chain.
    scan_flops = {cell for cell, master in netlist.cells.items() if SCAN_FLOP.match(master) and not cell.startswith("spare_")}
    rows, covered = {}, collections.Counter()
    top = level != "iqc_channel"
    for chain in TOP_CHAINS if top else PARTITION_CHAINS:
        known = len(faults)
        order, partitions, trace_faults = trace_chain(netlist, chain, scan_flops)
        faults += trace_faults
        covered.update(order)
        trees = sorted({clock_tree(netlist, flop) for flop in order})
        length = len(order)
        if top and chain < 16:
            channel, bit = divmod(chain, 4)
            if partitions != [f"u_channel{channel}.scan_in[{bit}]"] or order:
                faults.append(f"chain {chain} passes {partitions or 'no partition'} and {len(order)} top flops, "
                              f"not u_channel{channel} chain {bit} alone")
            length = partition_lengths[bit] if partition_lengths else None
            trees = [f"u_channel{channel} on {netlist.clock_path(netlist.pin_net(f'u_channel{channel}', 'clk_dsp'))[-1]}"]
        elif partitions:
            faults.append(f"chain {chain} crosses into {partitions[0]}")
        if len(trees) > 1:
            faults.append(f"chain {chain} crosses clock trees {', '.join(trees)}")
        if order and sync_first.search(order[-1]):
            faults.append(f"chain {chain} ends on the synchronizer's first stage {order[-1]}")
        rows[chain] = [length, ", ".join(trees) or "-", order[-1] if order else "-", len(faults) == known]
    twice = [flop for flop, count in covered.items() if count > 1]
    missing = scan_flops - set(covered)
    if twice or missing:
        faults.append(f"{level}: {len(missing)} scan flops on no chain, {len(twice)} on two")
    if not scan_flops:
        faults.append(f"{level}: no scan flops")
    return rows, len(scan_flops)


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--top", default="mwanza_iqc", help="top module of the top DEF")
    parser.add_argument("--partition-lef")
    parser.add_argument("--settings", default="flow/block.tcl")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    sync_first = re.compile(settings(args.settings)["sync_first_stage"])
    faults = []

    # netlists from the databases
    rams = ram_masters(args.top)
    levels = [("iqc_channel", need(args.partition_def, "partition DEF"), None)]
    if args.top_def:
        levels.append((args.top, need(args.top_def, "top DEF"), need(args.partition_lef, "partition LEF")))
    netlist_files = {}
    for level, def_file, partition_lef in levels:
        netlist_files[level] = args.work / f"{level}.v"
        lefs = " ".join(str(lef) for lef in level_lefs(partition_lef, args.top))
        run(["openroad", "-no_splash", "-threads", str(THREADS), "-exit", str(HERE / "write_netlist.tcl")],
            args.work / f"{level}_netlist.log", timeout=600,
            env={"CHECK_LEFS": lefs, "CHECK_DEF": str(def_file), "CHECK_NETLIST": str(netlist_files[level])})
    models = cell_models(args.work, rams)

    # chains in the netlists
    ram_outputs = {master: {"A_DOUT"} for master in rams}
    channel = Netlist(netlist_files["iqc_channel"], ram_outputs)
    results = []
    channel_rows, channel_flops = check_level("iqc_channel", channel, sync_first, faults)
    partition_lengths = [channel_rows[bit][0] for bit in range(4)]
    print(f"iqc_channel: {channel_flops} scan flops")
    inputs, outputs = simulate(args.work, "iqc_channel", [netlist_files["iqc_channel"]], models, PARTITION_CHAINS,
                               3 * max(partition_lengths) + FLUSH, args.seed)
    for chain, row in channel_rows.items():
        results.append(("iqc_channel", chain, *row, measured_delay(inputs[:, chain], outputs[:, chain], row[0])))

    if args.top_def:
        partition_outputs = {port for port, (direction, _) in channel.ports.items() if direction == "output"}
        top = Netlist(netlist_files[args.top], dict(ram_outputs, iqc_channel=partition_outputs))
        top_rows, top_flops = check_level(args.top, top, sync_first, faults, partition_lengths)
        print(f"{args.top}: {top_flops} scan flops of its own")
        longest = max(row[0] for row in top_rows.values())
        inputs, outputs = simulate(args.work, args.top, [netlist_files[args.top], netlist_files["iqc_channel"]],
                                   models, TOP_CHAINS, 3 * longest + FLUSH, args.seed)
        for chain, row in top_rows.items():
            results.append((args.top, chain, *row, measured_delay(inputs[:, chain], outputs[:, chain], row[0])))

    rows = []
    for level, chain, length, trees, last, sound, delay in results:
        ok = sound and delay is not None and delay == length
        rows.append([level, chain, length, "none" if delay is None else delay, trees, last, "pass" if ok else "FAIL"])
        if delay is None or delay != length:
            faults.append(f"{level} chain {chain}: {length} flops, bits came out after {delay if delay is not None else 'no single'} cycles")
    table(["level", "chain", "flops", "shift delay", "clock tree", "last flop", "result"], rows)
    return verdict("scan shift", faults)


if __name__ == "__main__":
    main_guard("scan shift", body)
