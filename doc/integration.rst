Integration notes
=================

Each of the SoC's four transmit chains has its own copy of ``typhoon_dpd``. The
block is flat and has one supply pair, ``VDD`` and ``VSS``, brought in on its M9
straps. This note gives what the chain around a copy must provide and what
software must do. Ports and registers are in the interface document, and the
measured figures that the chain depends on are in the targets table of the
README, each with the run that made it.

Placement in the chain
----------------------

The pin plan is made for copies that stand in one column, north to south. The
data of a chain enters each copy on its north edge and leaves on its south
edge. The die width is cut into 256 equal columns, and ``ft_in[i]`` on the
north edge and ``ft_out[i]`` on the south edge sit at the centre of column i,
at the same x (``ft_in[0]`` and ``ft_out[0]`` are both at x = 0.336 um). A copy's
``ft_out`` therefore lines up with the ``ft_in`` of the copy below it, and each
bit runs straight down on M7 through the whole column without a jog. The other
north and south pins (modem, DAC, feedback and the PLL clocks) sit halfway
between two columns on M5, so the gap between two copies must leave room for
their wires between the feed-through wires.

The feed-through is two registers per bit on the core clock, the first under
the north pins and the second in the south band, so ``ft_out`` is ``ft_in`` of
two core edges earlier. It follows the rate of its own copy and stops with the
core clock during a rate switch, so copies that pass data through each other
must switch rate together. Each hop adds two cycles, and a word that crosses
three copies arrives six core cycles after it entered the first one.

``ft_in`` is taken, and ``ft_out`` launched, by the block's port registers on
the core clock. The hop between two copies is timed at chain level with the
block's Liberty views, against the clock arrival at each copy's PLL pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Relation
   * - ``clk_wb``, 1.000 GHz
     - transmit PLL A
     - asynchronous to all other clocks
   * - ``clk_nb``, 737.28 MHz
     - PLL B
     - asynchronous to all other clocks
   * - ``clk_orx``
     - forwarded with the feedback
     - half the selected core rate, from the same PLL, any phase
   * - ``pclk``, 100 MHz
     - system
     - asynchronous, must never stop while the block is in use
   * - ``scan_clk``, 100 MHz
     - tester
     - used only with ``test_mode`` high

The DAC and the neighbouring copies on the feed-through use the same PLL as the
core. So that their interfaces match, the insertion from either PLL pin is
held to 350 ps at the slow corner. The figure of the latest layout, from
``clk_wb`` and from ``clk_nb``, is the README's "Insertion from either PLL pin"
row, and ``make check-clock-final`` measures it on the final database. The chain balances its own clock tree to each copy's PLL pins
against that figure.

``clk_orx`` must follow the selected rate. After a rate switch it must come
from the new PLL before a capture is started. ``test_mode`` is static. It is low
in both functional modes and high for scan shift and capture, where every
register runs on ``scan_clk``.

In the mux's logic every phase of the core clock lasts at least half a period
of the faster PLL (500 ps), across every switch and reset. That figure takes
PLL clocks with a 50% duty cycle. Any duty error at the pins passes straight to
the core clock and adds to what the block's own cells do to the phases (see
the clock section of the specification).

Power-up and resets
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Chain
     - Block
   * - 1
     - holds ``rst_n`` and ``presetn`` low, starts ``pclk`` and PLL A
     - both clock legs off, everything in reset
   * - 2
     - releases ``presetn`` and ``rst_n``, in either order
     - the wideband leg turns on through its synchronizer as soon as either
       reset rises
   * - 3
     - waits for ``BRIDGE_STATUS.CORE_RESET`` to read 0
     - the core flushes for 128 cycles and takes its first modem sample at core
       edge 130 after ``rst_n`` rises
   * - 4
     - reads ``RATE_STATUS``, which must be 0x4
     - wideband, wideband leg on

``rst_n`` alone resets the core and the feedback FIFO and leaves the clock mux
and the bus side alone. ``presetn`` alone resets the bus side and leaves the
stream running. Both are asserted asynchronously and need no clock, but the
release is synchronized in each domain, so the clocks must run for the release
to take effect.

Supply and power
----------------

The static drop limit of this level is 3% of 0.7 V (21 mV) on each rail, which
is the share of the chip's budget given to the block. The drop of the latest
layout is the README's "Static IR drop" row.

.. list-table::
   :header-rows: 1

   * - Mode
     - Power of one copy
     - How it was obtained
   * - wideband
     - 68.2 mW, 1.1 mW of it leakage (release 1.0: 94.0 mW)
     - measured: the sign-off's ``power`` check of the release 1.1 run on
       the final netlist with its parasitics, on the bench's ``workload``
       run, at the typical corner (README, "Power, workload run"). 8.4 mW of
       it is the macros' power as the specification states it, added to
       what their Liberty gives.
   * - narrowband
     - 42.2 mW (release 1.0: 66.9 mW)
     - measured with one item failing: the sign-off's ``power`` check on the
       release 1.1 layout, over the narrowband part of the bench's
       ``rate_switch`` run (``signoff/power_narrowband.toml``,
       ``runs/mode_power.rst``), summed from its instance table since the
       failing check gives no figure. The same window in wideband gives
       53.9 mW (release 1.0: 87.4 mW).
   * - shift
     - not measured
     - set by the tester's scan clock and pattern

Release 1.1 stops the clocks of the idle adaptation units and of the
memories between their accesses (section Clock gating of idle units of the
specification). Software sees no difference: registers read the same while
a unit's clock is stopped.

The two ``rate_switch`` windows compare the rates on the same work. Each
covers 2,500 input samples of the loud part of one segment of
``tests/cases/rate_switch.hex``, while the block only streams (the
``workload`` run also adapts, which is why its power is higher than the
wideband window's). The rest of this paragraph gives release 1.0's
figures. ``make mode-activity`` counted the same
register toggles a core cycle in both windows (2,152.4 and 2,150.6), so
narrowband is the same work at 1.3563 times the period. The cells and the
macros' Liberty power fall from 79.0 to 58.5 mW (0.74, close to
1.0 / 1.3563), and the macros' stated 8.4 mW is added unchanged at both
rates. Leakage stays at 1.1 mW.

In the narrowband run the check fails one item. It reads the ``clk_orx``
period over the whole run, which starts in wideband with ``clk_orx`` at
2.0 ns, and not over the window. Within the window the annotated activity of
``clk_orx`` is 7.37e8 transitions a second, which is the narrowband period of
2.712 ns. Every other item passed (100% of 497,925 pins annotated, and
``clk_wb``, ``clk_nb`` and ``pclk`` at the mode's periods). The figure is
therefore a measurement of the right window, taken by a check that did not
pass. The earlier estimate (about 70 mW, from the workload run scaled by the
period) is replaced by it. The four copies draw four times these figures.

Software sequences
------------------

Rate switch
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Note
   * - 1
     - make sure the new PLL runs and is locked
     - a stopped PLL stops the core clock until the old rate is written back
   * - 2
     - write ``RATE_CTRL.NARROWBAND`` (1 for narrowband, 0 for wideband)
     - the core drops modem samples while it drains
   * - 3
     - poll ``RATE_STATUS`` until it reads 0x9 (narrowband) or 0x4 (wideband),
       or until ``BRIDGE_STATUS.SWITCH_TIMEOUT`` is set
     - a core access made meanwhile waits for the switch and may time out
   * - 4
     - on ``SWITCH_TIMEOUT``, write the old rate back and clear the bit with a
       write of 1
     - the new PLL is not running
   * - 5
     - read ``INPUT_DROPS``, then write it to clear it
     - the samples lost in the drain
   * - 6
     - move ``clk_orx`` to the new PLL and wait for ``STATUS.ORX_CENTRED``
     - the feedback FIFO is re-centred at every switch
   * - 7
     - write ``FRAME_PHASE``, then redo the alignment capture below
     - the frame markers stop at every switch

Reset
~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Before
     - After
   * - ``rst_n`` alone
     - nothing, but an adaptation in progress is lost with its status
     - wait for ``BRIDGE_STATUS.CORE_RESET`` to read 1 and then 0, then
       program every core register again. The DPD is in bypass until the next
       swap.
   * - ``presetn`` alone
     - nothing
     - ``CORE_TIMEOUT`` and ``SWITCH_TIMEOUT`` are back at 64 and 1024. A block
       that was in narrowband returns to wideband by itself, so write
       ``RATE_CTRL`` again to go back.
   * - both
     - nothing
     - the power-up sequence above

Adaptation
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Done when
   * - 1
     - write ``CFR0_THRESHOLD``, ``CFR1_THRESHOLD``, ``CFR0_WINDOW[0..16]``,
       ``CFR1_WINDOW[0..16]``, ``CLIP_LEVEL``, ``FRAME_LENGTH`` and ``ORX_GAIN``,
       then ``FRAME_PHASE``
     - ``STATUS.FRAME_RUNNING`` reads 1
   * - 2
     - write ``ADAPT_CTRL.CAPTURE``
     - ``ADAPT_STATUS.CAPTURED`` reads 1
   * - 3
     - read both captures through ``READBACK_INDEX`` and ``READBACK_DATA[0]``,
       find the loop delay by correlation and write it to ``ORX_OFFSET``
     -
   * - 4
     - write ``ADAPT_CTRL.ADAPT``
     - ``ADAPT_STATUS.SOLVED`` or one of its error bits (14:8) reads 1
   * - 5
     - optionally read the 20 coefficients back (source 3), then write
       ``ADAPT_CTRL.ARM``
     - ``SWAP_COUNT`` goes up at the next frame marker

Steps 2 and 3 are needed once after power-up and again after every rate switch
or ``rst_n``, because the feedback FIFO is re-centred. An error bit is cleared
by writing 1 to it in ``ADAPT_STATUS``.

A core register access can end with ``apb_pslverr`` while the core clock is
stopped. A write that ended so may still take effect when the clock restarts,
so read such a register back.

Pins
----

``doc/pin_order.csv`` lists every signal pin with its side, layer, position and
order along its edge. ``scripts/pin_order.tcl`` writes it from the layout
database, so it follows the layout and is not edited by hand. The order runs
west to east on the north and south edges and north to south on the west edge.

Timing views
------------

Sign-off uses one SDC per mode: ``constraints/wideband.sdc``,
``constraints/narrowband.sdc`` and ``constraints/shift.sdc``. Port budgets count
from the mean clock arrival at the block's port registers, except the feedback
inputs, which count from the ``clk_orx`` pin. The hand-off views (GDS, LEF,
Liberty for each mode and corner, netlist, SPEF and the mode SDCs) are written
from the routed database by the rules in ``scripts/views.mk``.

Scan
----

The RTL has the scan ports and ties ``scan_out`` low. The chains themselves
are built in the flow. ``flow/scan_swap.tcl`` turns every plain flip-flop into
the kit's ``SDFH`` scan flop of the same drive and Vt before placement, with SE
on ``scan_en`` and SI tied low. ``flow/scan_stitch.tcl`` then stitches 16
chains, ``scan_in[i]`` to ``scan_out[i]``, by placement before the clock tree,
and ``flow/scan_order.tcl`` stitches them again along the built tree.
Each chain stays inside one clock tree, and none ends on a synchronizer's first
stage. The reset synchronizers, the clock mux's leg chains and ``dac_valid``
have asynchronous flip-flops, which have no scan twin, so they stay out of the
chains.

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Functional modes
   * - ``test_mode``
     - high, set while ``scan_clk`` is stopped
     - low
   * - ``scan_en``
     - high to shift, low to capture
     - low
   * - ``scan_clk``
     - 100 MHz, on every register through the clock mux's scan leg and the
       test muxes of ``pclk`` and ``clk_orx``
     - unused
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - one chain each
     - unused

The kit's scan flop has only a QN output, so every stage inverts, and a chain
of *n* flops passes its data to ``scan_out`` inverted *n* times. Since the closure run
the chains hold 18,220 scan flops: fourteen of 1,209 or 1,210 flops on the
core clock, one of 1,114 on ``clk_orx`` and one of 168 on ``pclk``
(``doc/implementation.rst``, Scan flip-flops). The longest chain sets the
shift time.

Sign-off entries
----------------

Scan is absent from the RTL, so ``signoff/typhoon_dpd.toml`` lists it under
``[[inserted]]``. The logic checks hold ``scan_en`` and ``test_mode`` low,
because ``test_mode`` also drives the SE pins of the clock gates that synthesis
adds, and do not compare ``scan_out``. The only ``[[allow]]`` entry is for
``apb_paddr[1:0]``, which the bridge ignores.

Every crossing of the block has a ``[[crossing]]`` entry. Synthesis names a
flip-flop after one of the nets that it drives, mostly at the top level, so the
entries use those names (``rate_select`` for the rate control's select,
``nb_on`` for the narrowband leg's second stage).

.. list-table::
   :header-rows: 1

   * - Scheme
     - Signals
     - Between
   * - reset
     - ``rst_n``, ``presetn`` and their OR ``mux_clear_n``
     - ports into the four reset synchronizers and the mux leg chains
   * - synchronizer
     - ``select`` and the leg enables, which together form each leg's request
     - ``pclk`` into ``clk_wb`` and ``clk_nb``, and between the two legs
   * - synchronizer
     - ``core_request``, ``drain_request``, ``select``
     - ``pclk`` into the core
   * - synchronizer
     - ``core_acknowledge``, ``core_in_reset``, ``drained``, ``wb_on``,
       ``nb_on``
     - core and PLL legs into ``pclk``
   * - synchronizer
     - Gray-coded FIFO write pointer
     - ``clk_orx`` into the core
   * - qualified
     - ``core_write``, ``core_address``, ``core_wdata``
     - ``pclk`` into the core, on the synchronized request
   * - qualified
     - ``core_rdata``, ``core_error``
     - core into ``pclk``, on the synchronized acknowledge
   * - qualified
     - feedback FIFO words
     - ``clk_orx`` into the core, by the synchronized write pointer

The core-side synchronizers are cleared by ``core_rst_n``, which is the core's
own synchronous reset and not a port, so their entries list it as a gate. The
resets have a second entry for shift mode. On the synthesized netlist, which
has no scan flops, it covers the same 18 crossings as the functional entry. On
a netlist with scan flops the crossings check leaves shift mode out, since that
mode only shifts the chains.
