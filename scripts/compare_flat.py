"""Top-level slack on the tile's Liberty model against flat timing: compare_flat.py FLAT LIBERTY [FLAT LIBERTY ...]."""

import argparse
import collections
import math
import re
import sys

# The specification's limit
TOLERANCE_PS = 15.0

COLUMNS = ["group", "key", "setup_ps", "hold_ps", "setup_launch", "setup_check", "hold_launch", "hold_check",
           "setup_latency_ps", "hold_latency_ps"]
GROUPS = ("endpoint", "crossing", "bus")
GROUP_NAMES = {"endpoint": "endpoints", "crossing": "tile pins", "bus": "tile buses"}
CHECKS = ("setup", "hold")
KINDS = ("clock", "bound", "none")
LISTED = 10
INSIDE_TILE = re.compile(r"g_tile_row\[\d+\]\.g_tile_column\[\d+\]\.u_tile/")


class TableError(Exception):
    pass


def parse_slack(text, where):
    if text == "inf":
        return math.inf
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{where}: slack '{text}' is not a number") from None
    if not math.isfinite(value):
        raise TableError(f"{where}: slack '{text}' is not a number")
    return value


def parse_latency(text, where):
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{where}: latency '{text}' is not a number") from None
    if not math.isfinite(value) or value < 0:
        raise TableError(f"{where}: latency '{text}' is not a clock latency")
    return value


def read_table(path):
    """Header fields and {(group, key): {"setup": (slack, launch, kind), "hold": (...), "latency": {...}}}."""
    header = {"reference": {}}
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}") from None
    if not lines or not lines[0].startswith("# gmme_top slacks"):
        raise TableError(f"{path}: not a slack table from scripts/flat_timing.tcl")
    columns_seen = False
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        if line.startswith("# "):
            words = line[2:].split()
            if words and words[0] == "reference" and len(words) == 3:
                header["reference"][words[1]] = words[2]
            elif words and words[0] in ("model", "mode", "corner", "netlist", "spef") and len(words) == 2:
                header[words[0]] = words[1]
            elif words and words[0] == "crpr":
                header["crpr"] = " ".join(words[1:])
            else:
                raise TableError(f"{where}: unknown header line '{line}'")
            continue
        fields = line.split("\t")
        if not columns_seen:
            if fields != COLUMNS:
                raise TableError(f"{where}: expected the column line '{' '.join(COLUMNS)}'")
            columns_seen = True
            continue
        if len(fields) != len(COLUMNS):
            raise TableError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
        group, key, setup, hold, setup_launch, setup_check, hold_launch, hold_check, setup_latency, hold_latency = fields
        if group not in GROUPS:
            raise TableError(f"{where}: unknown group '{group}'")
        if (group, key) in rows:
            raise TableError(f"{where}: {group} {key} appears twice")
        for kind in (setup_check, hold_check):
            if kind not in KINDS:
                raise TableError(f"{where}: unknown kind of check '{kind}'")
        rows[(group, key)] = {
            "setup": (parse_slack(setup, where), setup_launch, setup_check),
            "hold": (parse_slack(hold, where), hold_launch, hold_check),
            "latency": {"setup": parse_latency(setup_latency, where), "hold": parse_latency(hold_latency, where)},
        }
    for field in ("model", "mode", "corner", "netlist", "spef", "crpr"):
        if field not in header:
            raise TableError(f"{path}: no '# {field}' line")
    if not columns_seen:
        raise TableError(f"{path}: no column line")
    if not rows:
        raise TableError(f"{path}: no slack rows")
    return header, rows


def show(value):
    return "inf" if math.isinf(value) else f"{value:.1f}"


def tile_side(group, launch):
    """Where the flat path of a bound meets a tile register: "launch", "capture" or None."""
    if INSIDE_TILE.match(launch):
        return "launch"
    if group in ("crossing", "bus"):
        return "capture"
    return None


def compare(flat_path, liberty_path, tolerance):
    """Print one mode and corner's comparison and return its faults and largest difference."""
    flat_header, flat = read_table(flat_path)
    liberty_header, liberty = read_table(liberty_path)
    faults = []
    if flat_header["model"] != "flat":
        faults.append(f"{flat_path} is a {flat_header['model']} run, expected flat")
    if liberty_header["model"] != "liberty":
        faults.append(f"{liberty_path} is a {liberty_header['model']} run, expected liberty")
    for field in ("mode", "corner", "netlist", "spef", "crpr"):
        if flat_header[field] != liberty_header[field]:
            faults.append(f"{field} differs: {flat_header[field]} (flat) and {liberty_header[field]} (liberty)")
    label = f"{flat_header['mode']} {flat_header['corner']}"

    # Rows and checks that only one run times
    one_sided = {"flat": [], "model": []}
    for key in sorted(flat.keys() - liberty.keys()):
        faults.append(f"{key[0]} {key[1]} is timed flat but not on the model")
        one_sided["flat"].append(GROUP_NAMES[key[0]])
    for key in sorted(liberty.keys() - flat.keys()):
        faults.append(f"{key[0]} {key[1]} is timed on the model but not flat")
        one_sided["model"].append(GROUP_NAMES[key[0]])

    # Differences, liberty minus flat
    # A latency-free bound through a tile counts the tile's clock latency flat but not on the
    # model, whose arcs fold it in. The flat table gives that latency for the tile register on
    # the path, and the model's slack is taken back by it before the comparison: less the
    # latency where the register captures (into a tile), plus it where the register launches
    # (out of a tile). Every other check is compared as it is.
    differences = []
    latencies = []
    for key in sorted(flat.keys() & liberty.keys()):
        for check in CHECKS:
            flat_slack, flat_launch, flat_kind = flat[key][check]
            liberty_slack, _, liberty_kind = liberty[key][check]
            latency = flat[key]["latency"][check]
            register_side = tile_side(key[0], flat_launch) if flat_kind == "bound" else None
            if liberty[key]["latency"][check] is not None:
                faults.append(f"{key[0]} {key[1]} {check}: a latency in the model run")
            if register_side is None and latency is not None:
                faults.append(f"{key[0]} {key[1]} {check}: a latency on a {flat_kind} check without a tile register")
            if math.isinf(flat_slack) and math.isinf(liberty_slack):
                continue
            if math.isinf(flat_slack) or math.isinf(liberty_slack):
                faults.append(f"{key[0]} {key[1]} {check}: {show(flat_slack)} flat, {show(liberty_slack)} on the model")
                one_sided["model" if math.isinf(flat_slack) else "flat"].append(f"{check} checks at {GROUP_NAMES[key[0]]}")
                continue
            if flat_kind != liberty_kind:
                faults.append(f"{key[0]} {key[1]} {check}: a {flat_kind} check flat, a {liberty_kind} check on the model")
                continue
            if register_side is not None:
                if latency is None:
                    faults.append(f"{key[0]} {key[1]} {check}: a bound through a tile without the tile's clock latency")
                    continue
                latencies.append(latency)
                liberty_slack += latency if register_side == "launch" else -latency
            differences.append((liberty_slack - flat_slack, key, check, flat_slack, liberty_slack, flat_kind))

    counts = {name: " ".join(str(sum(1 for key in rows if key[0] == group)) for group in GROUPS)
              for name, rows in (("flat", flat), ("model", liberty))}
    print(f"{label}: endpoints, tile pins and tile buses: {counts['flat']} flat, {counts['model']} on the model")
    for clock, pin in sorted(flat_header["reference"].items()):
        other = liberty_header["reference"].get(clock, "none")
        if other != pin:
            print(f"  note: {clock} port budgets count from {pin} flat and from {other} on the model")

    # A path that one run does not time has no difference to show in the table below.
    for side, where in (("flat", "flat only"), ("model", "on the model only")):
        if one_sided[side]:
            tally = collections.Counter(one_sided[side])
            print(f"  timed {where}: " + ", ".join(f"{count} {name}" for name, count in sorted(tally.items())))

    # Clocked checks and bounds apart
    if latencies:
        print(f"  bounds through a tile: {len(latencies)}, on the model taken back by the tile's clock latency "
              f"({min(latencies):.1f} to {max(latencies):.1f} ps)")
    print(f"  {'group':<9} {'check':<6} {'kind':<6} {'count':>6} {'worst flat':>11} {'worst model':>12} "
          f"{'largest diff':>13}  at")
    largest = None
    for group in GROUPS:
        for check in CHECKS:
            for kind in KINDS:
                chosen = [item for item in differences if item[1][0] == group and item[2] == check and item[5] == kind]
                if not chosen:
                    continue
                worst_flat = min(item[3] for item in chosen)
                worst_liberty = min(item[4] for item in chosen)
                item = max(chosen, key=lambda item: abs(item[0]))
                print(f"  {group:<9} {check:<6} {kind:<6} {len(chosen):>6} {worst_flat:>11.1f} {worst_liberty:>12.1f} "
                      f"{item[0]:>+13.1f}  {item[1][1]}")
                if largest is None or abs(item[0]) > abs(largest[0]):
                    largest = item

    beyond = sorted((item for item in differences if abs(item[0]) > tolerance), key=lambda item: -abs(item[0]))
    for difference, key, check, flat_slack, liberty_slack, kind in beyond:
        faults.append(f"{key[0]} {key[1]} {check} ({kind}): {flat_slack:.1f} flat, {liberty_slack:.1f} on the model "
                      f"({difference:+.1f} ps)")
    if beyond:
        print(f"  {len(beyond)} of {len(differences)} slacks differ by more than {tolerance:g} ps")
    return label, faults, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="slack tables, a flat run then a liberty run for each mode and corner")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="largest allowed difference, ps")
    args = parser.parse_args()
    if len(args.tables) % 2:
        print("compare_flat: FAIL, tables come in pairs (flat, liberty)")
        return 1

    failed = False
    for flat_path, liberty_path in zip(args.tables[0::2], args.tables[1::2]):
        try:
            label, faults, largest = compare(flat_path, liberty_path, args.tolerance)
        except TableError as error:
            print(f"compare_flat: FAIL, {error}")
            failed = True
            continue
        if largest is None:
            faults.append("no slack is timed in both runs")
        for fault in faults[:LISTED]:
            print(f"  FAIL {fault}")
        if len(faults) > LISTED:
            print(f"  FAIL and {len(faults) - LISTED} more")
        if largest is not None:
            difference, key, check = largest[:3]
            print(f"{label}: {'FAIL' if faults else 'PASS'}, largest difference {difference:+.1f} ps "
                  f"({check} at {key[0]} {key[1]}), tolerance {args.tolerance:g} ps")
        failed = failed or bool(faults)

    print(f"compare_flat: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
