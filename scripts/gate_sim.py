"""Gate-level netlists, cell models and tool runs for the scan and four-state simulations."""

import os
import pathlib
import re
import signal
import subprocess
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")

# Cell classes by ASAP7 name
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"SDF[HL]\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.by_name = {}
        self.assigns = []

    def port_bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """The bits of an expression, most significant first; None for a constant bit."""
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            width, value = token.split("'")
            return [None] * int(width)
        # An escaped net keeps its backslash, so that it never meets a bus bit of the same text
        if token.startswith("\\"):
            return [token]
        name = token
        if self.peek() != "[":
            return module.port_bits(name)
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def module(self):
        self.take("module")
        module = Module(net_name(self.take()))
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token == "wire":
                msb, lsb = self.range()
                while True:
                    name = net_name(self.take())
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if token != "wire":
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                name = net_name(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(token, name, pins))
                module.by_name[name] = module.instances[-1]


def read_netlist(path):
    parser = Parser(pathlib.Path(path).read_text())
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    return modules


def read_cell_pins(paths):
    """Pin directions of every cell model: {cell: {pin: direction}}."""
    cells = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for found in re.finditer(r"\bmodule\s+\\?(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
            header, body = found.group(2), found.group(3)
            pins = {}
            if re.search(r"\b(input|output|inout)\b", header):
                direction = None
                for item in header.split(","):
                    words = re.sub(r"\b(logic|wire|reg)\b|\[[^]]*\]", " ", item).split()
                    if words and words[0] in DIRECTIONS:
                        direction = words.pop(0)
                    if words:
                        pins[words[-1]] = direction
            else:
                for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                    names = re.sub(r"\b(logic|wire|reg)\b|\[[^]]*\]", " ", declaration.group(2))
                    for name in re.findall(r"[A-Za-z_]\w*", names):
                        pins[name] = declaration.group(1)
            cells[found.group(1)] = pins
    return cells


class Design:
    """A netlist hierarchy with the loads and the driver of every net in each module."""

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.loads = {}
        self.drivers = {}
        for module in modules.values():
            self.index(module)

    def pin_direction(self, instance, pin):
        if instance.cell in self.modules:
            direction = self.modules[instance.cell].ports.get(pin)
        else:
            direction = self.cells.get(instance.cell, {}).get(pin)
        if direction is None:
            raise NetlistError(f"{instance.cell} {instance.name}: no model gives pin {pin}")
        return direction

    def index(self, module):
        loads = {}
        drivers = {}
        for name, direction in module.ports.items():
            for bit in module.port_bits(name):
                if direction == "input":
                    drivers[bit] = ("port", bit)
                else:
                    loads.setdefault(bit, []).append(("port", bit))
        for number, instance in enumerate(module.instances):
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                direction = self.pin_direction(instance, pin)
                width = len(bits)
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    place = ("pin", number, pin, width - 1 - position)
                    if direction == "output":
                        drivers[bit] = place
                    else:
                        loads.setdefault(bit, []).append(place)
        for number, (left, right) in enumerate(module.assigns):
            for position, (target, source) in enumerate(zip(left, right)):
                if source is not None:
                    loads.setdefault(source, []).append(("assign", number, position))
                drivers[target] = ("assign", number, position)
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers

    def instance_bit(self, instance, pin, bit):
        """The net on bit BIT of an instance pin."""
        bits = instance.pins.get(pin, [])
        if bit >= len(bits):
            return None
        return bits[len(bits) - 1 - bit]

    def port_bit_index(self, module, bit):
        name, _, rest = bit.partition("[")
        if name not in module.widths:
            return name, 0
        msb, lsb = module.widths[name]
        return name, abs(int(rest.rstrip("]")) - lsb)

    def module_of(self, path):
        module = self.modules[self.top]
        for name in path:
            instance = self.find_instance(module, name)
            module = self.modules[instance.cell]
        return module

    def find_instance(self, module, name):
        return module.by_name[name]

    def source(self, path, net, through_gates):
        """Walk back from a net through buffers, inverters (and clock gates) across the
        hierarchy to a top port. Returns (port or description, inversions)."""
        inversions = 0
        for _ in range(256):
            module = self.module_of(path)
            driver = self.drivers[module.name].get(net)
            if driver is None:
                return f"undriven net {net}", inversions
            if driver[0] == "port":
                if not path:
                    return driver[1], inversions
                parent = self.module_of(path[:-1])
                instance = self.find_instance(parent, path[-1])
                name, bit = self.port_bit_index(module, driver[1])
                net = self.instance_bit(instance, name, bit)
                path = path[:-1]
                if net is None:
                    return f"unconnected pin {instance.name}/{name}", inversions
                continue
            if driver[0] == "assign":
                net = module.assigns[driver[1]][1][driver[2]]
                if net is None:
                    return "constant", inversions
                continue
            instance = module.instances[driver[1]]
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                path = path + (instance.name,)
                net = child.port_bits(driver[2])[len(child.port_bits(driver[2])) - 1 - driver[3]]
                continue
            if BUFFER.match(instance.cell):
                net = instance.pins["A"][0]
            elif INVERTER.match(instance.cell):
                net = instance.pins["A"][0]
                inversions += 1
            elif through_gates and CLOCK_GATE.match(instance.cell):
                net = instance.pins["CLK"][0]
            else:
                return f"{instance.cell} {'/'.join(path + (instance.name,))}", inversions
            if net is None:
                return "constant", inversions
        return "loop", inversions


def strip_unconnected(text):
    """Drop instances with no connection (fill and tap cells), which no simulation needs."""
    pattern = re.compile(r"^\s*\S+\s+\\?\S+\s*\(\s*\);\s*\n", flags=re.M)
    return pattern.subn("", text)


def liberty_clock_gates(paths):
    """Names of the integrated clock-gate cells in the Liberty files, each with its type."""
    gates = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for found in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*[^}]*?clock_gating_integrated_cell\s*:\s*\"?(\w+)", text):
            gates[found.group(1)] = found.group(2)
    return gates


def write_clock_gate_cells(liberty, target):
    gates = liberty_clock_gates(liberty)
    if not gates:
        raise NetlistError("no clock-gate cell in the Liberty files")
    lines = [f"// Generated by scripts/gate_sim.py from {len(liberty)} Liberty files: clock-gate cells on gmme_icg_latch"]
    for name, kind in sorted(gates.items()):
        if kind != "latch_posedge_precontrol":
            raise NetlistError(f"{name} is a {kind} clock gate, which gmme_icg_latch does not model")
        lines += [
            f"module {name} (input CLK, input ENA, input SE, output GCLK);",
            "  gmme_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
            "endmodule",
        ]
    pathlib.Path(target).write_text("\n".join(lines) + "\n")
    return len(gates)


def run(command, log, timeout, cwd=None):
    """Run a tool with its output in LOG. Returns (exit code, seconds); a time-out is code -1."""
    start = time.time()
    with open(log, "w") as channel:
        channel.write(" ".join(str(part) for part in command) + "\n")
        channel.flush()
        try:
            process = subprocess.Popen(command, stdout=channel, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except OSError as error:
            channel.write(f"\ncannot start: {error}\n")
            return -2, time.time() - start
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The verilator script leaves its compiler running, so end the whole group
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            channel.write(f"\ntimed out after {timeout} s\n")
            code = -1
    return code, time.time() - start


def tail(path, lines=20):
    try:
        return "\n".join(pathlib.Path(path).read_text(errors="replace").splitlines()[-lines:])
    except OSError:
        return f"(no {path})"


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="Write the clock-gate cell models")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    count = write_clock_gate_cells(args.liberty, args.out)
    print(f"gate_sim: {count} clock-gate cells in {args.out}")
