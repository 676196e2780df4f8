Parnaiba-MPC specification
==========================

Parnaiba-MPC is an eight-stream FM multipath canceller, built as a standalone chip in IHP SG13G2. It sits between a
car radio's multi-tuner front end and its audio DSP. Four antennas on two stations give eight complex baseband
streams at 576 kS/s. For each stream a 12-stage complex least-squares lattice orthogonalizes the input and a ladder
subtracts the echo estimates. The reflection coefficients follow a recursive least-squares update, and the ladder
coefficients follow the constant-modulus (CM) error of the output. An FM discriminator then gives a 16-bit MPX word
and a multipath quality word for every stream and sample.

The core runs at 138.24 MHz, which is 240 cycles per sample period. The pads, frames and ring registers that the
board sees are specified in the interface note. This document covers the inside: units, schedule, arithmetic,
clocks, test, floorplan and power.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``mpc_chip``
     - the 65 pads, test control and the core
   * - ``mpc_core``
     - every unit below; parameter ``LANES`` (2 to 4)
   * - ``mpc_iq_port``
     - DDR capture, frame toggle, input buffer (one two-port 256x32 SRAM, written on ``iq_clk``, read on
       ``core_clk``)
   * - ``mpc_sequencer``
     - 240-cycle period counter locked to the input frame, stage schedule, clear pass, BIST hand-over, status
   * - ``mpc_lane``
     - one lattice lane: two complex multipliers, a real multiply-add, loop registers, and three two-port 256x32
       banks R, E and L
   * - ``mpc_recip``
     - shared reciprocal unit with two pipelined channels, L and S
   * - ``mpc_cm_disc``
     - CM error, FM discriminator and quality word for the eight streams
   * - ``mpc_out_port``
     - output buffer (one two-port 256x32 SRAM), serializer, forwarded ``out_clk``
   * - ``mpc_ring``
     - serial register ring on ``ring_clk``, register file, handshake into the core domain
   * - ``mpc_mbist``
     - March C- test of every SRAM through its BIST port
   * - ``mpc_test_ctrl``
     - mode decode, clock muxes, scan-shift stagger, reset synchronizers and bypass

Every kit cell that the RTL instantiates sits in a wrapper: ``mpc_sram_2p``, ``mpc_clk_gate``, ``mpc_clk_mux``,
``mpc_clk_delay`` and ``mpc_sync``. Shared constants are in ``mpc_pkg``.

Streams map onto lanes as stream s to lane ``s mod LANES``, local slot ``s div LANES``. ``LANES`` is 2, so each
lane carries four streams and the chip has eight SRAMs. The value was chosen at the first synthesis as the one
whose cell count comes nearest the planned 29,000. Without the synthesis buffers the chip came to 79,898 cells at
two lanes, 104,718 at three and 127,669 at four (run record ``synth-lanes``). A lane is about 24,000 cells, of
which nine 16x16 multipliers take about 16,000, so the planned figure was low by a factor of about 2.7. Two lanes
also keep the synthesized size under 1.5 times the limit's planned 58,000 cells.

Sample period and schedule
--------------------------

A sample period is 240 core cycles, 16 ``iq_clk`` cycles and 30 ``out_clk`` cycles. The sequencer counts the
period from cycle 0 to 239.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycles
     - Work
   * - 0 to 11
     - read the previous frame's eight samples from the input buffer (two cycles of read latency) and load each
       lane with its streams' samples and last CM errors
   * - 12 to 203
     - twelve rounds of 16 cycles, one stage per stream and round
   * - 204 to 235
     - drain the lanes, then CM error, discriminator and quality word per stream, results into the output buffer
   * - 236 to 239
     - idle

In round r (0 to 11) lane k issues stream slot j at cycle ``12 + 16r + 4j + k``, if that slot holds a stream. A lane
therefore issues only in cycles equal to k modulo 4, and a stream issues its next stage 16 cycles after the last.
Lane k's reciprocal operands go to both channels four cycles after its issue, which is again k modulo 4, so up to
four lanes share the reciprocal unit without arbitration. The CM unit uses the reciprocal unit from cycle 208 on,
when no lane has an operand in flight.

At two lanes, the chosen count, every slot of every round is used. At three lanes 96 of 144 slots would be used,
and at four lanes 96 of 192. The schedule takes 192 cycles at any lane count.

The sequencer records the latest cycle of a period in which a result was written, as a high-water mark in
``FRAME_CYCLES``. It must stay at or below 239.

Datapath arithmetic
-------------------

The model in ``model/mpc_model.py`` is the bit-exact reference for everything in this section. The RTL and the
model agree on every output word.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Notes
   * - samples, errors f and b, output y, CM error e, reflection coefficients
     - Q1.15
     - signed 16-bit per component, complex values packed as ``{re, im}``
   * - ladder coefficients w
     - Q2.14
     - signed 16-bit per component
   * - energies F and B
     - Q8.24
     - unsigned 32-bit
   * - conversion factor g
     - Q1.15
     - unsigned 16-bit, 1.0 is 0x8000
   * - reciprocal
     - mantissa and shift
     - 16-bit mantissa m and 5-bit shift z, value ``(m / 2^16) * 2^(z - 7)``

We write ``sat16`` for a clamp to the signed 16-bit range, ``rnd(x, s)`` for ``(x + 2^(s-1)) >> s`` with an
arithmetic shift, ``cmul`` for the exact complex product, ``conj`` for the complex conjugate and ``mag2`` for
``re^2 + im^2``. Every intermediate keeps its exact value until a ``rnd`` or ``sat16`` is written.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Constant
     - Value
     - Meaning
   * - ``LAMBDA_SHIFT``
     - 8
     - forgetting factor 1 - 2^-8 of the energies
   * - ``ENERGY_FLOOR``
     - 0x00001000
     - 2^-12, applied at every reciprocal input
   * - ``ENERGY_INIT``
     - 0x00001000
     - energy after a clear
   * - ``LADDER_SHIFT``
     - 17
     - ladder step 1/2 on the Q2.30 gradient, which a shift of 16 brings to Q2.14
   * - ``CM_R2``
     - 0x2000
     - CM target modulus squared, 0.25
   * - ``QUALITY_SHIFT``
     - 4
     - smoothing of the quality word, 1/16
   * - ``W0_INIT``
     - 0x4000
     - ladder coefficient of stage 0 after a clear (1.0); the other stages start at 0

Lattice stage
~~~~~~~~~~~~~

Each stream runs twelve stages per sample. The loop state entering stage s is the forward error f, the backward
error b, the conversion factor g and the ladder sum y. Stage 0 starts from ``f = b = x(n)``, ``g = 1`` and
``y = 0``.

The context of a stream and stage holds six words from the previous sample: the reflection coefficients kf and kb
(bank R), the energies F and B (bank E), and the ladder coefficient w with the stage's delayed backward input
``bd = b(n-1)`` (bank L). The stream's CM error e of the previous sample is the same for all its stages.

#. ``f1 = sat16(f + rnd(cmul(kf, bd), 15))``
#. ``b1 = sat16(bd + rnd(cmul(kb, f), 15))``
#. ``y1 = sat16(y + rnd(cmul(w, b), 14))``
#. ``pb = mag2(b)``, ``pf = mag2(f)``, ``Bn = B - (B >> LAMBDA_SHIFT) + (pb >> 6)`` and
   ``Fn = F - (F >> LAMBDA_SHIFT) + (pf >> 6)``, both clamped to 32 bits
#. ``(mB, zB) = recip(Bn)`` on channel L and ``(mF, zF) = recip(Fn)`` on channel S
#. ``hb = ((pb >> 6) << zB) >> 16``, ``gh = (g * hb) >> 15`` and ``g1 = max(0, g - ((gh * mB) >> 16))``, where
   hb and gh are clamped to 16 bits
#. ``sB = (g * mB) >> 16`` and ``sF = (g * mF) >> 16``
#. ``Pf = sat16(rnd(cmul(f1, conj(bd)), 15))``, ``Pb = sat16(rnd(cmul(b1, conj(f)), 15))``,
   ``kf' = sat16(kf - rnd(Pf * sB, 22 - zB))`` and ``kb' = sat16(kb - rnd(Pb * sF, 22 - zF))``
#. ``w' = sat16(w - rnd(cmul(e, conj(bd)), LADDER_SHIFT))``
#. the context is written back as kf', kb', Fn, Bn, w' and ``bd = b``

Stage s+1 starts from f1, b1, g1 and y1. The ladder sum y1 of stage 11 is the stream's output y(n).

Steps 1, 2 and 8 form the least-squares estimate of each reflection coefficient, normalized by the energy of its
input and weighted by the conversion factor. The conversion factor falls from stage to stage by the share of the
backward error's energy in its running total, which is the only part of the loop that passes through the
reciprocal. The floor keeps both shifts at 19 or below, so every ``rnd`` shift above is at least 3.

Reciprocal
~~~~~~~~~~

``recip(E)`` floors E at ``ENERGY_FLOOR``, counts its leading zeros z, and normalizes ``n = E << z``. The six bits
below the leading one, ``i = n[30:25]``, address a seed table and the next ten bits, ``t = n[24:15]``, interpolate
it: ``m = S[i] - ((D[i] * t) >> 10)``. The table is ``S[i] = min(65535, round(2^22 / (64 + i)))`` for i from 0 to
63, ``S[64] = 32768`` and ``D[i] = S[i] - S[i+1]``. The result approximates ``1 / (E / 2^24)`` as
``(m / 2^16) * 2^(z - 7)``, within about 2^-14 relative.

Each channel takes one operand per cycle and returns it five cycles later from a register. The cycle before its
input register and the cycle after its output register are wire cycles, because the unit sits in the spine up to
0.7 mm from a lane.

CM error, discriminator and quality
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each stream, with the previous output yp and the quality state q held in ``mpc_cm_disc``:

#. ``py = mag2(y)`` and ``d = sat16(rnd(py, 15) - CM_R2)``
#. ``e = sat16(rnd(y * d, 15))`` per component, the CM error used by every stage of the next sample
#. ``ci = sat16(rnd(Im(cmul(y, conj(yp))), 15))``
#. ``(my, zy) = recip(py >> 6)`` and ``mpx = sat16(rnd(ci * my, 23 - zy))``
#. ``q' = q - (q >> QUALITY_SHIFT) + (|d| >> QUALITY_SHIFT)``, clamped to 16 bits

The output word of the stream is ``{mpx, q'}``. The MPX word is the sine of the phase step between samples, which
follows the frequency deviation closely up to 75 kHz. The quality word is the smoothed distance of the output's
modulus from its target, so it falls as the echoes are cancelled.

.. include:: stage_table.rst

.. include:: sequencer.rst

.. include:: ports.rst

.. include:: test.rst

.. include:: constraints.rst

Floorplan
---------

The SRAM is 702.83 x 136.97 um with every pin on its lower edge, on Metal2. Its obstruction covers Metal1 to
Metal4, so only Metal5 crosses it, and its pins must face the logic that uses them. The heavy traffic is between
each lane and its three banks, and between each lane and the reciprocal unit. Sample and result traffic is one
32-bit word a few times per sample period, so the west-to-east flow is narrow.

The macros stand in tiers of two, each tier's pins facing the band of logic that uses them. The floorplan script
holds the table for every lane count from 2 to 4 and drops the tiers and slots that have no macro. At two lanes
four tiers remain:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - From north
     - West slot
     - East slot
     - Orientation
   * - tier 1
     - lane 0 R
     - lane 0 E
     - R0, pins down into band 0
   * - band 0
     - lane 0
     -
     -
   * - tier 2
     - lane 0 L
     - lane 1 L
     - MX, pins up into band 0
   * - tier 3
     - lane 1 R
     - lane 1 E
     - R0, pins down into band 1
   * - band 1
     - lane 1, IQ port at the west end, output port at the east end
     -
     -
   * - tier 4
     - input buffer
     - output buffer
     - MX, pins up into band 1

At three lanes, tiers 5 and 6 hold lane 2's banks around band 2, as in the plan. At four lanes lane 3's L bank
takes the empty east slot of tier 6, and a seventh tier holds its R and E banks, pins down into band 3 at the
bottom. Tiers 2 and 3 stand back to back with a channel for supply straps. A
vertical spine between the west and east slots holds the reciprocal unit, the CM unit and the sequencer, the ring
near the north pads, and test control and the BIST controller near the south pads. Lane 1's L bank faces band 0 and
is read ahead, so its distance adds latency only.

The core is square and its side follows from the area. Eight macros take 0.770 mm2. Synthesis gives about
1.07 mm2 of cells without the synthesis buffers, and the script sizes the core for 1.47 times that, the growth
from synthesis to the final database measured in run 10, to leave room for scan, the clock tree and repair:

.. code-block:: text

   core side = sqrt((macro area + 1.47 * cell area) / 0.53)

This gives a core of 2,105 um and a die of 2,866 um. The pad ring needs 21 pads of 80 um on west and east,
about 1,700 um, so the core decides the die. The script derives the spine and the west and east margins from the
core width less two macro widths (1,405.66 um): each margin must be at least the 40 um macro halo and the spine at
least 100 um, and the script fails when they do not fit. At two lanes the spine is 279 um and each margin 140 um.
The bands share the height left by the tiers and channels, 688 um each at two lanes, and the script fails below
100 um.

Power grid
----------

The core ring is on TopMetal1 and TopMetal2 and is joined to every core supply pad. TopMetal1 straps run vertically
and TopMetal2 straps horizontally over the whole core, and Metal1 follows the standard-cell rows. Each ring edge is
10 um wide. The west and east edges lie on TopMetal1, 2 um apart. The north and south edges lie on TopMetal2, 5 um
apart, which the kit's layout rules recommend beside a TopMetal2 line wider than 5 um over a run of more than 50 um
(TM2.bR). The flow draws every side 2 um apart, and the supply ECO of release 1.3 moves the outer (VDD) edges on
TopMetal2 outward by 3 um, with the TopMetal1 ends and TopVia2 arrays that join them. Over each SRAM,
Metal5 straps cross its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and are joined to TopMetal1. Signals use
Metal1 to Metal5 only.

The limit is 2% static drop per rail at 1.25 times the heavier of the functional workload and a random-fill scan
shift at 25 MHz. Drop is linear in current, so the sign-off bar is 1.6% at the simulated load, 19.2 mV at 1.2 V.
Both workloads are analysed with current fed only at the supply pads. Current density on every segment of the grid
must stay under 70% of the technology limit.

Power and IR
~~~~~~~~~~~~

Every figure in this section is from run 19, the sign-off of release 1.2's final database (variant ``eco``). Power is computed
by sign-off at the typical corner (``typ_1p20V_25C``, 1.2 V, 25 C) on the extracted parasitics, with the activity
of two bench runs: the functional workload (``test=workload``, 128.4 us at the functional clocks) and the
random-fill scan shift at 25 MHz (``test=shift``, 102.4 us). The activity comes from runs without cell delays, so
glitch power is left out. The specification sets no power limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Functional (mW)
     - Shift (mW)
   * - clock network
     - 91.11
     - 16.76
   * - sequential
     - 61.13
     - 19.16
   * - combinational
     - 30.56
     - 10.17
   * - SRAM macros
     - 11.07
     - 0.93
   * - pads
     - 6.56
     - 15.65
   * - total
     - 200.42
     - 62.67
   * - leakage, included above
     - 0.111
     - 0.111

The clock network and the flops take three quarters of the functional power, since no clock is gated. In shift the
pads take a quarter, because the 16 scan outputs drive random data into 10 pF each.

Static IR drop is analysed by sign-off for each rail with the instance powers above, fed only at the five supply
pads of the rail, whose own current is left out. The drop scales with the load, so ``scripts/ir_map.py`` gives the
drop at 1.25 times each load as well. The functional workload is the heavier, and at 1.25 times its load the drop
is 1.887% on VDD and 1.739% on VSS, against the limit of 2%.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 14 14 36

   * - Workload
     - Rail
     - Worst drop
     - Mean drop
     - At 1.25 times the load
     - Worst location (um)
   * - functional
     - VDD
     - 18.1 mV, 1.510%
     - 15.4 mV
     - 1.887%
     - (1182.0, 1859.8)
   * - functional
     - VSS
     - 16.7 mV, 1.391%
     - 13.7 mV
     - 1.739%
     - (1430.4, 1999.6)
   * - shift
     - VDD
     - 4.32 mV, 0.360%
     - 3.72 mV
     - 0.450%
     - (1182.0, 1859.8)
   * - shift
     - VSS
     - 3.97 mV, 0.331%
     - 3.32 mV
     - 0.413%
     - (1421.3, 1969.4)

The worst points lie in the middle of the core's logic bands, about 1 mm from the nearest supply pads. Run 10
read 1.291% on VDD, when the Metal1 rails still drew current from the core ring at their ends. With the rails fed
from the straps alone, the worst drop is 2.6 mV higher in run 19 and still within the limit. The
maps (``make ir-maps``) show the worst drop in each pixel, scaled to the worst drop of the map. Grey areas hold no
supply terminal, and the SRAMs are among them.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Rail
     - Functional
     - Shift
   * - VDD
     - .. image:: ../runs/img/ir_mpc_VDD.png
          :width: 100%
     - .. image:: ../runs/img/ir_mpc-shift_VDD.png
          :width: 100%
   * - VSS
     - .. image:: ../runs/img/ir_mpc_VSS.png
          :width: 100%
     - .. image:: ../runs/img/ir_mpc-shift_VSS.png
          :width: 100%

``scripts/current_density.py`` reads sign-off's current in every grid segment and via and divides it by the
technology limit of the shape. The worst share per layer is:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Layer
     - VDD, functional
     - VSS, functional
     - VDD, shift
     - VSS, shift
   * - Metal1
     - 62.0%
     - 58.8%
     - 14.4%
     - 14.6%
   * - Metal2
     - 1.8%
     - 1.8%
     - 0.4%
     - 0.4%
   * - Metal3 to Metal5
     - 21.6%
     - 13.8%
     - 5.3%
     - 3.4%
   * - TopMetal1
     - 29.2%
     - 22.3%
     - 6.9%
     - 5.3%
   * - TopMetal2
     - 15.1%
     - 17.4%
     - 3.6%
     - 4.2%
   * - Via1 to Via4
     - 4.6%
     - 3.7%
     - 1.1%
     - 0.9%
   * - TopVia1
     - 9.0%
     - 5.2%
     - 2.1%
     - 1.3%
   * - TopVia2
     - 10.6%
     - 12.5%
     - 2.6%
     - 3.0%

Every layer is under the 70% limit in both workloads. The worst segment is a VDD Metal1 rail at
(527.6, 1436.4 um), which carries 0.273 mA in 0.44 um, against 104.3% on a VSS rail beside the core ring in
run 10. The Metal1 rails now end short of the ring and draw their current from the straps only.
