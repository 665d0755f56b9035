Typhoon-DPD interface
=====================

This document gives what is seen at the ports and registers of ``typhoon_dpd``.
It is the reference for the testbench and for software. Internal structure is in
the specification.

Ports
-----

All times are at the slow corner. "Mean" budgets count from the mean clock
arrival at the block's port registers, "pin" budgets from the clock pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Budget (wideband / narrowband)
   * - ``s_axis_tdata`` (I in 15:0, Q in 31:16)
     - in
     - 32
     - north
     - core
     - 400 / 540 ps input, mean
   * - ``s_axis_tvalid``
     - in
     - 1
     - north
     - core
     - 400 / 540 ps input, mean
   * - ``ft_in``
     - in
     - 256
     - north
     - core
     - 450 / 610 ps input, mean
   * - ``ft_out``
     - out
     - 256
     - south
     - core
     - 450 / 610 ps output, mean
   * - ``dac_data`` (I in 13:0, Q in 27:14)
     - out
     - 28
     - south
     - core
     - 450 / 610 ps output, mean
   * - ``dac_valid``
     - out
     - 1
     - south
     - core
     - 450 / 610 ps output, mean
   * - ``clk_orx``
     - in
     - 1
     - south
     - clock
     - 2.0 / 2.7126 ns period
   * - ``orx_data`` (earlier sample in 31:0; in each half I in the low and Q in the high 16 bits)
     - in
     - 64
     - south
     - ``clk_orx``
     - 50% of the ``clk_orx`` period, pin
   * - ``orx_valid``
     - in
     - 1
     - south
     - ``clk_orx``
     - 50% of the ``clk_orx`` period, pin
   * - ``clk_wb``, ``clk_nb``
     - in
     - 1 each
     - south
     - clock
     - 1.0 / 1.3563 ns period
   * - ``pclk``
     - in
     - 1
     - west
     - clock
     - 10 ns period
   * - ``presetn``
     - in
     - 1
     - west
     - asynchronous
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - 47
     - west
     - ``pclk``
     - 5 ns input
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - 34
     - west
     - ``pclk``
     - 5 ns output
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous
     -
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - west
     - static / ``scan_clk``
     -
   * - ``scan_clk``
     - in
     - 1
     - west
     - clock
     - 10 ns period
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in / out
     - 16 each
     - west
     - ``scan_clk``
     -

The core clock is ``clk_wb`` in wideband and ``clk_nb`` in narrowband, selected
inside the block. Every port on the core clock is registered at the block's edge.
``ft_in[i]`` and ``ft_out[i]`` share one x position, so the feed-through bits run
straight from the north edge to the south edge.

Sample formats
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Format
   * - Modem sample
     - signed 16-bit I and Q, full scale 32767
   * - DAC word
     - signed 14-bit I and Q, full scale 8191
   * - Feedback sample
     - signed 16-bit I and Q, two samples per ``clk_orx`` cycle
   * - Gain
     - signed 16-bit I and Q with 13 fractional bits (range -4 to just under 4)

Modem stream
~~~~~~~~~~~~

A sample is transferred in every core cycle in which ``s_axis_tvalid`` is high.
There is no ``tready``. A cycle without a transfer enters the datapath as a zero
sample. Samples are dropped, and counted in ``INPUT_DROPS``, while a rate switch
drains the pipeline. The port ignores transfers while the core is in reset,
including the flush that follows ``rst_n`` (see Resets).

DAC stream
~~~~~~~~~~

The DAC word of the sample accepted at core rising edge *n* is launched at edge
*n* + 75 and taken by the DAC at edge *n* + 76, so the latency is exactly 76
cycles for every sample. ``dac_valid`` is ``s_axis_tvalid`` of that sample.
While ``dac_valid`` is low, ``dac_data`` carries the processed zero sample,
which is not always zero while cancellation pulses of earlier peaks are still
running. While both resets are low the core clock is stopped, so ``dac_data``
and ``ft_out`` keep their last words.

Feedback stream
~~~~~~~~~~~~~~~

Every ``clk_orx`` rising edge writes one entry of two samples and
``orx_valid`` into the feedback FIFO. The core reads one sample a cycle.
``clk_orx`` runs at half the selected core rate from the same PLL, so the fill
stays constant once the FIFO is centred.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Effect
   * - ``rst_n``
     - core and feedback domains
     - asserted asynchronously, released through a synchronizer in each domain.
       Datapath and adaptation go idle, the DPD goes to bypass, all core
       registers take their reset values and the frame markers stop. After
       release, the core flushes the pipeline with zero samples for 128 cycles.
       The modem port accepts its first sample at the 130th core rising edge
       after ``rst_n`` rises (edge 0 is the first rising edge at which the
       synchronizer samples ``rst_n`` high). The clock mux is not touched.
   * - ``presetn``
     - APB bridge and rate control
     - the bridge goes idle and the pclk-domain registers take their reset
       values. The clock mux keeps its current leg running. If the block was in
       narrowband, a switch back to wideband is requested after release and
       runs through the normal drain.
   * - both low
     - everything
     - both mux legs are turned off asynchronously, which stops the core clock,
       and ``dac_valid`` falls at once. As soon as either reset rises, the
       wideband leg is enabled through its synchronizer and the core takes its
       reset at the first core edge. A pulse that ends before the next
       ``pclk`` edge in narrowband leaves the select set, so the narrowband
       leg runs first, for up to one ``pclk`` cycle with the core in reset,
       and then hands over to the wideband leg. This is the power-up case.

While the core is in reset or flushing, an APB access to a core register ends
at once with ``apb_pslverr`` and has no effect. ``CORE_RESET`` and this refusal
follow the fall of ``rst_n`` by up to three ``pclk`` cycles while the core
clock runs. An access in that time completes before the reset, or ends with
``apb_pslverr`` a few cycles later without effect.

APB
---

The bus follows AMBA APB (``apb_pready`` and ``apb_pslverr``). Addresses are
byte addresses of 32-bit registers; ``apb_paddr[1:0]`` is ignored. Registers
from 0x000 to 0x0FF live in the ``pclk`` domain and answer in the access phase
with no wait. Registers from 0x100 up live in the core domain and are reached
through a request and acknowledge handshake, so a core access takes a few
``pclk`` cycles.

An access ends with ``apb_pslverr`` high, and no effect, in these cases:

- the address is not in the register map;
- a write to a read-only register;
- a core access while the core is in reset or flushing;
- a core access while an earlier core request is still outstanding
  (``BRIDGE_STATUS.CORE_PENDING``);
- a core access whose acknowledge does not arrive within
  ``CORE_TIMEOUT`` ``pclk`` cycles, for example while the core clock is stopped
  by a switch to a PLL that is not running. ``BRIDGE_STATUS.CORE_TIMEOUT`` is set.
  The request stays outstanding, and a write can still take effect when the
  core clock restarts. Software must read back such a register. The bridge
  answers later core accesses with ``apb_pslverr`` until the old request has
  been acknowledged, so a late acknowledge never answers a later access;
- a read-back data access while the adaptation engine owns the memory
  (``ADAPT_STATUS.BUSY``), see Read-back.

Reads of write-only registers return zero. Unused bits read as zero and ignore
writes.

Register map
------------

pclk domain
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54445044
     - block identifier
   * - 0x004
     - ``RATE_CTRL``
     - RW
     - 0
     - bit 0 ``NARROWBAND``: requested rate. A write that changes it starts a rate switch.
   * - 0x008
     - ``RATE_STATUS``
     - RO
     - 0x4
     - bit 0 ``RATE`` (rate in force, 1 = narrowband), bit 1 ``SWITCHING``,
       bit 2 ``WB_LEG_ON``, bit 3 ``NB_LEG_ON``
   * - 0x00C
     - ``BRIDGE_STATUS``
     - RW1C
     - 0
     - bit 0 ``CORE_TIMEOUT`` (sticky), bit 1 ``SWITCH_TIMEOUT`` (sticky),
       bit 2 ``CORE_PENDING`` (RO), bit 3 ``CORE_RESET`` (RO, core in reset or flushing)
   * - 0x010
     - ``CORE_TIMEOUT``
     - RW
     - 64
     - bits 15:0, wait for a core acknowledge in ``pclk`` cycles (at least 16)
   * - 0x014
     - ``SWITCH_TIMEOUT``
     - RW
     - 1024
     - bits 15:0, ``pclk`` cycles from a rate request to the new leg running,
       after which ``SWITCH_TIMEOUT`` is set. The switch itself goes on waiting.

core domain
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``FORCE_BYPASS``: the DPD uses the bypass gains while set
   * - 0x104
     - ``STATUS``
     - RO
     - live
     - bit 0 ``RATE`` (core view), bit 1 ``DRAINING``, bit 2 ``ACTIVE_BANK``,
       bit 3 ``BYPASS`` (no swap since reset, or ``FORCE_BYPASS``),
       bit 4 ``FRAME_RUNNING``, bit 5 ``ORX_CENTRED``
   * - 0x110
     - ``CFR0_THRESHOLD``
     - RW
     - 0xFFFF
     - bits 15:0, peak threshold *A* of stage 0 as a magnitude
   * - 0x114
     - ``CFR1_THRESHOLD``
     - RW
     - 0xFFFF
     - stage 1, as above
   * - 0x118
     - ``CLIP_LEVEL``
     - RW
     - 0xFFFF
     - bits 15:0, clip magnitude *C*
   * - 0x11C
     - ``CFR0_DROPS``
     - RO, write clears
     - 0
     - bits 15:0, peaks dropped by stage 0 for lack of a free generator, saturating
   * - 0x120
     - ``CFR1_DROPS``
     - RO, write clears
     - 0
     - stage 1, as above
   * - 0x124
     - ``INPUT_DROPS``
     - RO, write clears
     - 0
     - bits 15:0, modem samples dropped during rate switches, saturating
   * - 0x140 + 4k
     - ``CFR0_WINDOW[k]``, k = 0..16
     - RW
     - 0
     - bits 15:0, window coefficient w[k] = w[32-k], unsigned with 15 fractional
       bits. Meant to be static: a pulse under way when it is written may use
       the old value, the new one or a mix.
   * - 0x190 + 4k
     - ``CFR1_WINDOW[k]``, k = 0..16
     - RW
     - 0
     - stage 1, as above
   * - 0x200
     - ``FRAME_LENGTH``
     - RW
     - 4096
     - bits 15:0, frame length in valid samples, 512 to 65535
   * - 0x204
     - ``FRAME_PHASE``
     - WO
     -
     - bits 15:0, count given to the next valid sample. Writing starts the frame markers.
   * - 0x208
     - ``ORX_GAIN``
     - RW
     - 0x4000
     - bits 15:0, feedback gain 1/g, unsigned with 14 fractional bits. Meant to
       be static: a capture under way when it is written may use the old value,
       the new one or a mix.
   * - 0x20C
     - ``ORX_OFFSET``
     - RW
     - 0
     - bits 9:0, feedback capture start in samples after the transmit capture
       start. It is read when a capture starts, so a write during a capture
       takes effect at the next one.
   * - 0x210
     - ``ADAPT_CTRL``
     - WO
     -
     - bit 0 ``CAPTURE`` (capture only), bit 1 ``ADAPT`` (capture, reduce, solve),
       bit 2 ``ARM`` (allow the next swap). ``CAPTURE`` and ``ADAPT`` together
       count as ``ADAPT``.
   * - 0x214
     - ``ADAPT_STATUS``
     - RO, bits 15:8 RW1C
     - 0
     - bit 0 ``BUSY``, bits 3:1 ``STATE`` (0 idle, 1 wait for marker, 2 capture,
       3 reduce, 4 solve), bit 4 ``SOLVED``, bit 5 ``ARMED``, bit 6 ``CAPTURED``,
       bit 8 ``ERR_TRACE``, bit 9 ``ERR_PIVOT``, bit 10 ``ERR_SATURATE``,
       bit 11 ``ERR_ABORTED``, bit 12 ``ERR_NO_FRAME``, bit 13 ``ERR_BUSY``,
       bit 14 ``ORX_REALIGN``
   * - 0x218
     - ``SOLVER_LOADING``
     - RW
     - 0x0010
     - bits 15:0, diagonal loading, a fraction of the mean normalized diagonal with 16 fractional bits
   * - 0x21C
     - ``TRACE_FLOOR``
     - RW
     - 0x00001000
     - bits 31:0, least Gram trace, compared with bits 47:16 of the trace (the sum of the real diagonal entries)
   * - 0x220
     - ``PIVOT_FLOOR``
     - RW
     - 0x0002
     - bits 15:0, least pivot relative to its own scaled diagonal, 16 fractional
       bits. The default sits below the pivots that the default loading leaves, so
       it stops only a numerical breakdown. With ``SOLVER_LOADING`` at 0, a higher
       floor detects a rank-deficient capture.
   * - 0x224
     - ``REDUCE_CYCLES``
     - RO
     - 0
     - bits 31:0, cycles of the last reduction, from its start (right after the
       capture completes) to the last Gram entry written; 58,910 in this design
   * - 0x228
     - ``SOLVE_CYCLES``
     - RO
     - 0
     - bits 31:0, cycles of the last solve, from its start to the last table
       word written (the solver section gives the count)
   * - 0x22C
     - ``SWAP_COUNT``
     - RO
     - 0
     - bits 15:0, bank swaps since reset
   * - 0x240
     - ``READBACK_INDEX``
     - RW
     - 0
     - bits 9:0 index, bits 13:12 source (0 transmit capture, 1 feedback capture,
       2 Gram memory, 3 solver coefficients). A write loads the read-back register.
   * - 0x244 + 4i
     - ``READBACK_DATA[i]``, i = 0..3
     - RO
     - 0
     - the read-back register, see Read-back

Frame markers
-------------

The frame counter counts valid modem samples only. ``FRAME_PHASE`` gives the
count of the next valid sample, and the counter wraps from ``FRAME_LENGTH`` - 1
to 0. The sample whose count is 0 carries the frame marker down the pipeline
beside its valid bit. Markers stop while the modem is idle, after ``rst_n`` and
after every rate switch, until ``FRAME_PHASE`` is written again.

Adaptation
----------

A write of ``CAPTURE`` or ``ADAPT`` while idle starts a capture at the next frame
marker that reaches the DAC register. The transmit capture stores the 256 DAC
words from the marked sample on, one per cycle, as 16-bit sign-extended I and Q.
The feedback capture stores 256 consecutive FIFO output samples, after the
feedback gain, starting ``ORX_OFFSET`` cycles after the transmit capture starts.
``CAPTURED`` is set when both are complete.

With ``ADAPT``, the correlator then reduces the captures to the Gram matrix and
the cross-correlation, and the solver computes new gain tables into the shadow
bank and sets ``SOLVED``. The swap happens when ``SOLVED`` and ``ARMED`` are
both set and the next frame marker reaches DPD tap 0. The output sample with the
marker is the first one whose four taps all use the new bank. ``SOLVED`` and
``ARMED`` clear at the swap, and ``SWAP_COUNT`` increments.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``CAPTURE`` or ``ADAPT`` while ``BUSY``
     - ignored, ``ERR_BUSY`` set
   * - ``CAPTURE`` or ``ADAPT`` while the markers are stopped
     - ignored, ``ERR_NO_FRAME`` set
   * - ``ARM`` at any time
     - ``ARMED`` set; the swap waits for ``SOLVED`` and a marker
   * - rate switch or ``rst_n`` during a capture, reduction or solve
     - aborted, ``ERR_ABORTED`` set (``rst_n`` then clears all status)
   * - a feedback sample with ``orx_valid`` low inside the feedback capture
     - capture aborted, ``ERR_ABORTED`` set
   * - FIFO overflow or underflow
     - FIFO re-centred, any capture aborted, ``ORX_REALIGN`` and ``ERR_ABORTED`` set
   * - Gram trace below ``TRACE_FLOOR``
     - solve stops, ``ERR_TRACE``, no ``SOLVED``
   * - a pivot below ``PIVOT_FLOOR`` times its diagonal
     - solve stops, ``ERR_PIVOT``, no ``SOLVED``
   * - a gain or coefficient that saturates
     - solve stops, ``ERR_SATURATE``, no ``SOLVED``
   * - a new ``ADAPT`` while ``SOLVED`` and not yet swapped
     - ``SOLVED`` clears when the new solve starts; the new tables replace the old ones

The solver writes only the shadow bank and the DPD reads only the active bank,
so a solver write never meets a DPD read on one word. A swap never happens in
the middle of a solve, because ``SOLVED`` is clear then.

Read-back
---------

A write to ``READBACK_INDEX`` reads the chosen word into the read-back register,
which ``READBACK_DATA[0..3]`` then show. The memories belong to the adaptation
engine while ``BUSY`` is set, so a write to ``READBACK_INDEX`` then ends with
``apb_pslverr`` and leaves the register unchanged.

.. list-table::
   :header-rows: 1

   * - Source
     - Index
     - ``DATA[0]``
     - ``DATA[1]``
     - ``DATA[2]``
     - ``DATA[3]``
   * - 0 transmit capture
     - sample 0..255
     - I in 15:0, Q in 31:16
     - 0
     - 0
     - 0
   * - 1 feedback capture
     - sample 0..255
     - I in 15:0, Q in 31:16
     - 0
     - 0
     - 0
   * - 2 Gram memory
     - entry 0..229
     - I bits 31:0
     - I bits 63:32
     - Q bits 31:0
     - Q bits 63:32
   * - 3 coefficients
     - 0..19
     - I, 32-bit
     - 0
     - Q, 32-bit
     - 0

Rate switch
-----------

A write to ``RATE_CTRL`` that changes ``NARROWBAND`` starts a switch.
``SWITCHING`` rises, and the core drops modem samples (``INPUT_DROPS``) while the
pipeline and generators drain with zero samples for 109 cycles. The current leg
then turns off, the other leg turns on, and modem samples are accepted again.
The frame markers stop and the feedback FIFO is re-centred. ``RATE`` shows the new
rate once its leg runs. Core accesses during the switch wait, and time out if
the switch takes longer than ``CORE_TIMEOUT``. A request for the rate already
in force does nothing. A request made while a switch is running is taken when
that switch ends.

If the new PLL is not running, its leg never turns on, the core clock stays
stopped, ``SWITCH_TIMEOUT`` is set and core accesses time out. Writing the old
rate back to ``RATE_CTRL`` turns the old leg on again.
