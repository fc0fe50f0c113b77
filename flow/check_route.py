#!/usr/bin/env python3
"""Holds a routed level to the flow's bar: every endpoint constrained, every constraint matching
something, legal placement, connected supplies, every net routed, and no router violation or
negative slack that signoff/pending does not list.

    check_route.py LEVEL RESULTS [--pending signoff/pending] [--eco]

With --eco, RESULTS holds a metal-only ECO on a routed level (flow/eco_metal.tcl): its stage must
also have added, removed and moved no cell, and left no antenna violation.

Exits 1 if anything fails, and names every failure.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
STAGE_LOGS = ["4_1_cts", "5_1_grt", "5_2_route", "6_1_final", "6_2_timing_func", "6_2_timing_shift"]
ECO_STAGE_LOGS = ["7_eco", "6_2_timing_func", "6_2_timing_shift"]
ECO_COUNTS = ["cells_added", "cells_moved", "router_violations", "wiring_faults", "unrouted_nets"]
CONGESTION_TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)$", re.M)
UNMATCHED = re.compile(r"^\[WARNING \S+\] (.* not found\.|.* does nothing: .*)$", re.M)


def route_totals(log):
    """Overflow in tracks of each full global route in a stage log, from its congestion tables in
    order: the first route's first, the final route's last. Incremental routes print no table."""
    return [int(total) for total in CONGESTION_TOTAL.findall(log.read_text(errors="replace"))]


def pending_keys(path):
    if not path.is_file():
        return []
    keys = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check, item):
    wanted = f"{level}:{check}:{item}"
    for key in keys:
        parts = key.split(":")
        if len(parts) == 2 and fnmatch.fnmatchcase(level, parts[0]) and parts[1] == check:
            return True
        if len(parts) == 3 and fnmatch.fnmatchcase(wanted, key):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("results", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--eco", action="store_true")
    args = parser.parse_args()
    keys = pending_keys(args.pending)
    failures = []
    notes = []

    # constraints that match nothing, in every stage that read them
    for stage in ECO_STAGE_LOGS if args.eco else STAGE_LOGS:
        log = args.results / "logs" / f"{stage}.log"
        if not log.is_file():
            failures.append(f"{stage}: no log, so the stage did not run")
            continue
        for match in UNMATCHED.finditer(log.read_text(errors="replace")):
            failures.append(f"{stage}: a constraint matches nothing: {match.group(1)}")

    # overflow of the full global routes, against the adjusted layer capacities. The final route, of
    # the repaired netlist with its diodes, gives the guides that detailed routing follows, and must
    # fit. The first one, of the placed netlist, only gives repair its estimates, and is reported.
    log = args.results / "logs" / "5_1_grt.log"
    if log.is_file() and not args.eco:
        totals = route_totals(log)
        if len(totals) < 2:
            failures.append(f"5_1_grt: {len(totals)} congestion reports where the first and the final global route give two")
        else:
            print(f"first global route: {totals[0]} tracks of overflow")
            print(f"final global route: {totals[-1]} tracks of overflow")
            if totals[-1]:
                message = f"5_1_grt: the final global route overflows by {totals[-1]} tracks"
                (notes if "global_route_overflow" in keys else failures).append(message)

    # timing, supplies, placement and wiring of the final database
    for mode in MODES:
        path = args.results / "reports" / f"6_final_{mode}.summary"
        if not path.is_file():
            failures.append(f"{mode}: no final timing summary")
            continue
        text = path.read_text()
        for side, corner, value in re.findall(r"^slack (setup|hold) \S+ (\S+) (\S+)$", text, re.M):
            item = f"{side}/{mode}/{corner}"
            if value == "none":
                failures.append(f"{item}: no path was timed")
            elif float(value) < 0:
                message = f"{item}: slack {float(value):+.3f} ns"
                (notes if listed(keys, args.level, "slack", item) else failures).append(message)
        counts = dict(re.findall(r"^(unconstrained_endpoints|unconnected_supply_pins|placement_faults) (\d+)", text, re.M))
        for name in ("unconstrained_endpoints", "unconnected_supply_pins", "placement_faults"):
            if name not in counts:
                failures.append(f"{mode}: {name} was not reported")
            elif int(counts[name]):
                failures.append(f"{mode}: {counts[name]} {name.replace('_', ' ')}")
        for supply, fault in re.findall(r"^grid_faults (\S+) (\d+)", text, re.M):
            if int(fault):
                failures.append(f"{mode}: {supply} fails the power grid check")
        unrouted = re.search(r"^unrouted_nets (\d+)(.*)$", text, re.M)
        if not unrouted:
            failures.append(f"{mode}: unrouted nets were not reported")
        elif int(unrouted.group(1)):
            failures.append(f"{mode}: {unrouted.group(1)} unrouted nets, such as{unrouted.group(2)}")

    # the ECO's own counts, and antennas on its new wires
    if args.eco:
        path = args.results / "reports" / "7_eco.summary"
        counts = dict(re.findall(r"^(\w+) (\d+)$", path.read_text(), re.M)) if path.is_file() else {}
        for name in ECO_COUNTS:
            if name not in counts:
                failures.append(f"7_eco: {name} was not reported")
            elif int(counts[name]):
                failures.append(f"7_eco: {counts[name]} {name.replace('_', ' ')}")
        if "nets_routed" in counts:
            print(f"ECO: {counts.get('spares_used', '?')} spares used, {counts['nets_routed']} nets routed")
        antenna = args.results / "reports" / "7_eco.antenna.rpt"
        log = args.results / "logs" / "7_eco.log"
        found = re.findall(r"Found (\d+) net violations", log.read_text(errors="replace")) if log.is_file() else []
        if not antenna.is_file() or not found:
            failures.append("7_eco: no antenna check of the ECO's wires")
        elif int(found[-1]) or antenna.read_text().strip():
            failures.append(f"7_eco: {found[-1]} nets break the antenna rule")

    # router violations
    drc = args.results / "reports" / ("7_eco.drc.rpt" if args.eco else "5_2_route.drc.rpt")
    if not drc.is_file():
        failures.append("no router violation report")
    else:
        rules = re.findall(r"^violation type: (.+)$", drc.read_text(), re.M)
        for rule in sorted(set(rules)):
            count = rules.count(rule)
            message = f"router: {count} {rule} violations"
            (notes if listed(keys, args.level, "routing", f"rules/{rule}") else failures).append(message)

    for line in notes:
        print(f"pending: {line}")
    for line in failures:
        print(f"FAIL: {line}")
    print(f"{args.level}: {'routed layout fails the flow bar' if failures else 'routed layout meets the flow bar'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
