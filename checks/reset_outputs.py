#!/usr/bin/env python3
"""No control output of the RTL top is unknown after resets of the minimum length.

We run checks/reset_outputs_tb.sv in four states from an unknown start, and again from random
start states, which must give the same outputs sample for sample.
"""

import argparse
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import CannotRun, file_list, main_guard, run, table, verdict

HERE = Path(__file__).resolve().parent


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--random-start", required=True, help="options with {seed} and {module}")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--top", default="mwanza_iqc", help="top module, which its define names")
    parser.add_argument("--define", nargs="*", default=[], help="defines of the RTL")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    listing = file_list(args.work, args.sources, [HERE / "reset_outputs_tb.sv"], args.top, args.define)

    runs = [("four-state", "unknown", [])]
    runs += [(f"seed {seed}", "random", shlex.split(args.random_start.format(seed=seed, module=args.top)))
             for seed in args.seeds]
    faults, rows, reference = [], [], None
    for name, start, options in runs:
        trace = args.work / f"trace_{name.replace(' ', '_')}.txt"
        command = shlex.split(args.simulator.format(files=listing, top="reset_outputs_tb")) + options + [f"+trace={trace}"]
        log = run(command, args.work / f"{name.replace(' ', '_')}.log", timeout=900, exit_codes=(0, 1))
        result = re.search(r"^RESULT unknown (\d+)$", log, re.M)
        if result is None or not trace.is_file():
            raise CannotRun(f"the {name} run ended without its result (log {args.work})")
        unknown = int(result.group(1))
        samples = trace.read_text().splitlines()
        if not samples:
            raise CannotRun(f"the {name} run watched no samples")
        first = next((line for line in log.splitlines() if line.startswith("UNKNOWN")), "")
        if unknown:
            faults.append(f"{name}: {unknown} unknown samples, first {first[8:]}")
        if reference is None:
            reference = samples
            same = "reference"
        else:
            differ = next((index for index, (a, b) in enumerate(zip(reference, samples)) if a != b), None)
            if len(samples) != len(reference) or differ is not None:
                at = samples[differ] if differ is not None else f"{len(samples)} samples"
                faults.append(f"{name}: outputs differ from the four-state run at sample {differ} ({at})")
            same = "yes" if differ is None and len(samples) == len(reference) else "no"
        rows.append([name, start, len(samples), unknown, same, "pass" if not unknown and same != "no" else "FAIL"])

    table(["run", "start state", "samples", "unknown", "same as four-state", "result"], rows)
    return verdict("reset outputs", faults)


if __name__ == "__main__":
    main_guard("reset outputs", body)
