diff --git a/rtl/mpc_mbist.sv b/rtl/mpc_mbist.sv
index bc72576..9a92ca8 100644
--- a/rtl/mpc_mbist.sv
+++ b/rtl/mpc_mbist.sv
@@ -230,7 +230,14 @@ module mpc_mbist #(
   always_ff @(posedge core_clk) begin
     bist_addr <= address;
     bist_din <= {32{write_value}};
-    if (state == RUN) begin
+  end
+
+  // The expected word is reset, because every comparator reads it while its strobes are low, and a word that
+  // is unknown until the first March element leaves the fail flags unknown in a four-state simulation.
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      bist_expect <= '0;
+    end else if (state == RUN) begin
       bist_expect <= {32{read_value}};
     end
   end
diff --git a/scripts/bist_run.py b/scripts/bist_run.py
index 48e7671..163c66d 100755
--- a/scripts/bist_run.py
+++ b/scripts/bist_run.py
@@ -173,6 +173,10 @@ def run_case(simulator, run, build_dir, timeout):
             problems.append("bench failed, but not on BIST_MAP")
     return {
         "name": name,
+        "status": status,
+        "reported": reported,
+        "expected_map": expected_map,
+        "text": text,
         "must": "pass" if must_pass else "fail",
         "bench": "PASS" if passed else "FAIL",
         "map": show_map(reported),
@@ -183,6 +187,57 @@ def run_case(simulator, run, build_dir, timeout):
     }
 
 
+# UNKNOWN RESULT
+# In the release 1.0 netlist the comparators' fail flags turn unknown at the start of the first run, since the
+# expected word has no reset. The must-fail form accepts only that failure. The bench must finish and read
+# BIST_MAP with unknown bits, its known bits as expected, and fail on nothing else. test_fail must read unknown
+# in the clean case, and 1 where a stuck bit sets one flag, since that flag decides the OR of them all.
+UNKNOWN_MAP = r"BIST_MAP 0x[0-9a-fA-FxXzZ]*[xXzZ][0-9a-fA-FxXzZ]*, expected 0x[0-9a-fA-F]+"
+UNKNOWN_FAIL = r"test_fail [xXzZ], expected 0"
+UNKNOWN_STATUS = r"STATUS fail bit [xXzZ], expected 0"
+
+
+def unknown_map_agrees(reported, expected_map):
+    if not isinstance(reported, str) or not re.fullmatch(r"[0-9a-fxz]{4}", reported):
+        return False
+    if not re.search(r"[xz]", reported):
+        return False
+    for digit, text in enumerate(reported):
+        expected = (expected_map >> (4 * (3 - digit))) & 0xF
+        if text not in "xz" and int(text, 16) != expected:
+            return False
+    return True
+
+
+def unknown_failure(result):
+    """Reasons why a four-state log does not show the unknown result, or none if it does."""
+    text = result["text"]
+    expected_map = result["expected_map"]
+    test_fail = "[xXzZ]" if expected_map == 0 else "1"
+    allowed = [UNKNOWN_MAP] + ([UNKNOWN_FAIL, UNKNOWN_STATUS] if expected_map == 0 else [])
+    messages = re.findall(r"^BENCH FAIL t=\S+ ns (.*)$", text, flags=re.M)
+    problems = []
+    if result["status"] != 0:
+        problems.append("simulator ended with status %d" % result["status"])
+    if not (re.search(r"^FIGURE simulated_ns \d+", text, flags=re.M) and re.search(r"^BENCH FAIL$", text, flags=re.M)):
+        problems.append("bench did not finish with a failure")
+    if not re.search(r"^BIST_MAP 0x[0-9a-fA-FxXzZ]+, test_done 1, test_fail %s," % test_fail, text, flags=re.M):
+        problems.append("no BIST_MAP read with test_done 1 and test_fail %s" % ("unknown" if expected_map == 0
+                                                                                else "1"))
+    if not unknown_map_agrees(result["reported"], expected_map):
+        problems.append("BIST_MAP %s, not 0x%04x with unknown bits" % (show_map(result["reported"]), expected_map))
+    if not any(re.fullmatch(UNKNOWN_MAP, message) for message in messages):
+        problems.append("bench did not fail on BIST_MAP")
+    if expected_map == 0 and not any(re.fullmatch(UNKNOWN_FAIL, message) for message in messages):
+        problems.append("bench did not fail on test_fail")
+    others = [message for message in messages if not any(re.fullmatch(pattern, message) for pattern in allowed)]
+    if others:
+        problems.append("bench failed for another reason: " + others[0])
+    if re.search(r"^ERROR|%Error", text, flags=re.M):
+        problems.append("simulator error")
+    return problems
+
+
 def run_level(level, simulator, runs, build_dir, jobs, timeout):
     with ThreadPoolExecutor(max_workers=jobs) as pool:
         results = list(pool.map(lambda run: run_case(simulator, run, build_dir, timeout), runs))
@@ -198,24 +253,33 @@ def main():
     parser.add_argument("--netlist-only", action="store_true")
     parser.add_argument("--four-state", action="store_true",
                         help="also run the netlist in Icarus, from unknown flops and memories")
+    parser.add_argument("--four-state-only", action="store_true",
+                        help="run the netlist in Icarus alone, without the RTL and Verilator builds")
+    parser.add_argument("--expect-four-state-fail", action="store_true",
+                        help="as --four-state-only, and pass only if both cases read BIST_MAP unknown")
     parser.add_argument("--build", default=os.path.join(ROOT, "build", "bist"))
     parser.add_argument("--jobs", type=int, default=3, help="parallel simulations and build jobs")
     parser.add_argument("--timeout", type=int, default=2400, help="time-out of one build or run in seconds")
     arguments = parser.parse_args()
 
+    negative = arguments.expect_four_state_fail
+    four_state_only = arguments.four_state_only or negative
+    four_state = arguments.four_state or four_state_only
     results = []
     lines = []
     try:
-        if (arguments.four_state or not arguments.rtl_only) and not arguments.netlist:
+        if four_state_only and (arguments.rtl_only or arguments.netlist_only):
+            raise RunError("--four-state-only and --expect-four-state-fail exclude --rtl-only and --netlist-only")
+        if (four_state or not arguments.rtl_only) and not arguments.netlist:
             raise RunError("no --netlist given")
-        if not arguments.netlist_only:
+        if not arguments.netlist_only and not four_state_only:
             build_dir = os.path.join(arguments.build, "rtl")
             os.makedirs(build_dir, exist_ok=True)
             started = time.time()
             simulator = build_rtl(build_dir, arguments.jobs, arguments.timeout)
             lines.append("rtl build %.0f s" % (time.time() - started))
             results += run_level("rtl", simulator, RTL_RUNS, build_dir, arguments.jobs, arguments.timeout)
-        if not arguments.rtl_only:
+        if not arguments.rtl_only and not four_state_only:
             netlist = os.path.abspath(arguments.netlist)
             build_dir = os.path.join(arguments.build, "netlist")
             os.makedirs(build_dir, exist_ok=True)
@@ -224,11 +288,14 @@ def main():
             lines.append("netlist %s" % netlist)
             lines.append("netlist build %.0f s" % (time.time() - started))
             results += run_level("netlist", simulator, NETLIST_RUNS, build_dir, arguments.jobs, arguments.timeout)
-        if arguments.four_state:
-            build_dir = os.path.join(arguments.build, "four_state")
+        if four_state:
+            netlist = os.path.abspath(arguments.netlist)
+            build_dir = os.path.join(arguments.build, "four_state_negative" if negative else "four_state")
             os.makedirs(build_dir, exist_ok=True)
             started = time.time()
-            simulator = build_four_state(os.path.abspath(arguments.netlist), build_dir, arguments.timeout)
+            simulator = build_four_state(netlist, build_dir, arguments.timeout)
+            if four_state_only:
+                lines.append("netlist %s" % netlist)
             lines.append("four-state build %.0f s" % (time.time() - started))
             results += run_level("4-state", simulator, FOUR_STATE_RUNS, build_dir, arguments.jobs,
                                  arguments.timeout)
@@ -236,20 +303,34 @@ def main():
         print("\n".join(lines))
         print("ERROR: %s" % error)
         print("BIST RUN FAIL")
+        if negative:
+            print("BIST FOUR-STATE NEGATIVE CASE FAIL")
         return 1
 
+    # The must-fail form judges each case by its unknown result, and the plain verdict still follows the
+    # benches, as if both had to pass.
+    failed = any(result["problems"] for result in results)
+    if negative:
+        for result in results:
+            result["must"] = "fail"
+            result["problems"] = unknown_failure(result)
+
     print("\n".join(lines))
     print("")
     print("%-8s %-20s %-6s %-8s %6s %13s %8s  %s" % ("level", "case", "must", "bench", "map", "simulated us",
                                                     "wall s", "result"))
-    failed = False
     for result in results:
         verdict = "ok" if not result["problems"] else "FAIL " + "; ".join(result["problems"])
-        failed = failed or bool(result["problems"])
         print("%-8s %-20s %-6s %-8s %6s %13s %8.0f  %s" % (result["level"], result["name"], result["must"],
                                                           result["bench"], result["map"], result["simulated_us"],
                                                           result["wall"], verdict))
     print("BIST RUN %s" % ("FAIL" if failed else "PASS"))
+    if negative:
+        seen = len(results) == len(FOUR_STATE_RUNS) and not any(result["problems"] for result in results)
+        print("expected: FAIL with BIST_MAP unknown in %s, test_fail unknown in pass: %s"
+              % (" and ".join(run[0] for run in FOUR_STATE_RUNS), "seen" if seen else "NOT SEEN"))
+        print("BIST FOUR-STATE NEGATIVE CASE %s" % ("PASS" if seen else "FAIL"))
+        return 0 if seen else 1
     return 1 if failed else 0
 
 
diff --git a/scripts/xcheck.py b/scripts/xcheck.py
index bc67914..2d5d56e 100644
--- a/scripts/xcheck.py
+++ b/scripts/xcheck.py
@@ -19,6 +19,9 @@ INTERFACE = os.path.join(ROOT, "doc", "interface.rst")
 # unknown. The negative case removes that reset in a copy of the netlist.
 UNRESET_PATTERN = r"^u_core\.u_out_port\.phase\["
 
+# A BIST run lasts at least the March test, from the start to test_done.
+MARCH_CYCLES = 5154
+
 
 class CheckError(Exception):
     pass
@@ -35,7 +38,7 @@ def reset_length():
     return int(match.group(1))
 
 
-def xcheck(netlist, build_dir, cycles, timeout):
+def xcheck(netlist, build_dir, cycles, after, timeout):
     started = time.time()
     os.makedirs(build_dir, exist_ok=True)
     text, tops, masters = kit_models.netlist_masters(netlist)
@@ -48,30 +51,104 @@ def xcheck(netlist, build_dir, cycles, timeout):
     image = os.path.join(build_dir, "xcheck.vvp")
     kit_models.compile_bench(files, "xcheck_tb", image, os.path.join(build_dir, "compile.log"))
     compiled = time.time()
-    log = kit_models.run_bench(image, os.path.join(build_dir, "simulate.log"), timeout,
-                               ["+reset_ns=%d" % reset_ns, "+cycles=%d" % cycles])
+    log_path = os.path.join(build_dir, "simulate.log")
+    log = kit_models.run_bench(image, log_path, timeout,
+                               ["+reset_ns=%d" % reset_ns, "+cycles=%d" % cycles, "+after=%d" % after])
     simulated = time.time()
-    if "SIMULATED %d cycles" % cycles not in log:
-        raise CheckError("simulation did not finish, see " + os.path.join(build_dir, "simulate.log"))
+    passed, lines, failures = report(log, log_path, reset_ns, cycles, after)
+    lines = ["netlist %s" % netlist] + lines
+    lines.append("")
+    lines.append("time: compile %.0f s, simulation %.0f s" % (compiled - started, simulated - compiled))
+    return passed, lines, failures
+
+
+def find(label, pattern, log, log_path):
+    match = re.search(pattern, log, flags=re.M)
+    if not match:
+        raise CheckError("no %s line in %s" % (label, log_path))
+    return match
+
+
+def status_value(text):
+    return int(text, 16) if re.fullmatch(r"[0-9a-f]{4}", text) else None
 
+
+def report(log, log_path, reset_ns, cycles, after):
+    """Result table and failing checks from the simulation log."""
+    total = int(find("SIMULATED", r"^SIMULATED (\d+) cycles$", log, log_path).group(1))
     outputs = re.findall(r"^OUTPUT (\S+) unknown (\d+) first_unknown (-?\d+) first_high (-?\d+)$", log, flags=re.M)
     if len(outputs) != 9:
         raise CheckError("simulation reported %d outputs, not 9" % len(outputs))
-    lines = ["netlist %s" % netlist,
-             "rst_n low for %d ns with every clock running, then %d core cycles at 7.2338 ns" % (reset_ns, cycles),
+    bist = find("BIST request", r"^BIST request (\d+) lock ([01xz]) done (-?\d+) done_drops (\d+) fail_set (\d+) "
+                r"relock (-?\d+) valid (-?\d+)$", log, log_path)
+    lock = bist.group(2)
+    request, done, done_drops, fail_set, relock, valid = map(int, bist.group(1, 3, 4, 5, 6, 7))
+    run_outputs = re.findall(r"^BIST output (test_done|test_fail) unknown (\d+) first_unknown (-?\d+)$", log,
+                             flags=re.M)
+    if [name for name, unknown, first in run_outputs] != ["test_done", "test_fail"]:
+        raise CheckError("no unknown counts of test_done and test_fail across the run in " + log_path)
+    reads = find("STATUS reads", r"^STATUS reads (\d+) unknown (\d+) first_unknown (-?\d+) busy_read (-?\d+) "
+                 r"done_read (-?\d+) first 0x([0-9a-fxzXZ]{4}) last 0x([0-9a-fxzXZ]{4})$", log, log_path)
+    read_count, status_unknown, status_first_unknown, busy_read, done_read = map(int, reads.groups()[:5])
+    first_status, last_status = (value.lower() for value in reads.groups()[5:])
+    bist_map = find("BIST_MAP", r"^BIST_MAP 0x([0-9a-fxzXZ]{4})$", log, log_path).group(1).lower()
+    if done >= 0 and total < done + after:
+        raise CheckError("simulation ended at cycle %d, before cycle %d" % (total, done + after))
+
+    # OUTPUTS
+    lines = ["rst_n low for %d ns with every clock running, then %d core cycles at 7.2338 ns" % (reset_ns, total),
+             "STATUS reads from cycle %d, a memory BIST run requested on test_mbist at cycle %d, and %d cycles "
+             "watched after test_done rises" % (cycles, request, after),
              "",
              "output      unknown cycles  first unknown  first high  result",
              "(cycles after the release of rst_n; for out_d, first high is the first nonzero word)"]
     failures = []
-    for name, unknown, first_unknown, first_high in outputs:
+    first_high = {}
+    for name, unknown, first_unknown, high in outputs:
         unknown = int(unknown)
+        first_high[name] = int(high)
         lines.append("%-10s %15d %14s %11s  %s" % (name, unknown, first_unknown if unknown else "-",
-                                                   first_high if int(first_high) >= 0 else "-",
+                                                   high if int(high) >= 0 else "-",
                                                    "FAIL" if unknown else "PASS"))
         if unknown:
             failures.append(name)
-    lines.append("")
-    lines.append("time: compile %.0f s, simulation %.0f s" % (compiled - started, simulated - compiled))
+
+    # BIST RUN
+    lines += ["",
+              "across the BIST run, from its request on test_mbist at cycle %d to the end" % request,
+              "output      unknown cycles  first unknown  result"]
+    for name, unknown, first_unknown in run_outputs:
+        unknown = int(unknown)
+        lines.append("%-10s %15d %14s  %s" % (name, unknown, first_unknown if unknown else "-",
+                                              "FAIL" if unknown else "PASS"))
+        if unknown:
+            failures.append(name + " in the BIST run")
+
+    first = status_value(first_status)
+    last = status_value(last_status)
+    checks = [
+        ("request while locked", "stat_lock " + lock, lock == "1"),
+        ("BIST done cycle", "%d, %d cycles after the request" % (done, done - request) if done >= 0 else "none",
+         done >= 0 and done - request >= MARCH_CYCLES and first_high["test_done"] == done),
+        ("test_done after done", "low or unknown in %d cycles" % done_drops, done >= 0 and done_drops == 0),
+        ("test_fail after done", "not 0 in %d cycles" % fail_set, done >= 0 and fail_set == 0),
+        ("relock after the run", "cycle %d" % relock if relock >= 0 else "none", done >= 0 and relock >= done),
+        ("out_valid after the run", "cycle %d" % valid if valid >= 0 else "none", done >= 0 and valid >= done),
+        ("STATUS reads", "%d reads, %d unknown%s" % (read_count, status_unknown,
+                                                     ", first at cycle %d" % status_first_unknown
+                                                     if status_unknown else ""),
+         read_count >= 2 and status_unknown == 0),
+        ("STATUS before the run", "0x" + first_status, first is not None and first & 0x3C == 0),
+        ("STATUS busy, then done", "busy from read %d, done from read %d" % (busy_read, done_read),
+         1 < busy_read < done_read),
+        ("STATUS at the end", "0x" + last_status, last is not None and last & 0x3C == 0x08),
+        ("BIST_MAP", "0x" + bist_map, bist_map == "0000"),
+    ]
+    lines += ["", "check                   value                                     result"]
+    for name, value, good in checks:
+        lines.append("%-23s %-41s %s" % (name, value, "PASS" if good else "FAIL"))
+        if not good:
+            failures.append(name)
     return not failures, lines, failures
 
 
@@ -91,8 +168,11 @@ def main():
     parser = argparse.ArgumentParser(description="Four-state reset check of the chip netlist.")
     parser.add_argument("--netlist", required=True)
     parser.add_argument("--build", default=os.path.join(ROOT, "build", "scansim", "xcheck"))
-    parser.add_argument("--cycles", type=int, default=1500, help="core cycles watched after the reset")
-    parser.add_argument("--timeout", type=int, default=540, help="simulation time-out in seconds")
+    parser.add_argument("--cycles", type=int, default=1500,
+                        help="core cycles watched after the reset before the STATUS reads and the BIST request")
+    parser.add_argument("--after", type=int, default=1500,
+                        help="core cycles watched after test_done rises, past the relock and the first valid frame")
+    parser.add_argument("--timeout", type=int, default=900, help="simulation time-out in seconds")
     parser.add_argument("--expect-fail", action="store_true",
                         help="run on a copy of the netlist with the out_clk divider's reset removed; it must fail")
     arguments = parser.parse_args()
@@ -107,7 +187,7 @@ def main():
             netlist = os.path.join(build_dir, "unreset.v")
             flops = unreset_netlist(arguments.netlist, netlist)
             print("NEGATIVE CASE: reset removed from %s" % ", ".join(flops))
-        passed, lines, failures = xcheck(netlist, build_dir, arguments.cycles, arguments.timeout)
+        passed, lines, failures = xcheck(netlist, build_dir, arguments.cycles, arguments.after, arguments.timeout)
     except (CheckError, netlist_edit.NetlistError, kit_models.ModelError, OSError, ValueError, re.error) as error:
         print("ERROR: %s" % error)
         print("%s FAIL" % verdict)
diff --git a/tests/scan/xcheck_tb.sv b/tests/scan/xcheck_tb.sv
index 5ecfe8c..6d56180 100644
--- a/tests/scan/xcheck_tb.sv
+++ b/tests/scan/xcheck_tb.sv
@@ -1,6 +1,9 @@
-`timescale 1ns / 10ps
+// The precision keeps both half periods exact. At 10 ps they round to 3.62 and 54.25 ns, iq_clk then slips one
+// core cycle against clk in about 1,100 cycles, and the frame check raises its alarm in a long run.
+`timescale 1ns / 100fs
 
-// Four-state reset bench: traffic on every input, one pad reset, and a watch for unknown outputs.
+// Four-state reset bench: traffic on every input, one pad reset, a memory BIST run, and a watch for unknown
+// outputs.
 module xcheck_tb;
 
   // PADS
@@ -96,12 +99,46 @@ module xcheck_tb;
   end
 
   // RING INPUTS
-  // No transaction is started, so ring_sel stays low while ring_di carries random bits.
+  // Until the STATUS reads start, ring_sel stays low while ring_di carries random bits.
+  localparam real RING_DELAY = 45.0;
+
+  logic ring_owned = 1'b0;
+
   always @(posedge ring_clk) begin
-    #(45.0);
-    ring_di = $random(seed);
+    #(RING_DELAY);
+    if (!ring_owned) begin
+      ring_di = $random(seed);
+    end
   end
 
+  // REGISTER RING
+  localparam int ADDR_STATUS = 'h02;
+  localparam int ADDR_BIST_MAP = 'h04;
+
+  task automatic ring_read(input int address, output logic [15:0] read_data);
+    logic [23:0] frame;
+    frame = {1'b0, address[6:0], 16'd0};
+    read_data = '0;
+    @(posedge ring_clk);
+    #(RING_DELAY);
+    ring_sel = 1'b1;
+    ring_di = frame[23];
+    for (int k = 1; k <= 24; k++) begin
+      @(posedge ring_clk);
+      #(RING_DELAY);
+      if (k < 24) begin
+        ring_di = frame[23 - k];
+      end else begin
+        ring_sel = 1'b0;
+        ring_di = 1'b0;
+      end
+      @(negedge ring_clk);
+      if (k >= 8 && k <= 23) begin
+        read_data[23 - k] = ring_do;
+      end
+    end
+  endtask
+
   // UNKNOWN OUTPUTS
   // Every output is sampled in the middle of each core cycle from the release of rst_n.
   localparam int CONTROLS = 8;
@@ -120,6 +157,89 @@ module xcheck_tb;
   endfunction
   integer cycle = 0;
 
+  // BIST RUN
+  // A run takes 5,154 cycles after a hand-over of up to one sample period, so 8,000 leave room.
+  localparam int RUN_LIMIT = 8000;
+  localparam int REQUEST_CYCLES = 32;
+
+  integer after;
+  integer request_cycle = -1;
+  integer done_cycle = -1;
+  integer relock_cycle = -1;
+  integer valid_cycle = -1;
+  integer run_unknown [0:1];
+  integer run_first_unknown [0:1];
+  integer done_drops = 0;
+  integer fail_set = 0;
+  logic   lock_at_request = 1'bx;
+  logic   running = 1'b0;
+
+  always @(negedge clk) begin
+    if (running) begin
+      for (int output_index = 0; output_index < 2; output_index++) begin
+        if (!known(output_index == 0 ? test_done : test_fail)) begin
+          if (run_unknown[output_index] == 0) begin
+            run_first_unknown[output_index] = cycle;
+          end
+          run_unknown[output_index]++;
+        end
+      end
+      if (done_cycle < 0 && test_done === 1'b1) begin
+        done_cycle = cycle;
+      end else if (done_cycle >= 0 && test_done !== 1'b1) begin
+        done_drops++;
+      end
+      if (done_cycle >= 0 && test_fail !== 1'b0) begin
+        fail_set++;
+      end
+      if (done_cycle >= 0 && relock_cycle < 0 && stat_lock === 1'b1) begin
+        relock_cycle = cycle;
+      end
+      if (done_cycle >= 0 && valid_cycle < 0 && out_valid === 1'b1) begin
+        valid_cycle = cycle;
+      end
+    end
+  end
+
+  // STATUS READS
+  // Reads follow each other with one low sample of ring_sel between them, from before the request to after
+  // the end of the run.
+  logic        reading = 1'b0;
+  logic        stream_ended = 1'b0;
+  logic [15:0] status;
+  logic [15:0] bist_map;
+  logic [15:0] first_status = 'x;
+  integer      status_reads = 0;
+  integer      status_unknown = 0;
+  integer      status_first_unknown = -1;
+  integer      busy_read = -1;
+  integer      done_read = -1;
+
+  initial begin
+    wait (reading);
+    while (reading) begin
+      ring_read(ADDR_STATUS, status);
+      status_reads++;
+      $display("STATUS read %0d cycle %0d 0x%h", status_reads, cycle, status);
+      if (status_reads == 1) begin
+        first_status = status;
+      end
+      if (!known(^status)) begin
+        if (status_unknown == 0) begin
+          status_first_unknown = cycle;
+        end
+        status_unknown++;
+      end
+      if (status[2] === 1'b1 && busy_read < 0) begin
+        busy_read = status_reads;
+      end
+      if (status[3] === 1'b1 && busy_read >= 0 && done_read < 0) begin
+        done_read = status_reads;
+      end
+    end
+    stream_ended = 1'b1;
+  end
+
   always @(negedge clk) begin
     if (checking) begin
       for (int control = 0; control < CONTROLS; control++) begin
@@ -145,8 +265,9 @@ module xcheck_tb;
   end
 
   initial begin
-    if (!$value$plusargs("reset_ns=%d", reset_ns) || !$value$plusargs("cycles=%d", cycles)) begin
-      $display("ERROR: +reset_ns and +cycles are needed");
+    if (!$value$plusargs("reset_ns=%d", reset_ns) || !$value$plusargs("cycles=%d", cycles)
+        || !$value$plusargs("after=%d", after)) begin
+      $display("ERROR: +reset_ns, +cycles and +after are needed");
       $finish;
     end
     for (int control = 0; control <= CONTROLS; control++) begin
@@ -156,6 +277,10 @@ module xcheck_tb;
     for (int control = 0; control <= CONTROLS; control++) begin
       first_high[control] = -1;
     end
+    for (int output_index = 0; output_index < 2; output_index++) begin
+      run_unknown[output_index] = 0;
+      run_first_unknown[output_index] = -1;
+    end
 
     // RESET
     // Clocks run from time 0 and rst_n is held low for the given time from the first core edge.
@@ -164,6 +289,36 @@ module xcheck_tb;
     checking = 1'b1;
     wait (cycle == cycles);
 
+    // BIST REQUEST
+    // The run is requested on test_mbist, so that the ring carries STATUS reads alone. The first read shows the
+    // locked chip before the request.
+    ring_owned = 1'b1;
+    reading = 1'b1;
+    wait (status_reads == 1);
+    @(negedge clk);
+    request_cycle = cycle;
+    lock_at_request = stat_lock;
+    running = 1'b1;
+    test_mbist = 1'b1;
+    wait (cycle == request_cycle + REQUEST_CYCLES);
+    test_mbist = 1'b0;
+    wait (done_cycle >= 0 || cycle == request_cycle + RUN_LIMIT);
+    if (done_cycle >= 0) begin
+      wait (cycle == done_cycle + after);
+    end
+
+    // END OF RUN
+    reading = 1'b0;
+    wait (stream_ended);
+    ring_read(ADDR_BIST_MAP, bist_map);
+    $display("BIST request %0d lock %b done %0d done_drops %0d fail_set %0d relock %0d valid %0d", request_cycle,
+             lock_at_request, done_cycle, done_drops, fail_set, relock_cycle, valid_cycle);
+    $display("BIST output test_done unknown %0d first_unknown %0d", run_unknown[0], run_first_unknown[0]);
+    $display("BIST output test_fail unknown %0d first_unknown %0d", run_unknown[1], run_first_unknown[1]);
+    $display("STATUS reads %0d unknown %0d first_unknown %0d busy_read %0d done_read %0d first 0x%h last 0x%h",
+             status_reads, status_unknown, status_first_unknown, busy_read, done_read, first_status, status);
+    $display("BIST_MAP 0x%h", bist_map);
+
     for (int control = 0; control < CONTROLS; control++) begin
       $display("OUTPUT %s unknown %0d first_unknown %0d first_high %0d", control_names[control],
                unknown_count[control], first_unknown[control], first_high[control]);
