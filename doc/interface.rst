Parnaiba-MPC interface
======================

This note specifies what the board sees at the pads of Parnaiba-MPC and at its ring registers. It is written so
that the chip can be verified from it alone. The timing budgets behind the pads are in the constraints section of
the specification; the arithmetic behind the output words is in its datapath section.

Pads
----

The chip has 65 pads. Every signal pad is a kit I/O cell, inputs ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. All outputs are specified into 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Pad
     - Side
     - Direction
     - Function
   * - ``iq_clk``
     - west
     - in
     - IQ clock from the tuner, 9.216 MHz, frequency-locked to ``clk`` (240 core cycles = 16 ``iq_clk`` cycles)
   * - ``iq_frame``
     - west
     - in
     - high during slot 0 of an input frame, captured with I
   * - ``iq_valid``
     - west
     - in
     - high during slots 0 to 7, captured with I
   * - ``iq_d[15:0]``
     - west
     - in
     - DDR sample bus, I after the rising edge and Q after the falling edge; scan-in of chain c on ``iq_d[c]``
   * - ``out_clk``
     - east
     - out
     - forwarded output clock, ``clk``/8 (17.28 MHz), four core cycles high and four low
   * - ``out_frame``
     - east
     - out
     - high during output slot 0
   * - ``out_valid``
     - east
     - out
     - high during output slots 0 to 15 of a frame that carries results
   * - ``out_d[15:0]``
     - east
     - out
     - result word of the slot; scan-out of chain c on ``out_d[c]``
   * - ``clk``
     - north
     - in
     - core clock, 138.24 MHz; test clock at 25 MHz in the scan modes
   * - ``rst_n``
     - north
     - in
     - chip reset, active low, asynchronous assertion
   * - ``ring_clk``
     - north
     - in
     - register ring clock, 10 MHz, asynchronous to every other clock
   * - ``ring_sel``
     - north
     - in
     - ring transaction select
   * - ``ring_di``
     - north
     - in
     - ring serial data in
   * - ``ring_do``
     - north
     - out
     - ring serial data out
   * - ``stat_lock``
     - north
     - out
     - high while the sequencer is locked to the input frame
   * - ``stat_alarm``
     - north
     - out
     - sticky frame alarm, cleared through the ring or by reset
   * - ``test_mode``
     - south
     - in
     - selects the scan modes; low in use
   * - ``test_se``
     - south
     - in
     - scan shift enable; low in use
   * - ``test_mbist``
     - south
     - in
     - a rising edge requests a memory BIST run
   * - ``test_done``
     - south
     - out
     - low after reset, when no BIST run has finished, and high from the end of each run, the first included,
       until the next run starts or a reset
   * - ``test_fail``
     - south
     - out
     - result of the last BIST run, valid while ``test_done`` is high, and low while ``test_done`` is low (after
       reset and during a run)

Core supply enters through five ``VDD`` and five ``VSS`` pads (one pair on west, east and south, two pairs on
north). The pad ring has its own ``IOVDD`` and ``IOVSS`` pair on north and on south.

Input frame
-----------

An input frame is 16 ``iq_clk`` cycles, one sample period of 1.736 us. Slot t is the t-th ``iq_clk`` cycle of the
frame. Slots 0 to 7 carry streams 0 to 7. In each slot the tuner drives I (16-bit two's complement, Q1.15) after
the rising edge of ``iq_clk`` and Q after the falling edge, each 2 to 24 ns after its edge. ``iq_frame`` and
``iq_valid`` change with I. Slots 8 to 15 are idle, with ``iq_valid`` low, and their data are ignored.

The chip captures I on the falling edge that follows its launch and Q on the next rising edge. The word
``{I, Q}`` of a slot is complete at that rising edge. Slots with ``iq_valid`` low are not stored.

Once it has seen a frame marker the chip counts slots itself, so a frame without ``iq_frame`` is stored and
processed like any other. A marker in another slot starts a new frame there. A frame starts at the end of its
slot 0, whether a marker or the slot count begins it.

Frame lock
----------

After a reset the chip waits for input frames. It locks to the first frame start that it sees once its reset and
clear pass are over, and raises ``stat_lock``. That frame is the lock frame. Results start with the lock frame:
output frame k carries the results of input frame k, counted from the lock frame as 0.

Once locked, a frame start that falls within one core cycle of its expected time is accepted without any change
of timing. Two frame starts in a row outside that window, or none for two sample periods (a stopped ``iq_clk`` or
the IQ soft reset), raise ``stat_alarm``, clear ``stat_lock`` and start a relock. The relock takes the next frame
start as its lock frame, and the rules above apply to it.

A sample period processes an input frame only if the frame is complete and both its own start and the next one
came on time. A frame is complete if it reached slot 7 after its start with no IQ soft reset in between. A frame
start that ends an incomplete frame counts as missing, even when it is on time. A missing or late frame start
discards the frame before it and the frame after it, so only complete frames reach the adaptive state and the
results. A frame cut short by a stopped ``iq_clk`` or an IQ soft reset is therefore never processed, even when the
next marker falls on the old frame grid. A single missing frame start raises no alarm and leaves ``stat_lock``
high. The output frame that follows it still carries the results of the last frame processed before it, two
frames before the missing start, the next two output frames have ``out_valid`` low, and results resume at the same
latency. The chip keeps its adaptive state across a relock, but no result is marked valid until the results of
the new lock frame are output, and the latency after a relock equals the latency before it.

Output frame
------------

An output frame is 30 ``out_clk`` cycles, one sample period. Data change after the rising edge of ``out_clk`` and
are valid at least 26 ns before the next rising edge, where the DSP captures them. ``out_frame`` is high in slot 0.
``out_valid`` is high in slots 0 to 15 of a frame that carries results and low in every other slot.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Slot
     - ``out_d[15:0]``
   * - 2s (s = 0 to 7)
     - MPX word of stream s, 16-bit two's complement
   * - 2s + 1
     - multipath quality word of stream s, unsigned, lower is better
   * - 16 to 29
     - 0

To limit simultaneous switching, the output bits change in three groups on the three core cycles after the
core edge that raises ``out_clk``: ``out_frame``, ``out_valid`` and ``out_d[3:0]`` first, then ``out_d[9:4]``,
then ``out_d[15:10]``. At most six data pads switch on one core edge, and none with ``out_clk``. Every bit is
therefore held for at least one core cycle (7.2 ns) after the ``out_clk`` rising edge leaves the chip, and is
valid for at least five core cycles before the next one.

``out_clk`` never has a high or low phase shorter than four core cycles. At each lock and when a clear pass begins
(after a reset or a BIST run), the chip aligns ``out_clk`` to the new output frame by stretching one low phase by
up to seven core cycles, always with ``out_valid`` low.

Latency from the ``iq_clk`` rising edge that launches slot 0 of an input frame at the west pads to the ``out_clk``
rising edge that ends output slot 0 of its results at the east pads is constant for a given lock. Its value in
core cycles is given in the sequencer section of the specification and is at most 960.

Register ring
-------------

The ring is a serial port clocked by ``ring_clk``. A transaction is 24 bits, sent MSB first on ``ring_di`` while
``ring_sel`` is high, each bit sampled on a rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Meaning
   * - 23
     - 1 for a write, 0 for a read
   * - 22 to 16
     - register address
   * - 15 to 0
     - write data; ignored in a read

In a read, the chip drives the register's value on ``ring_do``, MSB first, from the rising edge that samples
address bit 16 to the last rising edge of the transaction. ``ring_do`` is low at all other times. A write takes
effect at the 24th rising edge. A transaction starts at the first rising edge at which ``ring_sel`` is high after
it was low. If ``ring_sel`` falls before the 24th bit, the transaction is dropped and nothing is written.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Register
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - ro
     - 0x4D50
   * - 0x01
     - ``CONTROL``
     - rw
     - bit 0 core soft reset, bit 1 IQ soft reset, bit 2 BIST start (write 1, reads 0), bit 3 alarm clear
       (write 1, reads 0)
   * - 0x02
     - ``STATUS``
     - ro
     - bit 0 lock, bit 1 alarm, bit 2 BIST busy, bit 3 BIST done, bit 4 BIST fail, bit 5 BIST ran without the
       input buffer because ``iq_clk`` was stopped. Bits 2 to 5 read 0 after reset.
   * - 0x03
     - ``FRAME_CYCLES``
     - ro
     - bits 7 to 0, the latest core cycle of a sample period in which a result was written, highest since reset
   * - 0x04
     - ``BIST_MAP``
     - ro
     - one bit per memory that failed in the last run: lane k's R, E and L banks at bits 3k, 3k+1 and 3k+2, then
       the input buffer and the output buffer. 0 after reset and during a run.
   * - 0x05
     - ``RELOCK_COUNT``
     - ro
     - number of relocks since reset, saturating at 0xFFFF

Reads of unmapped addresses return 0 and writes to them are ignored. Unused bits read 0.

Read-only registers are a snapshot of the core's state, which the ring refreshes every three ``ring_clk`` cycles,
so a read returns core state three to six ``ring_clk`` cycles old. A read returns one whole snapshot, never a mix
of two. A written ``CONTROL`` value reaches the core within three ``ring_clk`` cycles and three core cycles of the
24th edge.

Memory BIST
-----------

A BIST run is requested by writing 1 to ``CONTROL`` bit 2 or by a rising edge on ``test_mbist``. The chip takes
the request at the next sample-period boundary while locked, and at once while not locked. From the take no
output frame carries results (``out_valid`` low), and the IQ port stops storing input frames within three
``iq_clk`` cycles. The chip then hands the memories over, and the run begins at most about 80 core cycles after
the take, when ``STATUS`` bit 2 rises and ``test_done`` falls. At the end ``test_done`` rises, ``test_fail`` and
``STATUS`` bit 4 give the result, and ``BIST_MAP`` names the failing memories. The chip then clears its adaptive
state, as after a reset, and relocks. If ``iq_clk`` is stopped the input buffer cannot be handed over. The run
then tests the other memories and ends with ``test_fail`` high and ``STATUS`` bit 5 set. If ``iq_clk`` stops or
starts, or the IQ soft reset changes, while the hold waits for its acknowledge (up to 64 core cycles after the
take), the run may include the input buffer or leave it out.

The BIST results read as below. A reset is ``rst_n`` or a core soft reset (``CONTROL`` bit 0), and each clears
the result of the last run. The first run after a reset reports its result exactly as any later run does. A reset
during a run ends it without a result, and every memory still sees its MEN pins low for at least three core cycles
on each side of its ``BIST_EN`` change. An IQ soft reset during a run does not end it, and the run reports its
result.

.. list-table::
   :header-rows: 1
   :widths: 22 11 17 30 20

   * - When
     - ``test_done``
     - ``test_fail``
     - ``STATUS`` bits 2 to 5
     - ``BIST_MAP``
   * - after reset, before any run has finished
     - 0
     - 0
     - all 0
     - 0
   * - during a run
     - 0
     - 0
     - bit 2 (busy) 1, bits 3 to 5 0
     - 0
   * - after a run, the first after reset included
     - 1
     - 1 if a memory failed or the input buffer was left out
     - bit 2 0, bit 3 (done) 1, bit 4 equal to ``test_fail``, bit 5 1 if the input buffer was left out
     - the memories that failed in that run

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - everything, the ring included
     - 500 ns
   * - ``CONTROL`` bit 0
     - the datapath, the sequencer and the output port; the adaptive state is cleared again when it ends
     - one ring write to set it and one to clear it, so at least 24 ``ring_clk`` cycles
   * - ``CONTROL`` bit 1
     - the IQ port; the sequencer sees frame starts stop and relocks afterwards
     - 40 ``ring_clk`` cycles (4 us), longer than two sample periods, so that the sequencer always relocks

While a reset is active the logic behind it takes no transfer. The IQ port stores no sample while it is in reset.
When the core enters reset the output slot on the pads completes, so that the DSP's 26 ns budget holds, and
``out_valid`` is low from the next slot until results follow the next lock. ``out_clk`` keeps running through a
core soft reset and no phase is shortened, and the ring ignores ``ring_sel`` while
``rst_n`` is low. The ring's reset is released through a two-stage synchronizer and a transaction needs one low sample of
``ring_sel`` first, so the first ring transaction may start at the fourth ``ring_clk`` rising edge after ``rst_n``
rises, with ``ring_sel`` low at the third.
After the core leaves reset it runs one clear sample period, so the first lock can only come after it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A ring read of a status register while the core updates it
     - The read returns the snapshot taken before or after the update, whole.
   * - Two writes of ``CONTROL`` within one ring refresh
     - Both reach the core in order of writing if the refresh separates them, otherwise the core sees the last
       value. A BIST start or an alarm clear is not lost, and two of them before the core acts are one action,
       except while ``CONTROL`` bit 0 holds the core in reset, when both are dropped.
   * - A BIST request from the ring and from ``test_mbist`` together
     - One BIST run.
   * - A BIST request while a run is in progress
     - Ignored.
   * - A BIST request in mid-traffic
     - Taken at the next sample-period boundary. The frame in progress gives no valid result.
   * - A core soft reset during a ring transaction
     - The transaction completes, because the ring is reset only by ``rst_n``. Status reads then show the
       core's reset state.
   * - ``rst_n`` during a ring transaction
     - The transaction is dropped. A new one starts after ``ring_sel`` has been low.
   * - An alarm and an alarm clear that reach the core in the same cycle
     - The alarm wins and stays set. An alarm raised earlier is cleared by the clear.
