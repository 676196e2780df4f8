Run 11: floorplan from measured growth, fitted wire RC, timing-driven placement, decaps and SRAM diodes
=======================================================================================================

Run 11 took every floorplan-level fix into one run from the floorplan (flow at commit de41e2b, RTL of 7816ce8,
work folder ``build/runB``). Synthesis and the floorplan came from a first attempt of the same inputs (run 11a,
below), whose results were copied; placement, the tree and global route ran at 8 threads, detailed routing and
the final report at 12.

What changed from run 10
------------------------

- The core is sized for a growth of 1.47 from synthesis, the growth that run 10 measured, and is 2,105 um square
  in a die of 2,866 um (8.21e6 um2, under the goal of 8.30e6 um2).
- The Metal1 rails end short of the core ring and take their current from the straps.
- Supply pads stand on the side that their instance name gives.
- The flow's estimates use the wire RC fitted to sign-off's extraction (RC correlation run record) and a setup
  margin of 0.35 ns.
- Timing-driven global placement is on, with the out_clk source net held while the placer runs (timing-driven
  placement run record).
- ``sg13g2_buf_1`` is not used, and drivers keep 20% of their slew and capacitance limits.
- Series chains of repair buffers are removed after the tree and after global route, where they are made.
- 1,636 antenna diodes stand beside the SRAM pins and the gates that SRAM outputs drive before global routing.
- 118,795 decap cells take the free sites before detailed routing, with a quarter of the decap sites left free.

Run 11a
-------

The first attempt stopped at the decap step::

  [ERROR DPL-0002] Could not fill gap of 356 sites (170.88x3.78 um) at (380.16, 381.78) um between core_left and ?

The filler placer fills a gap greedily from the widest cell, and gaps that the two decap widths (7 and 4 sites)
cannot fill stop it. The decap step now places fill cells with the decaps and removes them at once, and takes out
every fourth decap so that the router's antenna repair and the ECO find free sites. Run 11a was stopped in
detailed routing once run 11 had passed global route, since it used the platform's wire RC and no timing-driven
placement.

Flow figures
------------

.. list-table:: Worst setup slack by stage (flow constraints, slow corner)
   :header-rows: 1

   * - stage
     - run 10
     - run 11
   * - after the tree and its repair
     - +0.076 ns
     - +0.544 ns
   * - global route, after repair
     - -1.193 ns
     - +0.340 ns
   * - flow extraction after routing
     - -2.08 ns
     - +0.66 ns

Global route had no overflow (6.61 m of wire against 6.88 m in run 10). Detailed routing ended with no
violations after two rounds of antenna repair (23 nets, then 1) and took 46 minutes at 12 threads. No repair
buffer chain of four or more was left after the tree or after global route. Utilization by
``scripts/utilization.tcl`` reads 47.85% at placement and 51.99% on the routed database before the ECO.

Routed-database ECO
-------------------

The ECO's view of sign-off's extraction of the base database (both corners loaded) read func setup +0.176 ns,
62 slew and 25 capacitance pins over, and hold -0.110 ns. After its passes it read func -0.129 ns and shift
-3.977 ns, with 548 hold cells added in four hold repairs (119 in func, 307 in shift, 105 and 17 in capture).
726 cells were added in all. Detailed routing of the ECO took 13 minutes and two antenna rounds and ended with
no violations.

Sign-off
--------

``signoff run signoff/mpc.toml`` on the ECO database (``build/signoff/mpc``, 3,200 s at ``-j 12``) gives
``SIGNOFF FAIL``: 27 groups pass, DRC (591 rules with density) and LVS (423,630 instances, 103,632 nets) among
them; slack and record fail and electrical stays open on its pending row::

  fail setup/func/slow_1p08V_125C: -1.0835 ns (at least 0), u_core.u_mbist.bist_din[0]$_DFF_P_/Q to
       u_core.gen_lane[0].u_lane.energy_bank.u_sram/B_BIST_DIN[30]; 22 of 10281 endpoints miss, by 13.82 ns in all
  fail setup/shift/slow_1p08V_125C: -0.38116 ns (at least 0), iq_d[14] to u_core.u_cm_disc.phase_at[3][24]$_DFF_P_/SCD
  fail hold/func/fast_1p32V_m40C: -0.021734 ns (at least 0), u_core.u_iq_port.u_buffer.b_dout[8]$_DFF_P_/Q to
       u_core.u_sequencer.load_x[8]$_DFF_P_/D; 2 of 10221 endpoints miss
  fail slew/func/slow_1p08V_125C: 1 pins over; worst _275825_/A1 2.511 ns (at most 2.507)

.. list-table:: Sign-off, run 10 against run 11
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - setup, func and bist (slow)
     - -0.604 ns, 74 endpoints
     - -1.084 ns, 22 endpoints
   * - setup, shift / capture (slow)
     - +0.905 / +2.246 ns
     - -0.381 / +3.164 ns
   * - hold, worst (fast)
     - +0.048 ns
     - -0.022 ns, 2 endpoints (3 in shift and capture)
   * - slew / capacitance pins over (slow)
     - 8 / 10
     - 1 (by 4 ps) / 0
   * - port skew, capture
     - 1.126 ns
     - 1.024 ns (bound 1.2 ns)
   * - utilization, final
     - 57.62%
     - 52.27%
   * - die
     - 2,760 um, 7.62e6 um2
     - 2,866 um, 8.21e6 um2
   * - static IR drop, functional (VDD / VSS)
     - 1.291% / 1.226%
     - 1.489% / 1.382%
   * - strict antenna deck
     - 254.8, fails
     - 200.1 at one clock buffer, passes
   * - power, functional (typical)
     - 201.6 mW
     - 200.6 mW

Own checks
----------

On the ECO database and its finished GDS:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - finished GDS and its spoiled cases
     - pass
   * - scan chains
     - pass, 16 chains of 564 to 581 flops, 24.6 to 25.3% of the flops per group edge
   * - scan flush and its three broken netlists
     - pass, and each broken netlist fails
   * - four-state reset
     - pass
   * - current density
     - functional 59.9%, shift 13.9% of the technology limit (limit 70%)
   * - routing layers
     - pass, and the lifted net fails
   * - utilization
     - 47.85% at placement, 52.27% final (53% +/- 1), and the 60% case fails
   * - pinout
     - pass; the spoiled coordinate case first failed to spoil run 11's pinout, since it edited a value of run
       10's ring, and passes after the fix
   * - clock report
     - group trees spread 0.57, 0.34, 0.92 and 0.39 ns at the slow corner in capture mode, means 0.13 ns apart
   * - memory BIST over the ring
     - pass on the ECO netlist (``runs/bist-netlist.rst``)
   * - strict antenna deck
     - pass, worst 200.1 (8 items on one clock balance buffer), 2,554 s single-threaded

Cause of the setup misses
-------------------------

Both setup misses come from hold cells that the ECO added. The func path runs from the BIST pattern bit
``u_mbist.bist_din[0]`` through its fanout tree to every SRAM's ``BIST_DIN``. On the tree's trunk the ECO put
``hold30678`` (``sg13g2_dlygate4sd3_1``), which drives 258 fF at a slew of 1.63 ns and takes 1.74 ns. The shift
path from ``iq_d[14]`` to a scan input passes 23 delay cells, 16 of them ECO hold cells. Which hold pass placed
``hold30678`` was not traced.

The ECO loads both corners in one session, where the generated group clocks take slow-corner latency at the fast
corner. Before its shift pass it read shift hold at -7.60 ns and capture hold at -2.89 ns, and it added 307 and
122 hold cells there. Sign-off's one-corner figures for the base database were not run, so how many of those
misses were real is not known; on run 10 the two-corner view read shift hold 0.7 ns worse than sign-off. The same
view did not show the one hold miss that sign-off finds at the fast corner (``b_dout[8]`` to ``load_x[8]``,
-0.022 ns).

Before the ECO, the ECO's view of sign-off's extraction read func +0.176 ns, so the flow's fixes closed the
functional paths that run 10 missed by 2.94 ns before its ECO. The next step is an ECO that judges each mode
with one corner loaded (slow for setup and slew, fast for hold), as sign-off does, and that puts no delay cell
on a net with more than one load.

Not done
--------

- No second ECO round ran. The sign-off above was not run with ``--record``, so the record group compares run
  11 with run 10's figures and fails.
- The clock-tree settings proposed by the clock skew run record (no obstruction awareness, 200 um buffer
  distance) were not in this run.
- The base database's sign-off timing was not run; the ECO's own two-corner view of it is given instead.
