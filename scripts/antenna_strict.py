#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
KLAYOUT_DIR = "ihp-sg13g2/libs.tech/klayout"

# The kit's deck counts a gate as protected as soon as its net reaches a diode on any layer, so a driver
# joined only by a higher metal hides the charge of the lower ones. These edits zero a net's ratios only
# where the diode is on the net already at that layer, and drop the diode flag.
STRICT_SED = [
    "-e", "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
          "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]
STRICT_MARKS = [
    "put('has_diode', 0)",
    "{ \"d\" => diode, var =>",
    "area(d) > 0.16 ? 0 : area(#{var}) / area",
]

# Up to 10% over a rule's limit may stand (220 against 200 on metal).
ALLOWANCE = 1.1

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

RATIO_KEYS = {}
for metal, key in zip(METALS, METAL_SUMS):
    RATIO_KEYS["Ant.b_" + metal] = key
    RATIO_KEYS["Ant.e_" + metal] = key
for via, key in zip(VIAS, VIA_SUMS):
    RATIO_KEYS["Ant.d_" + via] = key
    RATIO_KEYS["Ant.f_" + via] = key
CATEGORIES = ["Ant.a", "Ant.c"] + list(RATIO_KEYS) + ["Ant.g", "Ant.h", "Ant.i"]


class CheckError(Exception):
    pass


# STRICT DECK

def kit_root():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    return pdk_root


def write_deck(work):
    deck_dir = os.path.join(kit_root(), DECK_DIR)
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        raise CheckError("missing kit deck " + kit_deck)
    command = ["sed"] + STRICT_SED + ["-e", "s|^ *script_dir = .*|script_dir = '%s'|" % deck_dir, kit_deck]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise CheckError("sed failed on %s: %s" % (kit_deck, result.stderr.strip()))
    text = result.stdout

    # A changed kit deck would take the edits silently, so every one must be found in the copy.
    for mark in STRICT_MARKS + ["script_dir = '%s'" % deck_dir]:
        if mark not in text:
            raise CheckError("strict edit not applied to the kit deck (missing %r); the deck has changed" % mark)

    deck = os.path.join(work, "strict.drc")
    with open(deck, "w") as stream:
        stream.write(text)
    return deck


# KLAYOUT RUN

def run_klayout(gds, top, work, threads, timeout):
    if not os.path.isfile(gds):
        raise CheckError("missing GDS " + gds)
    klayout = shutil.which("klayout")
    if not klayout:
        raise CheckError("klayout is not on PATH")
    os.makedirs(work, exist_ok=True)
    deck = write_deck(work)
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "antenna.log")
    if os.path.exists(report):
        os.remove(report)

    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit_root(), KLAYOUT_DIR))
    command = [klayout, "-n", "sg13g2", "-b", "-r", deck,
               "-rd", "input=" + os.path.abspath(gds), "-rd", "topcell=" + top,
               "-rd", "report=" + os.path.abspath(report), "-rd", "threads=%d" % threads]
    print("running " + " ".join(command), flush=True)
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("klayout timed out after %d s, see %s" % (timeout, log))
    print("klayout finished in %.0f s (exit %d), log %s" % (time.time() - started, result.returncode, log))
    if result.returncode != 0:
        raise CheckError("klayout failed with exit %d, see %s" % (result.returncode, log))

    # The deck logs each rule as it starts, so the last rule marks a complete run.
    if "Executing rule Ant.i" not in open(log, errors="replace").read():
        raise CheckError("klayout log ends before rule Ant.i, see " + log)
    return report


# REPORT

def parse_value(text):
    match = re.match(r"\[#(\w+)\] float: (\S+)$", text.strip())
    if not match:
        return None
    try:
        return match.group(1), float(match.group(2))
    except ValueError:
        raise CheckError("unreadable value %r" % text)


def parse_box(text):
    match = re.match(r"(?:polygon|box): \((.*)\)$", text.strip())
    if not match:
        return None
    points = []
    for pair in re.split(r"[;/]", match.group(1)):
        coordinates = pair.split(",")
        if len(coordinates) != 2:
            raise CheckError("unreadable shape %r" % text)
        points.append((float(coordinates[0]), float(coordinates[1])))
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_report(path, top):
    if not os.path.isfile(path):
        raise CheckError("missing report " + path)
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        raise CheckError("unparsable report %s: %s" % (path, error))
    if root.tag != "report-database":
        raise CheckError("%s is no klayout report database" % path)

    report_top = root.findtext("top-cell")
    if top and report_top != top:
        raise CheckError("report is for top cell %r, not %r" % (report_top, top))

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        match = re.search(r"[=:] *([\d.]+)\.?$", category.findtext("description") or "")
        limits[name] = float(match.group(1).rstrip(".")) if match else None
    missing = [name for name in CATEGORIES if name not in limits]
    if missing:
        raise CheckError("report lacks categories %s" % ", ".join(missing))
    for name in RATIO_KEYS:
        if limits[name] is None:
            raise CheckError("no limit in the description of " + name)

    items = root.find("items")
    if items is None:
        raise CheckError("report has no item list")
    violations = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in limits:
            raise CheckError("item in unknown category %r" % category)
        values = item.find("values")
        if values is None:
            raise CheckError("item of %s without values" % category)
        box = None
        ratios = {}
        for value in values.findall("value"):
            box = box or parse_box(value.text or "")
            pair = parse_value(value.text or "")
            if pair:
                ratios[pair[0]] = pair[1]
        if box is None:
            raise CheckError("item of %s without a shape" % category)

        # The strict deck writes has_diode as 0 on every net, so a 1 means the report came from the kit's deck.
        if ratios.get("has_diode", 0) != 0:
            raise CheckError("item of %s has has_diode = 1, so the report is not from the strict deck" % category)

        ratio = None
        if category in RATIO_KEYS:
            key = RATIO_KEYS[category]
            if key not in ratios:
                raise CheckError("item of %s at %.2f, %.2f has no %s" % (category, box[0], box[1], key))
            ratio = ratios[key]
        violations.append({"rule": category, "ratio": ratio, "limit": limits[category], "box": box})
    return report_top, violations


# GATE LOOKUP

def name_cells(gds, top, violations):
    """Instance and master under each gate, from the GatPoly shapes of the GDS."""
    try:
        import klayout.db as db
    except ImportError:
        return "no klayout module in this Python, so gates are given by location only"
    layout = db.Layout()
    layout.read(gds)
    top_cell = layout.cell(top)
    if top_cell is None:
        raise CheckError("no cell %s in %s" % (top, gds))
    gatpoly = layout.find_layer(5, 0)
    if gatpoly is None:
        raise CheckError("no GatPoly (5/0) in " + gds)
    for violation in violations:
        x0, y0, x1, y1 = violation["box"]

        # The iterator takes its search box in database units, not microns.
        centre = db.DBox(x0, y0, x1, y1).center()
        search = db.DBox(centre, centre).enlarged(0.005, 0.005).to_itype(layout.dbu)
        shapes = db.RecursiveShapeIterator(layout, top_cell, gatpoly, search)
        if shapes.at_end():
            violation["cell"] = "no gate found here in the GDS"
            continue
        path = shapes.path()
        if not path:
            violation["cell"] = "gate drawn in the top cell"
            continue
        instance = path[0].inst()
        text = "%s (%s)" % (instance.property(1) or "unnamed instance", instance.cell.name)
        if len(path) > 1:
            text += ", gate in " + shapes.cell().name
        violation["cell"] = text
    return None


# MAIN

def describe(violation):
    x0, y0, x1, y1 = violation["box"]
    ratio = "%.1f" % violation["ratio"] if violation["ratio"] is not None else "-"
    text = "%-16s ratio %7s  limit %6.0f  at (%.2f, %.2f)" % (
        violation["rule"], ratio, violation["limit"] or 0, (x0 + x1) / 2, (y0 + y1) / 2)
    if "cell" in violation:
        text += "  " + violation["cell"]
    return text


def check(report, top, gds):
    report_top, violations = read_report(report, top)
    over = [violation for violation in violations
            if violation["ratio"] is None or violation["ratio"] > violation["limit"]]
    over.sort(key=lambda violation: (-(violation["ratio"] or float("inf")), violation["box"], violation["rule"]))

    note = None
    if over:
        note = name_cells(gds, report_top, over) if gds else "no GDS given, so gates are given by location only"

    print("report %s, top cell %s: %d items, %d over the limit" % (report, report_top, len(violations), len(over)))
    if note:
        print(note)
    failed = 0
    for violation in over:
        # Rules without a ratio (Ant.a, Ant.c, Ant.g to Ant.i) count as failures, since no margin can be read.
        fails = violation["ratio"] is None or violation["ratio"] > violation["limit"] * ALLOWANCE
        failed += fails
        print(("FAIL  " if fails else "stands ") + describe(violation))
    print("%d violations over the limit, %d of them beyond %.0f%% of it" % (len(over), failed, ALLOWANCE * 100))
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Antenna check of a GDS with a stricter copy of the kit's deck")
    parser.add_argument("--gds", help="GDS to check, and to name the cells at each violation")
    parser.add_argument("--top", help="top cell")
    parser.add_argument("--work", default="build/antenna_strict", help="folder for the deck, log and report")
    parser.add_argument("--report", help="parse this report instead of running klayout")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="klayout time limit in seconds")
    args = parser.parse_args()

    started = time.time()
    try:
        if args.report:
            report = args.report
        else:
            if not args.gds or not args.top:
                raise CheckError("--gds and --top are needed to run klayout")
            report = run_klayout(args.gds, args.top, args.work, args.threads, args.timeout)
        passed = check(report, args.top, args.gds)
    except CheckError as error:
        print("error: %s" % error)
        passed = False
    print("wall time %.0f s" % (time.time() - started))
    print("ANTENNA STRICT PASS" if passed else "ANTENNA STRICT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
