#!/usr/bin/env python3
"""Run one flow stage unless its command and the content of its inputs are unchanged since its last good run.

    stamp.py STAMP --inputs FILE.. --outputs FILE.. --log LOG -- COMMAND..
"""

import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def digest(command, inputs):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        total.update(name.encode())
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log", type=Path, required=True)
    words = sys.argv[1:]
    if "--" not in words or words.index("--") == len(words) - 1:
        sys.exit("stamp: no command given after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]

    stage = args.stamp.name
    wanted = digest(command, args.inputs)
    outputs_present = all(Path(name).is_file() for name in args.outputs)
    if outputs_present and args.stamp.is_file() and args.stamp.read_text().strip() == wanted:
        print(f"{stage}: up to date")
        return 0

    args.stamp.unlink(missing_ok=True)
    args.log.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    print(f"{stage}: running, log in {args.log}", flush=True)
    start = time.monotonic()
    with args.log.open("w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    missing = [name for name in args.outputs if not Path(name).is_file()]
    if result.returncode != 0 or missing:
        lines = args.log.read_text(errors="replace").splitlines()
        print("\n".join(lines[-30:]), file=sys.stderr)
        reason = f"exit {result.returncode}" if result.returncode else f"no {' '.join(missing)}"
        print(f"{stage}: failed ({reason}) after {seconds:.0f} s", file=sys.stderr)
        return 1

    args.stamp.write_text(wanted + "\n")
    print(f"{stage}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
