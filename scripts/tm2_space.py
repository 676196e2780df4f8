#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# TopMetal2 beside a wide line (the kit's layout rules, TopMetal2, rule TM2.bR): a line wider than 5.0 um keeps
# 5.0 um to any other TopMetal2 shape over a parallel run of more than 50.0 um. Inductor areas are exempt.
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


class CheckError(Exception):
    pass


def load(gds, top_name):
    if not os.path.isfile(gds):
        raise CheckError("missing GDS " + gds)
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError("GDS %s has no cell %s" % (gds, top_name))
    return layout, top


def region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def violations(layout, top):
    dbu = layout.dbu
    metal = region(layout, top, TOPMETAL2)
    if metal.is_empty():
        raise CheckError("no TopMetal2 shapes in %s" % top.name)
    metal.merge()
    inductor = region(layout, top, INDUCTOR)
    half = round(WIDE / 2 / dbu)
    wide = (metal - inductor).sized(-half).sized(half)

    # The wide parts share their edges with the drawn metal, and a shielded check takes those shared edges as
    # lying between every pair, so it finds nothing. The check therefore runs unshielded.
    pairs = metal.separation_check(wide, round(SPACE / dbu), min_projection=round(RUN / dbu) + 1,
                                   shielded=False)
    sites = {}
    for pair in pairs.each():
        box = pair.bbox()
        sites[(box.left, box.bottom, box.right, box.top)] = pair
    return metal.count(), wide.count(), sorted(sites)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="mpc_chip")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the GDS breaks the rule")
    args = parser.parse_args()

    try:
        layout, top = load(args.gds, args.top)
        shapes, wide, sites = violations(layout, top)
    except CheckError as error:
        print("TM2 SPACE ERROR: " + str(error))
        return 2

    dbu = layout.dbu
    print("%s: %d TopMetal2 polygons, %d wide parts" % (args.gds, shapes, wide))
    for left, bottom, right, top_edge in sites:
        print("TM2.bR at (%.2f, %.2f), pair %.2f x %.2f um" % ((left + right) / 2 * dbu, (bottom + top_edge) / 2 * dbu,
                                                              (right - left) * dbu, (top_edge - bottom) * dbu))
    verdict = "FAIL" if sites else "PASS"
    print("TM2 SPACE %s: %d sites closer than %.1f um to a line wider than %.1f um over more than %.1f um"
          % (verdict, len(sites), SPACE, WIDE, RUN))
    if args.expect_fail:
        if sites:
            print("expected failure seen")
            return 0
        print("expected a failure, the GDS passes")
        return 1
    return 1 if sites else 0


if __name__ == "__main__":
    sys.exit(main())
