#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Floorplan and scan targets of both levels
# =============================================================================

import argparse
import re
import sys
import tomllib
import traceback
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# -----------------------------------------------------------------------------
# Specification figures
# -----------------------------------------------------------------------------

KEEPOUT_UM = 300.0
CHANNEL_MAX_UM = 60.0
SRAM_HALO_UM = 40.0
UTILIZATION_PCT = 52.0
UTILIZATION_BAND_PCT = 2.0

PART_ORIENT = {"u_part0": "MX", "u_part1": "R180", "u_part2": "R0", "u_part3": "MY"}
PART_QUADRANT = {"u_part0": "NW", "u_part1": "NE", "u_part2": "SW", "u_part3": "SE"}

FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)")


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

class Results:
    def __init__(self, util_fails):
        self.util_fails = util_fails
        self.failed = 0

    def item(self, level, check, ok, text):
        if not ok:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {level:<10} {check:<14} {text}")

    def utilization(self, level, value, low, high, text):
        ok = low <= value <= high
        if not ok and self.util_fails:
            self.failed += 1
        print(f"{'PASS' if ok else 'MISS'}  {level:<10} {'utilization':<14} {value:.1f}% "
              f"(target {UTILIZATION_PCT:.0f}% +/- {UTILIZATION_BAND_PCT:.0f}), {text}")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_config(path):
    settings = {}
    assign = re.compile(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    for line in Path(path).read_text().splitlines():
        match = assign.match(line.split("#", 1)[0])
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_limits(name):
    with open(ROOT / "signoff" / f"{name}.limits.toml", "rb") as handle:
        return tomllib.load(handle)


def load_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL  {path} holds no design")
    return db, chip.getBlock()


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

class Box:
    # Coordinates are rounded to 0.1 nm, so that a shape that ends on an
    # edge computed in microns does not count as overlapping it
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = (round(value, 4) for value in (x0, y0, x1, y1))

    @classmethod
    def of(cls, rect, dbu):
        return cls(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)

    def grow(self, margin):
        return Box(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)

    def overlaps(self, other):
        return (self.x0 < other.x1 and other.x0 < self.x1 and
                self.y0 < other.y1 and other.y0 < self.y1)

    def intersection_area(self, other):
        width = min(self.x1, other.x1) - max(self.x0, other.x0)
        height = min(self.y1, other.y1) - max(self.y0, other.y0)
        return max(width, 0.0) * max(height, 0.0)

    @property
    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0)

    def __str__(self):
        return f"({self.x0:.2f} {self.y0:.2f}) ({self.x1:.2f} {self.y1:.2f})"


def master_area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def signal_pin_boxes(inst, dbu):
    boxes = []
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        rect = iterm.getBBox()
        boxes.append((iterm.getMTerm().getName(), Box.of(rect, dbu)))
    return boxes


def wire_boxes(wire, dbu):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None and layer is not None:
                half = layer.getWidth() / 2
                yield layer.getName(), Box((min(last[0], point[0]) - half) / dbu,
                                           (min(last[1], point[1]) - half) / dbu,
                                           (max(last[0], point[0]) + half) / dbu,
                                           (max(last[1], point[1]) + half) / dbu)
            last = point
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            # The Python binding cannot return a patch's offsets, so a patch
            # is taken as the square of 1 um around the point it hangs on,
            # which holds every patch the router writes
            if last is not None and layer is not None:
                yield layer.getName(), Box(last[0] / dbu - 1.0, last[1] / dbu - 1.0,
                                           last[0] / dbu + 1.0, last[1] / dbu + 1.0)


# -----------------------------------------------------------------------------
# Shared checks
# -----------------------------------------------------------------------------

def check_utilization(results, level, block, dbu, excluded):
    core = Box.of(block.getCoreArea(), dbu)
    cells = srams = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "phlox_part" or PHYSICAL.match(master.getName()):
            continue
        if master.isBlock():
            srams += master_area(master, dbu)
        else:
            cells += master_area(master, dbu)
    free = core.area - sum(core.intersection_area(box) for box in excluded)
    value = 100.0 * (cells + srams) / free
    results.utilization(level, value, UTILIZATION_PCT - UTILIZATION_BAND_PCT,
                        UTILIZATION_PCT + UTILIZATION_BAND_PCT,
                        f"cells {cells:,.0f} um2 and SRAMs {srams:,.0f} um2 over {free:,.0f} um2")


def check_scan(results, level, block):
    flops = plain = 0
    first = None
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if FLOP.match(name):
            flops += 1
            if not SCAN_FLOP.match(name):
                plain += 1
                first = first or f"{inst.getName()} ({name})"
    if flops == 0:
        results.item(level, "scan", False, "no flip-flop found")
    else:
        results.item(level, "scan", plain == 0,
                     f"{flops - plain} of {flops} flip-flops are scan flip-flops"
                     + (f", first plain one {first}" if first else ""))


def check_routing_layers(results, level, block, settings, limits, tech):
    expected = limits["routing"]["top_layer"]
    configured = settings.get("MAX_ROUTING_LAYER")
    stored = block.getMaxRoutingLayer()
    stored_name = None
    if stored and stored > 0:
        layer = tech.findRoutingLayer(stored)
        stored_name = layer.getName() if layer else None
    if configured is None and stored_name is None:
        results.item(level, "layers", False, "no MAX_ROUTING_LAYER in the flow settings or the database")
        return
    for source, value in (("flow settings", configured), ("database", stored_name)):
        if value is not None:
            results.item(level, "layers", value == expected,
                         f"signal layers up to {value} in the {source}, limit {expected}")
    above = []
    limit_level = tech.findLayer(expected).getRoutingLevel()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        for layer, _ in wire_boxes(wire, block.getDbUnitsPerMicron()):
            if tech.findLayer(layer).getRoutingLevel() > limit_level:
                above.append(net.getName())
                break
    results.item(level, "layers", not above,
                 f"{len(above)} signal nets route above {expected}"
                 + (f", first {above[0]}" if above else ""))


# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

def check_partition(results, path, settings):
    level = "phlox_part"
    db, block = load_block(path)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    limits = read_limits(level)
    die = Box.of(block.getDieArea(), dbu)

    check_utilization(results, level, block, dbu, [])

    # SRAMs along the south edge, pins facing the port edge
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    results.item(level, "macros", len(srams) == 2, f"{len(srams)} SRAMs placed")
    for inst in srams:
        box = Box.of(inst.getBBox(), dbu)
        pins = signal_pin_boxes(inst, dbu)
        pin_y = sum((pin.y0 + pin.y1) / 2 for _, pin in pins) / max(len(pins), 1)
        facing = pin_y > (box.y0 + box.y1) / 2
        south = box.y0 - die.y0 < 0.1 * (die.y1 - die.y0)
        results.item(level, "macros", facing and south and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{inst.getName()} {inst.getOrient()} at {box}, pins "
                     f"{'north' if facing else 'south'}, {'on' if south else 'off'} the south edge, "
                     f"{inst.getPlacementStatus()}")

    # Port edge
    width = die.x1 - die.x0
    middle = east = 0
    wrong = []
    supply_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                shape = Box.of(box, dbu)
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                    continue
                x = (shape.x0 + shape.x1) / 2
                on_north = abs(shape.y1 - die.y1) < 1e-3 and layer == "Metal4"
                if name.startswith(("bin_", "rec_")):
                    placed = on_north and x > die.x0 + 0.5 * width
                    east += placed
                else:
                    placed = on_north and abs(x - (die.x0 + die.x1) / 2) < 0.25 * width
                    middle += placed
                if not placed:
                    wrong.append(f"{name} {layer} at {shape}")
    results.item(level, "pins", not wrong,
                 f"{east} bin and record pins at the east end, {middle} others in the middle "
                 f"of the north edge on Metal4" + (f", misplaced {wrong[0]}" if wrong else ""))
    supply = limits["routing"]["top_supply_layer"]
    results.item(level, "pins", supply_layers == {supply},
                 f"supply pins on {', '.join(sorted(supply_layers)) or 'no layer'}, expected {supply}")

    check_routing_layers(results, level, block, settings, limits, tech)
    check_scan(results, level, block)


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

def check_top(results, path, settings):
    level = "phlox_top"
    db, block = load_block(path)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    limits = read_limits(level)
    die = Box.of(block.getDieArea(), dbu)
    keepout = Box(die.x1 - KEEPOUT_UM, die.y0, die.x1, die.y0 + KEEPOUT_UM)

    results.item(level, "outline", abs((die.x1 - die.x0) - (die.y1 - die.y0)) < 1e-3,
                 f"die {die.x1 - die.x0:.2f} x {die.y1 - die.y0:.2f} um")

    # Settings against the specification
    for key, expected, test in (
            ("KEEPOUT_SIZE", KEEPOUT_UM, lambda value: float(value) == KEEPOUT_UM),
            ("PART_CHANNEL", CHANNEL_MAX_UM, lambda value: float(value) <= CHANNEL_MAX_UM),
            ("MACRO_PLACE_HALO", SRAM_HALO_UM, lambda value: all(float(v) == SRAM_HALO_UM for v in value.split())),
            ("UTILIZATION_TARGET", UTILIZATION_PCT, lambda value: float(value) == UTILIZATION_PCT)):
        value = settings.get(key)
        results.item(level, "settings", value is not None and test(value),
                     f"{key} = {value}, specification {expected:g}")

    partitions = {}
    srams = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == "phlox_part":
            partitions[inst.getName()] = inst
        elif inst.getMaster().isBlock():
            srams.append(inst)
    part_boxes = {name: Box.of(inst.getBBox(), dbu) for name, inst in partitions.items()}

    check_utilization(results, level, block, dbu, list(part_boxes.values()) + [keepout])

    # Partitions
    results.item(level, "partitions", sorted(partitions) == sorted(PART_ORIENT),
                 f"instances {', '.join(sorted(partitions)) or 'none'}")
    centre_x = (die.x0 + die.x1) / 2
    centre_y = (die.y0 + die.y1) / 2
    for name, inst in sorted(partitions.items()):
        box = part_boxes[name]
        quadrant = (("N" if (box.y0 + box.y1) / 2 > centre_y else "S") +
                    ("W" if (box.x0 + box.x1) / 2 < centre_x else "E"))
        ok = (inst.getOrient() == PART_ORIENT.get(name) and quadrant == PART_QUADRANT.get(name)
              and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"))
        results.item(level, "partitions", ok,
                     f"{name} {inst.getOrient()} in {quadrant} at {box}, {inst.getPlacementStatus()}, "
                     f"expected {PART_ORIENT.get(name)} in {PART_QUADRANT.get(name)}")

    # Channels
    for west, east in (("u_part0", "u_part1"), ("u_part2", "u_part3")):
        if west in part_boxes and east in part_boxes:
            gap = part_boxes[east].x0 - part_boxes[west].x1
            results.item(level, "channels", 0.0 < gap <= CHANNEL_MAX_UM,
                         f"{west} to {east} {gap:.2f} um, at most {CHANNEL_MAX_UM:g}")
        else:
            results.item(level, "channels", False, f"{west} or {east} missing")

    # SRAMs
    halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
    results.item(level, "macros", len(srams) == 2, f"{len(srams)} SRAMs placed")
    sram_boxes = {inst.getName(): Box.of(inst.getBBox(), dbu) for inst in srams}
    for inst in srams:
        box = sram_boxes[inst.getName()]
        others = [other for name, other in sram_boxes.items() if name != inst.getName()]
        pins = signal_pin_boxes(inst, dbu)
        pin_y = sum((pin.y0 + pin.y1) / 2 for _, pin in pins) / max(len(pins), 1)
        toward = all((pin_y - (box.y0 + box.y1) / 2) * ((other.y0 + other.y1) / 2 - (box.y0 + box.y1) / 2) > 0
                     for other in others)
        west = box.x1 <= centre_x
        results.item(level, "macros", toward and west and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{inst.getName()} {inst.getOrient()} at {box}, pins "
                     f"{'toward' if toward else 'away from'} the other SRAM, "
                     f"{'west' if west else 'east'} half, {inst.getPlacementStatus()}")

    # Halos
    for name, box in sram_boxes.items():
        zone = box.grow(halo)
        intruders = [inst.getName() for inst in block.getInsts()
                     if inst.getName() != name and inst.isPlaced()
                     and Box.of(inst.getBBox(), dbu).overlaps(zone)]
        results.item(level, "halos", not intruders,
                     f"{len(intruders)} instances within {halo:g} um of {name}"
                     + (f", first {intruders[0]}" if intruders else ""))
    part_halo = float(settings.get("PART_HALO", "0"))
    for name, box in sorted(part_boxes.items()):
        zone = box.grow(part_halo)
        intruders = [inst.getName() for inst in block.getInsts()
                     if inst.getName() != name and not inst.getMaster().isBlock() and inst.isPlaced()
                     and Box.of(inst.getBBox(), dbu).overlaps(zone)]
        results.item(level, "halos", not intruders,
                     f"{len(intruders)} cells within {part_halo:g} um of {name}"
                     + (f", first {intruders[0]}" if intruders else ""))

    # Port groups kept clear of macros
    clearance = float(settings.get("PORT_CLEARANCE", "0"))
    for name, inst in sorted(partitions.items()):
        box = part_boxes[name]
        groups = {}
        for pin, shape in signal_pin_boxes(inst, dbu):
            group = "bin and record" if pin.startswith(("bin_", "rec_")) else "ring, scan and clock"
            groups.setdefault(group, []).append(shape)
        facing_north = inst.getOrient() in ("R0", "MY")
        edge = box.y1 if facing_north else box.y0
        for group, shapes in sorted(groups.items()):
            x0 = min(shape.x0 for shape in shapes)
            x1 = max(shape.x1 for shape in shapes)
            front = Box(x0, edge, x1, edge + clearance) if facing_north else Box(x0, edge - clearance, x1, edge)
            blocking = [sram for sram, sbox in sram_boxes.items() if sbox.overlaps(front)]
            results.item(level, "port fronts", clearance > 0 and not blocking,
                         f"{name} {group} ports {x0:.2f} to {x1:.2f}, no macro within {clearance:g} um"
                         + (f", blocked by {blocking[0]}" if blocking else ""))

    # Keep-out
    cells = [inst.getName() for inst in block.getInsts() if Box.of(inst.getBBox(), dbu).overlaps(keepout)]
    results.item(level, "keep-out", not cells,
                 f"{len(cells)} instances in {keepout}" + (f", first {cells[0]}" if cells else ""))
    rows = [row.getName() for row in block.getRows() if Box.of(row.getBBox(), dbu).overlaps(keepout)]
    results.item(level, "keep-out", not rows, f"{len(rows)} rows in the keep-out")
    pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
            for box in bpin.getBoxes() if Box.of(box, dbu).overlaps(keepout)]
    results.item(level, "keep-out", not pins, f"{len(pins)} pins in the keep-out"
                 + (f", first {pins[0]}" if pins else ""))
    supply = []
    signal = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if Box.of(box, dbu).overlaps(keepout):
                    supply.append(net.getName())
        wire = net.getWire()
        if wire is not None and any(shape.overlaps(keepout) for _, shape in wire_boxes(wire, dbu)):
            signal.append(net.getName())
    results.item(level, "keep-out", not supply, f"{len(supply)} supply shapes in the keep-out"
                 + (f", first on {supply[0]}" if supply else ""))
    results.item(level, "keep-out", not signal, f"{len(signal)} signal nets in the keep-out"
                 + (f", first {signal[0]}" if signal else ""))
    blocked = set()
    for obstruction in block.getObstructions():
        if Box.of(obstruction.getBBox(), dbu).intersection_area(keepout) >= keepout.area - 1e-3:
            blocked.add(obstruction.getBBox().getTechLayer().getName())
    routing = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    results.item(level, "keep-out", routing <= blocked,
                 f"routing obstructions cover the keep-out on {len(routing & blocked)} of {len(routing)} layers")

    # Pin sides
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            pins[bterm.getName()] = [Box.of(box, dbu) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    sides = pin_side_rules(die, keepout, part_boxes)
    check_pin_sides(results, level, "pins", pins, die, sides)

    check_routing_layers(results, level, block, settings, limits, tech)
    supply_limit = tech.findLayer(limits["routing"]["top_supply_layer"]).getRoutingLevel()
    high = {box.getTechLayer().getName() for net in block.getNets() for swire in net.getSWires()
            for box in swire.getWires() if not box.isVia() and box.getTechLayer().getRoutingLevel() > supply_limit}
    results.item(level, "layers", not high, f"supply shapes above {limits['routing']['top_supply_layer']}: "
                 f"{', '.join(sorted(high)) or 'none'}")
    check_scan(results, level, block)
    return die, keepout, sides


# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

def pin_side_rules(die, keepout, part_boxes):
    west_spine = (part_boxes["u_part2"].y1, part_boxes["u_part0"].y0) if len(part_boxes) == 4 else None
    east_spine = (part_boxes["u_part3"].y1, part_boxes["u_part1"].y0) if len(part_boxes) == 4 else None
    channel = (part_boxes["u_part0"].x1, part_boxes["u_part1"].x0) if len(part_boxes) == 4 else None
    return (
        (re.compile(r"^(bin\d_.*|clk|rst_n)$"), "west", lambda s: west_spine and west_spine[0] <= s.y0 and s.y1 <= west_spine[1],
         "in the west spine"),
        (re.compile(r"^corr_"), "east", lambda s: east_spine and east_spine[0] <= s.y0 and s.y1 <= east_spine[1]
         and s.y0 >= keepout.y1, "in the east spine above the keep-out"),
        (re.compile(r"^(ring_.*|scan_.*|test_mode)$"), "north", lambda s: channel and channel[0] <= s.x0 and s.x1 <= channel[1],
         "over the channel"),
    )


def check_pin_sides(results, level, check, pins, die, rules):
    placed = {side: 0 for _, side, _, _ in rules}
    wrong = {side: [] for _, side, _, _ in rules}
    unmatched = []
    for name, shapes in sorted(pins.items()):
        rule = next((rule for rule in rules if rule[0].match(name)), None)
        if rule is None or not shapes:
            unmatched.append(f"{name} has {'no side rule' if rule is None else 'no pin shape'}")
            continue
        _, side, where, _ = rule
        edge_of = {"west": lambda s: abs(s.x0 - die.x0) < 1e-3, "east": lambda s: abs(s.x1 - die.x1) < 1e-3,
                   "north": lambda s: abs(s.y1 - die.y1) < 1e-3}[side]
        bad = [shape for shape in shapes if not (edge_of(shape) and where(shape))]
        if bad:
            wrong[side].append(f"{name} at {bad[0]}")
        else:
            placed[side] += 1
    for _, side, _, text in rules:
        results.item(level, check, not wrong[side] and placed[side] > 0,
                     f"{placed[side]} pins on the {side} edge {text}, {len(wrong[side])} off"
                     + (f", first {wrong[side][0]}" if wrong[side] else ""))
    results.item(level, check, not unmatched, f"{len(unmatched)} pins without a side"
                 + (f", first {unmatched[0]}" if unmatched else ""))


# -----------------------------------------------------------------------------
# Top abstract
# -----------------------------------------------------------------------------

def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def clip_to_box(points, box):
    # Sutherland-Hodgman against each side of the box
    edges = ((lambda p: p[0] >= box.x0, lambda a, b: (box.x0, a[1] + (b[1] - a[1]) * (box.x0 - a[0]) / (b[0] - a[0]))),
             (lambda p: p[0] <= box.x1, lambda a, b: (box.x1, a[1] + (b[1] - a[1]) * (box.x1 - a[0]) / (b[0] - a[0]))),
             (lambda p: p[1] >= box.y0, lambda a, b: (a[0] + (b[0] - a[0]) * (box.y0 - a[1]) / (b[1] - a[1]), box.y0)),
             (lambda p: p[1] <= box.y1, lambda a, b: (a[0] + (b[0] - a[0]) * (box.y1 - a[1]) / (b[1] - a[1]), box.y1)))
    for inside, cross in edges:
        clipped = []
        for i, current in enumerate(points):
            previous = points[i - 1]
            if inside(current):
                if not inside(previous):
                    clipped.append(cross(previous, current))
                clipped.append(current)
            elif inside(previous):
                clipped.append(cross(previous, current))
        points = clipped
        if not points:
            break
    return points


def covered_area(shapes, box):
    """Area of box that the union of the rectilinear shapes covers"""
    rects = []
    for points in shapes:
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        if len(points) != 4 or len(xs) != 2 or len(ys) != 2:
            # Rectilinear polygon: slice it into rectangles along its own x and y
            for x0, x1 in zip(xs, xs[1:]):
                for y0, y1 in zip(ys, ys[1:]):
                    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
                    if polygon_area(clip_to_box(points, Box(x0, y0, x1, y1))) > 1e-6 and \
                            contains(points, centre):
                        rects.append(Box(x0, y0, x1, y1))
        else:
            rects.append(Box(xs[0], ys[0], xs[1], ys[1]))
    xs = sorted({r.x0 for r in rects} | {r.x1 for r in rects} | {box.x0, box.x1})
    ys = sorted({r.y0 for r in rects} | {r.y1 for r in rects} | {box.y0, box.y1})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cell = Box(x0, y0, x1, y1)
            if cell.intersection_area(box) > 0 and any(r.x0 <= x0 and x1 <= r.x1 and r.y0 <= y0 and y1 <= r.y1
                                                       for r in rects):
                area += cell.intersection_area(box)
    return area


def contains(points, point):
    x, y = point
    inside = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def read_lef_macro(path):
    """Size, pin shapes and obstruction shapes of the one macro in a LEF file"""
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    uses = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "USE" and pin is not None:
            uses[pin] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [float(v) for v in words[1:] if v not in ("MASK",)]
            if words[0] == "RECT":
                x0, y0, x1, y1 = values[:4]
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            else:
                points = list(zip(values[0::2], values[1::2]))
            if in_obs:
                obstructions.append((layer, points, number))
            elif pin is not None:
                pins[pin].append((layer, points, number))
            else:
                raise ValueError(f"{path}:{number}: shape outside a pin or OBS")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions, uses


def check_top_lef(results, path, die, keepout, sides):
    level = "phlox_top"
    check = "abstract"
    if not path or not Path(path).is_file():
        results.item(level, check, False, f"top LEF {path} is missing")
        return
    size, pins, obstructions, uses = read_lef_macro(path)
    results.item(level, check, abs(size[0] - (die.x1 - die.x0)) < 1e-3 and abs(size[1] - (die.y1 - die.y0)) < 1e-3,
                 f"{path}: size {size[0]:.2f} x {size[1]:.2f} um, die {die.x1 - die.x0:.2f} x {die.y1 - die.y0:.2f}")

    # Nothing of the macro in the keep-out, the outline polygon included
    inside = []
    for name, shapes in [(f"pin {pin}", shapes) for pin, shapes in pins.items()] + [("OBS", obstructions)]:
        for layer, points, number in shapes:
            if polygon_area(clip_to_box(points, keepout)) > 1e-6:
                inside.append(f"{name} on {layer} (line {number})")
    results.item(level, check, not inside, f"{len(inside)} shapes in the keep-out {keepout}"
                 + (f", first {inside[0]}" if inside else ""))

    # The rest of the die obstructed on every layer that the top draws
    layers = {layer for layer, _, _ in obstructions if layer != "OVERLAP"}
    supply_layers = {layer for pin, shapes in pins.items() if uses.get(pin) in ("POWER", "GROUND")
                     for layer, _, _ in shapes}
    uncovered = []
    die_area = (die.x1 - die.x0) * (die.y1 - die.y0) - keepout.area
    for layer in sorted(layers | supply_layers | {"OVERLAP"}):
        shapes = [points for shape_layer, points, _ in obstructions if shape_layer == layer]
        covered = covered_area(shapes, die) - covered_area(shapes, keepout)
        if covered < die_area - 1e-3:
            uncovered.append(f"{layer} {covered:.0f} of {die_area:.0f} um2")
    results.item(level, check, layers and not uncovered,
                 f"die less the keep-out obstructed on {', '.join(sorted(layers)) or 'no layer'}, "
                 f"and given as the OVERLAP outline"
                 + (f", short: {uncovered[0]}" if uncovered else ""))

    # Signal pins on their edges
    signal = {pin: [Box(min(x for x, _ in points), min(y for _, y in points),
                        max(x for x, _ in points), max(y for _, y in points)) for _, points, _ in shapes]
              for pin, shapes in pins.items() if uses.get(pin) not in ("POWER", "GROUND")}
    check_pin_sides(results, level, "abstract pins", signal, die, sides)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--part-db", required=True)
    parser.add_argument("--part-config", required=True)
    parser.add_argument("--top-lef", required=True, help="the top's abstract as handed off")
    parser.add_argument("--util-fails", action="store_true",
                        help="count a utilization miss as a failure")
    args = parser.parse_args()

    results = Results(args.util_fails)
    for path in (args.top_db, args.top_config, args.part_db, args.part_config):
        if not Path(path).is_file():
            print(f"FAIL  {path} is missing")
            sys.exit(1)
    try:
        check_partition(results, args.part_db, read_config(args.part_config))
        die, keepout, sides = check_top(results, args.top_db, read_config(args.top_config))
        check_top_lef(results, args.top_lef, die, keepout, sides)
    except Exception:
        traceback.print_exc()
        print("FAIL  the check stopped before its end")
        sys.exit(1)
    print(f"{'FAIL' if results.failed else 'PASS'}  {results.failed} failed")
    sys.exit(1 if results.failed else 0)


main()
