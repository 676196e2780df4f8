Test control
------------

``mpc_test_ctrl`` sits between the clock and reset pads and the core. It selects the clock of every domain, makes
the four staggered shift clocks, drives the scan enable and holds the reset synchronizers. The mode follows from
three pads.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mode
     - Pads
     - Clocks
   * - func
     - ``test_mode`` = 0, ``test_se`` = 0, ``test_mbist`` = 0
     - ``core_clk`` from ``clk``, ``iq_clk`` and ``ring_clk`` from their own pads
   * - bist
     - as func, and a BIST request from ``test_mbist`` or the ring
     - as func; the SRAMs run on their BIST ports at ``core_clk``
   * - shift
     - ``test_mode`` = 1, ``test_se`` = 1
     - everything from ``clk`` (``test_clk``), the four core groups staggered
   * - capture
     - ``test_mode`` = 1, ``test_se`` = 0
     - everything from ``clk``, stagger off

In test mode the IQ and ring domains are clocked from ``clk`` through a clock mux each (``u_iq_clk_mux``,
``u_ring_clk_mux``), so that scan reaches every flop from one pad. Every SRAM has both MEN pins forced low while
``test_mode`` is 1, so that random scan data in the address and enable registers never reaches a macro.

Scan groups and stagger
~~~~~~~~~~~~~~~~~~~~~~~

The core has four clock groups, ``core_clk_group[3:0]``. Core units use group 0 and lane k uses group
``1 + (k mod 3)``. Every group must hold about a quarter of the flops, since each carries four chains of nearly
equal length, so the RTL moves whole blocks between groups. At two lanes, each lane's four product multipliers
with their operand and select registers, its real multiplier and its three banks run on ``side_clk``, which is
group 0 for lane 0 and group 3 for lane 1, and the discriminator's error registers run on group 0. All group
clocks are the same core clock outside shift mode, so this changes no function.

The 16 scan chains are split into the same four groups, chains 4g to 4g+3 in group g. Chain c shifts in on
``iq_d[c]`` and out on ``out_d[c]``. While ``test_mode`` is 1, a scan-out multiplexer (``mpc_scan_mux``, a kit
cell) drives each ``out_d`` pad from the last flop of its chain instead of the output port. The IQ and ring
domains shift with group 0, since their clocks in test mode come from ``clk`` without delay.

The flow inserts scan after the floorplan (``flow/scan.tcl``). Every flop but the stagger select register becomes
the kit's scan flop of the same drive. After global placement each group's flops are ordered by clock tree, the
falling-edge IQ registers first, then in a serpentine over 40 um strips, and cut into four chains of equal length.
A lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low) joins two trees inside a chain, and no
chain, nor any run of one tree inside a chain, ends on a synchronizer's first stage, so that no first stage drives
the scan-out multiplexer or a lockup latch. In run 7 the IQ reset synchronizer's first stage drove the lockup into
chain 0, which sign-off's crossing check reports, and ``make check-scan`` fails that database. ``make check-scan``
traces the chains, the scan enables and the stagger delay lines in the database.

Each group's clock passes a stagger mux (``gen_group[g].u_stagger_mux``). Its inputs are ``clk`` and the output of
a delay line tapped after g steps. One step is three ``sg13g2_dlygate4sd3_1`` cells. Shift-mode timing of run 7's
routed database on extracted parasitics puts a step at about 2.85 ns at the slow corner, so group 3 shifts about
8.6 ns after group 0 there; the flush simulation's model of the cell (0.66 ns) gives about 2 ns a step. Group 0 also
passes a mux, with ``clk`` on both inputs, so that the four groups see the same cell in capture and functional
mode and the clock tree can balance them.

The muxes are selected by one flop, ``stagger_select``, which samples ``test_se`` on the falling edge of the
group 3 tap. At that edge every mux input is low, and the next rising edge on any input is ``clk`` half a period
later, so a change of ``test_se`` at any phase gives each group exactly one edge per ``clk`` period. Sampling
``test_se`` in the high phase instead would let group 3 see an extra edge. The flop is held clear while
``test_mode`` is 0, so the stagger is off in func and bist mode without any clock edge.

The flop's output is ``scan_enable``. It drives every scan-enable pin and the test enable of every clock gate,
which holds the gates open during shift. A new value of ``test_se`` therefore takes effect at the next falling
edge of the group 3 tap, about 30 ns after a rising edge of the 40 ns ``test_clk`` at the slow corner. The stagger
flop is kept out of the scan chains, since it drives the scan enable itself.

The tester may change a scan input at the test clock edge itself (minimum input delay 0, pin timing), and group g
takes its shift edge about 3.4 + 2.85 g ns after the pad edge at the slow corner (the same timing). Each chain's
scan input therefore passes a line of the stagger's own delay cells, 4 + 3 g of them (``flow/scan_in_delay.tcl``),
so that its delay follows the stagger over the corners, and hold repair in shift mode settles the remainder. A
chain that starts on a falling-edge flop (chain 0, at ``i_fall[13]``) takes no line, since the tester's input
changes half a cycle before that edge; with the line its half-cycle path missed shift setup by 0.043 ns (run 10).
The routed-database ECO adds the lines to a database that lacks them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Test
   * - one edge per group and period for ``test_se`` changes at every 1 ns phase of the 40 ns period, and the
       stagger on in shift and off in capture
     - ``tests/unit/periph``, ``make test-test-ctrl``; the same run with the select flop bypassed must report an
       extra edge
   * - every chain shifts a pattern through, with random functional data at the flops' D pins
     - the scan flush simulation on the final netlist
   * - on the RTL, each group mux selects the delayed clock in shift and ``clk`` in capture and functional mode,
       with group g's edge g steps after ``clk`` in shift, entered from the pads
     - the stagger bench ``mpc_stagger_tb`` with the clock mux model ``tb/sg13g2_mux2_2.v``, an extra bench of
       sign-off that its mutants run also counts
   * - ``test_se`` falling together with the last shift edge at the pad and rising with the capture edge
     - the scan flush's last capture; a copy of the netlist whose scan enables follow the pad must fail it

Resets
~~~~~~

The pad reset ``rst_n`` is asserted asynchronously in every domain and released through one two-flop
synchronizer per domain (``u_core_reset_sync``, ``u_iq_reset_sync``, ``u_ring_reset_sync``). Each domain leaves
reset just after the second rising edge of its own clock after ``rst_n`` rises, so the first edge at which its
logic runs is the third. A domain whose clock is stopped stays in reset until its clock runs. The soft resets of
the ring are combined with these in the core, as the sequencer section describes.

In test mode every reset output is held inactive, whatever ``rst_n`` does, so that scan controls every flop.

Because assertion needs no clock edge, the logic behind each reset is cleared as soon as the pad reset reaches it,
except the BIST enables of the memories, which fall only after three quiet cycles (section Memory BIST).
The minimum low time of ``rst_n`` is 500 ns, as the interface note gives it. This is at least four cycles of the
slowest clock, ``iq_clk``, and leaves ample margin over the reset tree's own pulse width. After release the core
leaves reset within two ``core_clk`` cycles, the IQ port within two ``iq_clk`` cycles and the ring within two
``ring_clk`` cycles (200 ns).

Memory BIST
-----------

``mpc_mbist`` tests all SRAMs in parallel through their BIST ports, on ``core_clk``, with the March C- algorithm.
Each macro's wrapper holds a comparator and a sticky fail flag, so the controller only broadcasts commands and
collects one fail bit per macro.

Run
~~~

The sequencer hands the memories over as described in its section and then pulses ``start``. The controller:

#. raises ``BIST_EN`` of every macro two cycles after ``start``, and that of the input buffer only if the IQ port
   acknowledged its hold;
#. waits three cycles with every MEN low;
#. runs March C- twice: first writing on port B and reading on port A, then writing on A and reading on B;
#. waits five cycles with every MEN low and drops ``BIST_EN``;
#. two cycles later stores the fail map, drops ``busy`` and raises ``done``.

A reset inside a run, ``rst_n`` or the core soft reset, clears every BIST MEN at once but not ``BIST_EN``.
``BIST_EN`` carries no reset and falls at the fourth ``core_clk`` edge, once both BIST MEN have been low at three
edges. The controller's ``reset_hold`` then keeps the datapath reset asserted until ``BIST_EN`` has been low for
three more edges, so that no functional MEN rises next to the change. The run ends without a result. A reset
outside a run keeps the timing of the section Resets.

Each March run has six elements: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and up (r0). The
data background is all zeros or all ones. In a read-and-write element the read of an address and the write of the
same address take two successive cycles, on different ports, so the two ports never meet on one address. Two idle
cycles separate the elements. A run takes 5,154 cycles from ``start`` to ``done`` (37.3 us).

Every MEN, functional and BIST, is low for at least three ``core_clk`` cycles on each side of a ``BIST_EN`` change,
where the macro asks for one cycle. The sequencer keeps the functional MEN pins low for 16 cycles before
``start``, which also covers more than one ``iq_clk`` cycle for the input buffer's write port. Each wrapper checks
the rule with assertions on ``bist_clk``: every MEN is low in the two cycles before and the two cycles after any
``BIST_EN`` change. The benches' SRAM model checks the macro's own rule at its pins, on every port clock, the
three quiet cycles of both BIST MEN on their BIST clock around every ``BIST_EN`` change, and that the functional
MEN pins stay low while ``BIST_EN`` is high. Sign-off's mutants run leaves the wrapper's
assertions out but keeps the model. ``BIST_EN`` has no timing arc in the macro's Liberty, so this order is
checked in simulation, not by timing.

Comparator
~~~~~~~~~~

The controller raises ``bist_compare_a`` or ``bist_compare_b`` in the same cycle as the BIST read command. The
wrapper delays the strobe by its read latency of two cycles and then compares the registered read data with
``bist_expect``. The controller holds ``bist_expect`` steady through each element and its two idle cycles, so the
wrapper needs no copy of it. ``bist_expect`` is reset to 0 with the controller, so that the fail flags of the first
run after reset are known in a four-state simulation too.

Port A of the input buffer runs on ``iq_clk``, so its functional read register cannot serve the comparator. That
wrapper is built with ``A_SHARES_BIST_CLOCK = 0`` and captures port A's data in a register of its own on
``bist_clk``. Every other port reuses its functional read register.

``bist_clear`` is high while the controller is idle, so every fail flag is cleared before a run and is defined
after reset.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Meaning
   * - ``busy``
     - from the cycle after ``start`` until ``done`` rises
   * - ``done``
     - high from the end of a run until the next ``start`` or a reset
   * - ``fail``
     - any bit of the fail map set
   * - ``fail_map[10:0]``
     - lane k's R, E and L banks at bits 3k, 3k+1 and 3k+2, then the input buffer, then the output buffer; bits
       above the output buffer are 0

At three lanes the input buffer is bit 9 and the output buffer bit 10; at two lanes they are bits 6 and 7. When
the input buffer was not handed over, its bit is masked to 0 and the sequencer reports the run through
``STATUS`` bit 5 and ``test_fail``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Test
   * - a clean run passes, and a stuck-at cell injected in a copy of the macro model is found in the right macro
       (lane 0 R, lane 1 E, input buffer, output buffer, stuck at 0 and at 1); a fault in the input buffer is
       masked when it is left out
     - ``tests/unit/periph``, ``make test-mbist``
   * - read latency of both ports, the comparator on both ports, the separate port A clock, MEN off in test mode,
       and the MEN-quiet assertions, each of which must fire on a deliberate breach
     - ``tests/unit/periph``, ``make test-sram``
   * - BIST from the ring and from ``test_mbist`` in mid-traffic, with the MEN-quiet assertions and the SRAM
       model's pin checks active
     - chip testbench, on RTL and on the final netlist
