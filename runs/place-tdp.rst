Timing-driven placement abort, reduced
======================================

The abort of timing-driven global placement reproduces outside the flow on the
current stage database (``3_2_place_iop.odb`` and ``2_floorplan.sdc`` of the
flow build, two lanes, 90,198 instances). ``scripts/gpl_tdp_probe.tcl`` loads
the slow and fast libraries, the database and the SDC as ORFS does, runs
``remove_buffers`` and then ``global_placement -timing_driven`` with the flow's
arguments (density 0.55, no padding, phi 0.95 to 1.05, centred initial place).
The variables ``TDP_CORNERS``, ``TDP_SDC``, ``TDP_PRE`` and ``TDP_ARGS``
select the corners, the constraints, a Tcl file sourced after the SDC and extra
placer arguments. It runs in a folder that holds copies of the two files.
Every run used two threads. The full case stops after about 70 s in the first
timing-driven iteration::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
  [INFO GPL-0101]    Iter: 284, overflow: 0.635, keep resizer changes at: 1, HPWL: 2997825164
  [INFO RSZ-0038] Inserted 5805 buffers in 1832 nets.
  stl_vector.h:1130: ... [with _Tp = sta::Delay ...]: Assertion '__n < this->size()' failed.
  6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
  9# sta::Search::findRequireds(int)
  10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
  11# rsz::Resizer::findResizeSlacks(bool)
  12# gpl::TimingBase::executeTimingDriven(bool)

The routability passes and the third lane of the first record are not needed
for the abort.

Trigger
-------

The trigger is the generated clock ``out_clk``. It is defined on the output
port ``out_clk`` as clk divided by 8, so its source path runs from the clk
port through the divider flop ``u_core.u_out_port.out_clk$_DFF_PN0_`` and the
net ``out_clk_core`` into the pad ``u_pad_out_clk``. The ``repair_design``
inside the timing-driven iteration buffers ``out_clk_core`` because it is a
long wire to the pad. The required-time search that ``fullyRebuffer`` starts
afterwards then indexes past the end of a vertex's required vector, which
points to stale generated-clock source-path state for the new buffers.

The evidence is the reduction below and the repair counts. With
``out_clk_core`` set dont_touch, ``repair_design`` reports one net fewer
(1831), one slew, one capacitance and one long-wire violation fewer, and
placement finishes.

.. list-table::
   :header-rows: 1

   * - run
     - corners
     - constraints
     - result
   * - base
     - slow, fast
     - full 2_floorplan.sdc
     - abort, 69 s
   * - slow / fast
     - one each
     - full
     - abort in both
   * - v_nofall
     - slow
     - full without ``-clock_fall`` input delays
     - abort
   * - v_nocase
     - slow
     - full without ``set_case_analysis``
     - abort
   * - v_noexc
     - slow
     - full without multicycle, max delay and false paths
     - abort
   * - v_clocks
     - slow
     - the four clocks and their uncertainty only
     - abort
   * - c_nogen
     - slow
     - core_clk, iq_clk, ring_clk
     - finished, both iterations
   * - c_core_only
     - slow
     - core_clk only
     - finished
   * - c_core_gen
     - slow
     - core_clk and out_clk
     - abort
   * - dt_outclk
     - slow
     - full, ``out_clk_core`` dont_touch
     - finished, both iterations
   * - dt_both
     - slow, fast
     - full, ``out_clk_core`` dont_touch
     - finished, worst slack +0.437 ns after iteration 2

With no clock at all, ``repair_design`` stops on the clk net instead
(RSZ-3006, its load ``u_test_ctrl.gen_delay[1].u_delay.gen_cell[0].u_cell/A``
is dont_touch). That is a different failure and is not the one seen in the flow.

What else was tried
-------------------

* ``-keep_resize_below_overflow 0`` makes the first iteration virtual, but it
  aborts in the same place.
* ``-timing_driven_net_reweight_overflow {30}`` moves the single iteration to
  overflow 0.292, and it aborts in the same place.
* This OpenROAD build (26Q2) has no option to turn off the rebuffering in
  ``findResizeSlacks``. ``set_opt_config`` only covers sizing limits, early
  sizing ratios and buffer pruning.
* We kept the generated clock on the port. Moving it to the divider Q pin
  would remove the pad delay from the out_clk source latency in propagated
  mode, which changes the output constraint and does not just restate it.

Recommendation
--------------

The SDC stays as it is. The net is protected during global placement only, so
that ``repair_design`` after placement still buffers the pad wire as it does
now.

* New ``flow/pre_global_place.tcl``::

    # repair_design in timing-driven placement aborts if it buffers the out_clk source path
    set_dont_touch [get_nets out_clk_core]

* At the top of ``flow/post_global_place.tcl``::

    unset_dont_touch [get_nets out_clk_core]

* In ``flow/config.mk``, under PLACEMENT::

    export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
    export GPL_TIMING_DRIVEN = 1

  The comment on the old ``GPL_TIMING_DRIVEN = 0`` line goes away.

Not run or checked
------------------

* The full flow was not run with this change. The placement, the
  ``repair_design`` at 3_4 and timing after it are not measured. The slack
  above is the placer's own estimate on the probe, and it is not a flow figure.
* ``GPL_ROUTABILITY_DRIVEN = 1`` and the density 0.60 of the first record were
  not combined with the fix.
* No gdb session was run. The cause inside OpenSTA is inferred from the stack
  and the reduction.
