Run 19: release 1.2, first build from the repaired RTL
=====================================================

Run 19 is the first build of release 1.2: one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS="--release --record"`` on
a fresh clone of commit 918954f, with ``build`` a link to an empty folder under ``/var/cache``, on a machine whose
caches were empty. The RTL carries the repairs of the frame lock and of the BIST hand-over, and ``make signoff``
builds the chip from it with release 1.0's flow scripts (the routed-database ECO rounds and the stage from
sign-off's tables included). The run started at 00:39:31 UTC and reached the finished GDS at 04:41 UTC.
Its sign-off stage then stopped at once, because sign-off refuses ``--release`` together with ``--record`` (below).
A sign-off run with ``--record`` alone was started on the final database at 04:43 and stopped unfinished when the
day's work landed, so release 1.2 has no sign-off from run 19.
Two earlier starts of the same command, on commits without the final tests (00:08 and 00:10 UTC), were stopped
in the floorplan and in detailed routing and are not counted.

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

What is open
------------

- Release 1.2 has no sign-off. It needs one ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder,
  started first in a working day, with its record committed, and then a release run against that record, on the
  same database or on a rebuild at the same thread count, which repeats the figures. Run 19's stages up to the
  finished GDS took four hours, and run 18's sign-off, shift configuration and own checks took about one more.
- The timing figures above come from the ECO round's database before the stage from sign-off's tables, and from
  that stage's own log. No timing, power or IR figure of the final database is measured yet.
