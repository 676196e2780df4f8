Hand-off views read back
========================

The hand-off views of run 10 were built from the ECO database (``eco/6_final.odb``, ECO C, commit 949be21)
and each was read back by the tool that consumes it. Timing was read in OpenROAD's timer, one session for each
mode and corner, from the hand-off netlist, that corner's SPEF and that mode's SDC. The abstract LEF and each
corner's Liberty were read in OpenROAD and their pins compared with the netlist's top ports. The readback is
``scripts/handoff_readback.tcl`` and its failing cases are ``tests/handoff/run.sh``.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
     - made by
     - read back
   * - GDS
     - ``mpc_chip.gds``
     - ``make gds`` (finished GDS, copied)
     - not read again (see below)
   * - abstract LEF
     - ``mpc_chip.lef``
     - ORFS ``do-generate_abstract``
     - loads, 2760 x 2760 um, 51 signal pins equal to the netlist's ports, supply pins IOVDD, IOVSS, VDD, VSS
   * - Liberty
     - ``mpc_chip_slow.lib``, ``_typ``, ``_fast``
     - ORFS ``do-generate_abstract``, one session a corner
     - loads without a message, 51 pins equal to the netlist's ports
   * - netlist
     - ``mpc_chip.v``
     - ``write_verilog`` on the database
     - links with the kit's LEF and Liberty
   * - SPEF
     - ``mpc_chip_slow.spef``, ``_typ``, ``_fast``
     - sign-off's extraction of the same database
     - no message, no unannotated net that reaches a core cell or an SRAM
   * - SDC
     - ``mpc_chip_func.sdc``, ``_bist``, ``_shift``, ``_capture``
     - ``constraints/MODE.sdc`` with the files that it sources written in place
     - every mode reads without a message

Of the 1,316 drivers that the SPEF leaves unannotated, none reaches a core cell or an SRAM: 1,265 are the
outputs of the clock tree's dummy loads, which drive no net, 27 are the input ports and 24 the output pads' pad
pins, which meet their bond pads without wire. The readback allows none on a net into the core. The three SPEFs hold the same extraction and differ only in
their capacitance unit (1.12 pF slow, 1 pF typical, 0.88 pF fast).

Slack
-----

Worst slack in ns, from the hand-off views of run 10. No hold endpoint fails, and in setup only func and bist
at the slow corner fail (74 endpoints, TNS -6.24 ns each).

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - -0.604
     - +2.643
     - +4.064
     - +0.154
     - +0.112
     - +0.048
   * - bist
     - -0.604
     - +2.643
     - +4.302
     - +0.154
     - +0.112
     - +0.048
   * - shift
     - +0.905
     - +2.276
     - +2.494
     - +0.265
     - +0.141
     - +0.048
   * - capture
     - +2.246
     - +2.951
     - +2.933
     - +0.184
     - +0.115
     - +0.048

These equal sign-off's figures for run 10 where the run record gives them (func -0.604 ns with 74 endpoints,
shift +0.905 ns, capture +2.246 ns at the slow corner, worst hold +0.048 ns at the fast corner).

Changes to the recipe
---------------------

The first recipe copied the flow's files as they were. Read back, these faults showed:

* ORFS writes ``6_final.v`` without its physical-only cells, which drops the 650 antenna diodes and the 65 bond
  pads. Sign-off's SPEF names them, so reading it against that netlist gave 2,922 warnings of nets not found,
  besides those of instance pins. The
  netlist is now written from the database with only the fill, pad filler and corner cells left out.
* The ECO variant has no ``6_final.sdc``, only ``6_1_fill.sdc``, and that holds the flow's constraints rather
  than a mode's. Each mode's SDC is now ``constraints/MODE.sdc`` with its sourced files written in place.
* The flow's single SPEF gave way to sign-off's three. Run on its own with two jobs, ``signoff run ... --only
  parasitics`` wrote the slow and typical SPEFs within a minute, but then timed every mode and corner, and the
  fast SPEF had not appeared when it was stopped after 12 minutes (the group took 2,971 s in the ECO round of
  run 10). The recipe therefore copies the SPEFs that ``make signoff`` has written; on run 10's database they
  equal those of the run here except for the date line. A SPEF of another database is caught by the
  readback (the ``foreign_spef`` case below).
* ``flow/layer_rc.tcl`` names the slow and fast corners together, so an abstract session with one corner
  stopped with STA-0107 ("slow is not the name of a scene"). These sessions take the platform's RC, which the
  SPEF overrides.
* The timing model wrote out_clk, a clock generated on its own output port, as two arcs from out_clk to itself.
  OpenSTA drops both when it reads the Liberty (STA-1212, "timing group from output port"), which left a consumer
  with no timing on out_clk. The abstract is now written with out_clk as a plain output of core_clk, and its
  arc from clk gives the forwarded clock's delay (rising 5.27 ns into 7 pF at the typical corner, 8.49 ns at the
  slow one). A trial with the generated clock
  moved to the pad's core-side pin gave out_clk no arc at all.
* The readback first took the cells' Liberty from the kit (revision 0.1.4) and read func -0.692 ns at the slow
  corner. The flow and sign-off read the platform's copy (revision 0.1.3), and with it the figures above equal
  sign-off's.
* The old target depended on ``gds``, which runs the ECO round, and through it ``final``. Reached through that
  chain, the recipe started ORFS synthesis in ``build/flow``; it was stopped within a minute, after it had
  rewritten the base variant's synthesis logs and intermediate files (``1_1_yosys_canonicalize.rtlil``,
  ``mem.json``), but no netlist or database. The target now has no prerequisite.

Failing cases
-------------

``tests/handoff/run.sh`` builds each case as links to the hand-off views with one view spoiled, and passes
only if the readback stops with its verdict and names the expected fault::

  ok case missing_spef is rejected: FAIL view missing or empty: .../missing_spef/mpc_chip_fast.spef
  ok case lef_pin is rejected: FAIL LEF macro mpc_chip: netlist ports missing {{out_valid output}}, ...
  ok case liberty_arc is rejected: FAIL Liberty mpc_chip_typ.lib: 0 errors and 1 warnings while loading
  ok case foreign_spef is rejected: FAIL parasitics mpc_chip_typ.spef: 0 errors and 2159 warnings while loading

The ``liberty_arc`` case gives out_clk's arc the related pin out_clk, as the timing model wrote it before the
change above. The foreign SPEF is sign-off's extraction of run 10's base database, the ECO's input; against the
ECO netlist it also left 1,453 drivers of core cells unannotated. ``make test-handoff-readback`` takes that
SPEF from ``$(FLOW_BUILD)/parasitics/eco``, where an ECO round writes it; for run 10 it was given by hand.

Run time
--------

On one thread, ``make handoff`` took 2 min 38 s (three abstract sessions of about 45 s at 1.5 GB each, and
copying 530 MB) and ``make handoff-readback`` took 6 min for its 15 sessions (5 min 59 s and 6 min 22 s in two
runs). The failing cases take 35 s, most of it in the foreign SPEF.

Not checked
-----------

* The GDS is not read again here. It is the file that sign-off's DRC and LVS read in run 10.
* The abstract was not placed in a top and timed against flat timing, so the values of its arcs are unchecked.
  Its supply pins come out of the timing model as plain inputs without arcs; the readback accepts them only as
  the LEF's supply pins.
* ORFS builds the abstract with the platform's pad Liberty, while sign-off reads the kit's, which differs in a
  table template and in dont_use flags.
* The Liberty files are not byte-reproducible: the two arcs of a pin can come out in either order.
* Only the figures of sign-off's run record were compared; the readback's own reports were not compared path by
  path with sign-off's.

Run 11
------

``make handoff`` and ``make handoff-readback`` ran on run 11's ECO database and sign-off's extraction of it
(work folder ``build/runB``, two threads). Every view loaded and every read passed. The slack equals sign-off's:

.. list-table:: Worst slack, ns (setup / hold)
   :header-rows: 1

   * - mode
     - slow
     - typ
     - fast
   * - func
     - -1.084 / +0.119
     - +1.902 / +0.101
     - +3.802 / -0.022
   * - bist
     - -1.084 / +0.119
     - +1.902 / +0.101
     - +3.802 / -0.022
   * - shift
     - -0.381 / +0.276
     - +3.588 / +0.101
     - +3.359 / -0.022
   * - capture
     - +3.164 / +0.276
     - +3.143 / +0.101
     - +3.082 / -0.022

The abstract is 2866.0 x 2866.0 um with 51 signal pins and the four supply pins, at each corner. Of 1,311
unannotated drivers none reaches a core cell or an SRAM. The readback's failing cases were not run again on
run 11's views.


Run 13
------

``make handoff`` and ``make handoff-readback`` (one thread, ``ECO_RESULTS`` set to run 13's final variant
``ecob``) built the views of the signed-off database from sign-off's SPEFs of it (``build/signoff/mpc``), and read
each back. Every session passed, with sign-off's slacks (setup / hold, ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func
     - +0.112 / +0.056
     - +2.923 / +0.160
     - +4.388 / +0.031
   * - bist
     - +0.112 / +0.056
     - +2.923 / +0.160
     - +4.434 / +0.031
   * - shift
     - +3.869 / +0.331
     - +3.548 / +0.148
     - +3.330 / +0.022
   * - capture
     - +3.789 / +0.331
     - +3.498 / +0.148
     - +3.299 / +0.022

No failing endpoint in any session. The abstract is 2866.0 x 2866.0 um with 51 signal pins and the four supply
pins at each corner, and each Liberty lists the supply pins as inputs. Of 1,311 unannotated drivers none
reaches a core cell or an SRAM.

``make test-handoff-readback`` on run 13's views passed: each of its four failing cases (a SPEF missing, a LEF
pin removed, a Liberty arc spoiled, the SPEF of the ECO's input database) was rejected.
