Run 7: the first full pass with scan
====================================

Run 7 took the two-lane chip from RTL to a routed database and GDS with scan, the SRAM clocks on the register
tree and the group trees balanced, in ``build/flow`` at commit 9229be6 (RTL of 7816ce8)::

  make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=12 LANES=2 finish

Three earlier starts of run 7 were stopped and each fault fixed before the next:

- the first floorplan had lost the stagger delay lines (``runs/flow-pass0.rst``), fixed in 6817ef8;
- the first stitching gave chains of 520 to 625 flops, since the side parts of the lanes held 627 flops rather
  than the 803 estimated; the product multipliers' operand and select registers joined them in 7816ce8;
- the first clock tree stopped on the dont_touch delay cells (ODB-0370), and its repair then worked on scan paths
  that carry nothing in the functional mode (WNS -23.0 ns); both were fixed in 9229be6.

Scan
----

``make check-scan`` on ``3_3_place_gp.odb`` passes:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - scan flops
     - 9,186 (every flop but the stagger select register)
   * - chains
     - 16, of 564 to 581 flops (3.0% apart)
   * - flops per shift edge
     - group 0: 2,257 (24.6%), group 1: 2,321 (25.3%), group 2: 2,322 (25.3%), group 3: 2,286 (24.9%)
   * - lockup latches
     - 2, both in chain 0 (IQ to ring, ring to group 0)
   * - stagger delay cells
     - 3, 6 and 9 in front of groups 1, 2 and 3

Clock tree
----------

``scripts/clock_report.tcl`` on ``4_1_cts.odb`` at the slow corner, placement parasitics, mean register clock
arrival (ns):

.. list-table::
   :header-rows: 1

   * - tree
     - registers
     - functional
     - capture
     - spread
   * - group 0
     - 2,092
     - 3.622
     - 3.622
     - 0.373
   * - group 1
     - 2,321
     - 3.621
     - 3.621
     - 0.286
   * - group 2
     - 2,322
     - 3.645
     - 3.645
     - 0.497
   * - group 3
     - 2,286
     - 3.685
     - 3.685
     - 0.329
   * - IQ
     - 52
     - 1.907 (from the ``iq_clk`` pad)
     - 3.575
     - 0.024
   * - ring
     - 97
     - 1.559 (from the ``ring_clk`` pad)
     - 3.648
     - 0.029

The four group trees end within 0.064 ns of each other, and the IQ and ring trees in capture mode within 0.11 ns
of them. The SRAM clock pins lie 0.144 ns before to 0.112 ns after the mean of their trees' registers. The tree
builder took 27 s; the balance put 15 delay cells in front of the multiplexers.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - failing endpoints
     - hold
     - utilization
   * - placement (3_5), ideal clocks
     - not repaired here
     -
     -
     - 53%
   * - clock tree, before repair
     - -3.88
     - 1,868
     - 398 endpoints
     - 57%
   * - clock tree, after repair (105 s)
     - +0.002
     - 0
     - met, 738 hold buffers
     - 57%
   * - global route, after repair (167 s)
     - -0.264
     - 1 (``u_core.gen_lane[1].u_lane.real_b[2]``)
     - met, 3 more buffers
     - 57%

Global routing had no overflow on any layer (Metal2 37.6% used, Metal3 32.2%, Metal4 16.1%, Metal5 10.1%) and
6.83 m of wire.

Routing and finish
------------------

Detailed routing at 12 threads went from 20,931 violations after the first pass to 0 after the fourth, in about
40 minutes, with 636,994 vias. Antenna repair found two net violations after routing and fixed them with
diodes. The supply ECO (``flow/eco_supplies.tcl``) then joined the nine held stagger delay cells to the supply
nets, which ``global_connect`` had passed over. ``make gds`` added the seal ring (33.6 um from the nearest pad),
fill on Metal1 to TopMetal2, Activ and GatPoly, and found all 65 pad labels in the flow's GDS.

Sign-off
--------

Sign-off ran by check groups on this database (``build/signoff/GROUP``, commit daf443c):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - logic
     - size, equiv, rtl, structure pass; crossings misses ``reset/rst_n`` (chain 0 runs from the IQ reset
       synchronizer's first stage into a lockup latch)
   * - gatesim
     - passes on the synthesized and the final netlist
   * - layout
     - placement, macros, grid, antenna, power (196.6 mW), ir (1.43%, 17.1 mV) pass; routing misses only the
       top layer, where the pad ports reach TopMetal2 through the bond pads
   * - timing
     - setup -2.157 ns slow (751 endpoints, func and bist); hold -1.05 ns in shift (40 endpoints into the ring
       domain); 360 slew and 86 capacitance misses; clock slew 321 ps at 8 pins; the stagger register's port
       skew in capture; port budgets; crossing bounds into chain 0's scan inputs
   * - shift configuration
     - power 61.7 mW, ir 0.35% (4.2 mV)

The extracted setup is 1.9 ns worse than global routing showed. The worst paths run through nets that the router
lengthened and that carry antenna diodes, with slews up to 5.3 ns at the slow corner, and the flow runs no
repair after detailed routing. A scripted ECO on the routed database (repair_design, then repair_timing, on the
extracted parasitics) is the next closure step. Current density on the functional workload reached 91.8% of
the technology limit on Metal1 rails between the core ring and the first TopMetal1 strap, against 70% allowed.
DRC and LVS on the finished GDS were still running when this record was written.
