#!/usr/bin/env python3
"""Unpack the ASAP7 Liberty files that the flow reads into build/lib/CORNER/, with the clock
gates' open arc made unconditional (below)."""

import argparse
import gzip
import pathlib
import re
import shutil
import sys

# Library release of each cell group, as the platform uses them
RELEASE = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Clock gates held open
# Each ICG cell's GCLK has a combinational_fall arc from CLK under the condition that the
# gate is open, "(ENA) + (!ENA * SE)", beside its default arc, which carries the rise.
# OpenSTA lets a conditional arc whose condition holds under case analysis stand in for the
# default arc, so with SE held at 1 (scan shift, where scan_en drives SE) the gate passes
# falls only, and every register behind a clock gate had no clock in the flow's shift-mode
# sessions: the top's had 385 clocked registers of 5,708 (runs/top_hold_census_1), and its
# shift hold repair never saw the rest. With the condition taken off, the arc holds in
# every state, which is what a gate held open does. Every ICG cell of a file must have
# exactly one such arc, or the unpacking stops.
OPEN_ARC = re.compile(r'(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n')


def open_clock_gates(text, name):
    """The text with each clock gate's open arc made unconditional; stops on a count mismatch."""
    gates = len(re.findall(r"\bcell \(ICG", text))
    fixed, count = OPEN_ARC.subn(r"\1", text)
    if count != gates:
        sys.exit(f"liberty: {name} has {gates} ICG cells and {count} open-gate arcs to make unconditional")
    return fixed, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the asap7 platform folder")
    parser.add_argument("--out", required=True, help="folder for the unpacked files")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--vt", nargs="+", default=["L", "R", "SL"])
    args = parser.parse_args()

    source_dir = pathlib.Path(args.platform) / "lib" / "NLDM"
    written = 0
    arcs = 0
    for corner in args.corners:
        target_dir = pathlib.Path(args.out) / corner
        target_dir.mkdir(parents=True, exist_ok=True)
        for vt in args.vt:
            flavour = FLAVOURS[vt]
            for group, release in RELEASE.items():
                stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{release}.lib"
                target = target_dir / f"asap7sc7p5t_{group}_{flavour}_{corner}.lib"
                plain = source_dir / stem
                packed = source_dir / (stem + ".gz")
                if packed.exists():
                    with gzip.open(packed, "rb") as source, open(target, "wb") as sink:
                        shutil.copyfileobj(source, sink)
                elif plain.exists():
                    shutil.copyfile(plain, target)
                else:
                    sys.exit(f"liberty: {stem} is not in {source_dir}")
                text, count = open_clock_gates(target.read_text(), stem)
                if count:
                    target.write_text(text)
                    arcs += count
                written += 1
    print(f"liberty: {written} files in {args.out}, {arcs} clock-gate arcs made unconditional")


if __name__ == "__main__":
    main()
