Run 21: release 1.3 on release 1.2's rebuilt final database
===========================================================

Run 21 finishes the build that run 20 began. Run 20 (``make gds NUM_CORES=12`` on a fresh clone of commit 36007e3,
release 1.2's sources) had written the routed database, the ECO round's extraction of it and the ECO setup
pass's database (``eco/6_eco_setup.odb``, 01:37 UTC) when its session ended during the ECO hold pass. Run 21 takes
that build folder into a fresh clone of commit de300b2, whose RTL, constraints and release 1.2 flow scripts equal
those of 36007e3, and runs the remaining stages of ``make signoff`` at 12 threads with the Makefile's own
commands, written out in a shell script outside the repository, from the hold pass on:

- the rest of release 1.2's first ECO round (``eco_round``: hold pass, antenna stage, report, GDS, supplies);
- ``eco-signoff``: sign-off's tables on that database (``--only slack,electrical``), then ``make
  eco-signoff-stages``;
- ``make gds-finish`` on release 1.2's final database (what ``make gds`` does after ``eco-signoff``);
- ``make ring-space-gds``: release 1.3's ring ECO on release 1.2's final database and its finished GDS;
- ``signoff-run``'s commands: release 1.3's sign-off with ``--release``, the shift configuration's power and IR,
  and the own checks with the TopMetal2 check on release 1.2's GDS. The shift configuration ran beside the main
  sign-off instead of after it, at 2 threads, and the main sign-off at 14 threads.

The hold pass that run 20 had begun ran again from its input. Every count and slack that run 21's release 1.2
stages print equals run 19's (below), so release 1.2's final database of run 21 agrees with run 19's in every
figure compared; the two databases were not compared shape by shape.

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (UTC)
     - Result
   * - ECO hold pass (fast corner) and its routes
     - 02:42 to 04:05
     - 749 cells added, 3 resized, 104,480 held, 984 nets routed again, as in run 19; detailed route 2,010 s to
       0 violations, then 23 antenna diodes and a second detailed route of 1,871 s to 0 violations
   * - antenna stage, report, GDS, supplies
     - 04:05 to 04:21
     - 0 violating gate pins; 9 held cells reconnected, every supply pin on a net
   * - sign-off's tables (``--only slack,electrical``)
     - 04:21 to 06:09
     - ``SIGNOFF FAIL`` by design: electrical passes; slack fails on one capture hold miss at the fast corner,
       -4.565 ps (``iq_d[7]``), as in run 19; func setup +0.469 ns at the slow corner
   * - stage from sign-off's tables, antenna stage, report, GDS
     - 06:09 to 06:50
     - 1 hold cell (``sg13g2_buf_2`` at ``u_core.u_iq_port.write_data[7]``), 0 endpoints left short, 0 drivers
       resized; 2 nets routed again (detailed route 1,559 s, 0 violations); 0 violating gate pins
   * - release 1.2's finished GDS
     - 06:50 to 06:53
     - ``GDS CHECK PASS``
   * - ``make ring-space-gds``
     - 06:53 to 07:11
     - ECO lines below; the flow's report reads worst setup +0.542 ns, as on release 1.2's database;
       ``GDS CHECK PASS``
   * - release 1.3's sign-off and own checks
     - from 07:11
     - stopped unfinished when the day's work landed (below)

The ring ECO's own lines on release 1.2's final database::

    ring space eco: south side, VDD ring edge moves -3.000 um, gap 2.000 to 5.000 um
    ring space eco: north side, VDD ring edge moves 3.000 um, gap 2.000 to 5.000 um
    ring space eco: 2 ring edges and 114 TopVia2 arrays moved, 114 TopMetal1 boxes lengthened

These are the lines that the same script printed on run 20's routed database.

TopMetal2 beside wide lines
---------------------------

``scripts/tm2_space.py`` runs the kit's recommended rule TM2.bR unshielded on a finished GDS.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Finished GDS
     - TM2.bR sites
     - Verdict
   * - release 1.2 (variant ``eco``), ``make test-tm2-space``
     - 2
     - FAIL, as ``--expect-fail`` wants
   * - release 1.3 (variant ``ringspace``)
     - 0
     - PASS

Release 1.2's two sites are those of the known issue, (1433.04, 366.28) and (1433.04, 2502.74); the check prints each as
a pair of 2,142.97 by 2.00 um.

Release 1.3's sign-off
----------------------

Release 1.3's sign-off (``signoff run signoff/mpc-ring-space.toml -D flow=build/flow -D variant=ringspace -j 14
--release --out build/signoff/mpc-ring-space``) started at 07:11. By 08:11 these checks had ended, all passed
(time from the run's start):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Check
     - Ended at
     - Result
   * - lock, design, bench, size, structure
     - 145 s
     - PASS: 2, 14, 17 (the bench runs on the RTL), 2 and 7 items
   * - coverage, mutants
     - 375 s
     - PASS: 3 and 2 items
   * - frozen
     - 840 s
     - PASS, 18 of 18, against release 1.2's final database of this run: ports, netlist, clock tree, placement,
       base layers, pins, pin order, outline, and Metal1 to Metal5 and Via1 to TopVia1 unchanged
   * - gatesim
     - 1,072 s
     - PASS, 24 of 24 (the bench runs on the synthesized and the final netlist from four start states)
   * - equiv, rtl
     - 1,840 s
     - PASS: 6 and 6 items
   * - placement, power
     - 3,450 s
     - PASS: 3 and 5 items
   * - lvs
     - 3,527 s
     - PASS, 24 of 24
   * - crossings
     - 3,577 s
     - PASS, 16 of 16

Its timing sessions (slack, clocks, electrical), DRC, IR, the goals and the record check had not ended. The last
of the twelve timing sessions, shift at the fast corner, began at 08:09; in the tables run of the same day the
slow-corner sessions of func and bist took 47 to 48 min each. Sign-off's verdict was not reached, so release 1.3
is not signed off.

Beside it:

- the shift configuration's power and IR (``--only power,ir -j 2``), 07:11 to 07:38: power and IR pass,
  ``SIGNOFF PARTIAL``; power 62.7 mW in the shift workload at the typical corner, static drop 0.3605% (4.33 mV),
  as in run 19;
- ``make test-tm2-space``: the expected failure on release 1.2's GDS (above);
- from ``own-checks-db`` by 08:11: the spoiled GDS cases rejected (``GDS CASES PASS``), ``SCAN CHECK PASS`` and
  its spoiled case rejected, ``SCAN FLUSH PASS`` and its negative cases, ``XCHECK PASS`` and its negative case,
  the current density self-test, ``ROUTE LAYER CHECK PASS`` and its lifted net rejected, ``UTILIZATION CHECK
  PASS`` (final 52.24%), ``PINOUT CHECK PASS`` (65 pads) and ``PINOUT TEST PASS``. The clock report, the memory
  BIST over the ring and the strict antenna deck had not ended; the TopMetal2 check on release 1.3's GDS ran by
  hand (above);
- ``own-checks-ir`` waits for the main run's IR and had not started.

What is open
------------

- Release 1.3's sign-off to its end: ``make signoff-run SIDE_CHECKS=test-tm2-space SIGNOFF_FLAGS=--release
  NUM_CORES=12`` on this build folder, which holds release 1.3's final database and finished GDS. At this
  machine's pace it is estimated at about 2 h, from the timing sessions above.
- Release 1.3's hand-off views.
- ``make signoff`` from an empty build folder: runs 20 and 21 took 8 h 22 min of stage time from synthesis to
  release 1.3's finished GDS (21:44 to 01:37 in run 20, 02:42 to 07:11 in run 21), before the sign-off, against
  the 6.5 h that one session allows. The tables run took 1 h 48 min here against 44 min in run 19, and the ECO
  hold pass 1 h 23 min against about 24 min.
