Run 18: release 1.1, one make signoff from a clean checkout
============================================================

Run 18 is the release build of release 1.1: one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` on a fresh
clone of commit 9cfee50, whose ``build`` was a link to an empty folder under ``/var/cache`` (run 15's folder, which
holds runs 16 and 17, was left where it was). No other build shared the machine; a probe of the router on run
15's folder ran at 3 threads beside the run's first half hour (section *The router's conflicts on the clock
trunks*). The run started at 07:03:09 UTC and ended at 12:57:16 UTC with exit status 0, after 5 h 54 min, inside
the six and a half hours that one session allows::

  STAGE signoff 2026-12-26T12:57:16Z
  real  354m7.550s
  EXIT 0

Release 1.0's database
----------------------

The run rebuilt release 1.0 with its locked RTL and its own flow scripts, as ``make`` does. Its routed database
``base/5_2_route.odb`` has run 15's SHA-1, and its final database ``eco/6_final.odb`` has the SHA-256 of run 15's,
which is run 14's release database (``85fc7700...e461d``). As in runs 14 and 15, the sign-off run that feeds the
stage from sign-off's tables reported ``SIGNOFF FAIL mpc (not signed off)`` on slack and electrical by design
(hold -0.0858 ns in shift and capture, ``_175404_/Y`` over its capacitance), and that stage then added the same 20
hold cells and resized the same driver, with no endpoint left short.

Release 1.1's database
----------------------

``flow/eco_bist_reset.tcl`` made the same change as in run 17 (variant ``bistreset``)::

  bist reset eco: u_core.u_mbist.bist_expect\[0\]$_DFFE_PP_/RESET_B moves from net9543
    (u_core.u_mbist.bist_expect\[0\]$_DFFE_PP__9544) to net23033, 7 sinks, 136.62 um away, one of 29 leaves of _033042_
  bist reset eco: 81 nets on a non-default rule hold their wiring
  bist reset eco: 18 held nets changed by the router, every held net's wiring restored

The netlist change is one pin: RESET_B of the merged ``bist_expect`` flop (``sdfrbpq_1``) leaves the tie-high cell
``u_core.u_mbist.bist_expect\[0\]$_DFFE_PP__9544`` and its net ``net9543`` for ``net23033``, a leaf of the
controller's reset tree driven by the ``sg13g2_buf_2`` ``place23034``, which goes from 7 sinks to 8. The tie cell
stays in its place without a net, and ``net9543`` is gone. No cell is added, resized or moved.

Release 1.1's final database ``bistreset/6_final.odb`` has the same SHA-256 as run 17's (variant
``bistresethold`` of run 15's folder, ``a223585c...5f36``), and its final netlist is the same file.

Sign-off with the release bars
------------------------------

``signoff run signoff/mpc-bist-reset.toml -D flow=build/flow -D variant=bistreset -j 12 --release --out
build/signoff/mpc-bist-reset``, from 11:47:52 to 12:40:34 UTC::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        15 of 15 items passed, 44 s
  PASS  size         2 of 2 items passed, 55 s
  PASS  structure    7 of 7 items passed, 77 s
  PASS  antenna      1 of 1 items passed, 96 s
  PASS  mutants      2 of 2 items passed, 237 s
  PASS  coverage     3 of 3 items passed, 266 s
  PASS  frozen       7 of 7 items passed, 366 s
  PASS  gatesim      20 of 20 items passed, 1059 s
  PASS  equiv        6 of 6 items passed, 1352 s
  PASS  rtl          6 of 6 items passed, 1465 s
  PASS  placement    3 of 3 items passed, 1560 s
  PASS  power        5 of 5 items passed, 1560 s
  PASS  grid         11 of 11 items passed, 1576 s
  PASS  macros       7 of 7 items passed, 1584 s
  PASS  crossings    16 of 16 items passed, 1586 s
  PASS  drc          3 of 3 items passed, 2113 s
  PASS  ir           2 of 2 items passed, 2182 s
  PASS  lvs          24 of 24 items passed, 2678 s
  PASS  routing      6 of 6 items passed, 2952 s
  PASS  parasitics   3 of 3 items passed, 3000 s
  PASS  electrical   37 of 37 items passed, 3001 s
  PASS  slack        72 of 72 items passed, 3007 s
  PASS  corners      18 of 18 items passed, 3008 s
  PASS  constrained  33 of 33 items passed, 3158 s
  PASS  clocks       47 of 47 items passed, 3159 s
  PASS  exceptions   3 of 3 items passed, 3159 s
  PASS  sdc          40 of 40 items passed, 3159 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mpc-bist-reset: 31 passed; not applicable: rebuilt, levels, faults

``report.json`` gives ``"verdict": "PASS"`` and ``"release": true``, with nothing in ``not_run`` and
``signoff/pending`` empty. The record group compares the run with the rows of ``runs/signoff.csv`` written by run
16 and passes. Every one of the report's 139 figures equals run 17's, apart from the RTL simulation's wall time.

Frozen figures and goals
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - goal
   * - cells_added, cells_resized, cells_moved
     - 0, 0, 0
     - 0 each
   * - cells_removed (the tie cell, in place without a net)
     - 1
     - at most 1
   * - nets_rerouted (``net23033`` and ``net9543``)
     - 2
     - at most 2

Ports, pins, pin order, outline, clock tree, placement and base layers read 0 changes each.

Timing and power, release 1.0 against release 1.1
-------------------------------------------------

Release 1.0's column is its sign-off of run 15 (``runs/run15.rst``), whose database is run 14's and run 18's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (run 18)
   * - setup, func and bist, slow
     - +0.111657 ns
     - +0.111657 ns
   * - hold, func and bist, fast
     - +0.030912 ns
     - +0.030912 ns
   * - hold, shift and capture, fast
     - +0.021858 ns
     - +0.021858 ns
   * - setup, shift and capture, fast
     - +3.330 and +3.299 ns
     - +3.330 and +3.299 ns
   * - clock pin slew, clock latency, port skew
     - 115.9 ps, 11.273 ns, 1.008 ns
     - 115.9 ps, 11.273 ns, 1.008 ns
   * - timed endpoints
     - 75,927
     - 75,929
   * - power, functional and shift workloads
     - 200.508 and 62.905 mW
     - 200.508 and 62.905 mW
   * - IR drop, functional workload
     - 1.483% (17.79 mV)
     - 1.483% (17.79 mV)
   * - wire length, vias
     - 5,019,368 um, 642,075
     - 5,019,501 um, 642,078

The two new endpoints are the reset pin's recovery and removal checks. Since the database is run 17's byte for
byte, their slacks are those of run 17: in func and bist +4.682 / +1.870 ns at the slow corner, +5.591 / +1.119 ns
typical and +6.115 / +0.688 ns fast. In shift and capture every core reset is held inactive by test_mode, so no
reset arc exists there, for this flop as for every other. At a release, coverage is counted by the design's own
bench alone: lines 99.41%, branches 98.48%, mutants 93.3%, control mutants 100%.

The shift configuration (``signoff run signoff/mpc-bist-reset-shift.toml --only power,ir``, 12:40:47 to 12:54:52
UTC) passed power and ir at 62.905 mW.

Four-state BIST, release 1.0 against release 1.1
------------------------------------------------

``make bist-reset-cases`` ran beside the sign-off (11:47:52 to 11:58:01 UTC), with the patched scripts of
``build/eco/source``:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0 (``eco/6_final.v``)
     - release 1.1 (``bistreset/6_final.v``)
   * - ``bist_run.py``, four-state ``pass``
     - FAIL, BIST_MAP 0x00xx, test_fail unknown; required to fail, so the case passes
     - PASS, BIST_MAP 0x00
   * - ``bist_run.py``, four-state ``stuck_lane1_e``
     - FAIL, BIST_MAP 0x00xx; required to fail
     - PASS, BIST_MAP 0x10
   * - ``xcheck.py`` past a first BIST run
     - XCHECK FAIL, required: test_fail unknown for 2,010 cycles from cycle 7,098, 4 of 21 STATUS reads unknown,
       STATUS 0x00x9 and BIST_MAP 0x00xx at the end
     - XCHECK PASS (in the own checks): 21 STATUS reads, none unknown, done at cycle 7,098, STATUS 0x0009 and
       BIST_MAP 0x0000 at the end

Own checks
----------

Beside the sign-off, ``own-checks-db`` (11:47:52 to 12:18:40 UTC) and ``own-checks-antenna`` (11:47:52 to about
12:28 UTC; klayout took 2,406 s) ran on release 1.1's database, and ``own-checks-ir`` ran last (12:54:52 to
12:57:16 UTC). Each check passed and each negative case failed as required:

- finished GDS and its spoiled cases (GDS CASES PASS);
- scan: 16 chains of 564 to 581 flops; the broken chain fails (SCAN CHECK FAIL (2));
- scan flush of every chain; the three broken netlists fail (SCAN FLUSH NEGATIVE CASES PASS);
- the extended four-state reset check passes, and its netlist without three resets fails (XCHECK NEGATIVE CASE
  PASS);
- routing layers pass, and the lifted net fails;
- utilization 52.26% final, and the 60% case fails;
- pinout: ``doc/pinout.rst`` matches the database, 65 pads, and its test cases pass;
- clock report: shift group tree means 0.124 ns apart at the slow corner, 0.077 ns at the fast one;
- memory BIST over the ring on the patched RTL (5 cases) and on release 1.1's netlist (7 cases), all as required;
- strict antenna deck: 8 items, all at 200.1 on ``clock_balance_u_test_ctrl_gen_group2_u_stagger_mux_u_cell_0_0``,
  as in release 1.0; the parser passes its clean copy and rejects its eight spoiled cases;
- current density: 62.0% of the technology limit on the functional workload (VDD Metal1 at (527.6, 1436.4) um),
  14.6% on the shift workload; the self-test's six spoiled cases fail.

Hand-off views
--------------

After the run, ``make handoff NUM_CORES=12``, ``make handoff-readback`` and ``make test-handoff-readback`` in the
same checkout (12:58:01 to 13:05:52 UTC, exit 0) wrote release 1.1's views (GDS, abstract LEF, netlist, Liberty and
SPEF of each corner, SDC of each mode), each Liberty in a session of its own corner, and read them back in 15
sessions, each ending in ``HANDOFF READBACK PASS``. The slacks read back are sign-off's::

  slack func slow setup 0.112 hold 0.056 setup_tns 0.000 hold_tns 0.000 setup_failing 0 hold_failing 0
  slack shift slow setup 3.869 hold 0.331 setup_tns 0.000 hold_tns 0.000 setup_failing 0 hold_failing 0
  slack func fast setup 4.388 hold 0.031 setup_tns 0.000 hold_tns 0.000 setup_failing 0 hold_failing 0
  slack shift fast setup 3.330 hold 0.022 setup_tns 0.000 hold_tns 0.000 setup_failing 0 hold_failing 0
  slack capture fast setup 3.299 hold 0.022 setup_tns 0.000 hold_tns 0.000 setup_failing 0 hold_failing 0
  abstract mpc_chip 2866.0 x 2866.0 um, 51 signal pins, supply pins IOVDD IOVSS VDD VSS

The four spoiled cases (a missing SPEF, a LEF pin removed, out_clk timed from itself in a Liberty, the SPEF of
the ECO's input database) are rejected (``HANDOFF READBACK TEST PASS``).

Stage times
-----------

Times are the files' and the ``STAGE`` lines' of the run's log (UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - minutes
   * - synthesis of release 1.0 (and beside it, the patched synthesis of release 1.1, 07:03 to 07:04:28)
     - 07:03:09 to 07:04:30
     - 1
   * - floorplan, placement, clock tree, global route
     - 07:04:30 to 07:24:22
     - 20
   * - detailed route, fill, final report and GDS of the base variant
     - 07:24:22 to 08:10:26
     - 46 (detailed route 38)
   * - sign-off's extraction of the base database
     - 08:10:26 to 08:55:36
     - 45
   * - ECO setup pass
     - 08:55:36 to 09:04:43
     - 9
   * - ECO hold pass
     - 09:04:43 to 09:52:52
     - 48
   * - antenna stage, final report and GDS
     - 09:52:52 to 10:12:37
     - 20
   * - sign-off, slack and electrical, feeding the next stage
     - 10:12:37 to 11:01:17
     - 49
   * - stage from sign-off's tables, antenna stage, release 1.0's final report and GDS
     - 11:01:17 to 11:22:52
     - 22
   * - release 1.1's ECO stage (8 threads)
     - 11:22:52 to 11:37:14
     - 14
   * - release 1.1's final report, GDS, supplies and finished GDS
     - 11:37:14 to 11:47:52
     - 11
   * - sign-off with the release bars (``-j 12``)
     - 11:47:52 to 12:40:47
     - 53
   * - shift configuration, power and ir
     - 12:40:47 to 12:54:52
     - 14
   * - own checks without IR, beside the sign-off
     - 11:47:52 to 12:18:40
     - 31
   * - four-state cases, beside the sign-off
     - 11:47:52 to 11:58:01
     - 10
   * - strict antenna deck and its cases, beside the sign-off
     - 11:47:52 to about 12:28
     - about 40
   * - current density on both workloads
     - 12:54:52 to 12:57:16
     - 2
   * - whole run
     - 07:03:09 to 12:57:16
     - 354

Memory was not sampled through the run. The kernel log shows no out-of-memory kill during it (its one such entry
is from the day before).

The router's conflicts on the clock trunks
------------------------------------------

Runs 16 and 17 left open why the detailed router remade 18 clock trunk nets far from the change. A probe on
release 1.0's final database (run 15's build folder, read unchanged) ran the ECO stage's route with no edit at
all: ``global_route -start_incremental`` and ``-end_incremental``, then ``detailed_route -droute_end_iter 1
-drc_report_iter_step 1 -output_drc ...`` with the stage's seed and process node, at 3 threads. After its first
pass the router counts 47 violations, all ``Metal Spacing`` on Metal1, as many as runs 16 and 17 counted on Metal1
after their first pass (beside two on Metal2 there)::

  [INFO DRT-0199]   Number of violations = 47.
  Viol/Layer      Metal1
  Metal Spacing       47

Each of the 47 is between a clock net on one of the tree's non-default rules (``CTS_NDR_*``) and a standard-cell
supply rail (VDD 39, VSS 8), in a box about 0.25 by 0.18 um. The rules' Metal1 spacing is 0.36 um, twice the kit's
0.18 um, so the router judges those clock nets' Metal1 shapes against the rails with the doubled spacing, while
the kit's deck, which sign-off's DRC runs, asks 0.18 um and passes them; sign-off's routing check notes likewise
that it holds nets with a non-default rule to the LEF's spacing, not to that rule's. The 47 lie on 21 nets. 16 of
them are among the 18 nets that runs 16 and 17 saw remade; the other two remade nets have no violation of their
own in the report, and five nets with violations kept their wiring. Which of the router's steps moves those two
was not traced. Any detailed route on this database meets these violations in its first pass and routes those nets
again, whatever the edit, which is why release 1.1's stage holds their wiring. The probe is not part of the flow;
its script is in this record::

  read_db .../eco/6_final.odb
  set_routing_layers -signal Metal2-Metal5
  set_thread_count 3
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc drc.rpt -drc_report_iter_step 1 -droute_end_iter 1 -verbose 1 \
    -or_seed 1 -or_k 1 -db_process_node 1

Not done
--------

- ``runs/signoff.csv`` keeps run 16's rows for ``mpc-bist-reset``: run 18 ran with ``--release`` and without
  ``--record``, and its record group passed against them.
- The open items of release 1.0 stand: review finding R14, the clock-tree settings of ``runs/clock-skew.rst``, and
  the ECO's own hold view against sign-off's extraction.
