#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import random
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_DIR = os.path.join(ROOT, "tests", "scan")
sys.dont_write_bytecode = True
sys.path.insert(0, BENCH_DIR)

import kit_models  # noqa: E402
import netlist_edit  # noqa: E402

CHAINS = 16
GROUPS = 4
SETUP_CYCLES = 3
STIMULUS_DEPTH = 65536

# CAPTURES
# Each capture drops test_se and raises it again one cycle later, both inside the high phase of clk
# (times in ns after the rising edge). With the group clocks rising 0, 2, 4 and 6 ns after the pad, the
# times fall before, between and after the delayed edges. The last capture drops test_se together with the
# last shift edge at the pad and raises it together with the capture edge, so groups 1 to 3 still have their
# last shift edge ahead when the pad changes. A short load of SHORT_LOAD shifts follows each capture but the
# last, so that only the first and the last load need to pass the longest chain.
CAPTURES = [(5.0, 1.0), (1.0, 5.0), (19.0, 19.0), (0.0, 0.0)]
SHORT_LOAD = 8

# STAGGER
# Only the cells of the stagger delay lines get a delay (ns), about 2 ns for a step of three gates. Delay
# cells that balance the clock trees or repair hold stay at zero, like the tree around them.
STAGGER_CELLS = r"^u_test_ctrl\.gen_delay\[\d\]\.u_delay\.gen_cell\[\d+\]\.u_cell$"
STAGGER_DELAYS = {
    "sg13g2_dlygate4sd1_1": 0.22,
    "sg13g2_dlygate4sd2_1": 0.4,
    "sg13g2_dlygate4sd3_1": 0.67,
}
# The groups must shift at distinct times.
MINIMUM_STAGGER = 1.0


class FlushError(Exception):
    pass


# CHAIN LISTING
def read_listing(path):
    if not os.path.isfile(path):
        raise FlushError("missing chain listing " + path)
    chains = []
    seen = set()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if len(words) != 6 or words[2] != "in" or words[4] != "out":
                raise FlushError("%s:%d: malformed chain line" % (path, number))
            index = int(words[1])
            if index != len(chains) or words[3] != "iq_d[%d]" % index or words[5] != "out_d[%d]" % index:
                raise FlushError("%s:%d: chain %d out of order or on other pads" % (path, number, index))
            chains.append([])
        elif words[0] == "flop" and len(words) == 3 and words[2] in ("rise", "fall") and chains:
            chains[-1].append(("flop", words[1], words[2]))
        elif words[0] == "lockup" and len(words) == 2 and chains:
            chains[-1].append(("lockup", words[1], None))
        else:
            raise FlushError("%s:%d: unknown line %r" % (path, number, line.strip()))
        if len(words) > 1 and words[0] != "chain":
            if words[1] in seen:
                raise FlushError("%s:%d: %s listed twice" % (path, number, words[1]))
            seen.add(words[1])
    if len(chains) != CHAINS:
        raise FlushError("%s lists %d chains, not %d" % (path, len(chains), CHAINS))
    for index, elements in enumerate(chains):
        flops = [element for element in elements if element[0] == "flop"]
        if not flops or elements[0][0] != "flop" or elements[-1][0] != "flop":
            raise FlushError("chain %d must begin and end with a flop" % index)
    return chains


def shift_depth(elements, lockups_transparent):
    """Cycles from a scan-in change to the scan-out strobe that shows it.

    Time runs in half cycles from the rising edge of the cycle in which the tester drives scan-in:
    rising edges at even, falling edges at odd numbers, scan-in at 0.5, strobe at 1.5. A lockup latch
    takes the clock pin of the flop before it, so it is open while that pin is low.
    """
    now = 0.5
    launch_edge = None
    for kind, _, edge in elements:
        if kind == "flop":
            parity = 0 if edge == "rise" else 1
            capture = math.floor(now) + 1
            if capture % 2 != parity:
                capture += 1
            now = capture + 0.1
            launch_edge = edge
        elif not lockups_transparent:
            open_parity = 1 if launch_edge == "rise" else 0
            if math.floor(now) % 2 != open_parity:
                now = math.floor(now) + 1.1
    return math.ceil((now - 1.5) / 2.0 + 1e-9)


# BENCH
def netlist_include(path, muxes, chains, stagger_cells):
    monitors = []
    for group, name in muxes:
        monitors.append(("group %d multiplexer" % group, group, name, "X", None))
    for index, elements in enumerate(chains):
        flops = [element for element in elements if element[0] == "flop"]
        for place, flop in (("first", flops[0]), ("last", flops[-1])):
            monitors.append(("chain %d %s flop" % (index, place), index // GROUPS, flop[1], "CLK", "SCE"))
    lines = ["localparam int MONITORS = %d;" % len(monitors),
             "wire [MONITORS - 1:0] monitor_clock;",
             "wire [MONITORS - 1:0] monitor_enable;"]
    for number, (_, _, name, clock_pin, enable_pin) in enumerate(monitors):
        instance = "dut." + netlist_edit.verilog_name(name)
        lines.append("assign monitor_clock[%d] = %s.%s;" % (number, instance, clock_pin))
        enable = "%s.%s" % (instance, enable_pin) if enable_pin else "1'b1"
        lines.append("assign monitor_enable[%d] = %s;" % (number, enable))
    for name, master in stagger_cells:
        lines.append("defparam dut.%s.DELAY = %g;" % (netlist_edit.verilog_name(name), STAGGER_DELAYS[master]))
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_flush.py from the chain listing and the netlist.\n")
        handle.write("\n".join(lines) + "\n")
    return monitors


def schedule(load_cycles):
    """Cycle of each test_se change with its value and time, the capture cycles and the full loads."""
    changes = {1: (0b11, 30.0)}
    captures = []
    loads = [(SETUP_CYCLES, SETUP_CYCLES + load_cycles - 1)]
    cycle = SETUP_CYCLES + load_cycles
    for number, (fall, rise) in enumerate(CAPTURES):
        changes[cycle] = (0b10, fall)
        changes[cycle + 1] = (0b11, rise)
        captures.append(cycle + 1)
        cycle += 2
        if number < len(CAPTURES) - 1:
            cycle += SHORT_LOAD
    loads.append((cycle, cycle + load_cycles - 1))
    return changes, captures, loads, cycle + load_cycles


def write_stimulus(path, cycles, changes, seed):
    generator = random.Random(seed)
    scan_in = []
    mode = 0b00
    with open(path, "w") as handle:
        for cycle in range(cycles):
            word_in = generator.getrandbits(16)
            functional = generator.getrandbits(8)
            functional_time = generator.randrange(0, 400)
            change_time = 0
            if cycle in changes:
                mode, change_time = changes[cycle][0], int(round(changes[cycle][1] * 10))
            word = (mode << 56) | (change_time << 40) | (functional_time << 24) | (functional << 16) | word_in
            handle.write("%018x\n" % word)
            scan_in.append(word_in)
    return scan_in


# ANALYSIS
def read_trace(path, cycles, monitors):
    rows = []
    for line in open(path):
        words = line.split()
        if (len(words) != 6 or len(words[3]) != len(monitors) or len(words[4]) != len(monitors)
                or len(words[5].split(",")) != len(monitors)):
            raise FlushError("malformed trace line %r" % line.strip())
        rows.append(words)
    if len(rows) != cycles:
        raise FlushError("trace holds %d cycles, not %d" % (len(rows), cycles))
    return rows


def measure(scan_in, scan_out, first, last, expected, longest):
    """Delay of one load: the expected one if every strobe matches, else the one that does."""
    def matches(delay):
        checked = 0
        for cycle in range(first + delay, last + 1):
            if scan_out[cycle] not in "01" or scan_out[cycle] != scan_in[cycle - delay]:
                return False
            checked += 1
        return checked >= 16

    if matches(expected):
        return expected
    for delay in range(1, longest + 1):
        if delay != expected and matches(delay):
            return delay
    return None


def flush(netlist, listing, build_dir, seed, margin, timeout):
    started = time.time()
    os.makedirs(build_dir, exist_ok=True)
    chains = read_listing(listing)
    text, tops, masters = kit_models.netlist_masters(netlist)
    if "mpc_chip" not in tops:
        raise FlushError("netlist %s holds no module mpc_chip" % netlist)
    names = netlist_edit.instance_names(text)
    for index, elements in enumerate(chains):
        for kind, name, _ in elements:
            if name.replace("\\", "") not in names:
                raise FlushError("chain %d: %s %s is not in the netlist" % (index, kind, name))
    muxes = []
    for name in netlist_edit.instances_matching(text, r"^u_test_ctrl\.gen_group\[\d\]\.u_stagger_mux\.u_cell$"):
        muxes.append((int(re.search(r"gen_group\[(\d)\]", name).group(1)), name))
    if len(muxes) != GROUPS:
        raise FlushError("%d stagger multiplexers in the netlist, not %d" % (len(muxes), GROUPS))
    muxes.sort()
    stagger_cells = netlist_edit.instances_matching(text, STAGGER_CELLS, "|".join(STAGGER_DELAYS), masters=True)

    lengths = [sum(1 for element in elements if element[0] == "flop") for elements in chains]
    expected = [shift_depth(elements, True) for elements in chains]
    with_lockups = [shift_depth(elements, False) for elements in chains]
    longest = max(lengths) + margin
    changes, captures, loads, cycles = schedule(longest)
    if cycles > STIMULUS_DEPTH:
        raise FlushError("%d cycles exceed the bench's stimulus table of %d" % (cycles, STIMULUS_DEPTH))

    monitors = netlist_include(os.path.join(build_dir, "scan_flush_netlist.svh"), muxes, chains, stagger_cells)
    scan_in = write_stimulus(os.path.join(build_dir, "stimulus.hex"), cycles, changes, seed)
    srams = {master for master in masters if master.startswith("RM_IHPSG13")}
    files = [os.path.join(BENCH_DIR, "scan_flush_tb.sv"), netlist, os.path.join(BENCH_DIR, "physical_cells.v")]
    files += kit_models.prepare(os.path.join(build_dir, "models"), srams)
    image = os.path.join(build_dir, "scan_flush.vvp")
    kit_models.compile_bench(files, "scan_flush_tb", image, os.path.join(build_dir, "compile.log"),
                             include=build_dir)
    compiled = time.time()
    trace_path = os.path.join(build_dir, "trace.txt")
    log = kit_models.run_bench(image, os.path.join(build_dir, "simulate.log"), timeout,
                               ["+stimulus=" + os.path.join(build_dir, "stimulus.hex"), "+trace=" + trace_path,
                                "+cycles=%d" % cycles])
    if "SIMULATED %d cycles" % cycles not in log:
        raise FlushError("simulation did not finish, see " + os.path.join(build_dir, "simulate.log"))
    simulated = time.time()
    rows = read_trace(trace_path, cycles, monitors)

    lines = []
    failures = []
    lines.append("netlist %s" % netlist)
    lines.append("chains  %s" % listing)
    lines.append("%d cycles at 40 ns: %d set-up, a first and a last load of %d shifts, captures in cycles %s"
                 % (cycles, SETUP_CYCLES, longest, " ".join(str(cycle) for cycle in captures)))
    lines.append("test_se falls and rises at %s ns after the rising edge of clk"
                 % ", ".join("%g/%g" % capture for capture in CAPTURES))
    timed = sorted({master for _, master in stagger_cells})
    lines.append("%d stagger delay cells timed, %s" % (len(stagger_cells), ", ".join(
        "%s %g ns" % (master, STAGGER_DELAYS[master]) for master in timed)))
    lines.append("")
    lines.append("chain group flops lockups expected  measured  result")

    # SHIFT DEPTH PER CHAIN AND LOAD
    measured_all = {}
    for index, elements in enumerate(chains):
        column = CHAINS - 1 - index
        chain_in = "".join(format(word >> index & 1, "d") for word in scan_in)
        chain_out = "".join(row[2][column] for row in rows)
        measured = [measure(chain_in, chain_out, first, last, expected[index], longest) for first, last in loads]
        measured_all[index] = measured
        passed = all(value == expected[index] for value in measured)
        lockups = sum(1 for element in elements if element[0] == "lockup")
        text_measured = "/".join("none" if value is None else str(value) for value in measured)
        lines.append("%5d %5d %5d %7d %8d  %-9s %s" % (index, index // GROUPS, lengths[index], lockups,
                                                     expected[index], text_measured, "PASS" if passed else "FAIL"))
        if not passed:
            failures.append("chain %d shifts %s cycles, expected %d" % (index, text_measured, expected[index]))
        if with_lockups[index] != expected[index]:
            lines.append("      a lockup latch after a falling-edge flop adds a stage (%d cycles)"
                         % with_lockups[index])
    lines.append("")
    falling = [index for index, elements in enumerate(chains) if elements[0][2] == "fall"]
    for index in falling:
        # The first flop takes scan-in on the falling edge of the cycle in which the tester drives it.
        lines.append("chain %d begins on a falling-edge flop, so it shifts one cycle less than its flops" % index)

    # SHIFT EDGES PER GROUP
    shift_cycles = [cycle for cycle in range(SETUP_CYCLES, cycles) if cycle not in captures]
    for group in range(GROUPS):
        members = [number for number, monitor in enumerate(monitors) if monitor[1] == group]
        bad_edges = []
        bad_enables = []
        for cycle in range(SETUP_CYCLES, cycles):
            row = rows[cycle]
            for number in members:
                description, _, _, _, enable_pin = monitors[number]
                if row[3][number] != "1":
                    bad_edges.append("%s: %s rising edges in cycle %d" % (description, row[3][number], cycle))
                if enable_pin:
                    wanted = "0" if cycle in captures else "1"
                    if row[4][number] != wanted:
                        bad_enables.append("%s: scan enable %s at the edge of cycle %d, expected %s"
                                           % (description, row[4][number], cycle, wanted))
        shift_edges = cycles - SETUP_CYCLES - len(captures)
        result = "PASS" if not bad_edges and not bad_enables else "FAIL"
        lines.append("group %d: %d clock pins watched, one edge in each of %d cycles, %d shift and %d capture"
                     " edges expected: %s" % (group, len(members), cycles - SETUP_CYCLES, shift_edges,
                                              len(captures), result))
        for problem in (bad_edges + bad_enables)[:8]:
            lines.append("    " + problem)
        failures += bad_edges + bad_enables

    # STAGGER
    # Edge times of the group multiplexers: distinct in shift cycles, equal in capture cycles.
    def edge_times(number, selected):
        return sorted({int(rows[cycle][5].split(",")[number]) / 100.0 for cycle in selected
                       if rows[cycle][3][number] == "1"})

    previous = None
    for number, (description, group, _, _, _) in enumerate(monitors[:len(muxes)]):
        shift = edge_times(number, shift_cycles)
        capture = edge_times(number, captures)
        problems = []
        if len(shift) != 1 or len(capture) != 1:
            problems.append("edge times vary")
        elif previous is not None and shift[0] - previous[0] < MINIMUM_STAGGER:
            problems.append("less than %.1f ns after the group before" % MINIMUM_STAGGER)
        if previous is not None and capture and previous[1] and capture[0] != previous[1][0]:
            problems.append("capture edge apart from the group before")
        lines.append("%s: shift edge at %s ns, capture edge at %s ns after clk: %s"
                     % (description, "/".join("%.2f" % time for time in shift),
                        "/".join("%.2f" % time for time in capture), "FAIL" if problems else "PASS"))
        failures += ["%s: %s" % (description, problem) for problem in problems]
        previous = (shift[0] if shift else 0.0, capture)

    lines.append("")
    lines.append("time: compile %.0f s, simulation %.0f s, check %.0f s"
                 % (compiled - started, simulated - compiled, time.time() - simulated))
    return not failures, lines, failures, measured_all, expected


# NEGATIVE CASES
def broken_chain_netlist(netlist, chains, chain, path):
    """Copy of the netlist in which one flop of the chain takes its scan input past the flop before it."""
    text = open(netlist).read()
    elements = chains[chain]
    middle = len(elements) // 2
    for position in range(middle, len(elements)):
        window = elements[position - 2:position + 1]
        if len(window) == 3 and all(element[0] == "flop" for element in window):
            skipped = window[1][1]
            source = netlist_edit.pin_net(text, window[0][1], "Q")
            text = netlist_edit.connect_pin(text, window[2][1], "SCD", source)
            with open(path, "w") as handle:
                handle.write(text)
            return skipped
    raise FlushError("chain %d has no three flops in a row" % chain)


def bypassed_stagger_netlist(netlist, path):
    """Copy of the netlist whose group multiplexers take test_se from its pad, without the select flop."""
    text = open(netlist).read()
    pad_net = netlist_edit.pin_net(text, "u_pad_test_se", "p2c")
    muxes = netlist_edit.instances_matching(text, r"^u_test_ctrl\.gen_group\[\d\]\.u_stagger_mux\.u_cell$")
    for name in muxes:
        text = netlist_edit.connect_pin(text, name, "S", pad_net)
    with open(path, "w") as handle:
        handle.write(text)
    return len(muxes)


def pad_enable_netlist(netlist, path):
    """Copy of the netlist whose scan enables follow the test_se pad, while the group multiplexers keep the
    stagger select flop."""
    text = open(netlist).read()
    pad_net = netlist_edit.pin_net(text, "u_pad_test_se", "p2c")
    flops = netlist_edit.instances_matching(text, r"^u_test_ctrl\.scan_enable")
    if len(flops) != 1:
        raise FlushError("%d stagger select flops in the netlist, not 1" % len(flops))
    enable_net = netlist_edit.pin_net(text, flops[0], "Q")
    text = netlist_edit.connect_pin(text, flops[0], "Q", "pad_enable_select")
    muxes = netlist_edit.instances_matching(text, r"^u_test_ctrl\.gen_group\[\d\]\.u_stagger_mux\.u_cell$")
    for name in muxes:
        text = netlist_edit.connect_pin(text, name, "S", "pad_enable_select")
    top = text.find("module mpc_chip")
    header = text.find(");", top)
    end = text.find("endmodule", top)
    if top < 0 or header < 0 or end < 0:
        raise FlushError("netlist has no module mpc_chip")
    text = (text[:header + 2] + "\n wire pad_enable_select;" + text[header + 2:end]
            + " assign %s = %s;\n" % (enable_net, pad_net) + text[end:])
    with open(path, "w") as handle:
        handle.write(text)
    return enable_net.strip()


def expect_fail(arguments):
    """The three negative cases, two at a time. Each must fail in its own way."""
    chains = read_listing(arguments.chains)
    chain_dir = os.path.join(arguments.build, "broken_chain")
    stagger_dir = os.path.join(arguments.build, "bypassed_stagger")
    enable_dir = os.path.join(arguments.build, "pad_enable")
    for directory in (chain_dir, stagger_dir, enable_dir):
        os.makedirs(directory, exist_ok=True)
    broken = os.path.join(chain_dir, "broken.v")
    skipped = broken_chain_netlist(arguments.netlist, chains, arguments.break_chain, broken)
    bypassed = os.path.join(stagger_dir, "bypassed.v")
    rewired = bypassed_stagger_netlist(arguments.netlist, bypassed)
    pad_enable = os.path.join(enable_dir, "pad_enable.v")
    enable_net = pad_enable_netlist(arguments.netlist, pad_enable)

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        chain_run = pool.submit(flush, broken, arguments.chains, chain_dir, arguments.seed, arguments.margin,
                                arguments.timeout)
        stagger_run = pool.submit(flush, bypassed, arguments.chains, stagger_dir, arguments.seed,
                                  arguments.margin, arguments.timeout)
        enable_run = pool.submit(flush, pad_enable, arguments.chains, enable_dir, arguments.seed,
                                 arguments.margin, arguments.timeout)
        chain_result = chain_run.result()
        stagger_result = stagger_run.result()
        enable_result = enable_run.result()

    print("NEGATIVE CASE 1: chain %d without %s in its scan path"
          % (arguments.break_chain, skipped.replace("\\", "")))
    passed, lines, failures, measured, expected = chain_result
    print("\n".join(lines))
    print("SCAN FLUSH %s" % ("PASS" if passed else "FAIL"))
    others_clean = all(all(value == expected[index] for value in measured[index])
                       for index in measured if index != arguments.break_chain)
    short = all(value == expected[arguments.break_chain] - 1 for value in measured[arguments.break_chain])
    chain_seen = not passed and others_clean and short
    print("expected: FAIL on chain %d alone, one cycle short: %s\n"
          % (arguments.break_chain, "seen" if chain_seen else "NOT SEEN"))

    print("NEGATIVE CASE 2: %d group multiplexers selected by the test_se pad, without the stagger select flop"
          % rewired)
    passed, lines, failures, measured, expected = stagger_result
    print("\n".join(lines))
    print("SCAN FLUSH %s" % ("PASS" if passed else "FAIL"))
    stagger_seen = not passed and any("rising edges" in failure for failure in failures)
    print("expected: FAIL with a wrong count of shift edges: %s\n" % ("seen" if stagger_seen else "NOT SEEN"))

    # With the enables on the pad, test_se falling with the last shift edge at the pad reaches groups 1 to 3
    # before their own last shift edge.
    print("NEGATIVE CASE 3: scan enables driven by the test_se pad (%s), group multiplexers on the stagger"
          " select flop" % enable_net)
    passed, lines, failures, measured, expected = enable_result
    print("\n".join(lines))
    print("SCAN FLUSH %s" % ("PASS" if passed else "FAIL"))
    _, captures, _, _ = schedule(max(sum(1 for element in elements if element[0] == "flop")
                                     for elements in chains) + arguments.margin)
    last_shift = captures[-1] - 1
    late_chains = {int(failure.split()[1]) for failure in failures
                   if "scan enable 0 at the edge of cycle %d," % last_shift in failure}
    enable_seen = not passed and late_chains >= set(range(GROUPS, CHAINS))
    print("expected: FAIL with the scan enable low at the last shift edge (cycle %d) of groups 1 to 3: %s\n"
          % (last_shift, "seen" if enable_seen else "NOT SEEN"))

    return chain_seen and stagger_seen and enable_seen


def main():
    parser = argparse.ArgumentParser(description="Scan flush of the chip netlist in shift mode.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain listing written by the flow")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scansim", "flush"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=32, help="shifts beyond the longest chain in each load")
    parser.add_argument("--timeout", type=int, default=540, help="simulation time-out in seconds")
    parser.add_argument("--expect-fail", action="store_true",
                        help="run the negative cases on broken copies of the netlist; each must fail")
    parser.add_argument("--break-chain", type=int, default=9)
    arguments = parser.parse_args()

    verdict = "SCAN FLUSH NEGATIVE CASES" if arguments.expect_fail else "SCAN FLUSH"
    try:
        if arguments.expect_fail:
            good = expect_fail(arguments)
            print("%s %s" % (verdict, "PASS" if good else "FAIL"))
            return 0 if good else 1
        passed, lines, failures, _, _ = flush(arguments.netlist, arguments.chains, arguments.build,
                                              arguments.seed, arguments.margin, arguments.timeout)
    except (FlushError, netlist_edit.NetlistError, kit_models.ModelError, OSError, ValueError, re.error) as error:
        print("ERROR: %s" % error)
        print("%s FAIL" % verdict)
        return 1
    print("\n".join(lines))
    print("SCAN FLUSH %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
