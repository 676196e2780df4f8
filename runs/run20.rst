Run 20: release 1.3's ring ECO on a rebuild of release 1.2
==========================================================

Release 1.2 draws the core ring's north and south edges on TopMetal2, 10 um wide and 2 um apart over 2,134 um.
The kit recommends 5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um (TM2.bR).
Sign-off's deck leaves the recommended rules out, and the kit's own TM2.bR finds no pair on this layout: it
checks the drawn metal against the wide parts of the same metal with a shielded separation check, and the edges
that the two share then shield every pair. Release 1.3 moves the outer (VDD) ring edge on each of the two sides
outward by 3 um, by ECO on release 1.2's final database.

Run 20 is one ``make gds NUM_CORES=12`` on a fresh clone of commit 36007e3 (release 1.2's sources), with
``build`` a link to an empty folder under ``/var/cache``, started at 21:44 UTC. It rebuilds release 1.2's
database. It had not reached that final database when the day's work landed, so the ECO stage and its checks
ran on its routed database (variant ``base``) instead, whose core ring and supply grid equal those of the final
database. The ECO rounds after ``base`` add cells and signal wiring only.

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (UTC)
     - Result
   * - synthesis to global route (``base``)
     - 21:44 to 22:24
     -
   * - detailed route
     - 22:24 to 23:56
     - 1 h 32 min against 48 min 46 s in run 19
   * - flow's final report and GDS
     - 23:56 to 00:09
     - the flow's worst setup slack +0.54 ns, as in run 19
   * - ``make ring-space-gds`` on ``base`` (3 threads, beside run 20)
     - 00:10 to 00:26
     - ECO, the flow's final report and GDS, the supply connections and the finished GDS; ``GDS CHECK PASS``
   * - sign-off's ``frozen``, ``drc`` and ``lvs`` on the result (4 threads)
     - 00:31 to 01:43
     - PASS, below
   * - sign-off's ``power`` and ``ir`` on ``base`` and on the result (3 threads each)
     - 01:10 to 01:33
     - PASS, below

The ECO's own lines on ``base``::

    ring space eco: south side, VDD ring edge moves -3.000 um, gap 2.000 to 5.000 um
    ring space eco: north side, VDD ring edge moves 3.000 um, gap 2.000 to 5.000 um
    ring space eco: 2 ring edges and 114 TopVia2 arrays moved, 114 TopMetal1 boxes lengthened

On each side the ECO moves the outer TopMetal2 edge, the 55 TopMetal1 straps of VDD and the two TopMetal1 ring
edges that end on it, and their TopVia2 arrays, which move with the edge and keep their cut counts. It stops on
any other shape that lies under the edge or in the strip that the edge now covers.

Results
-------

``scripts/tm2_space.py`` runs TM2.bR unshielded on a GDS.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - GDS
     - TM2.bR sites
     - Verdict
   * - ``base``, the flow's GDS
     - 2
     - FAIL
   * - ``base``, finished (seal ring, fill, labels)
     - 2
     - FAIL, as ``--expect-fail`` wants
   * - ``base`` after the ring ECO, finished
     - 0
     - PASS

The two sites are those of the known issue, (1433.04, 366.28) and (1433.04, 2502.74), each a pair of edges
2.00 um apart over the ring's length.

Sign-off's checks that need no bench or timing ran on the result, against ``base`` as the ``[frozen]`` start, at
4 threads beside run 20 (``signoff run signoff/mpc-ring-space.toml --only frozen,drc,lvs``, SIGNOFF PARTIAL,
3 passed):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Check
     - Time
     - Result
   * - frozen
     - 374 s
     - PASS, 18 of 18: ports, netlist, clock tree, placement, base layers, pins, pin order, outline, and Metal1 to
       Metal5 and Via1 to TopVia1 unchanged; 0 cells added, removed, resized or moved, 1 net rerouted (VDD)
   * - drc
     - 3,688 s
     - PASS, 0 violations of the kit's 591 main rules and density; the 767 Pad.fR markers where a bond pad meets
       its I/O cell are not counted, as in every sign-off of this chip
   * - lvs
     - 3,660 s
     - PASS, 24 of 24: 0 opens and 0 shorts over 424,800 instances, 103,023 nets and 55 ports

A run of ``--only frozen,goals`` on the same pair passed the five ECO goals of the configuration (no cell added,
removed, resized or moved; at most one net rerouted). Its other three goals, frame cycles, latency and die area,
ended in errors there, since they read figures of the bench and the layout checks, which that run leaves out.

Power and static IR drop ran on ``base`` and on the result (``--only power,ir``, 3 threads each), and
``scripts/current_density.py`` on both. The ring ECO leaves power alone and adds 0.0015 points of drop on VDD.
The worst Metal1 rail of ``base`` already lies over the 70% bar, which release 1.2's final database meets at
64.8% (run 19); ``base`` lacks the ECO rounds' cells and so draws its current differently. These figures rest on a
stand-in for release 1.2's final database and are estimates of the ECO's effect only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``base``
     - ``base`` after the ring ECO
   * - power, functional workload
     - 200.1 mW
     - 200.1 mW
   * - static drop, VDD
     - 1.4992%
     - 1.5007%
   * - static drop, VSS
     - 1.3902%
     - 1.3902%
   * - current density, worst segment
     - 71.4% (VDD Metal1 at (544.4, 1436.4)), over the bar
     - 71.5% (same segment), over the bar

What is open
------------

- Release 1.2's final database was not reached, so release 1.3 is not built: ``make ring-space-gds`` and the
  sign-off of ``signoff/mpc-ring-space.toml`` have not run on it, nor the own checks.
- Run 20's detailed route took 1 h 32 min against run 19's 48 min 46 s at the same 12 threads, and the flow to
  the routed database's GDS 2 h 25 min against 1 h 26 min. At that pace ``make signoff`` from an empty build folder
  would take about 8.5 h (an estimate from run 19's stage times), over the 6.5 h that one session allows.
- The hand-off readback's case of a foreign SPEF takes release 1.2's extraction, whose signal nets equal release
  1.3's, so for release 1.3 it needs the SPEF of another database.
