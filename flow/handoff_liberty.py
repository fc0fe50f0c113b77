#!/usr/bin/env python3
"""Timing model of the block at one corner, from the func model and the shift model of the same corner.

    handoff_liberty.py FUNC.lib SHIFT.lib OUT.lib --clock clk_scan --ports 'scan_in*' 'scan_out*'

The func model gives every port's arcs. From the shift model we take the pin of the shift clock as it
stands there, and the arcs against that clock of the named ports only. Tables keep the text that the
timer wrote, and the shift model's templates are renamed so that they cannot clash with the func ones.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

NAME = re.compile(r"[A-Za-z_][\w.]*")


class Group:
    def __init__(self, kind, args, start, close, children):
        self.kind = kind
        self.args = args.strip().strip('"').strip()
        self.start = start
        self.close = close
        self.children = children

    def groups(self, kind=None):
        return [child for child in self.children if isinstance(child, Group) and (kind is None or child.kind == kind)]

    def attribute(self, text, name):
        for child in self.children:
            if isinstance(child, tuple):
                match = re.match(rf"\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", text[child[0]:child[1]])
                if match:
                    return match.group(1).strip()
        return None


def skip_space(text, position):
    while position < len(text):
        if text[position].isspace() or text[position] == "\\":
            position += 1
        elif text.startswith("/*", position):
            end = text.find("*/", position)
            if end < 0:
                raise ValueError(f"comment without an end at offset {position}")
            position = end + 2
        else:
            break
    return position


def statement_end(text, position):
    """Offset just after the ';' that ends the statement at position, quotes skipped."""
    quoted = False
    while position < len(text):
        char = text[position]
        if char == '"':
            quoted = not quoted
        elif char == ";" and not quoted:
            return position + 1
        elif char == "\n" and not quoted and text[position - 1] != "\\":
            return position
        position += 1
    raise ValueError("statement without an end")


def closing_paren(text, position):
    depth, quoted = 0, False
    while position < len(text):
        char = text[position]
        if char == '"':
            quoted = not quoted
        elif not quoted and char == "(":
            depth += 1
        elif not quoted and char == ")":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise ValueError("unbalanced parenthesis")


def parse(text, position=0, nested=False):
    """Groups with their offsets, and attributes as (start, end) spans."""
    items = []
    while True:
        position = skip_space(text, position)
        if position >= len(text):
            if nested:
                raise ValueError("group without a closing brace")
            return items, position
        if text[position] == "}":
            if not nested:
                raise ValueError(f"stray closing brace at offset {position}")
            return items, position
        match = NAME.match(text, position)
        if not match:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        start = position
        after = skip_space(text, match.end())
        if text[after] == "(":
            close = closing_paren(text, after)
            brace = skip_space(text, close + 1)
            if brace < len(text) and text[brace] == "{":
                children, end = parse(text, brace + 1, True)
                items.append(Group(match.group(), text[after + 1:close], start, end, children))
                position = end + 1
                continue
        position = statement_end(text, after)
        items.append((start, position))


def read(path):
    text = Path(path).read_text()
    items, _ = parse(text)
    libraries = [item for item in items if isinstance(item, Group) and item.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    cells = libraries[0].groups("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, the block's model has one")
    return text, libraries[0], cells[0]


def pins(cell):
    found = {}
    for group in cell.groups():
        if group.kind == "pin":
            found[group.args] = group
        elif group.kind == "bus":
            found.update({pin.args: pin for pin in group.groups("pin")})
    return found


def rename_templates(snippet, names, prefix):
    def swap(match):
        name = match.group(2)
        return match.group(0).replace(name, prefix + name, 1) if name in names else match.group(0)
    return re.sub(r'\(\s*("?)([\w.]+)\1\s*\)(?=\s*\{)', swap, snippet)


def merge(func_path, shift_path, out_path, clock, patterns, prefix="shift_"):
    func_text, func_library, func_cell = read(func_path)
    shift_text, shift_library, shift_cell = read(shift_path)
    func_pins, shift_pins = pins(func_cell), pins(shift_cell)
    if clock not in shift_pins or clock not in func_pins:
        raise ValueError(f"{clock} is not a pin of both models")

    # arcs taken from shift
    chosen = {}
    for name, pin in shift_pins.items():
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        if name not in func_pins:
            raise ValueError(f"{name} is a pin of the shift model only")
        arcs = [group for group in pin.groups("timing") if group.attribute(shift_text, "related_pin") == clock]
        if arcs:
            chosen[name] = arcs
    if not chosen:
        raise ValueError(f"no arcs against {clock} on {' '.join(patterns)} in {shift_path}")

    # templates of the shift model, under new names
    templates = [group for group in shift_library.groups() if group.kind.endswith("_template")]
    template_names = {group.args for group in templates}
    used = set()
    for text in [shift_text[group.start:group.close + 1] for arcs in chosen.values() for group in arcs] + \
            [shift_text[shift_pins[clock].start:shift_pins[clock].close + 1]]:
        used |= {name for name in re.findall(r'\(\s*"?([\w.]+)"?\s*\)\s*\{', text) if name in template_names}
    taken = {group.args for group in func_library.groups() if group.kind.endswith("_template")}
    clashes = {prefix + name for name in used} & taken
    if clashes:
        raise ValueError(f"renamed templates clash with the func model's: {sorted(clashes)}")

    # edits, applied from the end of the file backwards
    edits = []
    last_template = max((group for group in func_library.groups() if group.kind.endswith("_template")),
                        key=lambda group: group.close, default=None)
    anchor = last_template.close + 1 if last_template else func_cell.start
    block = "".join("\n  " + rename_templates(shift_text[group.start:group.close + 1], template_names, prefix)
                    for group in templates if group.args in used)
    edits.append((anchor, anchor, block))
    clock_pin = func_pins[clock]
    edits.append((clock_pin.start, clock_pin.close + 1,
                  rename_templates(shift_text[shift_pins[clock].start:shift_pins[clock].close + 1], template_names, prefix)))
    for name, arcs in chosen.items():
        pin = func_pins[name]
        indent = " " * (len(func_text[:pin.start]) - len(func_text[:pin.start].rstrip(" ")) + 2)
        text = "".join(f"{indent}{rename_templates(shift_text[group.start:group.close + 1], template_names, prefix)}\n"
                       for group in arcs)
        line_start = func_text.rfind("\n", 0, pin.close) + 1
        edits.append((line_start, line_start, text))

    merged = func_text
    for start, end, text in sorted(edits, key=lambda edit: edit[0], reverse=True):
        merged = merged[:start] + text + merged[end:]
    note = (f"/* Arcs of the func model, with the {clock} pin and the arcs of {' '.join(patterns)} against {clock} "
            f"from the shift model. */\n")
    Path(out_path).write_text(note + merged)
    parse(merged)
    return sum(len(arcs) for arcs in chosen.values()), len(used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("func", type=Path)
    parser.add_argument("shift", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    args = parser.parse_args()
    try:
        arcs, templates = merge(args.func, args.shift, args.out, args.clock, args.ports)
    except (OSError, ValueError) as problem:
        sys.exit(f"handoff_liberty: {problem}")
    print(f"handoff_liberty: {args.out}: {arcs} arcs against {args.clock} and {templates} templates from {args.shift.name}")


if __name__ == "__main__":
    main()
