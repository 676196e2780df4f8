Run history from run 13 to run 15
=================================

Release 1.0 of Parnaiba-MPC is the final database of run 14 (variant ``eco``), made by the scripts of commit
1353ce6 from the RTL of commit 7816ce8. Run 13 rebuilt the chip from an empty build folder and passed sign-off at
``mpc``, run 14 made the release, and run 15 repeated it with one ``make signoff`` that ran through without a
stop. These notes collect the status of the project after each of these runs. The records of runs 13, 14 and 15 hold the
detail, and every figure below names the run that measured it.

Release 1.0: run 14
-------------------

Run 14 rebuilt the chip from an empty build folder with ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``.
The chain ran synthesis, the flow, the ECO, the antenna stage, sign-off's slack and electrical groups on the ECO
database, and the stage from sign-off's tables.

``make`` stopped once, at the exit status of that intermediate sign-off run. The run ends in FAIL by design while
misses remain. Commit 1353ce6 lets it pass on FAIL, and the rest of the chain then ran as its ``make`` targets
(``eco-signoff-stages``, ``gds-finish``, ``signoff-run``) on what ``make signoff`` had built.

The final sign-off run of ``signoff-run`` was killed by the machine's memory limit while a release run shared the
machine. The release run, ``signoff run signoff/mpc.toml --release`` (``build/signoff/mpc-release``), judged the
same final database. It gave ``SIGNOFF PASS mpc: 30 passed`` (not applicable: frozen, rebuilt, levels, faults),
with ``signoff/pending`` empty, and release 1.0 is signed off at ``mpc``.

In run 14 setup and hold are met in every mode and corner (func +0.112 ns at the slow corner, worst hold
+0.022 ns at the fast corner in shift and capture). No slew or capacitance pin is over, and DRC, LVS, antennas,
IR, gate-level simulation and the record of ``runs/signoff.csv`` pass on the finished GDS. The shift
configuration (``signoff/mpc-shift.toml --only power,ir``) gives 62.9 mW and 0.357% of drop, and every own check
passes.

Every figure that run 14 measured equals run 13's on the same scripts. The flow repeats run 13 step by step, the
ECO and the stages add the same cells, and sign-off, the shift configuration, the hand-off readback and the own
checks give the same numbers.

The RTL is frozen at commit 7816ce8. Later RTL changes need a reason from a report, a review or a failing test.

Closed in run 14:

- Release 1.0 is made. Run 14 rebuilt the chip from an empty build folder under ``make``, the release run of
  sign-off judged its final database, and every figure equals run 13's.
- The sign-off stages run under ``make``. ``make eco-signoff`` ran the antenna stage, sign-off's slack and
  electrical groups and the stage from sign-off's tables in the ``eco`` variant (run 13 had run them by hand in
  ``ecoa`` and ``ecob``), and gave the same cells and figures.
- Run 14's hand-off views are built and read back with sign-off's slacks, and their four spoiled cases are
  rejected.

Run 15: make signoff through without a stop
-------------------------------------------

Run 15 is one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from an empty build folder that ran through
without a stop in 5.6 hours. It started at commit 4e418a1. Its tail, the ``signoff-run`` target, read the
Makefile of commit d17b29d, which runs the own checks beside the sign-off.

It gave ``SIGNOFF PASS mpc: 29 passed`` (not applicable: frozen, rebuilt, levels, faults, and record, which
``--record`` writes). The shift configuration's power and IR pass, and every own check passes. The final
database is byte for byte run 14's, and every figure equals run 14's. As run 15 is not a release, its coverage
counts the extra benches (lines 99.61%, branches 98.73%).

With commit d17b29d the strict antenna deck and the own checks that need no IR drop run beside the sign-off,
which shortened the tail of ``make signoff`` from about 145 minutes (run 14's times, run serially) to 61 minutes
in run 15.

No release run was made of run 15's database, whose bytes equal run 14's release database. Because ``make
signoff`` from an empty folder takes 5.6 hours at 12 threads (run 15), it must be started first in a session.

What make signoff runs
----------------------

``make signoff`` runs the flow, the supply ECO, the routed-database ECO and its stages, and the finished GDS. It
then runs ``signoff/mpc.toml`` and the shift configuration's power and IR, with the project's own checks on the
final database (the commands of ``make own-checks``):

- the finished GDS check's spoiled cases
- the scan check and its broken chain
- the scan flush on the netlist and its three broken copies
- the four-state reset check and its negative case
- current density for both workloads, and the script's self-test
- the routing layer check and a net lifted onto TopMetal1
- core utilization at placement and final, and its rejection against 60%
- the pinout compared with the database, and its spoiled cases
- the clock report at the slow and fast corners
- the memory BIST over the ring on the netlist (``make bist-netlist``)
- the strict antenna deck on the finished GDS, and its parser's spoiled reports

Before commit d17b29d these checks ran after the sign-off, and ``make`` stopped at the first that failed. The
strict antenna check ran last, so that the others still reported, and its parser's cases ran even when it failed.
From commit d17b29d the strict antenna deck and the checks that need no IR drop run beside the sign-off and the
shift configuration, at a raised out-of-memory score, and current density, which reads both IR results, runs
last.

Closed in run 13
----------------

These items were closed in run 13 and still stand after run 15:

- Electrical. The IQ data pads drive a buffer each at their core edge (run 12's pad output at 1.248 ns is
  gone), the ECO keeps 20% of the slew and capacitance limits, and the inverter that the hold cells loaded to
  301.4 fF is resized from sign-off's own report.
- Hold on sign-off's extraction. ``flow/eco_signoff.tcl`` repairs the endpoints under 0.05 ns in sign-off's own
  tables (20 cells, worst hold +0.022 ns, from -0.086 ns).
- Antennas after the ECO. ``flow/eco_antenna.tcl`` puts a diode beside each gate input that the checker still
  names after the ECO's routing (one net, at 360 against 200).
- The specification's section Power and IR and the drop maps give run 13's figures, which run 14 repeats.

Closed before run 13
--------------------

These items were closed in earlier runs and still stand after run 15:

- The ECO judges each mode with one corner loaded, setup and slew at the slow corner and hold at the fast one,
  and every hold cell drives one endpoint within that endpoint's setup slack. Its incremental global route
  reroutes the nets that its setup pass changed, and its nets take no cell's name (``flow/unique_names.tcl``).
- Flow estimates against sign-off. The wire RC by layer is fitted to sign-off's extraction (record *Wire RC
  fitted to sign-off's extraction*), and timing-driven placement is on (record *Timing-driven placement abort,
  reduced*).
- Utilization. The core is sized from the measured cell growth, and the die meets the goal of 8.30e6 um2.
- Antennas at the SRAMs (a diode beside every SRAM pin and every gate that an SRAM output drives), decap cells
  before detailed routing, no series chains of repair buffers, and ``sg13g2_buf_1`` unused.
- The locked top layer is TopMetal2, and the routing layer check holds signal wiring to Metal1 to Metal5.
- Supply pad instance names follow their sides, and the pinout is generated and checked (*Pinout*).
- Every drawn and control mutant is caught, the S1 scan flush case is built, and the lane recurrence is 14
  cycles.
- Port budgets are read from sign-off's tables by ``scripts/port_slack.py``.
- The integration notes and an estimate of simultaneous switching at the east pads (review finding R14) are
  written (*Integration notes*).

Open after run 15
-----------------

- The ECO's own view still differs from sign-off's extraction by up to 0.17 ns of hold, which the stage from
  sign-off's tables absorbs. The hold pass judges no capacitance.
- The clock-tree settings of the record *Clock skew in the group trees* are not in the flow.
- The first BIST after reset reads unknown fail flags in four-state simulation, because ``bist_expect`` has no
  reset (record *Memory BIST over the register ring on run 10's netlist*, section Four-state simulation).
  Silicon is not affected. This holds for release 1.0, for which the RTL was not changed. Release 1.1 resets
  ``bist_expect``.
- Review finding R14 stays open for want of the receiver's input levels and the package inductance.

Release 1.1 ECO (runs 16 and 17)
--------------------------------

Release 1.1 resets ``bist_expect``. The RTL and test changes stand in ``eco/bist_reset.patch``, applied to a copy
of the sources under ``build/eco``, and ``flow/eco_bist_reset.tcl`` makes the change in metal on release 1.0's
final database. Both runs used run 15's build folder.

- Run 16 moved the merged flop's reset pin from its tie cell to a reset-tree leaf and passed sign-off
  (``SIGNOFF PASS mpc-bist-reset: 29 passed``, and 31 with the release bars), but its detailed route also
  remade the tapered pin access of 18 clock trunk nets on the tree's non-default rule (record *Run 16*).
- Run 17 holds the wiring of every non-default-rule net through the route, so that only the reset leaf and the
  tie cell's net change. Sign-off with the release bars gave ``SIGNOFF PASS mpc-bist-reset: 31 passed``, with
  setup and hold equal to release 1.0's (record *Run 17*).
- Release 1.1 waits for one ``make signoff`` from an empty build folder and its release run.

Release 1.1 (run 18)
--------------------

Run 18 is one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` from a clean checkout of commit 9cfee50 and an
empty build folder, in 5 h 54 min with exit status 0 (record *Run 18*). It rebuilt release 1.0's database equal to
run 14's, made release 1.1 equal to run 17's database, and gave ``SIGNOFF PASS mpc-bist-reset: 31 passed`` with
the release bars and ``signoff/pending`` empty. Release 1.1 is declared on that run. A probe of the detailed router
on release 1.0's database found 16 of the 18 clock trunks that the ECO's route remakes among 21 nets that it
judges too close to the supply rails under the non-default rule's doubled Metal1 spacing, which the kit's deck
does not ask.

Release 1.2 (run 19)
--------------------

Release 1.1 showed four faults at its pads on input that the documents allow: a frame cut short by a stopped
``iq_clk`` was processed when the next marker fell on the old frame grid, the relock after two missing frame
starts skipped the next marker, a reset during a BIST run dropped ``BIST_EN`` together with the BIST MEN, and an
IQ soft reset inside a run released the IQ port's hold. The bench runs ``test=iqgap`` and ``test=bistreset`` fail
on release 1.1's RTL (commit af694b3) and pass on the repaired RTL (commit 4e01850). The repairs add state to the
IQ port, the sequencer and the BIST controller, so release 1.2 is a new layout from the RTL with release 1.0's
flow, and release 1.1's patch and metal ECO leave the build.

Run 19 is its first build, one ``make signoff`` from an empty build folder on commit 918954f (record *Run 19*).
It routed clean, and sign-off's tables on the ECO round's database read setup +0.469 ns at the slow corner and
one capture hold miss of 4.6 ps, which the stage from sign-off's tables mended with one buffer. Its sign-off stage
stopped at once, since sign-off takes ``--record`` and ``--release`` only in separate runs. The final database was
then signed off in two runs of its own: a record run (SIGNOFF PASS, figures committed as 20b42a7) and the release
run at 20b42a7 (SIGNOFF PASS mpc, 30 passed, with the release bars). Against release 1.1, functional setup is +0.469 ns against +0.112 ns, the worst
hold +0.014 ns (IQ input, slow corner) against +0.022 ns, power 200.4 mW against 200.5 mW, and IR drop on VDD
1.510% against 1.483%.

Release 1.3 (runs 20 and 21)
-----------------------------

Release 1.2's core ring puts its north and south edges on TopMetal2, 10 um wide and 2 um apart, which breaks the
kit's recommended rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um) at two
sites. Sign-off's deck leaves the recommended rules out, and the kit's own TM2.bR finds no pair on this layout.
Release 1.3 moves the two outer ring edges outward by 3 um by ECO on release 1.2's final database
(``flow/eco_ring_space.tcl``), and ``scripts/tm2_space.py`` checks the rule on the finished GDS.

Run 20 rebuilt release 1.2 on a machine whose detailed route took twice as long as run 19's, and had not reached
the final database when the day's work landed. The ECO stage ran on its routed database instead, whose ring
equals the final one: the check found the two sites before the ECO and none after, and sign-off's frozen, DRC
and LVS checks judged the result (record *Run 20*).

Run 21 finished run 20's build from the ECO setup pass's database, in a clone of commit de300b2 whose release 1.2
sources equal 36007e3's. Its release 1.2 stages printed run 19's counts and slacks: 749 hold cells, the capture
hold miss of 4.6 ps at ``iq_d[7]`` in sign-off's tables, and the one buffer that mends it. ``make ring-space-gds``
then made release 1.3 from release 1.2's final database, and the TopMetal2 check found release 1.2's two sites on
its finished GDS and none on release 1.3's (record *Run 21*). Release 1.3's sign-off with the release bars was
started and stopped unfinished when the day's work landed, after frozen, LVS and the
bench checks had passed; release 1.3 is not yet signed off.
