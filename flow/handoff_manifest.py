#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, sha256 and what it holds.

    handoff_manifest.py HANDOFF

Writes HANDOFF/MANIFEST.txt and HANDOFF/SHA256SUMS (for sha256sum -c). A file that the manifest
cannot describe stops it.
"""

import collections
import hashlib
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow corner", "typ": "typical corner", "fast": "fast corner"}
EXTRACTION = {"slow": "maximum RC, for the slow corner", "typ": "nominal RC, for the typical corner",
              "fast": "minimum RC, for the fast corner"}


def instances(path):
    """Instance count by master, from a netlist of one module with its own instances."""
    counts = collections.Counter()
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(", path.read_text(), re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[master] += 1
    return counts


def liberty_facts(path):
    text = path.read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    clocks = sorted(set(re.findall(r'related_pin\s*:\s*"(\w+)"', text)))
    where = f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C" if voltage and temperature else "corner not stated"
    return where, clocks


def lef_facts(path):
    text = path.read_text()
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    supply = [name for name, body in pins if re.search(r"USE\s+(POWER|GROUND)", body)]
    supply_layers = sorted({layer for name, body in pins if name in supply
                            for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
                            for layer in re.findall(r"LAYER\s+(\S+)\s*;", port)})
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = re.findall(r"LAYER\s+(\S+)\s*;", obstructions.group(1)) if obstructions else []
    return (f"abstract: {len(pins) - len(supply)} signal pins, supply pins {' '.join(supply)} on {' '.join(supply_layers)}, "
            f"obstructions on {' '.join(blocked) if blocked else 'no layer'}")


def describe(folder, relative):
    path = folder / relative
    level = relative.parts[0]
    name = relative.name
    if name == f"{level}.gds":
        merged = " with the partition's layout merged in" if level == "mwanza_iqc" else ""
        return f"layout{merged}, GDSII"
    if name == f"{level}.odb":
        return "routed database of the layout tool"
    if name == f"{level}.def":
        return "routed layout, DEF"
    if name == f"{level}.lef":
        return lef_facts(path)
    match = re.fullmatch(rf"{level}_(slow|typ|fast)\.lib", name)
    if match:
        where, clocks = liberty_facts(path)
        return f"timing model at the {CORNERS[match.group(1)]} ({where}), arcs against {' '.join(clocks)}"
    if name == f"{level}.v":
        return f"gate netlist, {sum(instances(path).values())} instances without fill and antenna diodes"
    if name == f"{level}_physical.v":
        extra = instances(path) - instances(folder / level / f"{level}.v")
        cells = ", ".join(f"{count} {master}" for master, count in sorted(extra.items()))
        return f"gate netlist for LVS, with supply connections and the physical cells: {cells or 'none'}"
    match = re.fullmatch(rf"{level}_(slow|typ|fast)\.spef", name)
    if match:
        return f"parasitics, {EXTRACTION[match.group(1)]}"
    match = re.fullmatch(r"(func|shift)\.sdc", name)
    if match:
        sourced = re.findall(r"^\s*source\s+(\S+)", path.read_text(), re.M)
        return (f"constraints of the {'functional' if match.group(1) == 'func' else 'scan shift'} mode"
                + (f", which source {' '.join(sourced)}" if sourced else ""))
    match = re.fullmatch(r"(func|shift)_resolved\.sdc", name)
    if match:
        return (f"constraints of the {'functional' if match.group(1) == 'func' else 'scan shift'} mode as the timer "
                "resolved them at the slow corner, port delays as numbers and without the boundary driving cell")
    if name == "trunk_report.txt":
        return "clock trunk report: insertion delay and skew by region, idle against full-load power"
    if name == "views_check.txt":
        return "views check: pins and ports of the views against the netlist, slow model against flat timing"
    return None


def main(folder):
    folder = Path(folder)
    files = sorted(path.relative_to(folder) for path in folder.rglob("*")
                   if path.is_file() and path.name not in ("MANIFEST.txt", "SHA256SUMS"))
    if not files:
        sys.exit(f"handoff_manifest: {folder} holds no files")
    rows, sums, unknown = [], [], []
    for relative in files:
        what = describe(folder, relative)
        if what is None:
            unknown.append(str(relative))
            continue
        digest = hashlib.sha256()
        with open(folder / relative, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
        rows.append((str(relative), (folder / relative).stat().st_size, digest.hexdigest(), what))
        sums.append(f"{digest.hexdigest()}  {relative}\n")
    if unknown:
        sys.exit(f"handoff_manifest: no description for {' '.join(unknown)}")

    width = max(len(row[0]) for row in rows)
    lines = [f"Hand-off of mwanza_iqc and its partition iqc_channel, written by flow/handoff_manifest.py\n\n",
             f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  contents\n"]
    lines += [f"{file:<{width}}  {size:>11}  {digest}  {what}\n" for file, size, digest, what in rows]
    (folder / "MANIFEST.txt").write_text("".join(lines))
    (folder / "SHA256SUMS").write_text("".join(sums))
    print(f"handoff_manifest: {len(rows)} files in {folder / 'MANIFEST.txt'}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
