Run 15: one make signoff from an empty build folder, through without a stop
=============================================================================

Run 15 is one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from an empty build folder (``build`` a link to
an empty folder under ``/var/cache``; run 14's folder was moved aside), started at 15:02 UTC at commit 4e418a1.
No other run shared the machine. It ended at 20:38 UTC, after 5.6 hours, without a stop: its log ends with no
error from ``make`` (the only ``Error`` lines are the negative cases of the scan and routing layer checks, which
must fail); the exit status itself was not captured.

While it ran, commit d17b29d changed the tail of ``make signoff`` (the ``signoff-run`` target) so that the strict
antenna deck and the own checks that need no IR drop run beside the sign-off and the shift configuration, and
current density runs last. ``signoff-run`` is a sub-make that reads the Makefile when the finished GDS is written;
it read d17b29d's Makefile at 19:37 UTC. Commit d17b29d changed no other target, no script and no stage input. Serially, the tail would have taken about 145 minutes (run 14's
times); beside each other it took 61 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (UTC)
   * - synthesis to the routed database (``make final``)
     - the same databases as run 14: ``4_1_cts.odb`` and ``5_2_route.odb`` have the same SHA-1 as run 14's;
       +0.544 ns after the tree, +0.349 ns at global route with no overflow, +0.660 ns on the flow's extraction
     - 15:02 to 16:19 (detailed route 49 minutes)
   * - final report and GDS of the base variant
     - as run 14
     - 16:19 to 16:30
   * - sign-off's extraction of the base database (``--only parasitics``)
     - PASS, 3 of 3 items
     - 16:30 to 17:17
   * - ECO setup pass
     - func +0.176 ns (own view)
     - 17:17 to 17:26
   * - ECO hold pass
     - 314 cells at 185 func endpoints, 124 in shift, 255 in capture (908 cells added, 9 resized); none under the
       0.08 ns margin
     - 17:26 to 18:15
   * - antenna stage
     - one diode, one net routed again
     - 18:15 to 18:25
   * - sign-off, slack and electrical only (``build/flow/signoff-eco``)
     - FAIL by design, as in run 14: hold -0.0858 ns (shift and capture, fast), -0.0515 ns (func and bist, fast);
       ``_175404_/Y`` at 301.4 fF. ``make`` went on (commit 1353ce6)
     - 18:25 to 19:17
   * - stage from sign-off's tables, antenna stage, final report and GDS, finished GDS
     - 20 hold cells, 0 endpoints left short; one driver resized; no antenna violation
     - 19:17 to 19:37
   * - sign-off (``build/signoff/mpc``, ``--record``)
     - SIGNOFF PASS, below
     - 19:38 to 20:24
   * - shift configuration (``--only power,ir``)
     - PASS power and ir: 62.9 mW, drop 0.357% (4.29 mV), as in run 14
     - 20:24 to 20:36
   * - own checks beside the sign-off: finished GDS cases, scan, flush, four-state reset, current density
       self-test, routing layers, utilization, pinout, clock report, BIST on the netlist
     - every check passes and every negative case fails; 16 chains of 564 to 581 flops; utilization 52.26% final, 47.85% at placement; 65 pads; shift group tree means 0.124 ns apart (slow), 0.077 ns (fast); BIST passes on the netlist
     - 19:38 to 20:11
   * - strict antenna deck beside the sign-off
     - pass, 8 items, all at 200.1 on ``clock_balance_u_test_ctrl_gen_group2_u_stagger_mux_u_cell_0_0``; the parser's cases pass (klayout 2400 s)
     - 19:38 to 20:18
   * - current density on both workloads
     - functional 62.0%, shift 14.6% of the technology limit (limit 70%)
     - 20:36 to 20:38

The final database ``eco/6_final.odb`` has the same SHA-256 in sign-off's ``report.json`` as run 14's release
database; the finished GDS differs from run 14's in its bytes only (the finished GDS is written with the time of its making; its DRC, LVS and the own GDS checks give run 14's results).

Sign-off
--------

``signoff run signoff/mpc.toml -D flow=build/flow -j 12 --record --out build/signoff/mpc``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        15 of 15 items passed, 35 s
  PASS  size         2 of 2 items passed, 44 s
  PASS  structure    7 of 7 items passed, 53 s
  PASS  antenna      1 of 1 items passed, 102 s
  PASS  coverage     3 of 3 items passed, 154 s
  PASS  crossings    16 of 16 items passed, 160 s
  PASS  mutants      2 of 2 items passed, 259 s
  PASS  gatesim      20 of 20 items passed, 1008 s
  PASS  equiv        6 of 6 items passed, 1104 s
  PASS  placement    3 of 3 items passed, 1211 s
  PASS  rtl          6 of 6 items passed, 1233 s
  PASS  power        5 of 5 items passed, 1442 s
  PASS  macros       7 of 7 items passed, 1659 s
  PASS  grid         11 of 11 items passed, 1702 s
  PASS  ir           2 of 2 items passed, 1872 s
  PASS  drc          3 of 3 items passed, 1930 s
  PASS  routing      6 of 6 items passed, 2303 s
  PASS  parasitics   3 of 3 items passed, 2559 s
  PASS  electrical   37 of 37 items passed, 2560 s
  PASS  slack        72 of 72 items passed, 2564 s
  PASS  corners      18 of 18 items passed, 2566 s
  PASS  constrained  33 of 33 items passed, 2696 s
  PASS  clocks       47 of 47 items passed, 2697 s
  PASS  sdc          40 of 40 items passed, 2697 s
  PASS  exceptions   3 of 3 items passed, 2697 s
  PASS  lvs          24 of 24 items passed, 2777 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS mpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal run 14's release run: func setup +0.112 ns at the slow corner, hold +0.031 ns (func and bist)
and +0.022 ns (shift and capture) at the fast corner, port skew 1.008 ns, clock pin slew 115.9 ps, 200.5 mW, IR drop
1.483% (17.8 mV), utilization 52.26%, 105,275 placed cells. This run is not a release, so coverage and mutants
count the extra benches too: lines 99.61%, branches 98.73%, mutants and control mutants 100% (run 13's full run
read the same). With ``--record`` the record group writes ``runs/signoff.csv`` instead of comparing with it (hence not
applicable); the file was written again, and its content is unchanged, since every recorded
figure equals run 13's. Memory stayed at least 8.5 GB free through the part of the tail where the sign-off, the
strict antenna deck and the BIST simulation ran together (sampled every 30 s from 19:50 to 20:15 UTC).

Not done
--------

- No release run was made of run 15's database; release 1.0 stays the release run of run 14 (commit 1353ce6),
  whose final database is the same.
- The open items of run 14 stand: the ECO's own hold view differs from sign-off's extraction by up to 0.17 ns;
  the clock-tree settings of the clock skew record are not in the flow.
