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
