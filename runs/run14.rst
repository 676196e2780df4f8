Run 14: the whole chip from an empty build folder, the sign-off stages under make
=================================================================================

Run 14 began as one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` at commit 0e5b071, from an empty build
folder (``build`` a link to an empty folder under ``/var/cache``; run 13's folder was moved aside). Its flow,
ECO and stage scripts are those of run 13 (commit f24bb75); the only change was that ``make eco-signoff`` now
chains the antenna stage and the stage from sign-off's tables into ``make gds``, in the ``eco`` variant, in place
of run 13's hand-run variants ``ecoa`` and ``ecob``.

``make`` stopped once. The chain's own sign-off run (``--only slack,electrical``, which feeds
``flow/eco_signoff.tcl``) ends in SIGNOFF FAIL by design when misses remain, and its exit status 1 stopped
``make`` before the stage that reads it. Commit 1353ce6 lets that run end in FAIL (exit 1) and stops the chain
only on an error (exit 2) or missing tables, and makes the rest of the chain targets of their own. The rest then
ran as ``make eco-signoff-stages gds-finish signoff-run NUM_CORES=12 SIGNOFF_FLAGS=--record`` (``build/run14b.sh``,
not committed) on the database and tables that ``make signoff`` had built: the stage from sign-off's tables, the
antenna stage, the final report and GDS and the finished GDS. No database was changed by hand between the two.

The release run (``signoff run signoff/mpc.toml --release -j 4 --out build/signoff/mpc-release``) was started
beside ``signoff-run``'s own sign-off, to save its hour. The two runs together passed the machine's 47 GB: the
kernel's out-of-memory killer stopped a 9.6 GB process of ``signoff-run``'s sign-off 17 minutes in (12:58 UTC), and
``make`` ended there. The release run went on and judged the final database alone; the shift configuration
(``build/signoff/mpc-shift``), the own checks (``build/own14.sh``, the commands of ``make own-checks``), the hand-off
views and the routed picture then ran by their own commands beside it, each at a higher out-of-memory score so
that none could stop the release run. A first release run, started by a watcher that took the intermediate
sign-off run for the final one, was stopped on the intermediate database and is not counted.

Flow figures
------------

The base flow repeats runs 11 and 13 exactly (flow constraints, slow corner): +0.544 ns after the tree and its
repair, +0.349 ns at global route with no overflow, +0.660 ns on the flow's extraction after routing; 118,795
decap cells; no detailed routing violation and no antenna violation left. Synthesis to the routed database took
57 minutes (07:49 to 08:46 UTC), the final report and GDS 11 minutes, and sign-off's extraction of the base
database 48 minutes.

ECO and stages
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - ECO setup pass (slow corner, own view)
     - func +0.176 ns before and after; the same 16 IQ pad buffers and moves as run 13
     - 11 min
   * - ECO hold pass (fast corner, own view)
     - 314 cells at 185 func endpoints, 124 in shift, 255 in capture; no endpoint under the 0.08 ns margin;
       antenna repair in detailed routing 21, 3, then 1 net
     - 58 min
   * - antenna stage
     - one diode beside ``fanout30151`` on ``eco_iq_pad_6_net``; no violation after one round
     - 12 min
   * - sign-off, slack and electrical only (``build/flow/signoff-eco``)
     - FAIL, as in run 13: hold -0.0858 ns (shift and capture, fast), -0.0515 ns (func and bist, fast); one
       capacitance pin, ``_175404_/Y`` 301.4 fF
     - 51 min
   * - stage from sign-off's tables
     - 20 hold cells (5 ``sg13g2_dlygate4sd1_1``, 15 ``sg13g2_buf_2``), each within a setup allowance of at least
       1.269 ns; ``_175404_`` from ``sg13g2_inv_1`` to ``sg13g2_inv_2``; 42 nets routed again
     - 13 min
   * - antenna stage
     - no violating gate pin
     - 6 min

The figures of every stage equal run 13's, run by hand in variants ``ecoa`` and ``ecob``.

Sign-off
--------

``signoff run signoff/mpc.toml --release -j 4 --out build/signoff/mpc-release`` (12:41 to 14:33 UTC, 112
minutes at ``-j 4`` beside the other runs) gives::

  PASS  drc          3 of 3 items passed, 3386 s
  PASS  electrical   37 of 37 items passed, 5337 s
  PASS  slack        72 of 72 items passed, 5340 s
  PASS  lvs          24 of 24 items passed, 5386 s
  PASS  clocks       47 of 47 items passed, 5856 s
  PASS  ir           2 of 2 items passed, 6492 s
  PASS  mutants      2 of 2 items passed, 6698 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mpc: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``signoff/pending`` empty, and ``report.json`` marks the run as a release. Its figures equal run 13's:
func setup +0.112 ns at the slow corner, hold +0.031 ns (func and bist) and +0.022 ns (shift and capture) at the
fast corner, shift and capture setup +3.330 and +3.299 ns at the fast corner, port skew 1.008 ns, clock pin slew
115.9 ps, 200.5 mW, IR drop 1.483% (17.8 mV), utilization 52.26%, 105,275 placed cells, DRC 0. At a release
sign-off counts coverage and mutants by the design's own bench alone: lines 99.41%, branches 98.48%, mutants
93.3% and control mutants 100% (run 13's full run, with the extra benches, read 99.61% and 98.73% of lines and
branches). The record group compares the main figures with ``runs/signoff.csv`` (run 13) within 2%, and passes.

Own checks
----------

On the final database (variant ``eco``), its netlist and its finished GDS, by the commands of ``make
own-checks`` (``build/own14.sh``, not committed), beside the release run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - finished GDS and its spoiled cases
     - pass
   * - scan chains and the broken chain
     - pass, 16 chains of 564 to 581 flops; the broken database fails
   * - scan flush and its three broken netlists
     - pass, all 16 chains at full depth; each broken netlist fails
   * - four-state reset and its negative case
     - pass; the netlist without three resets fails
   * - routing layers and the lifted net
     - pass; the lifted net fails
   * - utilization
     - 52.26% final (53% +/- 1), and the 60% case fails
   * - pinout and its spoiled cases
     - pass, 65 pads, against the file whose database path line names the ``eco`` variant (commit 0e5b071)
   * - clock report, capture mode
     - shift group tree means 0.124 ns apart at the slow corner, 0.077 ns at the fast corner, as in run 13
   * - memory BIST over the ring
     - pass on RTL and on the final netlist
   * - current density (``scripts/current_density.py`` on the release run's and the shift configuration's IR)
     - functional 62.0%, shift 14.6% of the technology limit (limit 70%); the self-test's seven cases pass
   * - strict antenna deck and its parser's cases
     - pass, 8 items, all at 200.1 on one clock balance buffer, as in run 13; the parser's cases pass

Port budgets from ``scripts/port_slack.py --signoff build/signoff/mpc-release`` equal run 13's: IQ inputs
+22.472 / +0.056 ns (setup / hold), outputs +6.773 / +6.437 ns, ring inputs +46.943 / +0.926 ns, ``ring_do``
+44.448 / +2.427 ns; tester inputs in shift +3.330 / +0.068 ns and in capture +3.299 / +0.054 ns.

The hand-off views (``make handoff`` and ``make handoff-readback`` with ``HANDOFF_SPEF`` set to the release run's
extraction, ``build/handoff14.sh``) read back with func +0.112 / +0.056 ns at the slow corner, +2.923 / +0.160 ns
typical, +4.388 / +0.031 ns fast, and shift and capture hold +0.022 ns at the fast corner; ``make
test-handoff-readback`` rejects its four spoiled cases. The shift configuration gives 62.9 mW and 0.357% of drop,
as in run 13.

Not done
--------

- ``make signoff`` itself stopped at the chain's sign-off run, as described above; the rest of its chain ran as
  ``make`` targets of commit 1353ce6 on what it had built, and its final sign-off was killed for memory beside the
  release run. A ``make signoff`` that runs through from an empty folder at 1353ce6 has not been run, and
  ``runs/signoff.csv`` was not recorded again (run 13's figures, which run 14 equals).
- A release run and a full sign-off together do not fit in 47 GB; they must run one after the other.
- No second ECO round (``make eco2``) ran; the clock-tree settings proposed by the clock skew run record were not
  in this run.
