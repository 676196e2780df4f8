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

- In ``test=tones`` the bench makes its own input instead of reading the case file. Every stream carries a phasor
  of modulus 0.5, which holds the CM error near zero, so the output follows the input. The phase steps by 84 to
  90 degrees a frame, four frames one way and four the other. The MPX word is then set by the phase step alone
  and reaches both saturation bounds and the values just inside them. The bench model gives the expected words.
- The nine gates of the stagger delay line are simulated with their slow-corner delay of 0.66 ns
  (``tb/sg13g2_dlygate4sd3_1.v``, loaded as a simulation model). Outside shift mode no group clock passes the
  line. A group that takes it by mistake arrives about 2 ns late for each step, and the functional runs fail.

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
       after a clear; in ``test=tones`` against the bench model alone, and at least one MPX word must lie on a
       saturation bound and others less than 256 inside each bound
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
     - ``out_frame``, ``out_valid`` and ``out_d[3:0]`` change only on the core edge after the one that raises
       ``out_clk``, ``out_d[9:4]`` one core cycle later, ``out_d[15:10]`` two cycles later
   * - status pads
     - ``stat_alarm`` rises only where a run expects it, ``stat_lock`` stays high in steady traffic,
       ``out_valid`` never rises while ``stat_lock`` is low
   * - ring
     - ``ring_do`` low outside the data bits of a read, register values as in the register map
   * - BIST
     - ``out_valid`` low during the run, ``test_done`` and ``test_fail`` and ``STATUS`` as specified, a clear start
       afterwards
   * - SRAM enables
     - at every macro, each MEN low at the last edge of its clock before a ``BIST_EN`` change and at the first
       edge after it, both BIST MEN low at the last three and the first three edges of their BIST clock, and the
       functional MEN pins low at every edge while ``BIST_EN`` is high; checked by the
       bench's SRAM model at the macro pins (``tb/sram_2p_checked.v``), which the bench cannot see otherwise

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
   * - ``+test=tones``
     - ten frames from a clear start with phasors stepping by nearly a quarter turn, which drive the MPX word
       onto its saturation bounds and just inside them
     -
   * - ``+test=iqgap``
     - ``iq_clk`` stopped after slot 2 for 13 sample periods and after slot 6 for 9, each time with the next
       marker on the old frame grid: the cut frame gives no valid output, no alarm rises, and every later result
       equals the model's run without the cut frame; then a stop of 31 periods after slot 4: the alarm, the lock
       at the next frame start after it, and the first valid output from that lock frame
     - S2
   * - ``+test=bistreset``
     - ``rst_n`` of 500 ns and a core soft reset of 40 core cycles, each 400 core cycles into a March run, with the
       wrapper assertions and the SRAM model judging the macro pins: the run ends without a result and the chip
       relocks from a clear start; three IQ soft resets inside a run that includes the input buffer, released
       2.5, 1.5 and 3.5 ``iq_clk`` periods before a marker: no write reaches the buffer, and the run passes with
       the buffer included
     - R6


Stagger bench
-------------

``mpc_tb`` keeps the test pads low, so the second chip bench ``mpc_stagger_tb`` (``tb/mpc_stagger_tb.sv``, an
extra bench of the sign-off configuration, run ``+test=stagger``) enters test mode from the pads and checks the
four group clocks. It runs ``clk`` at the 40 ns test clock whatever ``+period_ns`` says, because group 3's stagger
of about 6 ns must stay inside the high phase to be told apart. No pad shows a group clock on the RTL, so the
bench hands the expected state to the clock mux model ``tb/sg13g2_mux2_2.v`` through the package
``mpc_clock_check``, and the model checks the four ``gen_group[g].u_stagger_mux`` instances at every rising edge
of their output:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Rule at each group clock edge
   * - aligned
     - select 0, edge with the ``clk`` edge (functional mode after reset, capture, and functional mode again)
   * - shift
     - select 1, edge g steps of 1.98 ns after the ``clk`` edge, within a quarter step
       (``tb/sg13g2_dlygate4sd3_1.v`` gives each gate 0.66 ns)

The run holds functional mode for 4 cycles, capture for 2, then three shifts of 8 cycles with captures between
them, in which ``test_se`` changes 10, 1 and 19 ns after the rising edge, and functional mode again. The expected
state changes 30 ns after the edge at which the pads change, after the stagger select register has taken
``test_se`` at group 3's falling edge. The run fails unless all 160 edges (40 per group) were checked and none was
wrong. In sign-off's mutants run it catches ``stagger_select`` stuck at 0 (select 0 at the first shift edge) and
the inverted input of the second stagger step (group 2 rising 23.96 ns after ``clk``), as the table of survivors
below gives.

Lane recurrence
---------------

The lane unit test (``tests/unit/lane``, ``make test``) measures the recurrence that the specification bounds at
14 cycles. For every stage update it notes the last cycle before the slot's next issue in which each slot register
(f, b, y and g) showed a new value, and counts from the issue to the cycle after it, which is the first issue
cycle that could read the value. The test prints the largest count of each value and ``FIGURE
recurrence_cycles``, and fails above 14 cycles or a bound given by ``+recurrence_limit``. On the working tree of
commit de41e2b with this change, at two, three and four lanes over 114,240 stage updates each:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Value
     - Cycles
     - Stage table
   * - b
     - 10
     - b1 in the slot after 8
   * - y
     - 12
     - y1 after 10
   * - f
     - 13
     - f1 after 11
   * - g
     - 14
     - ``g1`` written in 12, ready in 13

The recurrence is therefore 14 cycles, set by the conversion factor. A run bounded at 13 cycles must fail, and
does. The test counts only values that change, so a stage that leaves g as it was does not add a sample for g.

Netlist simulations
-------------------

Scan flush
~~~~~~~~~~

``scripts/scan_flush.py`` simulates the netlist in shift mode with Icarus and flushes all sixteen chains. It reads
the chain listing that the flow writes when it stitches the chains (``scan_chains.txt``). The kit's cell models
are used with their specify blocks taken out, which Icarus cannot read. Flops and latches change their outputs
0.1 ns after the clock, so that the zero-delay clock tree cannot race the data behind it. The cells of the stagger
delay lines get 0.67 ns each, so a step of three cells is about 2 ns. Every other cell, the delay cells that
balance the group trees included, has no delay.

The bench drives ``clk`` at 40 ns with ``test_mode`` and ``test_se`` high. Scan-in changes 10 ns after the
rising edge of ``clk`` and scan-out is strobed at 30 ns, inside the tester budgets of the test constraints. Every
other input pad (``rst_n``, ``iq_clk``, ``iq_frame``, ``iq_valid``, ``ring_clk``, ``ring_sel``, ``ring_di``,
``test_mbist``) takes a random value at a random time in every cycle. A run has:

- a first load of random data, 32 shifts longer than the longest chain;
- four captures, in each of which ``test_se`` falls and rises again one cycle later inside the high phase of
  ``clk`` (5 and 1 ns, 1 and 5 ns, 19 and 19 ns, 0 and 0 ns after the rising edge), with eight shifts between
  them. In the last one ``test_se`` falls together with the last shift edge at the pad and rises together with
  the capture edge, while groups 1 to 3 still have their own edge ahead (review finding S1);
- a last load as long as the first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - shift depth
     - in the first and the last load, ``out_d[c]`` shows the data driven on ``iq_d[c]`` as many cycles before
       as chain c has flops in the listing, or one cycle fewer for a chain whose first flop takes the falling
       edge, since that flop takes scan-in in the cycle that drives it; lockup latches add no cycle
   * - shift edges
     - the four group multiplexers and the clock pins of the first and last flop of every chain see exactly one
       rising edge in every cycle, with the scan enable high at every shift edge and low at the capture edge
   * - stagger
     - in shift cycles each group multiplexer gives its edge at least 1 ns after the group before, and in
       capture cycles all four give it at the same time

The script prints each chain's expected and measured depth and ends with ``SCAN FLUSH PASS`` or
``SCAN FLUSH FAIL``. It exits non-zero on a failure and on anything that cannot run. With ``--expect-fail`` it
simulates three broken copies of the netlist, two at a time, and passes only if each fails in its own way:

- one flop of chain 9 is left out of the scan path, so chain 9 alone is one cycle short;
- the group multiplexers are selected by the ``test_se`` pad without the stagger select register, so a rise of
  ``test_se`` 1 ns after the clock edge gives groups 1 to 3 a second edge in that cycle (review finding R9).
  The data check cannot see this, because the extra edge only moves captured data. The edge count sees it.
- every scan enable and clock-gate test enable follows the ``test_se`` pad, while the group multiplexers keep the
  stagger select register (review finding S1). The scan enable is then low at the last shift edge of every
  chain in groups 1 to 3 before the last capture, and the case passes only if all twelve chains show it.

Chain 0 starts with the 18 falling-edge I registers of the IQ port, so it shifts one cycle fewer than it has
flops. Test patterns must count its depth so.

Reset check
~~~~~~~~~~~

``scripts/xcheck.py`` is a four-state Icarus run of the netlist with the same cell models. It runs past a first
memory BIST run; release 1.0's form (commit 1353ce6) stops after the first 1,500 cycles and requests no BIST run. ``clk`` runs at
7.2338 ns, ``iq_clk`` at fifteen core cycles with random input frames, and ``ring_clk`` at 100 ns with
``ring_sel`` low until the ring reads start. The test pads are low apart from the BIST request. ``rst_n`` is held
low for the minimum length in the reset table of the interface note, which the script reads from that table,
and is then released. The run reaches lock and valid output frames within 1,500 core cycles. The bench then
reads ``STATUS`` over the register ring back to back, and after the first read it requests a memory BIST run
with a rising edge on ``test_mbist``. The request comes from the pad, so that the ring carries the ``STATUS``
reads alone. The locked chip starts the run at the next sample-period boundary. The bench watches until 1,500
cycles after ``test_done`` rises, past the relock and the first valid output frame after the run, and then
reads ``BIST_MAP``. The whole run is about 9,100 core cycles.

Every output is sampled in the middle of each core cycle from the release to the end. The control outputs
(``out_clk``, ``out_frame``, ``out_valid``, ``stat_lock``, ``stat_alarm``, ``ring_do``, ``test_done``,
``test_fail``) must be 0 or 1 in every sample. The interface note gives ``out_d`` a value in every slot, 0 where
no result is carried, so ``out_d`` must be known in every sample too. The check thus covers real results and
idle slots, the BIST hand-over while locked, the run and the relock. Every bit of every ``STATUS`` read must be
known. The run must also end as on a clean chip. ``test_done`` rises once, at least 5,154 cycles after the
request, and stays high, ``test_fail`` stays 0, ``STATUS`` reads busy and then done with bits 2, 4 and 5 clear,
``BIST_MAP`` reads 0, and the chip relocks and sends a valid frame again.

The script ends with ``XCHECK PASS`` or ``XCHECK FAIL``. The release 1.0 netlist fails it, since its first BIST
run leaves the fail flags unknown (Memory BIST over the register ring on run 10's netlist, section Four-state
simulation). With ``--expect-fail`` it removes the reset of the output divider's phase register in a copy of the
netlist. ``out_clk``, ``out_frame``, ``out_valid`` and ``out_d`` then stay unknown, and the check fails.

Results
~~~~~~~

The placed netlist of commit 7816ce8, written from ``3_place.odb``, with that run's chain listing:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Run
     - Result
     - Figures
   * - ``scan_flush.py``
     - PASS
     - chains of 564 to 581 flops; depths 563 (chain 0, first flop on the falling edge) to 581, equal in both
       loads; one edge per cycle at all 36 pins; shift edges at 0, 2.01, 4.02 and 6.03 ns, capture at 0 ns;
       1,251 cycles in 3 minutes
   * - ``scan_flush.py --expect-fail``
     - both fail
     - chain 9 alone measured 580 against 581; groups 1 to 3 with two edges in capture cycle 617
   * - ``xcheck.py``
     - PASS
     - no unknown output in 1,500 cycles; lock at cycle 430, first valid frame at 916; 1.5 minutes
   * - ``xcheck.py --expect-fail``
     - fails
     - ``out_clk`` and ``out_frame`` unknown for 1,497 cycles, ``out_valid`` and ``out_d`` for 588

Run 10's ECO netlist (``eco/6_final.v`` with that variant's chain listing), with the fourth capture, on the
working tree of commit de41e2b with this change:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Run
     - Result
     - Figures
   * - ``scan_flush.py``
     - PASS
     - chains of 564 to 581 flops; depths 563 (chain 0) to 581, equal in both loads; one edge per cycle at all
       36 pins, the scan enable high at every shift edge and low at the four capture edges; shift edges at 0,
       2.01, 4.02 and 6.03 ns, capture at 0 ns; 1,261 cycles, 98 s of simulation
   * - ``scan_flush.py --expect-fail``
     - all three fail
     - chain 9 alone measured 580 against 581; groups 1 to 3 with two edges in capture cycle 617; with the
       enables on the pad, the enable low at the last shift edge before the fourth capture (cycle 646) at every
       chain of groups 1 to 3, while every chain still shifts to its full depth

The third case shows why the enable is watched at the flops as well as the data. Its loads pass, and only the
enable at the last shift edge tells it apart.

Run 12's ECO netlist (``eco/6_final.v`` of ``build/runB``, MD5 7cd62a7f8da03c38ef8ecd3c774408a7, after the
net names were made apart from the cell names), on the working tree of commit 0432701: ``scan_flush.py`` passes,
all 16 chains of 564 to 581 flops at their full depth, shift edges at 0, 2.01, 4.02 and 6.03 ns and capture at
0 ns, 1,261 cycles in 84 s of simulation; ``--expect-fail`` sees all three broken copies fail; ``xcheck.py``
passes with no unknown output in 1,500 cycles, and its negative case fails with ``out_clk`` unknown. Before the
rename, Icarus refused the same netlist, since 485 hold cells' nets carried their cells' names.

Neither simulates clock tree, wire or gate delays. Hold between groups, at the lockup latches and at the scan-out
pads is left to static timing in the shift mode. Shift edges are counted at 36 clock pins, not at every flop, and
captured values are not compared with a reference. The reset check is one run from an unknown start at one
``iq_clk`` phase.

Shift workload
~~~~~~~~~~~~~~

The shift bench ``mpc_shift_tb`` gives the activity of a random-fill scan shift, from which sign-off takes
power and IR in shift mode. It belongs to the second sign-off configuration ``mpc-shift``, whose design file
``design-shift.json`` states ``clk`` at the 40 ns of the test clock and has one run, ``+test=shift``.

- ``rst_n`` is held low for 500 ns in functional mode. Then ``test_mode`` rises, and ``test_se`` two cycles
  later. Both stay high to the end of the run.
- 10 ns after every rising ``clk`` edge, ``iq_d[15:0]`` takes a fresh random bit for each of the 16 chains, and
  ``iq_frame``, ``iq_valid``, ``ring_sel``, ``ring_di`` and ``test_mbist`` take random values.
- Four loads of 640 shifts are applied. One load covers the longest chain with its lockup latches.
- ``iq_clk`` and ``ring_clk`` run at their own periods. Test mode does not select them.
- The run prints ``FIGURE shift_start_ns`` and ``FIGURE shift_end_ns``. The power window of ``mpc-shift`` lies
  between them, so the reset and the entry into shift mode are left out.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - output timing
     - from the first shift on, every output pad changes only at a rising or falling ``clk`` edge; the runs
       have no cell delays, so a change at another time comes from a path from an input pad to an output pad
   * - random fill
     - every chain receives between 45% and 55% ones, so that the power figure stands for a random fill

Chain contents are not checked here. On RTL the chains do not exist and ``out_d`` reads 0 in test mode. The
scan flush checks every chain on the netlist. The output timing check was seen to fail on a copy of
``mpc_chip`` whose scan-out multiplexers pass ``iq_d`` straight to ``out_d``.

``mpc-shift`` shares files, corners, macros and modes with ``mpc``, and both must be changed together. We run
only its power and IR checks::

   signoff run signoff/mpc-shift.toml --only power,ir -j 4 --out build/signoff/mpc-shift

Current density
~~~~~~~~~~~~~~~

``scripts/current_density.py`` holds every segment and via of the supply grid to 70% of the DC limit in the
technology LEF. It reads the ``NET.current.csv`` files that the IR check writes, in amperes, and lists the
supply shapes of the routed database through OpenROAD. A segment's current is divided by the width of its shape
across the segment, in mA per um. A via's current, summed over the solver's rows that join it, is divided by
its number of cuts. The LEF's single-value ``DCCURRENTDENSITY AVERAGE`` form is read, in mA per um for routing
layers and in mA per cut for cut layers.

The solver joins every standard cell to the grid at one node of its supply pin, so a cell's whole current
appears in one finger of the pin. These connections are counted but not judged, since a cell's own metal is
covered by its library. Rails, straps, vias, macro pins and pad pins are judged.

A missing file, an unknown layer, a line that cannot be read, a header other than the solver's, or a row that
lies on no shape of the database fails the check. The script prints the worst item of every net and layer, the
ten worst items overall, and ``CURRENT DENSITY PASS`` or ``FAIL``::

   python3 scripts/current_density.py --ir build/signoff/mpc/ir \
       --db build/flow/results/ihp-sg13g2/mpc_chip/base/6_final.odb --work build/current_density/mpc
   python3 scripts/current_density.py --ir build/signoff/mpc-shift/ir \
       --db build/flow/results/ihp-sg13g2/mpc_chip/base/6_final.odb --work build/current_density/mpc-shift

``--self-test`` runs the cases in ``tests/current_density/`` on the small grid of ``grid.def``. The case
``pass_grid`` must pass. The others must fail: a segment and a via above the limit, an unknown layer, a short
line, a segment off the grid, and a folder without a current file.

Not covered
-----------

- The SRAM model checks the functional MEN at one port clock edge on each side of a ``BIST_EN`` change, as the
  macro asks, and the BIST MEN at three. The sequencer's 16 quiet cycles before the run and after it are not
  checked at the pins, only the assertions in ``mpc_sram_2p`` check two cycles on each side, and sign-off's
  mutants run leaves those assertions out.
- The SRAM model reads the macro's pins alone. It cannot tell a functional read that the specification schedules
  from one it does not, so an extra port A read in mid-traffic (outside BIST) is caught only where its data reach
  a result.
- A fault in the March test itself is not injected, so a failing macro and ``BIST_MAP`` bits other than the
  input buffer's are only checked at zero.
- The soft resets act through the ring handshake, so the bench cannot place them in a chosen core cycle of the
  toggle synchronization. Only ``rst_n`` is swept cycle by cycle.
- Scan chains are not on the RTL, and ``out_d`` reads the tied-off scan output in test mode. The stagger bench
  checks the group clocks in shift and capture through the clock mux model, and only the scan flush on the
  netlist checks the chains. The stagger bench takes the group from the instance name, so on a netlist that
  renames the multiplexers it checks no edge and fails on its edge count.
- The stagger bench checks the group clocks at the model's 0.66 ns gate delay, one step of 1.98 ns. Step lengths
  at the corners are left to static timing in the shift mode.
- Board timing is modelled at the extreme delays only. Output timing against the 26 ns budget is left to static
  timing.

Mutant survivors
----------------

The last CI run on commit a097b00 left four survivors of sign-off's mutants item. All four are caught on the
working tree of commit de41e2b with the changes below (``signoff run signoff/mpc.toml --only
lock,design,bench,coverage,mutants -j 2``). Every one of the 30 drawn mutants and the 20 control mutants is then
caught, besides four that sign-off proved equivalent and replaced. At a release the extra bench does not count,
and ``mpc_tb`` alone catches 28 of the 30 (93.3%), which still meets the bar of 26.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Mutant
     - Effect
     - Caught by
   * - 15, the input of the second stagger step inverted
     - groups 2 and 3 in antiphase in shift mode
     - ``test=stagger`` of ``mpc_stagger_tb``
   * - 17, ``stagger_select`` stuck at 0
     - no stagger in shift mode
     - ``test=stagger`` of ``mpc_stagger_tb``
   * - 96, lane 1 ``energy_read`` stuck at 1
     - E bank port A enabled in every cycle, BIST included
     - ``test=bist``, SRAM model
   * - 101, output buffer ``read_en`` stuck at 1
     - output buffer port A enabled in every cycle, BIST included
     - ``test=bist``, SRAM model

The check that commit 9f03798 added to the SRAM model never fired under Verilator. It set a flag in an
``always @(A_BIST_EN or B_BIST_EN)`` block with a plain sensitivity list and cleared it in the port clock
processes, and the port clock processes never saw it set. Verilator probably took the block for combinational
logic. With a ``$display`` added to that block, the same mutant runs failed. The model now compares ``BIST_EN`` with its own copy taken at
each edge of the port clock, in one clocked process per port.
