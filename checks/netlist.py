"""One module of a Verilog netlist written from a DEF, with the driver and loads of every net."""

import collections
import re

from common import CannotRun, need

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, block_outputs=None):
        """block_outputs names the output pins of each macro or partition master."""
        text = need(path, "netlist").read_text()
        self.block_outputs = block_outputs or {}
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            high = int(re.match(r"\[(\d+)", width).group(1)) if width else None
            for name in names.split(","):
                self.ports[plain(name)] = (direction, high)
        if not self.ports:
            raise CannotRun(f"no ports in {path}")
        self.alias = {plain(left): plain(right) for left, right in
                      re.findall(r"^\s*assign\s+(\S+(?: \])?)\s*=\s*(\S+(?: \])?)\s*;", text, re.M)}
        self.cells = {}
        self.pins = collections.defaultdict(list)
        body = text.split(");", 1)[1]
        for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);\s*$", body, re.M | re.S):
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            name = plain(name)
            self.cells[name] = master
            for pin, net in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", connections):
                if net.startswith("{"):
                    # A bus is written whole, most significant bit first.
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        self.pins[self.net(bit)].append((name, f"{pin}[{len(bits) - 1 - index}]"))
                elif net.strip():
                    self.pins[self.net(plain(net))].append((name, pin))
        self.net_of = {(cell, pin): net for net, pins in self.pins.items() for cell, pin in pins}
        self.output_ports = {}
        for port, (direction, high) in self.ports.items():
            if direction == "output":
                for bit in [port] if high is None else [f"{port}[{index}]" for index in range(high + 1)]:
                    self.output_ports.setdefault(self.net(bit), []).append(bit)

    def net(self, name):
        for _ in range(8):
            if name not in self.alias:
                break
            name = self.alias[name]
        return name

    def pin_net(self, cell, pin):
        return self.net_of.get((cell, pin))

    def is_output(self, cell, pin):
        master = self.cells[cell]
        return pin in OUTPUTS or pin.split("[")[0] in self.block_outputs.get(master, ())

    def loads(self, net):
        """Loads of a net, seen through buffers, inverters and delay cells, output ports as PORT."""
        found = []
        for cell, pin in self.pins.get(net, []):
            if PASS_THROUGH.match(self.cells[cell]) and pin == "A":
                output = self.net_of.get((cell, "X")) or self.net_of.get((cell, "Y"))
                if output:
                    found += self.loads(output)
            elif not self.is_output(cell, pin):
                found.append((cell, pin))
        found += [("PORT", bit) for bit in self.output_ports.get(net, [])]
        return found

    def driver(self, net):
        return next(((cell, pin) for cell, pin in self.pins.get(net, []) if self.is_output(cell, pin)), None)

    def clock_path(self, net):
        """Cells from a clock pin's net back to the root: through buffers, inverters and clock
        gates, ending at a port name, a clock mux or whatever else drives the net."""
        path = []
        for _ in range(128):
            if net in self.ports:
                return path + [net]
            found = self.driver(net)
            if found is None:
                return path + [f"undriven {net}"]
            cell, pin = found
            master = self.cells[cell]
            path.append(cell)
            if PASS_THROUGH.match(master):
                net = self.net_of.get((cell, "A"))
            elif CLOCK_GATE.match(master):
                net = self.net_of.get((cell, "CLK"))
            else:
                return path
        return path + ["loop"]
