Run 17: release 1.1's ECO with the clock wiring held
=====================================================

Run 16 (``runs/run16.rst``) made release 1.1's reset change in metal, and its detailed route also remade the
tapered pin access of 18 clock trunk nets on the tree's non-default rule, far from the change. Sign-off passed
it, but a one-pin ECO that rewires clock trunks is not what a block owner wants to hand on. Run 17 repeats the
ECO with the scripts of commit 976f360 on the same release 1.0 database (run 15's, byte for byte release 1.0's),
in the variant ``bistresethold`` of run 15's build folder, so that run 16's variant ``bistreset`` stayed for
comparison. A clean ``make`` writes the variant ``bistreset`` with these scripts.

The fix
-------

``flow/eco_bist_reset.tcl`` now copies the wiring of every net on a non-default rule (the 81 clock nets of the
trees' upper levels) into wires that belong to no net, so that the router does not see them, routes the change,
and then puts each copy back on its net in place of whatever the router left there. From the stage's log::

  bist reset eco: 81 nets on a non-default rule hold their wiring
  bist reset eco: the router changed held net clknet_1_0_0_iq_clk_core
  ...
  bist reset eco: 18 held nets changed by the router, every held net's wiring restored

The router changed the same 18 nets as in run 16. The netlist equals run 16's, and a comparison of the DEF
wiring of release 1.0 and run 17 finds two nets changed: ``net23033``, which gains the reset pin, and the tie
cell's ``net9543``, which is gone. The restored clock wiring is release 1.0's. Sign-off's DRC on run 17's
finished GDS is the check that it and the new reset wire do not meet, and it passes.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
     - goal
   * - cells_added, cells_resized, cells_moved
     - 0
     - 0
     - 0
   * - cells_removed (the tie cell, in place without a net)
     - 1
     - 1
     - at most 1
   * - nets_rerouted
     - 18
     - 2
     - at most 2

Every item of ``[frozen]`` (ports, pins, pin order, outline, clock tree, placement, base layers) reads 0 changes.

Sign-off and own checks
-----------------------

``make signoff-run SIDE_CHECKS=bist-reset-cases BR_VARIANT=bistresethold SIGNOFF_FLAGS=--release NUM_CORES=10``
with its sign-off output in ``build/signoff/mpc-bist-reset-17`` ran the sign-off with the release bars, the shift
configuration, every own check and the four-state cases, and ended with exit 0::

  PASS  frozen       7 of 7 items passed, 362 s
  PASS  equiv        6 of 6 items passed, 1627 s
  PASS  gatesim      20 of 20 items passed, 1644 s
  PASS  rtl          6 of 6 items passed, 1745 s
  PASS  drc          3 of 3 items passed, 1938 s
  PASS  lvs          24 of 24 items passed, 2072 s
  PASS  electrical   37 of 37 items passed, 2776 s
  PASS  slack        72 of 72 items passed, 2780 s
  SIGNOFF PASS mpc-bist-reset: 31 passed; not applicable: rebuilt, levels, faults

``report.json`` marks the run as a release, with ``signoff/pending`` empty, and the record group passes against
run 16's rows. This database is not release 1.1, because it was not built by one ``make signoff`` from an empty
folder, but it shows the release bars met by the scripts that such a run will use.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 15)
     - run 17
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
   * - clock pin slew, clock latency
     - 115.9 ps, 11.273 ns
     - 115.9 ps, 11.273 ns
   * - timed endpoints
     - 75,927
     - 75,929
   * - power, functional and shift workloads
     - 200.508 and 62.905 mW
     - 200.508 and 62.905 mW
   * - IR drop, functional and shift workloads
     - 1.483% and 0.357%
     - 1.483% and 0.357%
   * - wire length, vias
     - 5,019,368 um, 642,075
     - 5,019,501 um, 642,078

No clock arrival of any mode and corner moved by more than 0.02 ps. The new endpoints are the reset pin's
recovery and removal checks, which in func and bist read +4.682 / +1.870 ns at the slow corner, +5.591 /
+1.119 ns typical and +6.115 / +0.688 ns fast, as in run 16. At a release sign-off counts coverage by the
design's own bench alone: lines 99.41% and branches 98.48%, as release 1.0's.

Every own check passes and every negative case fails, as in run 16: finished GDS and its spoiled cases, scan
(16 chains of 564 to 581 flops, 24.6 to 25.3% of the flops per group edge) and the broken chain, scan flush and
its broken netlists, the extended four-state reset check and its negative case, routing layers and the lifted
net, utilization 52.26% and the 60% case, pinout (65 pads) and its cases, clock report (shift group tree means
0.124 ns apart at the slow corner, 0.077 ns at the fast one), memory BIST over the ring on the patched RTL and on
the netlist, strict antennas (8 items at 200.1 on the clock balance buffer of release 1.0) and the parser's
cases, current density 62.0% functional and 14.6% shift. The four-state cases gave run 16's results: release
1.0's netlist fails both BIST cases and the extended reset check on unknown flags, and run 17's netlist passes
both BIST cases with maps 0x00 and 0x10.

The hand-off views of run 17's database read back with sign-off's slacks in every mode and corner (func +0.112 /
+0.056 ns at the slow corner, +4.388 / +0.031 ns fast, shift and capture hold +0.022 ns fast), and the four
spoiled cases are rejected.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
   * - ECO stage (detailed route 13 minutes at 8 threads, beside run 16's release-bar sign-off at ``-j 10``)
     - 04:49:15 to 05:06:07
   * - final report, GDS, supply connections and finished GDS
     - 05:06:07 to 05:17:31
   * - sign-off with the release bars (``-j 10``)
     - 05:33:11 to 06:21:58
   * - shift configuration
     - 06:21:58 to 06:33:59
   * - own checks without IR, beside the sign-off
     - 05:33:11 to 06:02:35
   * - four-state cases, beside the sign-off
     - 05:33:11 to 05:43:59
   * - strict antenna deck, beside the sign-off
     - 05:33:11 to 06:09:39
   * - current density
     - 06:33:59 to 06:36:24

With run 15's 4.6 hours from an empty folder to release 1.0's final database, one ``make signoff`` should take
about six hours at 12 threads (an estimate from these stage times).

Not done
--------

- Release 1.1 is not declared: one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` from a clean checkout
  and an empty build folder is still to run. It writes the variant ``bistreset`` with these scripts.
- The held wires are compared with the router's only by their encoded data, net by net. The router's conflicts
  on those 18 nets were not traced to a rule.
