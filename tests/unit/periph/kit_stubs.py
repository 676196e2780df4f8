#!/usr/bin/env python3
"""Write empty Verilog shells of the kit cells that the RTL instantiates, for lint only.

The shells carry the ports that synthesis sees through the Liberty views.
"""
import os
import re
import sys

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
SOURCES = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
]
CELLS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "sg13g2_slgcp_1",
    "sg13g2_mux2_2",
    "sg13g2_mux2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss",
]

# The pads' supply pins are pg_pins in their Liberty, so synthesis sees no such ports, and
# the pad pin has the direction of the Liberty view instead of inout.
SUPPLY_PINS = {"iovdd", "iovss", "vdd", "vss"}
PAD_DIRECTION = {"sg13g2_IOPadIn": "input", "sg13g2_IOPadOut16mA": "output"}


def shell(text, name):
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % name, text, re.S)
    if not match:
        return None
    body = match.group(2)
    ports = []
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);", body):
        for port in names.split(","):
            if port.strip() in SUPPLY_PINS:
                continue
            if port.strip() == "pad" and name in PAD_DIRECTION:
                direction = PAD_DIRECTION[name]
            ports.append("  %s wire %s%s" % (direction, width + " " if width else "", port.strip()))
    return "/* verilator lint_off UNUSEDSIGNAL */\n/* verilator lint_off UNDRIVEN */\nmodule %s (\n%s\n);\nendmodule\n" % (
        name, ",\n".join(ports))


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    text = "".join(open(path, encoding="latin-1").read() for path in SOURCES)
    for name in CELLS:
        module = shell(text, name)
        if module is None:
            sys.exit("kit cell %s not found" % name)
        with open(os.path.join(out_dir, name + ".v"), "w") as handle:
            handle.write(module)


if __name__ == "__main__":
    main()
