"""Floorplan and scan rules for a placed or final level: openroad -python scripts/check_placed.py LEVEL DB."""

import argparse
import os
import re
import subprocess
import sys
import tomllib

import odb

# The specification's targets
UTILIZATION_PCT = 57.0
SLVT_MAX_PCT = 35.0
CHAIN_MAX_FLOPS = 400
FREE_M6_SHARE = 1.0 / 3.0
SQUARE_TOLERANCE = 0.10

# Flow margins
UTILIZATION_SLACK_PCT = 0.5      # sizing may round the core up by this much
UTILIZATION_GROWTH_PCT = 12.0    # buffers and sizing from repair
FED_CLEARANCE_UM = 1.0           # between a top-fed pin and any matched pin

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def stop(message):
    """OpenROAD's Python prints a traceback for SystemExit, so leave through os._exit."""
    print(message, file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(2)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(level, override):
    """Source the flow's settings in tclsh and return every global scalar."""
    files = ["flow/common/settings.tcl", override or f"flow/{level}/settings.tcl"]
    script = "".join(f"source {{{name}}}\n" for name in files)
    script += (
        "foreach name [lsort [info globals]] {\n"
        "    if {[array exists ::$name]} continue\n"
        "    puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        stop(f"check_placed: the settings do not source: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def package_value(name):
    text = open("rtl/gmme_pkg.sv").read()
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not found:
        stop(f"check_placed: {name} is not in rtl/gmme_pkg.sv")
    return int(found.group(1))


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def master_area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins:
        return None, None
    boxes = pins[0].getBoxes()
    if not boxes:
        return None, None
    return boxes[0], boxes[0].getTechLayer().getName()


def side_of(block, box):
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB|CKINV)", inst.getMaster().getName()) is not None


def clock_port(iterm):
    """The port behind a clock pin, through clock gates, buffers and inverters."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif is_repeater(inst):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def scan_successors(net):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    inputs, ports, frontier, seen = [], [], [net], set()
    while frontier:
        current = frontier.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal():
                continue
            if iterm.getMTerm().getName() == "SI" and is_scan_flop(inst):
                inputs.append(inst)
            elif is_repeater(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        frontier.append(output.getNet())
    return inputs, ports


def check_settings(report, settings, limits):
    report.check("settings.utilization", float(settings["core_utilization"]) == UTILIZATION_PCT,
                 f"core sized at {settings['core_utilization']}%, target {UTILIZATION_PCT}%")
    top_layer = limits["routing"]["top_layer"]
    report.check("settings.routing_layers", settings["max_routing_layer"] == top_layer,
                 f"flow routes to {settings['max_routing_layer']}, limit {top_layer}")
    tracks = round(float(settings["band_period"]) / float(settings["m6_pitch"]))
    share = int(settings["band_tracks"]) / tracks
    report.check("settings.free_m6", share >= FREE_M6_SHARE - 1e-9,
                 f"{settings['band_tracks']} of {tracks} M6 tracks free in each band period")
    report.check("settings.chain_length", int(settings["scan_chain_max"]) <= CHAIN_MAX_FLOPS,
                 f"stitching allows {settings['scan_chain_max']} flops a chain, limit {CHAIN_MAX_FLOPS}")


def check_area(report, block):
    core = block.getCoreArea()
    width, height = um(block, core.dx()), um(block, core.dy())
    cells = area = 0.0
    flavours = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("TAPCELL") or master.isFiller():
            continue
        cells += 1
        area += master_area(block, master)
        found = re.search(r"_ASAP7_75t_([A-Z]+)$", master.getName())
        if found:
            flavours[found.group(1)] = flavours.get(found.group(1), 0) + 1
    utilization = 100.0 * area / (width * height)
    low = UTILIZATION_PCT - UTILIZATION_SLACK_PCT
    high = UTILIZATION_PCT + UTILIZATION_GROWTH_PCT
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.2f}% of the core in cells without taps, allowed {low} to {high}%")
    report.check("square_core", abs(width / height - 1.0) <= SQUARE_TOLERANCE,
                 f"core {width:.3f} x {height:.3f} um")
    slvt = 100.0 * flavours.get("SL", 0) / max(cells, 1)
    report.check("slvt_share", slvt <= SLVT_MAX_PCT, f"{slvt:.1f}% of {int(cells)} cells, limit {SLVT_MAX_PCT}%")


def free_bands(block):
    """M6 routing blockages that cross the whole die, as (bottom, top) in DBU."""
    die = block.getDieArea()
    bands = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() != "M6":
            continue
        if box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
            bands.append((box.yMin(), box.yMax()))
    return sorted(bands)


def check_bands(report, block, lef):
    tech = block.getDataBase().getTech()
    m6 = tech.findLayer("M6")
    grid = block.findTrackGrid(m6)
    tracks = list(grid.getGridY()) if grid else []
    bands = free_bands(block)
    free = sum(1 for y in tracks if any(bottom < y < top for bottom, top in bands))
    share = free / len(tracks) if tracks else 0.0
    report.check("m6_free_share", share >= FREE_M6_SHARE - 1e-9,
                 f"{free} of {len(tracks)} M6 tracks under {len(bands)} band blockages")

    heights = {top - bottom for bottom, top in bands}
    starts = [bottom for bottom, _ in bands]
    steps = {b - a for a, b in zip(starts, starts[1:])}
    even = len(bands) > 1 and len(heights) == 1 and len(steps) == 1
    report.check("m6_bands_even", even,
                 f"band heights {sorted(um(block, h) for h in heights)} um, "
                 f"periods {sorted(um(block, s) for s in steps)} um")

    crossing = []
    top_supply = "M1"
    for net in block.getNets():
        if not net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer().getName() if wire.getTechLayer() else None
                if layer is None:
                    continue
                if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_supply):
                    top_supply = layer
                if layer == "M6" and any(wire.yMin() < top and wire.yMax() > bottom for bottom, top in bands):
                    crossing.append(net.getName())
    report.check("m6_bands_clear", not crossing, f"supply wires in a band: {sorted(set(crossing)) or 'none'}")

    if lef:
        obstructed = lef_obstructions(lef, "M6")
        inside = [rect for rect in obstructed
                  if any(rect[1] < um(block, top) - 1e-6 and rect[3] > um(block, bottom) + 1e-6
                         for bottom, top in bands)]
        report.check("lef_bands_open", obstructed and not inside,
                     f"{len(obstructed)} M6 OBS rectangles in {lef}, {len(inside)} of them over a band")
    return top_supply


def lef_obstructions(path, layer):
    rects, inside, current = [], False, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            inside = True
        elif inside and words[0] == "END":
            inside = False
        elif inside and words[0] == "LAYER":
            current = words[1]
        elif inside and words[0] == "RECT" and current == layer:
            rects.append(tuple(float(value) for value in words[1:5]))
    return rects


def check_pins(report, block, rules, settings):
    sides, boxes, layers = {}, {}, {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box, layer = pin_box(bterm)
        name = bterm.getName()
        if box is None:
            report.check(f"pin.{name}", False, "not placed")
            continue
        sides[name], boxes[name], layers[name] = side_of(block, box), box, layer

    wrong = []
    for name, side in sorted(sides.items()):
        allowed = next((edges for pattern, edges in rules["sides"] if re.match(pattern, name)), None)
        if allowed is None or side not in allowed:
            wrong.append(f"{name} on the {side}")
    report.check("pin_sides", not wrong, f"{len(sides)} pins, misplaced: {wrong[:6] or 'none'}")

    top_layer = LAYER_ORDER.index(settings["max_routing_layer"])
    high = [name for name, layer in layers.items() if LAYER_ORDER.index(layer) > top_layer]
    report.check("pin_layers", not high, f"pins above {settings['max_routing_layer']}: {high[:6] or 'none'}")

    pairs = unmatched = 0
    mismatched = []
    for name in sorted(sides):
        if "_in_" not in name:
            continue
        partner = name.replace("_in_", "_out_", 1)
        if partner not in sides:
            unmatched += 1
            mismatched.append(f"{name} has no {partner}")
            continue
        pairs += 1
        box, other = boxes[name], boxes[partner]
        if sides[name] in ("west", "east"):
            same = (box.yMin() + box.yMax()) == (other.yMin() + other.yMax())
        else:
            same = (box.xMin() + box.xMax()) == (other.xMin() + other.xMax())
        opposite = {sides[name], sides[partner]} in ({"west", "east"}, {"north", "south"})
        if not (same and opposite and layers[name] == layers[partner]):
            mismatched.append(f"{name}/{partner}")
    report.check("pin_matching", pairs > 0 and not mismatched,
                 f"{pairs} pairs, mismatched: {mismatched[:6] or 'none'}")

    matched = [name for name in sides if "_in_" in name or "_out_" in name]
    fed = [name for name in sides if name not in matched]
    near = []
    for name in fed:
        for other in matched:
            if sides[other] != sides[name]:
                continue
            box, them = boxes[name], boxes[other]
            if sides[name] in ("north", "south"):
                gap = abs((box.xMin() + box.xMax()) - (them.xMin() + them.xMax())) / 2
            else:
                gap = abs((box.yMin() + box.yMax()) - (them.yMin() + them.yMax())) / 2
            if um(block, gap) < FED_CLEARANCE_UM:
                near.append(f"{name}~{other}")
    report.check("fed_pins_apart", not near,
                 f"{len(fed)} top-fed pins at least {FED_CLEARANCE_UM} um from matched pins, too near: {near[:6] or 'none'}")


def check_chains(report, block, expected):
    scan_in = sorted((b for b in block.getBTerms() if re.match(r"scan_in\[\d+\]$", b.getName())),
                     key=lambda b: int(re.search(r"\d+", b.getName()).group()))
    scan_out = [b for b in block.getBTerms() if re.match(r"scan_out\[\d+\]$", b.getName())]
    report.check("chain_count", len(scan_in) == expected == len(scan_out),
                 f"{len(scan_in)} scan_in and {len(scan_out)} scan_out ports, TILE_SCAN_CHAINS {expected}")

    flops = {inst.getName() for inst in block.getInsts() if is_scan_flop(inst)}
    visited, lengths, faults = set(), [], []
    for port in scan_in:
        chain = int(re.search(r"\d+", port.getName()).group())
        net, length, domains, end = port.getNet(), 0, set(), None
        while net is not None:
            inputs, ports = scan_successors(net)
            if len(inputs) + len(ports) != 1:
                faults.append(f"chain {chain} forks or stops after {length} flops")
                break
            if ports:
                end = ports[0]
                break
            flop = inputs[0]
            if flop.getName() in visited:
                faults.append(f"chain {chain} meets {flop.getName()} twice")
                break
            visited.add(flop.getName())
            domains.add(clock_port(flop.findITerm("CLK")))
            length += 1
            net = flop.findITerm("QN").getNet()
        if end is not None and end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {end}")
        if len(domains) > 1:
            faults.append(f"chain {chain} mixes clocks {sorted(map(str, domains))}")
        lengths.append(length)
    left = len(flops - visited)
    report.check("chains_cover", left == 0 and not faults,
                 f"{len(visited)} of {len(flops)} scan flops on chains, faults: {faults[:4] or 'none'}")
    longest = max(lengths) if lengths else 0
    report.check("chain_length", 0 < longest <= CHAIN_MAX_FLOPS,
                 f"chains of {min(lengths) if lengths else 0} to {longest} flops, limit {CHAIN_MAX_FLOPS}")


def signal_shapes(block, layer):
    """Routed signal metal on one layer, via enclosures included, as (net, box in DBU)."""
    found = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        iterator, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    x, y = item.getViaXY()
                    for box in via.getBoxes():
                        if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                            found.append((net.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
                elif item.getTechLayer().getName() == layer:
                    found.append((net.getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
    return found


def check_final_m6(report, block):
    """After routing the bands must hold no signal metal, and a third of the M6 tracks no metal at all."""
    bands = free_bands(block)
    signals = signal_shapes(block, "M6")
    inside = sorted({net for net, box in signals if any(box[1] < top and box[3] > bottom for bottom, top in bands)})
    report.check("m6_bands_signal_free", bands and not inside,
                 f"{len(signals)} M6 signal shapes, nets in a band: {inside[:6] or 'none'}")

    metal = [box for _, box in signals]
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.getTechLayer() is not None and wire.getTechLayer().getName() == "M6":
                    metal.append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == "M6":
                    metal.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("M6"))
    tracks = list(grid.getGridY()) if grid else []
    used = {y for y in tracks if any(box[1] < y < box[3] for box in metal)}
    share = (len(tracks) - len(used)) / len(tracks) if tracks else 0.0
    report.check("m6_free_tracks", share >= FREE_M6_SHARE - 1e-9,
                 f"{len(tracks) - len(used)} of {len(tracks)} M6 tracks carry no metal ({100 * share:.1f}%)")


def lef_pins(path):
    """Signal pins of a LEF abstract: name, layer and first rectangle in um, and the macro size."""
    pins, size, name, layer, in_port = {}, None, None, None, False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name, layer = words[1], None
        elif words[0] == "USE" and name and words[1] in ("POWER", "GROUND"):
            name = None
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "LAYER" and in_port and name:
            layer = words[1]
        elif words[0] == "RECT" and in_port and name and name not in pins:
            pins[name] = (layer, tuple(float(value) for value in words[1:5]))
        elif words[0] == "END":
            in_port = False
    return pins, size


def check_lef_pins(report, block, lef, shifts):
    pins, size = lef_pins(lef)
    if size is None:
        stop(f"check_placed: {lef} gives no SIZE")
    for name, (dx, dy) in shifts.items():
        if name not in pins:
            stop(f"check_placed: the case moves {name}, which {lef} does not have")
        layer, (x0, y0, x1, y1) = pins[name]
        pins[name] = (layer, (x0 + dx, y0 + dy, x1 + dx, y1 + dy))
        print(f"case: {name} moved by {dx} um, {dy} um in the LEF")
    die = block.getDieArea()
    width, height = size
    report.check("lef_size", (width, height) == (round(um(block, die.dx()), 3), round(um(block, die.dy()), 3)),
                 f"LEF {width} x {height} um, die {um(block, die.dx()):.3f} x {um(block, die.dy()):.3f} um")

    moved = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box, layer = pin_box(bterm)
        name = bterm.getName()
        lef_layer, rect = pins.get(name, (None, None))
        if box is None or rect is None:
            moved.append(f"{name} missing")
            continue
        here = tuple(um(block, value) for value in (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                                                     box.xMax() - die.xMin(), box.yMax() - die.yMin()))
        if lef_layer != layer or any(abs(a - b) > 5e-4 for a, b in zip(here, rect)):
            moved.append(name)
    report.check("lef_pins_at_layout", not moved, f"{len(pins)} LEF pins, off the layout's: {moved[:6] or 'none'}")

    pairs, mismatched = 0, []
    for name in sorted(pins):
        if "_in_" not in name:
            continue
        partner = name.replace("_in_", "_out_", 1)
        if partner not in pins:
            mismatched.append(f"{name} has no {partner}")
            continue
        pairs += 1
        (layer, rect), (other_layer, other) = pins[name], pins[partner]
        west_east = rect[0] < 1e-6 and other[2] > width - 1e-6
        north_south = rect[3] > height - 1e-6 and other[1] < 1e-6
        if west_east:
            same = abs((rect[1] + rect[3]) - (other[1] + other[3])) < 1e-3
        else:
            same = abs((rect[0] + rect[2]) - (other[0] + other[2])) < 1e-3
        if not ((west_east or north_south) and same and layer == other_layer):
            mismatched.append(f"{name}/{partner}")
    report.check("lef_pin_matching", pairs > 0 and not mismatched,
                 f"{pairs} pairs in {lef}, mismatched: {mismatched[:6] or 'none'}")


def apply_case(block, case):
    """A bad final case, applied in memory: a signal wire along a free band, cells moved to SLVT."""
    if case.get("band_wire"):
        bottom, top = free_bands(block)[0]
        net = odb.dbNet_create(block, "case_band_wire")
        net.setSigType("SIGNAL")
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        encoder.newPath(block.getDataBase().getTech().findLayer("M6"), "ROUTED")
        die = block.getDieArea()
        encoder.addPoint(die.xMin() + die.dx() // 4, (bottom + top) // 2)
        encoder.addPoint(die.xMin() + die.dx() // 2, (bottom + top) // 2)
        encoder.end()
        print(f"case: an M6 signal wire along the band at {um(block, bottom):.3f} um")
    target = case.get("slvt_pct")
    if target:
        database = block.getDataBase()
        cells = [inst for inst in block.getInsts() if re.search(r"_ASAP7_75t_[A-Z]+$", inst.getMaster().getName())
                 and not inst.getMaster().getName().startswith("TAPCELL") and not inst.getMaster().isFiller()]
        slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
        for inst in cells:
            if 100.0 * slvt / len(cells) >= target:
                break
            name = inst.getMaster().getName()
            twin = database.findMaster(re.sub(r"_[A-Z]+$", "_SL", name))
            if not name.endswith("_SL") and twin is not None and inst.swapMaster(twin):
                slvt += 1
        print(f"case: {slvt} of {len(cells)} cells in SLVT")
    return {pin["name"]: (pin.get("dx_um", 0.0), pin.get("dy_um", 0.0)) for pin in case.get("lef_pin", [])}


TILE_RULES = {
    "sides": [
        (r"a_in_", {"west"}),
        (r"a_out_", {"east"}),
        (r"(b|drain)_in_", {"north"}),
        (r"(b|drain)_out_", {"south"}),
        (r"(core_clk|core_rst_n|tile_row|scan_en|scan_in|scan_out)\b", {"north", "south"}),
    ],
}

LEVELS = {"tile": ("gmme_tile", TILE_RULES)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="tile or top")
    parser.add_argument("database", help="a placed .odb, or the final one with --stage final")
    parser.add_argument("--settings", help="the level's settings file, in place of flow/LEVEL/settings.tcl")
    parser.add_argument("--lef", help="the level's LEF abstract, whose M6 OBS must leave the bands open")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed",
                        help="final adds the routed M6 bands and the LEF's pins, and needs --lef")
    parser.add_argument("--case", help="a bad final case in TOML, applied in memory")
    args = parser.parse_args()

    if args.level not in LEVELS:
        stop(f"check_placed: no rules for level {args.level}")
    if args.stage == "final" and not args.lef:
        stop("check_placed: --stage final needs the LEF abstract (--lef)")
    design, rules = LEVELS[args.level]
    settings = read_settings(args.level, args.settings)
    limits = tomllib.load(open(f"signoff/{design}.limits.toml", "rb"))

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    shifts = apply_case(block, tomllib.load(open(args.case, "rb"))) if args.case else {}

    report = Report()
    check_settings(report, settings, limits)
    check_area(report, block)
    top_supply = check_bands(report, block, args.lef)
    supply_limit = limits["routing"].get("top_supply_layer", limits["routing"]["top_layer"])
    report.check("supply_layers", LAYER_ORDER.index(top_supply) <= LAYER_ORDER.index(supply_limit),
                 f"supply wires up to {top_supply}, limit {supply_limit}")
    check_pins(report, block, rules, settings)
    check_chains(report, block, package_value("TILE_SCAN_CHAINS"))
    if args.stage == "final":
        check_final_m6(report, block)
        check_lef_pins(report, block, args.lef, shifts)

    print(f"check_placed {args.level}: {report.passed} passed, {report.failed} failed")
    sys.stdout.flush()
    os._exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
