#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, sha256 and what it holds.

    handoff_manifest.py HANDOFF --model-period NS [--release RELEASE --reference RELEASE FOLDER
                        [--new FILE..] [--new-level LEVEL LIKE]..]

Writes HANDOFF/MANIFEST.txt and HANDOFF/SHA256SUMS (for sha256sum -c). A file that the manifest
cannot describe stops it, and so does a GDS whose top cell is not its level's. With a reference,
every file is compared by sha256 with the file of the same name in the reference's hand-off, whose
own SHA256SUMS must hold, and only the files named new may be missing there. A new level's files
are all new, and the reference must have none of them. The manifest sums up the views that differ
and compares the pins of every abstract and timing model. An abstract whose pins, directions,
shapes, outline or obstructions differ from the reference's, or a timing model whose pins differ,
fails the manifest once written. A new level's abstract and models have no counterpart in the
reference, so their pins and directions are held to those of the level LIKE in this hand-off.
"""

import argparse
import collections
import hashlib
import re
import struct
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
    return where, clocks, minimum_period(text, "clk_dsp")


def minimum_period(text, clock):
    """The larger of the rise and fall minimum_period of a clock pin, or None."""
    values = re.findall(rf'related_pin\s*:\s*"{clock}"\s*;\s*timing_type\s*:\s*minimum_period\s*;'
                        r'\s*rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([\d.]+)"\s*\)\s*;?\s*\}'
                        r'\s*fall_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([\d.]+)"\s*\)', text)
    return max(float(value) for pair in values for value in pair) if values else None


def clock_periods(text):
    """Each clock's period as the resolved constraints give it."""
    return ", ".join(f"{name} at {float(period):g} ns" for name, period in
                     re.findall(r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)", text, re.M))


def written_period(text):
    """The clk_dsp period of constraints as written, and the variable that may set it instead."""
    clock = re.search(r"^\s*create_clock\s+-name\s+clk_dsp\s+-period\s+\$(\w+)", text, re.M)
    if not clock:
        return None
    value = re.search(rf"^\s*set\s+{clock.group(1)}\s+([\d.]+)", text, re.M)
    override = re.search(rf"^\s*set\s+{clock.group(1)}\s+\$::env\((\w+)\)", text, re.M)
    if not value:
        return None
    return (f"clk_dsp at {float(value.group(1)):g} ns"
            + (f", or at the period in {override.group(1)} where the environment sets it" if override else ""))


def gds_cells(path):
    """The cells that a GDSII file defines, and the cells that it places."""
    defined, placed = [], set()
    data = path.read_bytes()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4:
            sys.exit(f"handoff_manifest: {path}: a record of {length} bytes at offset {position}")
        if record in (0x0606, 0x1206):
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            if record == 0x0606:
                defined.append(name)
            else:
                placed.add(name)
        elif record == 0x0400:
            return defined, placed
        position += length
    sys.exit(f"handoff_manifest: {path} ends without ENDLIB")


def lef_facts(path):
    text = path.read_text()
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    supply = [name for name, body in pins if re.search(r"USE\s+(POWER|GROUND)", body)]
    supply_layers = sorted({layer for name, body in pins if name in supply
                            for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
                            for layer in re.findall(r"LAYER\s+(\S+)\s*;", port)})
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = re.findall(r"LAYER\s+(\S+)\s*;", obstructions.group(1)) if obstructions else []
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    outline = f"{size.group(1)} x {size.group(2)} um" if size else "no outline"
    return (f"abstract: {outline}, {len(pins) - len(supply)} signal pins, supply pins {' '.join(supply)} on "
            f"{' '.join(supply_layers)}, obstructions on {' '.join(blocked) if blocked else 'no layer'}")


def describe(folder, relative, model_period):
    path = folder / relative
    level = relative.parts[0]
    name = relative.name
    if name == f"{level}.gds":
        defined, placed = gds_cells(path)
        tops = [cell for cell in defined if cell not in placed]
        if tops != [level]:
            sys.exit(f"handoff_manifest: {relative} has the top cells {' '.join(tops) or 'none'}, not {level}")
        merged = " with the partition's layout merged in" if level != "iqc_channel" and "iqc_channel" in defined else ""
        return f"layout{merged}, GDSII, top cell {level}"
    if name == f"{level}.odb":
        return "routed database of the layout tool"
    if name == f"{level}.def":
        return "routed layout, DEF"
    if name == f"{level}.lef":
        return lef_facts(path)
    match = re.fullmatch(rf"{level}_(slow|typ|fast)\.lib", name)
    if match:
        where, clocks, minimum = liberty_facts(path)
        period = f"clk_dsp minimum period {minimum:g} ns" if minimum is not None else "no clk_dsp minimum period"
        return (f"timing model at the {CORNERS[match.group(1)]} ({where}), written at clk_dsp {model_period:g} ns, "
                f"{period}, arcs against {' '.join(clocks)}")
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
        text = path.read_text()
        sourced = re.findall(r"^\s*source\s+(\S+)", text, re.M)
        period = written_period(text) if match.group(1) == "func" else None
        # The project's SDCs that a level's constraints source lie under the same relative path.
        owner = ""
        if len(relative.parts) > 2:
            inner = Path(*relative.parts[1:])
            readers = [reader.name for reader in sorted((folder / level).glob("*.sdc"))
                       if re.search(rf"^\s*source\s+{re.escape(str(inner))}\s*$", reader.read_text(), re.M)]
            if not readers:
                return None
            same = folder / relative.parts[-2] / name
            owner = (f", as {level}/{' and '.join(readers)} source{'s' if len(readers) == 1 else ''} it"
                     + (f", equal to {relative.parts[-2]}/{name}" if same.is_file() and same.read_bytes() == path.read_bytes() else ""))
        return (f"constraints of the {'functional' if match.group(1) == 'func' else 'scan shift'} mode"
                + (f", {period}" if period else "") + (f", which source {' '.join(sourced)}" if sourced else "") + owner)
    match = re.fullmatch(r"(func|shift)(_165)?_resolved\.sdc", name)
    if match:
        periods = clock_periods(path.read_text())
        return (f"constraints of the {'functional' if match.group(1) == 'func' else 'scan shift'} mode as the timer "
                f"resolved them at the slow corner with {periods or 'no clock'}, port delays as numbers and without "
                "the boundary driving cell")
    if name == "trunk_report.txt":
        return "clock trunk report: insertion delay and skew by region, idle against full-load power"
    if name == "views_check.txt":
        return "views check: pins and ports of the views against the netlist, slow model against flat timing"
    return None


VIEWS = ["GDS", "database", "DEF", "LEF", "Liberty", "netlist", "physical netlist", "SPEF", "SDC", "resolved SDC",
         "trunk report", "views check"]


def view_of(relative):
    level, name = relative.parts[0], relative.name
    if name == f"{level}_physical.v":
        return "physical netlist"
    if name.endswith("_resolved.sdc"):
        return "resolved SDC"
    if name == "trunk_report.txt":
        return "trunk report"
    if name == "views_check.txt":
        return "views check"
    return {".gds": "GDS", ".odb": "database", ".def": "DEF", ".lef": "LEF", ".lib": "Liberty", ".v": "netlist",
            ".spef": "SPEF", ".sdc": "SDC"}[relative.suffix]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def reference_sums(folder):
    """The reference's digests by file, after checking them against its files."""
    listed = folder / "SHA256SUMS"
    if not listed.is_file():
        sys.exit(f"handoff_manifest: the reference {folder} has no SHA256SUMS")
    sums = {}
    for line in listed.read_text().splitlines():
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            sys.exit(f"handoff_manifest: {listed}: cannot read the line '{line}'")
        sums[match.group(2)] = match.group(1)
    present = {str(path.relative_to(folder)) for path in folder.rglob("*")
               if path.is_file() and path.name not in ("MANIFEST.txt", "SHA256SUMS")}
    if present != set(sums):
        sys.exit(f"handoff_manifest: {listed} does not list exactly the reference's files "
                 f"(unlisted: {' '.join(sorted(present - set(sums))) or 'none'}, "
                 f"missing: {' '.join(sorted(set(sums) - present)) or 'none'})")
    changed = [name for name, digest in sorted(sums.items()) if sha256(folder / name) != digest]
    if changed:
        sys.exit(f"handoff_manifest: the reference's files no longer match its SHA256SUMS: {' '.join(changed)}")
    return sums


def lef_parts(path):
    """Each pin's direction, shapes and other statements with its antenna figures apart, the
    outline and the obstructions."""
    text = path.read_text()
    bodies = dict(re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S))
    antenna = re.compile(r"^\s*ANTENNA\w+\s.*?;\s*$", re.M)
    port = re.compile(r"^\s*PORT\s*$(.*?)^\s*END\s*$", re.M | re.S)
    direction_line = re.compile(r"^\s*DIRECTION\s.*?;\s*$", re.M)
    pins, antennas = {}, {}
    for name, body in bodies.items():
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "shapes": [" ".join(shape.split()) for shape in port.findall(body)],
                      "statements": " ".join(direction_line.sub("", port.sub("", antenna.sub("", body))).split())}
        antennas[name] = " ".join(" ".join(antenna.findall(body)).split())
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(.*?)\s*;", text, re.M)
    outline = f"{size.group(1)}{f' at {origin.group(1)}' if origin else ''}" if size else None
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    return pins, antennas, outline, " ".join(obstructions.group(1).split()) if obstructions else None


def liberty_pins(path):
    return dict(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', path.read_text()))


def names(items, most=6):
    items = sorted(items)
    return " ".join(items[:most]) + (f" and {len(items) - most} more" if len(items) > most else "")


def pins_apart(pins, old_pins, here, there, aspects=(None,)):
    """Pins that only one side has, or whose aspects differ, as phrases."""
    parts = []
    if set(pins) - set(old_pins):
        parts.append(f"pins only in {here} {names(set(pins) - set(old_pins))}")
    if set(old_pins) - set(pins):
        parts.append(f"pins only in {there} {names(set(old_pins) - set(pins))}")
    for aspect in aspects:
        changed = [name for name in set(pins) & set(old_pins)
                   if (pins[name] if aspect is None else pins[name][aspect]) !=
                   (old_pins[name] if aspect is None else old_pins[name][aspect])]
        if changed:
            label = {None: "direction", "statements": "other statements"}.get(aspect, aspect)
            parts.append(f"{label} changed on {len(changed)} pin{'s' if len(changed) > 1 else ''} ({names(changed)})")
    return parts


def pin_line(relative, path, reference, equal, reference_release):
    """How an abstract or a timing model compares with the reference, pins first, and whether its
    pins are the reference's."""
    if relative.suffix == ".lef":
        pins, antennas, outline, obstructions = lef_parts(path)
        old_pins, old_antennas, old_outline, old_obstructions = lef_parts(reference)
        if not pins or outline is None:
            sys.exit(f"handoff_manifest: {path} has no pins or no SIZE")
        changes = pins_apart(pins, old_pins, "this release", f"release {reference_release}",
                             ("direction", "shapes", "statements"))
        if outline != old_outline:
            changes.append(f"outline {outline}, {old_outline} in release {reference_release}")
        if obstructions != old_obstructions:
            changes.append("obstructions differ")
        if changes:
            return f"DIFFERS from release {reference_release}'s: " + "; ".join(changes), False
        same = (f"its {len(pins)} pins with the supply pins, their directions and shapes, the outline {outline} and "
                f"the obstructions are release {reference_release}'s")
        if equal:
            return f"equal to release {reference_release}'s byte for byte: {same}", True
        moved = [name for name in pins if antennas[name] != old_antennas.get(name)]
        if moved:
            return f"{same}; the antenna figures of {len(moved)} of {len(pins)} pins differ", True
        return f"{same}; the rest of the file differs", True
    pins, old_pins = liberty_pins(path), liberty_pins(reference)
    if not pins:
        sys.exit(f"handoff_manifest: no pin with a direction in {path}")
    state = "equal" if equal else "differs"
    if pins == old_pins:
        return f"file {state}, {len(pins)} pins with the names and directions of release {reference_release}", True
    return (f"file {state}, PINS DIFFER from release {reference_release}: "
            f"{', '.join(pins_apart(pins, old_pins, 'this release', f'release {reference_release}'))}"), False


def like_line(relative, path, like_path, like):
    """How a new level's abstract or timing model compares with the same view of the level it
    follows, pins and directions alone, and whether they are that level's."""
    level = relative.parts[0]
    if not like_path.is_file():
        sys.exit(f"handoff_manifest: {relative} is new, and {like_path} is not there to compare its pins with")
    if relative.suffix == ".lef":
        pins, _, outline, _ = lef_parts(path)
        like_pins, _, like_outline, _ = lef_parts(like_path)
        if not pins or outline is None:
            sys.exit(f"handoff_manifest: {path} has no pins or no SIZE")
        changes = pins_apart(pins, like_pins, level, like, ("direction",))
        if changes:
            return f"new, PINS DIFFER from {like}'s: " + "; ".join(changes), False
        moved = [name for name in pins if pins[name]["shapes"] != like_pins[name]["shapes"]]
        return (f"new, its {len(pins)} pins with the supply pins and their directions are {like}'s; outline {outline}, "
                f"{like}'s {like_outline}; shapes of {len(moved)} pins differ from {like}'s"), True
    pins, like_pins = liberty_pins(path), liberty_pins(like_path)
    if not pins:
        sys.exit(f"handoff_manifest: no pin with a direction in {path}")
    if pins == like_pins:
        return f"new, {len(pins)} pins with the names and directions of {like}'s", True
    return f"new, PINS DIFFER from {like}'s: {', '.join(pins_apart(pins, like_pins, level, like))}", False


def lines_apart(path, reference):
    """How a text report differs from the reference's, by the lines that differ."""
    lines, old_lines = path.read_text().splitlines(), reference.read_text().splitlines()
    if len(lines) != len(old_lines):
        return f"{len(lines)} lines against {len(old_lines)}"
    apart = [number for number, (line, old) in enumerate(zip(lines, old_lines), 1) if line != old]
    shown = "; ".join(f"line {number} reads '{lines[number - 1].strip()}' against "
                      f"'{old_lines[number - 1].strip()}'" for number in apart[:3])
    return f"{len(apart)} line{'s' if len(apart) != 1 else ''} differ{'s' if len(apart) == 1 else ''}: {shown}" + (
        f" and {len(apart) - 3} more" if len(apart) > 3 else "")


def status(equal):
    return "new" if equal is None else "equal" if equal else "differs"


def comparison(folder, rows, release, reference_release, reference, likes):
    """The views by level against the reference, the pins, the verdict and the files whose pins
    are not the reference's or, for a new level, not those of the level it follows."""
    by_view = collections.defaultdict(list)
    for file, size, digest, what, equal in rows:
        relative = Path(file)
        by_view[relative.parts[0], view_of(relative)].append((str(Path(*relative.parts[1:])), equal))
    levels = sorted({level for level, view in by_view})

    width = max(len(level) for level in levels)
    lines = [f"\nRelease {release} against release {reference_release} ({reference})\n\n",
             f"{'level':<{width}}  {'view':<16}  {'files':>5}  {'equal':>5}  files that differ or are new\n"]
    differ, same = [], []
    for level in levels:
        for view in VIEWS:
            files = by_view.get((level, view))
            if not files:
                continue
            changed = [name if equal is False else f"{name} (new)" for name, equal in files if not equal]
            lines.append(f"{level:<{width}}  {view:<16}  {len(files):>5}  {len(files) - len(changed):>5}  "
                         f"{' '.join(changed) or '-'}\n")
            (differ if changed else same).append(f"{level} {view}")

    verdict = ["\nPins of the abstracts and timing models\n\n"]
    apart = []
    for file, size, digest, what, equal in rows:
        relative = Path(file)
        if relative.suffix in (".lef", ".lib"):
            level = relative.parts[0]
            if equal is None and level in likes:
                like = likes[level]
                like_path = folder / like / relative.name.replace(level, like, 1)
                line, kept = like_line(relative, folder / relative, like_path, like)
            elif equal is None:
                sys.exit(f"handoff_manifest: {file} is new, and an abstract or timing model needs release "
                         f"{reference_release}'s to compare with")
            else:
                line, kept = pin_line(relative, folder / relative, reference / relative, equal, reference_release)
            verdict.append(f"{file}: {line}\n")
            if not kept:
                apart.append(file)
    counts = collections.Counter(status(row[4]) for row in rows)
    verdict.append(f"\nFiles: {len(rows)}, {counts['equal']} equal to release {reference_release}'s, {counts['new']} new, "
                   f"{counts['differs']} differ\n")
    for file, size, digest, what, equal in rows:
        if equal is False and file.endswith(".txt"):
            verdict.append(f"{file} differs from release {reference_release}'s: "
                           f"{lines_apart(folder / file, reference / file)}\n")
    verdict.append(f"Views that differ from release {reference_release} or are new: {', '.join(differ) or 'none'}\n")
    verdict.append(f"Views equal to release {reference_release}: {', '.join(same) or 'none'}\n")
    if apart:
        verdict.append(f"Pins or outlines apart from release {reference_release}'s, or from those of the level that a "
                       f"new level follows: {' '.join(apart)}\n")
    else:
        verdict.append(f"Every abstract that release {reference_release} has keeps its pins, directions, shapes, outline "
                       f"and obstructions, and every such timing model its pins\n")
        for level, like in sorted(likes.items()):
            verdict.append(f"The new level {level} has the pins and directions of {like} in every abstract and timing "
                           f"model\n")
    return lines, verdict, apart


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--model-period", type=float, required=True, help="clk_dsp period (ns) of the timing models")
    parser.add_argument("--release")
    parser.add_argument("--reference", nargs=2, metavar=("RELEASE", "FOLDER"))
    parser.add_argument("--new", nargs="+", default=[], help="files that the reference does not have")
    parser.add_argument("--new-level", nargs=2, action="append", default=[], metavar=("LEVEL", "LIKE"),
                        help="a level that the reference does not have, whose pins are those of LIKE")
    args = parser.parse_args()
    if bool(args.release) != bool(args.reference):
        parser.error("--release and --reference go together")
    if (args.new or args.new_level) and not args.reference:
        parser.error("--new and --new-level need --reference")
    folder = args.folder
    likes = dict(args.new_level)
    for level, like in likes.items():
        if not (folder / level).is_dir() or not (folder / like).is_dir() or level == like:
            sys.exit(f"handoff_manifest: the new level {level} and the level {like} it follows must both be in {folder}")

    files = sorted(path.relative_to(folder) for path in folder.rglob("*")
                   if path.is_file() and path.name not in ("MANIFEST.txt", "SHA256SUMS"))
    if not files:
        sys.exit(f"handoff_manifest: {folder} holds no files")
    rows, sums, unknown = [], [], []
    for relative in files:
        what = describe(folder, relative, args.model_period)
        if what is None:
            unknown.append(str(relative))
            continue
        digest = sha256(folder / relative)
        rows.append((str(relative), (folder / relative).stat().st_size, digest, what))
        sums.append(f"{digest}  {relative}\n")
    if unknown:
        sys.exit(f"handoff_manifest: no description for {' '.join(unknown)}")

    # Every file must have its counterpart in the reference, but for the new ones, and the
    # reference every file here.
    if args.reference:
        reference_release, reference = args.reference[0], Path(args.reference[1])
        old = reference_sums(reference)
        mine = {row[0] for row in rows}
        new = set(args.new) | {file for file in mine if Path(file).parts[0] in likes}
        if any(Path(file).parts[0] in likes for file in old):
            sys.exit(f"handoff_manifest: the reference {reference} already holds a level named new "
                     f"({' '.join(sorted(likes))})")
        if new - mine or new & set(old):
            sys.exit(f"handoff_manifest: a file named new must be here and not in the reference "
                     f"(not here: {' '.join(sorted(new - mine)) or 'none'}, "
                     f"in the reference: {' '.join(sorted(new & set(old))) or 'none'})")
        if mine - new != set(old):
            sys.exit(f"handoff_manifest: {folder} and {reference} hold different files "
                     f"(only here: {' '.join(sorted(mine - new - set(old))) or 'none'}, "
                     f"only in the reference: {' '.join(sorted(set(old) - mine)) or 'none'})")
        rows = [(file, size, digest, what, None if file in new else digest == old[file])
                for file, size, digest, what in rows]

    width = max(len(row[0]) for row in rows)
    apart = []
    tops = sorted({Path(row[0]).parts[0] for row in rows} - {"iqc_channel"})
    held = f"{' and '.join(tops)} and {'their' if len(tops) > 1 else 'its'} partition iqc_channel"
    if args.reference:
        against = f"release {reference_release}"
        lines = [f"Hand-off of release {args.release} of {held}, written by flow/handoff_manifest.py\n",
                 f"Every file is compared by sha256 with the file of the same name in release {reference_release}'s "
                 f"hand-off, {reference}.\n\n",
                 f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  {against:<11}  contents\n"]
        lines += [f"{file:<{width}}  {size:>11}  {digest}  {status(equal):<11}  {what}\n"
                  for file, size, digest, what, equal in rows]
        views, verdict, apart = comparison(folder, rows, args.release, reference_release, reference, likes)
        lines += views + verdict
    else:
        lines = [f"Hand-off of {held}, written by flow/handoff_manifest.py\n\n",
                 f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  contents\n"]
        lines += [f"{file:<{width}}  {size:>11}  {digest}  {what}\n" for file, size, digest, what in rows]
    (folder / "MANIFEST.txt").write_text("".join(lines))
    (folder / "SHA256SUMS").write_text("".join(sums))
    print(f"handoff_manifest: {len(rows)} files in {folder / 'MANIFEST.txt'}")
    if args.reference:
        print("".join(verdict), end="")
    if apart:
        sys.exit(f"handoff_manifest: FAIL: the pins or outline of {' '.join(apart)} are not release "
                 f"{reference_release}'s or those of the level that a new level follows")


if __name__ == "__main__":
    main()
