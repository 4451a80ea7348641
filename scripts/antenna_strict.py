#!/usr/bin/env python3
# =============================================================================
# antenna_strict.py
# Antenna check of a GDS with the kit's antenna deck read strictly
# =============================================================================
#
# The kit's antenna deck counts any diffusion that the finished net reaches
# as a protection diode, so a net whose driver joins it only on a higher
# metal passes however much lower metal charges its gates. The sign-off
# command's antenna check reads the routed database, where a partition is
# an abstract, so nets across a partition's edge are judged there only on
# the figures in the abstract. This check reads the flat GDS with a copy of
# the kit's deck, written at run time outside the repository, in which a
# layer's metal counts unless a diffusion of more than 0.16 um2 is joined to
# the gate by that layer or a lower one, and every ratio is held to the
# no-diode limits (Ant.b 200 for metal, Ant.d 20 for vias).
#
# Any marker of rules Ant.a to Ant.i fails the check. A report that cannot
# be read, a deck that no longer takes the changes, or a run that stops
# fails too.
#
# --selftest writes two one-net layouts, one with 40 um2 of Metal2 on a
# 0.065 um2 gate and no diode, one with a diode added on Metal2, and fails
# unless the first fails and the second passes.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Each change to the kit's deck, with the number of places it must change
CHANGES = [
    # the diode flag of the finished net is never set
    (re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), "0", 1),
    # each layer's net also reads its diffusion ...
    (re.compile(r"\{ var =>"), '{ "d" => diode, var =>', 1),
    # ... and its metal counts unless that diffusion is a diode's size
    (re.compile(r"area\(#\{var\}\)"), r"area(d) > 0.16 ? 0 : \g<0>", 1),
]


def fail(message):
    print(f"ANTENNA_STRICT: FAIL {message}")
    sys.exit(1)


def write_deck(pdk_root, work):
    deck_dir = os.path.join(pdk_root, DECK_DIR)
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    text = open(source).read()
    for pattern, replacement, count in CHANGES:
        text, made = pattern.subn(replacement, text)
        if made != count:
            fail(f"the deck took {made} changes of '{pattern.pattern}', not {count}")
    # The deck finds its rule values beside itself
    text, made = re.subn(r"(?m)^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{deck_dir}'", text)
    if made != 1:
        fail(f"the deck's script_dir was set in {made} places, not 1")
    deck = os.path.join(work, "antenna_strict.drc")
    with open(deck, "w") as stream:
        stream.write(text)
    return deck


def run_deck(deck, gds, topcell, work, threads, timeout):
    report = os.path.join(work, "antenna_strict.lyrdb")
    log = os.path.join(work, "antenna_strict.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}",
               "-rd", "run_mode=deep"]
    print("ANTENNA_STRICT: " + " ".join(command))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"klayout did not end within {timeout} s")
    with open(os.path.join(work, "antenna_strict.stdout"), "w") as stream:
        stream.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"klayout ended with status {result.returncode}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")
    return report, result.stdout


def read_report(report):
    """Categories of the report with their items' first values."""
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} does not parse: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {report} has no categories or items section")
    names = [category.findtext("name") for category in categories.iter("category")]
    found = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        found.setdefault(category, []).append(values)
    return names, found


# The cumulative ratio that each layer rule judges
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
          "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
          "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def describe(rule, values):
    """The gate's box and the ratio that the rule judged, from a marker's values."""
    gate = "gate ?"
    ratios = {}
    for value in values:
        value = value.strip()
        polygon = re.match(r"polygon: \((.*)\)$", value)
        if polygon:
            points = [tuple(float(c) for c in point.split(",")) for point in polygon.group(1).split(";")]
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            gate = f"gate ({min(xs):.3f} {min(ys):.3f}) ({max(xs):.3f} {max(ys):.3f})"
        pair = re.match(r"\[#(\w+)\] float: (\S+)$", value)
        if pair:
            ratios[pair.group(1)] = float(pair.group(2))
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    key = RATIOS.get(layer)
    if key and key in ratios:
        return f"{gate}  {key} {ratios[key]:.1f}"
    return f"{gate}  " + " ".join(f"{k} {v:.1f}" for k, v in sorted(ratios.items()))


def check(gds, topcell, work, threads, timeout, pdk_root):
    # klayout reads paths from the GDS's folder
    gds = os.path.abspath(gds)
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    deck = write_deck(pdk_root, work)
    report, stdout = run_deck(deck, gds, topcell, work, threads, timeout)
    names, found = read_report(report)
    expected = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
    missing = expected - set(names)
    if missing:
        fail(f"report {report} lacks the rules {', '.join(sorted(missing))}")
    metal_rules = [name for name in names if re.match(r"Ant\.[bdef]_", name)]
    if len(metal_rules) != 4 * 7 - 2:
        fail(f"report {report} names {len(metal_rules)} layer rules of Ant.b/d/e/f, not 26")
    markers = 0
    print(f"ANTENNA_STRICT: {gds} ({topcell}), {len(names)} rules read")
    for name in names:
        items = found.get(name, [])
        markers += len(items)
        if items:
            print(f"  {name:<16} {len(items):6d} markers")
            for values in items[:20]:
                print("      " + describe(name, values))
            if len(items) > 20:
                print(f"      ... {len(items) - 20} more")
    unknown = set(found) - set(names)
    if unknown:
        fail(f"items of unlisted categories {', '.join(sorted(unknown))}")
    if markers:
        print(f"ANTENNA_STRICT: FAIL {markers} markers")
        return False
    print("ANTENNA_STRICT: PASS 0 markers")
    return True


def write_sample(path, with_diode):
    """One gate whose poly reaches a 100 x 0.4 um Metal2 line."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_sample")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(layer, 0)
        cell.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))

    activ, gatpoly, cont, metal1, via1, metal2 = 1, 5, 6, 8, 19, 10
    # transistor: 0.13 x 0.5 um of gate, its source and drain left open
    box(activ, 0.0, 0.0, 1.0, 0.5)
    box(gatpoly, 0.435, -0.3, 0.565, 1.4)
    # poly pad on field, contact, Metal1, Via1 and the long Metal2 line
    box(gatpoly, 0.3, 1.0, 0.7, 1.4)
    box(cont, 0.42, 1.12, 0.58, 1.28)
    box(metal1, 0.3, 1.0, 0.7, 1.4)
    box(via1, 0.405, 1.105, 0.595, 1.295)
    box(metal2, 0.3, 1.0, 100.3, 1.4)
    if with_diode:
        # 1 um2 of n diffusion joined from the Metal2 line
        box(activ, 50.0, 3.0, 51.0, 4.0)
        box(cont, 50.42, 3.42, 50.58, 3.58)
        box(metal1, 50.3, 3.3, 50.7, 3.7)
        box(via1, 50.405, 3.405, 50.595, 3.595)
        box(metal2, 50.3, 1.0, 50.7, 3.7)
    layout.write(path)


def selftest(work, threads, timeout, pdk_root):
    os.makedirs(work, exist_ok=True)
    results = {}
    for name, with_diode in (("no_diode", False), ("diode", True)):
        gds = os.path.join(work, f"sample_{name}.gds")
        write_sample(gds, with_diode)
        print(f"ANTENNA_STRICT: selftest sample {name}")
        results[name] = check(gds, "antenna_sample", os.path.join(work, name), threads, timeout, pdk_root)
    if results["no_diode"]:
        fail("selftest: the sample without a diode passed")
    if not results["diode"]:
        fail("selftest: the sample with a diode failed")
    print("ANTENNA_STRICT: PASS selftest (no diode fails, diode passes)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default="build/phlox_top/6_final_flat.gds")
    parser.add_argument("--top", default="phlox_top", help="top cell of the GDS")
    parser.add_argument("--work", default="build/antenna_strict")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for klayout")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    if args.selftest:
        selftest(os.path.join(args.work, "selftest"), args.threads, args.timeout, pdk_root)
        return
    if not check(args.gds, args.top, args.work, args.threads, args.timeout, pdk_root):
        sys.exit(1)


if __name__ == "__main__":
    main()
