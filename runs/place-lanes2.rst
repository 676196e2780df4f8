Placement at two lanes
======================

The chip at ``LANES = 2`` was taken from RTL through detailed placement with
``make place`` (eight threads) in ``build/flow``. It is the first placement of
the chosen lane count; the three-lane placement before it used older RTL.

Floorplan
---------

``flow/die_size.tcl`` sized the core from the synthesized cell area without
the ABC buffers (1,021,041 um2), an allowance of 25% for scan, the clock tree
and repair, and the eight macros (770,133 um2), at 53%::

  Cell area 1021041 um2 without synthesis buffers, macro area 770133 um2
  Die area 0 0 2726.000 2726.000, core area 380.640 381.780 2345.760 2347.380
  [INFO FLW-0122] 8 macros for 2 lanes.
  [INFO FLW-0125] Margins 140.16 um, spine 279.14 um.
  [INFO FLW-0127] 4 tiers, 2 bands of 687.96 um, 1 channels of 22.68 um.

The pad ring was not the limit: 21 pads need 1,701 um between the corners and
the die leaves 2,086 um.

Results
-------

Timing is at the slow corner with ideal clocks and placement parasitics, read
from ``reports/.../3_detailed_place.rpt``. Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - step
     - run time
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - cells
   * - synthesis
     - 3 min 15 s
     -
     -
     -
     - 77,393
   * - floorplan, macros, grid
     - 1 min 37 s
     -
     -
     -
     -
   * - global placement
     - 3 min 8 s
     - -50.86
     - -62,408
     - -0.77
     - 86,122
   * - repair_design
     - 2 min 4 s
     - -8.42
     - -8,190
     - -0.77
     - 91,770
   * - detailed placement
     - about 4 min
     - -8.40
     - -7,926
     - -0.78
     - 91,770

The placed design uses 49.1% of the core (cells and macros), has 2,657
endpoints with negative setup slack, 268 slew and 25 capacitance violations
and no fanout violation. ``make check-floorplan`` passes on the placed and on
the globally placed database.

The worst path starts at a control register of the lane, whose fanout tree of
``sg13g2_buf_1`` cells takes 4.7 ns, and continues through the ladder
accumulate and its saturation::

  0.30    0.30 ^ u_core.gen_lane[0].u_lane.valid_at[10]$_SDFF_PN0_/Q
  0.54    0.84 ^ fanout14108/X (sg13g2_buf_1)
  ...
  0.24    4.70 ^ _234226_/Y (sg13g2_nor2_1)
  ...
 -8.40   slack (VIOLATED)   endpoint u_core.gen_lane[0].u_lane.result_y[27]

The worst hold path ends on an input of the input buffer macro (A_DIN), which
the flow repairs after the clock tree.

CI through global placement
---------------------------

``make ci-place`` runs synthesis, the floorplan and global placement and then
``make check-floorplan`` on ``3_3_place_gp.odb``. From a fresh synthesis it
took 7 min 29 s at eight threads (synthesis 2 min 28 s, floorplan 1 min 11 s,
global placement 2 min 42 s) and passed. On a globally placed database the
check leaves out the keep-outs and the rails' reach, because the cells are not
on the rows yet, and says so in a note.

``make test-check-floorplan`` swaps two macros of the placed database and
turns one over; the check then fails on the tiers, the orientation, the
overlap and the keep-outs, as it must.

Timing repair at placement
--------------------------

The flow repairs setup only after the clock tree. To see how much of the miss
repair can take, we ran ``repair_timing -setup -repair_tns 10`` on the placed
database in a side session (placement parasitics, both corners). We stopped it
after 2,620 moves and 25 minutes, when it gained about 0.04 ns per 100 moves::

  BEFORE  wns max -8.40   tns max -7925.54
      2620* | ... | +0.6% | -2.167 | -738.1 | -2553.6 | 2657 | u_core.gen_lane\[1\].u_lane.product_multiply\[1\].multiply.high_part\[22\]$_DFF_P_/D

So repair alone leaves about 2.2 ns in the lanes' multiplier and accumulate
stages, and these stages need work in the RTL before the clock tree is worth
building.

Routability
-----------

A global route of the placed database in a side session, with the flow's
layer adjustments (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5) and the clock
nets still unbuffered, took 52 s and left no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          422688        128318           30.36%             0 /  0 /  0
  Metal3          732955        188327           25.69%             0 /  0 /  0
  Metal4         1037939        124267           11.97%             0 /  0 /  0
  Metal5         1265660         87287            6.90%             0 /  0 /  0
  Total          3459242        528199           15.27%             0 /  0 /  0

Power grid
----------

A first static analysis of the placed database (typical Liberty, default
activity, placement parasitics, ``analyze_power_grid`` fed at the supply pads'
bond terminals) gave 47.2 mW and these drops:

.. list-table::
   :header-rows: 1

   * - net
     - average drop (mV)
     - worst drop (mV)
     - worst drop (%)
   * - VDD
     - 3.58
     - 8.63
     - 0.72
   * - VSS
     - 3.04
     - 16.4
     - 1.36

The worst VSS point sits under the stagger multiplexers of the test control
(660, 820 um), which drive the unbuffered clock nets of whole groups before the
clock tree exists, so these figures are estimates only. The limit is 1.6% at
the simulated load; the drop must be measured again after the clock tree with
the workload's activity.

Not run
-------

The clock tree, timing repair after it and detailed routing were not run. Timing-driven and
routability-driven global placement are off because of an abort of the
placer (see the record of that run).
