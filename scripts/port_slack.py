#!/usr/bin/env python3
"""Worst slack at each port group, read from sign-off's timing tables.

Sign-off writes, for each mode and corner, a table of its endpoints with their worst slack and the startpoint of
that path (timing/MODE/CORNER/sta.tsv, rows that begin with 'slack'). This script reads those rows and prints,
for each port group of the interface budgets, the worst setup and hold slack over the corners: input groups by
the startpoint, output groups by the endpoint. The table gives one path for each endpoint, its worst, so an input
reaches the figure only where it starts an endpoint's worst path; an input slack printed here is therefore an
upper bound where the port shares endpoints with other startpoints. It judges nothing; the budgets are sign-off's. A missing folder,
corner table or group, or a row that does not parse, stops it with an error.

    port_slack.py --signoff build/signoff/mpc --mode func
"""
import argparse
import pathlib
import re
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

# group name, mode, side ('start' or 'end'), port pattern
GROUPS = (
    ("iq_d, iq_frame, iq_valid (west)", "func", "start", r"iq_(d\[\d+\]|frame|valid)"),
    ("out_d, out_frame, out_valid (east)", "func", "end", r"out_(d\[\d+\]|frame|valid)"),
    ("ring_sel, ring_di (north)", "func", "start", r"ring_(sel|di)"),
    ("ring_do (north)", "func", "end", r"ring_do"),
    ("rst_n, test_mbist (asynchronous)", "func", "start", r"rst_n|test_mbist"),
    ("stat_lock, stat_alarm, test_done, test_fail (levels)", "func", "end", r"stat_lock|stat_alarm|test_done|test_fail"),
    ("tester inputs", "shift", "start", r"rst_n|iq_clk|iq_frame|iq_valid|iq_d\[\d+\]|ring_clk|ring_sel|ring_di|test_se|test_mbist"),
    ("tester outputs", "shift", "end", r"out_clk|out_frame|out_valid|out_d\[\d+\]|ring_do|stat_lock|stat_alarm|test_done|test_fail"),
    ("tester inputs", "capture", "start", r"rst_n|iq_clk|iq_frame|iq_valid|iq_d\[\d+\]|ring_clk|ring_sel|ring_di|test_se|test_mbist"),
    ("tester outputs", "capture", "end", r"out_clk|out_frame|out_valid|out_d\[\d+\]|ring_do|stat_lock|stat_alarm|test_done|test_fail"),
)


def read_slacks(table):
    """Rows (kind, check, endpoint, startpoint, slack) of one corner's table."""
    rows = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"port_slack: {table}:{number}: {len(fields)} fields, expected 7")
        try:
            value = float(fields[4])
        except ValueError:
            sys.exit(f"port_slack: {table}:{number}: slack '{fields[4]}' is not a number")
        rows.append((fields[1], fields[2], fields[5], fields[6], value))
    if not rows:
        sys.exit(f"port_slack: {table}: no slack rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="sign-off output folder")
    parser.add_argument("--mode", action="append", help="modes to report (default: every mode of the groups)")
    args = parser.parse_args()
    modes = args.mode or sorted({group[1] for group in GROUPS})
    print("| port group | mode | setup slack (ns), worst corner | hold slack (ns), worst corner |")
    print("|---|---|---|---|")
    for mode in modes:
        tables = {}
        for corner in CORNERS:
            table = args.signoff / "timing" / mode / corner / "sta.tsv"
            if not table.is_file():
                sys.exit(f"port_slack: no table {table}")
            tables[corner] = read_slacks(table)
        for name, group_mode, side, pattern in GROUPS:
            if group_mode != mode:
                continue
            port = re.compile(pattern)
            worst = {}
            for corner, rows in tables.items():
                for kind, check, endpoint, startpoint, value in rows:
                    if check not in ("setup", "hold", "output setup", "output hold"):
                        continue
                    pin = startpoint if side == "start" else endpoint
                    if not port.fullmatch(pin):
                        continue
                    key = "setup" if kind == "max" else "hold"
                    if key not in worst or value < worst[key][0]:
                        worst[key] = (value, corner, pin)
            if not worst:
                sys.exit(f"port_slack: no path of group '{name}' in {mode} mode")
            cells = []
            for key in ("setup", "hold"):
                if key in worst:
                    value, corner, pin = worst[key]
                    cells.append(f"{value:+.3f} ({corner.split('_')[0]}, `{pin}`)")
                else:
                    cells.append("no path")
            print(f"| {name} | {mode} | {cells[0]} | {cells[1]} |")


if __name__ == "__main__":
    main()
