"""Scan shift simulation of a gate-level netlist: every chain is traced, then shifted in Verilator."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
from gate_sim import BUFFER, CLOCK_GATE, INVERTER, PLAIN_FLOP, SCAN_FLOP, NetlistError  # noqa: E402

# The specification's limit
CHAIN_MAX_FLOPS = 400

RESULT = re.compile(r"^SCAN (PASS|FAIL) (\d+) of (\d+) chains")


def package_value(name):
    text = pathlib.Path("rtl/gmme_pkg.sv").read_text()
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not found:
        raise NetlistError(f"{name} is not a number in rtl/gmme_pkg.sv")
    return int(found.group(1))


def read_report(path):
    """Chain lengths that the stitcher reported: {chain: flops}."""
    lengths = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"chain\s+(\d+)\s+\S+\s+(\d+) flops", line)
        if found:
            lengths[int(found.group(1))] = int(found.group(2))
    if not lengths:
        raise NetlistError(f"{path} lists no chain")
    return lengths


def read_case(path):
    case = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            key, _, value = line.partition(" ")
            case[key] = value.strip()
    for key in ("chain", "flop", "fault"):
        if key not in case:
            raise NetlistError(f"{path} gives no {key}")
    if case["fault"] not in ("cut", "invert"):
        raise NetlistError(f"{path}: fault is cut or invert, not {case['fault']}")
    return case


class Tracer:
    def __init__(self, design):
        self.design = design
        self.modules = {(): design.modules[design.top]}
        self.outputs = {}

    def module_of(self, path):
        if path not in self.modules:
            parent = self.module_of(path[:-1])
            self.modules[path] = self.design.modules[self.design.find_instance(parent, path[-1]).cell]
        return self.modules[path]

    def output_pin(self, cell):
        if cell not in self.outputs:
            pins = [pin for pin, direction in self.design.cells[cell].items() if direction == "output"]
            if len(pins) != 1:
                raise NetlistError(f"{cell} has {len(pins)} outputs")
            self.outputs[cell] = pins[0]
        return self.outputs[cell]

    def successors(self, path, net):
        """Scan inputs and top scan outputs that a net reaches through buffers, inverters and
        the hierarchy, each with the inversions on the way."""
        found = []
        queue = [(path, net, 0)]
        seen = set()
        while queue:
            path, net, inversions = queue.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            module = self.module_of(path)
            for load in self.design.loads[module.name].get(net, []):
                if load[0] == "port":
                    if not path:
                        if load[1].startswith("scan_out["):
                            found.append(("port", path, load[1], inversions))
                        continue
                    parent = self.module_of(path[:-1])
                    instance = self.design.find_instance(parent, path[-1])
                    name, bit = self.design.port_bit_index(module, load[1])
                    outer = self.design.instance_bit(instance, name, bit)
                    if outer is not None:
                        queue.append((path[:-1], outer, inversions))
                elif load[0] == "assign":
                    queue.append((path, module.assigns[load[1]][0][load[2]], inversions))
                else:
                    _, number, pin, bit = load
                    instance = module.instances[number]
                    cell = instance.cell
                    if cell in self.design.modules:
                        bits = self.design.modules[cell].port_bits(pin)
                        queue.append((path + (instance.name,), bits[len(bits) - 1 - bit], inversions))
                    elif BUFFER.match(cell) or INVERTER.match(cell):
                        output = instance.pins.get(self.output_pin(cell), [None])[0]
                        if output is not None:
                            queue.append((path, output, inversions + bool(INVERTER.match(cell))))
                    elif SCAN_FLOP.match(cell) and pin == "SI":
                        found.append(("flop", path, instance, inversions))
        return found

    def chain(self, index):
        """Flops of chain INDEX from scan_in to scan_out, with its inversions, or an error."""
        net = f"scan_in[{index}]"
        path = ()
        flops = []
        inversions = 0
        visited = set()
        while True:
            found = self.successors(path, net)
            where = f"after {'/'.join(flops[-1])}" if flops else "at scan_in"
            if not found:
                return flops, inversions, f"breaks {where} after {len(flops)} flops"
            if len(found) > 1:
                names = [item[2] if item[0] == "port" else "/".join(item[1] + (item[2].name,)) for item in found]
                return flops, inversions, f"forks {where} to {', '.join(names[:4])}"
            kind, path, target, step = found[0]
            inversions += step
            if kind == "port":
                if target != f"scan_out[{index}]":
                    return flops, inversions, f"ends on {target}"
                return flops, inversions, None
            key = path + (target.name,)
            if key in visited:
                return flops, inversions, f"loops at {'/'.join(key)}"
            visited.add(key)
            flops.append(key)
            inversions += 1
            net = target.pins["QN"][0]

    def instances(self, path=()):
        """Every leaf instance under PATH, with its path."""
        module = self.module_of(path)
        for instance in module.instances:
            if instance.cell in self.design.modules:
                yield from self.instances(path + (instance.name,))
            else:
                yield path, instance


def trace(design, chain_count, notes, faults):
    tracer = Tracer(design)
    top = design.modules[design.top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in top.ports:
            faults.append(f"{design.top} has no port {port}")
    width = len(top.port_bits("scan_in")) if "scan_in" in top.ports else 0
    if width != chain_count or len(top.port_bits("scan_out")) != chain_count:
        faults.append(f"{design.top} has {width} scan_in bits, the package gives {chain_count} chains")

    chains = []
    for index in range(chain_count):
        if f"scan_in[{index}]" not in design.drivers[top.name] or f"scan_out[{index}]" not in design.loads[top.name]:
            faults.append(f"chain {index}: port scan_in[{index}] or scan_out[{index}] is missing")
            chains.append(None)
            continue
        flops, inversions, error = tracer.chain(index)
        if error:
            faults.append(f"chain {index} {error}")
            chains.append(None)
            continue
        chains.append({"index": index, "flops": flops, "inversions": inversions})

    # Clocks, scan enables and flops outside the chains
    clocks = {}
    scan_flops = set()
    gates = 0
    wrong_enables = 0
    for path, instance in tracer.instances():
        name = path + (instance.name,)
        if SCAN_FLOP.match(instance.cell):
            scan_flops.add(name)
            port, inversions = design.source(path, instance.pins["CLK"][0], through_gates=True)
            clocks[name] = port + ("~" if inversions % 2 else "")
        if CLOCK_GATE.match(instance.cell):
            gates += 1
        if SCAN_FLOP.match(instance.cell) or CLOCK_GATE.match(instance.cell):
            port, inversions = design.source(path, instance.pins["SE"][0], through_gates=False)
            if port != "scan_en" or inversions % 2:
                wrong_enables += 1
                faults.append(f"{'/'.join(name)}: SE comes from {port}{' inverted' if inversions % 2 else ''}, not scan_en")
        elif PLAIN_FLOP.match(instance.cell):
            if instance.pins.get("RESETN") or instance.pins.get("SETN"):
                notes.append(f"not scanned: {'/'.join(name)} ({instance.cell}, cleared asynchronously)")
            else:
                faults.append(f"not scanned: {'/'.join(name)} ({instance.cell})")
    stitched = set()
    for chain in chains:
        if chain is None:
            continue
        domains = sorted({clocks[flop] for flop in chain["flops"]})
        chain["clock"] = "+".join(domains) or "none"
        if len(domains) != 1 or domains[0].endswith("~"):
            faults.append(f"chain {chain['index']} is clocked by {chain['clock']}")
        if len(chain["flops"]) > CHAIN_MAX_FLOPS:
            faults.append(f"chain {chain['index']} holds {len(chain['flops'])} flops, limit {CHAIN_MAX_FLOPS}")
        if not chain["flops"]:
            faults.append(f"chain {chain['index']} holds no flop")
        for flop in chain["flops"]:
            if flop in stitched:
                faults.append(f"{'/'.join(flop)} is on two chains")
            stitched.add(flop)
    notes.append(f"{gates} clock gates and {len(scan_flops)} scan flops, {wrong_enables} of them with SE not on scan_en")
    outside = sorted(scan_flops - stitched)
    if outside and all(chain is not None for chain in chains):
        faults.append(f"{len(outside)} scan flops on no chain, first {'/'.join(outside[0])}")
    return chains, len(scan_flops)


def compare_lengths(chains, reports, tile_chains, faults):
    """Each chain's own flops against the stitcher's report of its level, and each pass through
    a tile against one whole tile chain."""
    tile_by_first = {chain["flops"][0]: chain for chain in tile_chains or [] if chain}
    for chain in chains:
        if chain is None:
            continue
        own = [flop for flop in chain["flops"] if len(flop) == 1]
        expected = reports[0].get(chain["index"], 0) if reports else len(own)
        if len(own) != expected:
            faults.append(f"chain {chain['index']}: {len(own)} flops of its own level, the report gives {expected}")
        segments = []
        for flop in chain["flops"]:
            if len(flop) == 1:
                continue
            if segments and segments[-1][0] == flop[:-1]:
                segments[-1][1].append(flop[1:])
            else:
                segments.append((flop[:-1], [flop[1:]]))
        chain["tiles"] = []
        for path, flops in segments:
            tile = tile_by_first.get(flops[0])
            if tile is None or tile["flops"] != flops:
                faults.append(f"chain {chain['index']} passes {len(flops)} flops of {'/'.join(path)}, not one whole tile chain")
                continue
            chain["tiles"].append((path, tile["index"]))
            if len(reports) > 1 and reports[1] and len(flops) != reports[1].get(tile["index"]):
                faults.append(f"tile chain {tile['index']}: {len(flops)} flops, the tile report gives {reports[1].get(tile['index'])}")


def fault_netlist(texts, design, chains, case):
    """Cut or invert the scan input of one flop in the simulated copy. The chains were traced on
    the netlist as given, so only the simulation can find the fault. A flop inside the tile is
    changed in the tile netlist, and so in all 16 tiles."""
    chain = chains[int(case["chain"])]
    if chain is None:
        raise NetlistError(f"chain {case['chain']} of the case was not traced")
    position = int(case["flop"])
    if not 1 <= position <= len(chain["flops"]):
        raise NetlistError(f"chain {case['chain']} has no flop {position}")
    flop = chain["flops"][position - 1]
    module = design.modules[design.top]
    for name in flop[:-1]:
        module = design.modules[design.find_instance(module, name).cell]
    instance = design.find_instance(module, flop[-1])
    key = "tile" if len(flop) > 1 else "netlist"
    text = texts[key]
    start = re.search(rf"^module\s+\\?{re.escape(module.name)}\b", text, flags=re.M)
    literal = ("\\" + instance.name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", instance.name) else instance.name
    found = re.compile(rf"\b{re.escape(instance.cell)}\s+{re.escape(literal)}\s*\(").search(text, start.end())
    if found is None:
        raise NetlistError(f"{instance.name} not found in the netlist text")
    close = text.index(";", found.end())
    statement = text[found.start():close]
    pin = re.search(r"\.SI\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)", statement)
    if case["fault"] == "cut":
        replacement = ".SI(1'b0)"
        extra = ""
    else:
        replacement = ".SI(scan_case_inverted)"
        extra = f" wire scan_case_inverted;\n INVx1_ASAP7_75t_R scan_case_inverter (.A({pin.group(1)}), .Y(scan_case_inverted));\n"
    statement = statement[:pin.start()] + replacement + statement[pin.end():]
    text = text[:found.start()] + statement + text[close:]
    end = text.index("endmodule", found.start())
    texts[key] = text[:end] + extra + text[end:]
    action = "cut" if case["fault"] == "cut" else "inverted"
    return f"netlist with the scan input of flop {position} of chain {case['chain']} {action} ({'/'.join(flop)})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="the tile netlist, for the top")
    parser.add_argument("--report", action="append", default=[], help="the stitcher's chain report, own level first")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--case", help="a fault for the simulated copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top = f"gmme_{args.level}"
    tile_chain_count = package_value("TILE_SCAN_CHAINS")
    tiles = package_value("GRID") ** 2
    chain_count = tile_chain_count if args.level == "tile" else tiles * tile_chain_count + package_value("TOP_SCAN_CHAINS")
    faults = []
    notes = []

    # Trace
    try:
        texts = {"netlist": pathlib.Path(args.netlist).read_text()}
        modules = gate_sim.read_netlist(args.netlist)
        if args.tile_netlist:
            texts["tile"] = pathlib.Path(args.tile_netlist).read_text()
            modules.update(gate_sim.read_netlist(args.tile_netlist))
        if top not in modules:
            raise NetlistError(f"{args.netlist} holds no module {top}")
        cells = gate_sim.read_cell_pins(args.models)
        design = gate_sim.Design(modules, cells, top)
        tile_chains = None
        if args.level == "top" and "gmme_tile" in modules and modules["gmme_tile"].instances:
            tile_design = gate_sim.Design(modules, cells, "gmme_tile")
            tile_faults = []
            tile_chains, _ = trace(tile_design, tile_chain_count, [], tile_faults)
            faults += [f"gmme_tile: {fault}" for fault in tile_faults]
        chains, flop_count = trace(design, chain_count, notes, faults)
        reports = [read_report(path) for path in args.report]
        compare_lengths(chains, reports, tile_chains, faults)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    # Chain table
    lines = [f"# Chains of {top} traced from {args.netlist}: chain, flops, inversions, clock, first and last flop"]
    for chain in chains:
        if chain is None:
            continue
        tiles = " ".join(f"{path[-1]}:{index}" for path, index in chain.get("tiles", []))
        lines.append(f"{chain['index']:4d} {len(chain['flops']):4d} {chain['inversions']:4d} {chain['clock']:9s} "
                     f"{'/'.join(chain['flops'][0])} ... {'/'.join(chain['flops'][-1])} {tiles}".rstrip())
    lines += [f"# {note}" for note in notes]
    (out / "chains.txt").write_text("\n".join(lines) + "\n")
    traced = [chain for chain in chains if chain]
    print(f"scan_shift: {len(traced)} of {chain_count} chains traced, {sum(len(c['flops']) for c in traced)} "
          f"of {flop_count} scan flops, lengths {min((len(c['flops']) for c in traced), default=0)} to "
          f"{max((len(c['flops']) for c in traced), default=0)}, inversions odd on "
          f"{sum(c['inversions'] % 2 for c in traced)}")
    for note in notes:
        print(f"scan_shift: {note}")
    for fault in faults[:20]:
        print(f"scan_shift: FAULT {fault}")
    if len(faults) > 20:
        print(f"scan_shift: and {len(faults) - 20} more faults")
    if faults:
        print(f"SCAN FAIL: {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in the netlist")
        return 1

    # Simulated copies
    dropped = 0
    for key, text in texts.items():
        texts[key], count = gate_sim.strip_unconnected(text)
        dropped += count
    description = "netlist as given"
    if args.case:
        try:
            description = fault_netlist(texts, design, chains, read_case(args.case))
        except (NetlistError, OSError) as error:
            print(f"SCAN FAIL: case {args.case}: {error}")
            return 1
    copies = {"netlist": out / f"{top}.v", "tile": out / "gmme_tile.v"}
    for key, text in texts.items():
        copies[key].write_text(text)
    print(f"scan_shift: simulating the {description}, {dropped} unconnected fill and tap cells left out")
    (out / "chains.mem").write_text("// length_parity\n" + "".join(
        f"{len(chain['flops']):04x}_{chain['inversions'] % 2:x}\n" for chain in chains))

    # Build and run
    bench_top = pathlib.Path(args.bench[0]).stem
    build = out / "obj"
    hierarchy = []
    if "tile" in texts:
        # The tile is built once as its own block, because flattening 16 of them takes
        # Verilator well over ten minutes
        (out / "hierarchy.vlt").write_text('`verilator_config\nhier_block -module "gmme_tile"\n')
        hierarchy = ["--hierarchical", str(out / "hierarchy.vlt")]
    command = ["verilator", "--binary", "--timing", *hierarchy, "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps", "-CFLAGS", "-O0",
               "--top-module", bench_top, "-Mdir", str(build), "-o", bench_top,
               "-GMARGIN=" + str(args.margin), "rtl/gmme_pkg.sv", *args.bench, *args.models, *[str(copies[key]) for key in texts]]
    code, seconds = gate_sim.run(command, out / "build.log", args.timeout)
    print(f"scan_shift: verilator build {seconds:.0f} s")
    if code != 0:
        print(gate_sim.tail(out / "build.log"))
        print(f"SCAN FAIL: verilator build exit {code}")
        return 1
    command = [str(build / bench_top), f"+chains={out / 'chains.mem'}", "+verilator+rand+reset+2",
               f"+verilator+seed+{args.seed}"]
    code, seconds = gate_sim.run(command, out / "run.log", args.timeout)
    log = (out / "run.log").read_text(errors="replace").splitlines()
    results = [RESULT.match(line) for line in log if RESULT.match(line)]
    print(f"scan_shift: simulation {seconds:.0f} s")
    for line in log:
        if line.startswith("chain") and "FAIL" in line:
            print(line)
    if code != 0 or len(results) != 1:
        print(gate_sim.tail(out / "run.log"))
        print(f"SCAN FAIL: simulation exit {code}, {len(results)} result lines")
        return 1
    verdict, passed, count = results[0].group(1), int(results[0].group(2)), int(results[0].group(3))
    print(results[0].group(0))
    if verdict != "PASS" or passed != count or count != chain_count:
        print(f"SCAN FAIL: {passed} of {count} simulated chains passed, {chain_count} expected")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
