Wire RC fitted to sign-off's extraction
=======================================

On run 10's base database the flow read setup +0.076 ns after the tree, -1.19 ns at global route, -2.08 ns on
its own extraction after routing, and sign-off's extraction of the same database gave -2.94 ns. The flow was
repairing against wires that were too kind, so we fitted the wire RC that its estimates use to sign-off's
extraction.

Fit
---

``scripts/layer_rc_fit.tcl`` reads the routed database (run 10, ``base/6_final.odb``) and sign-off's SPEF at
the slow and fast corners (``build/eco/parasitics/parasitics``). For every signal net of 20 um or more it sums
the routed length on each layer and the via cuts, then fits a capacitance per micron for each layer and a
resistance per micron and per cut by non-negative least squares. Clock nets are fitted apart. The result is
written as ``flow/layer_rc.tcl``, which the flow reads through ``LAYER_PARASITICS_FILE`` in place of the
platform's figures.

.. list-table:: Slow corner, signal nets (30,820 nets)
   :header-rows: 1

   * - layer
     - platform C, fF/um
     - fitted C, fF/um
     - platform R, ohm/um
     - fitted R, ohm/um
   * - Metal2
     - 0.169
     - 0.143
     - 2.54
     - 0.438
   * - Metal3
     - 0.183
     - 0.178
     - 1.54
     - 0.441
   * - Metal4
     - 0.166
     - 0.180
     - 0.631
     - 0.435
   * - Metal5
     - 0.086
     - 0.184
     - 0.684
     - 0.440

The via cuts fit at 20 ohm each against the platform's 2 ohm. The per-layer fit reproduces each net's
resistance to 0.1% (median) and its capacitance to 11.9% (median, 27% at the 90th percentile). The largest
change is Metal5, which the platform gives half of sign-off's capacitance.

Correlation
-----------

``scripts/rc_correlation.tcl`` times run 10's base database in func mode at the slow corner with four sources of
parasitics and compares each with sign-off's on the endpoints that sign-off finds failing (118). Run on
2026-12-24, output in ``build/rcfit/corr_try.csv``.

.. list-table:: Slack minus sign-off's slack, ns
   :header-rows: 1

   * - source
     - 118 endpoints, mean
     - std
     - 20 worst, mean
     - std
     - worst
   * - global route, platform RC
     - +0.561
     - 0.992
     - +2.496
     - 0.682
     - +3.168
   * - global route, fitted RC
     - +0.128
     - 0.494
     - +0.942
     - 0.349
     - +1.780
   * - flow extraction after routing
     - +0.218
     - 0.241
     - +0.700
     - 0.130
     - +0.860

The worst endpoint (lane 1 ``ladder_cmac_accumulator[29]``) reads +0.225 ns on the platform RC, -1.163 ns on the
fitted RC and -2.943 ns at sign-off. The fit removes most of the mean error, but the worst paths remain 0.9 ns
kinder at global route than at sign-off. Those are the paths with the longest wires, and the error left on them
is coupling that a per-micron figure cannot carry.

Setup margin
------------

The flow's setup margin is now 0.35 ns, the mean error over the 118 endpoints and half its spread. It does not
cover the 20 worst paths, which the routed-database ECO repairs on sign-off's extraction.

Not done
--------

- The correlation was measured on run 10's database, not on a database placed with the fitted RC. Run B's
  figures at global route against its own sign-off extraction are the check of the fit and are recorded in its
  run record.
- Typical corner RC is not fitted. The flow runs at slow and fast only.
