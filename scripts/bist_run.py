#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))

import kit_models  # noqa: E402

BENCH = os.path.join(ROOT, "tb", "mpc_bist_tb.sv")
SRAM_MODEL = os.path.join(ROOT, "tb", "sram_2p_checked.v")
DELAY_MODEL = os.path.join(ROOT, "tb", "sg13g2_dlygate4sd3_1.v")
PHYSICAL_CELLS = os.path.join(ROOT, "tests", "scan", "physical_cells.v")
DESIGN = os.path.join(ROOT, "design.json")
MACROS = 8

# CASES
# Each case: plusargs, the BIST_MAP that the chip must report, and whether the bench must pass. The claim cases
# tell the bench to expect no fault or the wrong macro, and the bench must reject both.
STUCK_LANE1_E = "+stuck_macro=4 +stuck_bit=13 +stuck_value=1 +stuck_port=a"
CASES = {
    "pass": ("", 0x00, True),
    "stuck_lane1_e": (STUCK_LANE1_E, 0x10, True),
    "stuck_output_buffer": ("+stuck_macro=7 +stuck_bit=31 +stuck_value=0 +stuck_port=b", 0x80, True),
    "claim_none": (STUCK_LANE1_E + " +expect_map=0", 0x10, False),
    "claim_wrong": (STUCK_LANE1_E + " +expect_map=8", 0x10, False),
}

# Each run: name, case, start. The netlist starts every flop and memory bit at random (seeds 1 and 2) or at
# one, as after power-up. RTL starts at zero, since the wrappers' MEN assertions are not held off in reset
# and fire on a random start.
RANDOM_START = "+verilator+rand+reset+2 +verilator+seed+%d"
RTL_RUNS = [(name, name, "") for name in CASES]
NETLIST_RUNS = [("pass_seed1", "pass", RANDOM_START % 1), ("pass_seed2", "pass", RANDOM_START % 2),
                ("pass_ones", "pass", "+verilator+rand+reset+1")]
NETLIST_RUNS += [(name, name, RANDOM_START % 1) for name in CASES if name != "pass"]
FOUR_STATE_RUNS = [("pass", "pass", ""), ("stuck_lane1_e", "stuck_lane1_e", "")]


class RunError(Exception):
    pass


def run_command(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise RunError("%s passed its time-out of %d s, see %s" % (command[0], timeout, log))
    except OSError as error:
        raise RunError("%s cannot run: %s" % (command[0], error))
    return result.returncode


# BUILDS
def build_rtl(build_dir, jobs, timeout):
    kit = kit_models.KIT
    with open(DESIGN) as handle:
        sources = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]

    # The kit's pad models declare the pad pin inout, which Verilator rejects on an input unless ASSIGNIN is
    # waived. The kit cells are read as a library, so the bench's delay gate takes the place of the kit's.
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs), "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-ASSIGNIN",
               "-Wno-MODDUP", "-Wno-MULTIDRIVEN", "--top-module", "mpc_bist_tb",
               "-Mdir", os.path.join(build_dir, "obj"), BENCH] + sources
    command += [SRAM_MODEL, DELAY_MODEL, kit_models.SRAM_CORE, kit_models.PADS, "-v", kit_models.STDCELL,
                kit_models.PRIMITIVES]
    for path in [BENCH, SRAM_MODEL, DELAY_MODEL, kit_models.SRAM_CORE, kit_models.PADS, kit_models.STDCELL,
                 kit_models.PRIMITIVES] + sources:
        if not os.path.isfile(path):
            raise RunError("missing " + path)
    log = os.path.join(build_dir, "build.log")
    if run_command(command, log, timeout) != 0:
        raise RunError("Verilator build failed, see " + log)
    return [os.path.join(build_dir, "obj", "Vmpc_bist_tb")]


def check_netlist(netlist):
    text, tops, masters = kit_models.netlist_masters(netlist)
    if "mpc_chip" not in tops:
        raise RunError("netlist %s holds no module mpc_chip" % netlist)
    srams = sorted(master for master in masters if master.startswith("RM_IHPSG13"))
    if srams != ["RM_IHPSG13_2P_256x32_c2_bm_bist"]:
        raise RunError("netlist %s has the macros %s" % (netlist, ", ".join(srams) or "none"))
    count = len(re.findall(r"^\s*RM_IHPSG13_2P_256x32_c2_bm_bist\s", text, flags=re.M))
    if count != MACROS:
        raise RunError("netlist %s has %d macros, not %d" % (netlist, count, MACROS))


def build_netlist(netlist, build_dir, jobs, timeout):
    check_netlist(netlist)
    models = kit_models.prepare(os.path.join(build_dir, "models"), set())

    # The kit's cells are taken without their specify blocks, as in the scan flush. Their clock-to-output delay
    # goes too, since Verilator would make a timed process of every flop.
    cells = os.path.join(build_dir, "models", "cells_zero_delay.v")
    with open(models[0]) as handle:
        text = handle.read()
    with open(cells, "w") as handle:
        handle.write(re.sub(r"\bbuf #\([^)]*\) ", "buf ", text))
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-DFUNCTIONAL", "-DNETLIST",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-ASSIGNIN",
               "-Wno-MODDUP", "-Wno-MULTIDRIVEN", "--top-module", "mpc_bist_tb",
               "-Mdir", os.path.join(build_dir, "obj"), BENCH, netlist, PHYSICAL_CELLS, SRAM_MODEL,
               kit_models.SRAM_CORE, models[1], "-v", cells, kit_models.PRIMITIVES]
    log = os.path.join(build_dir, "build.log")
    if run_command(command, log, timeout) != 0:
        raise RunError("Verilator build failed, see " + log)
    return [os.path.join(build_dir, "obj", "Vmpc_bist_tb")]


def build_four_state(netlist, build_dir, timeout):
    check_netlist(netlist)

    # The netlist takes the kit's cells without their specify blocks, and the stagger gates keep no delay,
    # since no group clock passes the stagger outside shift mode.
    files = [BENCH, netlist, PHYSICAL_CELLS] + kit_models.prepare(os.path.join(build_dir, "models"), set())
    files += [SRAM_MODEL, kit_models.SRAM_CORE]
    image = os.path.join(build_dir, "mpc_bist_tb.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DNETLIST", "-s", "mpc_bist_tb", "-o", image] + files
    log = os.path.join(build_dir, "build.log")
    if run_command(command, log, timeout) != 0:
        raise RunError("iverilog failed, see " + log)
    return ["vvp", "-n", image]


# RUNS
def show_map(reported):
    if reported is None:
        return "-"
    if isinstance(reported, str):
        return "0x" + reported
    return "0x%02x" % reported


def run_case(simulator, run, build_dir, timeout):
    name, case, start = run
    plusargs, expected_map, must_pass = CASES[case]
    log = os.path.join(build_dir, name + ".log")
    started = time.time()
    status = run_command(simulator + start.split() + plusargs.split(), log, timeout)
    wall = time.time() - started
    text = open(log, errors="replace").read()

    passed = (status == 0 and re.search(r"^BENCH PASS$", text, flags=re.M) is not None
              and not re.search(r"BENCH FAIL|^ERROR|%Error", text, flags=re.M))
    found = re.search(r"^BIST_MAP 0x([0-9a-fA-FxXzZ]+)", text, flags=re.M)
    reported = None
    if found:
        reported = found.group(1).lower()
        if re.fullmatch(r"[0-9a-f]+", reported):
            reported = int(reported, 16)
    simulated = re.search(r"^FIGURE simulated_ns (\d+)", text, flags=re.M)
    problems = []
    if reported is None:
        problems.append("no BIST_MAP read")
    elif reported != expected_map:
        problems.append("BIST_MAP %s, expected 0x%02x" % (show_map(reported), expected_map))
    if must_pass and not passed:
        problems.append("bench failed")
    if not must_pass:
        if passed:
            problems.append("bench passed a wrong expectation")
        elif not re.search(r"^BENCH FAIL .*BIST_MAP", text, flags=re.M):
            problems.append("bench failed, but not on BIST_MAP")
    return {
        "name": name,
        "status": status,
        "reported": reported,
        "expected_map": expected_map,
        "text": text,
        "must": "pass" if must_pass else "fail",
        "bench": "PASS" if passed else "FAIL",
        "map": show_map(reported),
        "simulated_us": "-" if not simulated else "%.1f" % (int(simulated.group(1)) / 1000.0),
        "wall": wall,
        "problems": problems,
        "log": log,
    }


# UNKNOWN RESULT
# In the release 1.0 netlist the comparators' fail flags turn unknown at the start of the first run, since the
# expected word has no reset. The must-fail form accepts only that failure. The bench must finish and read
# BIST_MAP with unknown bits, its known bits as expected, and fail on nothing else. test_fail must read unknown
# in the clean case, and 1 where a stuck bit sets one flag, since that flag decides the OR of them all.
UNKNOWN_MAP = r"BIST_MAP 0x[0-9a-fA-FxXzZ]*[xXzZ][0-9a-fA-FxXzZ]*, expected 0x[0-9a-fA-F]+"
UNKNOWN_FAIL = r"test_fail [xXzZ], expected 0"
UNKNOWN_STATUS = r"STATUS fail bit [xXzZ], expected 0"


def unknown_map_agrees(reported, expected_map):
    if not isinstance(reported, str) or not re.fullmatch(r"[0-9a-fxz]{4}", reported):
        return False
    if not re.search(r"[xz]", reported):
        return False
    for digit, text in enumerate(reported):
        expected = (expected_map >> (4 * (3 - digit))) & 0xF
        if text not in "xz" and int(text, 16) != expected:
            return False
    return True


def unknown_failure(result):
    """Reasons why a four-state log does not show the unknown result, or none if it does."""
    text = result["text"]
    expected_map = result["expected_map"]
    test_fail = "[xXzZ]" if expected_map == 0 else "1"
    allowed = [UNKNOWN_MAP] + ([UNKNOWN_FAIL, UNKNOWN_STATUS] if expected_map == 0 else [])
    messages = re.findall(r"^BENCH FAIL t=\S+ ns (.*)$", text, flags=re.M)
    problems = []
    if result["status"] != 0:
        problems.append("simulator ended with status %d" % result["status"])
    if not (re.search(r"^FIGURE simulated_ns \d+", text, flags=re.M) and re.search(r"^BENCH FAIL$", text, flags=re.M)):
        problems.append("bench did not finish with a failure")
    if not re.search(r"^BIST_MAP 0x[0-9a-fA-FxXzZ]+, test_done 1, test_fail %s," % test_fail, text, flags=re.M):
        problems.append("no BIST_MAP read with test_done 1 and test_fail %s" % ("unknown" if expected_map == 0
                                                                                else "1"))
    if not unknown_map_agrees(result["reported"], expected_map):
        problems.append("BIST_MAP %s, not 0x%04x with unknown bits" % (show_map(result["reported"]), expected_map))
    if not any(re.fullmatch(UNKNOWN_MAP, message) for message in messages):
        problems.append("bench did not fail on BIST_MAP")
    if expected_map == 0 and not any(re.fullmatch(UNKNOWN_FAIL, message) for message in messages):
        problems.append("bench did not fail on test_fail")
    others = [message for message in messages if not any(re.fullmatch(pattern, message) for pattern in allowed)]
    if others:
        problems.append("bench failed for another reason: " + others[0])
    if re.search(r"^ERROR|%Error", text, flags=re.M):
        problems.append("simulator error")
    return problems


def run_level(level, simulator, runs, build_dir, jobs, timeout):
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda run: run_case(simulator, run, build_dir, timeout), runs))
    for result in results:
        result["level"] = level
    return results


def main():
    parser = argparse.ArgumentParser(description="Memory BIST over the register ring, on RTL and on a netlist.")
    parser.add_argument("--netlist", help="chip netlist (6_final.v of a flow run)")
    parser.add_argument("--rtl-only", action="store_true")
    parser.add_argument("--netlist-only", action="store_true")
    parser.add_argument("--four-state", action="store_true",
                        help="also run the netlist in Icarus, from unknown flops and memories")
    parser.add_argument("--four-state-only", action="store_true",
                        help="run the netlist in Icarus alone, without the RTL and Verilator builds")
    parser.add_argument("--expect-four-state-fail", action="store_true",
                        help="as --four-state-only, and pass only if both cases read BIST_MAP unknown")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "bist"))
    parser.add_argument("--jobs", type=int, default=3, help="parallel simulations and build jobs")
    parser.add_argument("--timeout", type=int, default=2400, help="time-out of one build or run in seconds")
    arguments = parser.parse_args()

    negative = arguments.expect_four_state_fail
    four_state_only = arguments.four_state_only or negative
    four_state = arguments.four_state or four_state_only
    results = []
    lines = []
    try:
        if four_state_only and (arguments.rtl_only or arguments.netlist_only):
            raise RunError("--four-state-only and --expect-four-state-fail exclude --rtl-only and --netlist-only")
        if (four_state or not arguments.rtl_only) and not arguments.netlist:
            raise RunError("no --netlist given")
        if not arguments.netlist_only and not four_state_only:
            build_dir = os.path.join(arguments.build, "rtl")
            os.makedirs(build_dir, exist_ok=True)
            started = time.time()
            simulator = build_rtl(build_dir, arguments.jobs, arguments.timeout)
            lines.append("rtl build %.0f s" % (time.time() - started))
            results += run_level("rtl", simulator, RTL_RUNS, build_dir, arguments.jobs, arguments.timeout)
        if not arguments.rtl_only and not four_state_only:
            netlist = os.path.abspath(arguments.netlist)
            build_dir = os.path.join(arguments.build, "netlist")
            os.makedirs(build_dir, exist_ok=True)
            started = time.time()
            simulator = build_netlist(netlist, build_dir, arguments.jobs, arguments.timeout)
            lines.append("netlist %s" % netlist)
            lines.append("netlist build %.0f s" % (time.time() - started))
            results += run_level("netlist", simulator, NETLIST_RUNS, build_dir, arguments.jobs, arguments.timeout)
        if four_state:
            netlist = os.path.abspath(arguments.netlist)
            build_dir = os.path.join(arguments.build, "four_state_negative" if negative else "four_state")
            os.makedirs(build_dir, exist_ok=True)
            started = time.time()
            simulator = build_four_state(netlist, build_dir, arguments.timeout)
            if four_state_only:
                lines.append("netlist %s" % netlist)
            lines.append("four-state build %.0f s" % (time.time() - started))
            results += run_level("4-state", simulator, FOUR_STATE_RUNS, build_dir, arguments.jobs,
                                 arguments.timeout)
    except (RunError, kit_models.ModelError, OSError, ValueError) as error:
        print("\n".join(lines))
        print("ERROR: %s" % error)
        print("BIST RUN FAIL")
        if negative:
            print("BIST FOUR-STATE NEGATIVE CASE FAIL")
        return 1

    # The must-fail form judges each case by its unknown result, and the plain verdict still follows the
    # benches, as if both had to pass.
    failed = any(result["problems"] for result in results)
    if negative:
        for result in results:
            result["must"] = "fail"
            result["problems"] = unknown_failure(result)

    print("\n".join(lines))
    print("")
    print("%-8s %-20s %-6s %-8s %6s %13s %8s  %s" % ("level", "case", "must", "bench", "map", "simulated us",
                                                    "wall s", "result"))
    for result in results:
        verdict = "ok" if not result["problems"] else "FAIL " + "; ".join(result["problems"])
        print("%-8s %-20s %-6s %-8s %6s %13s %8.0f  %s" % (result["level"], result["name"], result["must"],
                                                          result["bench"], result["map"], result["simulated_us"],
                                                          result["wall"], verdict))
    print("BIST RUN %s" % ("FAIL" if failed else "PASS"))
    if negative:
        seen = len(results) == len(FOUR_STATE_RUNS) and not any(result["problems"] for result in results)
        print("expected: FAIL with BIST_MAP unknown in %s, test_fail unknown in pass: %s"
              % (" and ".join(run[0] for run in FOUR_STATE_RUNS), "seen" if seen else "NOT SEEN"))
        print("BIST FOUR-STATE NEGATIVE CASE %s" % ("PASS" if seen else "FAIL"))
        return 0 if seen else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
