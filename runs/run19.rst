Run 19: release 1.2, first build from the repaired RTL
=====================================================

Run 19 is the first build of release 1.2: one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS="--release --record"`` on
a fresh clone of commit 918954f, with ``build`` a link to an empty folder under ``/var/cache``, on a machine whose
caches were empty. The RTL carries the repairs of the frame lock and of the BIST hand-over, and ``make signoff``
builds the chip from it with release 1.0's flow scripts (the routed-database ECO rounds and the stage from
sign-off's tables included). The run started at 00:39:31 UTC and reached the finished GDS at 04:41 UTC.
Its sign-off stage then stopped at once, because sign-off refuses ``--release`` together with ``--record`` (below).
A sign-off run with ``--record`` alone was started on the final database at 04:43 and stopped unfinished when the
day's work landed. On the next working day the same database was signed off in two runs of its own, a record run
and the release run (section Sign-off of the final database), and the own checks that had not ended were run on it.
Two earlier starts of the same command, on commits without the final tests (00:08 and 00:10 UTC), were stopped
in the floorplan and in detailed routing and are not counted.

What release 1.2 repairs
------------------------

Release 1.1 shows four faults at its pads, each on input that the documents allow:

- a frame cut short by a stopped ``iq_clk`` or an IQ soft reset was processed and output as valid when the next
  marker fell on the old frame grid; a frame start that ends an incomplete frame now changes no frame toggle;
- after an alarm for two missing frame starts the relock skipped the next marker, and a BIST request taken at that
  boundary hid the alarm; the frame window now closes at its period's wrap;
- a reset during a BIST run dropped ``BIST_EN`` together with the BIST MEN; ``BIST_EN`` now outlives every MEN by
  three quiet cycles under every reset;
- an IQ soft reset inside a BIST run released the IQ port's hold, so that the port wrote the input buffer while
  ``BIST_EN`` was high; the hold is now cleared by the pad reset only.

The bench runs ``test=iqgap`` and ``test=bistreset`` fail on release 1.1's RTL (commit af694b3) and pass on release
1.2's: ``test=iqgap`` with a valid output for the cut frame and the lock one sample period late, ``test=bistreset``
in all eight macros. The repairs add state to the IQ port, the sequencer and the BIST controller, so release 1.2 is
a new layout from the repaired RTL with release 1.0's flow, and it keeps no part of release 1.1's layout.

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (UTC)
     - Result
   * - synthesis to the routed database (``base``)
     - 00:39 to 01:53
     - detailed route 48 min 46 s, 0 violations after the last pass
   * - flow's final report and GDS
     - 01:53 to 02:05
     - the flow's worst setup slack +0.54 ns
   * - sign-off's extraction of ``base`` (``--only parasitics``)
     - 02:05 to 02:46
     - PASS, 3 of 3 items, 2,433 s
   * - ECO setup pass (slow corner)
     - 02:46 to 02:56
     - func setup +0.469 ns before and after; shift +3.397 ns, capture +3.495 ns
   * - ECO hold pass (fast corner) and its route
     - 02:56 to about 03:20
     - hold before: func -0.010 ns, shift -1.751 ns, capture -1.203 ns; after: +0.080 ns in every mode in the
       ECO's own view; 749 cells added, 3 resized, 104,480 held, 984 nets routed again, 0 violations
   * - antenna stage, report, GDS, supplies
     - to 03:34
     - 0 violating gate pins before the stage; 9 held cells reconnected, every supply pin on a net
   * - sign-off's tables (``--only slack,electrical``)
     - 03:34 to 04:18
     - ``SIGNOFF FAIL`` by design: electrical 37 of 37, slack 71 of 72 (below)
   * - stage from sign-off's tables, antenna stage, report, GDS
     - 04:18 to 04:40
     - 1 hold cell, 0 endpoints left short, 0 drivers resized; 2 nets routed again, 0 violations; 0 violating
       gate pins
   * - finished GDS (``scripts/gds_finish.py``)
     - 04:40 to 04:41
     - seal ring, 65 labelled pad ports and fill: ``GDS CHECK PASS``
   * - sign-off with the release bars
     - 04:41
     - ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``
   * - own checks beside it
     - from 04:41
     - results below

Sign-off's tables on the ECO database
-------------------------------------

The run of ``signoff run signoff/mpc.toml --only slack,electrical`` that feeds the stage from sign-off's tables
read the ECO round's database as follows (ns)::

  mode      setup slow   setup typ   setup fast   hold slow   hold typ   hold fast
  func        +0.469      +2.886      +4.308       +0.014     +0.154     +0.067
  bist        +0.469      +2.886      +4.308       +0.014     +0.154     +0.067
  shift       +3.564      +3.363      +3.206       +0.290     +0.139     +0.054
  capture     +3.866      +3.500      +3.208       +0.290     +0.108     -0.005

The one miss, ``iq_d[7]`` to ``u_core.u_iq_port.write_data[7]$_DFF_P_/D`` in capture at the fast corner by
4.6 ps, is the kind of endpoint that the stage from sign-off's tables exists for. It took one ``sg13g2_buf_2``
with 8.455 ns of setup allowance and left no endpoint short. Against release 1.1 (run 18), setup in the
functional mode is 0.357 ns better (+0.469 against +0.112 ns) and functional hold at the fast corner 36 ps better
(+0.067 against +0.031 ns), before the last stage.

The sign-off stage
------------------

``make signoff ... SIGNOFF_FLAGS="--release --record"`` asked sign-off to write the record and judge against it in
one run, which it refuses with ``SIGNOFF ERROR`` (exit 2). A layout whose figures move has to be recorded in a run
of its own, and the record committed, before the release run compares with it. The Makefile now says so.

``signoff run signoff/mpc.toml -D flow=build/flow -D variant=eco -j 11 --record --out build/signoff/mpc-record``
was then started by hand on the final database and stopped unfinished. Its checks that ended before the stop::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 30 s
          note: the design has 79540 of the 160000 cells planned
  PASS  structure    7 of 7 items passed, 43 s
  PASS  bench        17 of 17 items passed, 44 s
  PASS  coverage     3 of 3 items passed, 150 s
  PASS  crossings    16 of 16 items passed, 176 s
  PASS  antenna      1 of 1 items passed, 203 s
  PASS  mutants      2 of 2 items passed, 552 s

Gate-level simulation, equivalence, DRC, LVS, slack, power and IR of the final database had not ended (about 27
minutes into the run). The crossings pass shows the new ``reset_hold`` path into the datapath reset and the IQ
port's hold on the pad reset within the listed schemes.

The own checks, which ``make`` runs beside the sign-off, ended as follows on the final database:

- ``make check-scan``: 16 chains of 566 to 581 flops (2.7%), 24.6 to 25.3% of the flops per group edge, 9,195 scan
  flops; the spoiled database fails.
- ``scripts/scan_flush.py``: every chain flushes; the three broken netlists fail.
- ``scripts/xcheck.py``: no unknown control output in 9,108 cycles after the release of ``rst_n``, through a BIST
  run requested at cycle 1,850 (21 STATUS reads, all known; ``BIST_MAP`` 0x0000); the netlist with three resets
  removed fails.
- ``make check-route-layers``: pass; the lifted net fails.
- ``make utilization``: 52.24% final.
- ``make check-pinout``: ``doc/pinout.rst`` matches the database, 65 pads.
- The clock report ran at the slow and fast corners.
- The memory BIST over the ring on the netlist (``make bist-netlist``, four-state case included) and the strict
  antenna deck had not ended.

Sign-off of the final database
------------------------------

Both runs read run 19's final database (``build`` of the clean clone, variant ``eco``) at 12 threads, from a clean
checkout whose RTL, constraints, flow scripts and benches equal those of 918954f.

- ``signoff run signoff/mpc.toml -D flow=build/flow -D variant=eco -j 12 --record --out build/signoff/mpc-record``,
  at commit 38d450a, from 05:25 to 06:12 UTC: ``SIGNOFF PASS mpc: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record``. It wrote the 16 figures of ``runs/signoff.csv``, committed as 20b42a7.
- ``signoff run signoff/mpc.toml -D flow=build/flow -D variant=eco -j 12 --release --out build/signoff/mpc``, at
  commit 20b42a7, from 06:12 to 06:59 UTC: ``SIGNOFF PASS mpc: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``, with ``record`` 18 of 18 against the committed figures, report.json release = true and
  ``signoff/pending`` empty. Its figures equal the record run's.
- ``signoff run signoff/mpc-shift.toml -D flow=build/flow -D variant=eco --only power,ir -j 2 --out
  build/signoff/mpc-shift``, from 05:25 to 05:44 UTC: power and IR pass, ``SIGNOFF PARTIAL`` as ``--only`` gives.

The record run's figures (the release run's are compared with them)::

  setup_slack_ns 0.468787      hold_slack_ns 0.014001      period_ns 7.2338
  power_mw 200.422             synth_cells 157158          cell_area_um2 1.54482e+06
  core_area_um2 4.43157e+06    die_area_um2 8.21396e+06    wire_length_um 4.91656e+06
  timed_endpoints 75997        excepted_endpoints 22761    exceptions 44, multicycles 23
  bench_frame_cycles 232       bench_latency_cycles 513    max_delays_ns 135.741

Slack of the final database by mode and corner (ns), from the record run's slack check::

  mode      setup slow   setup typ   setup fast   hold slow   hold typ   hold fast
  func        +0.469      +2.886      +4.308       +0.014     +0.154     +0.067
  bist        +0.469      +2.886      +4.308       +0.014     +0.154     +0.067
  shift       +3.564      +3.363      +3.206       +0.289     +0.137     +0.052
  capture     +3.866      +3.500      +3.208       +0.289     +0.137     +0.038

The functional hold at the slow corner is the input hold of ``iq_d[2]`` into the falling-edge IQ register
``i_fall[2]``, 14 ps beyond the 50 ps uncertainty. The one capture miss of the ECO round's tables (``iq_d[7]``,
-4.6 ps) reads +0.038 ns after the stage from sign-off's tables. Recovery is +2.472 ns (slow) and removal +0.199 ns
(fast) in func and bist.

Power 200.4 mW in the functional workload at the typical corner (clock network 91.11, sequential 61.13,
combinational 30.56, SRAM macros 11.07, pads 6.56 mW) and 62.7 mW in the shift workload. Static IR drop
functional: VDD 1.510% (18.1 mV), VSS 1.391% (16.7 mV), 1.887% and 1.739% at 1.25 times the load
(``make ir-maps``); shift: VDD 0.360%, VSS 0.331%. Clock pin slew 135.1 ps at the typical corner. Port skew
func: ``core_clk`` 0.258 ns, ``iq_clk`` 0.649 ns, ``ring_clk`` 0.029 ns; capture 0.970 ns of 1.2 ns. DRC 0
violations, LVS 24 of 24, equivalence 6 of 6 to the synthesized netlist and 6 of 6 to the RTL, gatesim 24 of 24
(each of the 12 runs on the synthesized and final netlists from four start states).

Own checks on the final database after run 19
---------------------------------------------

- ``make bist-netlist``: BIST RUN PASS, every case as required; four-state: 0x00 passing and 0x10 with lane 1 E
  stuck, every flag known (netlist build 780 s).
- ``make own-checks-antenna``: ANTENNA STRICT PASS, 0 items on the finished GDS (KLayout 2,423 s at one thread),
  and ANTENNA TEST PASS (eight spoiled reports rejected).
- ``scripts/current_density.py``: functional 64.8% of the technology limit on a VDD Metal1 rail at
  (527.6, 1436.4) um; shift 14.8%; both CURRENT DENSITY PASS.
- ``scripts/port_slack.py --signoff build/signoff/mpc-record`` for func, shift and capture: the pin slack table of
  the README and of the integration notes.
- ``make routed-image``: ``runs/img/routed.png``.
- ``make handoff SIGNOFF_OUT=build/signoff/mpc-record NUM_CORES=2``, ``make handoff-readback`` and ``make
  test-handoff-readback``: the views read back with the record run's slacks in all 12 modes and corners (func
  setup +0.469 ns and hold +0.014 ns slow, +4.308 and +0.067 ns fast; capture hold +0.038 ns fast), the abstract
  with 51 signal pins on a 2866 um square at each corner, and the four spoiled cases are rejected.

What is open
------------

- The two sign-off runs and the own checks above ran by hand on run 19's database; one ``make signoff
  SIGNOFF_FLAGS=--release`` from an empty build folder at the release commit has not been run. Run 19 reached the
  finished GDS in 4 h 02 min, the record run took 47 min and the shift configuration 19 min beside it, so such a
  run is estimated at about 5 h, inside the 6.5 h bound.
