Integration notes
=================

Parnaiba-MPC takes eight complex baseband streams from the tuner on its west pads and gives an MPX word and a
quality word per stream and sample on its east pads, to the audio DSP. The register ring, the clock, the reset and
the status pads are on the north side, and test control is on the south side. These notes collect what a board or
system designer needs. The pads, frames and registers are specified in the interface note, and the pinout lists
every pad with its bond pad position, as generated from the routed database.

The figures in these notes come from run 19, the build of release 1.2, and from sign-off's release run on its
final database, which gave SIGNOFF PASS at ``mpc``, unless a figure names another run.

Supplies and power-up
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Supply
     - Pads
     - Nominal
     - Feeds
   * - ``VDD``, ``VSS``
     - five pairs: one each on west, east and south, two on north
     - 1.2 V (1.08 to 1.32 V)
     - the core and the core side of every I/O cell
   * - ``IOVDD``, ``IOVSS``
     - two pairs: north and south, each next to the east corner of its side
     - 3.3 V (3.0 to 3.6 V)
     - the pad ring, the output drivers and the input receivers

The ranges are those of the kit's timing corners, at which the chip is timed. The specification gives no order
between the two supplies. The chip has no power-on reset, so ``rst_n`` must be held low while the supplies come
up, and its minimum low time of 500 ns (interface note, section Resets) counts from the moment both are within
range. The clocks need not run during the reset. A domain whose clock is not running stays in reset after
``rst_n`` rises and leaves it two edges after its clock starts (the specification, section Test control).

Run 19 gives 200.4 mW for the functional workload at the typical corner and 62.7 mW for a random-fill scan shift
at 25 MHz. The specification's first estimate was 40 to 60 mW, so a board sized from that estimate is short of
supply current.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 13 11 22 54

   * - Clock
     - Pad
     - Frequency
     - Relation
   * - ``core_clk``
     - ``clk``
     - 138.24 MHz (7.2338 ns)
     - reference, 240 cycles per sample period
   * - ``iq_clk``
     - ``iq_clk``
     - 9.216 MHz (108.507 ns)
     - exactly ``clk``/15, any phase
   * - ``out_clk``
     - ``out_clk``
     - 17.28 MHz (57.870 ns)
     - output, ``clk``/8, four core cycles high and four low
   * - ``ring_clk``
     - ``ring_clk``
     - 10 MHz (100 ns)
     - asynchronous to every other clock
   * - ``test_clk``
     - ``clk``
     - 25 MHz (40 ns)
     - scan shift and capture only

The board must derive ``clk`` and ``iq_clk`` from one reference, so that 16 ``iq_clk`` cycles always take 240 core
cycles. Their phase is free, and the frame marker may move by one core cycle from frame to frame without any
effect. A frequency error makes the marker drift out of that window, which raises ``stat_alarm`` and relocks
(interface note, section Frame lock).

At each lock and when a clear pass begins (after a reset or a BIST run), ``out_clk`` is aligned to the new output
frame by stretching one low phase by up to seven core cycles, always with ``out_valid`` low. No phase is ever
shorter than four core cycles, so the DSP sees a clock with one long low phase at each of these points, and a BIST
run can give two, one at its clear pass and one at the relock.

In the scan modes ``clk`` carries the test clock, and the IQ and ring domains are clocked from it too, so
``iq_clk`` and ``ring_clk`` are ignored. The constraints take a 50% duty cycle on every input clock and 3% of each
period as setup uncertainty (the specification, section Timing constraints). The jitter of the board's clocks
must fit inside that allowance. The specification gives no duty-cycle tolerance.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - everything, the ring included
     - 500 ns
   * - ``CONTROL`` bit 0
     - the datapath, the sequencer and the output port
     - one ring write to set it and one to clear it (at least 24 ``ring_clk`` cycles)
   * - ``CONTROL`` bit 1
     - the IQ port
     - 40 ``ring_clk`` cycles (4 us)

``rst_n`` asserts at once in every domain and is released through a synchronizer per domain. After it rises:

#. the core leaves reset within two ``core_clk`` cycles and runs one clear sample period (1.74 us);
#. the ring accepts its first transaction at the fourth ``ring_clk`` rising edge, with ``ring_sel`` low at the
   third;
#. the IQ port leaves reset within two ``iq_clk`` cycles and waits for ``iq_frame``;
#. after the clear period the sequencer locks to the next frame marker and raises ``stat_lock``;
#. the first valid output frame carries the lock frame. The ``out_clk`` edge that ends its slot 0 comes 512 + φ
   core cycles after the ``iq_clk`` edge that launched the lock frame's slot 0, where φ (0 to 1 cycle) is the
   phase of ``iq_clk`` to ``clk``. A lock at which the synchronizer takes the frame toggle one edge late adds one
   cycle (the specification, section Sequencer, Latency). Run 19's bench runs on the RTL read 513.

The soft resets can be used alone, in any order, in mid-traffic and during a BIST run. A core soft reset completes
the output slot on the pads, keeps ``out_clk`` running and runs a clear pass when it ends, so the chip relocks. An
IQ soft reset always ends in a relock, and the latency after it equals the latency before it. A core soft reset or
``rst_n`` during a BIST run ends the run without a result, and the chip relocks after the clear pass. An IQ soft
reset lets the run finish. A BIST start or
an alarm clear written while ``CONTROL`` bit 0 is set is lost. What each reset does alone is given in the interface
note, section Resets, and in the specification, section Sequencer.

Board timing
------------

Every budget counts at the chip's pins from the clock edge at its own pin (the specification, section Timing
constraints). The constraints assume a board drive with a 1 ns transition on every input and a 10 pF load on every
output. The last column gives run 19's worst functional-mode slack at the pins over the three corners, beyond the
budget, as ``scripts/port_slack.py`` reads it from sign-off's tables.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 32 20

   * - Pads
     - Reference edge
     - Budget
     - Board requirement
     - Slack, setup / hold (ns)
   * - ``iq_d[15:0]``
     - ``iq_clk`` rising and falling
     - 2 to 24 ns
     - I changes 2 to 24 ns after the rising edge and Q 2 to 24 ns after the falling edge
     - 22.73 / 0.014
   * - ``iq_frame``, ``iq_valid``
     - ``iq_clk`` rising
     - 2 to 24 ns
     - change with I
     - in the row above
   * - ``out_d[15:0]``, ``out_frame``, ``out_valid``
     - ``out_clk`` rising
     - valid 26 ns before the edge
     - the DSP captures on the rising edge of ``out_clk``, into 10 pF
     - 6.56 / 6.15
   * - ``ring_sel``, ``ring_di``
     - ``ring_clk`` rising
     - 0 to 45 ns
     - change at most 45 ns after a rising edge, held through it
     - 46.58 / 0.92
   * - ``ring_do``
     - ``ring_clk`` rising
     - 45 ns
     - valid 45 ns before the rising edge on which the board samples it
     - 44.56 / 2.42
   * - ``rst_n``, ``test_mbist``
     - none
     - asynchronous
     - synchronized inside; ``test_mbist`` acts on its rising edge
     - 1.25 against a 7.23 ns bound
   * - ``stat_lock``, ``stat_alarm``, ``test_done``, ``test_fail``
     - none
     - levels
     - read at leisure
     - 9.52 against a 20 ns bound
   * - every pad but ``clk`` and ``test_mode``
     - ``test_clk`` rising
     - 0 to 16 ns
     - scan modes only: inputs change at most 16 ns after the edge, outputs are valid 16 ns before the next
     - not listed here

The IQ hold slack is small (14 ps at ``iq_d[2]``, slow corner, run 19), so the 2 ns minimum delay of the tuner's data after each ``iq_clk`` edge is a real
requirement. The output bits change in three groups, one, two and three core cycles after the core edge that
raises ``out_clk``: ``out_frame``, ``out_valid`` and ``out_d[3:0]``, then ``out_d[9:4]``, then ``out_d[15:10]``.
The output hold check is timed to 0 ns at the pins. Run 19 shows at least 6.15 ns of hold there (``out_valid``,
slow corner), so a DSP whose hold time is below that needs nothing from the board's routing.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Pads
     - Use
   * - func
     - ``test_mode`` = 0, ``test_se`` = 0
     - normal operation; both pads must be tied low on the application board
   * - bist
     - as func, with a request from ``test_mbist`` or the ring
     - memory test, below
   * - shift
     - ``test_mode`` = 1, ``test_se`` = 1
     - scan shift at 25 MHz on ``clk``, 16 chains in on ``iq_d[c]`` and out on ``out_d[c]``
   * - capture
     - ``test_mode`` = 1, ``test_se`` = 0
     - scan capture on ``clk``

Test mode is entered by raising ``test_mode`` with ``test_se`` low, and ``test_mode`` must stay high until the
last unload ends. ``test_se`` must change only in the high phase of ``clk``. The scan testbench asserts both rules
and gives two capture edges before the first load (the specification, section Timing constraints). The chip takes
``test_se`` on the falling edge of the slowest stagger group's clock, about 30 ns after a rising edge at the slow
corner, so a new value acts from the next rising edge (the specification, section Test control). While
``test_mode`` is high every reset is held inactive whatever ``rst_n`` does and every SRAM is disabled. To leave
test mode, ``test_mode`` and ``test_se`` are taken low and ``rst_n`` is pulsed for its minimum length, since a scan
test leaves every flop, the reset synchronizers included, and every SRAM word in an arbitrary state.


In shift mode the four groups of four chains shift one after another. Run 19's shift-mode timing puts the mean
arrivals of the group clocks 2.4 to 3.2 ns apart at the slow corner and 1.0 to 1.3 ns apart at the fast corner, so
the scan outputs of group g change that much later, per group, than those of group 0.

Memory BIST from the ring
-------------------------

A ring transaction is 24 bits sent MSB first on ``ring_di`` while ``ring_sel`` is high, one bit per rising edge of
``ring_clk``: bit 23 is 1 for a write, bits 22 to 16 are the address, bits 15 to 0 the data. A read returns the
register's 16 bits on ``ring_do``, sampled by the board on edges 9 to 24 (interface note, section Register ring).

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 36

   * - Step
     - Action
     - Ring word
     - Result
   * - 1
     - read ``CONTROL`` (0x01) and check that bits 1 and 0 are 0
     - 0x010000
     - a start written during a core soft reset is lost
   * - 2
     - write ``CONTROL`` with bit 2 set
     - 0x810004
     - the run starts at the next sample-period boundary, or at once while unlocked
   * - 3
     - read ``STATUS`` (0x02) until bit 3 (done) is set, or wait for ``test_done`` high
     - 0x020000
     - bit 2 (busy) is high during the run, ``stat_lock`` is low
   * - 4
     - read ``STATUS`` bits 4 and 5
     - 0x020000
     - bit 4 high for a failing memory, bit 5 high if the input buffer was left out
   * - 5
     - read ``BIST_MAP`` (0x04)
     - 0x040000
     - one bit per failing memory

The March C- run itself takes 5,154 core cycles (37.3 us). With the wait for the period boundary, the IQ port's
hold and the quiet cycles around it, ``test_done`` rises at most about 5,500 core cycles (40 us, 400 ``ring_clk``
cycles) after the start reaches the core (the specification, sections Sequencer and Test control). A clean run
reads ``STATUS`` bits 5 to 2 as 0b0010 and ``BIST_MAP`` as 0. At two lanes ``BIST_MAP`` bits 0 to 2 are lane 0's
R, E and L banks, bits 3 to 5 lane 1's, bit 6 the input buffer and bit 7 the output buffer. A rising edge on
``test_mbist`` starts the same run, and a request during a run is ignored.

After the run the chip clears its adaptive state as after a reset and relocks. ``out_valid`` stays low from the
start until results of the new lock frame are output, ``RELOCK_COUNT`` counts the new lock, and ``test_done``
stays high until the next run or a reset. If ``iq_clk`` is stopped, the input buffer cannot be handed over, the
other memories are tested, and the run ends with ``test_fail`` high and ``STATUS`` bit 5 set.

This sequence is the testbench run ``test=bist`` (ring and pad requests in mid-traffic). Run 19's sign-off passed
it on the RTL, and on the synthesized and the final netlist from four start states each (three random seeds and all
ones).

Simultaneous switching at the east pads
---------------------------------------

The 19 east outputs drive 10 pF each, and the east side has no pad-ring supply pads (its ``VDD`` and ``VSS``
feed the core). The output drivers draw their current from the ``IOVDD`` and ``IOVSS`` ring, which enters through
one pair at the east end of the north side and one at the east end of the south side (pinout). Along the ring an
east pad lies 0.6 to 1.6 mm from the nearer ``IOVSS`` pad and 0.7 to 1.8 mm from the nearer ``IOVDD`` pad.
Sign-off does not analyse simultaneous switching, so we estimate the ground and supply bounce here (review
finding R14). Every figure in this section is an estimate.

Inputs
~~~~~~

- Output cell ``sg13g2_IOPadOut16mA`` on every east pad. Its Liberty gives these 10 to 90% transitions into
  10 pF, interpolated between the 9 pF and 12 pF columns at a 0.1 ns input transition, on which the tables barely
  depend:

  .. list-table::
     :header-rows: 1
     :widths: 34 22 22 22

     * - Corner
       - ``IOVDD``
       - Rise (ns)
       - Fall (ns)
     * - fast, 1.32 V, -40 C
       - 3.6 V
       - 1.73
       - 1.61
     * - typical, 1.2 V, 25 C
       - 3.3 V
       - 2.45
       - 2.27
     * - slow, 1.08 V, 125 C
       - 3.0 V
       - 3.75
       - 3.55

- Switching groups, from ``mpc_out_port``. In the functional modes at most six outputs switch on one core edge
  (group 1 is ``out_frame``, ``out_valid`` and ``out_d[3:0]``, group 2 is ``out_d[9:4]``, group 3 is
  ``out_d[15:10]``), and ``out_clk`` switches alone. Groups are one core cycle (7.23 ns) apart, and all output
  registers sit on one clock tree. ``out_clk`` is high while the three groups switch.
- Bond wire and package lead inductance of 5 nH per supply pad. This is an assumption, a common value for a bond
  wire and the lead of a leaded plastic package. The specification names no package and gives no inductance.
- Receiver levels. The specification gives no input levels for the DSP. We assume a 3.3 V LVCMOS receiver with an
  input low level of at most 0.8 V and an input high level of at least 2.0 V.

Model
~~~~~

Each edge is modelled as a triangular current pulse of base T that moves the charge C·V of the load. Its voltage
follows two parabolas, so the 10 to 90% time is 0.553 T, the peak current is 2Q/T and the peak current slope
is 4Q/T². Q adds the pad's own charge per edge to the load's, taken as its Liberty internal energy on ``iovdd``
divided by ``IOVDD`` (3.2 pC falling and 2.0 pC rising at the fast corner, against 36 pC in the load). The bounce
is

.. code-block:: text

   V = (L / n) * N * dI/dt

with N outputs switching in one direction and n bond wires of the returning supply sharing the current equally.
Here n = 2 (the two ``IOVSS`` pads for falling outputs, the two ``IOVDD`` pads for rising ones). Ground bounce
lifts an output that stays low, and supply droop lowers one that stays high. The driver passes the bounce of its
rail to the pad in full, which is pessimistic for the 10 pF load.

The pulse base is 2.9 ns for a falling edge and 3.1 ns for a rising one at the fast corner, and 6.4 and 6.8 ns at
the slow corner, all under the 7.23 ns between groups, so the pulses of two groups do not overlap and N = 6.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 16 16 16

   * - Case (N = 6)
     - T (ns)
     - Peak per pad (mA)
     - dI/dt per pad (mA/ns)
     - Bounce, two wires (V)
     - Bounce, one wire (V)
   * - fast, falling (``IOVSS``)
     - 2.92
     - 26.8
     - 18.4
     - 0.28
     - 0.55
   * - fast, rising (``IOVDD``)
     - 3.13
     - 24.3
     - 15.5
     - 0.23
     - 0.47
   * - typical, falling
     - 4.10
     - 17.4
     - 8.5
     - 0.13
     - 0.26
   * - typical, rising
     - 4.42
     - 15.7
     - 7.1
     - 0.11
     - 0.21
   * - slow, falling
     - 6.41
     - 10.1
     - 3.1
     - 0.05
     - 0.09
   * - slow, rising
     - 6.78
     - 9.3
     - 2.8
     - 0.04
     - 0.08

The one-wire column bounds a group whose current all returns through the nearer corner. Group 3
(``out_d[15:10]``) lies entirely on the north half of the east side, and group 1 is split between its two ends.
Every bounce scales with L. At the fast corner the falling case gives 55 mV per nH with two wires and 110 mV per nH
with one.

Margins against the assumed receiver, at the fast corner:

- A quiet data output that stays low rises to 0.28 V, 0.52 V below the 0.8 V input low level, or to 0.55 V with
  one wire, 0.25 V below it. The one-wire case reaches 0.8 V at 7.3 nH. The DSP samples data at least five core
  cycles (36 ns) after the last group switches, when the bounce has long decayed, so a glitch on a data line is
  not captured.
- ``out_clk`` is the line that matters, because it is high while the groups switch and a glitch on it would be a
  false clock edge. With one wire it stays above 3.6 - 0.47 = 3.13 V. If the fast corner's slope met the lowest
  ``IOVDD``, it would stay above 3.0 - 0.47 = 2.53 V, 0.53 V above the 2.0 V input high level.
- ``ring_do`` switches on ``ring_clk``, asynchronously to the groups, and can add a seventh edge. With N = 7 the
  ground bounce is 0.32 V with two wires and 0.64 V with one, 0.16 V below the input low level.

In shift mode the chains of group g leave on ``out_d[4g+3:4g]``, and the ``out_clk``, ``out_frame`` and
``out_valid`` registers are scan flops of group 0. The group step of about 1.1 ns at the fast corner is less than
half a pulse base. The rising current slope of group 0 (seven pads) then overlaps that of group 1 (four pads) for
about 0.4 ns, so N = 11 is seen briefly, 0.51 V with two wires and 1.01 V with one at the fast corner. The tester
samples 16 ns before the next edge, long after the bounce has decayed, so this matters only for a tester input
that reacts to glitches.

What is not included
~~~~~~~~~~~~~~~~~~~~

- The inductance and resistance of the pad ring between the east pads and the supply pads, which raise the
  bounce, and the mutual inductance of neighbouring bond wires.
- Decoupling between ``IOVDD`` and ``IOVSS`` on the die and in the package, which lowers it.
- The effect on the chip's own input receivers, which sit on the same ring. At the fast corner a group's pulse
  spans the falling edge of ``clk``, which no functional register uses. ``iq_clk`` has no fixed phase to the
  output groups, so its edges can meet a bounce.

Review finding R14 stays open, because the specification gives neither the DSP's input levels nor the package
and its inductance, and no circuit simulation of the east side has been run. With the assumed 5 nH and LVCMOS
levels the estimate leaves margin at every corner. The smallest is 0.16 V on a quiet low data line with one
wire and ``ring_do`` switching, on a line that is not sampled at that time.

Known limitations
-----------------

The design is signed off at ``mpc`` (release 1.2, run 19). These points stay open, with the figures of run 19.

- Setup and hold are met in every mode and corner. The smallest hold margin is 14 ps beyond the 50 ps uncertainty,
  at the IQ inputs in the functional mode (``iq_d[2]``, slow corner), and 38 ps at the same inputs in capture
  (``iq_d[7]``, fast corner). Between registers it is 52 ps (shift, fast corner).
- Simultaneous switching at the east pads is only estimated (above).
- The order of every SRAM's enables around a BIST start is held by testbench assertions, not by timing, since the
  macro's Liberty has no arc on ``BIST_EN``.
- The status and BIST result outputs are asynchronous levels, bounded only to the pads.

