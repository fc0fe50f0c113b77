#!/usr/bin/env python3
"""Flat timing of the top with its four partitions linked in, each corner on its own extraction."""

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import CannotRun, block_views, layout_arguments, liberty, main_guard, need, run, table, verdict

HERE = Path(__file__).resolve().parent
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
WORST_SHOWN = 5


def read_result(path):
    figures, means, pins, failing = {}, {}, [], {"setup": [], "hold": []}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        try:
            if words[0] == "mean":
                means[words[1]] = float(words[3])
            elif words[0] == "pin":
                pins.append((words[1], words[2], words[3],
                             float(words[4]) if words[4] else None, float(words[5]) if words[5] else None))
            elif words[0] == "failing":
                failing[words[1]].append((float(words[2]), words[3]))
            else:
                figures[words[0]] = float(words[1])
        except (IndexError, KeyError, ValueError):
            raise CannotRun(f"unreadable line in {path}: {line}")
    for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "period"):
        if name not in figures:
            raise CannotRun(f"{path} has no {name}")
    if len(means) != 4:
        raise CannotRun(f"{path} gives the mean clock arrival of {len(means)} partitions, not 4")
    # The endpoint list must account for the worst slack that the timer reports.
    for side in ("setup", "hold"):
        if figures[f"{side}_wns"] < 0 and not failing[side]:
            raise CannotRun(f"{path} gives a negative {side} WNS but no failing endpoint")
    return figures, means, pins, failing


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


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


def session(args, views, mode, corner, period, extraction, name):
    """One mode at one corner on one extraction. A func session given a period must time clk_dsp
    at that period, or the constraints did not take it."""
    result = args.work / f"{name}.tsv"
    result.unlink(missing_ok=True)
    environment = {"CHECK_MODE": mode, "CHECK_CORNER": corner,
                   "CHECK_LIBS": " ".join(map(str, liberty(corner, args.top))), "CHECK_TOP": args.top,
                   "CHECK_TOP_NETLIST": str(views["top"]), "CHECK_PARTITION_NETLIST": str(views["partition"]),
                   "CHECK_TOP_SPEF": str(extraction[0]), "CHECK_PARTITION_SPEF": str(extraction[1]),
                   "CHECK_TREE": "0" if views["estimated"] else "1", "CHECK_RESULT": str(result),
                   "CHECK_CONSTRAINTS": args.constraints}
    if period:
        environment["CLK_DSP_PERIOD"] = period
    run(args.tool.split() + [str(HERE / "flat_timing.tcl")], args.work / f"{name}.log", timeout=1800, env=environment)
    figures, means, pins, failing = read_result(result)
    if mode == "func" and period and abs(figures["period"] - float(period)) > 0.0005:
        raise CannotRun(f"{result.name}: clk_dsp is timed at {figures['period']:.3f} ns, not at the {period} ns asked for")
    with open(args.work / f"{name}.failing", "w") as out:
        for side, ends in failing.items():
            for slack, endpoint in ends:
                out.write(f"{side}\t{slack:.4f}\t{endpoint}\n")
    return figures, means, pins, failing


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    layout_arguments(parser, "timed as a note")
    parser.add_argument("--periods", nargs="+", help="clk_dsp periods (ns) of func, else CLK_DSP_PERIOD or the SDC's own")
    parser.add_argument("--constraints", help="folder of the top's SDC files, constraints/TOP unless given")
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    args.constraints = args.constraints or f"constraints/{args.top}"

    args.work.mkdir(parents=True, exist_ok=True)
    periods = args.periods or [os.environ.get("CLK_DSP_PERIOD")]
    for period in periods:
        try:
            if period is not None and float(period) <= 0:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{period} is no clk_dsp period")
    partition, partition_spef, top, top_spef, estimated = block_views(args)
    views = {"top": top, "partition": partition, "estimated": estimated}

    faults, rows, notes, worst_ends = [], [], [], []
    if estimated:
        faults.append("parasitics estimated from the placement: the extracted SPEF of " + " and ".join(estimated)
                      + " is missing, so these figures are no sign-off")

    # Each corner reads its own extraction. The nominal one stands in only where a corner's is
    # missing, and that is a fault.
    nominal = (top_spef, partition_spef)
    extractions = {}
    for corner in CORNERS:
        own = (getattr(args, f"top_{corner}_spef"), getattr(args, f"partition_{corner}_spef"))
        if estimated:
            extractions[corner] = (nominal, "estimate")
        elif all(own):
            extractions[corner] = ((need(own[0], f"top {corner} SPEF"), need(own[1], f"partition {corner} SPEF")),
                                   f"{corner}")
        else:
            missing = [level for level, file in zip((args.top, "iqc_channel"), own) if not file]
            faults.append(f"{corner} corner: the extraction of that corner is missing for {' and '.join(missing)}, "
                          "so it is timed on the nominal one, which no level's final timing reads")
            extractions[corner] = (nominal, "nominal")

    for mode in MODES:
        # Shift times clk_scan alone, so it runs once whatever the clk_dsp period.
        for period in (periods if mode == "func" else periods[:1]):
            stem = mode if len(periods) == 1 or mode == "shift" else f"{mode}_{period}"
            for corner in CORNERS:
                name = f"{stem}_{corner}"
                extraction, kind = extractions[corner]
                figures, means, pins, failing = session(args, views, mode, corner, period, extraction, name)
                label = f"{mode} {corner}" if mode == "shift" or len(periods) == 1 else \
                    f"{mode} {figures['period']:.3f} ns {corner}"
                misses, untimed, worst = split_misses(figures, means, pins)
                ok = figures["setup_wns"] >= 0 and figures["hold_wns"] >= 0 and not misses and not untimed
                for side in ("setup", "hold"):
                    if figures[f"{side}_wns"] < 0:
                        faults.append(f"{label}: {side} WNS {figures[f'{side}_wns']:.3f} ns, "
                                      f"TNS {figures[f'{side}_tns']:.3f} ns on {count(len(failing[side]), 'endpoint')} "
                                      f"(paths in {name}.tsv.{'max' if side == 'setup' else 'min'}, "
                                      f"endpoints in {name}.failing)")
                        worst_ends += [(label, side, slack, end) for slack, end in failing[side][:WORST_SHOWN]]
                faults += [f"{label}: {miss}" for miss in misses[:5]]
                if len(misses) > 5:
                    faults.append(f"{label}: and {len(misses) - 5} more partition pins off their half period")
                if untimed:
                    faults.append(f"{label}: {len(untimed)} partition pins have no arrival, first {untimed[0]}")
                rows.append([mode, f"{figures['period']:.3f}", corner, kind,
                             f"{figures['setup_wns']:.3f}", f"{figures['setup_tns']:.3f}", len(failing["setup"]),
                             f"{figures['hold_wns']:.3f}", f"{figures['hold_tns']:.3f}", len(failing["hold"]),
                             len(pins), len(misses), "-" if worst is None else f"{worst:+.3f}",
                             "estimate" if estimated and ok else ("pass" if ok else "FAIL")])

                # the nominal reading, kept as a note
                if kind == corner:
                    noted, _, _, noted_failing = session(args, views, mode, corner, period, nominal, f"{name}_nominal")
                    notes.append([mode, f"{noted['period']:.3f}", corner, f"{noted['setup_wns']:.3f}",
                                  f"{noted['setup_tns']:.3f}", len(noted_failing["setup"]), f"{noted['hold_wns']:.3f}",
                                  f"{noted['setup_wns'] - figures['setup_wns']:+.3f}",
                                  f"{noted['hold_wns'] - figures['hold_wns']:+.3f}"])

    print("Flat block, each corner on its own extraction: slow on the maximum RC, fast on the minimum (ns)")
    table(["mode", "period", "corner", "extraction", "setup WNS", "setup TNS", "setup fails", "hold WNS", "hold TNS",
           "hold fails", "partition pins", "split misses", "worst over half", "result"], rows)
    if worst_ends:
        print("Worst failing endpoints")
        table(["session", "check", "slack", "endpoint"],
              [[label, side, f"{slack:.3f}", end] for label, side, slack, end in worst_ends])
    if notes:
        print("Note, not judged: the same sessions on the nominal extraction, which the levels' final timing reads")
        print("at neither corner. The last columns are the nominal reading less the corner's own.")
        table(["mode", "period", "corner", "setup WNS", "setup TNS", "setup fails", "hold WNS", "setup shift",
               "hold shift"], notes)
    return verdict("flat timing", faults)


if __name__ == "__main__":
    main_guard("flat timing", body)
