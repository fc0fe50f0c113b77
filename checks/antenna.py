#!/usr/bin/env python3
"""Antenna ratios of a GDS by a stricter copy of the kit's KLayout deck, which credits a diode only
on the layers at and above the one that joins it."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import THREADS, CannotRun, main_guard, need, run, table, verdict

KIT_DECK = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))

# A reading over the kit's limit by up to this factor stands on a net that has a diode somewhere,
# since the kit's deck holds such a net to the diode's limit, whatever metal joins the diode.
ALLOWANCE = 1.1

# Each layer's own share of a cumulative ratio, and the sum up to it, as the deck names them
METALS = {"Metal1": ("m1_ratio", "m1_ratio"), "Metal2": ("m2_ratio", "sum_m1_m2"),
          "Metal3": ("m3_ratio", "sum_m1_m3"), "Metal4": ("m4_ratio", "sum_m1_m4"),
          "Metal5": ("m5_ratio", "sum_m1_m5"), "TopMetal1": ("tm1_ratio", "sum_m1_tm1"),
          "TopMetal2": ("tm2_ratio", "sum_m1_tm2")}
VIAS = {"Via1": ("v1_ratio", "sum_v1"), "Via2": ("v2_ratio", "sum_v1_v2"), "Via3": ("v3_ratio", "sum_v1_v3"),
        "Via4": ("v4_ratio", "sum_v1_v4"), "TopVia1": ("tv1_ratio", "sum_v1_tv1"),
        "TopVia2": ("tv2_ratio", "sum_v1_tv2")}
RATIO_KEYS = {"Ant.a": "ratio", "Ant.c": "ratio"}
RATIO_KEYS.update({f"Ant.{rule}_{layer}": keys[1] for rule in "be" for layer, keys in METALS.items()})
RATIO_KEYS.update({f"Ant.{rule}_{layer}": keys[1] for rule in "df" for layer, keys in VIAS.items()})
RULES = list(RATIO_KEYS) + ["Ant.g", "Ant.h", "Ant.i"]

# conductors from gate to TopMetal2, as the deck reads them
CONDUCTORS = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0),
              (67, 0), (125, 0), (126, 0), (133, 0), (134, 0)]
GATE_LAYERS = [(1, 0), (5, 0)]
NET_PROPERTY = 1
REACH = 5.0


def strict_deck(text, kit_folder):
    """The kit's deck with the diode credit moved from the whole net to each layer's own net. Every
    edit must hit exactly once, or a changed kit deck would quietly weaken the check."""
    edits = [
        ("the diode flag that picks the kit's limit",
         "\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
         "\"put('has_diode', 0); put('diode_on_net', area(d) > 0.16 ? 1 : 0)\""),
        ("the diode given to each layer's ratio", "{ var =>", "{ \"d\" => diode, var =>"),
        ("the ratio of a layer whose net has a diode", "area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
        ("the folder of the deck's includes", "script_dir = File.expand_path(File.dirname(__FILE__))",
         f"script_dir = '{kit_folder}'"),
    ]
    for name, old, new in edits:
        found = text.count(old)
        if found != 1:
            raise CannotRun(f"the kit's antenna deck has {found} places for {name} ({old!r}), not 1")
        text = text.replace(old, new)
    return text


def number(text):
    match = re.search(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text or "")
    return float(match.group()) if match else None


def read_report(path, top_cell):
    """Categories with their limits, and the markers of the report database."""
    try:
        root = ElementTree.parse(need(path, "antenna report")).getroot()
    except ElementTree.ParseError as problem:
        raise CannotRun(f"cannot read {path}: {problem}")
    if root.findtext("top-cell") != top_cell:
        raise CannotRun(f"{path} is for cell {root.findtext('top-cell')}, not {top_cell}")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        limits[name] = number(category.findtext("description", "").rsplit("=", 1)[-1].rsplit(":", 1)[-1])
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        raise CannotRun(f"{path} lacks {len(missing)} of the deck's rules, such as {', '.join(missing[:4])}")

    markers = []
    for item in root.find("items") or []:
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell")
        values = {}
        shape = None
        for value in item.iter("value"):
            tag, text = re.match(r"(?:\[#?([^\]]*)\]\s*)?(.*)", value.text or "", re.S).groups()
            kind, _, data = text.partition(":")
            if kind in ("polygon", "box") and tag is None:
                shape = kdb.DPolygon.from_s(data.strip()) if kind == "polygon" else kdb.DPolygon(kdb.DBox.from_s(data.strip()))
            elif kind == "float" and tag:
                values[tag] = float(data)
            elif kind == "text":
                values.setdefault("text", data.strip().strip("'"))
        if rule not in limits or shape is None:
            raise CannotRun(f"{path}: a marker of {rule or 'no rule'} in {cell} has no known rule or no shape")
        ratio = None
        if rule in RATIO_KEYS:
            ratio = values.get(RATIO_KEYS[rule])
            if ratio is None and "ratio" in values.get("text", ""):
                ratio = number(values["text"])
            if ratio is None:
                raise CannotRun(f"{path}: a marker of {rule} at {shape.bbox().center()} in {cell} gives no ratio")
            if limits[rule] is None:
                raise CannotRun(f"{path}: rule {rule} states no limit")
        markers.append({"rule": rule, "cell": cell, "shape": shape, "ratio": ratio, "values": values})
    return limits, markers


def judge(limits, markers):
    """Sets each marker's allowed ratio and whether it fails. The deck marks only ratios at or over
    the kit's limit, so a marker fails unless the allowance covers it."""
    for marker in markers:
        rule = marker["rule"]
        if rule.startswith(("Ant.e", "Ant.f")):
            raise CannotRun(f"the strict deck still credits diodes on the whole net ({rule})")
        marker["allowed"] = limits[rule]
        marker["fails"] = True
        if rule.startswith(("Ant.b", "Ant.d")):
            if "diode_on_net" not in marker["values"]:
                raise CannotRun(f"a marker of {rule} carries no diode flag, so the deck is not the strict one")
            if marker["values"]["diode_on_net"]:
                marker["allowed"] = limits[rule] * ALLOWANCE
                marker["fails"] = marker["ratio"] > marker["allowed"]


class Layout:
    """The checked GDS, read again to place and name the deck's markers."""

    def __init__(self, path, top_cell):
        self.layout = kdb.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as problem:
            raise CannotRun(f"cannot read {path}: {problem}")
        self.top = self.layout.cell(top_cell)
        if self.top is None:
            raise CannotRun(f"{path} has no cell {top_cell}")
        self.layers = [self.layout.find_layer(*spec) for spec in CONDUCTORS]
        self.reach = round(REACH / self.layout.dbu)

    def placements(self, cell_name):
        """Every placement of a cell in the top. A fault that the deck finds inside a cell stands
        once for each of them, and the report names only one."""
        if cell_name == self.top.name:
            return [kdb.DCplxTrans()]
        cell = self.layout.cell(cell_name)
        if cell is None:
            raise CannotRun(f"the report names cell {cell_name}, which the GDS lacks")
        found = []
        iterator = self.top.begin_instances_rec()
        iterator.targets = [cell.cell_index()]
        while not iterator.at_end():
            found.append(iterator.dtrans() * iterator.inst_dtrans())
            iterator.next()
        if not found:
            raise CannotRun(f"cell {cell_name} of the report is not placed in {self.top.name}")
        return found

    def net(self, cell_name, shape):
        """The net of a marker, found by following its conductors up from it until a routed shape
        that carries a net name is reached."""
        cell = self.layout.cell(cell_name)
        polygon = shape.to_itype(self.layout.dbu)
        window = polygon.bbox().enlarged(self.reach, self.reach)
        reached = kdb.Region(polygon)
        for layer in self.layers:
            if layer is None:
                continue
            shapes = kdb.Region()
            named = []
            iterator = cell.begin_shapes_rec_overlapping(layer, window)
            while not iterator.at_end():
                piece = iterator.shape().polygon.transformed(iterator.trans())
                shapes.insert(piece)
                name = iterator.shape().property(NET_PROPERTY)
                if name:
                    named.append((piece, str(name)))
                iterator.next()
            joined = shapes.merged().interacting(reached)
            if joined.is_empty():
                return None
            names = sorted({name for piece, name in named if not joined.interacting(kdb.Region(piece)).is_empty()})
            if names:
                return ", ".join(names)
            reached = joined
        return None

    def cell(self, cell_name, shape):
        """Master names from the marker's cell down to the leaf cell that holds the marker."""
        cell = self.layout.cell(cell_name)
        centre = shape.to_itype(self.layout.dbu).bbox().center()
        probe = kdb.Box(centre, centre).enlarged(1, 1)
        chain = []
        iterator = cell.begin_instances_rec_overlapping(probe)
        while not iterator.at_end():
            inner = iterator.inst_cell()
            box = (iterator.trans() * iterator.inst_trans()) * inner.bbox()
            if box.contains(centre) and not inner.name.startswith("VIA"):
                depth = len(iterator.path())
                chain.append((depth, inner.name))
            iterator.next()
        return "/".join(name for depth, name in sorted(chain)) or cell_name


def location(marker, top_cell):
    centre = marker["shape"].bbox().center()
    first = marker["placements"][0] * centre
    text = f"({first.x:.2f}, {first.y:.2f})"
    if marker["cell"] != top_cell:
        text += f" in {marker['cell']} at ({centre.x:.2f}, {centre.y:.2f})"
        if len(marker["placements"]) > 1:
            text += f", one of {len(marker['placements'])} placements"
    return text


def shares(marker):
    """Each layer's own share of a cumulative ratio, from the bottom up."""
    layers = VIAS if marker["rule"].startswith("Ant.d") else METALS
    return [(layer, marker["values"].get(keys[0], 0.0)) for layer, keys in layers.items()]


def diagnosis(marker):
    """The layer that adds most, and where the net's diode joins, as far as the shares tell. A layer
    whose net holds a diode adds nothing, so the diode joins above the highest layer that adds."""
    layer, share = max(shares(marker), key=lambda pair: pair[1])
    text = f"{layer} adds {share:.1f}"
    if not marker["values"]["diode_on_net"]:
        return text + ", no diode on the net"
    adding = [layer for layer, share in shares(marker) if share > 0]
    return text + f", its diode joins above {adding[-1]}" if adding else text


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--kit-deck", type=Path, default=KIT_DECK)
    parser.add_argument("--timeout", type=int, default=10800)
    parser.add_argument("--shown", type=int, default=5)
    args = parser.parse_args()
    # The deck reads paths from the GDS's folder, so every path is made absolute.
    args.work = args.work.resolve()

    gds = need(args.gds, "GDS").resolve()
    kit_deck = need(args.kit_deck, "the kit's antenna deck").resolve()

    # layout sanity
    # A placed cell or partition without its layout would hide every gate inside it.
    layout = Layout(gds, args.top_cell)
    placed = [layout.layout.cell(index) for index in layout.top.each_child_cell()]
    hollow = sorted(cell.name for cell in placed if cell.is_ghost_cell() or cell.is_empty())
    if hollow:
        raise CannotRun(f"{len(hollow)} cells of {args.top_cell} have no layout, such as {', '.join(hollow[:5])}")
    for spec in GATE_LAYERS:
        index = layout.layout.find_layer(*spec)
        if index is None or layout.top.begin_shapes_rec(index).at_end():
            raise CannotRun(f"{gds} has nothing on layer {spec[0]}/{spec[1]}, so it holds no gates")

    # strict deck run
    args.work.mkdir(parents=True, exist_ok=True)
    deck = args.work / "strict_antenna.drc"
    deck.write_text(strict_deck(kit_deck.read_text(), kit_deck.parent))
    report = args.work / f"{args.top_cell}.lyrdb"
    report.unlink(missing_ok=True)
    started = time.monotonic()
    output = run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top_cell}",
                  "-rd", f"report={report}", "-rd", f"threads={THREADS}"],
                 args.work / f"{args.top_cell}.log", timeout=args.timeout)
    minutes = (time.monotonic() - started) / 60
    gatpoly = re.search(r"gatpoly_drw has (\d+) polygons", output)
    if not gatpoly or not int(gatpoly.group(1)):
        raise CannotRun(f"the deck read no GatPoly from {gds} (log {args.work / f'{args.top_cell}.log'})")

    limits, markers = read_report(report, args.top_cell)
    judge(limits, markers)
    for marker in markers:
        marker["placements"] = layout.placements(marker["cell"])

    # rule table
    rows = []
    for rule in RULES:
        found = [marker for marker in markers if marker["rule"] == rule]
        if not found:
            continue
        ratios = [marker["ratio"] for marker in found if marker["ratio"] is not None]
        failing = sum(marker["fails"] for marker in found)
        rows.append([rule, len(found), f"{max(ratios):.1f}" if ratios else "-", f"{limits[rule]:g}" if limits[rule] else "-",
                     failing, "FAIL" if failing else "stands"])
    print(f"{gds}, cell {args.top_cell}: {int(gatpoly.group(1))} GatPoly shapes, deck ran {minutes:.1f} min, "
          f"threads {THREADS}")
    if rows:
        table(["rule", "markers", "worst ratio", "kit limit", "over allowance", "result"], rows)
    else:
        print("no markers in any rule")

    # worst locations
    for rule in [row[0] for row in rows]:
        found = sorted((marker for marker in markers if marker["rule"] == rule), key=lambda marker: -(marker["ratio"] or 0))
        print(f"{rule}, worst {min(args.shown, len(found))}:")
        for marker in found[:args.shown]:
            ratio = "" if marker["ratio"] is None else f"ratio {marker['ratio']:.1f}, "
            print(f"  {ratio}{location(marker, args.top_cell)}, net {layout.net(marker['cell'], marker['shape']) or 'unknown'}, "
                  f"cell {layout.cell(marker['cell'], marker['shape'])}")

    # faults, once for each gate
    # The cumulative rules flag a gate again at every layer above the first miss, so each gate is
    # named once, by its first failing rule and its worst ratio.
    gates = {}
    for marker in sorted((marker for marker in markers if marker["fails"]), key=lambda marker: RULES.index(marker["rule"])):
        key = (marker["cell"], str(marker["shape"]), marker["rule"][:5])
        gate = gates.setdefault(key, {"first": marker["rule"], "marker": marker})
        if (marker["ratio"] or 0) > (gate["marker"]["ratio"] or 0):
            gate["marker"] = marker
    listing = args.work / f"{args.top_cell}_faults.txt"
    lines = []
    for gate in sorted(gates.values(), key=lambda gate: -(gate["marker"]["ratio"] or 0)):
        marker = gate["marker"]
        net = layout.net(marker["cell"], marker["shape"]) or "unknown"
        where = f"{location(marker, args.top_cell)}, net {net}, cell {layout.cell(marker['cell'], marker['shape'])}"
        if marker["ratio"] is None:
            lines.append(f"{marker['rule']} at {where}")
        elif marker["rule"].startswith(("Ant.b", "Ant.d")):
            lines.append(f"{gate['first']}: ratio {marker['ratio']:.1f} over {marker['allowed']:g} at {where}, "
                         f"{diagnosis(marker)}")
        else:
            lines.append(f"{marker['rule']}: ratio {marker['ratio']:.1f} over {marker['allowed']:g} at {where}")
    listing.write_text("".join(line + "\n" for line in lines))
    faults = lines[:20]
    if len(lines) > 20:
        faults.append(f"and {len(lines) - 20} more gates, all listed in {listing}")
    return verdict("Antenna (strict deck)", faults)


def guarded_body():
    # A fault in this script must end as "cannot run", never as a plain miss.
    try:
        return body()
    except (CannotRun, SystemExit):
        raise
    except Exception as problem:
        raise CannotRun(f"the check stopped on {type(problem).__name__}: {problem}")


if __name__ == "__main__":
    main_guard("Antenna (strict deck)", guarded_body)
