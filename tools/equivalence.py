#!/usr/bin/env python3
"""Proves a level's routed netlist equal to its RTL with eqcheck, against a reference from gatesyn.

    equivalence.py LEVEL RESULTS --libs LIB.. --clocks CLOCK.. --rtl FILE.. [--reference-flags "..."] [--defines NAME..]

Scan outputs come off both sides, and scan_en and test_mode are held at 0. eqcheck refuses a path
through a link and inputs in its own folder, so it runs in the real folder with its inputs one below.
Several clocks need the control rule off, which leaves glitches and crossings to sign-off. An x in
the RTL (a finding of the reference) may take any value. Only exit 0 passes.
"""

import argparse
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("results", type=Path)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--reference-flags", default="")
    parser.add_argument("--defines", nargs="*", default=[], help="macros that the RTL of the level is read with")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall-seconds", default="1800")
    parser.add_argument("--netlist", default="final.v", help="netlist in RESULTS, final.v unless an ECO wrote another")
    args = parser.parse_args()

    folder = (args.results / ("equiv" if args.netlist == "final.v" else f"equiv_{Path(args.netlist).stem}")).resolve()
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "in").mkdir(parents=True)

    subprocess.run([sys.executable, "flow/strip_ports.py", str(args.results / args.netlist),
                    str(folder / "in" / "net.v"), "scan_out"], check=True)
    reference = ["gatesyn", "ref", "--top", args.level, *shlex.split(args.reference_flags)]
    for name in args.defines:
        reference += ["-D", name]
    for lib in args.libs:
        reference += ["--lib", lib]
    reference += ["--remove-port", "scan_out", "--findings", str(folder / "in" / "findings.txt"),
                  "-o", str(folder / "in" / "ref.v"), *args.rtl]
    subprocess.run(reference, check=True, stdout=subprocess.DEVNULL)
    shutil.copytree(args.results / "1_synth_stages", folder / "in" / "stages")

    findings = (folder / "in" / "findings.txt").read_text().split("\n")
    unknown = any(line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case") for line in findings)
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.level}",
        f"verilog_design2_top: {args.level}",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if unknown else 'free'}",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clocks)}]",
        *(["control_rule: off"] if len(args.clocks) > 1 else []),
        "constants: {scan_en: 0, test_mode: 0}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall_seconds}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")

    with open(folder / "eqcheck.out", "w") as output:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=output, stderr=subprocess.STDOUT)
    verdict = [line for line in (folder / "eqcheck.out").read_text().splitlines() if "Verdict:" in line]
    print(f"{args.level}: {verdict[-1].split('Verdict: ', 1)[1] if verdict else 'no verdict'}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
