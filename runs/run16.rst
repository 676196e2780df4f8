Run 16: release 1.1's metal-only ECO on release 1.0's database
================================================================

Release 1.1 resets the BIST controller's expected word (``bist_expect`` in ``mpc_mbist``), so that the first
memory BIST after reset reads known fail flags in a four-state simulation (Memory BIST over the register ring on
run 10's netlist, section Four-state simulation). Run 16 made the change on run 15's final database, whose bytes
equal release 1.0's (run 14), with the scripts of commit 6a1ea93, and judged it with release 1.1's sign-off
configuration and every own check. It ran in the build folder of run 15, not from an empty one. The clean
``make signoff`` and the release run of release 1.1 are still to come.

The change
----------

Synthesis merged the 32 bits of ``bist_expect`` into one flop, and every flop of the kit has a reset pin, so in
release 1.0 that flop's ``RESET_B`` sits on a tie-high cell of its own. The RTL change (``eco/bist_reset.patch``)
resets the word to 0 on the controller's reset, which is the datapath reset that every other register of the
controller takes, with the test-mode control in its root. The patched copy synthesizes to the same single flop,
now ``sg13g2_dfrbpq_1`` with its reset on that net. A load during ``ENTER`` was the other choice. It changes
the flop's enable logic and so needs new gates, while the reset needs none.

The layout change is therefore made in metal alone (``flow/eco_bist_reset.tcl``): the pin moves to the nearest
leaf of the controller's reset tree that still has a fanout slot, and the tie cell is left in place without a
net. The nearest six leaves already drive eight pins, the Liberty limit. The netlist changes by these lines
(``eco/6_final.v`` against ``bistreset/6_final.v``)::

  <  wire net9543;
  <     .RESET_B(net9543),          u_core.u_mbist.bist_expect[0]$_DFFE_PP_
  >     .RESET_B(net23033),
  <  sg13g2_tiehi \u_core.u_mbist.bist_expect[0]$_DFFE_PP__9544  (.L_HI(net9543));
  >  sg13g2_tiehi \u_core.u_mbist.bist_expect[0]$_DFFE_PP__9544  ();

From the stage's log::

  bist reset eco: u_core.u_mbist.bist_expect\[0\]$_DFFE_PP_/RESET_B moves from net9543
  (u_core.u_mbist.bist_expect\[0\]$_DFFE_PP__9544) to net23033, 7 sinks, 136.62 um away, one of 29 leaves of _033042_

``net23033`` is driven by ``place23034`` (``sg13g2_buf_2``) and now has eight sinks. The detailed route ended
with no violation and the antenna checker found none.

Frozen figures
--------------

``[frozen]`` in ``signoff/mpc-bist-reset.toml`` starts from release 1.0's final database and keeps ports, pins,
pin order, outline, clock tree, placement and base layers. Every item passed with 0 changes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - note
   * - cells_added, cells_resized, cells_moved
     - 0
     -
   * - cells_removed
     - 1
     - the tie cell, which keeps its place but joins no net
   * - nets_rerouted
     - 18
     - the reset leaf net and clock nets, see below

A comparison of the DEF wiring of the two databases (``frozen/start.def`` and ``final.def`` of the sign-off run)
finds ``net23033`` changed, the tie cell's ``net9543`` gone and 18 clock nets changed. Sign-off counts 18 nets
rerouted, and its help does not say how it counts, so the two figures are not reconciled here. Every one of the 18
clock nets is a trunk net of levels 0 to 3 (``clknet_0`` to ``clknet_3``), and all 18 are among the 81 nets that
carry the tree's non-default rule. Each change is a short tapered stub where the wide wire meets a buffer pin
(for example ``clknet_1_0_0_iq_clk_core``, one Metal2 segment 0.84 um shorter and a different via), spread over
the die. The detailed router thus remade the tapered pin access of non-default-rule nets
wherever it found them in conflict. Its first pass reported 22 to 49 violations before it converged to none, so
release 1.0's database holds such conflicts in the router's view, although sign-off's DRC passes it. The tree's
cells, places and sinks are unchanged, and no clock arrival moved by more than 1.1 ps. The stage runs at a fixed
thread count of 8 so that its routing repeats.

Timing before and after
-----------------------

Sign-off of release 1.0 (run 15, ``build/signoff/mpc``) against release 1.1's configuration on run 16's
database (``build/signoff/mpc-bist-reset``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run 16
   * - setup, func and bist, slow
     - +0.111657 ns
     - +0.111701 ns
   * - hold, func and bist, fast
     - +0.030912 ns
     - +0.030906 ns
   * - hold, shift and capture, fast
     - +0.021858 ns
     - +0.021867 ns
   * - port skew
     - 1.00845 ns
     - 1.00874 ns
   * - clock pin slew
     - 115.9 ps
     - 115.9 ps
   * - timed endpoints
     - 75,927
     - 75,929
   * - power, functional workload
     - 200.508 mW
     - 200.508 mW
   * - IR drop, functional workload
     - 1.483%
     - 1.483%
   * - wire length
     - 5,019,368 um
     - 5,019,490 um

The two new endpoints are the recovery and removal checks of the reset pin. In func and bist they read:

.. list-table::
   :header-rows: 1

   * - corner
     - recovery
     - removal
   * - slow
     - +4.682 ns
     - +1.870 ns
   * - typical
     - +5.591 ns
     - +1.119 ns
   * - fast
     - +6.115 ns
     - +0.688 ns

In shift and capture every core reset is held inactive by ``test_mode`` (``core_rst_n`` is ORed with it in
``mpc_test_ctrl``), so the modes' case analysis leaves no reset arc to check, for this flop as for the 29 leaves'
other flops.

Four-state BIST before and after
--------------------------------

``make bist-reset-cases`` with the patched scripts, and the patched reset check among the own checks:

.. list-table::
   :header-rows: 1

   * - netlist
     - case
     - must
     - ``BIST_MAP``
     - result
   * - release 1.0
     - ``pass``, four-state
     - fail with unknown flags
     - 0x00xx, ``test_fail`` unknown
     - fails as required
   * - release 1.0
     - ``stuck_lane1_e``, four-state
     - fail with unknown flags
     - 0x00xx, ``test_fail`` 1
     - fails as required
   * - release 1.0
     - reset check through a first BIST
     - fail
     - 0x00xx, 4 of 21 ``STATUS`` reads unknown, ``test_fail`` unknown for 2,010 cycles
     - fails as required
   * - run 16
     - ``pass``, four-state
     - pass
     - 0x00
     - pass
   * - run 16
     - ``stuck_lane1_e``, four-state
     - pass
     - 0x10
     - pass
   * - run 16
     - reset check through a first BIST
     - pass
     - 0x0000, 21 ``STATUS`` reads all known, done at cycle 7,098
     - pass

Sign-off and own checks
-----------------------

``signoff run signoff/mpc-bist-reset.toml -D flow=build/flow -j 10 --record`` (03:26 to 04:17 UTC) gave
SIGNOFF PASS mpc-bist-reset with 29 groups passed and ``signoff/pending`` empty (not applicable: rebuilt,
levels, faults, and record, which ``--record`` writes). Its configuration then had no goals on the frozen
figures. Equivalence of the final netlist against the patched synthesis, the RTL check against the patched RTL,
gate-level simulation of both netlists, DRC, LVS and antennas passed. Coverage with the extra benches read lines
99.61% and branches 98.73%. The shift configuration (``signoff/mpc-bist-reset-shift.toml --only power,ir``) gave
62.9 mW and 0.357% of drop.

A second run with the release bars and the goals of commit 48b9e17 (``--release``, 04:32 to 05:33 UTC, beside
run 17's ECO stage) gave ``SIGNOFF PASS mpc-bist-reset: 31 passed; not applicable: rebuilt, levels, faults``.
Its record group compared the main figures with the rows that the first run wrote to ``runs/signoff.csv``, and
at a release coverage and mutants count the design's own bench alone.

Every own check passed on run 16's database and every negative case failed: finished GDS and its five spoiled
cases, scan (16 chains of 564 to 581 flops) and the broken chain, scan flush and its three broken netlists, the
extended four-state reset check and its negative case, routing layers and the lifted net, utilization 52.26%
final and the 60% case, pinout (65 pads) and its cases, clock report, memory BIST over the ring on the patched
RTL and on the netlist, strict antennas (8 items, all 200.1 on the same clock balance buffer as in release 1.0)
and the parser's cases, current density 62.0% functional and 14.6% shift.

The hand-off views of run 16's database (``make handoff``, with the extraction of the sign-off run above) read
back with sign-off's slacks in every mode and corner (``make handoff-readback``): func +0.112 / +0.056 ns (setup /
hold) at the slow corner, +2.923 / +0.160 ns typical and +4.388 / +0.031 ns fast, and shift and capture hold
+0.022 ns at the fast corner. ``make test-handoff-readback`` rejects its four spoiled cases.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
   * - synthesis of the patched sources (``bist-reset-synth``, beside the ECO stage here)
     - 02:56:50 to 02:58:04
   * - ECO stage (detailed route 11 minutes at 8 threads)
     - 02:56:51 to 03:11:11
   * - final report
     - 03:11:11 to 03:19:02
   * - GDS, supply connections and finished GDS
     - 03:19:02 to 03:20:50
   * - sign-off (``-j 10``)
     - 03:26:05 to 04:17
   * - shift configuration
     - 04:17 to 04:28:59
   * - own checks without IR (beside the sign-off)
     - 03:27:55 to 03:55:56
   * - four-state cases (beside the sign-off)
     - 03:27:55 to 03:36:04
   * - strict antenna deck (beside the sign-off)
     - 03:26:05 to 04:01:25

Not done
--------

- Run 16 started from run 15's database, not from an empty build folder, so it is not release 1.1. A clean
  ``make signoff`` is needed, about 4.6 hours to release 1.0's database (run 15), 24 minutes for the ECO and
  about an hour for the sign-off and checks.
- The router's conflicts on the tapered pin access of 18 non-default-rule clock nets were not traced to a rule
  or a location. Run 17 (``runs/run17.rst``) holds those nets' wiring through the ECO's route instead.
