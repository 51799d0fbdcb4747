#!/usr/bin/env python3
"""Summarise the hold census of the top's tree stage (flow/top/hold_census.tcl).

Reads hold_CORNER.json (every endpoint under the stage's hold margin, with the stage's hold
buffers taken out, on placement estimates) and clock_TAG.txt (each register's clock arrival)
from a census folder, and prints what the endpoints are and why they are under the margin:
the kind of endpoint and of launch, the data delay from the launch clock pin, the capture
clock's lateness once the reconvergence credit is taken, and the clock estimate's error
against extraction, group by group. A missing file, an empty list or an unparsed entry stops
it with an error.
"""

import argparse
import collections
import json
import pathlib
import statistics
import sys


def fail(message):
    sys.exit(f"hold_census: {message}")


def hist(values, width):
    counts = collections.Counter(int(value // width) * width for value in values)
    return ", ".join(f"{low:.0f}..{low + width:.0f}: {count}" for low, count in sorted(counts.items()))


def group_of(name):
    """The top module instance of a pin, or the register's own name for the top's registers."""
    head = name.split("/")[0]
    if "." in head:
        return head.split(".")[0]
    return "top " + head.split("[")[0].split("$")[0]


def read_hold(path):
    if not path.exists():
        fail(f"no {path}")
    try:
        checks = json.loads(path.read_text())["checks"]
    except (ValueError, KeyError) as error:
        fail(f"{path} is no report_checks JSON: {error}")
    rows = []
    for check in checks:
        try:
            source = check.get("source_clock_path", [])
            target = check.get("target_clock_path", [])
            row = {
                "slack": check["slack"] * 1e12,
                "endpoint": check["endpoint"],
                "startpoint": check["startpoint"],
                "pin": check["endpoint"].rsplit("/", 1)[-1],
                "margin": check["margin"] * 1e12,
                "crpr": check["crpr"] * 1e12,
                "registered": bool(source),
            }
            if source and target:
                launch = source[-1]["arrival"] * 1e12
                row["lateness"] = target[-1]["arrival"] * 1e12 - launch + row["crpr"]
                row["data"] = check["data_arrival_time"] * 1e12 - launch
                row["same_leaf"] = source[-1].get("net") == target[-1].get("net")
        except (KeyError, TypeError, IndexError) as error:
            fail(f"unparsed check in {path}: {error}")
        rows.append(row)
    return rows


def read_clock(path):
    if not path.exists():
        fail(f"no {path}")
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 3 or len(words) % 2 == 0:
            fail(f"{path}:{number} unparsed: {line}")
        try:
            arrivals[words[0]] = {words[i]: float(words[i + 1]) for i in range(1, len(words), 2)}
        except ValueError:
            fail(f"{path}:{number} unparsed: {line}")
    if not arrivals:
        fail(f"{path} lists no register")
    return arrivals


def hold_part(folder, corners, margin):
    for corner in corners:
        rows = read_hold(folder / f"hold_{corner}.json")
        if not rows:
            fail(f"hold_{corner}.json lists no endpoint")
        print(f"\n## {corner}: {len(rows)} endpoints under {margin:g} ps, before the tree stage's hold repair\n")
        negative = [row for row in rows if row["slack"] < 0]
        print(f"under 0 ps: {len(negative)}; worst {min(row['slack'] for row in rows):.1f} ps")
        kinds = collections.Counter(
            ("register" if row["registered"] else "port") + " to " + ("SI" if row["pin"] == "SI" else
                                                                     "D" if row["pin"] == "D" else "other pin")
            for row in rows)
        print("launch and endpoint pin: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
        groups = collections.Counter(group_of(row["endpoint"]) for row in rows)
        print("endpoint groups: " + ", ".join(f"{name} {count}" for name, count in groups.most_common(12)))
        registered = [row for row in rows if "data" in row]
        if registered:
            same = sum(row["same_leaf"] for row in registered)
            print(f"register to register: {len(registered)}, {same} of them on one leaf net")
            print("  data delay from the launch clock pin (ps): " + hist([row["data"] for row in registered], 10))
            print("  capture clock later than launch, after the reconvergence credit (ps): "
                  + hist([row["lateness"] for row in registered], 10))
            print(f"  median data delay {statistics.median(row['data'] for row in registered):.1f} ps, median lateness "
                  f"{statistics.median(row['lateness'] for row in registered):.1f} ps, median library hold "
                  f"{statistics.median(row['margin'] for row in registered):.1f} ps")


def clock_part(folder, corners, estimate_tag, extracted_tag):
    estimate = read_clock(folder / f"clock_{estimate_tag}.txt")
    extracted = read_clock(folder / f"clock_{extracted_tag}.txt")
    common = sorted(set(estimate) & set(extracted))
    if not common:
        fail("no register in both clock lists")
    print(f"\n## Clock arrival: placement estimate ({estimate_tag}) against extraction ({extracted_tag}), "
          f"{len(common)} registers\n")
    for corner in corners:
        errors = [extracted[pin][corner] - estimate[pin][corner] for pin in common]
        print(f"{corner}: extraction minus estimate, mean {statistics.mean(errors):.1f} ps, "
              f"{min(errors):.1f} to {max(errors):.1f} ps")
    groups = collections.defaultdict(list)
    for pin in common:
        groups[group_of(pin)].append(pin)
    corner = corners[0]
    print(f"\n{'group':<24} {'registers':>9} {'estimate':>9} {'extracted':>9} {'error':>7}  at {corner}, ps")
    for name, pins in sorted(groups.items(), key=lambda item: -len(item[1]))[:16]:
        est = statistics.mean(estimate[pin][corner] for pin in pins)
        ext = statistics.mean(extracted[pin][corner] for pin in pins)
        print(f"{name[:24]:<24} {len(pins):>9} {est:>9.1f} {ext:>9.1f} {ext - est:>7.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--estimate", default="cts", help="tag of the clock list on placement estimates")
    parser.add_argument("--extracted", help="tag of the clock list on extraction")
    args = parser.parse_args()
    margin_file = args.folder / "hold_margin.txt"
    if not margin_file.exists():
        fail(f"no {margin_file}")
    margin = float(margin_file.read_text())
    print(f"# Hold census of {args.folder}")
    hold_part(args.folder, args.corners, margin)
    if args.extracted:
        clock_part(args.folder, args.corners, args.estimate, args.extracted)


if __name__ == "__main__":
    main()
