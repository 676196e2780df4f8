Timing-driven placement abort
=============================

The first placement of the full chip at three lanes (``make place``, eight
threads, ``GPL_TIMING_DRIVEN = 1``, ``GPL_ROUTABILITY_DRIVEN = 1``, density
0.60) stopped after 9 min 12 s in the second timing-driven iteration of global
placement::

  [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
  [INFO RSZ-0038] Inserted 175 buffers in 149 nets.
  stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
  6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
  10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
  12# gpl::TimingBase::executeTimingDriven(bool)

The first iteration had inserted 7,087 buffers for 1,824 fanout violations
(the Liberty fanout limit is 8). The routability passes before the abort
reported 10.7% of the tiles overflowed, with the global-route layer
adjustments (0.65 on Metal2) also applied to the placer.

We turned timing-driven and routability-driven placement off, lowered the
density to 0.55 and moved the layer adjustments so that global routing sets
them again before it starts. The buffering is then done by ``repair_design``
after global placement.

.. list-table::
   :header-rows: 1

   * - setting
     - before
     - after
   * - GPL_TIMING_DRIVEN
     - 1
     - 0
   * - GPL_ROUTABILITY_DRIVEN
     - 1
     - 0
   * - PLACE_DENSITY
     - 0.60
     - 0.55
   * - global placement
     - aborted at 9 min 12 s
     - see the placement record
