#!/usr/bin/env python3
"""Flat timing of the top with the four partitions linked in, in both modes at both corners.

Each partition pin has half the period on either side, counted from the partition's mean clock
arrival. We check that split on the flat design: a signal must reach every partition pin no later
than half a period after that mean, and no earlier than the mean itself.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import CannotRun, block_views, liberty, main_guard, run, table, verdict

HERE = Path(__file__).resolve().parent
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]


def read_result(path):
    figures, means, pins = {}, {}, []
    for line in path.read_text().splitlines():
        words = line.split("\t")
        try:
            if words[0] == "mean":
                means[words[1]] = float(words[3])
            elif words[0] == "pin":
                pins.append((words[1], words[2], words[3],
                             float(words[4]) if words[4] else None, float(words[5]) if words[5] else None))
            else:
                figures[words[0]] = float(words[1])
        except (IndexError, ValueError):
            raise CannotRun(f"unreadable line in {path}: {line}")
    for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "period"):
        if name not in figures:
            raise CannotRun(f"{path} has no {name}")
    if len(means) != 4:
        raise CannotRun(f"{path} gives the mean clock arrival of {len(means)} partitions, not 4")
    return figures, means, pins


def split_misses(figures, means, pins):
    """Partition pins that a signal reaches later than half a period after the partition's mean
    clock arrival, or earlier than that mean."""
    half = figures["period"] / 2
    misses, untimed, worst = [], [], None
    for partition, port, direction, latest, earliest in pins:
        if latest is None or earliest is None:
            untimed.append(f"{partition}/{port}")
            continue
        late = latest - means[partition] - half
        early = earliest - means[partition]
        side = "top" if direction == "input" else "partition"
        if late > 0:
            misses.append(f"{partition}/{port}: the {side} side takes {late:.4f} ns over half the period")
        if early < 0:
            misses.append(f"{partition}/{port}: arrives {-early:.4f} ns before the mean clock arrival")
        worst = late if worst is None else max(worst, late)
    return misses, untimed, worst


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--partition-spef")
    parser.add_argument("--constraints", default="constraints/mwanza_iqc")
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    partition, partition_spef, top, top_spef, estimated = block_views(args)

    faults, rows = [], []
    if estimated:
        faults.append("parasitics estimated from the placement: the extracted SPEF of " + " and ".join(estimated)
                      + " is missing, so these figures are no sign-off")
    for mode in MODES:
        for corner in CORNERS:
            result = args.work / f"{mode}_{corner}.tsv"
            result.unlink(missing_ok=True)
            environment = {"CHECK_MODE": mode, "CHECK_CORNER": corner,
                           "CHECK_LIBS": " ".join(map(str, liberty(corner))),
                           "CHECK_TOP_NETLIST": str(top), "CHECK_PARTITION_NETLIST": str(partition),
                           "CHECK_TOP_SPEF": str(top_spef), "CHECK_PARTITION_SPEF": str(partition_spef),
                           "CHECK_TREE": "0" if estimated else "1", "CHECK_RESULT": str(result),
                           "CHECK_CONSTRAINTS": args.constraints}
            run(args.tool.split() + [str(HERE / "flat_timing.tcl")], args.work / f"{mode}_{corner}.log",
                timeout=1800, env=environment)
            figures, means, pins = read_result(result)
            misses, untimed, worst = split_misses(figures, means, pins)
            ok = figures["setup_wns"] >= 0 and figures["hold_wns"] >= 0 and not misses and not untimed
            for name in ("setup", "hold"):
                if figures[f"{name}_wns"] < 0:
                    faults.append(f"{mode} {corner}: {name} WNS {figures[f'{name}_wns']:.3f} ns, TNS {figures[f'{name}_tns']:.3f} ns "
                                  f"(paths in {result.name}.{'max' if name == 'setup' else 'min'})")
            faults += [f"{mode} {corner}: {miss}" for miss in misses[:5]]
            if len(misses) > 5:
                faults.append(f"{mode} {corner}: and {len(misses) - 5} more partition pins off their half period")
            if untimed:
                faults.append(f"{mode} {corner}: {len(untimed)} partition pins have no arrival, first {untimed[0]}")
            rows.append([mode, corner, f"{figures['setup_wns']:.3f}", f"{figures['setup_tns']:.3f}",
                         f"{figures['hold_wns']:.3f}", f"{figures['hold_tns']:.3f}", len(pins),
                         len(misses), "-" if worst is None else f"{worst:+.3f}",
                         "estimate" if estimated and ok else ("pass" if ok else "FAIL")])

    table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "partition pins",
           "split misses", "worst over half", "result"], rows)
    return verdict("flat timing", faults)


if __name__ == "__main__":
    main_guard("flat timing", body)
