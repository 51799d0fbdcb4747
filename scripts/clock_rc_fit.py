"""Clock arrivals on placement estimates against extraction: python3 scripts/clock_rc_fit.py FOLDER.

Reads FOLDER/extracted.txt and every FOLDER/estimate_R_C.txt written by
scripts/clock_rc_fit.tcl and prints, for each pair of values, how far the estimate is
from extraction at the tile clock pins and at the top's registers, by region.
"""

import collections
import glob
import os
import statistics
import sys


def read(path):
    arrivals = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"clock_rc_fit: unparsed line in {path}: {line!r}")
            arrivals[fields[0]] = float(fields[1])
    if not arrivals:
        sys.exit(f"clock_rc_fit: no arrivals in {path}")
    return arrivals


def kind(pin):
    if pin.endswith("/core_clk") and "u_tile" in pin:
        return "tile pins"
    return "top registers"


folder = sys.argv[1]
extracted = read(os.path.join(folder, "extracted.txt"))
estimates = sorted(glob.glob(os.path.join(folder, "estimate_*.txt")))
if not estimates:
    sys.exit(f"clock_rc_fit: no estimates in {folder}")

print(f"{'R kohm/um':>9} {'C fF/um':>8}  {'tile pins':>22}  {'top registers':>22}  {'against the tiles':>26}")
print(f"{'':>9} {'':>8}  {'mean':>7} {'min':>7} {'max':>7}  {'mean':>7} {'min':>7} {'max':>7}  {'mean':>8} {'sd':>8} {'worst':>8}")
for path in estimates:
    resistance, capacitance = os.path.basename(path)[9:-4].split("_")
    estimate = read(path)
    missing = set(extracted) ^ set(estimate)
    if missing:
        sys.exit(f"clock_rc_fit: {len(missing)} pins not in both files, e.g. {sorted(missing)[0]}")
    errors = collections.defaultdict(list)
    for pin, value in extracted.items():
        errors[kind(pin)].append(estimate[pin] - value)
    tiles = errors["tile pins"]
    top = errors["top registers"]
    # What balance sees: a register's error against the tile pins' mean error
    offset = statistics.mean(tiles)
    relative = [error - offset for error in top]
    print(f"{resistance:>9} {capacitance:>8}  {statistics.mean(tiles):7.1f} {min(tiles):7.1f} {max(tiles):7.1f}"
          f"  {statistics.mean(top):7.1f} {min(top):7.1f} {max(top):7.1f}"
          f"  {statistics.mean(relative):8.1f} {statistics.pstdev(relative):8.1f} {max(relative, key=abs):8.1f}")
