Stage operation table
---------------------

A lane issues one stage update every four cycles. All of its work on one stage is fixed relative to the issue
cycle, which we call cycle 0 below. The sequencer raises ``fetch_valid`` with the slot and stage in cycle -3, and
the lane carries them down a tag pipeline to cycle 21, the last write of the stage. Every multiplier issue, bank
access and register load below is enabled by the tag of its own cycle, so a slot without a stream leaves its
cycles idle and changes nothing.

Resources
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Resource
     - Module
     - Use
   * - accumulating complex multiplier
     - ``mpc_cmac``
     - four 16x16 products of ``a * b`` in two stages, then in the third cycle the real and imaginary sums
       with rounding, an accumulator term and saturation; the modes add ``rnd(a * b, 15)`` or
       ``rnd(a * b, 14)`` to the accumulator, or subtract ``rnd(a * conj(b), LADDER_SHIFT)`` from it
   * - product multiplier
     - four ``mpc_pipe_mul``
     - four independent 16x17 products in two stages; the lane forms energy sums, rounded correlations or
       shifted quotients from them in the third cycle
   * - real multiply-add
     - ``mpc_pipe_mul``
     - one product of two unsigned 16-bit values in two stages, then the subtraction of the conversion factor
   * - banks R, E and L
     - ``mpc_sram_2p``
     - port A reads, port B writes; read data arrive two cycles after the address, a write takes effect in
       the cycle after its write register is loaded

Operands come from the lane's registers or straight from a bank's read data register, which sits beside the
macro pins. Values of the loop state are read from their slot registers one cycle ahead into holding registers
(f and b for cycles 0 and 11, e for 6, f for 3 and b for 8, the accumulator f for 7 and y for 10, g for 5, 11
and 12), so that every multiply and accumulate cycle starts from a register and at most a two-level select.

Cycle by cycle
~~~~~~~~~~~~~~

A bank read is listed in the cycle its address is at the macro, with the cycle its data are used. Products are
listed in their issue cycle, and their results two cycles later.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Cycle
     - Banks
     - Multipliers
     - Other
   * - -3
     -
     -
     - fetch of slot and stage
   * - -1
     - E reads B (data in 1)
     -
     -
   * - 0
     - E reads F (data in 2)
     - product: ``b.re^2``, ``b.im^2``, ``f.re^2``, ``f.im^2``
     - issue
   * - 1
     - R reads kb (data in 3)
     -
     - ``B - (B >> LAMBDA_SHIFT)``
   * - 2
     -
     - product result: ``pb``, ``pf``
     - ``F - (F >> LAMBDA_SHIFT)``
   * - 3
     - R reads kf (data in 5), L reads bd (data in 5)
     - accumulating: ``kb * f``
     - ``Bn`` and ``Fn`` into the reciprocal operand registers and the E write register; ``b`` into the
       L write register
   * - 4
     - E writes Bn, L writes b
     -
     - operands travel to the reciprocal unit; ``hb`` from ``pb`` and the lane's own leading-zero count of
       ``Bn``; ``Fn`` into the E write register
   * - 5
     - E writes Fn
     - accumulating: ``kf * bd``, result ``b1 = bd + rnd(kb * f, 15)``; real: ``g * hb``
     - ``bd`` held for cycles 6 to 9
   * - 6
     - L reads w (data in 8)
     - accumulating: ``e * conj(bd)``
     -
   * - 7
     -
     - accumulating result: ``f1 = f + rnd(kf * bd, 15)``; real result: ``gh``
     -
   * - 8
     -
     - accumulating: ``w * b``, result ``w' = w - rnd(e * conj(bd), LADDER_SHIFT)``
     - ``w'`` into the L write register; ``b1`` into the slot
   * - 9
     - L writes w'
     - product: ``f1 * conj(bd)``
     - reciprocal results captured: ``mB``, ``zB``, ``mF``, ``zF``
   * - 10
     -
     - accumulating result: ``y1 = y + rnd(w * b, 14)``; real: ``gh * mB``
     - ``y1`` into the slot and, at stage 11, into the result register
   * - 11
     -
     - product: ``b1 * conj(f)``, result ``Pf``; real: ``g * mB``
     - ``f1`` into the slot
   * - 12
     -
     - real: ``g * mF``, result ``gh * mB``
     - ``g1 = max(0, g - ((gh * mB) >> 16))`` into the slot
   * - 13
     -
     - product result: ``Pb``; real result: ``sB``
     - ``zB`` and ``zF`` held for cycle 16; loop state complete
   * - 14
     -
     - product: ``Pf.re * sB``, ``Pf.im * sB``, ``Pb.re * sF``, ``Pb.im * sF`` (``sF`` from the real result)
     -
   * - 16
     - R reads kf (data in 18)
     - product result: four quotients ``p >>> (21 - z)``
     -
   * - 18
     - R reads kb (data in 20)
     -
     - ``kf'`` into the R write register
   * - 19
     - R writes kf'
     -
     -
   * - 20
     -
     -
     - ``kb'`` into the R write register
   * - 21
     - R writes kb'
     -
     -

The reflection update uses ``k - rnd(p, s) = (2k - (p >>> (s - 1))) >>> 1``, so the variable shift runs in
cycle 16 and the subtraction in cycles 18 and 20, with kf and kb read from bank R a second time. Reading them
again costs two free read slots of port A and saves holding both coefficients for 15 cycles.

Fit at every lane count
~~~~~~~~~~~~~~~~~~~~~~~

A lane issues only every fourth cycle, so two issues of one lane are in flight in the same cycle only at
relative cycles that are equal modulo 4. A resource is therefore free of conflicts when one stage uses it at
most once in each residue modulo 4. The table below shows that each multiplier is used exactly once in each
residue, and each bank port at most once.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Resource
     - Cycles
     - Residues modulo 4
   * - accumulating multiplier
     - 3, 5, 6, 8
     - 3, 1, 2, 0
   * - product multiplier
     - 0, 9, 11, 14
     - 0, 1, 3, 2
   * - real multiply-add
     - 5, 10, 11, 12
     - 1, 2, 3, 0
   * - R port A (reads)
     - 1, 3, 16, 18
     - 1, 3, 0, 2
   * - R port B (writes)
     - 19, 21
     - 3, 1
   * - E port A
     - -1, 0
     - 3, 0
   * - E port B
     - 4, 5
     - 0, 1
   * - L port A
     - 3, 6
     - 3, 2
   * - L port B
     - 4, 9
     - 0, 1
   * - reciprocal channels L and S
     - operands in 4, results captured in 9
     - 0 relative to the issue, which is k modulo 4 in the period for lane k

The stage needs 36 real products: six complex products (``kf * bd``, ``kb * f``, ``w * b``, ``f1 * conj(bd)``,
``b1 * conj(f)``, ``e * conj(bd)``) and four squares on the two complex multipliers take 28, the four
reflection steps take the last issue of the product multiplier, and ``g * hb``, ``gh * mB``, ``g * mB`` and
``g * mF`` take the real multiply-add. That is all 36 slots of four cycles. A stage uses only its own cycles, so
it fits whether or not the neighbouring slots hold streams. At two lanes every slot of every round is issued,
and the table holds without borrowing an idle one. The reciprocal channels see lane k only in cycles equal to k
modulo 4, so up to four lanes share them.

Each register that holds a value between cycles is loaded at one relative cycle and read within the next four,
before the following issue reloads it. A holding register shared by several cycles of a stage is loaded in
cycles of different residues and read in the cycle after each load. The reciprocal results are captured in 9 and read up to 13, and the
shifts are copied in 13 for their use in 16. The quotients are loaded in 16 and read in 18 and 20.

Recurrence
~~~~~~~~~~

The next stage of the same stream issues in cycle 16 and reads its loop state from the slot registers. The
recurrence closes through the conversion factor, which passes the reciprocal:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step on the conversion factor path
   * - 0 to 2
     - ``mag2(b)`` in the product multiplier and the sum ``pb``
   * - 3
     - ``Bn`` into the reciprocal operand register
   * - 4
     - wire to the reciprocal unit; ``hb`` computed in the lane in parallel
   * - 5 to 8
     - reciprocal stages; ``g * hb`` and ``gh`` in 5 to 7
   * - 9
     - wire back, ``mB`` captured
   * - 10 and 11
     - ``gh * mB``
   * - 12
     - ``g1`` subtracted, clamped and written into the slot register
   * - 13
     - loop state ready; an issue in 14 could read it

The other loop values are ready earlier: ``b1`` is in the slot after 8, ``y1`` after 10 and ``f1`` after 11. The
loop therefore closes in 14 cycles, within the specification's bound, and the schedule issues the next stage in
16. The lane counts the leading zeros of ``Bn`` itself in cycle 4, because ``hb`` needs ``zB`` before the
reciprocal returns.

The slot registers hold the stage's input values until their last use. Old f is read in -1, 2, 6 and 10 and
replaced by f1 at the end of 11. Old b is read in -1, 3 and 7 and replaced at the end of 8, after which b1 is
read in 10. y is read in 9 and g in 4, 10 and 11, before they are replaced at the end of 10 and 12. The next
stage of the slot reads its first values in cycle 15.

Bank order
~~~~~~~~~~

The address of a context word is ``{0, slot, stage, word}``, so within a sample period one address belongs to
one issue, and the issues of one slot and stage in successive periods are 240 cycles apart. A read and a write
of the same address in one cycle would therefore need one issue to read and write the word at the same
relative cycle. The read and write cycles of each bank above are disjoint, and the last write is in 21, so
this never happens. Each word is read before it is written:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Word
     - Read in
     - Written in
   * - R0 kf
     - 3, 16
     - 19
   * - R1 kb
     - 1, 18
     - 21
   * - E0 F
     - 0
     - 5
   * - E1 B
     - -1
     - 4
   * - L0 w
     - 6
     - 9
   * - L1 bd
     - 3
     - 4

The last stage of a period issues in cycle 203 and writes in 224 at the latest, before the first read of the
next period in cycle 11.

Clear pass and BIST
~~~~~~~~~~~~~~~~~~~

On ``clear_start`` the lane writes all 128 addresses of each bank through port B in 128 cycles, one address per
cycle in all three banks at once, stages 12 to 15 included: kf and kb 0, F and B ``ENERGY_INIT``, w
``W0_INIT`` at stage 0 and 0 elsewhere, bd 0. Nothing is read. While ``bist_en`` is high the lane ignores
``fetch_valid`` and issues nothing.

Verification
~~~~~~~~~~~~

The unit test in ``tests/unit/lane`` runs two, three and four lanes with the shared reciprocal unit and the
kit's SRAM model, driven on the period schedule above. Its vectors come from the model: FM inputs with echoes,
full-scale random inputs and CM errors, corner values, a long full-scale input that saturates the energies, and
a long silence followed by a burst, which drives ``g1`` below zero before its clamp. Every reciprocal operand
(``Bn``, ``Fn``), every reciprocal result and every output y is compared, and the bank ports are checked for
reads of unwritten addresses and same-address read and write. The reciprocal unit is also tested alone on 259
operands, among them 0, the floor and every power of two. A run with one changed expected word must fail.
