Typhoon-DPD testbench
=====================

The top-level testbench ``typhoon_dpd_tb`` drives ``typhoon_dpd`` through its
ports only, as the block's neighbours and software would, and compares what
comes out with the top model in ``model/typhoon_dpd.py``. The model runs ahead
of time: ``model/make_cases.py`` plays the same stimulus through it and writes
one case file per run into ``tests/cases``. A run is chosen with
``+test=NAME`` and ends with ``BENCH PASS``. Each failing check prints a
``BENCH FAIL`` line, and a run stops after ten of them.

Everything the bench checks is written from the specification and the
interface document. It reads no internal signal of the design.

How the bench works
-------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

The bench makes ``clk_wb`` at 1.0 ns (or at ``+period_ns``), ``clk_nb`` at
1.356 ns, which is 1.3563 ns at the 1 ps resolution, and ``pclk`` at 10 ns.
``scan_clk`` runs at 10 ns in the ``registers`` run with ``test_mode`` low.
``clk_orx`` is the core clock divided by two and 250 ps behind it, so it is
2.0 ns in wideband, 2.712 ns in narrowband, and always exactly half the core
rate, as the feedback FIFO needs.

The block selects its clock leg inside, so the bench cannot see the core clock.
It follows the leg it requested, and changes over only after ``RATE_STATUS``
shows the new leg running and the stream has been stopped. The history of
samples in flight is cleared at that point, so nothing is judged across the
stop of the core clock.

Every run starts with ``rst_n`` and ``presetn`` low for 200 ns, releases
``presetn`` and then ``rst_n`` 100 ns later, between two core edges. The first
core edge after ``rst_n`` rises is edge 0, and the modem port must take its
first sample at edge 130. No output is judged before edge 3, so a gate-level run
from random state is judged only after the reset has acted.

Stream and checks
~~~~~~~~~~~~~~~~~

The bench drives the modem port on the falling edge of the core clock, so each
sample is taken at the next rising edge. The stream is cut into segments. A
segment starts from an empty pipeline (after a reset, a rate switch or a long
idle) and is a list of phases, each a stimulus mode and a length, read from the
case file. Invalid cycles carry random ``s_axis_tdata`` so that the zero fill is
checked too. For each core edge the bench records the segment, the sample index
in it, and whether the block must accept the sample.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule, in every run
   * - Latency
     - ``dac_valid`` after edge *n* + 75 equals the valid bit of the sample taken
       at edge *n*, for every accepted sample. Samples offered while ``rst_n``
       is low, before edge 130 after its release, or during a drain are not
       accepted.
   * - DAC words
     - In each window listed in the case file, ``{dac_valid, dac_data}`` equals
       the model's word, including the processed zero samples of invalid cycles.
   * - Signature
     - An FNV-1a hash of ``{dac_valid, dac_data}`` over every output of a range
       equals the model's, so outputs outside the windows are checked as well.
   * - Feed-through
     - ``ft_out`` equals ``ft_in`` of two core edges earlier, with new random
       data every cycle.
   * - Completion
     - At the end every window and signature has been compared in full, so a run
       that loses outputs fails.

At a rate switch the bench keeps sending samples for 90 core cycles after the
request and then stops, well before a 109-cycle drain can end. The first sample
that does not come out marks the start of the drain. From it on no sample may
come out, and ``INPUT_DROPS`` must equal the number of valid samples that were
sent after it. The windows around a switch or a reset may therefore end early,
and the case file marks them so.

Stimulus generator
~~~~~~~~~~~~~~~~~~

The generator is integer-only, so the bench and ``model/make_cases.py`` give the
same samples. Each segment has its own 32-bit seed *s*, and every cycle of a
segment advances it once, whatever the mode:

    s = s xor (s << 13), s = s xor (s >> 17), s = s xor (s << 5)   (32 bits)

    p1 = (p1 + 301) mod 1024,   p2 = (p2 + 293) mod 1024

    tone_I = floor((6500 C[p1] + 4500 C[p2]) / 2^15),   tone_Q likewise with S

    noise_I = s[11:0] - 2048,   noise_Q = s[23:12] - 2048,   draw = s[31:24]

where S[k] = round(32767 sin(2 pi k / 1024)) is the table in
``tests/cases/sine.hex`` and C[k] = S[k + 256]. The two tones beat every 128
samples, and the noise keeps the delayed basis terms apart, so a capture solves
at the default loading. Each component is saturated to 16 bits, and the signs
below are taken from s[22] for I and s[23] for Q.

.. list-table::
   :header-rows: 1

   * - Mode
     - Sample
   * - quiet
     - tone / 8 + noise / 4 (shifts round down), far below every threshold
   * - loud
     - tone + noise, plus 12000 on I and Q when draw < 3
   * - gappy
     - loud, with ``s_axis_tvalid`` low when s[10:8] = 0
   * - dense
     - tone + noise, replaced by full scale (32767) when draw < 16, else plus
       16000 when draw < 96
   * - isolated
     - quiet, plus 14000 on I and Q every 64th sample
   * - listed
     - the samples of the case file's ``LIST`` record, in order
   * - idle
     - ``s_axis_tvalid`` low

The listed samples of the workload sit on the edges of the gain table levels.
For every level *L* below the clip level, ``model/make_cases.py`` picks up to
four unclipped samples whose clip magnitude rounds to 512 *L* - 1 or 512 *L*
from less than 1/64 of a step above the rounding point. A magnitude that comes
out slightly low therefore reads the neighbouring level. The samples are played
after the swap, where neighbouring levels carry different gains.

Amplifier model
~~~~~~~~~~~~~~~

The feedback comes from a memoryless compressive amplifier applied to the DAC
word *x* of every core cycle:

    P = x_I^2 + x_Q^2,   g = 131072 - floor(P / 1024),   y = floor(x g / 2^15)

for I and Q alike, saturated to 16 bits. Its small-signal gain is 4, and it
compresses by about 1.5 dB at a DAC magnitude of 3300. The bench drives *y*
into ``orx_data`` 24 core cycles after the DAC word, two samples per ``clk_orx``
edge with the earlier one in bits 31:0, and keeps ``orx_valid`` high. The FIFO
adds its own delay, so the workload finds a total of 44 samples.
``model/make_cases.py`` has the same function and computes the feedback capture
as the amplified transmit capture. That holds only when the offset found by the
bench is exact, which the bench also checks sample by sample.

Case files
~~~~~~~~~~

A case file holds 32-bit hex words after its title line. It is a list of
records, each a four-letter tag, a length and the words.

.. list-table::
   :header-rows: 1

   * - Tag
     - Contents
   * - ``SEGn``
     - seed and phase list of segment *n*
   * - ``WINn``
     - windows of segment *n* (start, length, may end early) and the expected
       ``{dac_valid, dac_data}`` words
   * - ``SIGn``
     - signature range and value of segment *n*
   * - ``PRGn``
     - register writes (address, value) that the run applies at a fixed point
   * - ``VALS``
     - sample indices and values that the run's sequence uses
   * - ``LIST``
     - samples for the listed mode
   * - ``CAPT``, ``GRAM``, ``COEF``, ``DROP``
     - expected capture samples, Gram entries, coefficients and peak drops

The files are rebuilt with ``python3 model/make_cases.py`` (or with run names
as arguments), which takes about 30 seconds and gives about 360 KB in all.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``workload``
     - 113,000 samples of loud traffic, with both CFR stages cancelling peaks and
       the clip active. A capture-only at the marker of sample 1000, read-back of
       32 transmit and 88 feedback samples, the feedback offset by correlation
       over lags 0 to 55, ``ORX_GAIN`` 0x3800, ``ADAPT`` at the marker of sample
       21,000, ``ARM`` once the marker of sample 81,000 has passed, and the swap
       at the marker of sample 101,000 (frame length 20,000). The captures and
       coefficients are read back while the swap is pending. After the loud
       traffic come 74 listed samples on the table level edges (see below).
     - DAC words against the model in bypass and after the swap, the capture-only
       changing nothing, both adaptation captures and the 20 coefficients read
       back, ``REDUCE_CYCLES`` and ``SOLVE_CYCLES`` against the specification's
       58,910 and 16,306, ``SWAP_COUNT``, ``ACTIVE_BANK``, the peak drop
       counters, and the four figures.
   * - ``rate_switch``
     - Wideband to narrowband and back, each requested in the middle of a burst.
     - Output against the model from the first sample after each restart,
       ``INPUT_DROPS``, the markers stopped, the FIFO re-centred, ``RATE``.
   * - ``resets``
     - ``rst_n`` alone in wideband traffic with peaks in flight and a core write
       in flight, ``presetn`` alone in wideband traffic, ``rst_n`` alone in
       narrowband, ``presetn`` alone in narrowband. An APB access in the first
       ``pclk`` cycle after each reset.
     - First accepted sample at edge 130, first outputs against the bypass model
       at reset settings, ``apb_pslverr`` and ``CORE_RESET`` during the flush,
       the write cut by ``rst_n`` ending and leaving ``CORE_PENDING`` clear,
       core registers reset by ``rst_n`` and kept by ``presetn``, ``pclk``
       registers the reverse, the rate kept by ``rst_n``, the return to wideband
       through the drain after ``presetn`` with its drops.
   * - ``peaks``
     - Loud, isolated, dense and full-scale peaks and gappy traffic at low
       thresholds.
     - Output against the model (pulses centred on the peak, exhausted
       generators, the clip at full scale, zero fill), ``CFR0_DROPS`` and
       ``CFR1_DROPS`` and their clearing.
   * - ``capture_errors``
     - ``ADAPT`` with the markers stopped, a capture-only with ``ARM`` set and
       ``ORX_OFFSET`` 1023, a second trigger and a read-back request during it, a
       capture with ``orx_valid`` low for one ``clk_orx`` cycle inside the
       feedback capture, and a capture during which ``clk_orx`` stops for 24
       core cycles.
     - ``ERR_NO_FRAME`` and its clearing, ``ERR_BUSY``, ``apb_pslverr`` on
       ``READBACK_INDEX`` while busy with the index unchanged, the transmit
       capture, ``ERR_ABORTED``, ``ORX_REALIGN`` and ``ORX_CENTRED`` falling and
       returning after the stall, no swap and the output unchanged.
   * - ``idle_capture``
     - ``ADAPT`` with ``ARM`` set on a frame whose marked sample is the only valid
       one for 300 cycles either side, then traffic past one more marker.
     - ``ERR_TRACE`` and no ``SOLVED``, 18 Gram entries read back (the trace check
       stops the solver before it works on the Gram memory), no swap, output
       unchanged.
   * - ``no_feedback``
     - ``ADAPT`` with ``ARM`` set and ``orx_data`` held at zero.
     - ``ERR_TRACE``, no swap, output unchanged.
   * - ``dead_pll``
     - ``clk_nb`` stopped for the whole run, a narrowband request in the middle
       of a burst, core accesses while the core clock is stopped, then a return
       to wideband.
     - ``SWITCH_TIMEOUT``, ``RATE_STATUS`` with both legs off, a core write timing
       out after ``CORE_TIMEOUT`` (32) cycles, ``CORE_PENDING``, the next core
       access refused at once, the late write landing after the return, the
       sticky bits and their clearing, traffic after the return.
   * - ``adapt_aborts``
     - ``ARM``, then ``ADAPT`` and a switch to narrowband in the reduction, a
       capture-only in narrowband with a switch back in the capture, a full
       adaptation started about 3,000 cycles after the aborted reduction, its
       swap, then one more adaptation with ``FORCE_BYPASS`` set and cleared in
       idle gaps of the modem stream during its reduction, and ``rst_n`` in its
       solve.
     - ``ERR_ABORTED`` with ``CAPTURED`` kept after the reduction and cleared
       after the capture, no ``SOLVED`` and no swap after either abort,
       ``READBACK_INDEX`` refused while ``BUSY`` during the full adaptation, its
       captures, coefficients and cycle counts, the swap at the planned marker
       and the output with the new tables, the output in bypass while
       ``FORCE_BYPASS`` is set with ``ACTIVE_BANK`` kept, all adaptation status
       cleared by ``rst_n`` and the output after it in bypass.
   * - ``solver_errors``
     - Four adaptations on one stream with a frame of 3000 samples, the first
       with ``PIVOT_FLOOR`` 0x0100, the second with ``ORX_GAIN`` 0x0800, then two
       good ones, the second of them requested while the first waits for
       ``ARM``. Each request follows the marker before its own. ``ARM`` is given
       during the last solve.
     - ``ERR_PIVOT`` and ``ERR_SATURATE`` each alone, with no ``SOLVED`` and no
       swap, ``ERR_SATURATE`` kept through the later solves until it is
       cleared, no swap without ``ARM``, ``SOLVED`` cleared when the pending
       solve is replaced, the coefficients and cycle counts of the last solve
       and the output with its tables from the planned marker.
   * - ``strong_feedback``
     - ``ADAPT`` with ``ARM`` set on loud traffic, ``ORX_GAIN`` 0xFFFF and
       ``TRACE_FLOOR`` 0xFFFFFFFF, so that the feedback saturates and many
       samples have a magnitude of 2^15 or more.
     - ``ERR_TRACE`` and no swap, then 11 Gram entries read back, all of them
       on the fourth basis order: its diagonal entry at each of the four
       delays, R(0, 3), R(3, 4), R(3, 18) and its four entries of r.
   * - ``registers``
     - Every register of the map, with ``scan_clk`` running.
     - Reset values, writable fields and their widths, read-only registers
       refusing writes, write-only registers reading zero, unmapped addresses,
       write-to-clear counters, sticky bits, read-back word layout, core accesses
       while ``rst_n`` is low, traffic at reset settings.

The workload prints ``FIGURE latency_cycles`` (the edge at which the DAC takes
the first valid word, less the edge that accepted its sample),
``FIGURE samples_per_cycle`` (valid DAC words per core cycle from the first
to the end of the unbroken loud traffic), and ``FIGURE reduce_cycles`` and ``FIGURE solve_cycles`` from
``REDUCE_CYCLES`` and ``SOLVE_CYCLES``. The swap must happen at the planned
marker, so the bench fails if the solve ends less than 2000 samples before it.
The frames leave that margin only for the specification's 58,910 reduction and
16,306 solve cycles, which the bench checks as well. Every adaptation run
reads back its captures and coefficients, but ``adapt_aborts`` and
``solver_errors`` read only words 0 and 2 of each coefficient, because
``workload`` and ``registers`` already check that words 1 and 3 read zero.

Design review cases
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Finding, briefly
     - Covered by
   * - DR-1
     - tables read before they are written
     - first outputs against the bypass model after power-up (``workload``) and
       after each ``rst_n`` (``resets``), which matters in gate-level runs that
       fill the macros at random
   * - DR-2
     - an alignment capture goes live
     - capture-only in ``workload`` and, with ``ARM`` already set, in
       ``capture_errors``
   * - DR-3
     - no frame boundary for the swap
     - ``workload`` output switches to the new tables exactly at the marked sample
   * - DR-5
     - ``rst_n`` disturbs the clock mux
     - ``resets`` checks that ``rst_n`` in narrowband keeps the rate and the
       traffic, but the phases of the internal clock are not visible here
   * - DR-6
     - switch to a dead PLL hangs the bus
     - ``dead_pll``
   * - DR-7
     - a degenerate capture loads zero tables
     - ``idle_capture`` and ``no_feedback``
   * - DR-8
     - pulses centred late
     - ``peaks`` (isolated and dense peaks against the model) and the latency of
       76 in every run
   * - DR-9
     - feedback alignment moves at a switch or reset
     - ``ORX_CENTRED`` after power-up and after each switch, and the offset found
       once holding for the later capture in ``workload``
   * - DR-10
     - old samples after a short ``rst_n``
     - ``resets`` (peaks in flight at the reset, flush, first accepted edge)
   * - DR-11
     - read-back through a window
     - ``registers``, ``workload``, ``idle_capture``, ``capture_errors``
   * - DR-16
     - constant latency
     - every run

DR-4, DR-12, DR-13, DR-14 and DR-15 concern timing, placement and sign-off
figures, and have no bench case.

Not covered
-----------

These are not checked by this bench:

- the phases of the internal core clock across a switch or reset, which need the
  clock unit's own bench;
- FIFO overflow, since the bench can only stall ``clk_orx`` (an underflow), and
  ``rst_n`` during a capture or a reduction;
- a rate request made while a switch is running;
- a swap while ``FORCE_BYPASS`` is set, counter saturation at 0xFFFF, and the
  Gram memory read back after a solve, because the solver works on it in place;
- the number of core cycles that a register access takes, because it is
  hidden behind the ``pclk`` synchronizer at both rates, and a request left
  over from before a core reset, because the bridge drops it during the flush.
  The unit bench ``tests/unit/control/core_handshake_tb.sv`` checks both for
  ``core_handshake`` alone. It finds that the unit alone performs a request
  left high across its reset, against the claim in the header of
  ``rtl/core_handshake.sv``: the synchronizer's reset holds ``request_synced``
  low for two cycles, which sets ``armed``. This is a listed miss
  (``tests/unit/control/listed_misses.txt``); the RTL is unchanged, and in
  the block the bridge drops ``core_request`` while it sees the core in
  reset;
- scan shift, which has its own simulation;
- details that can't reach a port, listed below.

.. list-table::
   :header-rows: 1

   * - Detail
     - Why no port shows it
   * - the magnitude of feedback samples below 64 (``recip_sqrt`` in the
       correlator)
     - their higher basis orders round to zero for any magnitude below 64
   * - the fifth-order carry of layer 1, group 3, bit 29 in the correlator's
       I product
     - it differs only when magnitude bits 15 and 14 are both set, but the
       magnitude never exceeds 46,530
   * - bit 4 of the sum row of a CFR correction multiply
     - a search over every sample and gain found no product whose rounding
       depends on it
   * - the solver's ``err_saturate`` between solves
     - the controller reads it only with ``done``
   * - the solver's job count cleared by ``start``
     - reset, ``done`` and ``abort`` all leave it at zero, and ``start`` is
       taken only in idle
   * - ``armed`` in the core end of the register handshake
     - with it inverted, an access starts at most one core cycle later, and a
       request left over from a core reset is dropped by the bridge. The unit
       bench ``tests/unit/control/core_handshake_tb.sv`` pins the cycle

Clock gating bench
------------------

The top-level bench cannot tell whether a clock gate is closed, so the gating
of the adaptation units and the memories has a unit bench of its own,
``tests/unit/gating/gating_tb.sv``. It runs two copies of ``typhoon_dpd`` on
the same stimulus. In the reference copy the test enables of all ten gates
(three unit gates, three memory gates and the four table write gates) are
forced high, so every gated clock runs free while the clock structure stays the
same. The bench compares ``dac_data``, ``dac_valid``, ``ft_out`` and
``scan_out`` at every falling core edge and the APB outputs at every falling
``pclk`` edge, and requires equal core edge counts.

The stimulus follows the top-level bench (stream, amplifier model, register
sequences) through idle read-backs, a capture alone, a drain in ``CAPTURE``,
``REDUCE`` and ``SOLVE`` (the last timed into a running division), missing
feedback and a FIFO fault in a capture, ``rst_n`` alone in each phase with an
``ADAPT`` write right after the flush, ``presetn`` alone during a reduction,
a full adaptation with its swap, the three solver error finishes, read-backs
refused while ``BUSY`` and taken inside the hold after it, and register reads
while the units are stopped. Over the 507,328 core cycles of the run no output
differs. Eighteen idle windows of 300 to 500 cycles each start 88 cycles after
the last activity: in each, every gated clock of the gated copy must show no
edge and every one of the reference copy an edge each cycle. At each window the
control registers of the stopped units (capture flags, correlator valid, busy
and done, solver state, flags, job count and divider) must equal the
reference's.

``tests/unit/gating/run.sh`` also builds three mutated copies of the RTL and
requires each to fail on its own check: a hold of one cycle (the capture's
``failed`` flag stays set and the next capture fails, seen at the ports), a
hold of 32 cycles (the divider is stopped in a division, seen only by the
state check) and a solver gate stuck open (seen by the closed-gate check).
``tests/unit/control/adapt_control_tb.sv`` counts the 80-cycle hold on its
own and compares the three unit enables with it on every cycle. It failed on a
copy with a hold of 79.

The bench is two-state, from zero, with one seed and a behavioural model of
the clock gate cell, so gate timing and scan are not part of it. A one-off run
against the RTL before the gating (a renamed copy of release 1.0's RTL in the
same build) also found no difference over the same run; it is not repeated in
CI, since that reference would go stale.

Directed block bench
--------------------

``tests/unit/block/block_tb.sv`` runs the whole block on cases that the locked
top-level bench does not reach. ``cfr_wrap`` sets ``CFR0_THRESHOLD`` to 0 and
every ``CFR0_WINDOW`` word to 0xFFFF, sends -32768 + 0j and then 32767 + 32767j,
and expects the DAC word -8192 - 8192j at edge *n* + 76. ``resets`` (four seeds)
drops both resets together, or ``presetn`` 1 to 500 ns ahead of ``rst_n``, in
the middle of traffic and holds them for 2 us. ``dac_valid`` must be low from
four ``clk_wb`` cycles after both are low until the flush ends, and after it the
DAC words must match the bypass rounding at a latency of 76 with the first
sample taken at edge 130. ``power_up`` starts with both resets low over twelve
seeds. The flops start from random values (Verilator's ``--x-initial unique``),
and ``--x-initial-edge`` gives the resets held from time 0 their falling edge.
That option also fires one clock edge at time 0, after which an unreset flop is
still random, so the old design failed only on two of the twelve seeds. The
bench reports, without failing, that ``ft_out`` and ``dac_data`` keep their last
words while both resets are low. All three failed on the RTL before the wider
CFR sum and ``stop_rst_n``.

The CFR unit bench (``tests/unit/cfr/run_cfr.py``) adds a ``wide_window`` case
with windows up to 0xFFFF at one, two and three generators, and
``tests/unit/constraints`` reads ``typhoon_dpd.sdc``, ``wideband.sdc`` and
``narrowband.sdc`` with stub SDC commands and fails unless every bound between
two clocks is the faster clock's period. It stops on any command it can't read.
``shift.sdc`` is not in it: its ``clk_nb`` to ``scan_clk`` bound is 1000 ps,
tighter than the rule.

Surviving mutants
-----------------

The sign-off mutant check left six survivors on the bench of eleven runs. Each
was traced to the output it changes, and the table gives the outcome. Four of
them are proved to change no output with Yosys ``sat`` proofs. Each proof also
fails on purpose, with a false property, for ``issued_job`` on a copy of the
solver whose abort keeps the count, and for ``recip_sqrt`` with the mutant
moved to a pair where it does change the output. With ``strong_feedback``
added, the sign-off run of the bench, coverage and mutant checks reports the
fourth-order product mutant as caught by that run and the other five as
survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Outcome
   * - ``cfr_multiply.sv:50``, ``u_cfr_1.correct_i.sum_row[4]`` stuck at 1
     - the total of the correction multiply by 16 whenever the bit is 0
     - equivalent. ``tests/unit/cfr/sum_bit4.ys`` proves that the bit is set
       whenever bits 14:4 of the total are all ones, which is the only case in
       which adding 16 moves the product. The proof holds for every gain, not
       only up to 1.0.
   * - ``correlator_multiply.sv:32``, ``rows[525]`` of the fourth-order Q
       product stuck at 1
     - adds 2^30 to the product when the third-order Q value is negative and
       the magnitude is 2^15 or more, so the fourth basis order of Q changes
     - caught by ``strong_feedback``. No earlier run had feedback that strong,
       because the amplifier model gives at most about 17,800 per component at
       the default gain.
   * - ``recip_sqrt.sv:36``, ``pair_set[10]`` stuck at 0 in ``first_set``
     - the feedback magnitude of samples with I^2 + Q^2 below 4096 (the pair is
       the top one only there)
     - equivalent. ``tests/unit/adapt/recip_sqrt_pair.sh`` proves it for three
       readings of the mutant (``first_set[10]`` forced low, bit 10 dropped
       from the lower-pair test, and both), and makes each mutated copy from
       ``rtl/recip_sqrt.sv`` when it runs. For every power of 4096 or more the
       root unit gives the same outputs with either copy. Below 4096 both
       magnitudes stay under 256, and a sample with I and Q from -64 to 63 and
       any level under 256 keeps every basis product below 2^14, so the higher
       orders round to zero in both copies. The proof takes each register as a
       wire. That is exact only if both units are pipelines without feedback
       in which every path from a sample to its basis terms passes the same 22
       registers, which was read from the RTL and is not checked by a tool.
       A sequential proof with the registers kept (``sat -seq 23``) passed
       for the first reading once, in a scratch run that took 10 GB and
       9 minutes and is not part of the check.
       The proof covers the correlator's instance, the one that the sign-off
       mutated, and not those in the CFR and clip stages. ``run.sh`` in the same
       folder runs it, and the script alone took 33 s with two proofs at a
       time. With ``MUTANT_PAIR=4`` the mutant moves to pair 4, and the check
       fails on a power between 2^22 and 2^24.
   * - ``solver.sv:1204``, ``if (start)`` taken as true for ``err_saturate``
     - clears the solver's ``err_saturate`` in every idle cycle
     - equivalent. ``tests/unit/solver/err_saturate_idle.ys`` proves by
       induction that the flag differs only in idle and never while ``done``
       is high, and the adaptation controller samples it only with ``done``.
   * - ``core_handshake.sv:42``, ``armed`` inverted
     - every reader of ``armed`` sees it inverted, its own hold path too, so
       it toggles while the request is high, and an access starts up to one
       core cycle later
     - survives the top-level bench, caught by the unit bench
       ``tests/unit/control/core_handshake_tb.sv``. At the top level the
       acknowledge comes at most five core periods (6.8 ns in narrowband)
       after the request, or six with the mutant (8.1 ns), so both are taken
       by the same ``pclk`` edge and ``apb_pready`` does not move. Only the
       core cycle in which a write lands moves, and the top-level bench does
       not pin that cycle to the sample stream, because the specification
       leaves it open. The unit bench checks the cycle of every access and
       acknowledge against a cycle model of the unit's contract, and
       ``tests/unit/control/run.sh`` builds the mutated copy with
       ``mutate_handshake.py`` and requires the bench to fail on it (609
       errors in its first run). The sign-off's mutant check runs only the
       top-level bench, so it still counts this mutant as a survivor.
   * - ``solver.sv:1078``, ``state == S_IDLE`` stuck at 0 for ``issued_job``
     - ``start`` no longer clears the job count and ``issued_job``
     - equivalent. ``tests/unit/solver/issued_job_idle.sh`` proves by
       induction (Yosys ``sat -tempinduct``, 3 s) that after the first reset
       a copy of the count that ``start`` never clears always equals the
       solver's own, so the mutant's state and outputs equal the original's.
       The checker (``issued_job_idle.sv``) holds the invariants that make
       the step close. The count equals the jobs in the two bus stages, the
       six lane stages and ``result_valid``. No lane job runs before and
       during the direct states, and a direct job outside them is the one
       read just before an overflow. Each direct destination writes the
       memory, so its writeback stalls a read. The direct reads therefore
       come in runs of seven, and the seven stages from read to writeback
       hold a single run. Without that last invariant the step fails on a
       read that lands just after an overflowing result, which would reach
       idle as a counted job. Every register outside the issuer, the count,
       the direct read path, the common-exponent pipeline and the direct
       tags is cut to a free value in every cycle (the data, the multiplier,
       the divider and the group counters among them), which only adds
       behaviours. The script stops if the three RTL lines that the checker
       copies have changed, and requires the same proof to fail on the copy
       in which abort keeps the count (``mutate_solver.py
       abort_keeps_count``). The proof covers the solver from its own ports.
       The unit bench (``tests/unit/solver/tb_solver.sv``) also checks the
       invariant in every cycle, over aborts at twelve points and a start in
       the cycle after ``done``, and ``run.sh`` runs it on the same two
       mutated copies. The sign-off's mutant check runs only the top-level
       bench, so it still counts this mutant as a survivor.

Results
-------

Results on the RTL with Verilator 5.046, from the sign-off's own build of the
bench (the CI run of commit c4ae896, whose RTL, bench and case files are those
of this commit), each run alone on one thread, on a machine that was also
running an eight-thread routing job. The twelve runs simulate 885 us together
and took 34.1 s, at about 26 us of simulated time per second. Nearly all of the
time goes to the design on each core clock edge, so only fewer cycles make a
run faster. Nine adaptations reduce a capture in 58,910 cycles each, and these
alone take about 530 us.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
     - Result
   * - ``workload``
     - 117 us
     - 4.1 s
     - pass
   * - ``rate_switch``
     - 15 us
     - 0.5 s
     - pass, 78 and 80 samples dropped
   * - ``resets``
     - 16 us
     - 0.5 s
     - pass
   * - ``peaks``
     - 10 us
     - 0.4 s
     - pass
   * - ``capture_errors``
     - 18 us
     - 0.7 s
     - pass
   * - ``idle_capture``
     - 72 us
     - 2.7 s
     - pass
   * - ``no_feedback``
     - 65 us
     - 2.4 s
     - pass
   * - ``dead_pll``
     - 10 us
     - 0.3 s
     - pass
   * - ``registers``
     - 32 us
     - 1.3 s
     - pass
   * - ``adapt_aborts``
     - 153 us
     - 6.1 s
     - pass
   * - ``solver_errors``
     - 310 us
     - 12.5 s
     - pass
   * - ``strong_feedback``
     - 67 us
     - 2.4 s
     - pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``latency_cycles``
     - 76
   * - ``samples_per_cycle``
     - 1.000
   * - ``reduce_cycles``
     - 58,910
   * - ``solve_cycles``
     - 16,306
