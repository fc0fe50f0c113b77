"""Net activity of the routed netlists over the workload's full-load and idle windows."""

import re
import subprocess
import time
from pathlib import Path

from common import PLATFORM, SRAM, THREADS, CannotRun, need, run

HERE = Path(__file__).resolve().parent
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
SAIF_ROW = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")

# Each run traces from time zero and closes its SAIF at one cut, so the activity of a window is
# the difference of the files cut at its two ends. A trace opened later would count every net
# that is high at the opening as one toggle, and one tracer closing resets the others.
HARNESS = r"""
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vbench>(context.get());

    const char* file = nullptr;
    uint64_t cut = 0;
    for (int index = 1; index < argc; ++index) {
        if (!std::strncmp(argv[index], "+saif=", 6)) file = argv[index] + 6;
        if (!std::strncmp(argv[index], "+cut_ps=", 8)) cut = std::strtoull(argv[index] + 8, nullptr, 10);
    }
    std::unique_ptr<VerilatedSaifC> saif;
    if (file) {
        saif = std::make_unique<VerilatedSaifC>();
        bench->trace(saif.get(), 99);
        saif->open(file);
    }

    while (!context->gotFinish()) {
        bench->eval();
        if (saif && saif->isOpen()) saif->dump(context->time());
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (saif && saif->isOpen() && cut <= next) {
            saif->dump(cut);
            saif->close();
        }
        context->time(next);
    }
    bench->final();
    if (saif && saif->isOpen()) {
        std::fprintf(stderr, "the run ended before the cut at %llu ps\n", (unsigned long long) cut);
        return 3;
    }
    return 0;
}
"""

# The bench's own signals are left out by scope: by file, its tracing_off would reach the netlist
# below it too.
TRACE_CONFIG = """`verilator_config
tracing_off -scope "{bench}" -levels 1
tracing_off -file "*/{models}"
tracing_off -file "*/clock_gate_model.sv"
tracing_off -file "*/{ram}*"
"""


# workload windows

def windows_of(log, period):
    """The full-load and idle windows (ns) of a workload run that passed its own checks at the clk_dsp
    period (ns) asked for."""
    text = need(log, "workload log").read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise CannotRun(f"the workload run did not pass its own checks ({log}), so its activity is not used")
    ran = re.findall(r"clk_dsp period (\d+) ps", text)
    if ran != [str(round(float(period) * 1000))]:
        raise CannotRun(f"{log} does not give one clk_dsp period of {period} ns")
    figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)$", text, re.M))
    try:
        return {window: (float(figures[start]), float(figures[end])) for window, (start, end) in WINDOWS.items()}
    except KeyError as missing:
        raise CannotRun(f"{log} gives no FIGURE {missing.args[0]}")


# netlist simulation

def cell_models(work):
    models = work / "sg13g2_cells.v"
    liberty = need(PLATFORM / "lib/sg13g2_stdcell_typ_1p20V_25C.lib", "cell Liberty")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        work / "cell_models.log", timeout=300, env={"TMPDIR": "/tmp"})
    text = models.read_text()
    if "module sg13g2_sdfrbpq_1" not in text or "module sg13g2_slgcp_1" in text:
        raise CannotRun("the cell models from Liberty lack the scan flop or already hold a clock gate")
    return models


def build(work, netlists, bench, bench_top, masters, defines):
    """The workload bench around the routed netlists, with cell models from Liberty and the kit's
    RAM model, built with a SAIF tracer on the netlists' own nets."""
    models = cell_models(work)
    rams = [need(SRAM / "verilog" / name, "the kit's RAM model") for name in
            [f"{master}.v" for master in masters] + ["RM_IHPSG13_1P_core_behavioral_bm_bist.v"]]
    (work / "harness.cpp").write_text(HARNESS)
    (work / "trace.vlt").write_text(TRACE_CONFIG.format(bench=bench_top, models=models.name, ram="RM_IHPSG13_1P_"))
    objects = work / "obj"
    # The model is compiled without optimization, because its build takes far longer than its runs.
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", *[f"-D{name}" for name in defines],
               "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(THREADS), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--prefix", "Vbench", "--top-module", bench_top, "--Mdir", str(objects), "-o", "bench",
               str(work / "trace.vlt"), str(work / "harness.cpp"), *map(str, bench),
               str(HERE / "clock_gate_model.sv"), str(models), *map(str, rams), *map(str, netlists)]
    run(command, work / "build.log", timeout=1800)
    return need(objects / "bench", "workload bench")


def cut_runs(base, folder, cuts, period, windows):
    """The runs with a SAIF cut at each window edge, at most THREADS at a time."""
    waiting = list(cuts.items())
    running = {}
    try:
        while waiting or running:
            while waiting and len(running) < THREADS:
                name, cut = waiting.pop(0)
                (folder / f"{name}.saif").unlink(missing_ok=True)
                log = open(folder / f"{name}.log", "w")
                running[name] = (subprocess.Popen(base + [f"+saif={folder / name}.saif", f"+cut_ps={cut}"], stdout=log,
                                                  stderr=subprocess.STDOUT, cwd=Path.cwd()), log, time.monotonic())
            time.sleep(1)
            for name, (process, log, started) in list(running.items()):
                code = process.poll()
                if code is None and time.monotonic() - started < 900:
                    continue
                del running[name]
                log.close()
                if code is None:
                    process.kill()
                    process.wait()
                    raise CannotRun(f"the workload run cut at {name} ran past 900 s")
                if code != 0:
                    raise CannotRun(f"the workload run cut at {name} exited with {code} (log {folder / name}.log)")
                if windows_of(folder / f"{name}.log", period) != windows:
                    raise CannotRun(f"the workload run cut at {name} moved the windows")
    finally:
        for process, log, _ in running.values():
            process.kill()
            process.wait()
            log.close()


def simulate(work, netlists, bench, bench_top, plusargs, periods, masters, defines):
    """Runs the workload at each clk_dsp period once to find its windows, then once for each window
    edge with a SAIF cut there. Gives the windows and SAIF files of each period, and the times taken."""
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    binary = build(work, netlists, bench, bench_top, masters, defines)
    built = time.monotonic()
    found = {}
    for period in periods:
        folder = work / period
        folder.mkdir(exist_ok=True)
        base = [str(binary), "+verilator+seed+1", "+verilator+rand+reset+2", *plusargs, f"+period_ns={period}"]
        run(base, folder / "workload.log", timeout=600)
        windows = windows_of(folder / "workload.log", period)
        cuts = {f"{window}_{side}": round(edge * 1000) for window, edges in windows.items()
                for side, edge in zip(("start", "end"), edges)}
        cut_runs(base, folder, cuts, period, windows)
        saifs = {window: (folder / f"{window}_start.saif", folder / f"{window}_end.saif") for window in windows}
        found[period] = (windows, saifs)
    finished = time.monotonic()
    return found, {"build": built - started, "runs": finished - built}


# activity of each window

def saif_counts(path, scope, partitions):
    """Toggle count and high time (ps) of every net of the top and of each partition instance,
    by flat name. The SAIF's own duration runs from time zero to the cut."""
    counts, stack, duration = {}, [], None
    for line in open(need(path, "SAIF"), errors="replace"):
        row = SAIF_ROW.match(line)
        if row:
            names = [name for name in stack if name is not None]
            # The model's own root scope may stand above the bench.
            if names[:1] == ["TOP"]:
                names = names[1:]
            if names[:len(scope)] != scope:
                continue
            inner = names[len(scope):]
            if not inner:
                prefix = ""
            elif len(inner) == 1 and inner[0] in partitions:
                prefix = inner[0] + "/"
            else:
                continue
            counts[prefix + row.group(2).replace("\\", "")] = (int(row.group(5)), int(row.group(4)))
            continue
        words = line.split()
        if not words:
            continue
        if stack and stack[-1] is None and words[0] != ")":
            raise CannotRun(f"unreadable line in {path}: {line.strip()}")
        if words[0] == "(INSTANCE":
            stack.append(words[1])
        elif words[0] == "(NET":
            stack.append(None)
        elif words[0] == ")" and stack:
            stack.pop()
        elif words[0] == "(DURATION":
            duration = int(words[1].rstrip(")"))
    if duration is None or not counts:
        raise CannotRun(f"{path} has no duration or no net under {'/'.join(scope)}")
    return counts, duration


def saif_activity(saifs, windows, scope, partitions):
    """Toggle density (per ns) and duty of every net in each window, from the two cuts at its ends."""
    activity = {}
    for window, (start_file, end_file) in saifs.items():
        before, start = saif_counts(start_file, scope, partitions)
        after, end = saif_counts(end_file, scope, partitions)
        length = end - start
        if abs(length / 1000 - (windows[window][1] - windows[window][0])) > 0.01:
            raise CannotRun(f"the {window} cuts are {length} ps apart, not the window's length")
        if before.keys() != after.keys():
            raise CannotRun(f"the {window} cuts name different nets")
        activity[window] = {net: ((toggles - before[net][0]) * 1000 / length, (high - before[net][1]) / length)
                            for net, (toggles, high) in after.items()}
    return activity


def write_activity(folder, activity):
    files = {}
    for window, nets in activity.items():
        files[window] = folder / f"{window}.activity"
        with open(files[window], "w") as out:
            for net, (density, duty) in nets.items():
                out.write(f"{net}\t{density:.6g}\t{duty:.6g}\n")
    return files
