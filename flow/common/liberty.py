#!/usr/bin/env python3
"""Unpack the ASAP7 Liberty files that the flow reads into build/lib/CORNER/."""

import argparse
import gzip
import pathlib
import shutil
import sys

# Library release of each cell group, as the platform uses them
RELEASE = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the asap7 platform folder")
    parser.add_argument("--out", required=True, help="folder for the unpacked files")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--vt", nargs="+", default=["L", "R", "SL"])
    args = parser.parse_args()

    source_dir = pathlib.Path(args.platform) / "lib" / "NLDM"
    written = 0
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
                written += 1
    print(f"liberty: {written} files in {args.out}")


if __name__ == "__main__":
    main()
