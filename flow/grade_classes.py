#!/usr/bin/env python3
"""Failing endpoints of a trial layout, classed by what their paths run through.

Reads the endpoint lists that flow/grade_paths.tcl writes for each view (the partition, the top on
the partition's views, and the flat block) and classes every endpoint under the margin by the
module path of its start and end points. Setup is taken at the slow corner and hold at the fast one.
The first class that fits wins, in this order: hold, port, partition boundary, RAM read, RAM input,
clock gate enable, reset, arithmetic (a path through an XOR or XNOR, that is through a sum), and
select and control. In a flat view, a failing endpoint that fails at neither level is marked as
seen by flat timing only.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

RAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
ADDER_CELL = re.compile(r"sg13g2_x(n)?or")
PARTITION = re.compile(r"^(u_channel\d+)/")
MINIMUM_PERIOD = re.compile(r'related_pin : "(\w+)";\s*timing_type : minimum_period;\s*'
                            r'rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)')
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\(", re.M)


def rtl_modules(root):
    """Instance name to module name, from the RTL's instantiations."""
    modules = {}
    for path in sorted(Path(root).rglob("*.sv")):
        for module, instance in INSTANCE.findall(path.read_text()):
            modules.setdefault(instance, module)
    return modules


def read_view(path):
    text = Path(path).read_text().splitlines()
    if not text or not text[0].startswith("# view"):
        sys.exit(f"{path}: no header line")
    header = text[0].split("\t")
    view = {"name": header[1], "period": float(header[3]), "ends": []}
    for number, line in enumerate(text[1:], 2):
        words = line.split("\t")
        if len(words) != 10:
            sys.exit(f"{path}:{number}: {len(words)} fields, 10 expected")
        side, corner, slack, start, start_owner, end, end_owner, start_clock, end_clock, stages = words
        view["ends"].append({
            "side": side, "corner": corner, "slack": float(slack), "start": start, "start_owner": start_owner,
            "end": end, "end_owner": end_owner, "start_clock": start_clock, "end_clock": end_clock,
            "stages": [tuple(stage.split("|")) for stage in stages.split(";") if stage]})
    return view


def register(pin):
    """Instance part of a pin name: the hierarchy and the flattened register name."""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit_of(pin, owner, level):
    """The first named unit that holds a pin, and the level it sits in."""
    partition = PARTITION.match(pin)
    inside = partition.group(1) if partition else None
    name = pin[partition.end():] if partition else pin
    if owner == "port":
        return inside, "port"
    if owner == "iqc_channel":
        return name.split("/")[0], "partition pin"
    if level == "iqc_channel":
        inside = "partition"
    tokens = re.findall(r"(?:^|\.)(u_\w+)", register(name))
    return inside, tokens[0] if tokens else "(own registers)"


def module_name(unit, modules):
    if unit in modules:
        return f"{modules[unit]} ({unit})"
    if re.match(r"u_coef_arbiter\d", unit):
        return f"coef_arbiter ({unit})"
    return unit


def classify(end, level, modules):
    start_side, start_unit = unit_of(end["start"], end["start_owner"], level)
    end_side, end_unit = unit_of(end["end"], end["end_owner"], level)
    start_name, end_name = module_name(start_unit, modules), module_name(end_unit, modules)
    route = start_name if start_name == end_name else f"{start_name} to {end_name}"

    if end["side"] == "hold":
        return f"hold: {route}"
    if end["start_owner"] == "port" or end["end_owner"] == "port":
        port = end["start"] if end["start_owner"] == "port" else end["end"]
        return "port: " + re.sub(r"\[\d+\]$", "", port.split("/")[-1])
    if "partition pin" in (start_unit, end_unit) or "partition pin" in (start_side, end_side):
        return f"partition boundary: {route}"
    if level == "flat" and start_side != end_side:
        return f"partition boundary: {route}"
    if end["start_owner"] == RAM_MASTER:
        return f"RAM read: {route}"
    if end["end_owner"] == RAM_MASTER:
        return f"RAM input: {route}"
    if CLOCK_GATE.match(end["end_owner"]):
        gate = register(end["end"]).rsplit(".", 1)[0]
        kind = "regional gate enable" if re.search(r"(^|/)u_gate_\w+$", gate) else "leaf gate enable"
        return f"{kind}: {route}"
    if end["end"].endswith("/RESET_B") or end["end"].endswith("/SET_B"):
        return f"reset: {route}"
    if any(ADDER_CELL.match(stage[1]) for stage in end["stages"]):
        return f"arithmetic: {end_name}" if start_name == end_name else f"arithmetic: {route}"
    return f"select and control: {route}"


def excerpt(end, count=4):
    """Start, end and the stages with the largest delays, in path order."""
    stages = end["stages"]
    keep = sorted(sorted(range(len(stages)), key=lambda index: -float(stages[index][2]))[:count])
    cells = ", ".join(f"{stages[index][1].replace('sg13g2_', '')} {float(stages[index][2]):.3f}" for index in keep)
    return (f"{end['slack']:+.3f} ns  {end['start']} -> {end['end']}  "
            f"({len(stages)} stage{'s' if len(stages) != 1 else ''}; largest: {cells})")


def local_name(pin):
    partition = PARTITION.match(pin)
    return pin[partition.end():] if partition else pin


def model_periods(path):
    """The minimum_period of every clock pin of a Liberty timing model."""
    text = Path(path).read_text()
    found = MINIMUM_PERIOD.findall(text)
    if not found:
        sys.exit(f"{path}: no minimum_period")
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+",
                        help="LEVEL=FILE[,FILE], where LEVEL is iqc_channel, mwanza_iqc or flat")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--margin", type=float, default=0.1)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--models", nargs="+", default=[], help="Liberty models whose minimum periods are listed")
    parser.add_argument("--summaries", nargs="+", default=[], help="final timing summaries of the levels")
    args = parser.parse_args()

    modules = rtl_modules(args.rtl)
    views = []
    for item in args.views:
        level, _, paths = item.partition("=")
        if level not in ("iqc_channel", "mwanza_iqc", "flat") or not paths:
            sys.exit(f"{item}: give LEVEL=FILE[,FILE]")
        parts = [read_view(path) for path in paths.split(",")]
        if len({(part["name"], part["period"]) for part in parts}) != 1:
            sys.exit(f"{item}: the files are of different views or periods")
        parts[0]["ends"] = [end for part in parts for end in part["ends"]]
        views.append((level, parts[0]))

    # endpoints that fail at either level, to find what only flat timing sees
    level_fails = {(end["side"], local_name(end["end"]))
                   for level, view in views if level != "flat" for end in view["ends"] if end["slack"] < 0}

    summary, rows, excerpts = [], [], []
    for level, view in views:
        ends = [end for end in view["ends"]
                if (end["side"], end["corner"]) in (("setup", "slow"), ("hold", "fast"))]
        for side, corner in (("setup", "slow"), ("hold", "fast")):
            chosen = [end for end in ends if end["side"] == side]
            failing = [end for end in chosen if end["slack"] < 0]
            worst = min((end["slack"] for end in chosen), default=None)
            summary.append([view["name"], f"{view['period']:.3f}", f"{side}, {corner}",
                            f"{worst:+.3f}" if worst is not None else f"over +{args.margin:.3f}",
                            f"{sum(end['slack'] for end in failing):.3f}", len(failing), len(chosen)])

        classes = defaultdict(list)
        for end in ends:
            name = classify(end, level, modules)
            if level == "flat" and end["slack"] < 0 and (end["side"], local_name(end["end"])) not in level_fails:
                name = f"flat only, {name}"
            classes[name].append(end)
        for name, members in sorted(classes.items(), key=lambda item: min(end["slack"] for end in item[1])):
            failing = [end for end in members if end["slack"] < 0]
            worst = min(members, key=lambda end: end["slack"])
            rows.append([view["name"], name, len(failing), len(members), f"{worst['slack']:+.3f}"])
            if failing or level != "flat":
                excerpts.append(f"{view['name']}, {name}:\n  {excerpt(worst)}")

    text = []
    for path in args.summaries:
        lines = [line for line in Path(path).read_text().splitlines() if line.startswith(("slack", "tns"))]
        if not lines:
            sys.exit(f"{path}: no slack lines")
        text += [f"Final timing, {path}", ""] + [f"  {line}" for line in lines] + [""]
    if args.models:
        rows_models = [[path, pin, value] for path in args.models for pin, value in model_periods(path)]
        text += ["Minimum periods of the timing models", "",
                 table(["model", "clock pin", "minimum_period (ns)"], rows_models), ""]
    text += ["Endpoints by view", "", table(
        ["view", "period (ns)", "check", "worst (ns)", "TNS (ns)", "failing", f"under +{args.margin:.2f}"], summary),
        "", "Classes", "", table(["view", "class", "failing", f"under +{args.margin:.2f}", "worst (ns)"], rows),
        "", "Worst path of each class at either level, and of each failing class of the flat block", ""] + excerpts
    args.out.write_text("\n".join(text) + "\n")
    print(args.out.read_text())


if __name__ == "__main__":
    main()
