Solver
~~~~~~

The solver turns the Gram matrix R and the cross-correlation r in the Gram
memory into the 20 coefficients a(i) and the four gain tables of the shadow
bank. It scales R by powers of two, loads its diagonal, factors it as
L D L^H, solves by forward substitution, division by D and back substitution,
and evaluates each tap polynomial at the 128 table levels. Every product goes
through one pipelined 32x32 multiplier that feeds an I and a Q accumulator, so a
complex multiply-accumulate takes four cycles. The factor is built in place in
the Gram memory, which therefore holds L and D, not R, after a solve.

The model in ``model/solver.py`` is bit-exact with the RTL and is the reference
for every rule below.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``start``
     - in
     - one-cycle pulse, taken while idle
   * - ``abort``
     - in
     - returns to idle at once. Nothing is written afterwards and ``done`` is not pulsed.
   * - ``bank``
     - in
     - shadow bank to write, held by the caller during the solve
   * - ``loading[15:0]``, ``trace_floor[31:0]``, ``pivot_floor[15:0]``, ``clip_level[15:0]``
     - in
     - ``SOLVER_LOADING``, ``TRACE_FLOOR``, ``PIVOT_FLOOR`` and ``CLIP_LEVEL``, held during the solve
   * - ``gram_ce``, ``gram_we``, ``gram_addr[7:0]``, ``gram_wdata[127:0]``, ``gram_rdata[127:0]``
     - out / in
     - Gram memory port. Read data is taken on the cycle after the address.
   * - ``table_wen[3:0]``, ``table_waddr[6:0]``, ``table_wdata[63:0]``
     - out
     - table write port, one word of two levels per write
   * - ``done``
     - out
     - one-cycle pulse at the end of a solve, with or without an error
   * - ``err_trace``, ``err_pivot``, ``err_saturate``
     - out
     - outcome, valid with ``done`` and held until the next start
   * - ``busy``
     - out
     - high from the cycle after ``start``, low again in the cycle of ``done``
   * - ``solve_cycles[31:0]``
     - out
     - cycles from ``start`` to the last table word, inclusive
   * - ``coef_index[4:0]``, ``coef_i[31:0]``, ``coef_q[31:0]``
     - in / out
     - coefficient read port, registered, one cycle from index to data

Sequence and formats
^^^^^^^^^^^^^^^^^^^^

A fixed-point value is written as signed Qm.f with f fractional bits. Every
intermediate result is truncated (an arithmetic shift right), and only the table
words are rounded half up. A result that does not fit its 32-bit word, or a gain
that does not fit 16 bits, stops the solve with ``err_saturate``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - scaled matrix A, pivots d, intermediate vectors u, w, y
     - Q5.26, 32-bit I and Q
   * - factor L
     - Q7.24
   * - reciprocal of a pivot
     - 31-bit unsigned mantissa m with a shift n (see below)
   * - coefficients c(i) = 4 a(i)
     - Q7.24 (1.0 is 0x01000000)
   * - level magnitude rho
     - Q7.24, at most 2.0
   * - Horner partial sums
     - Q7.24
   * - table gains
     - Q2.13, round half up

Trace check
"""""""""""

The trace T is the exact sum of the 20 real diagonal entries. T >> 16 is taken as
unsigned and saturated to 32 bits (a negative trace gives 0). If it is below
``TRACE_FLOOR`` the solve stops with ``err_trace``.

Scaling
"""""""

Each row gets an exponent from its real diagonal entry D_i. If D_i > 0,
e_i = floor((b_i - 1) / 2), where b_i is the bit length of D_i, and otherwise
e_i = 0. The scaled entries are

    A(i, j) = floor(R(i, j) * 2^(26 - e_i - e_j))    (I and Q separately)

so every scaled diagonal lies in [1, 4) and, by the Cauchy-Schwarz bound, every
other entry is below 4 in magnitude. The high orders of the basis are many
octaves below the first, and this scaling removes that range from the
factorization.

The cross-correlation gets one common exponent. With m_i the bit length of the
larger of \|Re r(i)\| and \|Im r(i)\| (a negative x counts as -x - 1),
G = max over i of (m_i - e_i), and

    b(i) = floor(r(i) * 2^(24 - e_i - G))

so every component of b is below 1/4. The two spare bits leave room for the
growth of w over b, which is largest for the weakest pivots.

Diagonal loading
""""""""""""""""

With S the sum of the scaled diagonals A(i, i), the load is

    lambda = ((((S >> 2) * LOADING) >> 14) * 3277) >> 16

which is LOADING / 2^16 times S / 20 to within 0.01%. It is added to every
A(i, i). The product ((S >> 2) * LOADING) >> 14 is a 32-bit result too, so a
LOADING above 0x6666 (0.4 of the mean diagonal) can stop the solve with
``err_saturate``.

Factorization
"""""""""""""

Column j = 0..19 is computed in three passes, and each needs the one before it:

1. The threshold theta_j = (A(j, j) * PIVOT_FLOOR) >> 16 and the row vector
   t_k = d_k conj(L(j, k)) for k < j, truncated to Q5.26.
2. v_i = A(i, j) - sum over k < j of L(i, k) t_k for i = j..19, accumulated at
   full width and truncated once. The pivot is d_j = Re v_j. If d_j <= 0 or
   d_j < theta_j the solve stops with ``err_pivot``.
3. The reciprocal and L(i, j) = v_i / d_j for i > j.

The reciprocal comes from a restoring divider. With n the count of leading zeros
of d_j in 32 bits, m = floor(2^61 / (d_j << n)), which lies in (2^29, 2^30], and
1 / d_j = m * 2^(n - 35) in real units. Then L(i, j) = (v_i * m) >> (37 - n).

Substitution and coefficients
"""""""""""""""""""""""""""""

The solve runs u(i) = b(i) - sum over k < i of L(i, k) u(k), then
w(i) = (u(i) * m_i) >> (35 - n_i), then
y(i) = w(i) - sum over k > i of conj(L(k, i)) y(k), with each sum truncated once.
Undoing the scaling gives the coefficients in Q7.24, with the factor 4 of the
gain relation included:

    c(i) = floor(y(i) * 2^(G + 2 - e_i))

Gain tables
"""""""""""

For tap m and level L, rho = min(512 L + 256, C) << 9 in Q7.24, and Horner's
rule gives h = c(5m + 4), then h = ((c(5m + k) << 24) + h * rho) >> 24 for
k = 3, 2, 1, and finally

    G = ((c(5m) << 24) + h * rho + 2^34) >> 35

for I and Q separately, in Q2.13. Because rho stops at the clip level, the
levels above it repeat the gain at the clip level and never saturate on their
own. Levels 2L' and 2L' + 1 are written together to word ``{bank, L'}`` of table
m.

Errors
^^^^^^

The checks are made in the order of the sequence, and the first failure stops
the solve, so exactly one flag is set.

.. list-table::
   :header-rows: 1

   * - Flag
     - Condition
     - Tables written
   * - ``err_trace``
     - (T >> 16) < ``TRACE_FLOOR``
     - none
   * - ``err_pivot``
     - d_j <= 0 or d_j < theta_j in some column
     - none
   * - ``err_saturate``
     - a 32-bit result out of range, or a gain outside Q2.13
     - possibly some, in the shadow bank only

``TRACE_FLOOR`` should be set well above the trace of an idle capture. For a
noise-like capture the fifth-order pivot is only about 7e-5 of its diagonal, so
``PIVOT_FLOOR`` must stay below the loading for a normal capture to pass. With
``SOLVER_LOADING`` = 0x0010 the loaded fifth-order pivot is about 2e-4 of its
diagonal, and ``PIVOT_FLOOR`` = 0x0040 (about 1e-3) rejects it.

Memory use and cycle count
^^^^^^^^^^^^^^^^^^^^^^^^^^

The solver overwrites the memory as it goes. The entry of R(i, j) holds the
scaled A(i, j) and later L(j, i), the diagonal entries hold d_j in bits 31:0, m_j
in bits 62:32 and n_j in bits 68:64, entries 210 to 229 hold b, then u, w, y and
finally c, and words 230 to 249 hold the column vectors t and v. Words 0 to 127
carry the Horner partial sums at the end. A read-back of the Gram memory after a
solve therefore shows these values.

A solve that passes every check takes 16,306 cycles, whatever the data. The
factorization takes about 8,900 of them (its 1,330 complex multiply-accumulates
at four cycles each, and 1,300 in the divider), the substitutions about 2,300 and
the table evaluation about 4,500. A solve that stops on an error counts to
``done`` instead.

Pipeline
^^^^^^^^

The datapath is cut so that no stage holds a carry-propagate add wider than
16 bits, and none starts at the memory output. Every wide add is split into
parts of 11 to 16 bits. Where a result is needed at once, each upper part is
formed both with and without the carry from the part below, and a later stage
picks one. The cycle counter and the pivot test are the exceptions, because
their parallel-prefix carries are short enough.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - read data
     - Every word that the trace, exponent and scaling steps use is registered
       as it leaves the Gram memory. The operand registers of the multiplier
       take the memory output directly, because nothing but a select lies
       before them. The two exponents of a scaling read are registered with
       the request, and its shift is formed from them a cycle later.
   * - multiplier
     - Operands are registered, then each group of eight Baugh-Wooley partial
       products is reduced to two rows, then the eight group rows and the sign
       constant are reduced to a sum and a carry row. No carry is propagated.
   * - accumulator
     - Both product rows, the operand and the rounding constant are added to
       the carry-save sum of each lane in one cycle.
   * - resolve and shift
     - The lane sum is resolved in six 12-bit parts. The next cycle forms the
       carries between the parts and every part plus one, and the one after
       selects the parts and shifts by a multiple of 16. A shift by 0 to 15
       bits and the check of the 16 and 32-bit ranges take a cycle each.
   * - result
     - The range checks of both lanes and the destination are decoded into
       flags a cycle before the writeback, because they drive the memory port
       and stall the issuer.
   * - trace
     - The diagonal entries are summed in carry-save form and resolved like
       the lane sum. Since only T >> 16 is kept, the low 16 bits give just
       their carry and the rest is taken in four 14-bit parts. Saturation, a
       compare of 16-bit halves with ``TRACE_FLOOR`` and the combined result
       take three more cycles.
   * - diagonal sum
     - The scaled diagonals are added to a 34-bit sum kept in parts of 12, 12
       and 10 bits with the carries between them registered. A pending carry
       reaches the top part two cycles after the last addend, well before
       ``S_LAMBDA_PARTIAL`` reads the sum.
   * - common exponent
     - The bit lengths, the larger of the two, the candidate m_i - e_i and the
       running maximum each take one cycle.
   * - divider
     - Each quotient bit takes two cycles. The first forms the trial
       subtraction in three 11-bit parts, the upper two for both values of
       the borrow, and the second selects them and updates the remainder.
   * - issuer
     - The issuer pauses for a writeback to the memory in every slot in which
       it could read, whether or not the next group wants the port. The slot
       and the group kind decide this, so the read decode stays out of the
       path to the group counters.
   * - job count
     - The count of jobs in flight is updated from registered issue events,
       and the sequencer treats a registered event as a job in flight.

The entry table of the sequencer holds the start of each row less the row
number, so an entry address is a table read and one 8-bit add. The extra stages
of the resolve, trace, common exponent, result and divider steps and the issuer
pauses are counted in the cycle count above.

Worked example
^^^^^^^^^^^^^^

Take a capture with t = z / 4 and z of about 8,500 rms magnitude, solved with no
loading and the clip level at 0x4000. R(0, 0) = 18,866,711,264 has 35 bits, so
e_0 = 17 and A(0, 0) = 73,698,090, which is 1.098. The common exponent is G = 16,
and r(0) = 4,716,677,816 scales to b(0) = 9,212,261, or 0.137. The solve gives
c(0) = 0x01001490, which is 1.0003 against the exact 1.0, and the tap 0 table
reads 8194 at the lowest level and 8192 at the top, against the ideal 8192. The
other taps stay below 0.1% of full gain.
