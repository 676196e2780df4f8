#!/usr/bin/env python3
"""Write a run-time copy of the kit's 2-port SRAM core model with an optional stuck-at cell.

The copy gets the parameters STUCK_ENABLE, STUCK_ADDRESS, STUCK_BIT and STUCK_VALUE, which a
testbench sets with defparam on one instance; every other instance behaves as the original.
"""
import os
import re
import sys

SOURCE = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog",
                      "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

FUNCTION = """
parameter STUCK_ENABLE = 0;
parameter STUCK_ADDRESS = 0;
parameter STUCK_BIT = 0;
parameter STUCK_VALUE = 0;

function [P_DATA_WIDTH-1:0] stuck_at(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);
    begin
        stuck_at = word;
        if (STUCK_ENABLE != 0 && address == STUCK_ADDRESS)
            stuck_at[STUCK_BIT] = STUCK_VALUE;
    end
endfunction
"""


def main():
    text = open(SOURCE, encoding="latin-1").read()
    anchor = re.search(r"reg \[P_DATA_WIDTH-1:0\]\s+mem_arr \[0:P_ADDR_COUNT-1\];\n", text)
    if not anchor:
        sys.exit("memory array declaration not found in the kit model")
    text = text[:anchor.end()] + FUNCTION + text[anchor.end():]
    text, writes = re.subn(r"(mem_arr\[(\w+)\] <= )(.*);", r"\1stuck_at(\2, \3);", text)
    if writes != 2:
        sys.exit("expected two memory writes in the kit model, found %d" % writes)
    with open(sys.argv[1], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
