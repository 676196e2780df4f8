Memory BIST over the register ring on run 10's netlist
======================================================

The memory BIST is started and read back through the register ring alone, on the RTL and on the routed chip's
netlist. The bench ``tb/mpc_bist_tb.sv`` drives only the pads of ``mpc_chip``:

- ``clk`` at 7.2338 ns and ``iq_clk`` frequency-locked to it at 15 core cycles, so that the IQ port acknowledges
  its hold and the input buffer is handed over. No frame is sent, so the chip stays unlocked and starts the run
  at once.
- ``ring_clk`` at 100 ns, asynchronous, with ``ring_sel`` and ``ring_di`` 45 ns after each rising edge.
- ``rst_n`` low for 600 ns. ``test_mode``, ``test_se`` and ``test_mbist`` stay low. A ``test_mbist`` held high
  from reset would itself request a run at the release, so the request comes from the ring alone.

The bench reads ``ID``, checks that ``STATUS`` bits 2 to 5 and ``test_done`` are low, writes 1 to ``CONTROL``
bit 2, and reads ``STATUS`` until bit 3 (done) is set. ``STATUS`` must read busy at least once, with
``test_done`` low, and must end with busy and bit 5 clear, so that the input buffer was in the run. ``BIST_MAP``
must then equal the expected map, and ``test_done``, ``test_fail`` and ``STATUS`` bit 4 must agree with it. At
two lanes the run covers all eight macros (bits 0 to 5 for the lane banks, 6 for the input buffer, 7 for the
output buffer). Any unknown bit read from the ring fails the run.

A stuck bit is a ``force`` on one data output bit (``A_DOUT`` or ``B_DOUT``) of one macro model, from the end of
reset to the end of the run. The expected map is then that macro's bit alone. The bench prints ``BENCH PASS``
only when every check holds.

Running it
----------

``scripts/bist_run.py --netlist NETLIST`` builds the RTL and the netlist with Verilator, runs every case, checks
each log for its map and verdict, and ends with ``BIST RUN PASS`` or ``BIST RUN FAIL``. A missing netlist, a
build that fails, a run without a ``BIST_MAP`` read or a time-out fails it. The netlist takes the kit's
standard-cell and pad models with their specify blocks and flop delays removed, the project's
``tb/sram_2p_checked.v`` with the kit's behavioural SRAM core, and ``tests/scan/physical_cells.v``. Its runs
start from random flops and memories (two seeds) and from all ones. The RTL runs start from zero, because the
MEN assertions in ``mpc_sram_2p`` are not held off during reset and fire on a random start before the reset has
acted.

.. list-table::
   :header-rows: 1
   :widths: 22 48 14 16

   * - Case
     - Fault
     - Expected map
     - Bench must
   * - ``pass``
     - none
     - 0x00
     - pass
   * - ``stuck_lane1_e``
     - lane 1 E bank, ``A_DOUT[13]`` stuck at 1
     - 0x10
     - pass
   * - ``stuck_output_buffer``
     - output buffer, ``B_DOUT[31]`` stuck at 0
     - 0x80
     - pass
   * - ``claim_none``
     - as ``stuck_lane1_e``, bench told to expect no fault (``+expect_map=0``)
     - 0x10
     - fail
   * - ``claim_wrong``
     - as ``stuck_lane1_e``, bench told to expect lane 1 R (``+expect_map=8``)
     - 0x10
     - fail

Results
-------

Netlist of run 10's ECO database (``eco/6_final.v``, MD5 ``2cff4bc661bf6ef4fb7107e57d14e0e1``), with the bench
and script of the commit that adds this record, Verilator 5.046, three jobs:

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 12 14 14 14

   * - Level
     - Run
     - Start
     - Bench
     - ``BIST_MAP``
     - Simulated
     - Wall
   * - RTL
     - ``pass``
     - zero
     - PASS
     - 0x00
     - 51.1 us
     - 1 s
   * - RTL
     - ``stuck_lane1_e``
     - zero
     - PASS
     - 0x10
     - 51.1 us
     - < 1 s
   * - RTL
     - ``stuck_output_buffer``
     - zero
     - PASS
     - 0x80
     - 51.1 us
     - < 1 s
   * - RTL
     - ``claim_none``, ``claim_wrong``
     - zero
     - FAIL, as required
     - 0x10
     - 51.1 us
     - < 1 s
   * - netlist
     - ``pass``
     - seed 1, seed 2, ones
     - PASS
     - 0x00
     - 51.1 us
     - 6 to 7 s
   * - netlist
     - ``stuck_lane1_e``
     - seed 1
     - PASS
     - 0x10
     - 51.1 us
     - 6 s
   * - netlist
     - ``stuck_output_buffer``
     - seed 1
     - PASS
     - 0x80
     - 51.1 us
     - 7 s
   * - netlist
     - ``claim_none``, ``claim_wrong``
     - seed 1
     - FAIL, as required
     - 0x10
     - 51.1 us
     - 7 to 8 s

The netlist build takes 738 s (Verilator 105 s, C++ 618 s), the RTL build 20 s. A second invocation on the
same netlist and bench skips both builds and takes 21 s. The March test itself takes 5,154 core cycles
(37.3 us). The ring sees done 40.0 us after the ``CONTROL`` write, since ``STATUS`` is polled once per 2.5 us
read. From the netlist's ``stuck_lane1_e`` log::

   fault: lane 1 E bank port a data output bit 13 stuck at 1
   t=8587.3 ns BIST start written to CONTROL
   t=13587.3 ns STATUS 0x0004, busy
   t=48587.3 ns STATUS 0x0018
   BIST_MAP 0x0010, test_done 1, test_fail 1, STATUS fail 1
   MACRO 0 lane 0 R bank  pass
   MACRO 1 lane 0 E bank  pass
   MACRO 2 lane 0 L bank  pass
   MACRO 3 lane 1 R bank  pass
   MACRO 4 lane 1 E bank  FAIL
   MACRO 5 lane 1 L bank  pass
   MACRO 6 input buffer   pass
   MACRO 7 output buffer  pass
   FIGURE bist_ring_ns 40000
   FIGURE simulated_ns 51087
   BENCH PASS

and from ``claim_wrong``::

   BENCH FAIL t=51087.3 ns BIST_MAP 0x0010, expected 0x0008

Run 11
------

The same cases ran on run 11's ECO netlist (``eco/6_final.v`` of ``build/runB``, MD5 b1f6644754e1242905108d8ba513f85f) through
``make bist-netlist``, three jobs, a netlist build of 697 s. Every case gave the result that it must, with the
same maps as on run 10's netlist::

   level    case                 must   bench       map  simulated us   wall s  result
   netlist  pass_seed1           pass   PASS       0x00          51.1        8  ok
   netlist  pass_seed2           pass   PASS       0x00          51.1        6  ok
   netlist  pass_ones            pass   PASS       0x00          51.1        7  ok
   netlist  stuck_lane1_e        pass   PASS       0x10          51.1        6  ok
   netlist  stuck_output_buffer  pass   PASS       0x80          51.1        6  ok
   netlist  claim_none           fail   FAIL       0x10          51.1        7  ok
   netlist  claim_wrong          fail   FAIL       0x10          51.1        6  ok
   BIST RUN PASS

The four-state runs were not repeated on this netlist.

Four-state simulation
---------------------

``--four-state`` also runs ``pass`` and ``stuck_lane1_e`` on the same netlist in Icarus 13, where flops and
memories start unknown. Both fail. Every wrapper's fail flag turns unknown when ``bist_clear`` falls and stays
so to the end of the run, so ``BIST_MAP`` reads 0x00xx and ``test_fail`` is unknown (a build of 10 s, 166 to
183 s per run). From ``pass``::

   BENCH FAIL t=51087.3 ns BIST_MAP 0x00xx, expected 0x0000
   BENCH FAIL t=51087.3 ns test_fail x, expected 0
   BENCH FAIL t=51087.3 ns STATUS fail bit x, expected 0

The cause is ``bist_expect`` in ``mpc_mbist``, which carries no reset and is first loaded in the first cycle of
the first March element. Until then it is unknown. The comparator's ``difference`` register then loads an
unknown value even with both compare strobes low, because synthesis built its input so that ``bist_expect``
reaches the output on two paths (lane 0 R bank, bit 0: an ``sg13g2_a22oi_1`` fed by ``bist_expect`` and by an
``sg13g2_a21oi_1`` of it). The function is 0 whenever both strobes are low, so silicon is not affected. The
first ``difference`` value after ``bist_clear`` falls is still the unknown one, and the sticky fail flag keeps
it. A run that loads ``bist_expect`` during the three cycles of ``ENTER``, or resets it, would give a clean first
run in four-state simulation as well. That is a change to the RTL and is not made here.

Not covered
-----------

- Neither simulation has cell, wire or macro delays, and no SDF is read. The quiet MEN cycles around
  ``BIST_EN`` are checked by the SRAM model at its pins, but the BIST timing itself is left to static timing in
  the bist mode.
- A stuck output bit is detected by any March read on its port. Stuck cells inside the array, coupling faults
  and address faults are not injected, and only two sites (lane 1 E on port A, the output buffer on port B) run
  on the netlist.
- The run starts unlocked. The hand-over at a sample-period boundary while locked, a request from
  ``test_mbist`` and a run with ``iq_clk`` stopped are in the chip testbench (``+test=bist``,
  ``+test=iqstop``), not here.
- The first run after reset fails in four-state simulation, as described above.

Run 12
------

The same cases ran on run 12's ECO netlist (``eco/6_final.v`` of ``build/runB``, MD5
7cd62a7f8da03c38ef8ecd3c774408a7) through ``make bist-netlist``, at commit 0432701, beside sign-off. The netlist
build took 701 s; every case gave the result it must::

  netlist  pass_seed1           pass   PASS       0x00          51.1        6  ok
  netlist  pass_seed2           pass   PASS       0x00          51.1        6  ok
  netlist  pass_ones            pass   PASS       0x00          51.1        7  ok
  netlist  stuck_lane1_e        pass   PASS       0x10          51.1        7  ok
  netlist  stuck_output_buffer  pass   PASS       0x80          51.1        8  ok
  netlist  claim_none           fail   FAIL       0x10          51.1        7  ok
  netlist  claim_wrong          fail   FAIL       0x10          51.1        7  ok
  BIST RUN PASS

The four-state run was not repeated on run 12's netlist.

Release 1.1, run 17
-------------------

Release 1.1 resets ``bist_expect``, and its benches and scripts come from ``eco/bist_reset.patch``. On run 17's
netlist (``bistresethold/6_final.v``, MD5 fcfd62d480f21eaf2dc0e14b9b70cf08) ``make bist-netlist`` took the
patched RTL for its RTL runs, and every case gave the result it must, with a netlist build of 598 s::

  netlist  pass_seed1           pass   PASS       0x00          51.1        6  ok
  netlist  pass_seed2           pass   PASS       0x00          51.1        6  ok
  netlist  pass_ones            pass   PASS       0x00          51.1        6  ok
  netlist  stuck_lane1_e        pass   PASS       0x10          51.1        6  ok
  netlist  stuck_output_buffer  pass   PASS       0x80          51.1        7  ok
  netlist  claim_none           fail   FAIL       0x10          51.1        6  ok
  netlist  claim_wrong          fail   FAIL       0x10          51.1        6  ok
  BIST RUN PASS

The four-state runs (``make bist-reset-cases``) now pass on release 1.1 and fail as recorded above on release
1.0 (``eco/6_final.v``, MD5 3f03f1b77d076b8dda2f5dad1bb207a7), which the patched script's
``--expect-four-state-fail`` requires::

  netlist  bistresethold/6_final.v
  4-state  pass                 pass   PASS       0x00          51.1      165  ok
  4-state  stuck_lane1_e        pass   PASS       0x10          51.1      180  ok
  BIST RUN PASS

  netlist  eco/6_final.v
  4-state  pass                 fail   FAIL     0x00xx          51.1      154  ok
  4-state  stuck_lane1_e        fail   FAIL     0x00xx          51.1      161  ok
  expected: FAIL with BIST_MAP unknown in pass and stuck_lane1_e, test_fail unknown in pass: seen
  BIST FOUR-STATE NEGATIVE CASE PASS

The first run after reset thus fails in four-state simulation on release 1.0 only. In ``stuck_lane1_e`` release
1.0 reads ``test_fail`` 1, since the stuck flag decides the OR of the flags.

Release 1.1, run 18
-------------------

Run 18, release 1.1's build (``runs/run18.rst``), wrote the same two netlists: ``bistreset/6_final.v`` has run
17's MD5 fcfd62d480f21eaf2dc0e14b9b70cf08 and ``eco/6_final.v`` has 3f03f1b77d076b8dda2f5dad1bb207a7. Its
``make bist-netlist`` (netlist build 678 s) and ``make bist-reset-cases`` gave the results above, case for case
and map for map.
