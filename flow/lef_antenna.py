#!/usr/bin/env python3
# =============================================================================
# lef_antenna.py
# Antenna figures for a level's abstract LEF
# =============================================================================
#
# Run as: openroad -python -exit -no_init flow/lef_antenna.py --db LEVEL.odb
#         --lef ABSTRACT.lef --out ANTENNA.lef [--macro-lef BLOCK.lef ...]

import argparse
import os
import re
import sys
import tempfile
import traceback
from pathlib import Path

import odb

# -----------------------------------------------------------------------------
# Wire opcodes (odb dbWireOpcode.h)
# -----------------------------------------------------------------------------

OP_PATH, OP_SHORT, OP_JUNCTION, OP_RULE, OP_X, OP_Y, OP_COLINEAR = range(7)
OP_VIA, OP_TECH_VIA, OP_ITERM, OP_BTERM, OP_OPERAND, OP_PROPERTY = range(7, 13)
OP_VWIRE, OP_RECT, OP_NOP, OP_COLOR, OP_VIA_COLOR = range(13, 18)
OP_MASK = 0x1F
FLAG_HIGH = 0x80

SKIPPED_OPS = (OP_ITERM, OP_BTERM, OP_OPERAND, OP_PROPERTY, OP_NOP, OP_COLOR, OP_VIA_COLOR)


class Failure(Exception):
    pass


def layer_number(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        raise Failure(f"layer {name} is not in the technology")
    return layer.getNumber()


# -----------------------------------------------------------------------------
# Routed shapes
# -----------------------------------------------------------------------------

def segment(prev, prev_ext, cur, cur_ext, half_width, default_ext):
    (x0, y0), (x1, y1) = prev, cur
    start = default_ext if prev_ext is None else prev_ext
    end = default_ext if cur_ext is None else cur_ext
    if x0 == x1 and y0 == y1:
        return (x0 - half_width, y0 - half_width, x0 + half_width, y0 + half_width)
    if x0 == x1:
        low, high = (y0 - start, y1 + end) if y1 > y0 else (y1 - end, y0 + start)
        return (x0 - half_width, low, x0 + half_width, high)
    if y0 == y1:
        low, high = (x0 - start, x1 + end) if x1 > x0 else (x1 - end, x0 + start)
        return (low, y0 - half_width, high, y0 + half_width)
    raise Failure(f"diagonal wire segment {prev} to {cur}")


def junction_point(tech, block, opcodes, data, index):
    x = y = layer = None
    while x is None or y is None or layer is None:
        if index < 0:
            raise Failure("wire junction without a point")
        code = opcodes[index] & OP_MASK
        if code in (OP_PATH, OP_SHORT) and layer is None:
            layer = odb.dbTechLayer_getTechLayer(tech, data[index])
        elif code == OP_JUNCTION:
            index = data[index]
            continue
        elif code == OP_X and x is None:
            x = data[index]
        elif code == OP_Y and y is None:
            y = data[index]
        elif code in (OP_VIA, OP_TECH_VIA) and layer is None:
            via = via_of(tech, block, code, data[index])
            layer = via.getTopLayer() if opcodes[index] & FLAG_HIGH else via.getBottomLayer()
        index -= 1
    return x, y, layer


def via_of(tech, block, code, operand):
    if code == OP_VIA:
        return odb.dbVia_getVia(block, operand)
    return odb.dbTechVia_getTechVia(tech, operand)


def half_width_on(layer, moving_x, has_rule, rule_half):
    # Same widths as odb's dbWireShapeItr, including its wrong-way width
    if has_rule:
        return rule_half
    wrong_way = "VERTICAL" if moving_x else "HORIZONTAL"
    if layer.getDirection() == wrong_way:
        return layer.getWrongWayWidth() // 2
    return rule_half


def wire_shapes(wire, tech, block):
    # The Python binding has no dbWireShapeItr, and its dbWireDecoder cannot
    # return a patch's offsets, so the opcodes are walked here as
    # dbWireShapeItr walks them. The shapes are then those the checker builds.
    count = wire.length()
    opcodes = [wire.getOpcode(index) for index in range(count)]
    data = [wire.getData(index) for index in range(count)]
    shapes = []
    layer = None
    prev = (0, 0)
    prev_ext = None
    half = 0
    has_rule = False
    points = 0
    index = 0
    while index < count:
        opcode = opcodes[index]
        operand = data[index]
        index += 1
        code = opcode & OP_MASK

        if code in (OP_PATH, OP_SHORT, OP_VWIRE):
            layer = odb.dbTechLayer_getTechLayer(tech, operand)
            points = 0
            half = layer.getWidth() >> 1

        elif code == OP_JUNCTION:
            x, y, layer = junction_point(tech, block, opcodes, data, operand)
            prev = (x, y)
            prev_ext = None
            points = 0
            half = layer.getWidth() >> 1

        elif code == OP_RULE:
            owner = block if opcode & FLAG_HIGH else tech
            half = odb.dbTechLayerRule_getTechLayerRule(owner, operand).getWidth() >> 1
            has_rule = True

        elif code == OP_X:
            if points == 0:
                opcode = opcodes[index]
                cur = (operand, data[index])
                index += 1
            else:
                cur = (operand, prev[1])
            cur_ext = None
            if opcode & FLAG_HIGH:
                cur_ext = data[index]
                index += 1
            points += 1
            if points > 1:
                width = half_width_on(layer, True, has_rule, half)
                shapes.append((layer, segment(prev, prev_ext, cur, cur_ext, width, half)))
            prev, prev_ext = cur, cur_ext

        elif code == OP_Y:
            if points == 0:
                raise Failure("wire point without a start")
            points += 1
            cur = (prev[0], operand)
            cur_ext = None
            if opcode & FLAG_HIGH:
                cur_ext = data[index]
                index += 1
            width = half_width_on(layer, False, has_rule, half)
            shapes.append((layer, segment(prev, prev_ext, cur, cur_ext, width, half)))
            prev, prev_ext = cur, cur_ext

        elif code == OP_COLINEAR:
            points += 1
            if opcode & FLAG_HIGH:
                prev_ext = operand
            elif prev_ext is not None:
                prev_ext = None
            elif points > 1:
                shapes.append((layer, segment(prev, prev_ext, prev, None, half, half)))

        elif code in (OP_VIA, OP_TECH_VIA):
            via = via_of(tech, block, code, operand)
            layer = via.getTopLayer() if opcode & FLAG_HIGH else via.getBottomLayer()
            if not has_rule:
                half = layer.getWidth() >> 1
            prev_ext = None
            for box in via.getBoxes():
                shapes.append((box.getTechLayer(), (prev[0] + box.xMin(), prev[1] + box.yMin(),
                                                    prev[0] + box.xMax(), prev[1] + box.yMax())))

        elif code == OP_RECT:
            x0, y0, x1, y1 = operand, data[index], data[index + 1], data[index + 2]
            index += 3
            shapes.append((layer, (prev[0] + min(x0, x1), prev[1] + min(y0, y1),
                                   prev[0] + max(x0, x1), prev[1] + max(y0, y1))))

        elif code not in SKIPPED_OPS:
            raise Failure(f"unknown wire opcode {code}")

    return shapes


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# -----------------------------------------------------------------------------
# Pin figures of macros
# -----------------------------------------------------------------------------

class PinFigures:
    def __init__(self):
        self.gate = 0.0
        self.diff = 0.0
        self.metal = {}
        self.cut = {}


def read_macro_lef(path):
    # One statement a line, as tools write LEF. Gate areas count only in the
    # default oxide model (OXIDE1), which is the one the checker reads.
    macros = {}
    macro = pin = None
    macro_name = pin_name = None
    oxide = "OXIDE1"
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO" and len(words) == 2:
            macro_name = words[1]
            macro = macros.setdefault(macro_name, {})
        elif keyword == "PIN" and macro is not None and len(words) == 2:
            pin_name = words[1]
            pin = macro.setdefault(pin_name, PinFigures())
            oxide = "OXIDE1"
        elif keyword == "END" and len(words) == 2 and pin is not None and words[1] == pin_name:
            pin = None
        elif keyword == "END" and len(words) == 2 and macro is not None and words[1] == macro_name:
            macro = None
        elif pin is None:
            continue
        elif keyword == "ANTENNAMODEL":
            oxide = words[1]
        elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA",
                         "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
            value = float(words[1])
            layer = words[3] if len(words) >= 4 and words[2] == "LAYER" else None
            if layer is None and "PARTIAL" in keyword:
                raise Failure(f"{path}: {macro_name}/{pin_name} gives {keyword} without a layer")
            if keyword == "ANTENNAGATEAREA" and oxide == "OXIDE1":
                pin.gate = max(pin.gate, value)
            elif keyword == "ANTENNADIFFAREA":
                pin.diff = max(pin.diff, value)
            elif keyword == "ANTENNAPARTIALMETALAREA":
                pin.metal[layer] = value
            elif keyword == "ANTENNAPARTIALCUTAREA":
                pin.cut[layer] = value
    return macros


def database_figures(mterm):
    # Largest entry over layers, as the checker takes it
    figures = PinFigures()
    figures.diff = max((area for area, _ in mterm.getDiffArea()), default=0.0)
    if mterm.hasDefaultAntennaModel():
        model = mterm.getDefaultAntennaModel()
        figures.gate = max((area for area, _ in model.getGateArea()), default=0.0)
    return figures


# -----------------------------------------------------------------------------
# Net figures
# -----------------------------------------------------------------------------

class NetFigures:
    def __init__(self, gate, diff, metal, cut):
        self.gate = gate
        self.diff = diff
        self.metal = metal
        self.cut = cut


def pin_figures(iterm, macros):
    master = iterm.getInst().getMaster()
    pin = macros.get(master.getName(), {}).get(iterm.getMTerm().getName())
    if pin is not None:
        return pin
    if master.isBlock():
        raise Failure(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is a pin of "
                      f"macro {master.getName()}, whose LEF must be given with --macro-lef")
    return database_figures(iterm.getMTerm())


def net_figures(net, tech, block, macros):
    iterms = sorted(net.getITerms(), key=lambda item: (item.getInst().getName(), item.getMTerm().getName()))
    if not iterms:
        return None

    gate = diff = 0.0
    partial_metal = {}
    partial_cut = {}
    for iterm in iterms:
        figures = pin_figures(iterm, macros)
        gate += figures.gate
        diff += figures.diff
        for layer, value in figures.metal.items():
            partial_metal[layer] = partial_metal.get(layer, 0.0) + value
        for layer, value in figures.cut.items():
            partial_cut[layer] = partial_cut.get(layer, 0.0) + value

    # Routed metal and cuts of the net, with the block's own pin shapes.
    # Every shape on a layer counts, also a piece that joins the pin only
    # through a higher layer, so a partial area can be larger than the metal
    # that is on the pin while that layer is etched, never smaller.
    drawn = {}
    if net.getWire() is not None:
        for layer, rect in wire_shapes(net.getWire(), tech, block):
            drawn.setdefault(layer.getName(), []).append(rect)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                drawn.setdefault(box.getTechLayer().getName(), []).append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Cell pin shapes cut out, as the checker does
    pins = {}
    for iterm in iterms:
        for layer, rect in iterm.getGeometries():
            pins.setdefault(layer.getName(), []).append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    dbu_area = block.getDbUnitsPerMicron() ** 2
    metal = {}
    cut = {}
    for name, rects in drawn.items():
        layer = tech.findLayer(name)
        covered = pins.get(name, [])
        area = (union_area(rects + covered) - union_area(covered)) / dbu_area
        if layer.getType() == "ROUTING":
            metal[name] = area
        elif layer.getType() == "CUT":
            cut[name] = area

    # Metal inside macros on the net
    for name, value in partial_metal.items():
        metal[name] = metal.get(name, 0.0) + value
    for name, value in partial_cut.items():
        cut[name] = cut.get(name, 0.0) + value

    return NetFigures(gate, diff, metal, cut)


# -----------------------------------------------------------------------------
# LEF text
# -----------------------------------------------------------------------------

def number(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def antenna_lines(figures, pin_layer, tech):
    # Gate and diffusion areas are given on the pin's lowest layer, where a
    # wire of the level above first reaches them
    order = lambda name: layer_number(tech, name)
    lines = []
    for name in sorted(figures.metal, key=order):
        if figures.metal[name] > 0:
            lines.append(f"    ANTENNAPARTIALMETALAREA {number(figures.metal[name])} LAYER {name} ;")
    for name in sorted(figures.cut, key=order):
        if figures.cut[name] > 0:
            lines.append(f"    ANTENNAPARTIALCUTAREA {number(figures.cut[name])} LAYER {name} ;")
    if figures.diff > 0:
        lines.append(f"    ANTENNADIFFAREA {number(figures.diff)} LAYER {pin_layer} ;")
    if figures.gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {number(figures.gate)} LAYER {pin_layer} ;")
    return lines


def split_pins(lines):
    pins = {}
    current = None
    for index, line in enumerate(lines):
        start = re.match(r"^  PIN (\S+)\s*$", line)
        if start:
            current = start.group(1)
            if current in pins:
                raise Failure(f"pin {current} appears twice in the LEF")
            pins[current] = {"port": None, "use": None, "layers": []}
            continue
        if current is None:
            continue
        pin = pins[current]
        if re.match(rf"^  END {re.escape(current)}\s*$", line):
            current = None
        elif re.match(r"^\s+ANTENNA", line):
            raise Failure(f"pin {current} already carries antenna figures")
        elif re.match(r"^\s+USE (\S+)", line) and pin["port"] is None:
            pin["use"] = line.split()[1]
        elif re.match(r"^\s+PORT\s*$", line) and pin["port"] is None:
            pin["port"] = index
        elif re.match(r"^\s+LAYER (\S+)", line):
            pin["layers"].append(line.split()[1])
    if current is not None:
        raise Failure(f"pin {current} has no END")
    return pins


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def generate(args):
    db = odb.dbDatabase.create()
    if not Path(args.db).is_file():
        raise Failure(f"no database {args.db}")
    odb.read_db(db, args.db)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failure(f"{args.db} holds no design")
    block = chip.getBlock()
    tech = db.getTech()

    # Inputs
    macros = {}
    for path in args.macro_lef:
        macros.update(read_macro_lef(path))

    lines = Path(args.lef).read_text().splitlines()
    macro_names = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if macro_names != [block.getName()]:
        raise Failure(f"{args.lef} describes {macro_names}, not {block.getName()}")
    pins = split_pins(lines)

    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
    missing = sorted(set(bterms) - set(pins))
    if missing:
        raise Failure(f"{len(missing)} block pins are not in the LEF, first {missing[0]}")

    # Figures by pin
    inserts = {}
    power = 0
    bare = []
    for name in sorted(pins):
        pin = pins[name]
        bterm = bterms.get(name)
        if bterm is None:
            raise Failure(f"LEF pin {name} is not a pin of {block.getName()}")
        if pin["port"] is None or not pin["layers"]:
            raise Failure(f"LEF pin {name} has no port shapes")
        net = bterm.getNet()
        if pin["use"] in ("POWER", "GROUND") or (net is not None and net.getSigType() in ("POWER", "GROUND")):
            power += 1
            continue
        figures = net_figures(net, tech, block, macros) if net is not None else None
        if figures is None:
            bare.append(name)
            continue
        pin_layer = min(pin["layers"], key=lambda layer: layer_number(tech, layer))
        inserts[pin["port"]] = antenna_lines(figures, pin_layer, tech)

    # LEF text with the figures ahead of each pin's PORT
    output = [f"# Generated by flow/lef_antenna.py from {Path(args.lef).name} and {Path(args.db).name}"]
    for index, line in enumerate(lines):
        output.extend(inserts.get(index, []))
        output.append(line)

    # The file appears whole or not at all
    target = Path(args.out)
    handle, temporary = tempfile.mkstemp(prefix=target.name + ".", dir=target.parent)
    try:
        with os.fdopen(handle, "w") as stream:
            stream.write("\n".join(output) + "\n")
        umask = os.umask(0)
        os.umask(umask)
        os.chmod(temporary, 0o666 & ~umask)
        os.replace(temporary, target)
    except BaseException:
        os.unlink(temporary)
        raise

    written = sum(1 for pin_lines in inserts.values() if pin_lines)
    print(f"{block.getName()}: {written} signal pins with antenna figures, "
          f"{len(inserts) - written} with cells but no figure, {len(bare)} without a cell behind them, "
          f"{power} power pins")
    for name in bare:
        print(f"  no cell behind {name}")
    print(f"wrote {target}")


def main():
    parser = argparse.ArgumentParser(description="Add antenna figures to an abstract LEF")
    parser.add_argument("--db", required=True, help="final database of the level")
    parser.add_argument("--lef", required=True, help="abstract LEF of the level")
    parser.add_argument("--out", required=True, help="LEF to write")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF whose pin figures replace the database's for its macros")
    args = parser.parse_args()
    try:
        generate(args)
    except Failure as error:
        print(f"lef_antenna: {error}", file=sys.stderr)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        sys.exit(1)


if __name__ == "__main__":
    main()
