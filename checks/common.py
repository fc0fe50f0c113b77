"""Result tables, tool runs and input lookup for the check scripts."""

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

THREADS = int(os.environ.get("CHECK_THREADS", "4"))
PLATFORM = Path(os.environ.get("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")))
SRAM = Path(os.environ.get("SRAM_DIR", os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")))
PARTITION_RAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
CAPTURE_RAM = {"mwanza_iqc": "RM_IHPSG13_1P_256x32_c2_bm_bist", "mwanza_iqc_deep": "RM_IHPSG13_1P_512x32_c2_bm_bist"}
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}


class CannotRun(Exception):
    """An input is missing or a tool gave no readable answer."""


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} is missing: {path}")
    return path


def run(command, log, timeout, env=None, cwd=None, exit_codes=(0,)):
    """Runs a command with its output in log. Another exit code or a time-out is a failure."""
    if isinstance(command, str):
        command = shlex.split(command)
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    merged = dict(os.environ, **(env or {}))
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=merged, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{Path(command[0]).name} ran past {timeout} s (log {log})")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
    if result.returncode not in exit_codes:
        tail = "".join(log.read_text(errors="replace").splitlines(True)[-15:])
        raise CannotRun(f"{Path(command[0]).name} exited with {result.returncode} (log {log})\n{tail}")
    return log.read_text(errors="replace")


def ram_masters(top="mwanza_iqc"):
    """The RAM masters of the block under a top, the partition's first."""
    if top not in CAPTURE_RAM:
        raise CannotRun(f"{top} is no top of the block, which has {' and '.join(CAPTURE_RAM)}")
    return list(dict.fromkeys([PARTITION_RAM, CAPTURE_RAM[top]]))


def level_lefs(partition_lef=None, top="mwanza_iqc"):
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"]
    if partition_lef:
        lefs.append(Path(partition_lef))
    lefs += [SRAM / f"lef/{ram}.lef" for ram in ram_masters(top)]
    for lef in lefs:
        need(lef, "LEF")
    return lefs


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(item).ljust(width) for item, width in zip(headers, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
    print(line)


def verdict(name, faults):
    """Prints the last line and gives the exit code: 0 only without a single fault."""
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        print(f"{name}: FAIL ({len(faults)})")
        return 1
    print(f"{name}: PASS")
    return 0


def main_guard(name, body):
    try:
        sys.exit(body())
    except CannotRun as problem:
        print(f"FAIL: cannot run: {problem}")
        print(f"{name}: FAIL (cannot run)")
        sys.exit(2)


def settings(path):
    """The 'set NAME VALUE' lines of a Tcl settings file, braced values kept whole."""
    text = need(path, "settings").read_text()
    found = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for end, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    break
            found[match.group(1)] = rest[1:end]
        else:
            found[match.group(1)] = rest.split("\n", 1)[0].strip()
    return found


def liberty(corner, top="mwanza_iqc"):
    cells, ram_corner = CORNERS[corner]
    return [need(PLATFORM / f"lib/sg13g2_stdcell_{cells}.lib", "cell Liberty"),
            *[need(SRAM / f"lib/{ram}_{ram_corner}.lib", "RAM Liberty") for ram in ram_masters(top)]]


def level_views(tool, work, level, def_file, spef, partition_lef=None, top="mwanza_iqc"):
    """Netlist of a level written from its DEF, with its extracted SPEF, or one estimated from the
    placement when none is given. Returns the netlist, the SPEF and whether it is an estimate."""
    netlist = work / f"{level}.v"
    estimate = work / f"{level}_estimate.spef"
    environment = {"CHECK_LIBS": " ".join(map(str, liberty("slow", top))),
                   "CHECK_LEFS": " ".join(map(str, level_lefs(partition_lef, top))),
                   "CHECK_DEF": str(need(def_file, f"{level} DEF")),
                   "CHECK_NETLIST": str(netlist),
                   "CHECK_ESTIMATE": "" if spef else str(estimate),
                   "PLATFORM_DIR": str(PLATFORM)}
    run(shlex.split(tool) + [str(Path(__file__).resolve().parent / "level_views.tcl")],
        work / f"{level}_views.log", timeout=900, env=environment)
    need(netlist, f"{level} netlist")
    return netlist, need(spef or estimate, f"{level} parasitics"), spef is None


def layout_arguments(parser, nominal_use):
    """Adds the layout and extraction options that block_views reads."""
    parser.add_argument("--top", default="mwanza_iqc", help="top module and cell")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    for level in ("top", "partition"):
        parser.add_argument(f"--{level}-spef", help=f"nominal parasitics, {nominal_use}")
    for corner in ("slow", "fast"):
        for level in ("top", "partition"):
            parser.add_argument(f"--{level}-{corner}-spef")


def block_views(args):
    """Both levels' netlists and parasitics for the flat block, from the layout options that the
    flat checks share. Returns the partition's netlist and SPEF, the top's, and the levels whose
    parasitics were estimated from the placement."""
    name = getattr(args, "top", "mwanza_iqc")
    partition, partition_spef, partition_estimate = level_views(args.tool, args.work, "iqc_channel",
                                                                args.partition_def, args.partition_spef, top=name)
    top, top_spef, top_estimate = level_views(args.tool, args.work, name, args.top_def, args.top_spef,
                                              args.partition_lef, name)
    estimated = [level for level, flag in (("iqc_channel", partition_estimate), (name, top_estimate)) if flag]
    return partition, partition_spef, top, top_spef, estimated


def file_list(work, sources, extra=(), top="mwanza_iqc", defines=()):
    """A simulator file list of the RTL, with the kit's RAM models read where they lie in their
    functional form."""
    paths = [need(source, "source") for source in sources]
    paths += [need(SRAM / "verilog" / name, "the kit's RAM model") for name in
              [f"{ram}.v" for ram in ram_masters(top)] + ["RM_IHPSG13_1P_core_behavioral_bm_bist.v"]]
    paths += [need(source, "source") for source in extra]
    listing = work / "files.f"
    listing.write_text("".join(f"+define+{name}\n" for name in ["FUNCTIONAL", *defines])
                       + "".join(f"{path.resolve()}\n" for path in paths))
    return listing
