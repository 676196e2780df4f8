import argparse
import difflib
import os
import re
import sys
import textwrap

from openroad import Design, Tech

DEFAULT_DB = "build/flow/results/ihp-sg13g2/mpc_chip/eco/6_final.odb"
DEFAULT_DOC = "doc/pinout.rst"
PAD_COUNT = 65
PAD_TYPES = ("PAD", "PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER")

# SUPPLY PADS
# The bond pad of a supply cell is its own supply pin, so the net on that pin names the pad.
BONDED_PIN = {
    "sg13g2_IOPadVdd": "vdd",
    "sg13g2_IOPadVss": "vss",
    "sg13g2_IOPadIOVdd": "iovdd",
    "sg13g2_IOPadIOVss": "iovss",
}
SUPPLY_FUNCTION = {
    "VDD": "core supply, 1.2 V",
    "VSS": "core ground",
    "IOVDD": "pad ring supply, 3.3 V",
    "IOVSS": "pad ring ground",
}

# SIGNAL FUNCTIONS
OUTPUT_GROUP = {"out_frame": 1, "out_valid": 1}
for bit in range(16):
    OUTPUT_GROUP["out_d[%d]" % bit] = 1 if bit < 4 else 2 if bit < 10 else 3

SIGNAL_FUNCTION = {
    "iq_clk": "IQ clock, 9.216 MHz, frequency-locked to ``clk``",
    "iq_frame": "input frame marker, slot 0, taken with I",
    "iq_valid": "input slots 0 to 7, taken with I",
    "out_clk": "forwarded output clock, ``clk``/8",
    "out_frame": "output frame marker, slot 0",
    "out_valid": "output slots 0 to 15 of a valid frame",
    "clk": "core clock, 138.24 MHz; test clock in scan",
    "rst_n": "chip reset, active low",
    "ring_clk": "register ring clock, 10 MHz",
    "ring_sel": "ring transaction select",
    "ring_di": "ring serial data in",
    "ring_do": "ring serial data out",
    "stat_lock": "frame lock status",
    "stat_alarm": "sticky frame alarm",
    "test_mode": "scan mode select, low in use",
    "test_se": "scan shift enable, low in use",
    "test_mbist": "memory BIST request, rising edge",
    "test_done": "memory BIST finished",
    "test_fail": "memory BIST result",
}


class PinoutError(Exception):
    pass


def function_of(port):
    found = re.fullmatch(r"(iq_d|out_d)\[(\d+)\]", port)
    if found and found.group(1) == "iq_d":
        bit = int(found.group(2))
        return "IQ sample bit %d, I at rise and Q at fall; scan-in of chain %d" % (bit, bit)
    if found:
        bit = int(found.group(2))
        return "result bit %d; scan-out of chain %d" % (bit, bit)
    if port in SIGNAL_FUNCTION:
        return SIGNAL_FUNCTION[port]
    raise PinoutError("no function is known for port %s" % port)


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise PinoutError("pad %s has nothing on its %s pin" % (inst.getName(), pin))
    return iterm.getNet().getName()


def side_of(box, die):
    distances = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


def bond_pad_of(box, side, bond_pads):
    # The bond pad lies outside the cell, on the axis across the side.
    for bond in bond_pads:
        centre_x = (bond.xMin() + bond.xMax()) // 2
        centre_y = (bond.yMin() + bond.yMax()) // 2
        if side in ("west", "east") and box.yMin() < centre_y < box.yMax():
            outside = bond.xMax() <= box.xMin() if side == "west" else bond.xMin() >= box.xMax()
        elif side in ("north", "south") and box.xMin() < centre_x < box.xMax():
            outside = bond.yMin() >= box.yMax() if side == "north" else bond.yMax() <= box.yMin()
        else:
            continue
        if outside:
            return centre_x, centre_y
    return None


def read_pads(db_path):
    tech = Tech()
    design = Design(tech)
    design.readDb(db_path)
    block = design.getBlock()
    if block is None:
        raise PinoutError("no block in %s" % db_path)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # PAD CELLS AND BOND PADS
    cells = []
    bond_pads = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PAD_TYPES:
            cells.append(inst)
        elif master.getType() == "COVER" and master.getName().startswith("bondpad"):
            bond_pads.append(inst.getBBox())
    if len(cells) != PAD_COUNT:
        raise PinoutError("found %d pad cells, expected %d" % (len(cells), PAD_COUNT))

    pads = []
    for inst in cells:
        master = inst.getMaster().getName()
        box = inst.getBBox()
        side = side_of(box, die)

        # NAME, DIRECTION AND SUPPLY
        if inst.getMaster().getType() == "PAD_POWER":
            if master not in BONDED_PIN:
                raise PinoutError("supply pad %s has an unknown cell %s" % (inst.getName(), master))
            name = net_of(inst, BONDED_PIN[master])
            if name not in SUPPLY_FUNCTION:
                raise PinoutError("supply pad %s carries an unknown net %s" % (inst.getName(), name))
            direction = "supply"
            supply = name
            function = SUPPLY_FUNCTION[name]
        else:
            net = inst.findITerm("pad").getNet() if inst.findITerm("pad") else None
            ports = net.getBTerms() if net else []
            if len(ports) != 1:
                raise PinoutError("pad %s has no single top port on its pad pin" % inst.getName())
            name = ports[0].getName()
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[ports[0].getIoType()]
            supply = "%s, %s" % (net_of(inst, "iovdd"), net_of(inst, "iovss"))
            function = function_of(name)
            if name in OUTPUT_GROUP:
                function += "; switching group %d" % OUTPUT_GROUP[name]

        bond = bond_pad_of(box, side, bond_pads)
        if bond is None:
            raise PinoutError("pad %s has no bond pad" % inst.getName())
        pads.append({
            "name": name,
            "instance": inst.getName(),
            "master": master,
            "side": side,
            "x": bond[0] / dbu,
            "y": bond[1] / dbu,
            "along": ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0),
            "direction": direction,
            "supply": supply,
            "function": function,
        })
    return pads, (die.dx() / dbu, die.dy() / dbu)


def number_pads(pads):
    # Counterclockwise seen from above, from the north-west corner: west side north to south, south side west
    # to east, east side south to north, north side east to west.
    walk = [
        ("west", lambda pad: -pad["along"][1]),
        ("south", lambda pad: pad["along"][0]),
        ("east", lambda pad: pad["along"][1]),
        ("north", lambda pad: -pad["along"][0]),
    ]
    ordered = []
    for side, key in walk:
        on_side = sorted([pad for pad in pads if pad["side"] == side], key=key)
        for position, pad in enumerate(on_side, 1):
            pad["position"] = position
            ordered.append(pad)
    for number, pad in enumerate(ordered, 1):
        pad["number"] = number
    return ordered


def render(pads, die):
    introduction = (
        "Parnaiba-MPC has %d pads on a die of %.1f x %.1f um. This file is generated by ``scripts/pinout.py`` from "
        "the routed database of the chip that ships, and the script's ``--check`` compares it with a database. "
        "Coordinates are the centres of the bond pads in um, with the origin at the lower left corner of the die "
        "seen from above (north up). Pads are numbered counterclockwise from the north-west corner: down the west "
        "side, then west to east along the south side, up the east side and east to west along the north side. "
        "The position counts each side from the corner where the numbering enters it. Signal pads take their "
        "driver or receiver supply from the pad ring, and their core side from ``VDD`` and ``VSS``."
        % (len(pads), die[0], die[1]))
    lines = ["Pinout", "======", ""]
    lines += textwrap.wrap(introduction, 116, break_long_words=False, break_on_hyphens=False)
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 10 14 14 8",
        "",
        "   * - Side",
        "     - Signal pads",
        "     - Supply pads",
        "     - Total",
    ]
    for side in ("west", "south", "east", "north"):
        on_side = [pad for pad in pads if pad["side"] == side]
        signals = sum(1 for pad in on_side if pad["direction"] != "supply")
        lines += [
            "   * - %s" % side,
            "     - %d" % signals,
            "     - %d" % (len(on_side) - signals),
            "     - %d" % len(on_side),
        ]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 5 7 5 12 18 16 7 9 9 11 30",
        "",
        "   * - No.",
        "     - Side",
        "     - Pos.",
        "     - Pad",
        "     - Instance",
        "     - Cell",
        "     - Dir.",
        "     - X (um)",
        "     - Y (um)",
        "     - Supply",
        "     - Function",
    ]
    for pad in pads:
        lines += [
            "   * - %d" % pad["number"],
            "     - %s" % pad["side"],
            "     - %d" % pad["position"],
            "     - ``%s``" % pad["name"],
            "     - ``%s``" % pad["instance"].replace("\\", ""),
            "     - ``%s``" % pad["master"],
            "     - %s" % pad["direction"],
            "     - %.3f" % pad["x"],
            "     - %.3f" % pad["y"],
            "     - %s" % pad["supply"],
            "     - %s" % pad["function"],
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=DEFAULT_DB)
    parser.add_argument("--doc", default=DEFAULT_DOC)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    try:
        pads, die = read_pads(args.db)
    except (PinoutError, OSError, RuntimeError) as error:
        print("PINOUT FAIL %s" % error)
        return 1
    text = render(number_pads(pads), die)

    if not args.check:
        with open(args.doc, "w") as handle:
            handle.write(text)
        print("PINOUT WRITTEN %s, %d pads" % (args.doc, len(pads)))
        return 0

    try:
        with open(args.doc) as handle:
            written = handle.read()
    except OSError as error:
        print("PINOUT FAIL %s" % error)
        return 1
    if written != text:
        sys.stdout.writelines(difflib.unified_diff(written.splitlines(True), text.splitlines(True), args.doc,
                                                   "database"))
        print("PINOUT FAIL %s differs from %s" % (args.doc, args.db))
        return 1
    print("PINOUT CHECK PASS %s matches %s, %d pads" % (args.doc, args.db, len(pads)))
    return 0


sys.exit(main())
