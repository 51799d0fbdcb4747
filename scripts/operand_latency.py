"""Operand latency of gmme_tile, counted in register stages on a netlist: openroad -python scripts/operand_latency.py DB."""

import argparse
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_placed import Report, stop  # noqa: E402

# The specification's target
LATENCY_MAX = 3

# Stages are walked a little past the limit, so that a lane one stage too slow still shows its figure.
DEPTH = LATENCY_MAX + 2

# Scan data and scan enable play no part in the functional pipeline.
SCAN_PINS = {"SI", "SE"}

# Names read back from DEF keep their escapes, so they are matched without backslashes.
PRODUCT = re.compile(r"^g_row\[(\d+)\]\.g_column\[(\d+)\]\.u_mac\.product\[")


class Netlist:
    """Instances and nets of a block, reduced to what the stage walk needs."""

    def __init__(self, block):
        self.block = block
        self.loads = {}         # net name: [(instance name, pin name)]
        self.outputs = {}       # instance name: [net name]
        self.kind = {}          # instance name: register, gate or logic
        self.ports = {}         # net name: [output port name]
        self.port_net = {}      # input port name: net name
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None:
                continue
            if bterm.getIoType() == "OUTPUT":
                self.ports.setdefault(net.getName(), []).append(bterm.getName())
            elif bterm.getIoType() == "INPUT":
                self.port_net[bterm.getName()] = net.getName()
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isFiller() or master.getName().startswith("TAPCELL"):
                continue
            name = inst.getName()
            clocked = any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())
            if master.getName().startswith("ICG"):
                self.kind[name] = "gate"
            elif clocked:
                self.kind[name] = "register"
            else:
                self.kind[name] = "logic"
            self.outputs[name] = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.isOutputSignal():
                    self.outputs[name].append(net.getName())
                elif iterm.isInputSignal():
                    self.loads.setdefault(net.getName(), []).append((name, iterm.getMTerm().getName()))
        self.cones = {}

    def cone(self, net):
        """Registers whose data input the net reaches through logic alone, and the output ports it reaches."""
        if net in self.cones:
            return self.cones[net]
        registers, ports, seen, frontier = set(), set(), {net}, [net]
        while frontier:
            current = frontier.pop()
            ports.update(self.ports.get(current, []))
            for inst, pin in self.loads.get(current, []):
                kind = self.kind.get(inst)
                if kind == "register":
                    if pin not in SCAN_PINS and pin != "CLK":
                        registers.add(inst)
                elif kind == "logic":
                    for following in self.outputs[inst]:
                        if following not in seen:
                            seen.add(following)
                            frontier.append(following)
        self.cones[net] = (frozenset(registers), frozenset(ports))
        return self.cones[net]

    def stages(self, port):
        """For each register and output port the lane reaches, the register counts at which it does.

        A register that reaches itself only holds its value, so that path is not a stage.
        """
        registers, ports = {}, {}
        start, reached_ports = self.cone(self.port_net[port])
        for name in reached_ports:
            ports.setdefault(name, set()).add(0)
        current = set(start)
        for stage in range(1, DEPTH + 1):
            following = set()
            for register in current:
                registers.setdefault(register, set()).add(stage)
                for net in self.outputs[register]:
                    reached, out = self.cone(net)
                    for name in out:
                        ports.setdefault(name, set()).add(stage)
                    following.update(reached - {register})
            current = following
        return registers, ports


def lanes(block, prefix):
    """Bits of a bus port, by bit index."""
    bits = {}
    for bterm in block.getBTerms():
        found = re.match(rf"^{prefix}\[(\d+)\]$", bterm.getName())
        if found:
            bits[int(found.group(1))] = bterm.getName()
    return bits


def apply_case(netlist, case):
    """A bad case: each input port named gets one more register in front of its loads, once per mention."""
    for index, port in enumerate(case.get("extra_stage", [])):
        if port not in netlist.port_net:
            stop(f"operand_latency: the case names {port}, which is not an input port")
        net = netlist.port_net[port]
        register = f"case_stage_{index}"
        delayed = f"case_net_{index}"
        netlist.kind[register] = "register"
        netlist.outputs[register] = [delayed]
        netlist.loads[delayed] = netlist.loads.pop(net, [])
        netlist.loads[net] = [(register, "D")]
        netlist.ports[delayed] = netlist.ports.pop(net, [])
        print(f"case: one more register behind {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="a placed or routed gmme_tile .odb")
    parser.add_argument("--case", help="a bad case in TOML, applied to the netlist in memory")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    if block is None:
        stop(f"operand_latency: {args.database} holds no block")
    netlist = Netlist(block)
    if args.case:
        apply_case(netlist, tomllib.load(open(args.case, "rb")))

    a_in, a_out = lanes(block, "a_in_data"), lanes(block, "a_out_data")
    b_in, b_out = lanes(block, "b_in_data"), lanes(block, "b_out_data")
    if not a_in or not b_in or a_in.keys() != a_out.keys() or b_in.keys() != b_out.keys():
        stop(f"operand_latency: {args.database} lacks the a_in, a_out, b_in or b_out data ports")
    macs = {}
    for name, kind in netlist.kind.items():
        found = PRODUCT.match(name.replace("\\", ""))
        if found and kind == "register":
            macs.setdefault((int(found.group(1)), int(found.group(2))), set()).add(name)
    rows = 1 + max(row for row, _ in macs) if macs else 0
    columns = 1 + max(column for _, column in macs) if macs else 0
    if rows * 8 != len(a_in) or columns * 8 != len(b_in) or len(macs) != rows * columns:
        stop(f"operand_latency: {len(macs)} MAC product banks do not match {len(a_in)} A and {len(b_in)} B data bits")

    # Every lane bit, with its partner at the far edge and the MACs that multiply it
    sources = []
    for bit, port in sorted(a_in.items()):
        sources.append((port, a_out[bit], [(bit // 8, column) for column in range(columns)]))
    for bit, port in sorted(b_in.items()):
        sources.append((port, b_out[bit], [(row, bit // 8) for row in range(rows)]))
    for tag in ("valid", "first", "last"):
        sources.append((f"a_in_{tag}", f"a_out_{tag}", []))
    for bit, port in sorted(lanes(block, "a_in_mod").items()):
        sources.append((port, f"a_out_mod[{bit}]", []))
    sources.append(("b_in_valid", "b_out_valid", []))

    report = Report()
    forward, use, crossed = {}, {}, []
    for port, partner, targets in sources:
        if port not in netlist.port_net:
            report.check(f"port.{port}", False, "not in the netlist")
            continue
        registers, ports = netlist.stages(port)
        forward[port] = sorted(ports.get(partner, set()))
        stray = sorted(name for name in ports if name != partner and re.match(r"(a|b)_out_", name))
        if stray:
            report.check(f"lane.{port}", False, f"also reaches {stray[:4]}")
        for target in targets:
            counts = set()
            for name in macs[target]:
                counts |= registers.get(name, set())
            use[(port, target)] = sorted(counts)
        if targets:
            others = [mac for mac, names in macs.items() if mac not in targets and names & registers.keys()]
            if others:
                crossed.append(f"{port} reaches MACs {others[:2]}")

    # Figures by lane, each a byte of the data ports, and by tag
    print(f"{'lane':<42} {'leaves after':<14} MACs reached after")
    groups = {}
    for port, partner, targets in sources:
        found = re.match(r"^(a|b)_in_data\[(\d+)\]$", port)
        key = f"{found.group(1).upper()} lane {int(found.group(2)) // 8}" if found else port
        group = groups.setdefault(key, {"bits": [], "forward": set(), "use": set()})
        group["bits"].append(port)
        group["forward"].update(forward.get(port, []))
        for target in targets:
            group["use"].update(use[(port, target)])
    for key, group in groups.items():
        label = key if len(group["bits"]) == 1 else f"{key} ({group['bits'][0]} to {group['bits'][-1]})"
        forwarding = ", ".join(str(count) for count in sorted(group["forward"])) or "never"
        meeting = ", ".join(str(count) for count in sorted(group["use"])) or "-"
        print(f"{label:<42} {forwarding:<14} {meeting}")

    leaving = sorted({count for counts in forward.values() for count in counts})
    slowest = max((counts[-1] for counts in forward.values() if counts), default=None)
    report.check("forward_single", all(len(counts) == 1 for counts in forward.values()),
                 "every lane bit and tag reaches its partner through one number of registers")
    report.check("forward_equal", len(leaving) == 1,
                 f"{len(forward)} lane bits and tags leave after {leaving} cycles")
    report.check("forward_limit", all(counts and counts[-1] <= LATENCY_MAX for counts in forward.values()),
                 f"the slowest leaves after {slowest} cycles, limit {LATENCY_MAX}")

    meeting = sorted({count for counts in use.values() for count in counts})
    slowest = max((counts[-1] for counts in use.values() if counts), default=None)
    report.check("mac_single", all(len(counts) == 1 for counts in use.values()),
                 f"each lane bit reaches each MAC of its row or column through one number of registers, {len(use)} pairs")
    report.check("mac_equal", len(meeting) == 1,
                 f"A and B lane bits reach the MAC product registers after {meeting} cycles")
    report.check("mac_limit", all(counts and counts[-1] <= LATENCY_MAX for counts in use.values()),
                 f"the slowest reaches its MACs after {slowest} cycles, limit {LATENCY_MAX}")
    report.check("mac_lanes", not crossed, f"lanes reaching MACs outside their row or column: {crossed[:4] or 'none'}")

    print(f"operand_latency: {report.passed} passed, {report.failed} failed")
    sys.stdout.flush()
    os._exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
