"""Floorplan and scan check of a placed level."""

import argparse
import bisect
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# Starting utilization of each partition (requirements, Outline)
UTILIZATION = {"tru_slice": 0.54, "tru_filter": 0.58}
# Shared outline settings, which each level's settings read first
OUTLINE_SETTINGS = ROOT / "flow/outline.tcl"
# Utilization may rise this far above the start through taps, port buffers and repair
GROWTH = 0.10
# The outline is snapped to rows and sites, which moves the start by a few tenths of a point
START_TOLERANCE = 0.01
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")
# Top outline (requirements, Outline and Layers)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
DIE_AREA_MAX = 67700.0
CHANNEL_MAX = 12.0
# Two between the slice columns and two between the slice rows and the filter
CHANNELS = 4
PARTITION_MASTERS = ("tru_slice", "tru_filter")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TAP_DISTANCE = 30.0
COLUMN_MIN = 14.0
LANE_LAYERS = {"M2", "M4", "M6"}
GROUPS = ("layers", "utilization", "keepouts", "taps", "pins", "outline", "channels", "scan")


def parse_settings(path):
    """The `set NAME VALUE` lines of a settings file, with braced values as nested lists."""
    text = Path(path).read_text()
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while match := pattern.search(text, position):
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            settings[match.group(1)] = tcl_list(text[start + 1:end - 1])
        else:
            end = text.index("\n", start)
            settings[match.group(1)] = text[start:end].split("#")[0].strip()
        position = end
    return settings


def tcl_list(text):
    """Split a Tcl list, keeping braced words as sublists."""
    words, position = [], 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth, end = 0, position
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            words.append(tcl_list(text[position + 1:end - 1]))
            position = end
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


class Check:
    def __init__(self):
        self.failed = []
        self.passed = []

    def expect(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        (self.passed if passed else self.failed).append(name)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_index(name):
    return LAYER_ORDER.index(name)


def pin_boxes(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            yield box


def edge_of(block, box):
    die = block.getDieArea()
    if box.xMin() <= die.xMin():
        return "left"
    if box.xMax() >= die.xMax():
        return "right"
    if box.yMin() <= die.yMin():
        return "bottom"
    if box.yMax() >= die.yMax():
        return "top"
    return "inside"


def check_layers(check, level, settings, block):
    limits = tomllib.loads((ROOT / f"signoff/{level}.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    check.expect("layers/setting", settings["max_layer"] == top_layer,
                 f"flow routes signals to {settings['max_layer']}, the limit is {top_layer}")
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in pin_boxes(bterm):
            if layer_index(box.getTechLayer().getName()) > layer_index(top_layer):
                high.append(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
            if shape.isVia():
                continue
            if layer_index(shape.getTechLayer().getName()) > layer_index(top_layer):
                high.append(net.getName())
    check.expect("layers/signals", not high, f"{len(high)} signal pins or wires above {top_layer}"
                 + (f", such as {high[:3]}" if high else ""))
    supply_top = limits["routing"].get("top_supply_layer")
    if supply_top:
        over = [net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                for swire in net.getSWires() for box in swire.getWires()
                if not box.isVia() and layer_index(box.getTechLayer().getName()) > layer_index(supply_top)]
        check.expect("layers/supplies", not over, f"no supply wire above {supply_top}")


def core_share(block, physical=True):
    """Area of the instances over the core, with or without taps and fill."""
    core = block.getCoreArea()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not physical and (master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_NAMES)):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return used / (microns(block, core.dx()) * microns(block, core.dy()))


def check_utilization(check, level, settings, block, start_block):
    measured = core_share(block)
    if level in UTILIZATION:
        target = UTILIZATION[level]
        setting = settings["utilization"]
        if setting.startswith("[dict get $partition_utilization"):
            pairs = settings["partition_utilization"]
            setting = dict(zip(pairs[0::2], pairs[1::2]))[level]
        setting = float(setting)
        check.expect("utilization/setting", abs(setting - target) < 1e-6,
                     f"flow sizes the core at {setting:.2f}, the start is {target:.2f}")
        start = core_share(start_block, physical=False)
        check.expect("utilization/start", abs(start - target) <= START_TOLERANCE,
                     f"{start:.3f} of the core in cells with scan and macros at the first placement, taps left out,"
                     f" the start is {target:.2f}")
        check.expect("utilization/placed", setting - 0.02 <= measured <= setting + GROWTH,
                     f"{measured:.3f} of the core, from {setting:.2f} at the floorplan")
    else:
        check.expect("utilization/placed", measured <= 0.9, f"{measured:.3f} of the core")


def check_keepouts(check, settings, block):
    halo = float(settings.get("macro_halo", settings.get("block_halo", 1.0)))
    gap = int(halo * block.getDbUnitsPerMicron()) - 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    inside = []
    for macro in macros:
        box = macro.getBBox()
        x0, y0, x1, y1 = box.xMin() - gap, box.yMin() - gap, box.xMax() + gap, box.yMax() + gap
        for cell in cells:
            other = cell.getBBox()
            if other.xMin() < x1 and other.xMax() > x0 and other.yMin() < y1 and other.yMax() > y0:
                inside.append(f"{cell.getName()} by {macro.getName()}")
    check.expect("keepouts/halo", not inside, f"{len(inside)} cells within {halo} um of a macro or partition"
                 + (f", such as {inside[:3]}" if inside else ""))
    die = block.getDieArea()
    outside = [m.getName() for m in macros if not inside_of(die, m.getBBox())]
    overlaps = [f"{a.getName()} and {b.getName()}" for i, a in enumerate(macros) for b in macros[i + 1:]
                if overlapping(a.getBBox(), b.getBBox())]
    loose = [m.getName() for m in macros if m.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    check.expect("macros/legal", not (outside or overlaps or loose),
                 f"{len(macros)} macros inside the die, apart and fixed"
                 + (f"; outside {outside}, overlapping {overlaps[:3]}, movable {loose[:3]}" if outside or overlaps or loose else ""))


def inside_of(outer, box):
    return (outer.xMin() <= box.xMin() and box.xMax() <= outer.xMax()
            and outer.yMin() <= box.yMin() and box.yMax() <= outer.yMax())


def overlapping(one, other):
    return (one.xMin() < other.xMax() and other.xMin() < one.xMax()
            and one.yMin() < other.yMax() and other.yMin() < one.yMax())


def check_taps(check, block):
    taps, cells = {}, []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        box = inst.getBBox()
        if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            taps.setdefault(box.yMin(), []).append((box.xMin() + box.xMax()) // 2)
        else:
            cells.append((inst.getName(), box.yMin(), (box.xMin() + box.xMax()) // 2))
    for row in taps.values():
        row.sort()
    limit = TAP_DISTANCE * block.getDbUnitsPerMicron()
    far = []
    for name, y, x in cells:
        row = taps.get(y, [])
        at = bisect.bisect_left(row, x)
        near = min((abs(row[i] - x) for i in (at - 1, at) if 0 <= i < len(row)), default=math.inf)
        if near > limit:
            far.append(name)
    check.expect("taps/distance", not far, f"{len(far)} of {len(cells)} cells lie beyond {TAP_DISTANCE:g} um of a tap in their row"
                 + (f", such as {far[:3]}" if far else ""))


def band(block, settings):
    """The middle band between the partition rows of the top, inside its channels."""
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "tru_slice":
            box = inst.getBBox()
            rows.setdefault(box.yMin(), box)
    boxes = sorted(rows.values(), key=lambda box: box.yMin())
    channel = float(settings["band_channel"]) * block.getDbUnitsPerMicron()
    return boxes[0].yMax() + channel, boxes[-1].yMin() - channel


def check_pins(check, level, settings, block):
    die = block.getDieArea()
    unit = block.getDbUnitsPerMicron()
    groups = settings["pin_edges"]
    taken, wrong = set(), []
    bottom_band = top_band = None
    if level == "tru":
        bottom_band, top_band = band(block, settings)
    for patterns, edge, part in zip(groups[0::3], groups[1::3], groups[2::3]):
        length = die.dy() if edge in ("left", "right") else die.dx()
        span = {"any": (0, length), "west": (0, length / 2), "east": (length / 2, length),
                "band": (bottom_band, top_band), "above_band": (top_band, length),
                "below_band": (0, bottom_band)}[part]
        members = [b for b in block.getBTerms() if b.getName() not in taken and b.getName() != "clk"
                   and b.getSigType() not in ("POWER", "GROUND")
                   and any(fnmatch.fnmatchcase(b.getName(), p) for p in patterns)]
        check.expect(f"pins/{patterns[0]}", bool(members), f"{len(members)} ports match {' '.join(patterns)}")
        for bterm in members:
            taken.add(bterm.getName())
            for box in pin_boxes(bterm):
                along = (box.yMin() + box.yMax()) / 2 if edge in ("left", "right") else (box.xMin() + box.xMax()) / 2
                if edge_of(block, box) != edge or not span[0] - 1 <= along <= span[1] + 1:
                    wrong.append(bterm.getName())
        placed = [b for b in members if not b.getBPins() or b.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER")]
        if placed:
            wrong.extend(b.getName() for b in placed)
    check.expect("pins/sides", not wrong, f"{len(taken)} ports on their planned edges"
                 + (f"; {len(wrong)} off, such as {wrong[:4]}" if wrong else ""))
    if level == "tru":
        lanes = [box.getTechLayer().getName() for b in block.getBTerms() if b.getName().startswith("req") for box in pin_boxes(b)]
        check.expect("pins/lane_layers", set(lanes) <= LANE_LAYERS, f"{len(lanes)} lane pins on {sorted(set(lanes))}")

    # Clock pin at its planned spot
    clock = block.findBTerm("clk")
    box = next(pin_boxes(clock))
    edge, spot = settings["clock_pin_place"]
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    wanted = {("bottom", "east"): (die.xMax(), die.yMin()), ("bottom", "middle"): ((die.xMin() + die.xMax()) / 2, die.yMin()),
              ("right", "middle"): (die.xMax(), (die.yMin() + die.yMax()) / 2)}[(edge, spot)]
    distance = math.hypot(x - wanted[0], y - wanted[1]) / unit
    check.expect("pins/clock", edge_of(block, box) == edge and distance <= 5.0,
                 f"clk on the {edge_of(block, box)} edge, {distance:.1f} um from the {edge} {spot} point")


def check_slice_macros(check, settings, block):
    core = block.getCoreArea()
    middle = (core.xMin() + core.xMax()) / 2
    unit = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.expect("macros/count", len(macros) == 8, f"{len(macros)} SRAM macros")
    faults = []
    for inst in macros:
        match = re.search(r"u_pipe(\d+)\.u_ram\.u_bank(\d+)", inst.getName())
        if not match:
            faults.append(f"{inst.getName()} belongs to no bank")
            continue
        pipe, bank = int(match.group(1)), int(match.group(2))
        box = inst.getBBox()
        orient = inst.getOrient()
        wanted = "MY" if bank % 2 == 0 else "R0"
        if orient != wanted:
            faults.append(f"{inst.getName()} is {orient}, planned {wanted}")
        west = box.xMax() <= middle + 1
        if west != (pipe == 0):
            faults.append(f"{inst.getName()} lies in the wrong half for pipe {pipe}")
        if core.yMax() - box.yMax() > 0.3 * unit:
            faults.append(f"{inst.getName()} is not on the north edge")

        # The pin edge (west in R0) must face a logic column
        facing_east = orient == "MY"
        edge = box.xMax() if facing_east else box.xMin()
        others = [o.getBBox() for o in macros if o is not inst]
        if facing_east:
            gaps = [o.xMin() - edge for o in others if o.xMin() >= edge] + [core.xMax() - edge]
        else:
            gaps = [edge - o.xMax() for o in others if o.xMax() <= edge] + [edge - core.xMin()]
        if min(gaps) < COLUMN_MIN * unit:
            faults.append(f"{inst.getName()} faces only {min(gaps) / unit:.1f} um")
    check.expect("macros/orientation", not faults, "eight macros in four bays, pins facing their logic column"
                 + (f"; {faults[:4]}" if faults else ""))


def check_top_blocks(check, settings, block):
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    check.expect("outline/aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"die {die.dx() / unit:.3f} x {die.dy() / unit:.3f} um, aspect {aspect:.4f}, limit {ASPECT:g} +- {ASPECT_TOLERANCE:g}")
    area = die.dx() * die.dy() / unit / unit
    check.expect("outline/area", area <= DIE_AREA_MAX, f"die {area:.0f} um2, limit {DIE_AREA_MAX:.0f}")
    orientation = dict(zip(settings["orientation"][0::2], settings["orientation"][1::2]))
    boxes, faults = {}, []
    for name, wanted in orientation.items():
        inst = block.findInst(name)
        if inst is None:
            faults.append(f"{name} missing")
            continue
        boxes[name] = inst.getBBox()
        if inst.getOrient() != wanted:
            faults.append(f"{name} is {inst.getOrient()}, planned {wanted}")
    check.expect("partitions/orientation", not faults, "five partitions in their planned orientations" + (f"; {faults}" if faults else ""))
    if len(boxes) < 5:
        return
    layout = [
        ("u_slice0 north-west", boxes["u_slice0"].xMax() <= boxes["u_slice1"].xMin() and boxes["u_slice0"].yMin() >= boxes["u_filter"].yMax()),
        ("u_slice2 south-west", boxes["u_slice2"].xMax() <= boxes["u_slice3"].xMin() and boxes["u_slice2"].yMax() <= boxes["u_filter"].yMin()),
        ("u_filter west", boxes["u_filter"].xMin() <= boxes["u_slice0"].xMin() + unit),
    ]
    check.expect("partitions/places", all(ok for _, ok in layout), ", ".join(f"{name} {'yes' if ok else 'no'}" for name, ok in layout))
    filter_width = boxes["u_filter"].xMax() - boxes["u_filter"].xMin()
    slice_width = boxes["u_slice0"].xMax() - boxes["u_slice0"].xMin()
    check.expect("partitions/filter_width", abs(filter_width - slice_width) <= unit,
                 f"filter {filter_width / unit:.2f} um wide, slice {slice_width / unit:.2f} um")


def check_channels(check, settings, block):
    """Every gap between two facing partitions with no partition in it, except the band that holds the top logic."""
    unit = block.getDbUnitsPerMicron()
    boxes = {inst.getName(): inst.getBBox() for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getMaster().getName() in PARTITION_MASTERS}
    check.expect("channels/partitions", len(boxes) == 5, f"{len(boxes)} partitions placed")
    bottom_band, top_band = band(block, settings)
    found = 0
    for one, first in boxes.items():
        for other, second in boxes.items():
            if one >= other:
                continue
            if first.yMin() < second.yMax() and second.yMin() < first.yMax():
                across = "columns"
                west, east = sorted((first, second), key=lambda box: box.xMin())
                gap = (west.xMax(), max(west.yMin(), east.yMin()), east.xMin(), min(west.yMax(), east.yMax()))
                width = gap[2] - gap[0]
            elif first.xMin() < second.xMax() and second.xMin() < first.xMax():
                across = "rows"
                south, north = sorted((first, second), key=lambda box: box.yMin())
                gap = (max(south.xMin(), north.xMin()), south.yMax(), min(south.xMax(), north.xMax()), north.yMin())
                width = gap[3] - gap[1]
            else:
                continue
            x0, y0, x1, y1 = gap
            between = [name for name, box in boxes.items() if name not in (one, other)
                       and box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()]
            if between or (across == "rows" and y0 <= bottom_band and top_band <= y1):
                continue
            found += 1
            check.expect(f"channels/{one}_{other}", 0 < width <= CHANNEL_MAX * unit,
                         f"{width / unit:.2f} um between {one} and {other} across the {across}, limit {CHANNEL_MAX:g}")
    check.expect("channels/count", found == CHANNELS, f"{found} channels between partitions, {CHANNELS} planned")


def check_scan(check, level, settings, block):
    chains = int(settings["scan_chains"])
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    check.expect("scan/flops", not plain, f"{len(flops) - len(plain)} scan flops, {len(plain)} without scan")

    def sinks(net, seen=None):
        """Input pins on the net, looking through buffers."""
        found = []
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                out = inst.findITerm("Y").getNet()
                if out is not None:
                    found.extend(sinks(out))
            else:
                found.append(term)
        return found

    def source_port(net):
        """The port that drives the net, looking back through buffers."""
        while True:
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            drivers = [t for t in net.getITerms() if t.isOutputSignal()]
            if not drivers or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
                return None
            net = drivers[0].getInst().findITerm("A").getNet()

    enables = [inst.getName() for inst in flops if inst.findITerm("SE") is None or inst.findITerm("SE").getNet() is None
               or source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    enables += [inst.getName() for inst in gates if inst.findITerm("SE").getNet() is None
                or source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    check.expect("scan/enable", not enables, f"{len(flops)} flops and {len(gates)} clock gates take SE from scan_en"
                 + (f"; {len(enables)} do not, such as {enables[:3]}" if enables else ""))

    covered, lengths, faults = set(), [], []
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        out = block.findBTerm(f"scan_out[{chain}]")
        if port is None or out is None:
            faults.append(f"chain {chain} has no ports")
            continue
        net, length = port.getNet(), 0
        while True:
            heads = [t for t in sinks(net) if t.getMTerm().getName() == "SI"]
            if len(heads) > 1:
                faults.append(f"chain {chain} forks after {length} flops")
            if len(heads) != 1:
                break
            flop = heads[0].getInst()
            if flop.getName() in covered:
                faults.append(f"chain {chain} loops at {flop.getName()}")
                break
            covered.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        reaches = any(b.getName() == out.getName() for b in reaches_ports(net))
        if not reaches:
            faults.append(f"chain {chain} ends after {length} flops without reaching scan_out[{chain}]")
        lengths.append(length)
    missing = len(flops) - len(covered)

    # Each scan input reaches one SI pin and nothing else. The functional mode's setup exception on scan_in
    # rests on this: with scan_en at 0 the SI pin is deselected, so no capture depends on a scan input.
    stray = []
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            stray.append(f"scan_in[{chain}] is missing")
            continue
        loads = sinks(port.getNet())
        others = [f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in loads if t.getMTerm().getName() != "SI"]
        if others or len(loads) != 1:
            stray.append(f"scan_in[{chain}] reaches {len(loads)} pins, {others[:3]} not SI")
    check.expect("scan/inputs", not stray, f"{chains} scan inputs each reach one SI pin and nothing else"
                 + (f"; {stray}" if stray else ""))
    balanced = lengths and max(lengths) - min(lengths) <= 1
    check.expect("scan/chains", not faults and missing == 0 and balanced,
                 f"{len(lengths)} chains of {lengths} flops, {missing} flops off every chain" + (f"; {faults}" if faults else ""))


def reaches_ports(net):
    """Ports that the net drives, looking through buffers."""
    found = list(net.getBTerms())
    for term in net.getITerms():
        inst = term.getInst()
        if term.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            out = inst.findITerm("Y").getNet()
            if out is not None:
                found.extend(reaches_ports(out))
    return found


def read_block(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"missing {path}")
    db = odb.read_db(odb.dbDatabase.create(), str(path))
    if db is None or db.getChip() is None:
        raise RuntimeError(f"{path} holds no design")
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description=__doc__ + " Run it in OpenROAD's Python (openroad -python).")
    parser.add_argument("level")
    parser.add_argument("--settings")
    parser.add_argument("--odb")
    parser.add_argument("--start-odb", help="the first placement, for the starting utilization")
    parser.add_argument("--only", help="comma-separated groups: " + ", ".join(GROUPS))
    options = parser.parse_args()
    level = options.level
    groups = options.only.split(",") if options.only else list(GROUPS)
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        raise ValueError(f"unknown groups {unknown}")
    settings_path = options.settings or ROOT / f"flow/{level}.tcl"
    odb_path = options.odb or ROOT / f"build/{level}/3_place.odb"
    start_path = options.start_odb or ROOT / f"build/{level}/3_1_global.odb"
    print(f"checking {odb_path} against {settings_path}: {', '.join(groups)}", flush=True)
    settings = parse_settings(OUTLINE_SETTINGS)
    settings.update(parse_settings(settings_path))
    block = read_block(odb_path)

    check = Check()
    if "layers" in groups:
        check_layers(check, level, settings, block)
    if "utilization" in groups:
        start_block = read_block(start_path) if level in UTILIZATION else None
        check_utilization(check, level, settings, block, start_block)
    if "keepouts" in groups:
        check_keepouts(check, settings, block)
    if "taps" in groups:
        check_taps(check, block)
    if "pins" in groups:
        check_pins(check, level, settings, block)
    if "outline" in groups:
        if level == "tru_slice":
            check_slice_macros(check, settings, block)
        if level == "tru":
            check_top_blocks(check, settings, block)
        if level == "tru_filter":
            width, _ = (float(v) for v in (ROOT / f"build/{settings['width_from']}/outline.txt").read_text().split())
            own = microns(block, block.getDieArea().dx())
            check.expect("outline/width", abs(own - width) < 0.01, f"filter {own:.3f} um wide, slice {width:.3f} um")
    if "channels" in groups and level == "tru":
        check_channels(check, settings, block)
    if "scan" in groups:
        check_scan(check, level, settings, block)
    if not check.failed and not check.passed:
        raise RuntimeError(f"no check of {', '.join(groups)} applies to {level}")

    print(f"{len(check.failed)} checks failed" if check.failed else "floorplan check passed", flush=True)
    sys.exit(1 if check.failed else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL check could not run: {error!r}", flush=True)
    raise SystemExit(1)
