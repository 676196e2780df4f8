Ports and register ring
-----------------------

Three units face the board: the IQ port on the west edge (``mpc_iq_port``), the output port on the east edge
(``mpc_out_port``) and the register ring on the north edge (``mpc_ring``). Each holds the registers next to its
pads and owns one side of a clock crossing into ``core_clk``. What the board sees at the pads is in the interface
note. This section gives the logic behind it and the outcome wherever two requests meet.

IQ port
~~~~~~~

DDR capture
^^^^^^^^^^^

The tuner launches I, ``iq_frame`` and ``iq_valid`` with the rising edge of ``iq_clk`` and Q with the falling
edge, each 2 to 24 ns after its edge, in a half period of 54.25 ns. A value launched on one edge is therefore
stable around the opposite edge, so we capture on that edge:

- I, ``iq_frame`` and ``iq_valid`` are captured by falling-edge flops, at the falling edge after their launch.
- Q is captured by the rising edge that ends the slot, directly into the write data register together with the
  I half, so the word ``{I, Q}`` of a slot is complete at that edge.

This leaves about 30 ns of setup and 2 ns of hold at each capture, less the insertion delay of the ``iq_clk``
tree, which the constraints hold. A rising-edge capture of I would take the previous slot's Q, and static timing
would not see it, so the unit tests drive the pads at both ends of the budget and with the bus unknown between
2 and 24 ns.

Input frame
^^^^^^^^^^^

A slot counter on ``iq_clk`` follows the frame. It waits after reset until it has captured a frame marker, then
counts slots 0 to 15 and restarts at 0 on every marker. A missing marker is therefore harmless, and a marker in
an unexpected slot restarts the frame there. A word is written only if ``iq_valid`` was high in its slot and the
slot is 0 to 7. Words of slots 8 to 15 and of slots with ``iq_valid`` low are dropped, and the buffer keeps the
word that it had at that address.

The frame toggle changes on the rising edge that completes slot 0 if the frame that ends reached slot 7 after its
own start with no IQ soft reset in between, or if the new frame is the first since the pad reset. Its new value is
the parity of the frame that begins. Otherwise the count restarts and the toggle keeps its value, so the new frame
overwrites the half of the cut one and the sequencer sees a missing change. The word of slot t goes to input buffer address ``{4'b0, parity, t[2:0]}``. With R(t) the rising
edge that begins slot t:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Action
   * - R(t) + 2 to 24 ns
     - I, ``iq_frame`` and ``iq_valid`` of slot t at the pads
   * - falling edge in slot t
     - I, ``iq_frame`` and ``iq_valid`` captured
   * - R(t+1)
     - Q captured; slot count, frame toggle and write address, data and enable registered
   * - R(t+2)
     - word written into the input buffer through port A

Slot 7 is therefore in the buffer at R(9). The toggle reaches the sequencer through a two-flop synchronizer on
``core_clk`` (``u_toggle_sync``), and the sequencer reads the frame of the other parity. Port B of the input
buffer is read by the sequencer without any register in the port, so the data of an address presented in cycle
c is on ``rd_data`` in cycle c+2.

Hold for BIST
^^^^^^^^^^^^^

The sequencer asks the port to stop writing with the level ``hold_req``. It enters ``iq_clk`` through a
synchronizer, and from then on no write enable is registered. The acknowledge is registered on ``iq_clk`` once
the hold is in and the write enable register is low, so the macro has seen MEN low on at least one ``iq_clk``
edge before the acknowledge rises. It returns to ``core_clk`` through a synchronizer as ``hold_ack``. When
``hold_req`` falls, writes resume at the next valid slot and the acknowledge falls with the hold. The frame toggle
keeps running during a hold.

Only the pad reset clears the hold synchronizer and the acknowledge. An IQ soft reset therefore leaves a hold in
place, and the port writes again only when ``hold_req`` falls. A core reset drops ``hold_req`` at once, but the
hold stays in the port for at least one more ``iq_clk`` cycle, after the input buffer's ``BIST_EN`` has fallen.

Output port
~~~~~~~~~~~

Output frame
^^^^^^^^^^^^

The output buffer is written through port B by the CM unit and read through port A by the serializer. Both ports
and the serializer run on ``core_clk``. A divider counts eight phases, ``out_clk`` is high in phases 0 to 3 and
low in phases 4 to 7, and it leaves a register of its own so that the forwarded clock is a plain register
output.

The sequencer marks each period with a one-cycle ``frame_start`` and gives with it ``frame_valid`` and
``read_parity``. The port latches both for the whole output frame. With frame_start high in cycle c and the
divider aligned, which means phase 3 in cycle c:

- the word of stream s is read from address ``{4'b0, read_parity, s}`` in cycle c + 1 + 16s, and it is held in a
  register for the MPX slot and the quality slot that follow,
- ``out_clk`` rises for slot 0 on the core edge that ends cycle c + 4, and every following slot starts eight
  cycles after the last,
- each slot is launched in three groups: ``out_frame``, ``out_valid`` and ``out_d[3:0]`` on the core edge after
  the one that raises ``out_clk``, ``out_d[9:4]`` one core cycle later and ``out_d[15:10]`` two cycles later.

When ``frame_valid`` is low the frame is sent with ``out_valid`` low and zeros in every slot, and no word is
read. ``out_frame`` marks slot 0 of every frame, valid or not.

out_clk alignment
^^^^^^^^^^^^^^^^^

A high phase is always four core cycles and a low phase never shorter than four. A ``frame_start`` that finds
the divider in a phase d other than 3 starts an alignment. The port loads ``d - 3`` modulo 8 into a stretch
count and holds the next phase 7 for that many extra cycles, so exactly one low phase grows to between 5 and 11
cycles. The period is 240 cycles, a multiple of eight, so the next ``frame_start`` finds phase 3. The frame
announced by the misaligned ``frame_start`` carries no results. Its slots follow the old slot count, so one
frame before the next ``frame_start`` may end early, with ``out_valid`` low. The sequencer holds ``frame_valid`` low for at least one period after every lock, so an
alignment never falls on valid data.

Register ring
~~~~~~~~~~~~~

Serial protocol
^^^^^^^^^^^^^^^

The ring logic runs on ``ring_clk``. A transaction starts on the first rising edge at which ``ring_sel`` is high
after a rising edge at which it was low. The ring then takes one bit on each of 24 edges, numbered 1 to 24 from
the start:

- edges 1 to 8 take the write bit and the address,
- for a read, edge 8 also loads the addressed register and launches its bit 15 on ``ring_do``, and edges 9 to 23
  launch bits 14 to 0, so that the board samples bit 15 to bit 0 on edges 9 to 24,
- edge 24 takes data bit 0, executes a write and returns ``ring_do`` to 0.

If ``ring_sel`` is low at any edge before the 24th, the transaction is dropped without any effect and
``ring_do`` returns to 0 at that edge. A select held high past edge 24 starts nothing until it has been low on a
rising edge. The register word is loaded whole at edge 8, so a read never mixes two values of one register.

Registers
^^^^^^^^^

``CONTROL`` bits 0 and 1 are ring registers, and the soft reset levels are their outputs. Bits 2 and 3 set
pending flags and read back as 0. The read-only registers come from a status snapshot in the ring domain.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Address
     - Register
     - Source
   * - 0x00
     - ``ID``
     - constant 0x4D50
   * - 0x01
     - ``CONTROL``
     - bits 1 and 0 from ring registers, other bits 0
   * - 0x02
     - ``STATUS``
     - snapshot of ``stat_lock``, ``stat_alarm``, ``bist_busy``, ``bist_done``, ``bist_fail`` and ``bist_no_iq``
       in bits 0 to 5
   * - 0x03
     - ``FRAME_CYCLES``
     - snapshot of ``frame_cycles``
   * - 0x04
     - ``BIST_MAP``
     - snapshot of ``bist_map``
   * - 0x05
     - ``RELOCK_COUNT``
     - snapshot of ``relock_count``

Core handshake
^^^^^^^^^^^^^^

One request and acknowledge toggle pair runs without pause and carries data both ways:

#. On a ring edge where the synchronized acknowledge equals the request, the ring copies the core's held status
   word into the snapshot, moves the pending control flags into a held pulse word, clears them and inverts the
   request.
#. The request reaches ``core_clk`` through a synchronizer. In the cycle in which the core sees it change, it
   loads the status word from its inputs, raises ``bist_start_pulse`` or ``alarm_clear_pulse`` for one cycle for
   each flag of the held pulse word, and inverts its acknowledge.
#. The acknowledge returns to ``ring_clk`` through a synchronizer, and the loop repeats.

Each held word changes only on the edge that inverts its own toggle and is taken at least two cycles of the
receiving clock later, so it is stable when taken. With ``core_clk`` running the loop takes three ``ring_clk``
cycles. A read therefore returns core state that is three to six ring cycles old, and a control flag written at
edge 24 reaches the core within three ring cycles and three core cycles. If ``core_clk`` stops, the snapshot
stops too and keeps its last value.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Signal
     - Direction
     - Crossing
   * - frame toggle
     - iq to core
     - two-flop synchronizer ``u_toggle_sync``, a single level
   * - ``hold_req``
     - core to iq
     - synchronizer ``u_hold_sync``
   * - hold acknowledge
     - iq to core
     - synchronizer ``u_ack_sync``
   * - samples
     - iq to core
     - inside the input buffer, read more than 100 core cycles after the write
   * - ring request
     - ring to core
     - synchronizer ``u_request_sync``
   * - held pulse word
     - ring to core
     - two bits, held while the request is open and taken with it
   * - ring acknowledge
     - core to ring
     - synchronizer ``u_acknowledge_sync``
   * - held status word
     - core to ring
     - 41 bits, held until the next request and taken with the acknowledge
   * - soft reset levels
     - ring to core and iq
     - plain ring registers, synchronized by the reset logic of the receiving domain

Resets
~~~~~~

Control registers have an asynchronous reset and data registers have none. The pad reset reaches each domain
through that domain's reset synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect in the ports and the ring
   * - pad reset
     - clears everything below, the frame toggle, the ``out_clk`` divider and every ring register included. The
       divider restarts at the beginning of a low phase.
   * - core soft reset
     - clears the core-side synchronizers of the IQ port, so the sequencer sees the toggle settle again, and the
       frame state and read enable of the output port. The slot on the output pads is completed, and every
       later slot has ``out_valid`` low until a valid frame is announced. The divider runs on, so ``out_clk``
       keeps its phase. The ring is not affected.
   * - IQ soft reset
     - clears the slot counter and the write registers of the IQ port. Nothing is written while it lasts, and the
       frame toggle and a hold for BIST keep their values. After the release the port waits for the next frame
       marker and stores that frame in full, and its frame start makes no change of the toggle. The output port
       and the ring are not affected.

The IQ soft reset acts in ``iq_clk`` cycles and needs no minimum length of its own. The sequencer sees one
missing toggle for each frame start that falls in the reset and one for the first frame start after it, so every
IQ soft reset in running traffic ends in a relock, as the sequencer section describes.

The ring leaves the pad reset two ``ring_clk`` edges after ``rst_n`` rises, through its reset synchronizer, and
then needs ``ring_sel`` low on one edge. The first transaction can therefore start on the fourth rising edge of
``ring_clk`` after ``rst_n`` rises, with ``ring_sel`` low on the third.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A ring write of ``CONTROL`` bit 2 or 3 on the edge of a snapshot refresh
     - The flag leaves with that refresh.
   * - Two writes of ``CONTROL`` bit 2 (or bit 3) before the next refresh
     - One pulse. Writes separated by a refresh give one pulse each, and the sequencer ignores a BIST start that
       arrives while a run is in progress.
   * - A ring read while the core state changes
     - The read returns one whole snapshot, taken before or after the change.
   * - A BIST start or alarm clear written while ``CONTROL`` bit 0 is set
     - The pulse reaches a sequencer in reset and is lost. The pending flag is not kept.
   * - A core soft reset during a ring transaction
     - The transaction completes. Status reads show the core's reset state from the next refresh on.
   * - A pad reset during a ring transaction
     - The transaction is dropped. The next one starts after ``ring_sel`` has been low on a rising edge.
   * - ``hold_req`` in the cycle of an input buffer write
     - The write completes. The acknowledge follows after the macro has seen MEN low.
   * - ``hold_req`` with ``iq_clk`` stopped
     - No acknowledge. The sequencer times out and runs BIST without the input buffer.
   * - ``hold_req`` during an IQ soft reset
     - The acknowledge follows, since nothing is written during the reset, and the run includes the input buffer.
   * - An IQ soft reset during a BIST run
     - The hold stays in, and nothing is written until ``hold_req`` falls.
   * - An IQ soft reset in mid-frame
     - The rest of that frame is not stored, and the frame is never processed. The buffer keeps the older words at
       those addresses.
   * - A core read and an IQ write of the input buffer
     - They never meet on one address, because the read takes the other parity.
   * - A ``frame_start`` away from phase 3
     - The frame carries no results, and one low phase of ``out_clk`` is lengthened.
   * - A core soft reset while a valid slot is on the output pads
     - The slot is completed with ``out_valid`` high. The next slot has ``out_valid`` low.
   * - An output buffer write and read
     - They never meet on one address, because the CM unit writes the parity of the current period and the
       serializer reads the other.

Unit tests
~~~~~~~~~~

``tests/unit/ports/run.sh`` runs three Icarus testbenches against the kit's SRAM model. Each has one run on a bad
input that must fail.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Testbench
     - Runs
     - Bad input that must fail
   * - ``tb_iq_port``
     - pads switching 2 ns and 24 ns after their edge, and unknown from 2 to 24 ns; frames without a marker; hold
       and release, with the acknowledge only after the macro has seen MEN low; IQ and core soft resets in
       mid-frame; no unknown output after reset
     - pads switching 60 ns after their edge
   * - ``tb_out_port``
     - ``frame_start`` in each of the eight divider phases, phase lengths, group timing, slot contents, a core
       soft reset in a valid slot, a valid ``frame_start`` in the first cycle after the reset
     - one phase forced short
   * - ``tb_ring``
     - reads and writes of every register, unmapped reads and writes, a dropped transaction, a select held past
       24 edges, snapshot refresh and whole reads, control pulses, a pad reset in mid-transaction, a read at the
       earliest edge after the reset
     - one address bit inverted on the line
