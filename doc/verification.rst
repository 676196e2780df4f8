Verification
============

The chip testbench ``mpc_tb`` drives and watches only the pads of ``mpc_chip``. It was written from the interface
note and the specification, not from the RTL. Expected results come from the case files of the reference model,
and a bit-exact copy of the model inside the bench (``tb/mpc_tb_model.sv``) follows the chip across relocks and
restarts. At the start of every run the bench model is held to ``workload_out.hex`` and ``restart_out.hex``, so
the bench cannot drift from the reference model.

Stimulus
--------

- ``clk`` runs at the period given by ``+period_ns``.
- ``iq_clk`` is made from ``clk``, one rising edge every 15 core cycles, so it stays frequency-locked. Its phase
  after a core edge and a jitter of every edge are set per run. Slot 0 of every frame is timed at its nominal
  edge, which is the reference for latency.
- In each slot the bench drives I, ``iq_frame`` and ``iq_valid`` after the rising edge and Q after the falling
  edge, each after a delay of 2 to 24 ns. With a delay above 2 ns ``iq_d`` carries random data from 2 ns to the
  delay, which models the uncertain window of the board. Idle slots 8 to 15 carry random data.
- ``ring_clk`` runs at 100 ns with no relation to ``clk``. Ring inputs change 45 ns after the rising edge, and 1 ns
  in one access of ``test=ring``.
- ``test_mode`` and ``test_se`` stay low. ``test_mbist`` rises only in ``test=bist``.

Frames are sent only after the clear pass, so the first frame the chip sees after a reset is its lock frame.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - result words
     - every valid output frame equals the model's result for one complete input frame, in order, at the lock's
       latency; against ``workload_out.hex`` from a start at frame 0 and ``restart_out.hex`` for four frames
       after a clear
   * - relock
     - the first valid frame after a relock equals the model run over some in-order subset of the skipped
       complete frames; no frame is repeated and none is taken from a partly stored frame
   * - latency
     - from the ``iq_clk`` edge that launches slot 0 to the ``out_clk`` edge that ends output slot 0, constant
       within a lock, equal before and after a relock, at most 960 core cycles
   * - output frame
     - ``out_valid`` high in slots 0 to 15 of a valid frame and nowhere else, 30 slots between valid frames,
       ``out_d`` 0 in slots 16 to 29, every frame valid in steady traffic
   * - ``out_clk``
     - every high phase four core cycles, every low phase at least four, a stretched low phase at most eleven and
       only after a slot with ``out_valid`` low; a core reset may lengthen a phase, never shorten it
   * - output groups
     - ``out_frame``, ``out_valid`` and ``out_d[3:0]`` change only on the core edge that raises ``out_clk``,
       ``out_d[9:4]`` one core cycle later, ``out_d[15:10]`` two cycles later
   * - status pads
     - ``stat_alarm`` rises only where a run expects it, ``stat_lock`` stays high in steady traffic,
       ``out_valid`` never rises while ``stat_lock`` is low
   * - ring
     - ``ring_do`` low outside the data bits of a read, register values as in the register map
   * - BIST
     - ``out_valid`` low during the run, ``test_done`` and ``test_fail`` and ``STATUS`` as specified, a clear start
       afterwards

No output is judged before the first reset has acted, since gate-level runs start from random flops and memories.
A watchdog ends a run after 2 ms of simulated time.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Run
     - Contents
     - Review findings
   * - ``+test=workload``
     - all 64 workload frames against ``workload_out.hex``; prints ``FIGURE frame_cycles`` (read from
       ``FRAME_CYCLES``) and ``FIGURE latency_cycles``; its activity gives the power workload
     - R1, R2, R4
   * - ``+test=phase``
     - eight ``iq_clk`` phases across one core period, every edge jittered by up to 0.45 core periods, random IQ
       delays; one lock per phase, no alarm, constant latency per lock and at most two cycles of spread
     - R3
   * - ``+test=edges +iq_delay_ns=2`` and ``+test=edges +iq_delay_ns=24``
     - twelve frames with I and Q at the extreme input delays
     - R5
   * - ``+test=resets``
     - ``rst_n`` of 500 ns released in each of 16 successive core cycles after a frame marker; a ring read at the
       first ``ring_clk`` edge after ``rst_n`` rises; core and IQ soft resets alone, twice, and together, at their
       minimum length of one write to set and one to clear, each followed at once by a ring read; ``rst_n``
       during both soft resets
     - R7, R8
   * - ``+test=bist``
     - BIST from the ring and from ``test_mbist`` in mid-traffic, a second request during each run, pass result,
       results from a clear start after the relock
     - R6, R7
   * - ``+test=iqstop``
     - a stopped ``iq_clk`` and a five-cycle phase step, each with one alarm and one relock (``RELOCK_COUNT`` 1,
       then 2) and an alarm clear; BIST with ``iq_clk`` stopped ending with ``test_fail`` and ``STATUS`` bit 5
     - R3, S4
   * - ``+test=slip``
     - a frame of 17 slots, so that every later frame is one slot late; alarm, one relock, equal latency, no short
       ``out_clk`` phase, first valid result from a complete frame
     - S2, S3
   * - ``+test=ring``
     - ID, writes to read-only and unmapped registers, unused ``CONTROL`` bits, a write cut short, the IQ soft
       reset bit read back, core soft reset against ring accesses, ``rst_n`` cutting a write
     - R8

Not covered
-----------

- The bench cannot see ``MEN`` or ``BIST_EN``. The quiet cycles around each ``BIST_EN`` change are held by the
  assertions in ``mpc_sram_2p``.
- A fault in the March test itself is not injected, so a failing macro and ``BIST_MAP`` bits other than the
  input buffer's are only checked at zero.
- The soft resets act through the ring handshake, so the bench cannot place them in a chosen core cycle of the
  toggle synchronization. Only ``rst_n`` is swept cycle by cycle.
- Scan, the stagger of the shift groups and the four-state check of control outputs after reset are not in this
  bench. The stagger is covered by the test-control unit test with timed cells. The scan flush and the
  four-state check run on the netlist once scan is inserted, and are not built yet.
- Six of the fifty drawn mutants survive (``signoff run --only mutants`` at commits 7a8c570 and 7c3e24a, the same six): three in the
  shift-mode stagger (``stagger_select`` stuck or inverted, a delay output inverted), which a functional bench
  without cell delays cannot see; bit 8 of the lower saturation bound of the discriminator's output word, which
  no run drives below -32768 by that margin; the E-bank read enable of lane 1 stuck at 1; and the output
  buffer's read enable stuck at 1. Each wants a better test.
- Board timing is modelled at the extreme delays only. Output timing against the 26 ns budget is left to static
  timing.
