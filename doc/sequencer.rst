Sequencer
---------

``mpc_sequencer`` owns the 240-cycle period counter and everything that hangs on it: the frame lock, the input
buffer reads, the stage fetches of the lanes, the start of the discriminator sweep, the output frame marks, the
clear pass and the hand-over of the memories to the BIST controller. It runs on ``core_clk`` and is reset by the
core reset, which combines the pad reset with the core soft reset.

Inside, the counter runs one cycle ahead of the period cycle, so that every schedule output is a plain register
of a counter decode. Below, cycle numbers are period cycles, the cycles in which the outputs are seen.

Period schedule
~~~~~~~~~~~~~~~

A period does one of four kinds of work.

- A clear period writes the initial contexts and reads nothing.
- A search period waits for a frame start while unlocked and does no work.
- A skip period is locked but reads and issues nothing. It is the first period after every lock, whose input frame
  is still being written, and each of the two periods after a window without a change.
- A run period reads one input frame and processes it.

In a run period the outputs follow a fixed table. Stream s sits in lane ``s mod LANES`` at slot ``s div LANES``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Output
   * - 0
     - ``frame_start``, with ``frame_valid`` and ``read_parity`` for the output port; ``period_parity`` changes
   * - s (0 to 7)
     - ``rd_en`` with ``rd_addr = {4'b0, half, s}`` for stream s
   * - s + 3 (3 to 10)
     - ``load_valid`` of the stream's lane with its slot, the sample ``rd_data`` and the stream's CM error from
       ``cm_e``
   * - 9 + 16r + 4j + k
     - ``fetch_valid`` of lane k with slot j and stage r (r = 0 to 11), three cycles before the issue, for every
       slot that holds a stream
   * - 203
     - ``sweep_start`` to the discriminator
   * - 204 on
     - discriminator launches, operands on reciprocal channel L from 208, output buffer writes 13 cycles after
       each launch

Fetches fall in cycles 9 to 200, so the last issue is at cycle 203 at most, and no lane operand reaches the
reciprocal unit after cycle 207. The fetch cycles of lane k are all equal to k + 1 modulo 4, so no two lanes fetch,
issue or send an operand in one cycle, and the result buses of the lanes can be ORed.

The discriminator keeps each stream's result ``y`` in a holding register as it arrives. From cycle 204 it takes the
streams in order 0 to 7, one in every second cycle, each as soon as its result is held. Its four multipliers serve
the power and phase products of a stream in the cycle after its launch, and the CM error and discriminator
products of earlier streams in the cycles between, so launches two cycles apart never meet on a multiplier. Every
stream then passes a fixed pipeline.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - After launch
     - Step
   * - 1 to 3
     - power ``py`` and phase word ``ci``
   * - 4
     - reciprocal operand ``py >> 6`` on channel L; deviation ``d``
   * - 5
     - quality word ``q'`` stored
   * - 6 to 8
     - CM error products, CM error stored
   * - 9
     - reciprocal result taken
   * - 10 to 12
     - discriminator product and scaling shift
   * - 13
     - rounding and saturation of the MPX word
   * - 14
     - output word ``{mpx, q'}`` presented to the output buffer

The launches take cycles 204 to 218 when every result is there in time, so the last write falls in cycle 232 at
every lane count, three cycles before the limit of cycle 235. With the lane pipeline of the stage operation table,
the last lane result comes in cycle 212 at two lanes, 208 at three and 206 at four. At two lanes it could come
four cycles later before the last launch moves, and six cycles later before the last write passes cycle 235.

``FRAME_CYCLES`` holds the highest period cycle in which the discriminator has presented an output buffer write
since reset. A write after the end of a period counts on from 239 rather than wrapping, so a late write shows as
a value above 239.

Frame lock
~~~~~~~~~~

The IQ port flips its frame toggle at each frame start that ends a complete frame (section Ports, Input frame),
and ``mpc_sync`` brings the toggle into the core domain. The sequencer registers the synchronized toggle once more and
compares it with its previous value.

- After a reset or a clear pass the sequencer searches. It locks to a change of the synchronized toggle that
  follows at least three cycles without a change. The filter rejects the false change that a core reset makes
  when it clears the synchronizer while the toggle flop, on the pad reset only, holds a 1.
- The lock offset is three cycles: period cycle 0 is the third core cycle after the first cycle in which
  ``frame_toggle_sync`` shows the change. In a locked frame the synchronized toggle therefore changes in period
  cycle 237.
- A change in cycles 236 to 238 is on time and leaves the frame as it is. This covers a toggle that reaches the
  synchronizer near a core edge and lands one cycle early or late from frame to frame.
- The window is read one cycle ahead of the registered change (``toggle_edge``), so it closes at the wrap where
  the next period is decided. Two changes in a row outside that window, or two windows in a row without a change,
  raise ``stat_alarm``. After a second empty window the alarm rises at the wrap and the next period searches, and
  the alarm rises also when a BIST request is taken at that wrap. After a second late change the sequencer
  completes the current period and then searches. The search takes the next change as the new lock, whatever its
  phase, and ``RELOCK_COUNT`` counts every lock after the first since reset.
- A period processes a frame only if its own window and the one before it saw a change. A window without a change
  means that the frame before it may have been cut short (an IQ soft reset or a stopped ``iq_clk``), so that
  period reads and issues nothing, and neither does the period after it, whose frame began unseen. A single
  missing change raises no alarm. The IQ port makes no change at a frame start that ends a frame short of slot 7,
  or at the first frame start after an IQ soft reset (section Ports, Input frame), so a cut frame is discarded
  with the frame after it even when the next marker is on time.
- ``stat_alarm`` stays set until ring ``CONTROL`` bit 3 or a reset clears it. An alarm in the same cycle as the
  clear wins.

The half of the input buffer that a period reads is taken in its cycle 0, as the complement of the synchronized
toggle, which is the frame that began one period earlier. A period reads only after an on-time change, so the half
always follows the frame starts.

After every lock the first period is a skip period, and the second processes the lock frame, so input frame k
counted from the lock frame is processed in the k-th run period. ``frame_valid`` is high at a ``frame_start`` when
the period before processed a frame and the sequencer is still locked, so a search or a BIST hand-over outputs
nothing. Results of the period before an alarm or a BIST hand-over are therefore not output, the output frame of a
skip period after a missing change carries the frame processed before it, and the first valid output frame after a
lock carries the lock frame. A relock keeps the contexts, CM errors and quality words.

Latency
~~~~~~~

We count from the ``iq_clk`` rising edge that launches slot 0 of a frame at the west pads to the ``out_clk``
rising edge that ends output slot 0 of its results at the east pads.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - ``iq_clk`` edge that launches slot 0 to the edge that flips the toggle
     - 15
   * - that edge to the first ``core_clk`` edge that samples the new toggle
     - φ (0 < φ ≤ 1)
   * - second synchronizer stage
     - 1
   * - lock offset to period cycle 0
     - 3
   * - skip or previous period, then the period that processes the frame
     - 480
   * - ``frame_start`` to the ``out_clk`` edge that launches slot 0
     - 5
   * - slot 0 to the edge that ends it
     - 8
   * - total
     - 512 + φ

The latency is 512 core cycles plus φ, the time from the ``iq_clk`` rising edge to the next ``core_clk`` rising
edge that samples the toggle, so 513 core cycles when rounded up. It stays the same for a lock, since the
on-time window never moves the frame, and it equals the value before a relock when the clock phase is unchanged.
In RTL simulation we measured 512.15 to 513.00 core cycles over the ``iq_clk`` phase. Where the toggle meets the
sampling edge, the synchronizer may take the change one edge late at the lock, and the latency is then one cycle
longer for that lock. Either value is far below the specification's limit of 960 cycles.

Clear pass
~~~~~~~~~~

A clear pass follows every release of the core reset and every BIST run. The sequencer pulses ``clear_start`` in
the first cycle of a clear period of 240 cycles and reads and issues nothing until it ends. On the pulse:

- every lane writes the initial context of each of its addresses through port B, within 200 cycles;
- the discriminator zeroes the previous output, the quality word and the CM error of every stream, and drops any
  sweep in progress.

The period counter starts at 0 with the clear period, and ``frame_valid`` stays low through it. A search follows,
so the first lock can only come after the clear pass. After a pad reset the core leaves reset two ``core_clk``
cycles after ``rst_n`` rises and the clear period ends 240 cycles later. A frame marker whose synchronized toggle
changes before that is not taken, and the first lock frame is the next one.

BIST hand-over
~~~~~~~~~~~~~~

A BIST request is a ring ``CONTROL`` bit 2 write or a rising edge of ``test_mbist`` after an ``mpc_sync``. A pad
held high through a reset therefore starts one run after the clear pass. Requests made during a hand-over or run
are ignored, and two requests before the hand-over begins give one run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Action
   * - take
     - at the end of the current period when locked, at the end of a clear pass, or at once while searching;
       the frame in progress gives no valid result
   * - hold
     - ``hold_req`` high; wait for ``hold_ack`` for at most 64 cycles; ``include_input_buffer`` is high if the
       acknowledge came, and ``bist_no_iq`` is set if it did not
   * - quiet
     - 16 cycles with no functional access, longer than one ``iq_clk`` cycle
   * - run
     - ``mbist_start`` for one cycle, then wait until ``busy`` has risen and fallen
   * - release
     - 16 quiet cycles; ``hold_req`` falls together with the ``clear_start`` of the clear pass that follows
   * - end
     - from the rise of ``test_done``, ``test_fail`` is the BIST fail or ``bist_no_iq``, and ``STATUS`` bit 5
       shows ``bist_no_iq``

``stat_lock`` is low from the take to the next lock. ``bist_no_iq`` is cleared when the next hand-over begins.

Core connections
~~~~~~~~~~~~~~~~

``mpc_core`` joins the units as follows.

- Lane k runs on core clock group ``1 + (k mod 3)`` and every other unit on group 0, except that with two lanes
  the discriminator takes group 3, which no lane uses then. The groups are one clock in the functional and BIST
  modes, and the flow may move logic between them to balance the scan shift groups.
- The lanes' reciprocal operands and results and the discriminator's operand are ORed onto shared buses. Every
  source drives zeros when idle, and the schedule gives no two sources the same cycle.
- The BIST controller's command bundle goes to all macros. The input buffer has its own ``BIST_EN``, which the
  controller raises only when the hand-over included it.
- The fail bits form the ``BIST_MAP`` order: lane k's R, E and L banks at bits 3k to 3k + 2, then the input
  buffer and the output buffer, with the unused upper bits 0.

Resets
~~~~~~

Each soft reset level leaves the ring from a ring-domain register and crosses into its own domain through an
``mpc_sync`` cleared by that domain's pad reset. The synchronized level is then ANDed into the pad reset, which
keeps the gate free of glitches because the two inputs never change in one cycle. In test mode the soft parts are
bypassed, as the pad resets are.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Acts on
     - Minimum length
   * - core soft reset
     - sequencer, lanes, discriminator, BIST controller, the output port's frame logic and the IQ port's
       core-side logic; the ``out_clk`` divider, the ring and the frame toggle keep running
     - 3 ``core_clk`` cycles (2 to synchronize, 1 to act); one ring write pair gives at least 24 ``ring_clk``
       cycles
   * - IQ soft reset
     - the IQ port's capture, slot counter and buffer writes; the frame toggle and the hold for BIST keep their
       values
     - 40 ``ring_clk`` cycles (4 us), more than two sample periods, so that two frame starts are always missing

A core soft reset stops the period at once, and the output port drops ``out_valid`` at its next slot. When it ends,
the core runs the clear pass and searches, exactly as after the pad reset, and the ring's status reads show the
reset state in between. Datapath pipeline registers carry no reset. Their valid bits do, and the clear pass
rewrites every SRAM context, so nothing from before the reset reaches a result.

An IQ soft reset stops the frame starts. After it ends, the IQ port waits for ``iq_frame`` and starts the next
frame in its old phase, since the clocks are frequency-locked, but that first frame start makes no change of the
toggle. The sequencer skips the period of every missing change. If two in a row are missing, it raises the alarm
and relocks, and the latency after the relock equals the one before. A reset of the minimum length removes two
frame starts, and a shorter one (the ring can give 2.4 us, 1.4 sample periods) removes one or two, so with the
first frame start after it every IQ soft reset in running traffic ends in a relock. A frame that the reset cuts
short is never processed.
