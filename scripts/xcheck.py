#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_DIR = os.path.join(ROOT, "tests", "scan")
sys.dont_write_bytecode = True
sys.path.insert(0, BENCH_DIR)

import kit_models  # noqa: E402
import netlist_edit  # noqa: E402

INTERFACE = os.path.join(ROOT, "doc", "interface.rst")

# The out port's clock divider holds its state from cycle to cycle, so without its reset out_clk stays
# unknown. The negative case removes that reset in a copy of the netlist.
UNRESET_PATTERN = r"^u_core\.u_out_port\.phase\["


class CheckError(Exception):
    pass


def reset_length():
    """Minimum length of the pad reset in ns, from the reset table of the interface note."""
    if not os.path.isfile(INTERFACE):
        raise CheckError("missing " + INTERFACE)
    text = open(INTERFACE).read()
    match = re.search(r"\* - ``rst_n`` low\s*\n\s*- [^\n]*\n\s*- (\d+) ns", text)
    if not match:
        raise CheckError("no minimum length of rst_n in the reset table of " + INTERFACE)
    return int(match.group(1))


def xcheck(netlist, build_dir, cycles, timeout):
    started = time.time()
    os.makedirs(build_dir, exist_ok=True)
    text, tops, masters = kit_models.netlist_masters(netlist)
    if "mpc_chip" not in tops:
        raise CheckError("netlist %s holds no module mpc_chip" % netlist)
    reset_ns = reset_length()
    srams = {master for master in masters if master.startswith("RM_IHPSG13")}
    files = [os.path.join(BENCH_DIR, "xcheck_tb.sv"), netlist, os.path.join(BENCH_DIR, "physical_cells.v")]
    files += kit_models.prepare(os.path.join(build_dir, "models"), srams)
    image = os.path.join(build_dir, "xcheck.vvp")
    kit_models.compile_bench(files, "xcheck_tb", image, os.path.join(build_dir, "compile.log"))
    compiled = time.time()
    log = kit_models.run_bench(image, os.path.join(build_dir, "simulate.log"), timeout,
                               ["+reset_ns=%d" % reset_ns, "+cycles=%d" % cycles])
    simulated = time.time()
    if "SIMULATED %d cycles" % cycles not in log:
        raise CheckError("simulation did not finish, see " + os.path.join(build_dir, "simulate.log"))

    outputs = re.findall(r"^OUTPUT (\S+) unknown (\d+) first_unknown (-?\d+) first_high (-?\d+)$", log, flags=re.M)
    if len(outputs) != 9:
        raise CheckError("simulation reported %d outputs, not 9" % len(outputs))
    lines = ["netlist %s" % netlist,
             "rst_n low for %d ns with every clock running, then %d core cycles at 7.2338 ns" % (reset_ns, cycles),
             "",
             "output      unknown cycles  first unknown  first high  result",
             "(cycles after the release of rst_n; for out_d, first high is the first nonzero word)"]
    failures = []
    for name, unknown, first_unknown, first_high in outputs:
        unknown = int(unknown)
        lines.append("%-10s %15d %14s %11s  %s" % (name, unknown, first_unknown if unknown else "-",
                                                   first_high if int(first_high) >= 0 else "-",
                                                   "FAIL" if unknown else "PASS"))
        if unknown:
            failures.append(name)
    lines.append("")
    lines.append("time: compile %.0f s, simulation %.0f s" % (compiled - started, simulated - compiled))
    return not failures, lines, failures


def unreset_netlist(netlist, path):
    text = open(netlist).read()
    flops = netlist_edit.instances_matching(text, UNRESET_PATTERN, r"sg13g2_s?dfrbpq?_\d")
    if not flops:
        raise CheckError("no flop matches %s in %s" % (UNRESET_PATTERN, netlist))
    for name in flops:
        text = netlist_edit.connect_pin(text, name, "RESET_B", "1'b1")
    with open(path, "w") as handle:
        handle.write(text)
    return flops


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the chip netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scansim", "xcheck"))
    parser.add_argument("--cycles", type=int, default=1500, help="core cycles watched after the reset")
    parser.add_argument("--timeout", type=int, default=540, help="simulation time-out in seconds")
    parser.add_argument("--expect-fail", action="store_true",
                        help="run on a copy of the netlist with the out_clk divider's reset removed; it must fail")
    arguments = parser.parse_args()

    verdict = "XCHECK NEGATIVE CASE" if arguments.expect_fail else "XCHECK"
    try:
        netlist = arguments.netlist
        build_dir = arguments.build
        if arguments.expect_fail:
            build_dir = os.path.join(arguments.build, "unreset")
            os.makedirs(build_dir, exist_ok=True)
            netlist = os.path.join(build_dir, "unreset.v")
            flops = unreset_netlist(arguments.netlist, netlist)
            print("NEGATIVE CASE: reset removed from %s" % ", ".join(flops))
        passed, lines, failures = xcheck(netlist, build_dir, arguments.cycles, arguments.timeout)
    except (CheckError, netlist_edit.NetlistError, kit_models.ModelError, OSError, ValueError, re.error) as error:
        print("ERROR: %s" % error)
        print("%s FAIL" % verdict)
        return 1
    print("\n".join(lines))
    print("XCHECK %s" % ("PASS" if passed else "FAIL"))
    if arguments.expect_fail:
        seen = not passed and "out_clk" in failures
        print("expected: FAIL with out_clk unknown: %s" % ("seen" if seen else "NOT SEEN"))
        print("%s %s" % (verdict, "PASS" if seen else "FAIL"))
        return 0 if seen else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
