"""Hold slack of two runs of scripts/hold_endpoints.tcl, endpoint by endpoint.

python3 scripts/hold_compare.py ESTIMATE EXTRACTED [BELOW]

Prints how far the second file's slack lies from the first's, as percentiles over the
endpoints whose first slack is under BELOW ps (40 unless given), and the endpoints that
end lowest in the second.
"""

import sys


def read(path):
    slacks = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"hold_compare: unparsed line in {path}: {line!r}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"hold_compare: no endpoints in {path}")
    return slacks


first = read(sys.argv[1])
second = read(sys.argv[2])
below = float(sys.argv[3]) if len(sys.argv) > 3 else 40.0
common = sorted(set(first) & set(second))
if len(common) < 0.99 * max(len(first), len(second)):
    sys.exit(f"hold_compare: only {len(common)} endpoints in both files")

changes = sorted(second[pin] - first[pin] for pin in common if first[pin] < below)
if not changes:
    sys.exit(f"hold_compare: no endpoint under {below} ps in {sys.argv[1]}")
print(f"{len(common)} endpoints, {len(changes)} under {below:g} ps in the first file")
for share in (0.001, 0.01, 0.05, 0.5, 0.95):
    print(f"  {share * 100:5.1f}% of them change by {changes[int(share * (len(changes) - 1))]:+7.1f} ps or less")
for name, slacks in ((sys.argv[1], first), (sys.argv[2], second)):
    counts = [sum(1 for pin in common if slacks[pin] < limit) for limit in (0, 10, 15, 25)]
    print(f"  {name}: {counts[0]} under 0 ps, {counts[1]} under 10, {counts[2]} under 15, {counts[3]} under 25")
print("lowest in the second file:")
for pin in sorted(common, key=lambda pin: second[pin])[:10]:
    print(f"  {second[pin]:7.1f} (was {first[pin]:7.1f})  {pin}")
