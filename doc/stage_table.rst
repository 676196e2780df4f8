Stage operation table
---------------------

A lane issues one stage update every four cycles. All of its work on one stage is fixed relative to the issue
cycle, which we call cycle 0 below. The sequencer raises ``fetch_valid`` with the slot and stage in cycle -3, and
the lane carries them down a tag pipeline to cycle 23, which loads the last write register of the stage. Every
multiplier issue, bank access and register load below is enabled by the tag of its own cycle, so a slot without
a stream leaves its cycles idle and changes nothing.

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
     - four 16x16 products of ``a * b`` in two stages, in the third cycle the real and imaginary sums with the
       rounding constant and an accumulator term, in the fourth the scaling and saturation; the modes add
       ``rnd(a * b, 15)`` or ``rnd(a * b, 14)`` to the accumulator, or subtract ``rnd(a * conj(b), LADDER_SHIFT)``
       from it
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

Each ``mpc_pipe_mul`` reduces its partial products to a sum row and a carry row in the first stage and adds the
two rows in the second. Every multiplier starts from registers: the operands of an issue are loaded into the
multiplier's own operand registers in the cycle before the issue, and the accumulator of ``mpc_cmac`` in the
cycle after it. The accumulating multiplier has two copies of each operand register, each feeding two of its
four products. The operand selects are one-hot registers, one set per multiplier and operand, loaded from the
tags a cycle earlier, so no tag register drives a whole operand bus. Operands come from the slot registers, from
the lane's holding registers or from a bank's read data register, which sits beside the macro pins.

Cycle by cycle
~~~~~~~~~~~~~~

A bank read is listed in the cycle its address is at the macro, with the cycle its data are used. Products are
listed in their issue cycle; results of the product and real multipliers come two cycles later, those of the
accumulating multiplier three cycles later.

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
     - ``b`` and ``f`` into the product operand registers
   * - 0
     - E reads F (data in 2)
     - product: ``b.re^2``, ``b.im^2``, ``f.re^2``, ``f.im^2``
     - issue
   * - 1
     - R reads kb (data in 3)
     -
     - ``B - (B >> LAMBDA_SHIFT)``
   * - 2
     - R reads kf (data in 4), L reads bd (data in 4)
     - product result: ``pb``, ``pf``
     - ``F - (F >> LAMBDA_SHIFT)``
   * - 3
     -
     -
     - ``Bn`` and ``Fn`` into the reciprocal operand registers; ``b`` into the L write register
   * - 4
     - L writes b, L reads w (data in 6)
     - accumulating: ``kb * f``
     - operands travel to the reciprocal unit; ``hb`` from ``pb`` and the lane's own leading-zero count of
       ``Bn`` into the real operand register; ``Bn`` into the E write register, ``Fn`` into its holding
       register; ``bd`` held for cycles 5 to 8
   * - 5
     - E writes Bn
     - accumulating: ``kf * bd``; real: ``g * hb``
     - ``Fn`` into the E write register
   * - 6
     - E writes Fn
     - accumulating: ``e * conj(bd)``
     - sum of ``kb * f`` with ``bd``
   * - 7
     -
     - accumulating: ``w * b``, result ``b1 = bd + rnd(kb * f, 15)``; real result: ``gh``
     - sum of ``kf * bd`` with ``f``
   * - 8
     -
     - accumulating result: ``f1 = f + rnd(kf * bd, 15)``
     - ``f1`` into the product operand registers; ``b1`` into the slot; sum of ``e * conj(bd)`` with ``w``
   * - 9
     -
     - product: ``f1 * conj(bd)``; accumulating result: ``w' = w - rnd(e * conj(bd), LADDER_SHIFT)``
     - ``w'`` into the L write register; reciprocal results captured: ``mB`` into the real operand
       register, ``mF``, ``zB``, ``zF``; sum of ``w * b`` with ``y``
   * - 10
     - L writes w'
     - product: ``b1 * conj(f)``; accumulating result: ``y1 = y + rnd(w * b, 14)``; real: ``gh * mB``
     - ``y1`` into the slot and, at stage 11, into the result register
   * - 11
     -
     - product result: ``Pf``; real: ``g * mB``
     - ``f1`` into the slot
   * - 12
     -
     - product result: ``Pb``; real: ``g * mF``, result ``gh * mB``
     - ``g1 = max(0, g - ((gh * mB) >> 16))`` into the slot
   * - 13
     -
     - real result: ``sB``
     - ``21 - zB`` and ``21 - zF`` into the shift registers; loop state complete
   * - 14
     -
     - real result: ``sF``
     - ``Pf``, ``Pb``, ``sB`` and ``sF`` into the product operand registers
   * - 15
     -
     - product: ``Pf.re * sB``, ``Pf.im * sB``, ``Pb.re * sF``, ``Pb.im * sF``
     -
   * - 16
     - R reads kf (data in 18)
     -
     -
   * - 17
     -
     - product result: four quotients ``p >>> (21 - z)``
     - quotients into their registers
   * - 18
     -
     -
     - ``kf`` and its quotients into the subtraction operand registers
   * - 19
     - R reads kb (data in 21)
     -
     - ``2 kf - q`` into the difference registers
   * - 20
     -
     -
     - ``kf'`` into the R write register
   * - 21
     - R writes kf'
     -
     - ``kb`` and its quotients into the subtraction operand registers
   * - 22
     -
     -
     - ``2 kb - q`` into the difference registers
   * - 23
     -
     -
     - ``kb'`` into the R write register
   * - 24
     - R writes kb'
     -
     -

The reflection update uses ``k - rnd(p, s) = (2k - (p >>> (s - 1))) >>> 1``, so the variable shift runs in
cycle 17, with kf and kb read from bank R a second time. Reading them again costs two free read slots of port A
and saves holding both coefficients for 15 cycles. The coefficient from the read data register and the quotient
pair selected for it are first loaded into the subtraction operand registers, in 18 for kf and 21 for kb. The
subtraction follows in the next cycle and the saturation in the cycle after that. The quotient select and the
32-bit subtraction together take longer than a cycle at the slow corner, so the operands are registered first.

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
     - 4, 5, 6, 7
     - 0, 1, 2, 3
   * - product multiplier
     - 0, 9, 10, 15
     - 0, 1, 2, 3
   * - real multiply-add
     - 5, 10, 11, 12
     - 1, 2, 3, 0
   * - R port A (reads)
     - 1, 2, 16, 19
     - 1, 2, 0, 3
   * - R port B (writes)
     - 21, 24
     - 1, 0
   * - E port A
     - -1, 0
     - 3, 0
   * - E port B
     - 5, 6
     - 1, 2
   * - L port A
     - 2, 4
     - 2, 0
   * - L port B
     - 4, 10
     - 0, 2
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
before the following issue reloads it. An operand, accumulator or sum register shared by the four issues of a
multiplier is loaded in cycles of four different residues and read in the cycle after each load. The real
operand register for ``mB`` is loaded in 9 and kept through 10, because no stage loads it in cycles of that
residue. The reciprocal results are captured in 9 and read up to 13, and the shift amounts are loaded in 13
for their use in 17. The quotients are loaded in 17 and read in 18 and 21. The subtraction operand registers
and the difference registers are loaded in every cycle and read in the cycle after each load, so no two
issues need them in the same cycle.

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
     - wire back, ``mB`` captured in the real operand register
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

The slot registers hold the stage's input values until their last use. Old f is read in -1, 3, 6 and 9 and
replaced by f1 at the end of 11. Old b is read in -1, 3 and 6 and replaced at the end of 8, and ``b1 * conj(f)``
takes b1 from its holding register. y is read in 8 and g in 4, 10 and 11, before they are replaced at the end of
10 and 12. The next stage of the slot reads its first values in cycle 15.

Bank order
~~~~~~~~~~

The address of a context word is ``{0, slot, stage, word}``, so within a sample period one address belongs to
one issue, and the issues of one slot and stage in successive periods are 240 cycles apart. A read and a write
of the same address in one cycle would therefore need one issue to read and write the word at the same
relative cycle. The table below gives the read and write cycles of every word. They are disjoint, and the
last write is in 24, so this never happens. Each word is read before it is written:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Word
     - Read in
     - Written in
   * - R0 kf
     - 2, 16
     - 21
   * - R1 kb
     - 1, 19
     - 24
   * - E0 F
     - 0
     - 6
   * - E1 B
     - -1
     - 5
   * - L0 w
     - 4
     - 10
   * - L1 bd
     - 2
     - 4

The last stage of a period issues in cycle 203 and writes in 227 at the latest, before the first read of the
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
