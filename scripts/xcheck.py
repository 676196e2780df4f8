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

# A BIST run lasts at least the March test, from the start to test_done.
MARCH_CYCLES = 5154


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


def xcheck(netlist, build_dir, cycles, after, timeout):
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
    log_path = os.path.join(build_dir, "simulate.log")
    log = kit_models.run_bench(image, log_path, timeout,
                               ["+reset_ns=%d" % reset_ns, "+cycles=%d" % cycles, "+after=%d" % after])
    simulated = time.time()
    passed, lines, failures = report(log, log_path, reset_ns, cycles, after)
    lines = ["netlist %s" % netlist] + lines
    lines.append("")
    lines.append("time: compile %.0f s, simulation %.0f s" % (compiled - started, simulated - compiled))
    return passed, lines, failures


def find(label, pattern, log, log_path):
    match = re.search(pattern, log, flags=re.M)
    if not match:
        raise CheckError("no %s line in %s" % (label, log_path))
    return match


def status_value(text):
    return int(text, 16) if re.fullmatch(r"[0-9a-f]{4}", text) else None


def report(log, log_path, reset_ns, cycles, after):
    """Result table and failing checks from the simulation log."""
    total = int(find("SIMULATED", r"^SIMULATED (\d+) cycles$", log, log_path).group(1))
    outputs = re.findall(r"^OUTPUT (\S+) unknown (\d+) first_unknown (-?\d+) first_high (-?\d+)$", log, flags=re.M)
    if len(outputs) != 9:
        raise CheckError("simulation reported %d outputs, not 9" % len(outputs))
    bist = find("BIST request", r"^BIST request (\d+) lock ([01xz]) done (-?\d+) done_drops (\d+) fail_set (\d+) "
                r"relock (-?\d+) valid (-?\d+)$", log, log_path)
    lock = bist.group(2)
    request, done, done_drops, fail_set, relock, valid = map(int, bist.group(1, 3, 4, 5, 6, 7))
    run_outputs = re.findall(r"^BIST output (test_done|test_fail) unknown (\d+) first_unknown (-?\d+)$", log,
                             flags=re.M)
    if [name for name, unknown, first in run_outputs] != ["test_done", "test_fail"]:
        raise CheckError("no unknown counts of test_done and test_fail across the run in " + log_path)
    reads = find("STATUS reads", r"^STATUS reads (\d+) unknown (\d+) first_unknown (-?\d+) busy_read (-?\d+) "
                 r"done_read (-?\d+) first 0x([0-9a-fxzXZ]{4}) last 0x([0-9a-fxzXZ]{4})$", log, log_path)
    read_count, status_unknown, status_first_unknown, busy_read, done_read = map(int, reads.groups()[:5])
    first_status, last_status = (value.lower() for value in reads.groups()[5:])
    bist_map = find("BIST_MAP", r"^BIST_MAP 0x([0-9a-fxzXZ]{4})$", log, log_path).group(1).lower()
    if done >= 0 and total < done + after:
        raise CheckError("simulation ended at cycle %d, before cycle %d" % (total, done + after))

    # OUTPUTS
    lines = ["rst_n low for %d ns with every clock running, then %d core cycles at 7.2338 ns" % (reset_ns, total),
             "STATUS reads from cycle %d, a memory BIST run requested on test_mbist at cycle %d, and %d cycles "
             "watched after test_done rises" % (cycles, request, after),
             "",
             "output      unknown cycles  first unknown  first high  result",
             "(cycles after the release of rst_n; for out_d, first high is the first nonzero word)"]
    failures = []
    first_high = {}
    for name, unknown, first_unknown, high in outputs:
        unknown = int(unknown)
        first_high[name] = int(high)
        lines.append("%-10s %15d %14s %11s  %s" % (name, unknown, first_unknown if unknown else "-",
                                                   high if int(high) >= 0 else "-",
                                                   "FAIL" if unknown else "PASS"))
        if unknown:
            failures.append(name)

    # BIST RUN
    lines += ["",
              "across the BIST run, from its request on test_mbist at cycle %d to the end" % request,
              "output      unknown cycles  first unknown  result"]
    for name, unknown, first_unknown in run_outputs:
        unknown = int(unknown)
        lines.append("%-10s %15d %14s  %s" % (name, unknown, first_unknown if unknown else "-",
                                              "FAIL" if unknown else "PASS"))
        if unknown:
            failures.append(name + " in the BIST run")

    first = status_value(first_status)
    last = status_value(last_status)
    checks = [
        ("request while locked", "stat_lock " + lock, lock == "1"),
        ("BIST done cycle", "%d, %d cycles after the request" % (done, done - request) if done >= 0 else "none",
         done >= 0 and done - request >= MARCH_CYCLES and first_high["test_done"] == done),
        ("test_done after done", "low or unknown in %d cycles" % done_drops, done >= 0 and done_drops == 0),
        ("test_fail after done", "not 0 in %d cycles" % fail_set, done >= 0 and fail_set == 0),
        ("relock after the run", "cycle %d" % relock if relock >= 0 else "none", done >= 0 and relock >= done),
        ("out_valid after the run", "cycle %d" % valid if valid >= 0 else "none", done >= 0 and valid >= done),
        ("STATUS reads", "%d reads, %d unknown%s" % (read_count, status_unknown,
                                                     ", first at cycle %d" % status_first_unknown
                                                     if status_unknown else ""),
         read_count >= 2 and status_unknown == 0),
        ("STATUS before the run", "0x" + first_status, first is not None and first & 0x3C == 0),
        ("STATUS busy, then done", "busy from read %d, done from read %d" % (busy_read, done_read),
         1 < busy_read < done_read),
        ("STATUS at the end", "0x" + last_status, last is not None and last & 0x3C == 0x08),
        ("BIST_MAP", "0x" + bist_map, bist_map == "0000"),
    ]
    lines += ["", "check                   value                                     result"]
    for name, value, good in checks:
        lines.append("%-23s %-41s %s" % (name, value, "PASS" if good else "FAIL"))
        if not good:
            failures.append(name)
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
    parser.add_argument("--cycles", type=int, default=1500,
                        help="core cycles watched after the reset before the STATUS reads and the BIST request")
    parser.add_argument("--after", type=int, default=1500,
                        help="core cycles watched after test_done rises, past the relock and the first valid frame")
    parser.add_argument("--timeout", type=int, default=900, help="simulation time-out in seconds")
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
        passed, lines, failures = xcheck(netlist, build_dir, arguments.cycles, arguments.after, arguments.timeout)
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
