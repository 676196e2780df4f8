Run 8: pin-timed constraints, fanout trees, denser straps and the routed-database ECO
===================================================================================

Run 8 rebuilt the two-lane chip from synthesis with the changes that run 7's sign-off called for: interface
delays timed at the pins, the test_mode net and over-full clock nets split into buffer trees, TopMetal1 straps at
37.8 um, no scan chain or tree run ending on a synchronizer's first stage, and a setup margin of 0.2 ns in the
flow. The flow ran in ``build/flow`` at commit 2b2bf83 (RTL of 7816ce8), at 12 threads::

  make route NUM_CORES=12 && make final NUM_CORES=12

The routed database then went through the routed-database ECO (``flow/eco_timing.tcl``) in the ``eco`` flow
variant, at 10 threads, on the parasitics that sign-off extracted from the base variant.

Scan
----

``make check-scan`` on ``3_3_place_gp.odb`` passes: 9,186 scan flops in 16 chains of 564 to 581 flops (3.0%
apart), shift edges of 24.6%, 25.3%, 25.3% and 24.9% of the flops, 2 lockup latches. The chain listing puts the
IQ and ring reset synchronizers' second stages, not their first, before the lockup latches.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold
     - notes
   * - clock tree, before repair
     - -3.671 (1,880 endpoints)
     - 394 endpoints
     - ring clock root split (16 loads, 2 buffers); test_mode behind one pad buffer and 8 tree buffers
   * - clock tree, after repair (93 s)
     - +0.076 (17 endpoints inside the 0.2 ns margin)
     - met, 719 hold buffers
     - 153 setup buffers, 288 cells resized
   * - global route, after repair (481 s)
     - -1.193 (8 endpoints)
     - met, 108 more buffers
     - 81 buffers for 47 slew and 26 capacitance misses; utilization 57.3%

Global routing had no overflow (Metal2 37.7% used, Metal3 32.1%, Metal4 17.4%, Metal5 10.8%) and 6.88 m of
wire. The global-route failure is the flow's own doing: the clock-tree repair left two series chains of buffers,
one of 51 (6.2 ns) on the path from ``gen_lane[0]...product_multiply[3].multiply.product[7]`` to
``forward_power[8]`` and one of 28. At the clock tree they cost nothing on placement parasitics; spread by
legalization they failed. Removing chains of four or more took the placement-estimate WNS of the global-route
database from -1.09 to +0.07 ns; the ECO now does this first.

Detailed routing and finish
---------------------------

Detailed routing took 41 minutes: 22,599 violations after the first pass, 0 after the fourth, with 5.23 m of
wire and 643,560 vias; antenna repair found no violation. The flow's own extraction at finish gave -2.08 ns
(TNS -33.3 ns), on ``gen_lane[1]`` accumulator paths through an ``a221oi_1`` driving 0.20 pF with a 3.9 ns slew.

Sign-off on the base database
-----------------------------

``signoff run signoff/mpc.toml -D variant=base --only drc,lvs`` on the finished base GDS
(``build/signoff/base-decks``): **drc passes** (the main deck, 2,436 s; the kit's extra rules left out as at
release; 767 Pad.fR markers where the bond pads meet their I/O cells, noted and not counted by sign-off) and
**lvs passes** (24 items, 4,722 s). Both fail only on their pending rows, which must go.

The parasitics step of ``make eco`` (``--only parasitics``) timed every mode at every corner on sign-off's SPEF;
the ECO's first report on the same SPEF reads, in the functional mode, setup -2.943 ns (TNS -153.3 ns) and hold
+0.007 ns, with 190 slew and 121 capacitance misses at the slow corner (pad outside pins included).

Routed-database ECO
-------------------

The ECO ran at 10 threads on sign-off's SPEF of the base database (log ``5_4_eco.log`` of the eco variant). Its
own reports read the changed nets with pin loads only, so they are estimates:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - scan input delay lines
     - 4 + 3g delay cells in front of each chain's first scan input
   * - buffer chains
     - 85 of the flow's repair buffers removed, in series chains of four or more
   * - clock relays
     - 3, one register each
   * - functional repair
     - setup -2.943 to -0.831 ns (TNS -153.3 to -3.5 ns), 13 hold buffers
   * - shift hold
     - -7.899 to -1.403 ns, 296 hold buffers; stopped with RSZ-0064, the group 3 scan inputs having no setup
       slack left
   * - capture hold
     - met
   * - legalize and route
     - 605 cells added, 113 resized, 1,061 nets routed again; 0 router violations; antenna repair in three
       rounds, 0 violations at the end

Two earlier starts of the ECO stopped: ``sta::max_fanout_violation_count`` crashed (signal 11) once the delay lines
had changed nets that the SPEF describes, and ``remove_buffers`` merged routed wires, which the incremental global
router rejected (GRT-0703). Both were fixed in fdc464a (the fanout count left out, the chains taken out by hand). A run without the chain removal, started beside it as a fallback, reached -1.244 ns after its
functional repair and was stopped.

Sign-off after the ECO
----------------------

``signoff run signoff/mpc.toml --only timing -j 12`` on the ECO database (``build/signoff/timing``) had written
its timing reports for every mode and corner, but had not ended, when this record was written. Worst slack in
those reports (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - func
     - -1.800
     - +3.793
     - +0.152
     - +0.056
   * - bist
     - -1.800
     - +3.929
     - +0.152
     - +0.056
   * - shift
     - +0.829
     - +2.428
     - +0.265
     - +0.060
   * - capture
     - -2.689
     - +1.019
     - +0.238
     - +0.058

The functional misses start at ``gen_lane[1].u_lane.ladder_cmac.sum_re_held[37]`` and end at
``ladder_write_data`` (-1.80 to -1.36 ns); the capture misses run from ``iq_d`` to the falling-edge IQ
registers, whose hold buffers leave too little of the tester's 20 ns half period after its 16 ns input delay.
Hold is met in every mode on the extracted parasitics. The project's own checks on the ECO database pass:
``make check-scan``, the scan flush (stagger 0, 2.01, 4.02 and 6.03 ns on the flush model) and the four-state
reset check. DRC and LVS were not run on the ECO GDS; the GDS check of ``scripts/gds_finish.py`` passes.

The routed picture (``runs/img/routed.png``) is of the ECO database; the filler cells hide the standard cells and
wires, which the picture script does not yet leave out.
