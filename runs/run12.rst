Run 12: the routed-database ECO with one corner per session
===========================================================

Run 12 repaired run 11's routed base database again, with the ECO of commit 0432701 (``flow/eco_timing.tcl`` and
``flow/unique_names.tcl``), on the same sign-off extraction of that database that run 11's ECO read (work folder
``build/runB``, variant ``eco``; run 11's ECO variant was kept aside as ``eco11``). Flow, floorplan, placement,
tree and routing are run 11's (flow at de41e2b, RTL of 7816ce8). The steps ran by the commands of ``make eco`` and
``make signoff`` in sequence, from sign-off's SPEFs already written for run 11.

What changed from run 11
------------------------

Run 11's ECO loaded both corners in one session. There a generated clock's latency mixes the corners: before its
shift pass it read shift hold at -7.60 ns, it added 548 hold cells with ``repair_timing -hold``, one of them
(``hold30678``, ``sg13g2_dlygate4sd3_1``) on the BIST pattern bit's fanout trunk, and sign-off then found func
setup at -1.084 ns behind that cell, shift setup at -0.381 ns behind 16 others, and a hold miss of 22 ps that the
two-corner view had not shown.

Run 12's ECO runs two sessions, each with one corner loaded, as sign-off judges a mode:

- The setup pass (``CORNERS=slow``) makes the structural edits of run 11 (scan input delay lines, falling-edge IQ
  registers on their pad nets and on a clock branch of their own, clock pad buffer, clock relays), repairs slew
  and capacitance in func and setup in func, shift and capture, and records each endpoint's worst setup slack
  over the four modes.
- The hold pass (``CORNERS=fast``) repairs hold in func, bist, shift and capture. Each endpoint short of the
  0.05 ns margin takes delay cells at its own pin, one at a time, so that every hold cell drives one pin; the cell
  is the smallest that covers what is short within the endpoint's setup allowance (setup slack less 0.1 ns, at
  2.4 times the cell's fast delay). It then legalizes, routes the changed nets again and fills.

ECO figures
-----------

.. list-table:: The ECO's own views of sign-off's extraction of the base database (worst slack)
   :header-rows: 1

   * - view
     - before repair
     - after repair
   * - setup pass, slow corner: func setup
     - +0.176 ns
     - +0.176 ns (no endpoint under the 0.1 ns margin)
   * - setup pass, slow corner: shift / capture setup
     - +3.842 / +3.898 ns
     - unchanged
   * - hold pass, fast corner: func hold
     - -0.030 ns
     - +0.051 ns, 139 cells (95 endpoints, then 1 on the reload)
   * - hold pass, fast corner: bist hold
     - +0.051 ns (after func)
     - no cell
   * - hold pass, fast corner: shift hold
     - -1.784 ns
     - +0.051 ns, 110 cells (25 endpoints, then 3)
   * - hold pass, fast corner: capture hold
     - -1.299 ns
     - +0.051 ns, 237 cells (51 endpoints, then 13)

The setup pass added 41 buffers by ``repair_design``, 5 driver buffers and 7 clock relays and took 11 minutes.
The hold pass added 486 hold cells (239 ``sg13g2_buf_2``, 26 ``sg13g2_dlygate4sd1_1``, 8 ``sd2_1`` and 213
``sd3_1``), each driving one endpoint pin (counted on the final database); no endpoint was left under the margin.
In all 677 cells were added and none resized, 104,309 cells stayed in place, and 892 nets were routed again.
Detailed routing ended with no violations; two rounds of antenna repair (27 nets, then 1) each took another
detailed route. The hold pass took 49 minutes, 38 of them in the three detailed routes at 12 threads.

Three attempts of the hold pass
-------------------------------

1. The setup pass listed only endpoints within 3 ns of setup slack, and the hold pass gave every other endpoint
   3 ns. The scan inputs and the rising-edge IQ registers, whose setup slack exceeds 20 ns, were stopped after 7
   cells, 0.17 to 0.64 ns short of hold (12 endpoints listed in the log). The setup pass now lists every endpoint
   with a setup check, and an endpoint may take 16 cells. Stopped before routing.
2. Two ``iq_d`` pad nets, which the setup pass had given their falling-edge registers, kept their old global
   route: touching a net's pins after the incremental global route has started does not change their positions,
   and the router reroutes only nets whose pin positions changed. The detailed router reached the new pins across
   two SRAMs on Metal5 and left 56 shorts with the SRAM straps::

     violation type: Short
       srcs: net:iq_d_in\[14\] net:VDD
       bbox = (835.8400, 1374.7000) - (836.0400, 1377.7000) on Layer Metal5

   A separate session on the setup pass's database showed the same guides with and without the touch, and a
   route through the west channel to the register once the pins were taken off before the start and put back
   after it. The hold pass now does that for every net that the setup pass changed (268 nets, 921 pins).
3. The run given here.

Net names
---------

``insert_buffer`` numbers the cells and nets that it adds from counters of their own. 485 of the hold cells' nets
took the name of a cell (``eco_hold30148`` and others), and the netlist written from the database stopped yosys
in sign-off's gate-level simulation (``Failed to detect width for identifier \eco_hold30148!``) and Icarus in the
scan flush (``'eco_hold30624' has already been declared in this scope``). ``flow/unique_names.tcl`` gives each
such net the suffix ``_net``; the ECO now runs it before it writes its database, and on run 12 it ran on the hold
pass's database (485 nets renamed) before the final report and GDS steps were run again. No pin or wire changed.
The first sign-off run on the database before the rename was stopped once the gate-level simulation had failed.

Sign-off
--------

``signoff run signoff/mpc.toml --record`` on the ECO database (``build/signoff/mpc``, 3,180 s at ``-j 11``,
beside the strict antenna deck and the netlist checks) gives::

  OPEN  electrical   29 of 37 items passed, 3012 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_iq_d_14/p2c 1.248 ns (at most 1.2)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _175404_/Y 315.8 fF (at most 300)
        (the same two pins in bist, shift and capture)
  FAIL  slack        72 of 74 items passed, 3017 s
        fail pending/setup/*: nothing fails under the pending row mpc:slack:setup/*: remove the row
        fail pending/hold/*: nothing fails under the pending row mpc:slack:hold/*: remove the row
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row mpc:record:*: remove the row
  SIGNOFF FAIL mpc (not signed off): 27 passed; failed: slack, record; open: electrical; not applicable:
        frozen, rebuilt, levels, faults

The three rows are removed from ``signoff/pending``; the electrical row now gives run 12's two pins. Sign-off was
not run again after the change.

.. list-table:: Sign-off, run 11 against run 12
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - setup, func and bist (slow)
     - -1.084 ns, 22 endpoints
     - +0.135 ns
   * - setup, shift / capture (slow)
     - -0.381 / +3.164 ns
     - +3.781 / +3.632 ns
   * - hold, worst (fast)
     - -0.022 ns, 2 endpoints (3 in shift and capture)
     - +0.000019 ns in func and bist, +0.010 ns in shift and capture
   * - slew / capacitance pins over (slow)
     - 1 (by 4 ps) / 0
     - 1 (pad output, by 48 ps) / 1 (by 15.8 fF)
   * - port skew, capture
     - 1.024 ns
     - 1.012 ns (bound 1.2 ns)
   * - static IR drop, functional (VDD / VSS)
     - 1.489% / 1.382%
     - 1.482% / 1.380%
   * - power, functional (typical)
     - 200.6 mW
     - 200.4 mW
   * - DRC / LVS
     - clean / clean
     - clean (591 rules with density) / clean (423,745 instances, 103,583 nets, 55 ports)

Every other group passed, gate-level simulation of the final netlist among them (20 of 20), after the rename
above. The hold figure of +0.000019 ns is at lane 1's reflection SRAM ``B_DIN[3]``, which the ECO's hold pass
read at or above its 0.05 ns margin on its estimated wires; the ECO's estimate of the new hold nets was kinder
than their extraction.

Port budgets, from ``scripts/port_slack.py --signoff build/signoff/mpc`` (worst over the three corners; an
input's figure is an upper bound where it shares endpoints with other startpoints):

.. list-table::
   :header-rows: 1

   * - port group
     - mode
     - setup (ns)
     - hold (ns)
   * - ``iq_d``, ``iq_frame``, ``iq_valid``
     - func
     - +22.025
     - +0.008 (``iq_d[0]``, slow)
   * - ``out_d``, ``out_frame``, ``out_valid``
     - func
     - +6.773
     - +6.437
   * - ``ring_sel``, ``ring_di``
     - func
     - +46.874
     - +0.849
   * - ``ring_do``
     - func
     - +44.374
     - +2.457
   * - ``rst_n``, ``test_mbist`` (bounded)
     - func
     - +1.458
     - no path
   * - status and BIST levels (bounded)
     - func
     - +10.637
     - no path
   * - tester inputs / outputs
     - shift
     - +3.312 / +4.561
     - +0.087 / +3.100
   * - tester inputs / outputs
     - capture
     - +3.255 / +12.837
     - +0.047 / +3.099

The script stopped with ``port_slack: no table build/signoff/nonexistent/timing/func/slow_1p08V_125C/sta.tsv``
when given a folder without sign-off's tables.

Own checks
----------

On the ECO database, its netlist and its finished GDS, at commit 0432701:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush and its three broken netlists
     - pass, all 16 chains at full depth; each broken netlist fails
   * - four-state reset and its negative case
     - pass; the netlist without three resets fails
   * - memory BIST over the ring
     - pass on the ECO netlist (``runs/bist-netlist.rst``)
   * - finished GDS and its spoiled cases
     - pass
   * - scan chains and the broken chain
     - pass, 16 chains of 564 to 581 flops, 24.6 to 25.3% of the flops per group edge; the broken database fails
   * - current density
     - functional 62.4% (VDD Metal1 at (528, 1270) um, beside lane 1's reflection SRAM), shift 15.4% of the
       technology limit (limit 70%; run 11: 59.9% and 13.9%)
   * - routing layers
     - pass, and the lifted net fails
   * - utilization
     - 47.85% at placement, 52.21% final (53% +/- 1), and the 60% case fails
   * - pinout and its spoiled cases
     - pass
   * - clock report, capture mode
     - group trees spread 0.57, 0.31, 0.90 and 0.39 ns at the slow corner, means 0.125 ns apart; 0.38, 0.18,
       0.60 and 0.25 ns at the fast corner
   * - strict antenna deck and its parser's cases
     - pass, worst 200.1 (8 items on one clock balance buffer), 2,439 s single-threaded

The shift configuration (``signoff run signoff/mpc-shift.toml --only power,ir``, ``build/signoff/mpc-shift``)
gives 62.9 mW at the typical corner and a drop of 0.357% on VDD and 0.328% on VSS. The own checks ran by the
commands of ``make own-checks`` (``build/runB-go4.sh``, not committed): the netlist checks and the strict antenna
deck beside sign-off, the others after it.

Not done
--------

- The chip was not rebuilt from an empty build folder by one ``make signoff``; run 12 reuses run 11's routed base
  database and sign-off's extraction of it.
- No second ECO round (``make eco2``) ran.
- The clock-tree settings proposed by the clock skew run record were not in this run.
