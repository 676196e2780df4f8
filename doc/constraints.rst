Timing constraints
------------------

The chip is timed flat, from its pads, in four modes. Every port budget applies at the top ports of
``mpc_chip``, so the pad cells lie inside every timed path. The constraints are arranged by clock and by
interface under ``constraints/``, and one entry file per mode sources the parts it needs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``clocks.sdc``
     - functional clocks, with their uncertainty
   * - ``common.sdc``
     - on-chip variation derates, board drive and board load, the same in every mode
   * - ``iq.sdc``
     - DDR input budgets of the IQ port
   * - ``out.sdc``
     - output budgets against the forwarded ``out_clk``
   * - ``ring.sdc``
     - register ring budgets
   * - ``async.sdc``
     - asynchronous inputs and the status levels
   * - ``crossings.sdc``
     - bounds on the paths between asynchronous clocks
   * - ``test.sdc``
     - test clock and tester budgets for shift and capture
   * - ``func.sdc``, ``bist.sdc``, ``shift.sdc``, ``capture.sdc``
     - the modes, as sign-off reads them
   * - ``flow.sdc``
     - the functional constraints as the physical flow reads them, with ``test_se`` free

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 14 34

   * - Clock
     - Source
     - Period (ns)
     - Modes
     - Note
   * - ``core_clk``
     - port ``clk``
     - 7.2338
     - func, bist
     - 138.24 MHz
   * - ``iq_clk``
     - port ``iq_clk``
     - 108.507
     - func, bist
     - core/15, unknown phase, treated as asynchronous
   * - ``ring_clk``
     - port ``ring_clk``
     - 100.0
     - func, bist
     - asynchronous
   * - ``out_clk``
     - port ``out_clk``, generated
     - 57.8704
     - func, bist
     - ``core_clk`` divided by 8, forwarded
   * - ``test_clk``
     - port ``clk``
     - 40.0
     - shift, capture
     - 25 MHz tester clock
   * - ``test_clk_g0`` to ``test_clk_g3``
     - stagger multiplexer outputs
     - 40.0
     - shift
     - group g delayed by g steps of the delay line, one clock for each group in use
   * - ``test_clk_iq``, ``test_clk_ring``
     - IQ and ring clock multiplexer outputs
     - 40.0
     - shift
     - the test clock as the IQ and ring domains take it

Every clock carries a setup uncertainty of 3% of its period and a hold uncertainty of 50 ps. The derates are
5% early and late on cells and nets, for clock and data paths alike.

``out_clk`` is created on the output port, so the clock that the receiver sees includes the divider register,
the pad and the 10 pF load, exactly as the data does. In test modes the port is an ordinary output.

Port budgets
~~~~~~~~~~~~

All ports are pads, so every budget counts from the clock edge at its pin (pin timing): each input and output
delay names its clock alone, with no reference pin, and the clock tree's insertion delay lies inside every
port path. The board drives every input with a 1 ns transition and loads every output with 10 pF.

In shift mode the tester may change a scan input at the test clock edge itself (minimum delay 0), while group g
takes it g steps of the delay line later. At the slow corner the delay line puts group 3's shift edge about
12 ns after the pad edge (run 7's database, read with these constraints). Each scan input therefore needs a
delay that follows its group, and the routed-database ECO inserts it by hold repair in shift mode (see
Flow constraints).

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Ports
     - Reference
     - Delay min / max (ns)
     - Note
   * - ``iq_d[15:0]``
     - ``iq_clk`` both edges
     - 2.0 / 24.0
     - I after the rising edge, Q after the falling edge
   * - ``iq_frame``, ``iq_valid``
     - ``iq_clk`` rising
     - 2.0 / 24.0
     - captured with I on the falling edge
   * - ``out_d[15:0]``, ``out_frame``, ``out_valid``
     - ``out_clk`` rising
     - 0.0 / 26.0
     - output delay before the receiving edge
   * - ``ring_sel``, ``ring_di``
     - ``ring_clk`` rising
     - 0.0 / 45.0
     -
   * - ``ring_do``
     - ``ring_clk`` rising
     - 0.0 / 45.0
     - output delay
   * - ``rst_n``, ``test_mbist``
     - none
     - at most 7.2338
     - asynchronous, synchronized inside
   * - ``stat_lock``, ``stat_alarm``, ``test_done``, ``test_fail``
     - none
     - at most 20.0
     - asynchronous levels
   * - every port but ``clk`` and ``test_mode``
     - ``test_clk`` rising
     - 0.0 / 16.0
     - shift and capture only

The IQ inputs are double data rate, so each ``iq_d`` bit has input delays against both edges of ``iq_clk``.
Both pairs of edges are real checks. The falling-edge register must hold I against the Q that is launched on
the same falling edge, and the rising-edge register must hold Q against the next I.

The output registers run on ``core_clk``. ``out_frame``, ``out_valid`` and ``out_d[3:0]`` change on the core
edge after the one that raises ``out_clk``, ``out_d[9:4]`` one core cycle later and ``out_d[15:10]`` two cycles
later. Every bit therefore has at least five core cycles (36.2 ns) to the next ``out_clk`` rising edge, and 26 ns
of it are the receiver's. The setup check is moved to five core cycles for all three groups, which is exact for
the last group and pessimistic for the other two. The hold check of each group is moved back to the ``out_clk``
rising edge that precedes its launch by one, two or three core cycles. The first group used to change together
with ``out_clk``. The clock-tree run showed the ``out_clk`` pad path about 2.4 ns slower than a data pad path at
the slow corner, which made that a hold race at the receiver, so the first group now waits one core cycle.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Case analysis
     - Timed
   * - func
     - ``test_mode`` = 0, ``test_se`` = 0, stagger selects = 0
     - functional clocks and budgets, crossings bounded
   * - bist
     - as func, and ``test_mbist`` = 1
     - as func, for a memory test started from the pad
   * - shift
     - ``test_mode`` = 1, ``test_se`` = 1, stagger selects = 1
     - scan paths within each staggered group clock
   * - capture
     - ``test_mode`` = 1, stagger selects = 0
     - every path on the undelayed ``test_clk``, ``test_se`` free

The stagger select register is cleared by ``test_mode`` and takes ``test_se`` on a falling edge. The timer
follows neither through a register, so each mode holds the select pins of the group multiplexers
directly. Without that, both multiplexer inputs would carry the clock and every group would see the whole
stagger as skew.

The memory BIST ports of the macros run on ``core_clk`` and are timed in func and bist alike, since the
macros' Liberty has arcs for both port sets. The two modes differ only in the request pad.

``test_se`` is not held in capture mode. The stagger select register samples it there, and its output reaches
every scan enable, so that network is timed against the test clock. In the flow's constraints ``test_se`` is
free as well, against ``core_clk``, so that placement and repair see the network.

In shift mode each group clock is created at its multiplexer output, and so are the IQ and ring domain
clocks. The test clock is stopped at the loads of each multiplexer output, not at the output itself: stopped
there, it would not reach the generated clock's source pin, and the group clocks would lose the delay line's
latency (the timer warns with STA-1062). Sign-off of run 7 was read with the clock stopped at the outputs, so
its shift figures left the stagger out. ``test_clk`` itself now clocks only the stagger select register.

Exceptions
~~~~~~~~~~

Crossings between ``iq_clk``, ``ring_clk`` and ``core_clk`` are bounded to one core period with
``set_max_delay -ignore_clock_latency`` and have no hold check. The paths that these bounds cover are the
only register paths between the clocks:

* the frame toggle and the hold acknowledge from ``iq_clk`` into synchronizers on ``core_clk``,
* the hold request from ``core_clk`` into a synchronizer on ``iq_clk``,
* the ring request toggle into a synchronizer on ``core_clk``, with the control pulse bits that change with it
  and are taken at least two core cycles later,
* the acknowledge toggle into a synchronizer on ``ring_clk``, with the status word that is loaded with it and
  copied at least two ring cycles later,
* the two soft reset levels from ring registers into synchronizers of the core and IQ reset logic,
* the input buffer's port A read data into the BIST comparator's register on ``core_clk``, through the macro's
  arc from the port's functional clock on ``iq_clk``. Port A is only written on ``iq_clk``, and BIST reads it on
  its BIST clock, so this arc never carries data.

One core period keeps every held word in step with its toggle, because no word is taken earlier than two
cycles of the receiving clock after its toggle has reached the synchronizer. Sample data crosses inside the
input buffer, where the lock fixes the read window more than 100 core cycles after the write.

The pad reset and ``test_mbist`` enter through synchronizers, so they carry a bound and no hold check. The
status and BIST result levels are read by the board at leisure and carry a bound to the pads only.

In shift mode the group clocks are staggered by about 2 ns a group at the typical corner, so a functional path
from group 0 to group 3 would need over 6 ns of hold. The kit's scan flops check D whatever their scan enable.
The shift constraints therefore cut every path from another group into the functional D pin of a flop, because
the scan enable selects the scan input throughout a shift. The IQ and ring domains are cut from the core the
same way: their functional paths to and from the core are the synchronized crossings of the functional mode,
and in run 7 they showed as shift hold misses of up to 1.05 ns. Paths within a group or domain stay timed, so
the scan paths and the functional paths inside each keep both checks. The SRAM inputs and clock-gate enables
need no exception in shift mode, as the proofs below show. The scan flush simulation drives random functional
data during shift and shows that none of it reaches a chain.

The table below lists the exceptions that lie inside one clock or rest on the scan enable, and the inputs that
need none. Each is covered by a testbench assertion, or by a short proof where no testbench can see the signal.
The chip testbenches see only the pads, because sign-off's bench rules forbid a reference inside the design. The
scan enable net and the SRAM enables are therefore covered by proof, and the testbenches assert the pad levels
that each proof rests on. Each assertion gives its label in its failure message.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Exception
     - Modes
     - Covered by
   * - setup multicycle of 5 from ``core_clk`` to ``out_d``, ``out_frame`` and ``out_valid``
     - func, bist
     - ``mpc_tb``, ``out_setup_window``
   * - hold multicycles of 5, 6 and 7 to the first, second and third output group
     - func, bist
     - ``mpc_tb``, ``out_hold_window``
   * - false paths from each clock to the scan inputs of its own registers
     - func, bist
     - ``mpc_tb``, ``func_scan_enable_low``, with the scan enable proof
   * - 108.507 ns bound and hold cut from the ``iq_d`` pads to the scan inputs
     - func, bist
     - ``mpc_tb``, ``func_scan_enable_low``, with the scan enable proof
   * - 7.2338 ns bound through the lockup latch outputs
     - func, bist
     - the lockup latch proof
   * - setup cut from the ``iq_d`` pads to the scan inputs
     - capture
     - ``mpc_shift_tb``, ``capture_scan_enable_low`` and ``scan_enable_high_phase``
   * - false paths from the other group and domain clocks to the functional D pins
     - shift
     - ``mpc_shift_tb``, ``shift_scan_enable_high``, ``scan_enable_high_phase`` and ``scan_test_mode_high``
   * - no exception on the SRAM inputs
     - shift
     - the SRAM enable proof, with ``mpc_shift_tb``, ``scan_test_mode_high``
   * - no exception on clock-gate enables
     - shift
     - the clock gate proof

The output registers change one, two and three core cycles after the edge that raises ``out_clk``, and the
divider can only stretch a low phase, so the next rising edge comes eight or more core cycles after the last.
The output multicycles assume that each port stays still from five core cycles before an ``out_clk`` rising
edge until one, two or three core cycles after it. ``out_setup_window`` fails when any of the 18 ports changed
less than five core cycles before an ``out_clk`` rising edge, and ``out_hold_window`` fails when a port changes
less than its group's one, two or three core cycles after one. Both are checked in every run of ``mpc_tb``
except during a pad reset, which clears the ports asynchronously.

``func_scan_enable_low`` fails when ``test_mode`` or ``test_se`` is high at any time in a run of ``mpc_tb``.
Every run of that testbench is functional, and ``test=bist`` and ``test=iqstop`` run the memory BIST.

In ``mpc_shift_tb`` every rising edge of ``clk`` in test mode is a capture edge or a shift edge. The run takes
two capture edges before the first load and one after the last, then shifts on into the unload.
``shift_scan_enable_high`` fails when ``test_se`` is low at a shift edge or at the falling edge before it, and
``capture_scan_enable_low`` when it is high at a capture edge or at the falling edge before it.
``scan_enable_high_phase`` fails when ``test_se`` changes outside the high phase of ``clk`` while ``test_mode``
is high. The stagger select register takes ``test_se`` on the falling edge of the group 3 tap, which lies in the
low phase, so together these keep the scan enable of every flop high through each shift edge and low through
each capture edge. ``scan_test_mode_high`` fails when ``test_mode`` falls after the first capture edge.

The proofs cover what the testbenches cannot see:

* Scan enable. The flow joins the scan enable pin of every scan flop to the output of the stagger select
  register (``flow/scan.tcl``), and ``mpc_test_ctrl`` clears that register asynchronously while ``test_mode``
  is low. In func and bist ``test_mode`` is low, as ``func_scan_enable_low`` asserts, so every scan enable is
  low and no scan input is selected. The cut and bounded paths into the scan inputs carry nothing.
* Lockup latch. Each lockup latch drives only the scan input of the next flop in its chain
  (``flow/scan.tcl``), so every path through a latch output ends at a scan input. By the scan enable proof none
  is selected in func or bist. The bound only keeps these paths constrained.
* SRAM enable. ``mpc_sram_2p`` gates each of the macro's four enables (``A_MEN``, ``B_MEN``, ``A_BIST_MEN`` and
  ``B_BIST_MEN``) with the inverse of ``test_mode``, and every macro stands inside this wrapper. While
  ``test_mode`` is 1 every enable is low, whatever the scan data in the registers behind it, and the macros'
  Liberty conditions each check on the port's enable. The wrapper's unit test in ``tests/unit/periph``
  shows that a write in test mode does not reach the macro.
* Clock gate. No module instantiates ``mpc_clk_gate``, the only wrapper of the kit's clock-gate cell, and the
  flow inserts no clock gate, so the design has no clock-gate enable to time.

Flow constraints
~~~~~~~~~~~~~~~~

The physical flow reads ``flow.sdc``, which holds the functional constraints with ``test_mode`` low and
``test_se`` free, timed against ``core_clk`` with no input delay. ORFS copies the file into its results folder,
so it finds its parts beside the file that the flow names in ``FLOW_SDC``. After the clock tree the flow reads
the same file again, so the port budgets and bounds then see the built tree.

The flow repairs the functional mode only. After detailed routing, ``make eco`` (``flow/eco_timing.tcl``) reads
the sign-off modes themselves, on the parasitics that sign-off extracts from the routed database, in two
sessions with one corner loaded in each, as sign-off judges a mode. With both corners in one session a generated
clock's latency mixes them: run 11's ECO read shift hold at -7.60 ns before repair, added hold cells that
sign-off's one-corner view did not need, and one of them, on the BIST pattern trunk, cost the functional mode
1.08 ns of setup at sign-off.

The setup pass, at the slow corner, first gives each chain's scan input its delay line, removes series chains of
four or more of the flow's repair buffers (run 8 had one of 51 buffers, 6.2 ns, on a lane path), puts a buffer at
the clock pad's core edge and at each IQ data pad's core edge, gives the falling-edge IQ registers a clock branch
of their own and puts a clock relay before registers whose clock slew exceeds 0.18 ns at the slow corner. It then
repairs slew and capacitance in the functional mode, keeping 20% of each limit as the flow does, and setup in the
functional, shift and capture modes, and records each endpoint's worst setup slack over the four modes. The IQ
pad buffers take the wire that the falling-edge registers add to the pad nets (run 12: 1.248 ns of slew at the
``iq_d[14]`` pad output against its limit of 1.2 ns), at a cost in delay that the IQ input paths have to spare
(over 20 ns of setup in the functional mode). The margin on slew and capacitance leaves room for what the hold
pass's reroute adds: run 12's setup pass had kept an ``sg13g2_inv_1`` under 300 fF, and after the reroute
sign-off read 315.8 fF on it.

The hold pass, at the fast corner, repairs hold in the functional, BIST, shift and capture modes. Each endpoint
under the 0.08 ns margin takes delay cells at its own pin, one at a time, so that every hold cell drives that one
pin and none sits on a net that other endpoints share. The cell is the smallest (``sg13g2_buf_2``,
``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``) whose delay covers what is short, within the endpoint's setup
allowance: its setup slack from the setup pass less 0.1 ns, at 2.4 times the delay that the cell adds at the fast
corner (the kit's slow over fast delay for these cells is 2.1 to 2.2). An endpoint that the allowance cannot
cover is listed in the log. The margin was 0.05 ns in run 12, whose hold pass read +0.051 ns after repair where
sign-off's extraction read +0.000019 ns at an SRAM data input. Shift-mode hold repair settles the scan input delay against each group's stagger,
and capture-mode hold repair gives each rising-edge IQ register its own line of delay cells behind its pad,
while the falling-edge register on the same pad stays on the pad buffer's net. Every mode is reported once more at
the end of each pass. The hold pass then legalizes new and resized cells, routes again the nets that either pass
changed, and fills the database. The incremental global route reroutes only nets whose pin positions change
while it runs, so the nets that the setup pass changed leave their pins before it starts and take them back
after; touched in place, two ``iq_d`` pad nets kept their old guides in run 12's second attempt and the detailed
router crossed two SRAMs on Metal5. Before the database is written, a net that carries the name of a cell is
renamed (``flow/unique_names.tcl``), since ``insert_buffer`` numbers cells and nets apart and Verilog keeps
both in one name space. Each repair is followed by a fresh load of its mode: the timer is cleared and
the mode's constraints and parasitics are read again.

The hold pass ends with up to three rounds of ``repair_antennas`` and detailed routing. ``repair_antennas`` places
its diode by the global route's view of a net, which can name another gate than the routed wire does: in run 13
its last two rounds put diodes beside one fanout buffer of the ``iq_d[6]`` pad buffer's net, while the routed
Metal4 wire to the other, a millimetre away, stayed at a cumulative ratio of 360 against 200. A last stage
(``flow/eco_antenna.tcl``) therefore reads the checker's report of the routed database, puts an
``sg13g2_antennanp`` beside each gate input that it names, routes those nets again and fills the database; it
fails if a violation is left after two rounds.

The ECO's own view still differs from sign-off's extraction of the repaired database: in run 13 the hold pass
read +0.080 ns after repair, and sign-off read -0.052 ns in the functional mode and -0.086 ns in shift and
capture at the fast corner, at sequencer registers loaded from the IQ buffer and the discriminator, and 301.4 fF
on an ``sg13g2_inv_1`` whose loads had taken hold cells. ``make eco-signoff`` therefore runs sign-off's slack and
electrical groups on the ECO database and gives their tables to ``flow/eco_signoff.tcl``: each endpoint under
0.05 ns of hold in any mode at the fast or typical corner takes one delay cell at its pin, chosen as in the hold
pass within its setup slack at the slow corner, and each driver of a pin over its capacitance or slew limit
takes the next size of its cell. The antenna stage and the final report and GDS steps follow.

Nets that the repair adds or changes lose their extraction until the next one and carry an estimated wire
capacitance instead: the half perimeter of their pins times 0.172 fF/um for setup and 0.135 fF/um for hold,
scaled up by 8% for each pin beyond three, figures that ``scripts/wire_cap_fit.tcl`` measured on sign-off's
extraction of run 10's base database. With pin loads only (runs 8 and 9) the ECO's fanout buffers drove 200 to
370 fF of wire that it had not seen, 1.3 to 1.7 ns each at sign-off. The placement estimate itself stopped the
repair commands while the incremental global route was running (EST-0104, GRT-0703). A driver whose pins still
break the slew or capacitance limit after repair_design, which cannot buffer a net that keeps its extraction,
takes a buffer at its output pin. A second round (``make eco2``) repairs the first round's database on its own
extraction; the GDS, the hand-off and sign-off read the first round.

The falling-edge IQ registers have only 4 ns from the tester's input delay to the falling edge in capture mode.
Run 8 left five delay cells between each ``iq_d`` pad and both IQ registers, put there for the capture hold of
the rising-edge registers, and capture setup failed by 2.7 ns. The ECO therefore takes every falling-edge IQ
register back onto its pad's net before repair; since the hold cells sit at each register's own pin, the
falling-edge registers stay there. Delay cells left without loads are removed after the last repair.

The clock pad's falling edge is about a nanosecond slower than its rising one at the slow corner, so the
falling-edge IQ registers arrived 1.41 ns after the mean clock arrival at the port registers in capture mode (run
9), against 1.2 ns. The ECO feeds them from a head buffer at the IQ multiplexer's output through one inverter for
each cluster of at most eight, two levels in place of the tree's four and a leaf inverter; they stay in the IQ
clock domain in every mode. Run 10's first ECO database read 1.130 ns.
