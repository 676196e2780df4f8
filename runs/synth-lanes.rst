Cell count by lane count
========================

We synthesized the full chip (``mpc_chip`` with pads) at each lane count with
``make cell-counts``, which runs the flow's synthesis with ``LANES`` set to 2,
3 and 4 in ``build/flow-lanes2``, ``build/flow-lanes3`` and ``build/flow-lanes4``. Synthesis uses
``ABC_AREA = 1``. The counts below leave out the buffers that ABC inserts
(``REMOVE_ABC_BUFFERS = 1`` removes them at the floorplan), the pads and the
macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - ABC buffers
     - flops
     - cell area (um2)
     - macros
     - run time
   * - 2
     - 79,898
     - 85,191
     - 7,634
     - 1,042,661
     - 8
     - 4 min 28 s
   * - 3
     - 104,718
     - 111,212
     - 9,454
     - 1,349,439
     - 11
     - 6 min 12 s
   * - 4
     - 127,669
     - 135,359
     - 11,021
     - 1,635,975
     - 14
     - 6 min 56 s

Each lane adds about 24,400 cells and 0.30 mm2, and the rest of the chip is
about 31,000 cells. Every lane count is far above the planned 29,000 cells and
above the specification's limit of 58,000 cells. The cell area at three lanes
is 2.4 times the planned 0.56 mm2.

Two lanes come nearest to 29,000 cells, and the design was set to
``LANES = 2``. A later synthesis at two lanes, after the lane and CM unit
pipelines were reworked, gave 77,393 cells (1,021,639 um2, 7,707 flops).

The floorplan grows with the cell area. At three lanes the flow sized the core
to 2,276 x 2,279 um (53% after an allowance of 25% for scan, the clock tree and
repair) and the die to 3,040 um, with a spine of 435 um and margins of 218 um.
At two lanes the core is 1,965 x 1,966 um and the die 2,726 um, with a spine of
279 um, margins of 140 um and two bands of 688 um.
