"""Check a level's hand-off views folder and write its MANIFEST.txt: views_manifest.py FOLDER --design NAME ..."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys
import tomllib

# The kit's corners: nominal voltage (V) and temperature (C)
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}

# Slow to fast
ORDER = ("SS", "TT", "FF")

MANIFEST = "MANIFEST.txt"
LISTED = 5


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


class LibertyError(Exception):
    pass


# Liberty groups, simple attributes, complex attributes, closing braces and comments.
# write_timing_model ends the cell's area line without a semicolon, which the syntax allows.
LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<comment>/\*.*?\*/)'
    r'|(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;'
    r'|(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)'
    r'|(?P<close>\}))',
    re.S,
)


def parse_liberty(text, path):
    """The group tree of a Liberty file, each group as {kind, name, attributes, groups}."""
    root = {"kind": "file", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{path}:{line}: unparsed text '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group("group"):
            group = {"kind": match.group("group"), "name": match.group("group_args").strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("complex"):
            stack[-1]["attributes"].setdefault(match.group("complex"), []).append(match.group("complex_args"))
        elif match.group("name"):
            stack[-1]["attributes"][match.group("name")] = match.group("value").strip('"')
        elif match.group("close"):
            if len(stack) == 1:
                line = text.count("\n", 0, position) + 1
                raise LibertyError(f"{path}:{line}: closing brace outside every group")
            stack.pop()
    if len(stack) != 1:
        raise LibertyError(f"{path}: group {stack[-1]['kind']}({stack[-1]['name']}) is not closed")
    return root


def table_mean(group, where):
    numbers = []
    for values in group["attributes"].get("values", []):
        for word in re.findall(r'[^",\s\\]+', values):
            try:
                numbers.append(float(word))
            except ValueError:
                raise LibertyError(f"{where}: '{word}' in a table is not a number") from None
    if not numbers:
        raise LibertyError(f"{where}: a {group['kind']} table without values")
    return sum(numbers) / len(numbers)


def read_liberty(path):
    """Library name, conditions, the one cell's pins and directions, and its mean delay of each output arc."""
    tree = parse_liberty(open(path).read(), path)
    libraries = [group for group in tree["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells")
    try:
        voltage = float(library["attributes"]["nom_voltage"])
        temperature = float(library["attributes"]["nom_temperature"])
    except (KeyError, ValueError):
        raise LibertyError(f"{path}: no readable nom_voltage and nom_temperature") from None
    pins = {}
    arcs = {}
    groups = list(cells[0]["groups"])
    while groups:
        group = groups.pop(0)
        if group["kind"] == "bus":
            groups.extend(group["groups"])
            continue
        if group["kind"] != "pin":
            continue
        pins[group["name"]] = group["attributes"].get("direction")
        for timing in group["groups"]:
            kind = timing["attributes"].get("timing_type", "")
            if timing["kind"] != "timing" or kind not in ("rising_edge", "falling_edge"):
                continue
            where = f"{path}: {group['name']} from {timing['attributes'].get('related_pin')}"
            tables = [table_mean(table, where) for table in timing["groups"] if table["kind"] in ("cell_rise", "cell_fall")]
            if not tables:
                raise LibertyError(f"{where}: a {kind} arc without cell_rise or cell_fall")
            arcs[(group["name"], timing["attributes"].get("related_pin"), kind)] = sum(tables) / len(tables)
    return {"library": library["name"], "cell": cells[0]["name"], "voltage": voltage,
            "temperature": temperature, "pins": pins, "arcs": arcs}


def read_lef_pins(path, design):
    """Pins of the design's macro in a LEF abstract, as {name: (direction, use)}."""
    pins = {}
    macro = None
    pin = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro == design and words[0] == "PIN" and pin is None:
            pin = words[1]
            pins[pin] = ["", "SIGNAL"]
        elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            if len(words) < 2:
                raise SystemExit(f"{path}:{number}: {words[0]} without a value")
            pins[pin][0 if words[0] == "DIRECTION" else 1] = words[1].rstrip(";")
    if macro is None or not pins:
        raise SystemExit(f"{path}: no pins of {design}")
    return {name: tuple(value) for name, value in pins.items()}


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - LISTED} more" if len(names) > LISTED else ""
    return ", ".join(names[:LISTED]) + more


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def modified(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def git_commit():
    """HEAD, marked -dirty when the tree has tracked changes or untracked files."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        # No optional locks, so that the status leaves the index as it is
        status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain"],
                                capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"views_manifest: git fails: {error}") from None
    if not re.fullmatch(r"[0-9a-f]{40}", head):
        raise SystemExit(f"views_manifest: git rev-parse HEAD gave '{head}'")
    return head + ("-dirty" if status.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True, choices=sorted(CORNERS))
    parser.add_argument("--database", required=True, help="the level's final database")
    parser.add_argument("--file", action="append", default=[], metavar="NAME=ORIGIN[,ORIGIN]",
                        help="a file of the folder and what it was made from")
    parser.add_argument("--copy", action="append", default=[], metavar="NAME=PATH",
                        help="a file of the folder that is a copy of PATH")
    parser.add_argument("--case", help="a bad folder for the check, as edits applied in memory; no manifest is written")
    args = parser.parse_args()

    origins = {}
    copies = {}
    for entry in args.file + args.copy:
        name, _, origin = entry.partition("=")
        if not name or not origin or os.sep in name or name in origins:
            raise SystemExit(f"views_manifest: {entry} is not NAME=ORIGIN of a file not named before")
        origins[name] = origin.split(",")
        if entry in args.copy:
            copies[name] = origin
    libraries = {corner: f"{args.design}_{corner}.lib" for corner in args.corners}
    lef = f"{args.design}.lef"
    for name in list(libraries.values()) + [lef]:
        if name not in origins:
            raise SystemExit(f"views_manifest: {name} is not among the files")

    case = {}
    if args.case:
        with open(args.case, "rb") as stream:
            case = tomllib.load(stream)
        unknown = set(case) - {"missing", "empty", "rename_library", "drop_pin", "slow_arcs"}
        if unknown:
            raise SystemExit(f"views_manifest: unknown keys in {args.case}: {listed(unknown)}")

    report = Report()

    # Files
    sizes = {}
    for name in origins:
        path = os.path.join(args.folder, name)
        if os.path.isfile(path) and name not in case.get("missing", []):
            sizes[name] = 0 if name in case.get("empty", []) else os.path.getsize(path)
    absent = sorted(set(origins) - set(sizes))
    report.check("present", not absent, f"{len(sizes)} of {len(origins)} files"
                 + (f", missing {listed(absent)}" if absent else ""))
    empty = sorted(name for name, size in sizes.items() if size == 0)
    report.check("nonempty", not empty, f"{len(sizes) - len(empty)} of {len(sizes)} files have content"
                 + (f", empty {listed(empty)}" if empty else ""))
    others = set(os.listdir(args.folder)) if os.path.isdir(args.folder) else set()
    others -= set(origins) | {MANIFEST}
    report.check("unlisted", not others, "no other file in the folder" if not others
                 else f"also {listed(others)}")

    # A copy whose source has changed since, as when a flow replaces a database while
    # the views are made
    hashes = {name: sha256(os.path.join(args.folder, name)) for name in sizes}
    stale = sorted(name for name, source in copies.items()
                   if name in hashes and (not os.path.isfile(source) or sha256(source) != hashes[name]))
    report.check("copies", not stale, f"{len(copies)} copies equal their sources" if not stale
                 else f"differ from their sources: {listed(stale)}")

    # Liberty
    models = {}
    for corner, name in libraries.items():
        if not sizes.get(name):
            report.check(f"liberty/{corner}", False, f"{name} cannot be read")
            continue
        try:
            models[corner] = read_liberty(os.path.join(args.folder, name))
        except LibertyError as error:
            report.check(f"liberty/{corner}", False, str(error))
    for key in ("rename_library", "drop_pin", "slow_arcs"):
        for corner, value in case.get(key, {}).items():
            if corner not in models or (key == "slow_arcs" and value not in models):
                raise SystemExit(f"views_manifest: {key} in {args.case} names a Liberty file that was not read")
            if key == "rename_library":
                models[corner]["library"] = value
            elif key == "drop_pin":
                models[corner]["pins"].pop(value, None)
            else:
                models[corner]["arcs"] = models[value]["arcs"]

    # Each file names its own corner and no other
    for corner, model in models.items():
        voltage, temperature = CORNERS[corner]
        wrong = []
        if model["library"] != f"{args.design}_{corner}":
            wrong.append(f"library {model['library']}")
        if model["cell"] != args.design:
            wrong.append(f"cell {model['cell']}")
        if abs(model["voltage"] - voltage) > 1e-6 or abs(model["temperature"] - temperature) > 1e-6:
            wrong.append(f"{model['voltage']} V and {model['temperature']} C")
        report.check(f"liberty_corner/{corner}", not wrong,
                     f"{args.design}_{corner}, {voltage} V, {temperature} C" if not wrong
                     else f"{libraries[corner]} has {', '.join(wrong)}")

    # The cell's pins, against the abstract
    lef_pins = read_lef_pins(os.path.join(args.folder, lef), args.design) if sizes.get(lef) else None
    for corner, model in models.items():
        if lef_pins is None:
            report.check(f"liberty_pins/{corner}", False, f"{lef} cannot be read")
            continue
        missing = set(lef_pins) - set(model["pins"])
        extra = set(model["pins"]) - set(lef_pins)
        turned = {name for name, (direction, use) in lef_pins.items()
                  if use == "SIGNAL" and name in model["pins"] and model["pins"][name] != direction.lower()}
        detail = f"{len(model['pins'])} pins, as in {lef}"
        if missing or extra or turned:
            detail = ", ".join(part for part in (
                f"missing {listed(missing)}" if missing else "",
                f"not in {lef}: {listed(extra)}" if extra else "",
                f"other direction: {listed(turned)}" if turned else "") if part)
        report.check(f"liberty_pins/{corner}", not (missing or extra or turned), detail)

    # Clock to output slows from FF to SS. A fast view written in a session with a slow
    # corner loaded takes the slow corner's values.
    present = [corner for corner in ORDER if corner in models]
    for faster, slower in zip(present[1:], present[:-1]):
        shared = set(models[faster]["arcs"]) & set(models[slower]["arcs"])
        unordered = {f"{pin} from {related}" for pin, related, kind in shared
                     if models[faster]["arcs"][(pin, related, kind)] >= models[slower]["arcs"][(pin, related, kind)]}
        ok = bool(shared) and not unordered
        detail = f"{len(shared)} clock-to-output arcs faster at {faster} than at {slower}"
        if not shared:
            detail = f"no clock-to-output arc in both {faster} and {slower}"
        elif unordered:
            detail = f"{len(unordered)} of {len(shared)} clock-to-output arcs no faster at {faster} than at {slower}: {listed(unordered)}"
        report.check(f"liberty_order/{faster}", ok, detail)

    if report.failed:
        print(f"views_manifest: {report.failed} checks failed, no manifest written for {args.folder}")
        sys.exit(1)
    if args.case:
        print(f"views_manifest: {args.case} passed every check")
        return

    # Manifest
    commit = git_commit()
    width = max(len(name) for name in origins)
    lines = [
        f"# {args.design} hand-off views, written by scripts/views_manifest.py",
        f"commit    {commit}",
        f"database  {args.database}  sha256 {sha256(args.database)}  modified {modified(args.database)}",
        "",
        f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  from",
    ]
    for name in sorted(origins):
        lines.append(f"{name:<{width}}  {sizes[name]:>10}  {hashes[name]}  {' '.join(origins[name])}")
    with open(os.path.join(args.folder, MANIFEST), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"views_manifest: {os.path.join(args.folder, MANIFEST)}, {len(origins)} files at {commit}")


if __name__ == "__main__":
    main()
