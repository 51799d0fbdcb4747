"""Four-state gate-level run in Icarus: no control output may be unknown after reset."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
from gate_sim import NetlistError  # noqa: E402

# Every output of each level is either control, which must be known in every cycle after
# reset, or data, which the port qualifies and which may stay unknown until then.
CONTROL = {
    "tile": {
        "a_out_valid": "qualifies the A beat for the east neighbour",
        "b_out_valid": "qualifies the B beat for the south neighbour",
        "drain_out_valid": "drain handshake to the south neighbour",
        "drain_in_ready": "drain handshake to the north neighbour",
        "scan_out": "each chain's last flop, which the reset clears like any other",
    },
    "top": {
        "a_ready": "A stream handshake, low in reset",
        "b_ready": "B stream handshake, low in reset",
        "res_valid": "result stream handshake, low in reset",
        "cfg_ack": "completes a register request, low in reset",
        "cfg_rdata": "the specification holds it at 0 while cfg_ack is low",
        "scan_out": "each chain's last flop, which the reset clears like any other",
    },
}
DATA = {
    "tile": {
        "a_out_data": "A payload, qualified by a_out_valid",
        "a_out_first": "A tag, qualified by a_out_valid",
        "a_out_last": "A tag, qualified by a_out_valid",
        "a_out_mod": "A tag, qualified by a_out_valid",
        "b_out_data": "B payload, qualified by b_out_valid",
        "drain_out_data": "residue, qualified by drain_out_valid",
    },
    "top": {
        "res_data": "result, qualified by res_valid",
        "res_first": "result tag, qualified by res_valid",
        "res_blk": "result tag, qualified by res_valid",
    },
}

SAMPLE = re.compile(r"^sample (\d+) (\w+) (\S+)$")
DONE = re.compile(r"^XSIM DONE (\d+) cycles")
MINIMUM_CYCLES = 16


def read_case(path):
    plusargs = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        key, _, value = line.partition(" ")
        if key not in ("core_reset_cycles", "cfg_reset_cycles") or not value.strip().isdigit():
            raise NetlistError(f"{path}: unknown line '{line}'")
        plusargs.append(f"+{key}={value.strip()}")
    return plusargs


def output_widths(path, top):
    """Output ports of the top module and their widths, from its header declarations."""
    text = pathlib.Path(path).read_text()
    start = re.search(rf"^module\s+{top}\b", text, flags=re.M)
    if start is None:
        raise NetlistError(f"{path} holds no module {top}")
    end = text.index("endmodule", start.end())
    widths = {}
    for found in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text[start.end():end], flags=re.M):
        msb, lsb, name = found.groups()
        widths[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    return widths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="the tile netlist, for the top")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--case", help="reset lengths for the run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top = f"gmme_{args.level}"
    control = CONTROL[args.level]
    data = DATA[args.level]

    # Every output classified
    try:
        widths = output_widths(args.netlist, top)
        plusargs = read_case(args.case) if args.case else []
    except (NetlistError, OSError) as error:
        print(f"XSIM FAIL: {error}")
        return 1
    unclassified = sorted(set(widths) - set(control) - set(data))
    missing = sorted((set(control) | set(data)) - set(widths))
    if unclassified or missing:
        print(f"XSIM FAIL: outputs not classified {unclassified}, listed but not in the netlist {missing}")
        return 1

    # Simulated copies without fill and tap cells
    sources = [pathlib.Path(args.netlist)] + ([pathlib.Path(args.tile_netlist)] if args.tile_netlist else [])
    copies = []
    for source in sources:
        text, dropped = gate_sim.strip_unconnected(source.read_text())
        copy = out / f"{'gmme_tile' if source != sources[0] else top}.v"
        copy.write_text(text)
        copies.append(str(copy))
    bench_top = pathlib.Path(args.bench).stem
    program = out / f"{bench_top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", bench_top, args.bench, *args.models, *copies]
    code, seconds = gate_sim.run(command, out / "build.log", args.timeout)
    print(f"xsim_check: iverilog {seconds:.0f} s")
    if code != 0:
        print(gate_sim.tail(out / "build.log"))
        print(f"XSIM FAIL: iverilog exit {code}")
        return 1
    code, seconds = gate_sim.run(["vvp", "-n", str(program), *plusargs], out / "run.log", args.timeout)
    print(f"xsim_check: vvp {seconds:.0f} s{' with ' + ' '.join(plusargs) if plusargs else ''}")
    log = (out / "run.log").read_text(errors="replace").splitlines()

    # Judge the samples
    faults = [line for line in log if line.startswith("XSIM FAIL")]
    done = [DONE.match(line) for line in log if DONE.match(line)]
    unknown = {}
    samples = {}
    for line in log:
        found = SAMPLE.match(line)
        if not found:
            continue
        cycle, name, value = int(found.group(1)), found.group(2), found.group(3)
        samples[name] = samples.get(name, 0) + 1
        if len(value) != widths.get(name, -1):
            faults.append(f"{name} printed with {len(value)} bits, the port has {widths.get(name)}")
        if name in control and re.search(r"[xXzZ]", value):
            bits = [len(value) - 1 - position for position, bit in enumerate(value) if bit in "xXzZ"]
            first = unknown.setdefault(name, (cycle, value, bits))
            if first[0] > cycle:
                unknown[name] = (cycle, value, bits)
    for name, (cycle, value, bits) in sorted(unknown.items()):
        where = f"bits {', '.join(str(bit) for bit in bits[:8])}{' ...' if len(bits) > 8 else ''}" if len(value) > 1 else "value"
        faults.append(f"{name} unknown from cycle {cycle} after reset ({len(bits)} of {len(value)} bits: {where})")
    cycles = int(done[0].group(1)) if done else 0
    for name in widths:
        if samples.get(name, 0) != cycles:
            faults.append(f"{name} sampled {samples.get(name, 0)} times in {cycles} cycles")
    if code != 0 or len(done) != 1 or cycles < MINIMUM_CYCLES:
        faults.append(f"vvp exit {code}, {cycles} cycles after reset")
        print(gate_sim.tail(out / "run.log"))
    for line in log:
        if line.startswith("read "):
            print(f"xsim_check: {line}")
    for fault in faults:
        print(f"xsim_check: {fault}")
    known = sorted(set(control) - set(unknown))
    print(f"xsim_check: control outputs known in all {cycles} cycles: {', '.join(known) or 'none'}")
    if faults:
        print(f"XSIM FAIL: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        return 1
    print(f"XSIM PASS: {len(control)} control outputs of {top} known for {cycles} cycles after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
