Run 10: wire loads in the ECO, driver buffers, and the falling-edge IQ clock branch
===================================================================================

Run 10 rebuilt the two-lane chip from a clean build folder with the flow inputs of runs 8 and 9
(``make final NUM_CORES=12``, 52 minutes from synthesis to the routed database). The base database repeats theirs:
finish at -2.08 ns, TNS -33.3 ns by the flow's own extraction, and sign-off's extraction of it
(``build/eco/parasitics``, 2,971 s at ``-j 12``) gives the figures that run 9's ECO started from (func -2.943 ns,
189 slew and 121 capacitance violations in the ECO's view). Three versions of the routed-database ECO then ran
on that database, each from the base, at a fixed thread count.

Wire capacitance of changed nets
--------------------------------

Run 9's ECO saw the nets that it changed with pin loads only, and sign-off then found its fanout buffers driving
310 to 370 fF. ``scripts/wire_cap_fit.tcl`` measured, on the base database and sign-off's extraction of it, the
wire capacitance of 75,282 signal nets against the half perimeter of their pins:

.. list-table::
   :header-rows: 1

   * - pins
     - nets
     - slow, fF/um (quartiles)
     - fast, fF/um (quartiles)
   * - 2 to 3
     - 57,112
     - 0.172 (0.142 to 0.204)
     - 0.135 (0.112 to 0.160)
   * - 4 to 5
     - 10,141
     - 0.189 (0.164 to 0.217)
     - 0.148 (0.129 to 0.171)
   * - 6 to 9
     - 7,996
     - 0.230 (0.202 to 0.265)
     - 0.181 (0.159 to 0.208)
   * - 10 or more
     - 33
     - 0.272 (0.189 to 0.303)
     - 0.214 (0.148 to 0.238)

The ECO now gives every changed net ``set_load -max`` of 0.172 fF/um and ``set_load -min`` of 0.135 fF/um times
its half perimeter, scaled by 1 + 0.08 (pins - 3) above three pins, which follows the medians within 3%. The
script fails when no net is annotated; it was seen to stop on an empty SPEF.

ECO A (commit fbd9c17)
----------------------

Wire loads, shift setup repaired as well, a buffer of its own for the clock pad (which drove a millimetre of wire
to the tree's first buffer), a two-level clock branch for the falling-edge IQ registers, and one antenna repair at a
30% margin. The ECO's own view ended at func -0.533 ns, hold +0.052 ns. Sign-off of its database
(``signoff run signoff/mpc.toml -j 12 --record``, 3,054 s):

* ``SIGNOFF FAIL``, 25 groups pass, among them clocks' port skew (1.130 ns against 1.2; run 9: 1.406), DRC, LVS,
  equivalence, gate-level simulation, mutants, crossings (16 of 16), antenna, grid and IR drop (1.29%).
* Setup: func and bist -0.797 ns (TNS -6.41 ns, 51 endpoints; run 9: -1.777, TNS -35.9), on a path where an
  ``sg13g2_nand3_1`` drives 199 fF of wire (2.12 ns); shift -0.043 ns, ``iq_d[0]`` to ``i_fall[13]``'s scan input.
* Hold: capture -0.31 ns at ``iq_d[3]`` to ``write_data[3]``. Once the falling-edge registers had left the hold
  cells that capture repair put behind the pads, those cells drove less and were faster.
* Electrical: 74 slew and 73 capacitance pins over at the slow corner, on nets that keep their extraction and that
  repair_design could not buffer without a placement estimate (RSZ-0075).
* Functional power 201.4 mW, shift configuration 62.8 mW.

In a probe on the clock tree stage's database with placement estimates (capture mode, slow corner), the two clock
edits together brought the falling-edge IQ registers' clock 0.367 ns earlier and the rising ones' 0.014 ns.

ECO B (commit d5621c9)
----------------------

A buffer at the output of every driver whose pins break the slew or capacitance limit, and a fresh load of the
mode after each repair pass: a changed net kept its whole extracted wire in the timer until then, so that a
buffered driver still saw it. In the first functional pass this took the ECO's own view from -2.943 ns to +0.101
ns and its electrical violations from 189 slew and 121 capacitance to the 24 pad pins, whose limits sign-off takes
from the pads' tables. In the last functional pass the second repair_design stopped with ORD-2018, with no cell
of the session destroyed before it. The round did not finish.

ECO C (commits 66b644a to 949be21)
----------------------------------

ECO B with three changes: the driver buffers and the repeated repair_design in the first functional pass only;
the rising-edge IQ registers' capture hold checked again after the falling-edge ones leave the hold cells; and no
scan input delay line for a chain that starts on a falling-edge flop (chain 0, ``i_fall[13]``). Its first run
(228d021) repaired every mode and then stopped with signal 11 in ``repair_antennas -ratio_margin 30``, after the
script had removed unloaded buffers together with the antenna diodes on their nets. The run that stands (949be21,
variant folder ``eco11`` renamed to ``eco``, 12 threads) repairs antennas to the rule only and leaves a cell whose
net still holds diodes. It added 737 cells, resized 58, removed 9 unloaded ones and routed 1,167 nets again; two
rounds of antenna repair ended with no violation.

.. list-table::
   :header-rows: 1

   * - mode
     - ECO's own view at the end
     - sign-off (run 9)
     - sign-off (run 10)
   * - func, setup slow
     - +0.101 ns
     - -1.777 ns (TNS -35.9, 105 endpoints)
     - -0.604 ns (TNS -6.24, 74 endpoints)
   * - hold, worst of every mode and corner
     - -0.634 ns (shift)
     - +0.049 ns
     - +0.048 ns (capture, fast)
   * - shift, setup slow
     - -2.335 ns
     - -0.512 ns
     - +0.905 ns
   * - capture, setup slow
     - +2.308 ns
     - +2.363 ns
     - +2.246 ns
   * - slew / capacitance pins over, slow
     - 24 / 24 (pad pins only)
     - 83 / 80
     - 8 / 10
   * - port skew, capture
     -
     - 1.406 ns
     - 1.126 ns (bound 1.2)

Sign-off (``signoff run signoff/mpc.toml -j 12 --record``, 2,726 s): ``SIGNOFF FAIL``, 25 groups pass,
among them DRC and LVS on the finished GDS, equivalence, gate-level simulation, mutants, crossings, antenna, grid
and IR drop (1.29%, 15.5 mV). Open on the pending list: slack (setup above), electrical and routing (the pad
ports' bond pads). The clocks and record groups failed only because their pending rows (port skew, record) no
longer fail; both rows are removed. Functional power is 201.6 mW. ``runs/signoff.csv`` holds the run's figures.

The functional miss now lies on buffers that the ECO sized on its half-perimeter estimate and whose routed wire
came out longer::

  fanout14805/X (sg13g2_buf_1)   7 loads  200 fF  slew 1.02  delay 0.86
  wire19232/X   (sg13g2_buf_1)   1 load   298 fF  slew 1.89  delay 1.40
  _179511_/Y    (sg13g2_nand4_1) 1 load   104 fF  slew 2.01  delay 2.53

The ECO's two-corner session still reads shift mode far worse than sign-off does, one corner at a time, with the
group clocks generated at the stagger multiplexers (setup -2.3 against +0.9 ns, hold -0.63 against +0.05 ns).



Own checks
----------

On the final ECO database (``build/flow/results/ihp-sg13g2/mpc_chip/eco``):

* ``make check-scan`` passes: 16 chains of 564 to 581 flops, and its negative test fails as it should.
* ``scripts/scan_flush.py`` passes every chain, group multiplexers at 0, 2.01, 4.02 and 6.03 ns; chain 0 begins on
  a falling-edge flop and shifts one cycle less than its flops. Its two negative cases fail as they should.
* ``scripts/xcheck.py`` passes, and its negative case fails.
* The finished GDS passes ``scripts/gds_finish.py``'s check, and its spoiled cases fail.
* ``scripts/clock_report.tcl`` in capture mode on the flow's extraction:

  .. list-table::
     :header-rows: 1

     * - tree
       - registers
       - slow, mean (min to max) ns
       - fast, mean (min to max) ns
     * - group 0
       - 2,092
       - 3.143 (2.981 to 3.322)
       - 1.512 (1.430 to 1.657)
     * - group 1
       - 2,321
       - 3.146 (2.991 to 3.318)
       - 1.518 (1.441 to 1.637)
     * - group 2
       - 2,322
       - 3.324 (3.109 to 3.679)
       - 1.598 (1.475 to 1.874)
     * - group 3
       - 2,286
       - 3.229 (3.080 to 3.519)
       - 1.570 (1.500 to 1.791)
     * - IQ, rising edge
       - 52
       - 3.237 (3.229 to 3.242)
       - 1.505 (1.498 to 1.511)
     * - IQ, falling edge (after the falling edge)
       - 18
       - 4.397 (4.392 to 4.399)
       - 2.403 (2.399 to 2.404)
     * - ring
       - 97
       - 3.161 (3.153 to 3.171)
       - 1.462 (1.457 to 1.470)

  The shift group trees' means lie 0.182 ns apart at the slow corner and 0.086 ns at the fast one.

* ``scripts/current_density.py`` on sign-off's current files: functional workload 104.3% of the technology limit
  (against 70%) on a VSS Metal1 rail beside the core ring at the east edge (2353.9, 865.6 um, 0.459 mA in
  0.44 um), VDD 73.3% at the west edge; shift workload 25.4%. Its self-test passes.
* The shift configuration (``signoff run signoff/mpc-shift.toml --only power,ir``): 62.9 mW, IR drop 0.32%.
* The kit's antenna deck made strict about diodes, on the finished GDS: the four gates inside the output buffer
  SRAM at 254.8 and 210.6 that run 9 showed, and two standard-cell gates at 200.5.

Next
----

* A second ECO round on the final database's own extraction (``make eco2``), which sees the routed wire of the
  first round's buffers; ORD-2018 and the signal 11 in ``repair_antennas`` are to be watched there.
* ECO buffers no smaller than ``sg13g2_buf_2``, since a ``buf_1`` sized on an estimate that falls 15% short (the
  fit's quartiles) breaks the slew limit.
* The power grid's follow-pin rails fed from the straps only, not from the core ring (current density 104.3%),
  with the flow run again from the floorplan; the same run can place antenna diodes beside the SRAM inputs
  before global routing.
* Shift-mode hold repaired one corner at a time in the ECO.
