Clock tree and routing trial of the run-6 placement
===================================================

To learn what the stages after placement do with this chip before scan was ready, we ran the flow from the
run-6 placement (commit 7c3e24a, no scan, SRAM clocks still on the tree builder's macro tree) through clock
tree, global and detailed routing in ``build/flow-pass0`` at 7 threads::

  make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow-pass0 NUM_CORES=7 LANES=2 finish

The run is not a candidate for sign-off. It showed four faults, each fixed before run 7.

Output hold race
----------------

After the tree, ``out_d[1]`` missed hold by 2.11 ns at the slow corner, and the other first-group outputs alike.
The data left the output register on the same core edge that raised ``out_clk``::

  u_core.u_out_port.out_d[1]/Q      3.879
  u_pad_out_d_1/pad                 8.263   data arrival
  u_core.u_out_port.out_clk/Q       5.077
  u_pad_out_clk/pad                10.700   out_clk at the pad
  slack                            -2.114

The ``out_clk`` path has the divider register driving a long wire, a wire buffer and a 16 mA pad into 10 pF, so
it is about 2.4 ns slower than a data pad path. The first output group now changes one core cycle after the edge
that raises ``out_clk`` (commit 44072c3), which leaves one core cycle of hold and five of setup.

Stagger delay lines removed
---------------------------

The flow's removal of synthesis buffers in the floorplan step took out the nine ``sg13g2_dlygate4sd3_1`` cells of
the shift stagger, so every stagger multiplexer had ``clk`` on both inputs. The run-6 database and the first
floorplan of run 7 had no delay cell left. The cells are now ``dont_touch`` before the floorplan
(``flow/pre_floorplan.tcl``), and ``make check-scan`` counts them for every group.

Group trees apart
-----------------

The tree builder stops at each clock multiplexer, so every group got a tree of its own. Mean register clock
arrival at the slow corner with placement parasitics (``scripts/clock_report.tcl`` on ``4_1_cts.odb``):

.. list-table::
   :header-rows: 1

   * - tree
     - registers
     - mean arrival (ns)
     - spread (ns)
   * - group 0
     - 1,033
     - 3.895
     - 0.459
   * - group 1
     - 3,124
     - 4.152
     - 0.460
   * - group 2
     - 3,125
     - 3.949
     - 0.409
   * - group 3
     - 1,739
     - 3.413
     - 0.280
   * - IQ (functional)
     - 51
     - 2.227
     - 0.035
   * - ring (functional)
     - 96
     - 1.624
     - 0.013

The SRAMs, on the tree builder's macro tree, were clocked 0.75 to 1.42 ns before the registers of their own
group. ``flow/sram_clocks.tcl`` now hangs the SRAM clock pins on leaf nets of the register tree, and
``flow/clock_balance.tcl`` puts delay cells in front of the early groups' multiplexer inputs. Tried on this
database, two passes brought the group means to 4.085 to 4.153 ns and the IQ and ring test-clock trees to within
0.07 ns of them.

Routing
-------

Global routing finished without overflow in 52 s (5.80 m of wire). Hold repair after global routing stopped with
RSZ-0064, since the output hold race above cannot be met by buffering.
