Clock tree trial at two lanes
=============================

To try the clock-tree settings and the hook that reads the constraints again
after the tree, we ran the flow's clock-tree step on the two-lane placement in
``build/flow-cts``, with ``TNS_END_PERCENT = 0`` so that the repair in
``flow/post_cts.tcl`` works on the worst endpoint only::

  make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow-cts \
    NUM_CORES=8 LANES=2 TNS_END_PERCENT=0 do-cts

The tree took 24 s and found twelve clock nets; the lanes' and the CM unit's
registers hang on the stagger multiplexers of the test control, as the RTL
assigns them. After the tree, before the hook's repair:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner
     - -8.54 ns
   * - setup TNS
     - -8,556 ns (2,743 endpoints)
   * - hold, violating endpoints
     - 182
   * - core_clk setup skew
     - 1.64 ns
   * - utilization (cells and macros)
     - 52%

The skew comes from the macros' own branch of the tree::

  Clock core_clk
     3.90 source latency u_core.gen_lane[1].u_lane.energy_write_data[1]$_SDFF_PP0_/CLK ^
    -2.29 target latency u_core.gen_lane[1].u_lane.energy_bank.u_sram/B_CLK ^

The tree builder puts the SRAM clock pins on a separate, shorter branch, so
each macro is clocked 1.6 ns before the registers that write it. This eases
setup into the macros but costs the same in hold on every SRAM input, where the
hold requirement is already largest at the slow corner. The SRAM clock pins
must join the register tree (disconnect them before the tree and connect them
to a leaf after it) before the flow is taken further.

The worst hold path before the hook (-1.21 ns, slow corner) is the DDR capture
of ``iq_d`` on the falling edge: the input arrives 2 ns after the edge and the
capture register's clock 3.5 ns after it, through the pad, the test clock
multiplexer and four levels of the tree. The hook reads the constraints again,
so that the port delays count from the tree's mean arrival, and the port
registers need the skew limit of the specification rather than this tree.

The hook read the constraints again without a warning and started
``repair_timing``. We stopped the trial after 1,040 moves and 10 minutes, at a
WNS of -3.05 ns and a TNS of -4,050 ns, since the setup miss belongs to the RTL
first.
