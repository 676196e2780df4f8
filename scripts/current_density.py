#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

LIMIT_SHARE = 0.70
BIN = 10000                       # spatial index bin, in database units
TOLERANCE = 1                     # database units between a solver node and its shape
VIA_REACH = 10000                 # database units from a via to its two solver nodes together
TECH_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "current_density"


class CheckError(Exception):
    pass


# TECHNOLOGY LEF
def read_tech(path):
    """Routing and cut layers in stack order, and each one's DC current limit in mA."""
    path = Path(os.path.expandvars(path))
    if not path.is_file():
        raise CheckError(f"no technology LEF at {path}")
    stack, kinds, limits = [], {}, {}
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif layer and words == ["END", layer]:
            if kinds.get(layer) in ("ROUTING", "CUT"):
                stack.append(layer)
            layer = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer and words[0] == "DCCURRENTDENSITY":
            # Only the single-value form is read; a width or cut-area table is refused rather than guessed.
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise CheckError(f"{path.name}:{number}: DCCURRENTDENSITY form not read: {line.strip()}")
            limits[layer] = float(words[2])
    if not stack:
        raise CheckError(f"{path.name} defines no routing or cut layer")
    between = {}
    for index, name in enumerate(stack):
        if kinds[name] == "CUT" and 0 < index < len(stack) - 1:
            below, above = stack[index - 1], stack[index + 1]
            if kinds[below] == "ROUTING" and kinds[above] == "ROUTING":
                between[frozenset((below, above))] = name
    return {"kinds": kinds, "limits": limits, "between": between}


# SUPPLY SHAPES FROM THE DATABASE
DUMP_TCL = r"""
set database $::env(CURRENT_DENSITY_DB)
if {[string match *.def $database]} {
  read_lef $::env(CURRENT_DENSITY_LEF)
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set out [open $::env(CURRENT_DENSITY_SHAPES) w]
puts $out "units [$block getDbUnitsPerMicron]"
proc box_line {kind net layer box} {
  puts $::out "$kind $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  puts $out "net $name"

  # special wires and their vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        box_line shape $name [[$box getTechLayer] getName] $box
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        } else {
          puts $out "shape $name [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}]\
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]"
        }
      }
      if {$cuts == 0} {
        error "the via at [$box xMin] [$box yMin] on $name has no cut"
      }
      puts $out "via $name $cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts"
    }
  }

  # block pins
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        box_line shape $name [[$box getTechLayer] getName] $box
      }
    }
  }

  # instance pins
  foreach iterm [$net getITerms] {
    set kind shape
    if {[string match CORE* [[[$iterm getInst] getMaster] getType]]} {
      set kind cell
    }
    foreach entry [$iterm getGeometries] {
      lassign $entry layer rect
      if {$kind eq "cell"} {
        box_line cell $name [$layer getName] $rect
      } elseif {[$layer getType] eq "CUT"} {
        puts $out "via $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] 1"
      } else {
        box_line shape $name [$layer getName] $rect
      }
    }
  }
}
puts $out end
close $out
"""


def dump_shapes(database, lef, work):
    database = Path(database)
    if not database.is_file():
        raise CheckError(f"no database at {database}")
    work.mkdir(parents=True, exist_ok=True)
    script, shapes, log = work / "shapes.tcl", work / "shapes.txt", work / "shapes.log"
    script.write_text(DUMP_TCL)
    shapes.unlink(missing_ok=True)
    environment = dict(os.environ, CURRENT_DENSITY_DB=str(database.resolve()),
                       CURRENT_DENSITY_LEF=os.path.expandvars(lef), CURRENT_DENSITY_SHAPES=str(shapes.resolve()))
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script.resolve())],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=work)
    if result.returncode != 0 or not shapes.is_file():
        raise CheckError(f"openroad could not list the supply shapes of {database}; see {log}")
    return read_shapes(shapes)


def read_shapes(path):
    units, nets, ended = None, {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "units" and len(words) == 2:
                units = int(words[1])
            elif words[0] == "net" and len(words) == 2:
                nets[words[1]] = {"shapes": defaultdict(list), "cells": defaultdict(list), "vias": defaultdict(list)}
            elif words[0] in ("shape", "cell") and len(words) == 7:
                nets[words[1]][words[0] + "s"][words[2]].append(tuple(map(int, words[3:7])))
            elif words[0] == "via" and len(words) == 8:
                nets[words[1]]["vias"][words[2]].append((*map(int, words[3:7]), int(words[7])))
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError
        except (ValueError, KeyError, IndexError):
            raise CheckError(f"{path}:{number}: line not read: {line[:80]}")
    if not ended or not units:
        raise CheckError(f"{path} is incomplete")
    return units, nets


# SPATIAL INDEX
def index_boxes(boxes):
    bins = defaultdict(list)
    for box in boxes:
        for x in range(box[0] // BIN, box[2] // BIN + 1):
            for y in range(box[1] // BIN, box[3] // BIN + 1):
                bins[x, y].append(box)
    return bins


def holding(bins, point):
    x, y = point
    return [box for box in bins.get((x // BIN, y // BIN), ())
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE]


def distance(box, point):
    return max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])


def nearest(bins, start, end):
    middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
    column, row = middle[0] // BIN, middle[1] // BIN
    near = {box for x in (-1, 0, 1) for y in (-1, 0, 1) for box in bins.get((column + x, row + y), ())}
    scored = [(distance(box, start) + distance(box, end), box) for box in near]
    scored = [entry for entry in scored if entry[0] <= VIA_REACH]
    return min(scored)[1] if scored else None


def width_across(box, start, end):
    """The shape's extent across the segment; the narrower side for a diagonal one."""
    if start[1] == end[1]:
        return box[3] - box[1]
    if start[0] == end[0]:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


# CURRENT FILES
def read_currents(path, tech, units):
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [name.strip() for name in header] != CURRENT_HEADER:
            raise CheckError(f"{path}: header {header} is not {CURRENT_HEADER}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(CURRENT_HEADER):
                raise CheckError(f"{path}:{number}: line not read: {','.join(row)[:80]}")
            first, second = row[0].strip(), row[3].strip()
            for layer in (first, second):
                if layer not in tech["kinds"]:
                    raise CheckError(f"{path}:{number}: unknown layer {layer}")
            try:
                points = [round(float(value) * units) for value in (row[1], row[2], row[4], row[5])]
                amperes = abs(float(row[6]))
            except ValueError:
                raise CheckError(f"{path}:{number}: line not read: {','.join(row)[:80]}")
            yield number, first, tuple(points[:2]), second, tuple(points[2:]), amperes


def judge_net(net, path, tech, units, shapes):
    """Every segment's current over its width, and every via's current over its cuts, as shares of the limit."""
    metal_bins = {layer: index_boxes(boxes) for layer, boxes in shapes["shapes"].items()}
    cell_bins = {layer: index_boxes(boxes) for layer, boxes in shapes["cells"].items()}
    via_bins = {layer: index_boxes(vias) for layer, vias in shapes["vias"].items()}
    items, via_current, unplaced = [], defaultdict(float), []
    rows = cell_rows = 0
    for number, first, start, second, end, amperes in read_currents(path, tech, units):
        rows += 1
        if first == second:
            layer = first
            if layer not in tech["limits"]:
                raise CheckError(f"{path}:{number}: {layer} has no DCCURRENTDENSITY in the technology LEF")
            # A segment inside one shape has that shape's width across the segment. One that joins two
            # shapes, as a pin stub into a rail does, is held to the narrower.
            bins = metal_bins.get(layer, {})
            at_start, at_end = holding(bins, start), holding(bins, end)
            # The solver joins each standard cell to the grid at one node of its pin, so the whole cell
            # current runs through one finger of the pin. The cell's own metal is left to its library,
            # and such a connection is counted but not judged.
            if not (at_start and at_end) and all(holding(cell_bins.get(layer, {}), point) or found
                                                 for point, found in ((start, at_start), (end, at_end))):
                cell_rows += 1
                continue
            both = [box for box in at_start if box in at_end]
            across = lambda box: width_across(box, start, end)
            if both:
                width = max(map(across, both))
            elif at_start and at_end:
                width = min(max(map(across, at_start)), max(map(across, at_end)))
            else:
                width = 0
            if width <= 0:
                unplaced.append(f"{path.name}:{number} {layer} segment")
                continue
            milliamperes = amperes * 1e3
            width_um = width / units
            ratio = milliamperes / width_um / tech["limits"][layer]
            items.append((ratio, net, layer, "segment", milliamperes, f"{width_um:g} um", start))
        else:
            layer = tech["between"].get(frozenset((first, second)))
            if layer is None:
                raise CheckError(f"{path}:{number}: {first} and {second} are not joined by one cut layer")
            if layer not in tech["limits"]:
                raise CheckError(f"{path}:{number}: {layer} has no DCCURRENTDENSITY in the technology LEF")
            # The solver joins a via to the nearest node of each layer, which may lie outside the via,
            # and may join one via to several nodes, so each row goes to the via nearest its two nodes
            # and the rows are summed per via.
            via = nearest(via_bins.get(layer, {}), start, end)
            if via is None:
                unplaced.append(f"{path.name}:{number} {layer} via")
                continue
            via_current[layer, via] += amperes
    if unplaced:
        raise CheckError(f"{net}: {len(unplaced)} rows lie on no shape of the database, "
                         f"first {', '.join(unplaced[:3])}")
    for (layer, via), amperes in via_current.items():
        milliamperes = amperes * 1e3
        cuts = via[4]
        ratio = milliamperes / cuts / tech["limits"][layer]
        centre = ((via[0] + via[2]) // 2, (via[1] + via[3]) // 2)
        items.append((ratio, net, layer, "via", milliamperes, f"{cuts} cut" + ("s" if cuts > 1 else ""), centre))
    if not items:
        raise CheckError(f"{path} holds no segment")
    return rows, cell_rows, items


# REPORT
def ratio_of(item):
    return item[0]


def location(item, units):
    return f"({item[6][0] / units:.3f}, {item[6][1] / units:.3f})"


def report(items, units, worst_count):
    print(f"{'net':<8} {'layer':<10} {'kind':<8} {'items':>8} {'ratio':>7} {'mA':>9} {'size':>10}  at")
    groups = defaultdict(list)
    for item in items:
        groups[item[1], item[2], item[3]].append(item)
    for (net, layer, kind), group in sorted(groups.items()):
        worst = max(group, key=ratio_of)
        print(f"{net:<8} {layer:<10} {kind:<8} {len(group):>8} {worst[0]:>7.3f} {worst[4]:>9.4f} {worst[5]:>10}  "
              f"{location(worst, units)}")
    print(f"worst {worst_count}:")
    for item in sorted(items, key=ratio_of, reverse=True)[:worst_count]:
        print(f"  {item[1]:<8} {item[2]:<10} {item[3]:<8} ratio {item[0]:.3f}, {item[4]:.4f} mA, {item[5]}, at "
              f"{location(item, units)}")


def check(ir_folder, database, lef, work, worst_count=10):
    """Prints the worst items and the verdict. Returns True on a pass."""
    try:
        tech = read_tech(lef)
        ir_folder = Path(ir_folder)
        files = sorted(ir_folder.glob("*.current.csv"))
        if not files:
            raise CheckError(f"no current file (NET.current.csv) in {ir_folder}")
        units, nets = dump_shapes(database, lef, Path(work))
        items = []
        for path in files:
            net = path.name[:-len(".current.csv")]
            if net not in nets:
                raise CheckError(f"{path.name}: the database has no supply net {net}")
            rows, cell_rows, found = judge_net(net, path, tech, units, nets[net])
            print(f"{net}: {rows} rows, {sum(item[3] == 'segment' for item in found)} segments, "
                  f"{sum(item[3] == 'via' for item in found)} vias, {cell_rows} cell connections not judged")
            items += found
        report(items, units, worst_count)
        worst = max(items, key=ratio_of)
        print(f"worst ratio {worst[0]:.3f} of the technology limit, limit {LIMIT_SHARE:.2f}")
        passed = worst[0] <= LIMIT_SHARE
    except CheckError as error:
        print(f"error: {error}")
        passed = False
    print("CURRENT DENSITY PASS" if passed else "CURRENT DENSITY FAIL")
    return passed


# SELF-TEST
# Each case folder holds current files for the grid of grid.def, and its name says whether it must pass.
def self_test(work):
    cases = sorted(path for path in CASES.iterdir() if path.is_dir())
    wrong = []
    for case in cases:
        print(f"--- case {case.name}")
        passed = check(case, CASES / "grid.def", TECH_LEF, Path(work) / case.name)
        if passed != case.name.startswith("pass"):
            wrong.append(case.name)
    if not cases or not any(case.name.startswith("pass") for case in cases):
        wrong.append("(no passing case)")
    print(f"self-test: {len(cases)} cases, wrong verdicts: {', '.join(wrong) or 'none'}")
    print("SELF-TEST FAIL" if wrong else "SELF-TEST PASS")
    return not wrong


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply grid against the technology limit.")
    parser.add_argument("--ir", help="sign-off's ir folder, which holds NET.current.csv")
    parser.add_argument("--db", help="the routed database (.odb) that sign-off analysed")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF")
    parser.add_argument("--work", default="build/current_density", help="folder for the shape listing")
    parser.add_argument("--worst", type=int, default=10, help="items listed at the end")
    parser.add_argument("--self-test", action="store_true", help="run the cases in tests/current_density")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test(arguments.work) else 1
    if not arguments.ir or not arguments.db:
        parser.error("--ir and --db are needed")
    return 0 if check(arguments.ir, arguments.db, arguments.lef, arguments.work, arguments.worst) else 1


if __name__ == "__main__":
    sys.exit(main())
