Reference model
===============

The reference model is a bit-exact Python description of the datapath: the lattice stage, the reciprocal, and the
CM error with discriminator and quality word, as the specification defines them in section Datapath arithmetic. It
works on integers only, so every output word of the RTL can be compared with it. The constants stand once, at the
top of ``model/mpc_model.py``, and mirror ``rtl/mpc_pkg.sv``. The model needs Python 3.11 and numpy, and numpy is
used only by the signal generator and the measurements, never in the bit-exact path.

Interface
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Name
     - Use
   * - ``recip(E)``
     - returns the mantissa and shift ``(m, z)`` of the reciprocal unit for a 32-bit energy
   * - ``stage(loop, context, e)``
     - one stage update; ``loop`` is ``Loop(f, b, g, y)`` and ``context`` is ``Context(kf, kb, F, B, w, bd)``;
       returns the loop state for the next stage and the context to write back
   * - ``cm_disc(y, yp, q)``
     - returns the CM error, the MPX word and the new quality word
   * - ``Stream``
     - twelve contexts with the stream's previous output, quality word and CM error; ``step(x)`` takes an input
       word ``{I, Q}`` and returns the output word ``{mpx, quality}``, ``clear()`` sets the state of a clear pass
   * - ``Chip``
     - eight streams; ``step(frame)`` takes eight input words and returns eight output words
   * - ``pack``, ``unpack``
     - between a complex pair and its 32-bit word ``{re, im}``

Complex values are pairs of Python integers. ``python3 model/mpc_model.py`` runs a short self-test of the
reciprocal table, the rounding and a few known output words, and fails when a constant differs from
``rtl/mpc_pkg.sv``.

A sample period without a stage issue, as after a lock, is modelled by not calling ``step`` for that frame. The
contexts and the CM error then stay as they were, as in the RTL.

Test vectors
------------

``python3 model/gen_cases.py`` writes the vectors in ``tests/cases/``, and ``tests/cases/README.rst`` lists the
files and their record layouts. In short:

- the workload, 64 frames of eight FM multipath streams, with the expected output of every frame after a clear
  pass before frame 0;
- the restart set, the first four output frames after a clear before each of the 64 frames, for the reset tests;
- directed frame files (zero input, full-scale corners, a held full-scale word that clamps the energies, a tone
  per stream, random words);
- unit records for the reciprocal, the CM unit and single stage updates.

Seeds are fixed, so the files change only with the model. ``python3 model/gen_cases.py --check`` rebuilds the
files in memory and fails when a committed file is missing or differs. The input words come from floating-point
signal synthesis, so a different numpy or libm can change an input word in its last bit, and the check then
reports the difference. The committed files stay the reference in that case, because each expected output file
follows from its input file by integer arithmetic alone.

Signals
-------

``model/signals.py`` makes the eight input streams at 576 kS/s. Even streams carry a mono message of three audio
tones up to 15 kHz, odd streams a stereo multiplex with two tones per channel, the 19 kHz pilot at 10% and the
difference signal on the 38 kHz subcarrier. The peak message is 1, for 75 kHz deviation. Because the message is a
sum of tones, its phase is known in closed form, and every echo is the same signal delayed exactly, with no
interpolation.

Each stream has a direct path and one to three echoes, delayed 2 to 20 us with gains of 0.15 to 0.6 relative to
the direct path and random phases. The sum is scaled to a mean modulus of 0.35 and complex noise is added at
35 dB SNR. The generator fails when a component would clip.

Convergence
-----------

``model/convergence.py`` runs the model on the eight streams and compares two discriminators with the transmitted
message: the CM unit alone on the raw input, and the full canceller. Both MPX outputs are measured against
``sin`` of the clean direct path's phase step, after a 60 kHz low-pass filter on the error, which keeps the MPX
band that the audio processor uses. The modulus spread is the standard deviation of ``|y|`` over its mean, which
the CM criterion drives towards 0. Figures are means over the eight streams.

The table was produced with ``python3 model/convergence.py --samples 32000 --window 4000``.

.. list-table::
   :header-rows: 1

   * - Samples
     - Quality word
     - MPX SNR raw (dB)
     - MPX SNR out (dB)
     - Modulus spread raw
     - Modulus spread out
   * - 0 to 4000
     - 1677
     - 19.2
     - 20.8
     - 0.184
     - 0.131
   * - 4000 to 8000
     - 1328
     - 19.2
     - 22.8
     - 0.182
     - 0.102
   * - 8000 to 12000
     - 1158
     - 19.2
     - 24.1
     - 0.186
     - 0.089
   * - 12000 to 16000
     - 996
     - 19.1
     - 24.9
     - 0.186
     - 0.076
   * - 20000 to 24000
     - 828
     - 19.3
     - 25.7
     - 0.185
     - 0.064
   * - 28000 to 32000
     - 751
     - 19.2
     - 26.0
     - 0.184
     - 0.059

The canceller settles in about 16,000 samples (28 ms) and gains about 6 to 7 dB of MPX SNR on average. With ``--ladder-shift 16``, seven of the eight
streams gained 4 to 12 dB in the last window (stream 1 from 15.1 to 27.0 dB, stream 7 from 10.2 to 20.5 dB). Stream 3,
with echoes of 0.33 at 6.0 us and 0.40 at 16.3 us, did not improve within the run (10.2 dB against 11.2 dB raw). We
have not found the cause, and the stream stays in the workload as a hard case. The ``--per-stream`` option prints
every stream.

The result holds over the input range. At ``--ladder-shift 16`` and a mean modulus of 0.25 the last window of a 16,000-sample run reaches
24.6 dB, at 0.5 it reaches 25.2 dB, against 19.1 dB raw (``--amplitude 0.25`` and ``--amplitude 0.5``).

Choice of the shifts
~~~~~~~~~~~~~~~~~~~~

We set ``LAMBDA_SHIFT`` to 8 from this measurement, and ``LADDER_SHIFT`` to 17 for the long-run behaviour below. With a forgetting factor of
1 - 2^-5 the reflection coefficients follow the instantaneous frequency of the FM signal within a few tens of
samples. The backward errors that the ladder weighs then change their meaning faster than the ladder can adapt,
and with a ladder step of 2^-4 the gradient of the upper stages, whose backward errors are near 30 dB below the
input, rounds to zero. With ``--lambda-shift 5 --ladder-shift 20`` the last window of the 32,000-sample run gives
20.4 dB against 19.2 dB raw and a modulus spread of 0.159.

A memory of 256 samples keeps the energies within 32 bits for any mean input power up to full scale. A ladder step
of 1 gave the best figure among steps from 2^-1 to 2^2. In runs of 16,000 samples with a window of 4000 the last
window reaches:

.. list-table::
   :header-rows: 1

   * - ``--ladder-shift``
     - 14
     - 15
     - 16
     - 17
   * - MPX SNR out (dB)
     - 23.1
     - 25.2
     - 25.7
     - 24.9

A larger step lowers the quality word further (512 at ``--ladder-shift 14``) but costs MPX SNR, so the quality
word alone does not choose the step. A smaller step slows the upper stages. ``LAMBDA_SHIFT`` 9 or 10
gains about 1.3 dB more but halves or quarters the energy headroom, so we keep 8.

Long runs
~~~~~~~~~

Over longer runs the ladder coefficients of the upper stages drift towards the Q2.14 limit. Their backward errors
carry little energy, so the CM criterion hardly restrains them, and the MPX SNR slowly falls while the quality word
stays level. A smaller step slows both the convergence and the drift. The figures below are means over the eight
streams from ``python3 model/convergence.py --samples 96000 --window 12000 --ladder-shift N``.

.. list-table::
   :header-rows: 1

   * - Samples
     - MPX SNR raw (dB)
     - out, shift 16 (dB)
     - out, shift 17 (dB)
     - out, shift 18 (dB)
   * - 0 to 12000
     - 19.2
     - 23.2
     - 22.3
     - 21.3
   * - 12000 to 24000
     - 19.2
     - 25.6
     - 25.4
     - 23.9
   * - 36000 to 48000
     - 19.3
     - 24.8
     - 25.7
     - 25.5
   * - 84000 to 96000
     - 19.2
     - 23.0
     - 25.2
     - 25.7

At shift 16, stream 3 falls below its raw figure after about 12,000 samples and reaches 6.9 dB against 11.2 dB raw
in the last window. Every other stream stays above its raw figure over the whole run.

We therefore use a shift of 17. It gives up about 1 dB in the first 12,000 samples and holds its figure over the
whole run.
