#!/usr/bin/env python3
"""Formal proof that one counter bit of the fold tree in gmme_recon_fold changes no value.

The changed copy of the fold is written to the output folder, never to rtl/. A timeout, an
unknown result or a tool error fails like a counterexample does.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
MITER = ROOT / "tb" / "gmme_fold_miter.sv"
ICG_MODEL = ROOT / "tb" / "models" / "gmme_icg_latch.sv"

MAJORITY = "(y[WIDTH-2:0] & z[WIDTH-2:0])"


class ProofError(Exception):
    pass


def read_moduli():
    found = re.search(r"MODULUS \[PASSES\] = '\{([^}]*)\}", (RTL / "gmme_pkg.sv").read_text())
    if not found:
        raise ProofError("gmme_pkg.sv: no MODULUS table")
    return [int(value) for value in found.group(1).replace(",", " ").split()]


def prefix_product(passes):
    product = 1
    for modulus in read_moduli()[:passes]:
        product *= modulus
    return product


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        raise ProofError(f"{name}: expected exactly one '{old}', found {text.count(old)}")
    return text.replace(old, new)


def write_mutant(folder, level, counter, bit):
    """Copies of the fold and its tree in which bit BIT of y & z of one counter is 0."""
    tree = (RTL / "gmme_recon_compressor.sv").read_text()
    tree = replace_once(tree, "module gmme_recon_compressor ", "module gmme_recon_compressor_mutant ",
                        "gmme_recon_compressor.sv")
    line = re.search(r"^( *)assign majority = .*$", tree, re.M)
    if not line or MAJORITY not in line.group(0):
        raise ProofError(f"gmme_recon_compressor.sv: no majority term {MAJORITY}")
    indent = line.group(1)
    stuck = (f"{indent}localparam logic [WIDTH-2:0] STUCK =\n"
             f"{indent}  level == {level} && group == {counter} ? (WIDTH-1)'(1) << {bit} : '0;\n")
    mutated = line.group(0).replace(MAJORITY, "(y[WIDTH-2:0] & z[WIDTH-2:0] & ~STUCK)")
    tree = tree[:line.start()] + stuck + mutated + tree[line.end():]

    fold = (RTL / "gmme_recon_fold.sv").read_text()
    fold = replace_once(fold, "module gmme_recon_fold\n", "module gmme_recon_fold_mutant\n", "gmme_recon_fold.sv")
    fold = replace_once(fold, "gmme_recon_compressor #(", "gmme_recon_compressor_mutant #(", "gmme_recon_fold.sv")

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "gmme_recon_compressor_mutant.sv").write_text(tree)
    (folder / "gmme_recon_fold_mutant.sv").write_text(fold)
    return [folder / "gmme_recon_compressor_mutant.sv", folder / "gmme_recon_fold_mutant.sv"]


def read_case(path):
    case = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            key, _, value = line.partition(" ")
            case[key] = value.strip()
    if case.get("bound") != "next_pass":
        raise ProofError(f"{path}: bound is next_pass, not {case.get('bound')}")
    if "expect_pass" not in case:
        raise ProofError(f"{path}: no expect_pass")
    case["expect_pass"] = [int(value) for value in case["expect_pass"].split()]
    return case


def write_sby(folder, sources, level, counter, next_pass, depth, seconds):
    files = [RTL / "gmme_pkg.sv", ICG_MODEL, RTL / "gmme_clock_gate.sv", RTL / "gmme_recon_stage.sv",
             RTL / "gmme_recon_compressor.sv", RTL / "gmme_recon_fold.sv", *sources, MITER]
    names = " ".join(file.name for file in files)
    text = f"""[options]
mode prove
depth {depth}
multiclock on
timeout {seconds}

[engines]
smtbmc yices

[script]
read_slang -j 1 --top gmme_fold_miter -G LEVEL={level} -G COUNTER={counter} -G NEXT_PASS_BOUND={int(next_pass)} {names}
prep -top gmme_fold_miter
flatten
# Both folds share their registers and every cell outside the changed counter. Without
# this the solver must match two carry-save trees and does not finish.
opt_merge -share_all
opt_clean

[files]
""" + "".join(f"{file}\n" for file in files)
    path = folder / "fold.sby"
    path.write_text(text)
    return path


def read_vcd(path):
    """{name: [(time, value)]} for the scalar and vector signals of a VCD file."""
    codes, changes, scope, now = {}, {}, [], 0
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(re.sub(r"<(\d+)>", r"[\1]", words[2]))
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                codes.setdefault(words[3], []).append(name)
                changes[name] = []
            elif words[0].startswith("#"):
                now = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], ()):
                    changes[name].append((now, words[0][0]))
            elif words[0][0] == "b":
                for name in codes.get(words[1], ()):
                    changes[name].append((now, words[0][1:]))
    return changes


def value_at(changes, suffix, time_point):
    names = [name for name in changes if name.endswith(suffix)]
    if len(names) != 1:
        raise ProofError(f"trace: {len(names)} signals end in {suffix}")
    value = None
    for when, bits in changes[names[0]]:
        if when <= time_point:
            value = bits
    if value is None or set(value) - set("01"):
        raise ProofError(f"trace: {names[0]} has no defined value")
    return int(value, 2)


def check_counterexample(trace, level, counter, bit, next_pass, expected):
    """The last step of the trace must show the mutated condition under the case's bound."""
    changes = read_vcd(trace)
    last = max(when for values in changes.values() for when, _ in values)
    fold_pass = value_at(changes, "gmme_fold_miter.fold_pass", last)
    partial = value_at(changes, "gmme_fold_miter.fold_partial", last)
    place = f"u_tree.g_level[{level}].g_reduce.g_counter[{counter}]"
    x, y, z = (value_at(changes, f"u_original.{place}.{name}", last) >> bit & 1 for name in "xyz")
    limit = prefix_product(fold_pass + int(next_pass))
    found = (f"pass {fold_pass}, partial {partial:#x} = {partial / prefix_product(fold_pass):.2f} M_{fold_pass}, "
             f"x = {x}, y = {y}, z = {z} at bit {bit}")
    if fold_pass not in expected or not prefix_product(fold_pass) <= partial < limit or (x, y, z) != (0, 1, 1):
        raise ProofError(f"counterexample is not the expected one: {found}")
    return found


def run_sby(folder, sby, seconds):
    """sby's status word. sby stops its own solvers at its timeout, and the whole group is killed
    a minute later in case it hangs."""
    with open(folder / "sby.log", "w") as log:
        process = subprocess.Popen(["sby", "-f", sby.name], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=seconds + 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ProofError(f"sby did not stop within {seconds + 60} s")
    status = folder / "fold" / "status"
    return status.read_text().split()[0] if status.exists() else "ERROR"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="scratch folder, emptied by sby")
    parser.add_argument("--level", type=int, default=5)
    parser.add_argument("--counter", type=int, default=6)
    parser.add_argument("--bit", type=int, default=4)
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--seconds", type=int, default=120)
    parser.add_argument("--case", help="a weaker bound, under which the proof must fail")
    args = parser.parse_args()

    name = f"level {args.level} counter {args.counter}, bit {args.bit} of y & z stuck at 0"
    try:
        case = read_case(args.case) if args.case else None
        next_pass = case is not None
        folder = Path(args.out).resolve()
        sources = write_mutant(folder / "mutant", args.level, args.counter, args.bit)
        sby = write_sby(folder, sources, args.level, args.counter, next_pass, args.depth, args.seconds)

        start = time.time()
        status = run_sby(folder, sby, args.seconds)
        print(f"sby: {status} in {time.time() - start:.0f} s, see {folder / 'sby.log'}")

        if status == "PASS":
            print(f"PASS fold_mutant: {name} changes neither the counter nor the fold's rows for a partial below M_p")
            return 0
        if status != "FAIL":
            raise ProofError(f"sby returned {status}")
        traces = sorted((folder / "fold").glob("engine_*/trace.vcd"))
        if not traces:
            raise ProofError("sby failed without a trace")
        if case is None:
            print(f"FAIL fold_mutant: {name} shows, trace {traces[0]}")
            return 1
        found = check_counterexample(traces[0], args.level, args.counter, args.bit, next_pass, case["expect_pass"])
        print(f"FAIL fold_mutant: counterexample, {found}")
        return 1
    except (ProofError, OSError) as error:
        print(f"ERROR fold_mutant: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
