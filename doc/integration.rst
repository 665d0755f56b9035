Integration notes
=================

Each of the SoC's four transmit chains has its own copy of ``typhoon_dpd``. The
block is flat and has one supply pair, ``VDD`` and ``VSS``, brought in on its M9
straps. This note lists what the chain around it must provide and what software
must do. Ports and registers are in the interface document.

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

The DAC and the neighbouring block on the feed-through use the same PLL as the
core, and the block's insertion from either PLL pin is held to 350 ps so that
their interfaces match. ``clk_orx`` must follow the selected rate: after a rate
switch it must come from the new PLL before a capture is started.

``test_mode`` is static. It is low in both functional modes and high for scan
shift and capture, where every register runs on ``scan_clk``.

Resets
------

Power-up holds ``rst_n`` and ``presetn`` low together, which turns both clock
legs off. Release ``presetn`` and ``rst_n`` in either order once ``clk_wb`` and
``pclk`` run. The modem port then takes its first sample at the 130th core
clock edge after ``rst_n`` rises. ``presetn`` alone resets the bus side only and
leaves the stream running.

Software sequence
-----------------

1. Program the thresholds, the two windows, the clip level, the frame length and
   the feedback gain, then write ``FRAME_PHASE`` to start the frame markers.
2. Write ``CAPTURE`` and wait for ``CAPTURED``. Read both captures back and find
   the loop delay by correlation. Write it to ``ORX_OFFSET``.
3. Write ``ADAPT`` and wait for ``SOLVED`` or an error bit. Optionally read the
   coefficients back. Write ``ARM``; the new tables take effect at the next
   frame marker.
4. After a rate switch or ``rst_n``, write ``FRAME_PHASE`` again before the next
   capture, and repeat step 2, because the feedback FIFO is re-centred.

A core register access can end with ``apb_pslverr`` while the core clock is
stopped. A write that ended so may still take effect when the clock restarts,
so read such a register back.

Timing views
------------

Sign-off uses one SDC per mode: ``constraints/wideband.sdc``,
``constraints/narrowband.sdc`` and ``constraints/shift.sdc``. Port budgets count
from the mean clock arrival at the block's port registers, except the feedback
inputs, which count from the ``clk_orx`` pin. The hand-off views (GDS, LEF,
Liberty, netlist, SPEF) are built by ``make signoff`` once the layout is
routed; they are not built yet.

Scan
----

The RTL has the scan ports and ties ``scan_out`` low. The chains themselves
are built in the flow. ``flow/scan_swap.tcl`` turns every plain flip-flop into
the kit's ``SDFH`` scan flop of the same drive and Vt before placement, with SE
on ``scan_en`` and SI tied low. ``flow/scan_stitch.tcl`` then stitches 16
chains, ``scan_in[i]`` to ``scan_out[i]``, by placement before the clock tree.
Each chain stays inside one clock tree, and none ends on a synchronizer's first
stage. The reset synchronizers and the clock mux's leg chains have asynchronous
flip-flops, which have no scan twin, so they stay out of the chains.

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
of *n* flops passes its data to ``scan_out`` inverted *n* times. The first
stitched placement had 18,265 scan flops and 12 asynchronous ones. Fourteen
chains of 1,213 flops were on the core clock, one of 1,114 on ``clk_orx`` and
one of 169 on ``pclk``.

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
