Crest-factor reduction
~~~~~~~~~~~~~~~~~~~~~~

Each ``cfr_stage`` lowers the peaks of the sample stream by subtracting a
windowed copy of the clipping correction around every peak, as in "A Joint Crest
Factor Reduction and Digital Predistortion for Power Amplifiers Linearization
Based on Clipping-and-Bank-Filtering" (Section II-A for the correction, Section
III-C for the window). For every sample *u* the stage computes the squared
magnitude *p* and, in parallel, the correction

    c = u (1 - A / \|u\|)

where *A* is the threshold. When the sample is a peak, the lowest-numbered free
pulse generator is loaded with *c* and subtracts c w[k] from the 33 samples
centred on the peak. The stage takes one sample per cycle and its output follows
its input by exactly 29 cycles.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``in_i``, ``in_q``
     - in
     - 16 each
     - signed input sample
   * - ``threshold``
     - in
     - 16
     - peak threshold *A* as an unsigned magnitude
   * - ``window``
     - in
     - 17 x 16
     - w[k] for k = 0..16, unsigned Q1.15, with w[32 - k] = w[k]
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - signed output sample, registered
   * - ``peak_dropped``
     - out
     - 1
     - one-cycle pulse for a peak that found every generator busy

The parameter ``GENERATORS`` (1 to 3) sets the number of pulse generators.

Pipeline
^^^^^^^^

Sample *n* enters in cycle *n* and sits in register stage *k* during cycle
*n* + *k*. The correction path runs 12 cycles from the input to the first
generator product, so a generator loaded for the peak *n0* meets sample
*n0* - 16 + *k* with tap *k*, and the window centre w[16] lands on the peak
sample itself. The delay line is 26 samples long. Its last sample goes into
the product of generator 0 as an extra row of the partial-product tree, so that
generator delivers its pulse term minus the delayed sample, and the output
stage only adds the generators' results and saturates the negated sum.

Every multiply of the stage (``cfr_multiply``) takes two cycles. The first
reduces the partial products, a Baugh-Wooley sign correction and the rounding
constant with 3:2 compressors to a sum and a carry row, and the second adds the
two rows. The squared magnitude (``cfr_magnitude``) works the same way, with the
rows of both squares merged into one sum and one carry row in stage 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Correction path
     - Peak test
   * - 1
     - partial products of I^2 and Q^2, reduced to two rows
     -
   * - 2
     - *p* = I^2 + Q^2, the two rows added
     -
   * - 3
     - ``recip_sqrt`` normalize
     - *p* held for one cycle of look-ahead
   * - 4
     - ``recip_sqrt`` table, *m* and *h*
     - peak flag
   * - 5, 6
     - product *A m*
     - flag delayed
   * - 7
     - gain *g* = 1 - A / \|u\| (denormalize, round, clamp)
     - flag delayed
   * - 8, 9
     - correction *c* = u g
     - flag delayed
   * - 10
     - allocation, generator holds *c*, tap 0 and w[0]
     - ``peak_dropped``
   * - 11, 12
     - generator product for tap 0
     -
   * - 26
     - last delay-line register, into generator 0
     -
   * - 29
     - negated sum of the generator results, saturated
     -

The shift by the half shift *h* is applied after the product *A m* rather than
inside the reciprocal square root, so that the multiply keeps every bit of the
mantissa. The threshold square *A*\ :sup:`2` is computed from ``threshold`` in
two cycles of its own. The threshold is meant to be static, and for a few cycles
after a change a sample can be tested against one value and corrected with the
other.

Peaks
^^^^^

Sample *n* is a peak when

    p[n] > A^2  and  p[n] >= p[n-1]  and  p[n] > p[n+1]

so a plateau of equal powers has its peak on the last sample, and two peaks are
at least two samples apart. Since *p* is at most 2^31, a threshold of 0xFFFF
never finds a peak and the stage is then a pure delay of 29 cycles. A zero sample
is never a peak, even for *A* = 0.

Correction arithmetic
^^^^^^^^^^^^^^^^^^^^^

Every step below is exact except where a rounding is named. Rounding is round
half up as everywhere in the datapath.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Stage
     - Format
     - Computation
   * - *p*
     - 2
     - unsigned 32-bit
     - I^2 + Q^2
   * - *m*, *h*
     - 4
     - unsigned 16-bit, 0..15
     - ``recip_sqrt`` of *p*, 1/\|u\| ~= m 2^(h - 31)
   * - *P*
     - 6
     - unsigned 32-bit
     - A m
   * - *s*
     - 7
     - unsigned 32-bit
     - floor(P / 2^(15 - h))
   * - *r*
     - 7
     - unsigned Q1.15
     - min(floor((s + 1) / 2), 32768), which is A / \|u\| rounded and clamped at 1.0
   * - *g*
     - 7
     - unsigned Q1.15, 0 to 32768
     - 32768 - r
   * - *c*
     - 9
     - signed 16-bit
     - round(u g / 2^15) for I and Q
   * - pulse term
     - 12
     - signed 17-bit
     - round(c w[k] / 2^15) for I and Q
   * - output
     - 29
     - signed 16-bit
     - saturate(delayed sample - sum of the pulse terms of all generators), formed as saturate(-(t0 + t1)) with t0 = term of generator 0 - delayed sample

Note that t0 needs 18 bits, since a window above 1.0 gives a pulse term of up
to 65,535 in size, so the multiply of generator 0 sums its rows in 33 bits.

The correction can't overflow 16 bits because *g* is at most 1.0. Note that *r*
can exceed 1.0 for a peak just above the threshold, because the reciprocal
square root is up to 0.4% high, and the clamp then gives *g* = 0 and a zero
pulse. The correction is computed for every sample but used only for peaks.

Allocation and pulses
^^^^^^^^^^^^^^^^^^^^^

Allocation takes one cycle and can accept a peak in every cycle. The peak is
given to the lowest-numbered free generator. If every generator is busy, the
peak is dropped and ``peak_dropped`` is high for one cycle, 10 cycles after the
peak sample entered. A loaded generator steps through taps k = 0..32 on 33
consecutive cycles and feeds c w[k] into its two-cycle multiply. It counts as
free again in the cycle of its last tap, so a peak 33 samples after the previous
one on the same generator follows without a gap. An idle generator holds a zero
coefficient and adds nothing to the output.

.. list-table::
   :header-rows: 1

   * - Case (``GENERATORS`` = 2)
     - Peaks at samples
     - Result
   * - reuse on the last tap
     - 100, 103, 133
     - generator 0 takes 100 and 133, generator 1 takes 103
   * - one sample too early
     - 100, 103, 133, 135
     - 135 is dropped, because generator 1 is free only from sample 136
   * - after the drop
     - 100, 103, 133, 135, 138
     - generator 1 takes 138

Start-up
^^^^^^^^

The stage has no reset. After reset the top level feeds zero samples for 128
cycles, which fills the delay line and every pipeline register with zeros.
Because a zero sample is never a peak, no generator is loaded once the zeros
have reached stage 9, and a generator loaded from the power-up state is idle
again after about 45 cycles. The flush therefore leaves the stage empty for any
threshold and any power-up state.

Example
^^^^^^^

Take u = 30000 + 20000j and A = 20000, so \|u\| = 36055.5 and the ideal
correction is 13359.0 + 8906.0j.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - *p*
     - 1,300,000,000 (0x4D7C6D00)
   * - leading zeros, shift, *h*
     - 1, 0, 0
   * - table index *t*
     - 0x4D = 77
   * - *m* = T[77]
     - 59555, so 1/\|u\| ~= 2.7732e-5 (exact 2.7735e-5)
   * - *P* = A m
     - 1,191,100,000
   * - *s* = P / 2^15
     - 36349
   * - *r*
     - 18175 (0.5547)
   * - *g*
     - 14593 (0.4453)
   * - *c*
     - 13360 + 8907j
   * - pulse term at w[16] = 32768
     - 13360 + 8907j
   * - pulse term at w = 24576 (0.75)
     - 10020 + 6680j

The bit-exact model of the stage is ``model/cfr.py``.
