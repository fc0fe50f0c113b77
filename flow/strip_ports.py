#!/usr/bin/env python3
"""Copy of a flat gate netlist without some output ports, for an equivalence check that leaves out
what the RTL lacks (scan outputs). What drove such a port then drives an unread wire.

    strip_ports.py IN.v OUT.v PORT..
"""

import re
import sys


def main(source, target, ports):
    text = open(source).read()
    for port in ports:
        declaration = re.compile(rf"^\s*output\s+(\[\d+:\d+\]\s+)?{re.escape(port)}\s*;\n", re.M)
        if not declaration.search(text):
            sys.exit(f"strip_ports: {source} has no output {port}")
        text = declaration.sub(f" wire \\1{port}_unread;\n", text, count=1)
        text = re.sub(rf"([(,]\s*){re.escape(port)}(\s*[,)])", r"\1\2", text, count=1)
        text = re.sub(rf"(?<![\w\\.$]){re.escape(port)}(?=\s*[\[);,])", f"{port}_unread", text)
    text = re.sub(r"\(\s*,", "(", text, count=1)
    text = re.sub(r",\s*,", ",", text)
    text = re.sub(r",\s*\);", ");", text, count=1)
    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
