Run 13: the whole chip from an empty build folder by one make signoff
======================================================================

Run 13 began as one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` on a new machine, from an empty build
folder (``build`` a link to an empty folder under ``/var/cache``): synthesis, floorplan, placement, the tree,
global and detailed routing, the flow's final report, sign-off's extraction of the routed database, the
routed-database ECO in its two passes, the GDS and its finishing, and sign-off at ``mpc``. The flow's inputs are
those of run 11 (flow at de41e2b, RTL of 7816ce8); the ECO is that of commit 012fb03, committed before the run
reached it. That sign-off failed on one antenna net, 20 hold endpoints and one capacitance pin (below), and
``make`` stopped there. Two scripted stages on the routed database then ran by hand, each in a flow variant of
its own (``ecoa``, ``ecob``), followed by the final report and GDS steps and a second sign-off; ``make
eco-signoff`` now runs the same scripts in the ``eco`` variant, but that sequence has not run under ``make``.

What changed from run 12
------------------------

Run 12's sign-off failed electrically on two pins; the ECO's setup pass now treats both causes:

- Each ``iq_d`` pad drives one ``sg13g2_buf_8`` at its core edge, which takes the pad net's loads and wire.
  With the falling-edge IQ register moved onto the pad net, run 12's weak pad output drove wire to registers on
  both sides of the die, 1.248 ns of slew at ``u_pad_iq_d_14/p2c`` against 1.2 ns (run 11: 4 ps over on one such
  pad). The IQ input paths have over 20 ns of setup slack in the functional mode, and the hold into the
  falling-edge registers was 8 ps in run 12.
- ``repair_design`` keeps 20% of the slew and capacitance limits, as the flow does. Run 12's setup pass had kept
  the ``sg13g2_inv_1`` ``_175404_`` under 300 fF, and sign-off read 315.8 fF on it after the hold pass's reroute.
- The hold margin is 0.08 ns in place of 0.05 ns: run 12's hold pass read +0.051 ns after repair and sign-off
  +0.000019 ns at an SRAM data input.

Flow figures
------------

The base flow repeats run 11's figures (flow constraints, slow corner): +0.544 ns after the tree and its repair,
+0.349 ns at global route with no overflow (6.64 m of global route wire), +0.66 ns on the flow's extraction
after routing. No series chain of four or more repair buffers was left after the tree or after global route.
118,795 decap cells took free sites before detailed routing, which ended with no violations after antenna repair
(23 nets, then 1). Synthesis to the routed database took 71 minutes (detailed routing 43 minutes at 12 threads),
the final report and GDS 9 minutes, and sign-off's extraction of the base database for the ECO 47 minutes.

ECO figures
-----------

.. list-table:: The ECO's own views of sign-off's extraction of the base database (worst slack)
   :header-rows: 1

   * - view
     - before repair
     - after repair
   * - setup pass, slow corner: func setup
     - +0.176 ns
     - +0.176 ns (no endpoint under the 0.1 ns margin)
   * - setup pass, slow corner: shift / capture setup
     - +3.654 / +3.582 ns
     - unchanged
   * - hold pass, fast corner: func hold
     - -0.030 ns
     - +0.080 ns, 314 cells at 185 endpoints, none on the reload
   * - hold pass, fast corner: bist hold
     - +0.080 ns (after func)
     - no cell
   * - hold pass, fast corner: shift hold
     - -1.665 ns
     - +0.080 ns, 124 cells (31 endpoints, then 5)
   * - hold pass, fast corner: capture hold
     - -1.229 ns
     - +0.081 ns, 255 cells (53 endpoints, then 13)

The setup pass moved 15 falling-edge IQ registers onto their pad nets (one was there already) and removed 9
delay cells, put 16 IQ pad buffers, the clock pad buffer and 7 clock relays in, and ``repair_design`` resized 9
cells and inserted 51 buffers; 3 driver buffers were added. Its own view then showed 24 slew and 24
capacitance pins over, every one an output pad's bond pad driving the board's 10 pF, which sign-off exempts (the
output pad entry of ``signoff/mpc.toml``). It took 11 minutes. The hold pass added 693 hold cells, each at one
endpoint's pin; no endpoint was left under the margin. In all 908 cells were added and 9 resized, 104,300 cells
stayed in place, and 1,239 nets were routed again.
Detailed routing of the hold pass needed three rounds of antenna repair (21 nets, then 3, then 1) and left one
net over the antenna rule (below); the pass took 54 minutes.

First sign-off
--------------

``make`` went on to ``signoff run signoff/mpc.toml --record`` on the ECO variant (57 minutes at ``-j 12``, of
which 47 in the extraction), which gave::

  FAIL  antenna      0 of 1 items passed, 121 s
        fail nets: 1 nets break an antenna rule: eco_iq_pad_6_net on Metal4 at fanout30151/A (ratio 360.02,
        at most 200.00)
  FAIL  electrical   33 of 37 items passed, 3231 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _175404_/Y 301.4 fF (at most 300)
        (the same pin in bist, shift and capture)
  FAIL  slack        66 of 72 items passed, 3235 s
        fail hold/func/fast_1p32V_m40C: -0.05156 ns (at least 0), u_core.u_iq_port.u_buffer.b_dout[8]$_DFF_P_/Q
        to u_core.u_sequencer.load_x[8]$_DFF_P_/D; 4 of 10221 endpoints miss, by 0.1388 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.085795 ns (at least 0), u_core.u_sequencer.load_x[31]$_DFF_P_/Q to
        u_core.u_sequencer.load_e[30]$_DFF_P_/SCD; 6 of 27109 endpoints miss, by 0.2628 ns in all
        (bist as func; capture as shift; shift and capture also -0.0156 ns at the typical corner)
  SIGNOFF FAIL mpc (not signed off): 26 passed; failed: antenna, slack, electrical

Setup was met in every mode (func +0.113 ns at the slow corner, shift +3.329 ns and capture +3.299 ns at the
fast corner), the slew pin of run 12 was gone, and DRC, LVS, gate-level simulation (20 of 20), IR (1.485%) and
power (200.5 mW) passed. Its folder was kept as ``build/signoff/mpc-run13-eco``.

- The antenna net is the ``iq_d[6]`` pad buffer's net, new in this run. Its loads are two fanout buffers that
  ``repair_design`` put in, a millimetre apart. The last two rounds of ``repair_antennas`` put their diodes
  beside ``fanout30150``, by the global route's view of the net, while the routed Metal4 wire to ``fanout30151``
  kept its ratio of 360.
- The hold misses are at sequencer registers loaded from the IQ buffer and from the discriminator, and at two
  of their scan inputs, where the ECO's hold pass had read at least +0.080 ns: its view of the repaired nets and
  of the clock nets that the setup pass changed is an estimate, and sign-off's extraction differs by up to
  0.17 ns there.
- The capacitance pin is the same ``sg13g2_inv_1`` as in run 12, at 301.4 fF. Its loads took hold cells in the
  hold pass, which judges no capacitance, so the setup pass's 20% margin did not reach it.

Stages on the routed database
-----------------------------

- Antenna stage (``flow/eco_antenna.tcl``, variant ``ecoa``, 3 threads beside the first sign-off): one
  ``sg13g2_antennanp`` beside ``fanout30151``, the net routed again, no violation left after one round (42
  minutes, most of it in the detailed route at 3 threads).
- ECO from sign-off's tables (``flow/eco_signoff.tcl``, variant ``ecob``, 12 threads, reading the first
  sign-off's tables): 20 endpoints under 0.05 ns of hold took one cell each (5 ``sg13g2_dlygate4sd1_1`` for
  those under 0, 15 ``sg13g2_buf_2``), each within a setup allowance of at least 1.27 ns; ``_175404_`` went from
  ``sg13g2_inv_1`` to ``sg13g2_inv_2``; 42 nets were routed again, with no violation after the detailed route
  (10 minutes), and the antenna stage that followed found no violation. The final report and GDS steps then
  ran on ``ecob``.

Sign-off
--------

``signoff run signoff/mpc.toml -D variant=ecob --record`` (``build/signoff/mpc``, 49 minutes at ``-j 10``, beside
the shift configuration and the own checks) gives::

  PASS  antenna      1 of 1 items passed, 93 s
  PASS  drc          3 of 3 items passed, 2301 s
  PASS  lvs          24 of 24 items passed, 2780 s
  PASS  electrical   37 of 37 items passed, 2801 s
  PASS  slack        72 of 72 items passed, 2805 s
  PASS  clocks       47 of 47 items passed, 2941 s
  SIGNOFF PASS mpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with ``signoff/pending`` empty. Every group passed: lock, design, bench, size, structure, antenna, placement,
crossings, coverage, gatesim (20 of 20), equiv, power, macros, grid, ir, mutants, rtl, drc, routing, lvs,
parasitics, electrical, slack, corners, constrained, clocks, exceptions, sdc and goals.

.. list-table:: Sign-off, run 12 against run 13
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - setup, func and bist (slow)
     - +0.135 ns
     - +0.112 ns
   * - setup, shift / capture (worst corner)
     - +3.312 / +3.255 ns
     - +3.330 / +3.299 ns
   * - hold, worst (fast)
     - +0.000019 ns (func)
     - +0.031 ns in func and bist, +0.022 ns in shift and capture
   * - slew / capacitance pins over (slow)
     - 1 / 1
     - 0 / 0
   * - port skew, capture
     - 1.012 ns
     - 1.008 ns (bound 1.2 ns)
   * - IQ input hold beyond the budget
     - +0.008 ns
     - +0.056 ns
   * - static IR drop, functional (VDD / VSS)
     - 1.482% / 1.380%
     - 1.483% / 1.380%
   * - power, functional / shift (typical)
     - 200.4 / 62.9 mW
     - 200.5 / 62.9 mW
   * - utilization, final
     - 52.21%
     - 52.26%

Port budgets, from ``scripts/port_slack.py --signoff build/signoff/mpc`` (worst over the three corners):
IQ inputs +22.472 / +0.056 ns (setup / hold), outputs +6.773 / +6.437 ns, ring inputs +46.943 / +0.926 ns,
``ring_do`` +44.448 / +2.427 ns; tester inputs in shift +3.330 / +0.068 ns and in capture +3.299 / +0.054 ns.

The shift configuration (``signoff run signoff/mpc-shift.toml -D variant=ecob --only power,ir``,
``build/signoff/mpc-shift``) gives 62.9 mW at the typical corner and a drop of 0.357% on VDD and 0.329% on VSS.

Own checks
----------

On the final database (variant ``ecob``), its netlist and its finished GDS, by the commands of ``make
own-checks`` with ``ECO_RESULTS`` set to the variant (``build/own13.sh``, not committed), beside sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - finished GDS and its spoiled cases
     - pass
   * - scan chains and the broken chain
     - pass, 16 chains of 564 to 581 flops, 24.6 to 25.3% of the flops per group edge; the broken database fails
   * - scan flush and its three broken netlists
     - pass, all 16 chains at full depth; each broken netlist fails
   * - four-state reset and its negative case
     - pass; the netlist without three resets fails
   * - routing layers and the lifted net
     - pass; the lifted net fails
   * - utilization
     - 47.85% at placement, 52.26% final (53% +/- 1), and the 60% case fails
   * - pinout and its spoiled cases
     - failed first on one line, the database path that ``doc/pinout.rst`` names (``build/runB`` against
       ``build/flow``, variant ``ecob``); every pad row matched. The file was generated again from the final
       database (``make pinout``), and the check and its cases then passed
   * - clock report, capture mode
     - group trees spread 0.56, 0.33, 0.91 and 0.39 ns at the slow corner, means 0.124 ns apart; 0.39, 0.20,
       0.61 and 0.25 ns at the fast corner
   * - memory BIST over the ring
     - pass on RTL and on the final netlist (two random starts, all ones, two stuck bits named, two wrong claims
       rejected)
   * - strict antenna deck and its parser's cases
     - pass, worst 200.1 (8 items on one clock balance buffer)
   * - current density
     - functional 62.0% (VDD Metal1 at (527.6, 1436.4) um), shift 14.6% of the technology limit (limit 70%)

Not done
--------

- One ``make signoff`` did not give this database by itself: the antenna stage and the stage from sign-off's
  tables ran by hand after the first sign-off, in variants ``ecoa`` and ``ecob``. ``make eco-signoff`` runs the
  same scripts in sequence in the ``eco`` variant, but that sequence has not run under ``make``.
- No second ECO round (``make eco2``) ran; the clock-tree settings proposed by the clock skew run record were not
  in this run.
