#!/usr/bin/env python3
"""Supply capacitance and leakage of the decap cells placed in a DEF."""

import argparse
import collections
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

FREQUENCY = 1e6
CORNERS = [
    ("typ", "mos_tt", 1.2, 25, "sg13g2_stdcell_typ_1p20V_25C.lib"),
    ("slow", "mos_ss", 1.08, 125, "sg13g2_stdcell_slow_1p08V_125C.lib"),
]
POWER_UNITS = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}


class Failure(Exception):
    pass


def count_decaps(def_path):
    counts = collections.Counter()
    inside = False
    seen = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = seen = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-" and "decap" in fields[2]:
                    counts[fields[2]] += 1
    if not seen:
        raise Failure(f"{def_path}: no COMPONENTS section")
    if not counts:
        raise Failure(f"{def_path}: no decap cells placed")
    return counts


def find_subcircuits(netlist, masters):
    text = netlist.read_text()
    found = {}
    for master in masters:
        match = re.search(rf"^\.subckt\s+{re.escape(master)}\s+(.*)$", text, re.M | re.I)
        if not match:
            raise Failure(f"{master}: no subcircuit in {netlist}")
        pins = [pin.upper() for pin in match.group(1).split()]
        if sorted(pins) != ["VDD", "VSS"]:
            raise Failure(f"{master}: pins {pins}, expected VDD and VSS only")
        found[master] = match.group(1).split()
    return found


def liberty_leakage(path, masters):
    if not path.is_file():
        raise Failure(f"Liberty not found: {path}")
    text = path.read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?\s*;', text)
    if not unit or unit.group(1) not in POWER_UNITS:
        raise Failure(f"{path}: no leakage_power_unit that can be read")
    scale = POWER_UNITS[unit.group(1)]
    leakage = {}
    for master in masters:
        start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(master)}\"?\s*\)", text)
        if not start:
            raise Failure(f"{master}: not in {path}")
        following = re.search(r"\bcell\s*\(", text[start.end():])
        body = text[start.end():start.end() + following.start()] if following else text[start.end():]
        value = re.search(r"cell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;", body)
        if not value:
            raise Failure(f"{master}: no cell_leakage_power in {path}")
        leakage[master] = float(value.group(1)) * scale
    return leakage


def simulate(work, netlist, models, master, pins, section, supply, temperature):
    # The deck ties the cell's VDD pin to the source and VSS to ground, in the kit's pin order.
    nodes = ["vdd" if pin.upper() == "VDD" else "0" for pin in pins]
    deck = work / f"{master}_{section}.sp"
    deck.write_text(
        f"* {master} between VDD and VSS, {section}, {supply} V, {temperature} C\n"
        f".lib {models} {section}\n"
        f".include {netlist}\n"
        f"vsupply vdd 0 dc {supply} ac 1\n"
        f"xdecap {' '.join(nodes)} {master}\n"
        f".temp {temperature}\n"
        ".control\n"
        "op\n"
        "let supply_current = -i(vsupply)\n"
        "print supply_current\n"
        f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}\n"
        f"let supply_capacitance = -imag(i(vsupply)) / (2 * pi * {FREQUENCY:g})\n"
        "print supply_capacitance\n"
        ".endc\n"
        ".end\n"
    )
    log = deck.with_suffix(".log")
    environment = dict(os.environ, PDK="ihp-sg13g2")
    try:
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=work, env=environment,
                                capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"{deck}: ngspice did not run ({error})")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"{deck}: ngspice exit {result.returncode}, see {log}")
    values = {}
    for name in ("supply_current", "supply_capacitance"):
        match = re.search(rf"^{name}\s*=\s*([-+0-9.eE]+)\s*$", result.stdout, re.M)
        if not match:
            raise Failure(f"{deck}: no {name} in the output, see {log}")
        values[name] = float(match.group(1))
    if values["supply_capacitance"] <= 0:
        raise Failure(f"{deck}: capacitance {values['supply_capacitance']:g} F is not positive")
    return values["supply_capacitance"], values["supply_current"] * supply


def ngspice_version():
    try:
        result = subprocess.run(["ngspice", "-v"], capture_output=True, text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"ngspice did not run ({error})")
    for line in result.stdout.splitlines():
        if "ngspice-" in line:
            return line.strip("* ").strip()
    raise Failure("ngspice -v printed no version line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--work", type=Path, help="folder for the decks and logs (default: a new temporary one)")
    parser.add_argument("--liberty-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib")
    arguments = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        raise Failure("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    netlists = sorted((kit / "libs.ref/sg13g2_stdcell/spice").glob("*.spice"))
    models = kit / "libs.tech/ngspice/models/cornerMOSlv.lib"
    spiceinit = kit / "libs.tech/ngspice/.spiceinit"
    for path in [models, spiceinit]:
        if not path.is_file():
            raise Failure(f"not found: {path}")
    if len(netlists) != 1:
        raise Failure(f"expected one standard-cell SPICE netlist, found {len(netlists)}")
    netlist = netlists[0]

    counts = count_decaps(arguments.def_file)
    masters = sorted(counts)
    pins = find_subcircuits(netlist, masters)

    # work folder
    work = arguments.work or Path(tempfile.mkdtemp(prefix="decap_capacitance_"))
    work.mkdir(parents=True, exist_ok=True)
    shutil.copy(spiceinit, work / ".spiceinit")
    version = ngspice_version()

    # per corner
    capacitance, simulated, leakage = {}, {}, {}
    for corner, section, supply, temperature, liberty in CORNERS:
        leakage[corner] = liberty_leakage(arguments.liberty_dir / liberty, masters)
        for master in masters:
            farad, watt = simulate(work, netlist, models, master, pins[master], section, supply, temperature)
            capacitance[corner, master] = farad * 1e15
            simulated[corner, master] = watt * 1e9

    # report
    names = [corner for corner, *_ in CORNERS]
    print(f"decap cells in {arguments.def_file}")
    print(f"{version}, models {models.name} ({', '.join(section for _, section, *_ in CORNERS)}), decks in {work}")
    print()
    header = ["master", "count"]
    header += [f"C/cell {name} fF" for name in names] + [f"C {name} pF" for name in names]
    header += [f"leak/cell {name} nW" for name in names] + [f"leak {name} nW" for name in names]
    rows = []
    totals = collections.defaultdict(float)
    for master in masters:
        count = counts[master]
        row = [master, str(count)]
        row += [f"{capacitance[name, master]:.2f}" for name in names]
        row += [f"{count * capacitance[name, master] / 1000:.3f}" for name in names]
        row += [f"{leakage[name][master]:.4f}" for name in names]
        row += [f"{count * leakage[name][master]:.2f}" for name in names]
        for name in names:
            totals["C", name] += count * capacitance[name, master] / 1000
            totals["leak", name] += count * leakage[name][master]
        rows.append(row)
    total = ["total", str(sum(counts.values()))] + ["" for _ in names]
    total += [f"{totals['C', name]:.3f}" for name in names] + ["" for _ in names]
    total += [f"{totals['leak', name]:.2f}" for name in names]
    rows.append(total)
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))

    # Liberty against the deck's DC supply current
    print()
    print("leakage per cell, Liberty against simulated (nW)")
    for name in names:
        for master in masters:
            print(f"  {name:5} {master:16} {leakage[name][master]:.4f}  {simulated[name, master]:.4f}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"decap_capacitance: {error}", file=sys.stderr)
        sys.exit(1)
