Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each finding came
with a concrete failing case. A second reading of the plan against the requirements added four cases, S1 to S4.
The table keeps each finding with its fix and the test or run that covers it. The bench runs are named by their
plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One reciprocal per stage gives a three-stream lane 4 slots per round against 6 needed.
     - high
     - Two reciprocal channels, L inside the recurrence and S for the written-back energy, each giving lane k
       the cycles equal to k modulo 4.
     - stage operation table; bench run ``test=workload`` (every output word against the model)
   * - R2
     - One complex multiplier cannot finish a stage in four cycles.
     - high
     - Two complex multipliers and a real multiply-add per lane. The stage needs 36 real products and the lane
       has 36 product slots per four cycles.
     - stage operation table; ``FIGURE frame_cycles`` in ``test=workload``
   * - R3
     - A toggle that moves by one core cycle from frame to frame relocks and steps the latency.
     - high
     - A frame marker within one cycle of its expected time is accepted. Two misses in a row or a missing marker
       raise the alarm and relock.
     - ``test=phase`` (phase sweep with one-cycle jitter, constant latency, no alarm); ``test=iqstop`` (stopped
       ``iq_clk`` and a five-cycle slip, one relock)
   * - R4
     - The last round's drain and the CM work overran the period at two lanes.
     - medium
     - Rounds run from cycle 12 to 203 and results are in the output buffer by cycle 235.
     - ``FIGURE frame_cycles`` and ``FIGURE latency_cycles`` in ``test=workload``
   * - R5
     - I captured on the rising edge takes the previous slot's Q.
     - medium
     - I is captured on the falling edge after its launch and Q on the next rising edge.
     - ``test=edges +iq_delay_ns=2`` and ``test=edges +iq_delay_ns=24``; DDR input delays on both edges in the
       constraints
   * - R6
     - BIST started mid-traffic breaks the macro's enable rule and streams March data as valid output.
     - high
     - BIST starts at a period boundary, with issue stopped, IQ writes held, ``out_valid`` low and every MEN low
       around each ``BIST_EN`` change, then a clear pass and a relock.
     - ``test=bist`` (ring and pad requests in mid-traffic); assertions on MEN in ``mpc_sram_2p``
   * - R7
     - The SRAM contexts are never initialized and a March test leaves zero energies.
     - high
     - A clear sample period after every reset and BIST run, and the energy floor at the reciprocal's input.
     - gate-level runs from random and all-ones starts; ``test=bist`` (traffic straight after BIST)
   * - R8
     - A soft reset on either side of the toggle crossing makes a false toggle.
     - medium
     - The toggle flop is cleared by the pad reset only, and after a core reset the synchronized toggle must be
       steady for three cycles before a change is taken.
     - ``test=resets`` (each reset alone in mid-traffic, at its minimum length, in each cycle of the toggle's
       synchronization)
   * - R9
     - A change of ``test_se`` in the clock's high phase gives a staggered group an extra edge.
     - medium
     - The stagger muxes are selected by a flop that samples ``test_se`` on the falling edge of group 3's
       delayed clock.
     - test-control unit test (``test_se`` changed at every 1 ns of the 40 ns period, one edge per group); the
       scan flush simulation on the netlist comes with scan insertion
   * - R10
     - No output pad drives 10 pF within its Liberty limit.
     - high
     - ``sg13g2_IOPadOut16mA`` on every output, with the pads' outside pins held to their tables' range.
     - sign-off electrical check on the final layout
   * - R11
     - The two-macro tiers fit the core at one area figure only.
     - high
     - The floorplan script derives spine and margins from the core width and fails when they do not fit.
     - floorplan check in CI on the placed design
   * - R12
     - Shift-mode stagger cannot meet shift hold and functional setup together.
     - high
     - The shift constraints exclude functional D pins of scan flops, SRAM inputs and clock-gate enables, each
       with a written reason. The scan flush drives random functional data.
     - sign-off timing in shift mode; scan flush simulation
   * - R13
     - SRAM input hold is worst at the slow corner.
     - medium
     - Hold is repaired at both corners and the write masks are tied to ones.
     - sign-off hold at both corners in every mode
   * - R14
     - The east side has no pad-ring supply for 19 outputs into 10 pF.
     - medium
     - Pad-ring supply pairs stand next to the east corners, and the east outputs change in three groups of six
       on the three core cycles after the ``out_clk`` edge.
     - pinout; an estimate in the integration notes from the pad's Liberty edges into 10 pF and an assumed 5 nH
       per supply pad gives, at the fast corner, 0.28 V of ground bounce with both ``IOVSS`` pads and 0.55 V with
       one, against an assumed 0.8 V input low level, and 0.47 V of droop on ``out_clk`` while it is high. Open,
       because the specification gives neither the DSP's input levels nor the package inductance, and no circuit
       simulation has been run
   * - S1
     - ``test_se`` is held by case analysis in every timing mode, so its network is never timed, and group 3 can
       see the new ``test_se`` before its last shift edge.
     - high
     - Every scan-enable and clock-gate test enable is driven from the stagger-select flop, which changes after
       group 3's falling edge. One timing run leaves ``test_se`` free.
     - capture-mode and flow constraints leave ``test_se`` free, so its network is timed (``signoff --early``
       passes in every mode); the scan flush on the final netlist drops ``test_se`` together with the last shift
       edge at the pad and raises it with the capture edge, and its third negative case, a netlist whose scan
       enables follow the ``test_se`` pad, must fail with the enable low at that edge in groups 1 to 3
   * - S2
     - The first results after a relock come from an incomplete frame but are marked valid.
     - high
     - After every lock the first sample period reads nothing. Results start with the lock frame. A frame start
       that ends an incomplete frame changes no frame toggle, so a cut frame is discarded also when the next
       marker falls on the old frame grid.
     - ``test=slip`` (one-slot slip: first valid result equals the model's result for the lock frame);
       ``test=resets`` and ``test=ring`` (IQ soft reset cutting a frame: only complete frames reach the results);
       ``test=iqgap`` (frame cut by a stopped ``iq_clk``, next marker on the old grid)
   * - S3
     - A new lock either changes the latency or cuts an ``out_clk`` phase short.
     - high
     - At each lock one low phase of ``out_clk`` is stretched to align it with the new frame, while
       ``out_valid`` is low. No phase is ever shortened.
     - ``test=slip`` (latency equal before and after, no phase under four core cycles)
   * - S4
     - Memory BIST never finishes when ``iq_clk`` is stopped.
     - high
     - BIST is taken at once while unlocked. If the IQ port does not acknowledge within 64 cycles, the input
       buffer is left out and the run ends with ``test_fail`` and ``STATUS`` bit 5.
     - ``test=iqstop`` (BIST with ``iq_clk`` stopped: ``test_done``, ``test_fail`` and ``STATUS`` bits 4 and 5)
