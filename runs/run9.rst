Run 9: full sign-off of the ECO database
========================================

Run 9 rebuilt the two-lane chip from a clean build folder with the flow inputs of run 8, so the base database
repeats run 8's (finish at -2.08 ns, TNS -33.3 ns, by the flow's own extraction). The flow ran at 12 threads
(``make final NUM_CORES=12``, about an hour from synthesis to the routed database). The routed-database ECO then
ran in the ``eco`` variant at 8 threads, and ``signoff run signoff/mpc.toml`` judged its database in every check
group (``build/signoff/mpc``, 3,132 s at ``-j 8``). The ECO script is that of commit 2ae5f97.

ECO
---

Sign-off's timing of the base database (``build/eco/parasitics``) gave func -2.943 ns, shift hold -11.27 ns before
the scan input delay lines, and capture hold -2.96 ns. Three attempts at the ECO preceded the one that stands:

* With the placement estimate for changed nets and the incremental global route started first, repair_design
  stopped with EST-0104 (inconsistent parasitics state).
* With the script's own edits moved ahead of the estimate, repair_timing stopped with GRT-0703.
* With the incremental global route started only after repair, 51 nets that the script had created before it
  started (the scan input delay lines and the clock relays) were never routed, although their pins had been
  connected again (``design_is_routed -verbose``).

The run that stands keeps run 8's order, with pin loads only on changed nets, and adds two steps for the IQ
inputs. Every falling-edge IQ register is taken back onto its pad's net before repair and after capture hold
repair, and a rising-edge register still short of capture hold would take a delay line of its own (none was
needed). The ECO added 636 cells, resized 109, routed 1,088 nets again with two rounds of antenna repair, and
ended with no router or antenna violation.

.. list-table::
   :header-rows: 1

   * - mode
     - sign-off before the ECO
     - ECO's own view at the end
     - sign-off after the ECO
   * - func, setup slow
     - -2.943 ns (TNS -153.3)
     - +0.101 ns
     - -1.777 ns (TNS -35.9, 105 endpoints)
   * - func, hold fast
     - +0.007 ns
     - +0.053 ns
     - +0.049 ns
   * - shift, setup slow / hold fast
     - +3.219 / -4.792 ns
     - -1.421 / -1.502 ns
     - -0.512 / +0.059 ns
   * - capture, setup slow / hold fast
     - +2.299 / -1.419 ns
     - +2.299 / +0.055 ns
     - +2.363 / +0.058 ns

Capture setup, 2.69 ns short in run 8, now passes: the falling-edge IQ registers hang on their pads again. The
functional miss is the one of run 8. Its path passes two fanout buffers (``sg13g2_buf_1``) that the ECO's
repair_design inserted, each driving 310 to 370 fF of wire that the ECO did not see (1.3 to 1.4 ns each), and an
``a21oi_2`` driving 307 fF (2.5 ns)::

  fanout19256/X (sg13g2_buf_1)   8 loads  312.4 fF  slew 1.97  delay 1.43
  fanout19208/X (sg13g2_buf_1)   8 loads  367.2 fF  slew 1.90  delay 1.34
  _275825_/Y    (sg13g2_a21oi_2) 1 load   306.8 fF  slew 2.12  delay 2.52

The ECO's two-corner session is also pessimistic about hold in shift mode, where the group clocks are generated
at the stagger multiplexers. It saw -1.50 ns where sign-off, one corner at a time, reads +0.059 ns, and the hold
cells it added cost the half-cycle shift path into ``i_fall[13]`` its setup (-0.512 ns).

A second round on the ECO database's own extraction was started and stopped with ORD-2018 in repair_design after
the falling-edge step had removed delay cells that the same session had inserted. Its first functional repair
had taken -1.777 to -0.598 ns in its own view.

Sign-off
--------

``SIGNOFF FAIL mpc``: 21 check groups pass, among them crossings (16 of 16, the iq_d exceptions now named at the
pads), equivalence, gate-level simulation, mutants, antenna, grid, IR drop and, on the finished GDS, DRC and
LVS. Failed: slack (setup as above), clocks (capture port skew 1.406 ns against 1.2), sdc and goals (only pending
rows that no longer fail), and open: routing (the pad ports on TopMetal2), electrical (83 slew and 80
capacitance pins over at the slow corner) and record.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - functional power, typical
     - 201.4 mW
   * - static IR drop, functional
     - 1.29% (15.5 mV)
   * - shift power at 25 MHz (``signoff/mpc-shift.toml``)
     - 62.8 mW
   * - static IR drop, shift
     - 0.32% (3.8 mV)
   * - wire
     - 5.27 m, 647,382 vias

Own checks on the ECO database: ``make check-scan`` and its negative test pass, the scan flush passes every
chain (stagger 0, 2.01, 4.02 and 6.03 ns) and its negative cases fail as expected, and the four-state reset check
passes with its negative case. The kit's antenna deck made strict about diodes, run on the base GDS (27 minutes),
finds four gates inside the output buffer SRAM at cumulative ratios of 254.8 and 210.6 against 200. The current
density script and the clock report were not run on this database.

Next
----

* Give changed nets a wire load in the ECO without the estimator (a capacitance from each net's bounding box by
  ``set_load``), so that fanout buffers are sized for their wire.
* Repair shift hold one corner at a time, or leave the scan input paths to the delay lines, which sign-off
  finds sufficient.
* Antenna diodes beside the SRAM inputs before global routing.
