Placement with the reworked lane
================================

After the first two-lane placement (WNS -8.40 ns) the lane was reworked: every
multiplier operand is registered the cycle before its issue, the wide selects
are split into per-group copies, and the multiplier's first stage ends in
carry-save rows. We placed the chip again with ``make place`` and then ran
``make place-repair`` (``flow/place_repair.tcl``), a measurement stage that
repairs setup on the placed database with ideal clocks. Both at eight threads,
slow corner, placement parasitics; hold at the fast corner.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS placed (ns)
     - TNS placed (ns)
     - WNS repaired (ns)
     - TNS repaired (ns)
     - hold (ns)
   * - run 1 (record ``place-lanes2``)
     - before the rework
     - -8.40
     - -7,926
     - -2.17 (stopped)
     - -2,554
     - -0.78
   * - run 3
     - 0a4777c
     - -6.03
     - -639.0
     - -1.258
     - -7.2
     - -0.775
   * - run 4
     - 656ed2d
     - -1.98
     - -551.4
     - -1.129
     - -11.5
     - -0.775
   * - run 5
     - 7a8c570
     - -3.21
     - -624.8
     - -0.190
     - -3.6
     - -0.773
   * - run 6
     - 7c3e24a
     - -3.44
     - -1,123.8
     - -0.220
     - -1.6
     - -0.773

Run 2 was stopped, because its synthesis had read the lane halfway through
the rework.

Run 3
-----

The repair left two groups of misses. The BIST comparison in each SRAM
wrapper compared the macro's read data with the expected word, which
``mpc_mbist`` broadcasts across the die::

  u_core.u_mbist.bist_expect[0]$_DFFE_PP_/Q          0.31
  ... buf_16 tree across the die                      1.74
  _287083_/Y (sg13g2_nand4_1)                         5.54
  u_core.gen_lane[0].u_lane.energy_bank.bist_fail/D   8.02   slack -1.26

The repair's buffer move strung about 30 ``rebuffer`` cells in a chain on a
side path of the CM unit's output word, which then missed by 0.65 ns.

We registered the bitwise difference beside each macro and reduce it in the
next cycle, and took the buffer move out of the placement repair.

Run 4
-----

Both misses are gone. 26 endpoints still fail, all in two places::

  u_core.gen_lane[0].u_lane.reflection_difference[0][62]/D   slack -1.13
  u_core.u_cm_disc.out_wr_data[23]/D                          slack -0.43

The first is the reflection-coefficient update, a variable arithmetic shift
by the reciprocal's exponent and a 32-bit subtraction in one cycle. The second
is the discriminator's scaled output. The placed design uses 49.2% of the core
and ``make check-floorplan`` passes.

Run 5
-----

The reflection update now registers its quotient and its old coefficient
before the subtraction, and writes bank R one cycle later. After the repair
24 endpoints fail, by at most 0.19 ns, nearly all on the discriminator's MPX
word (variable shift, rounding and saturation in one cycle)::

  u_core.u_cm_disc.out_wr_data[16]/D                  slack -0.19
  u_core.gen_lane[1].u_lane.reflection_write/D        slack -0.18

This meets the stage's target of WNS no worse than -0.36 ns, 5% of the
period. We then split the MPX rounding and saturation into a cycle of its
own (commit 7c3e24a); the last result write moves from cycle 231 to 232.

Run 6
-----

The MPX word no longer fails. Nine endpoints fail after the repair, by at
most 0.22 ns, all on the top bits of the discriminator's quality word::

  u_core.u_cm_disc.quality[5][15]/D                   slack -0.22

TNS fell from -3.6 ns to -1.6 ns while WNS moved by 0.03 ns, which is within
the placement's run-to-run spread. The placed design uses 49.1% of the core
(1,996 um square, die 2,760 um) and ``make check-floorplan`` passes. The
layout picture ``runs/img/placed.png`` is this run's.

Open
----

- Hold at the fast corner is -0.775 ns on SRAM inputs before any hold repair;
  hold is repaired after the clock tree.
- No scan flops are in yet, and they cost each path about 0.18 ns.
