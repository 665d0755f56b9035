Clocks, resets and rate switch
------------------------------

The core runs from one clock, ``core_clk``, which is ``clk_wb`` in wideband and
``clk_nb`` in narrowband. Both PLL clocks enter a glitch-free mux at the south
edge, and one tree below it clocks the core and the feed-through. The rate is
chosen in the ``pclk`` domain, which never stops, so software can always see and
undo a switch. ``pclk`` and ``clk_orx`` pass through test muxes of their own, and
every other clock-domain crossing uses a two-flop synchronizer (``sync_bit``).

Clock mux
~~~~~~~~~

``clock_mux`` has three legs, each a kit clock gate (``clock_gate``, an
``ICGx1_ASAP7_75t_SL``), joined by one OR3 cell into ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Clock in
     - Enable
   * - ``u_leg_wb``
     - ``clock_gate``
     - ``clk_wb``
     - ``wb_on``, two flops on ``clk_wb``
   * - ``u_leg_nb``
     - ``clock_gate``
     - ``clk_nb``
     - ``nb_on``, two flops on ``clk_nb``
   * - ``u_leg_scan``
     - ``clock_gate``
     - ``scan_clk``
     - ``test_mode``
   * - ``u_join``
     - ``OR3x2_ASAP7_75t_SL``
     - the three gated clocks
     -

The wideband chain samples ``~select & ~nb_on & ~test_mode`` and the narrowband
chain ``select & ~wb_on & ~test_mode``. A leg therefore asks to turn on only
after the other leg's enable has fallen. The gate's latch is open while its
clock is low, so an enable that changes, even asynchronously, only ever takes
effect between pulses and never cuts one short. The two chains are cleared by
``mux_clear_n``, which the top level forms as ``presetn | rst_n``. The same
clear stops the core clock before the core sees a reset edge, so a reset
synchronizer on ``mux_clear_n`` in ``reset_control`` (``stop_rst_n``) clears
``dac_valid`` asynchronously. The core takes its reset at the first core edge
after the clock restarts, and ``stop_rst_n`` releases ``dac_valid`` at the
second, while the core reset holds it low. ``test_mode`` is static. It must change only while
``scan_clk`` is stopped, because the PLL legs take two of their own cycles to
turn off.

The table gives the handshake for a switch in each direction, counted from the
``pclk`` edge at which ``select`` changes. Here *a* is the time to the next
``clk_wb`` rise (0 to 1.0 ns) and *b* the time to the next ``clk_nb`` rise
(0 to 1.3563 ns).

.. list-table::
   :header-rows: 1

   * - Event
     - Wideband to narrowband
     - Narrowband to wideband
   * - old enable falls
     - *a* + 1.0 ns
     - *b* + 1.356 ns
   * - last old pulse ends
     - *a* + 1.5 ns
     - *b* + 2.034 ns
   * - new enable rises
     - within two ``clk_nb`` cycles after that
     - within two ``clk_wb`` cycles after that
   * - first new pulse starts
     - one ``clk_nb`` cycle after the new enable
     - one ``clk_wb`` cycle after the new enable
   * - low phase of ``core_clk`` across the switch
     - 2.2 to 3.6 ns
     - 1.3 to 2.3 ns

Every high and low phase of ``core_clk`` is thus at least the half period of the
faster PLL (500 ps). In simulation the switch from wideband to narrowband turned
the old enable off 1.5 ns after ``select`` and the new one on 1.4 ns later.

The 500 ps is a property of the mux's logic. With real cells no phase is
exactly 500 ps, because the leg gate, the OR3 and the tree below them rise and
fall at different speeds. That difference is the same in every cycle, with or
without a switch, and the tree adds a different amount at each register. After
layout the requirement is therefore read in two parts: no switch or reset may
give a phase shorter than the running clock's own, and every register clock pin
must meet the minimum pulse width of its cell in both rate modes. The own
checks document gives both checks and their figures.

``test_clock_mux`` puts ``scan_clk`` on ``pclk`` (``u_pclk_mux``) and on
``clk_orx`` (``u_orx_clk_mux``) while ``test_mode`` is high. It is a single
``AO22x2_ASAP7_75t_SL``, which is enough because its select is static.

Rate switch
~~~~~~~~~~~

``rate_control`` runs the switch in the ``pclk`` domain and ``drain_control``
answers it in the core. The requested rate is ``RATE_CTRL.NARROWBAND`` and the
rate in force is ``RATE_STATUS.RATE``. A switch starts whenever the two differ.
The steps for a switch from wideband to narrowband are:

.. list-table::
   :header-rows: 1

   * - Step
     - Domain
     - Time
   * - the ``RATE_CTRL`` write completes
     - ``pclk``
     - 0
   * - ``drain_request`` and ``SWITCHING`` rise
     - ``pclk``
     - 1 cycle
   * - ``draining`` rises and modem samples are dropped
     - core
     - 3 core cycles later
   * - ``drained`` rises
     - core
     - 109 core cycles after ``draining``
   * - ``select`` changes
     - ``pclk``
     - 3 cycles after ``drained``
   * - the legs change over
     - PLL clocks
     - about 3 ns, as in the table above
   * - ``RATE`` updated, ``drain_request`` falls
     - ``pclk``
     - 3 cycles after the new leg runs alone
   * - ``draining`` and ``drained`` fall, input accepted again
     - core
     - 3 core cycles later
   * - ``SWITCHING`` falls
     - ``pclk``
     - 3 cycles after ``drained`` falls

The 109 cycles are the pipeline depth of 76 plus the 33 taps of the
cancellation pulses, so the pipeline and the generators are empty when the clock
stops. ``draining`` is the core's input gate, and it also counts
``INPUT_DROPS``, stops the frame markers and re-centres the feedback FIFO. A
switch takes about 200 ns in wideband and 240 ns in narrowband. A request made
during a switch is compared again when the switch ends, and a request that is
withdrawn before the select changes ends the switch with a plain drain.

``SWITCH_TIMEOUT`` counts ``pclk`` cycles from the start of the switch until the
new leg runs. When the count reaches the programmed value,
``BRIDGE_STATUS.SWITCH_TIMEOUT`` is set and the switch goes on waiting.

If the new PLL is stopped, its leg never turns on, both legs stay off and
``core_clk`` stops with the core drained. Writing the old rate back moves the
select back once both legs have been seen off for four ``pclk`` cycles. A
running PLL turns its leg on within a few ns of the old leg stopping, so four
cycles with both legs off show that the new PLL is not running, and the select
never moves while a leg is still in the middle of its turn-on. The old leg then
starts, ``RATE`` keeps its value, and the drain is released when the core clock
runs again. If the stopped PLL starts within about two of its cycles of that
write, both legs can pass a pulse close together. The core is drained at that
moment, but software should give a PLL time to lock before switching to it.

Resets
~~~~~~

``rst_n`` is synchronized into the core clock by ``reset_control`` and into
``clk_orx`` by a ``reset_sync`` at the top level. ``presetn`` is synchronized
into ``pclk`` by another ``reset_sync``. ``rate_control`` also synchronizes
``mux_clear_n`` into ``pclk``, so its own state is cleared only when both resets
are low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock mux
     - Rate control
     - Bridge and ``pclk`` registers
     - Core
   * - ``rst_n`` alone
     - not touched
     - not touched, a pending drain waits until the core leaves reset. The
       modem port then accepts samples for three core cycles until the drain
       starts again, and the drain empties them.
     - not touched, core accesses end with ``apb_pslverr``
     - reset, then 128 flush cycles
   * - ``presetn`` alone
     - not touched
     - state kept, ``RATE_CTRL`` returns to 0
     - idle, reset values
     - not touched
   * - both low
     - both legs off at once
     - select and rate cleared at the next ``pclk`` edge
     - idle, reset values
     - ``dac_valid`` low at once, reset at the first edge after the restart

After ``presetn`` alone is released in narrowband, ``RATE_CTRL`` reads 0 while
``RATE`` is still 1, so ``rate_control`` switches back to wideband through the
normal drain. It waits for the release, so the switch never starts while the
bridge is still in reset. When both resets are low, the select is cleared at the
next ``pclk`` edge, and the wideband leg is enabled through its synchronizer as
soon as ``mux_clear_n`` rises. A pulse that ends before the next ``pclk`` edge
in narrowband leaves the select set, so the narrowband leg runs first, for up
to one ``pclk`` cycle with the core in reset, and then hands over to the
wideband leg. At power-up ``presetn`` is released first, and if
``rst_n`` rises first instead, wideband starts then, which also lets the core's
reset synchronizer run.

``reset_control`` gives ``core_rst_n``, the synchronous reset of the core's
control logic, and ``core_in_reset`` for the bridge. Counting from edge 0, the
first core rising edge at which the synchronizer samples ``rst_n`` high, the
synchronizer output rises at edge 1, the flush counter runs at edges 2 to 129
and ``core_rst_n`` rises at edge 129. The input register takes its first modem
sample at edge 130. Because ``core_rst_n`` is used synchronously, a reset that
arrives while ``core_clk`` is stopped takes effect at the first edge after the
clock returns.

Clock gating of idle units
~~~~~~~~~~~~~~~~~~~~~~~~~~

The adaptation engine works for a small part of the time. In the sign-off's
workload of 113,000 cycles the correlator runs for 58,910 cycles and the
solver for 16,306, and in ordinary streaming neither runs. Their clocks are
therefore stopped while they have no work. Each unit has a ``clock_gate`` at
the root of its subtree, and ``test_mode`` opens every gate of the block, so
scan shift and capture see a free-running clock.

Most of a unit's registers that have an enable of their own don't hang below
the unit gate. Synthesis clocks each group of eight or more such registers
that share an enable from the core clock through a gate of its own, opened by
the unit gate's enable ANDed with the group's. So every register sits behind
exactly one gate, and a group also stops while its unit runs and its enable is
low. Smaller groups stay behind the unit gate and hold their value through a
multiplexer.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Open while
   * - ``u_capture_clock``
     - ``capture`` registers without an enable of their own (input
       registers, outcome)
     - ``ADAPT_STATE`` is ``CAPTURE``, or up to 80 cycles after
   * - ``u_correlator_clock``
     - ``correlator`` registers without an enable of their own
     - ``ADAPT_STATE`` is ``REDUCE`` or the correlator is busy, or up to 80
       cycles after
   * - ``u_solver_clock``
     - ``solver`` registers without an enable of their own
     - ``ADAPT_STATE`` is ``SOLVE`` or the solver is busy, or up to 80 cycles
       after, or a read-back is pending
   * - a synthesis gate for each enable group of eight or more registers in
       ``capture``, ``correlator`` and ``solver`` (the address counters, the
       solver's coefficient words, operand and result registers, the
       correlator's Gram write data and cycle count)
     - that group
     - its unit's gate is open and the group's enable is high; for a register
       that a synchronous reset clears ahead of its enable, also while that
       reset is asserted and the unit's gate is open
   * - ``u_write_clock`` in each ``gain_table_ram``
     - the table's write port (``wclk``)
     - its write enable is high
   * - ``u_macro_clock`` in ``capture_ram`` and ``gram_ram``
     - the memory
     - its chip enable is high

The rest of the block's registers with an enable of their own get a synthesis
gate from the core clock for each enable, as before.

The three unit gates are also open while ``core_rst_n`` is low, so each unit
sees the whole 128-cycle reset and flush, as before. ``adapt_control`` gives
their enables. Each is the OR of decodes of registers: the state compare, the
unit's busy flag, ``core_rst_n`` low and a hold counter that is loaded with 80
while the unit is active or in reset and counts down otherwise. The state
compare must stay combinational. A unit's start pulse is issued at the edge
that enters its state, so the compare opens the gate in the cycle that carries
the pulse, where a registered compare would come one edge late.

The hold covers whatever runs on after a unit's state is left. The capture has
no busy flag and needs two edges after it, one for ``capture_stop`` and one to
clear ``failed``, or the next capture would be failed at once. The correlator
and the solver take their stop, abort and done edges while their busy flag or
the state compare is still high. Only the solver's divider runs longer: an
abort or an error finish can leave a division of 64 edges running, which a
free clock would finish while the solver is idle. Eighty cycles let it finish,
so every unit stops in the state that a free-running unit reaches after the
same idle time, apart from data registers that follow their inputs and the
solver's cycle count, which runs on in idle and is cleared at each start.

The memory gates need no hold time and follow their enables in reset too, when
no memory is accessed. A memory does nothing on an edge at which its enable is
low, so gating its clock with the same enable changes no stored word and no
read data. The gain tables are read on every cycle, and their read clock
(``rclk``) is never gated. The capture memories take the core clock through
their own gates and not the capture's, because the correlator and the
read-back read them while the capture logic is stopped.

The capture and Gram memories are read back through ``READBACK_INDEX`` only
while ``BUSY`` is clear. Such a read drives the memory's chip enable, which
opens its gate for that access. The solver's coefficient read register is on
the solver's clock, so a pending read-back opens the solver's gate for its
four cycles. Every other register that software reads (``REDUCE_CYCLES``,
``SOLVE_CYCLES`` and the status) either lives outside the gated units or is
a register that holds its value while its clock is stopped, so a read gives
the same value with the gates as without them.

APB bridge
~~~~~~~~~~

``apb_bridge`` holds the ``pclk`` registers and reaches the core registers
through a four-phase handshake with ``core_handshake``. For a ``pclk`` register
the response is registered during the setup phase, so ``apb_pready`` is high in
the first access cycle. Writes to ``ID`` or ``RATE_STATUS`` and addresses from
0x018 to 0x0FF end with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``core_request``
     - ``pclk``
     - level, synchronized in the core
   * - ``core_write``, ``core_address[11:0]``, ``core_wdata[31:0]``
     - ``pclk``
     - held while ``core_request`` is high
   * - ``core_acknowledge``
     - core
     - level, synchronized in ``pclk``
   * - ``core_rdata[31:0]``, ``core_error``
     - core
     - valid with ``core_acknowledge`` and held until the next request
   * - ``core_in_reset``
     - core
     - high during the reset and the flush, synchronized in ``pclk``

On the core side, ``core_handshake`` takes a request only after it has seen
``core_request`` low since its own reset, so a request left over from before a
core reset is never performed. It drives the register file for one cycle with
``reg_access``, ``reg_write``, ``reg_addr`` and ``reg_wdata``, captures
``reg_rdata`` and ``reg_error`` in the cycle after ``reg_access`` and raises
``core_acknowledge``. The acknowledge falls after the request has fallen. A core
access takes six ``pclk`` cycles (four wait states) at either rate.

A core access ends at once with ``apb_pslverr`` while ``BRIDGE_STATUS.CORE_RESET``
or ``CORE_PENDING`` is set. Otherwise the bridge waits for the previous
acknowledge to fall, raises the request and waits for the acknowledge, for at
most ``CORE_TIMEOUT`` cycles in all (values below 16 act as 16). On a timeout
the access ends with ``apb_pslverr``, ``BRIDGE_STATUS.CORE_TIMEOUT`` is set, and
the request is abandoned but stays up, which ``CORE_PENDING`` shows. When its
acknowledge arrives, the bridge drops the request, discards the data and clears
``CORE_PENDING`` only after the acknowledge has fallen again. A late acknowledge
therefore never answers a later access. An abandoned write still takes effect
when the core clock returns. If the core enters reset instead, the request is
dropped without being performed.

Testbench
~~~~~~~~~

``tests/unit/clocks/run.sh`` builds a Verilator bench of the mux, rate control,
resets and bridge with the real clock periods and a four-register stand-in for
the core registers. ``clock_phase_monitor`` measures every high and low phase of
``core_clk`` and is meant to be reused by the rate-switch check on the block.
The bench covers:

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
   * - power-up
     - ``RATE_STATUS`` 0x4, register reset values, first accepting edge 130
   * - wideband, narrowband, wideband, narrowband
     - ``RATE_STATUS``, core view of the rate, drain of exactly 109 cycles
   * - ``rst_n`` alone in narrowband
     - mux untouched, immediate ``apb_pslverr``, ``CORE_RESET``, edge 130
   * - ``presetn`` alone in narrowband
     - mux untouched, return to wideband after release
   * - both resets in narrowband
     - both legs off, wideband after release
   * - switch to a stopped ``clk_nb``
     - ``SWITCH_TIMEOUT``, ``CORE_TIMEOUT`` after 64 cycles, ``CORE_PENDING``,
       immediate error while pending, return to wideband, late write applied
   * - every case
     - no ``core_clk`` phase under 500 ps

The whole run takes about 30 s, most of it compiling. A variant of the mux
without the cross feedback fails it with low phases of 380 ps and 426 ps.
