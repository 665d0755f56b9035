Typhoon-DPD own checks
======================

Most checks of the block are made by the sign-off. Some properties that the
specification asks for are not measured there, so the project checks them
with short scripts of its own: that every control output is known once the reset has
acted, that no phase of the core clock is shorter than 500 ps, that SLVT
cells are at most 35% of the standard cells, that every scan chain shifts, that
the clock tree meets its insertion, skew and port-spread limits, that the
floorplan starts at 52% utilization with a 1.25 aspect ratio, and the wire
widths and line-end gaps of the design rule manual that the flow's KLayout
deck does not measure. ``make signoff``
runs all of them on the final layout, beside the sign-off run. A script that cannot run (a missing
tool, file or netlist, a time-out, or a simulator line it does not recognize)
ends with a ``FAIL`` line and a non-zero exit, like a failed check.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Script and bench
     - Limit
   * - Four-state power-up
     - ``check-fourstate``
     - ``scripts/fourstate_check.sh``, ``tests/fourstate/fourstate_tb.sv``
     - no unknown control output from core edge 131 after ``rst_n``
   * - Core clock phases
     - ``check-clock-phases``
     - ``scripts/clock_phase_check.sh``, ``tests/clock_phases/clock_phase_tb.sv``
     - no high or low phase under 500 ps, every rate change seen
   * - SLVT share
     - ``check-slvt``
     - ``scripts/slvt_share.tcl``
     - at most 35% of the standard cells
   * - Scan shift
     - ``check-scan-shift``
     - ``scripts/scan_shift_check.sh``, ``scripts/scan_shift.py``,
       ``tests/scan_shift/scan_shift_tb.sv``
     - every chain traced from ``scan_out[i]`` to ``scan_in[i]`` and
       shifting its pattern with no wrong or unknown bit
   * - Clock tree
     - ``check-clock-final`` (``cts-trial`` after the tree)
     - ``scripts/clock_report.tcl``
     - insertion from ``clk_wb`` and ``clk_nb`` at most 350 ps, core skew at
       most 80 ps, port registers within 30 ps of their mean, slow corner
   * - Floorplan
     - ``floorplan-check``
     - ``scripts/floorplan_check.tcl``
     - ``CORE_UTILIZATION`` 52, ``CORE_ASPECT_RATIO`` 1.25, pins, macros and
       scan flops as planned
   * - Wire widths and line-end gaps
     - ``check-line-ends``
     - ``scripts/line_end_gaps.py``, ``tests/unit/line_ends``
     - on the whole die: no M4 to M7 width of an even multiple of the minimum
       width (W.3); M2 and M3 tip spacings S.2 to S.5 (25, 27 and 31 nm); tip
       to tip on adjacent M4 to M7 tracks at least 40 nm (S.3)

The make rules are in ``scripts/checks.mk``. Without ``NETLIST`` the two
simulations run on the RTL and the SLVT share on
``build/flow/results/asap7/typhoon_dpd/base/3_place.odb``. With
``NETLIST=path/to/netlist.v`` all three read that netlist instead. Scratch
files go to ``build/fourstate`` and ``build/clock_phases``.

Simulation models
-----------------

Both benches run in Icarus Verilog 13 (``iverilog -g2012``). Icarus rejects
five of the RTL files (``cfr_stage``, ``correlator_select``, ``dpd``,
``solver`` and ``solver_multiplier``), so the scripts first elaborate the RTL
of ``design.json`` with the yosys front end (``read_slang``, ``proc``) and
write it out as plain Verilog. The kit cells that the RTL instantiates and the
macros stay separate modules and use the models in ``tests/unit/clocks/cells``
and ``macros``. The elaborated model turns every ``if`` into a multiplexer,
which passes an unknown select on as X where Icarus would have taken the else
branch, so a pass on it is the more pessimistic one. The four-state script
refuses a model in which any register has an initial value, because such a
register would start known in simulation and unknown in silicon.

A netlist is read with the kit's Verilog models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit has them for RVT cells
only, so the scripts write a copy of the netlist in which LVT and SLVT cells
take the names of their RVT twins, which have the same functions. Both benches
look at the core clock at the output ``Y`` of the mux's OR3 cell
``u_clock_mux.u_join``, which has the same name in the RTL and in the flattened
netlist.

Four-state power-up
-------------------

The bench starts the block with every register unknown, both resets low and
all clocks running (``clk_wb`` 1.0 ns, ``clk_nb`` 1.356 ns, ``clk_orx`` 2.0 ns,
``pclk`` and ``scan_clk`` 10 ns, ``test_mode`` low). It releases ``presetn`` at
43.1 ns and ``rst_n`` at 61.7 ns. The modem, feed-through and feedback data
inputs, and the APB address and write data between accesses, are driven
unknown throughout, while their valid and select inputs are low. From core edge
131 on, one edge after the modem port starts to accept (edge 0 is the first
core edge after the release), every change of ``dac_valid``, ``apb_pready``, ``apb_pslverr`` and
``scan_out`` must leave it known. The bench then reads ``RATE_STATUS``,
``BRIDGE_STATUS``, ``STATUS`` and ``ADAPT_STATUS`` over APB, and each read
must end without ``apb_pslverr`` and with no unknown bit. ``dac_data``,
``ft_out`` and the data registers read over APB may stay unknown until data
arrives, so they are reported and not judged. The run takes about 20 s on the
RTL and a minute on the synthesized netlist.

The check does not cover X after a later reset, a rate switch or test mode. In
the RTL ``scan_out`` is tied to zero, so that output only means something on a
netlist with scan chains. A netlist is simulated without delays, and after
clock tree synthesis the buffers of the tree can then let one register see
another's new value in the same edge. Such a netlist needs its SDF before this
check can be trusted.

Core clock phases
-----------------

The bench drives the block through its ports only. After power-up it streams a
valid modem sample every core cycle and keeps the stream running to the end. It
switches to narrowband in the middle of the stream through ``RATE_CTRL``, back
to wideband and to narrowband again. In narrowband it then asserts ``rst_n``
alone, ``presetn`` alone and both together, four times each. The assertion
comes at 0.05, 0.39, 0.73 or 1.07 ns after a ``clk_nb`` rise, and the release
at 0.13, 0.36, 0.59 or 0.82 ns after a ``clk_nb`` rise (one reset alone) or a
``clk_wb`` rise (both resets, released in either order). After each event the
bench waits for ``RATE_STATUS`` to show the expected rate and for the core to
leave reset, and switches to narrowband again where the reset has returned the
block to wideband.

``clock_phase_monitor`` from the clock unit's bench measures every high and
low phase of the core clock. The bench also classifies each core clock period
as wideband (1.0 ns) or narrowband (1.356 ns) and counts the changes between
them. The check fails on any phase under 500 ps, on an unknown core clock, on
fewer changes of the clock than rate changes requested, on a status that does
not arrive, and on fewer than 2,000 high phases. A run takes under a minute on
the RTL and six minutes on the synthesized netlist. On the final netlist, with
the sign-off run beside it, it was stopped at the first limit of 600 s, so a
netlist now gets 2,400 s.

Because the simulation has no delays, the check measures the phases that the
mux's logic produces, not the duty cycle after real cells or the clock tree.
A switch to a stopped PLL and test mode are left to the clock unit's bench.
``clk_orx`` stays at 2.0 ns in both rates, which only affects the feedback FIFO.

SLVT share
----------

``slvt_share.tcl`` runs in OpenROAD (``openroad -no_init -exit``) on the file
named by ``SLVT_DESIGN``. An ``.odb`` is read as it is, and a Verilog netlist
is linked with the kit's LEF and slow-corner Liberty files of all three
threshold voltages and the three macros. The script counts the instances
whose master is a standard cell, leaving out taps, fillers and decaps (``CORE
WELLTAP`` and ``CORE SPACER`` in the kit's LEF) and the macros, and fails when
more than 35% of them end in ``_SL``. Tie cells are counted. The share is by
instance count, not by area or leakage.

Wire widths and line-end gaps
-----------------------------

The sign-off's ``drc`` check runs the flow's KLayout deck for ASAP7 on 92 of
the die's 456 windows of 10 um, drawn by a seed. Some of that deck's rules
cannot see what they name:

- W.3 (a width across the routing direction may not be an even multiple of
  the minimum width) is measured only at the ends of shapes shorter than
  481 nm on M4 and M5 and 641 nm on M6 and M7, so a long wide wire passes it.
- M2 and M3 follow table 3.12.1 of the design rule manual, whose spacings
  depend on the lengths of the two facing edges: tip to side 25 nm (one edge
  at most 36 nm, the other longer), tip to tip 27 nm (both 24 to 36 nm) and
  31 nm (both under 24 nm, or one under 24 nm and one 24 to 36 nm). The deck
  keeps a marker only where it touches no edge of another length class, and
  every tip touches the long sides of its own wire, so it keeps almost none.
- Tip to tip between wires on adjacent M4 to M7 tracks with no parallel run
  (S.3, 40 nm) is in the sign-off's stock class, which it counts and does not
  judge; on M5 and M7 the deck also grows the shapes along their routing
  direction instead of across it, and on every layer it keeps only markers on
  the original edges, so it sees none of these gaps.

``scripts/line_end_gaps.py`` measures these on the whole of the final GDS
(datatype 0, as the deck reads it) with KLayout's Python module, after
merging each layer. W.3: every edge across the routing direction of M4 to M7
whose length is an even multiple of the minimum width (24 nm on M4 and M5,
32 nm on M6 and M7) up to the maximum width, wire ends and widening steps
alike. M2 and M3: the edges are sorted into the manual's three length
classes and facing pairs are measured in projection (corners are S.6, which
the deck measures). M4 to M7: a tip facing along the routing direction and a
tip facing back at it from a wire whose side lies less than one pitch away
across the direction, with the gap along the direction under 40 nm. The
script writes each rule's count and smallest gap and then each marker, and
exits 1 on any marker and 2 on a missing file, top cell or layer.
``signoff/pending`` holds a ``tool:`` row for each of the three deck rules,
naming this check.

Not measured: S.4 (tips on adjacent tracks that share a parallel run) and
S.5 (parallel run on adjacent tracks), whose measure the manual's text does
not define; M1, whose shapes are the kit's cells and their rails; and M8 and
M9, whose width and spacing rules are in the sign-off's stock class.

``tests/unit/line_ends/run.sh`` (part of ``make ci``) writes thirteen small
layouts with ``make_cases.py``: a clean one, which passes; one for each
measured kind of marker (a 64 nm M7 wire 5 um long and a 64 nm M6 wire,
which the deck passes, M2 tips 20 nm apart, an M2 tip 20 nm from a long side,
M3 tips of 30 nm 20 nm apart, M3 tips of 30 and 18 nm 25 nm apart, and
adjacent-track tips 20 nm apart on M7 and 30 nm apart on M4), each of which
fails on its own rule alone; the geometry of release 1.4's M4 markers, a
104 by 24 nm M4 pad off the tracks and a routed M4 end 42 nm across from it
and 15 nm short of its end, which must fail on M4.S.3; and a missing file, a
missing top cell and an empty M5, which stop the script with exit 2.

On the flow's stock ``gcd`` design, which has no M7 shape, so that the
script stops on it, a copy of the script that passed over empty layers found
8 M3.S.2 markers of 21 nm: the side of the 34 nm high M3 pad of the supply
grid's M2 to M5 via stack, beside a routed M3 wire. The router's rules for
M3 treat a 34 nm edge as a side, not as a line end, and keep only the 18 nm
side spacing. With the pads drawn 38 nm high by ``flow/power_grid_pads.tcl``
(``doc/implementation.rst``, Power grid) the same copy found no marker on
gcd, its router ended with no violation, and the flow's deck (``make drc`` of
the flow) gave 40 markers in the same rules as the 41 without the pads.

Clock tree and floorplan
------------------------

``clock_report.tcl`` runs in the flow's environment on the database after the
tree, or on ``6_final.odb`` with the extracted ``6_final.spef`` for
``check-clock-final``. It times each rate mode at the slow corner with that
mode's PLL clock alone, as ``doc/implementation.rst`` describes, and exits with
1 on any miss. ``floorplan_check.tcl`` reads the flow's settings and the placed
database, and prints ``ok`` or ``MISS`` for each target. A target that the
design misses knowingly is listed with its reason in
``scripts/floorplan_misses.txt`` and printed as ``LISTED``. The check fails on
an unlisted miss, on a listed key whose target is held again, and on a line of
the list that it cannot read; each of the three was seen to fail once on a
copy of the list. The one listed miss is the starting utilization, 53.4%
against 52%: the outline stays at release 1.0's die while the clock-gated
RTL has about 6,000 more cells (``runs/power_recovery.rst``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Four-state power-up
     - RTL
     - pass, ``RATE_STATUS`` 0x4, ``BRIDGE_STATUS`` 0x0, ``STATUS`` 0x28,
       ``ADAPT_STATUS`` 0x0
   * - Four-state power-up
     - synthesized netlist ``1_2_yosys.v``
     - pass, the same values
   * - Core clock phases
     - RTL
     - pass, 5,568 high and 5,568 low phases, shortest 0.500 ns each, 9
       changes to narrowband and 9 back
   * - Core clock phases
     - synthesized netlist ``1_2_yosys.v``
     - pass, the same counts
   * - SLVT share
     - ``3_place.odb``
     - pass, 12,376 of 188,963 cells (6.55%)
   * - SLVT share
     - synthesized netlist ``1_2_yosys.v``
     - pass, 20,486 of 163,718 cells (12.51%)

Each check was also run on a bad input in a scratch copy of the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Four-state power-up
     - ``bank_control`` without the reset of ``bank``
     - fail, ``STATUS`` reads bit 2 as X
   * - Four-state power-up
     - ``bank_control`` with ``swapped`` declared with an initial value
     - fail, initialized register in the model
   * - Core clock phases
     - ``clock_mux`` without the cross feedback of the leg requests
     - fail, three low phases of 0.246 to 0.446 ns
   * - SLVT share
     - synthesized netlist with every RVT cell renamed to SLVT
     - fail, 87.39%
   * - Clock tree
     - the tree of trial L with its clock wires estimated on M5
     - fail, insertion 359.5 ps against 350 (``runs/clock_tree_trials.rst``)
   * - Floorplan
     - the placed database of the freeze run with ``CORE_ASPECT_RATIO=1.30``
       given to ``make floorplan-check``
     - fail, ``MISS CORE_ASPECT_RATIO is 1.25 (1.30)``

Scan shift
----------

After placement the flow stitches every scan flop into one of 16 chains, from
``scan_in[i]`` to ``scan_out[i]`` (``flow/scan_stitch.tcl``), and orders them
again along the clock tree once it is built (``flow/scan_order.tcl``). The kit's scan
flops (``SDFHx1`` to ``SDFHx4``) have only the output ``QN``, so every stage
inverts, and hold repair can put buffers anywhere along a chain. The check
finds the chains in a gate netlist on its own and then shifts a pattern
through all 16 at once. The ``scan_chains.txt`` that the stitching writes
beside its results is only compared with what the trace finds.

``scripts/scan_shift.py`` reads the flat netlist and takes the pin directions
from the kit's Verilog models and ``macros/*.sv``. Each chain is walked back
from ``scan_out[i]``, through pin ``A`` of a buffer (``BUF``, ``HB``) or an
inverter (``INV``, ``CKINV``) and from the ``QN`` of a scan flop on to its
``SI``, until it reaches an input port. A chain is broken if the walk meets any
other cell, an open pin, a constant, a net with no driver or with several, a
flop that it has passed before or that belongs to another chain, or if it ends
on any port but ``scan_in[i]``. Walking forward, ``scan_in[i]`` and each
``QN`` on a chain must reach exactly one ``SI`` or ``scan_out`` port, which
catches a branch into another chain. Every scan flop must also sit in a chain
and take its ``SE`` from ``scan_en`` through buffers or an even number of
inverters. The parity of a chain is its flop count plus its inverter count,
modulo 2. When ``scan_chains.txt`` lies beside the netlist (or
``SCAN_CHAINS_RECORD`` names it), each chain's length and end flops must match
it.

The testbench ``tests/scan_shift/scan_shift_tb.sv`` holds ``test_mode`` and
``scan_en`` high, so every scan flop is clocked from ``scan_clk``, which runs at
a 10 ns period. ``rst_n`` and ``presetn`` are low for the first five scan
clocks, and the PLL clocks, ``pclk`` and all data inputs stay low. Each chain
gets its own pseudo-random pattern (xorshift32) as long as the longest chain
plus 100 bits (``SCAN_SHIFT_EXTRA``). ``scan_in`` changes, and ``scan_out`` is
sampled, 2.5 ns before each rising edge. A bit that enters a chain of length
L in cycle n must appear at ``scan_out`` in cycle n + L, inverted if the
parity is odd. The bench runs for the pattern length plus the longest chain,
so every pattern bit of every chain is compared, and a wrong bit and an unknown
bit both count as failures. The script then matches each line of the bench
against the trace and fails on any line that it does not recognize.

The simulation runs in Icarus without delays. In that case a flop clocked some
buffers further down the tree than its neighbour can take the neighbour's new
value in the same edge, and the chain looks one flop short. To avoid this, the
script gives the four ``SDFH`` models 50 ps from clock to ``QN`` in a scratch
copy of the kit's sequential model file. The test netlist shows the need. Its
chain 13 has the first flop one buffer and the second seven buffers below the
clock root, and with the kit's models as installed 54 of that chain's 105 bits
came out wrong. LVT and SLVT cells are simulated with their RVT twins, as in
the other checks. The script refuses any Icarus but version 13, because under
the Icarus 12 in ``/usr/bin`` every bit of ``small_chains.v`` came out
unknown.

Verilog does not allow an instance and a net of the same name, and Icarus
rejects such a netlist, but OpenROAD writes one where a flow script names a
new buffer and its output net alike. The trace lists these instances, the
simulation copy renames them with the suffix ``_cell``, and the check then
runs to the end and fails.

Each chain leaves through an AND2 whose other input is ``test_mode``, and a
port buffer after it (``flow/scan_stitch.tcl``), so that ``scan_out`` is low in
the functional modes. The trace passes such a gate only when its other input comes from the
``test_mode`` port through buffers.

``tests/scan_shift/small_chains.v`` is a hand-written netlist of 33 scan flops
in 16 chains of one to five flops, with an inverting input buffer, two
inverters before a port, a hold buffer, a ``test_mode`` gate at the end of
chain 1, a functional clock gate and all three clock muxes.
``tests/scan_shift/bad_inputs.sh`` writes five broken copies of a netlist with
``tests/scan_shift/break_netlist.py`` and runs the check on each. Every copy
must fail.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change to the copy
   * - ``swap``
     - ``SI`` of the middle flops of the two longest chains exchanged
   * - ``loop``
     - ``SI`` of the second and fourth flops of the longest chain exchanged
   * - ``cut``
     - ``SI`` of the middle flop of the longest chain left open
   * - ``clock``
     - ``CLK`` of the middle flop of the longest chain tied low
   * - ``gate``
     - the ``test_mode`` input of the first gate at a chain's end moved to
       ``scan_en``

The clock fault leaves the structure intact, so only the simulation can catch
it. ``make check-scan-shift`` reads ``6_final.v`` of ``build/flow`` unless
``NETLIST`` is given, and ``sh tests/scan_shift/bad_inputs.sh`` takes the
netlist to break as its argument (``small_chains.v`` without one). Scratch
files go to ``build/scan_shift`` (``SCAN_SHIFT_DIR``) and the broken copies to
``build/scan_shift/bad_inputs``. Each step of the check is limited to 3,600 s
(``SCAN_SHIFT_TIMEOUT``).

Scan shift results
~~~~~~~~~~~~~~~~~~

On the final netlist ``6_final.v`` of the release run the check passed:
16 chains, 18,220 flops, no bit wrong or unknown over 2,520 shift cycles,
after 1,860 s of simulation on a loaded machine (``runs/release_run.rst``),
as it had on the third closure run's (1,368 s). On release 1.1's final
netlist, with the chains stitched along the built tree, it passed as well:
16 chains, 18,241 flops, no bit wrong or unknown over 2,524 shift cycles
(1,681 s of simulation), with 15 to 33 buffers a chain, port buffers
included (``runs/release11_run.rst``). The rest of this section is the
first run of the check, made before any final netlist existed.

That first run was on ``4_cts.odb`` written out
by OpenROAD (``read_db`` and ``write_verilog``), with the ``scan_chains.txt``
of the same run. All 18,265 scan flops are in chains, every ``SE`` comes from
``scan_en``, and the lengths and end flops agree with ``scan_chains.txt``. The
chains carry hold buffers but no inverters. The buffer counts below include
the two port buffers of each chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock tree
     - Length
     - Parity
     - Buffers
     - Bits compared
     - Wrong or unknown
   * - 0 to 13
     - ``core_clk``
     - 1,213 each
     - inverting
     - 59 to 607
     - 1,313 each
     - 0
   * - 14
     - ``orx_clk_muxed``
     - 1,114
     - non-inverting
     - 1,013
     - 1,313
     - 0
   * - 15
     - ``pclk_muxed``
     - 169
     - inverting
     - 9
     - 1,313
     - 0

The bench printed ``scan_shift: PASS`` after 2,526 shift cycles. The
simulation took 1,401 s and the whole check 1,437 s, with 2.2 GB of memory.
That run still failed, because 21 instances carried the name of their own
output net (``clock_gate_group_0`` to ``_8``, ``macro_clock_0`` to ``_10`` and
``core_clock_root``). They came from ``add_buffer`` in
``flow/clock_tree_post.tcl``, which gave a new buffer and its output net the
same name; the script now names the net apart at the source.

The check covers the shift only. Capture with ``scan_en`` low, the reset in
test mode and the timing of the scan paths are not simulated, and because the
cells have no delays, the hold buffers are only seen to pass data.

On ``small_chains.v`` the check passes, with 105 bits compared on every chain.
The broken copies gave these results.

.. list-table::
   :header-rows: 1

   * - Fault
     - ``small_chains.v``
     - ``4_cts.odb`` netlist
   * - ``swap``
     - chains 3 and 11 each reach the other's ``scan_in``
     - chains 0 and 1 each reach the other's ``scan_in``
   * - ``loop``
     - chain 11 is three flops long and 2 flops are in no chain
     - chain 0 is 1,211 flops long and 2 flops are in no chain
   * - ``cut``
     - chain 11 ends on an open pin 3 flops back, 2 flops in no chain
     - chain 0 ends on an open pin 607 flops back, 606 flops in no chain
   * - ``clock``
     - chain 11 traces, all 105 of its bits unknown
     - chain 0 traces, all 1,313 of its bits unknown, the other chains pass
   * - ``gate``
     - chain 1 ends on its AND2, the chains do not trace
     - not run (the ``4_cts.odb`` netlist of this table has no gates)

Hand-off views
--------------

``make views`` writes what a top level needs of the routed block into
``build/flow/views`` (``VIEWS_DIR``), all read from ``6_final.odb``
(``VIEWS_DB``). None of it is committed except the pin table. The rules are in
``scripts/views.mk``, and ``make -j2 views VIEWS_THREADS=1`` runs two
OpenROAD sessions at a time.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``typhoon_dpd.gds``
     - copy of ``6_final.gds`` from the same folder (``VIEWS_GDS``)
   * - ``typhoon_dpd.v``
     - routed netlist without taps, fillers and decaps
   * - ``typhoon_dpd_physical.v``
     - every instance, with ``VDD`` and ``VSS`` connected (``-include_pwr_gnd``)
   * - ``typhoon_dpd.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``
   * - ``typhoon_dpd_slow.spef``, ``typhoon_dpd_fast.spef``
     - parasitics extracted with the kit's ``rcx_patterns.rules``
   * - ``typhoon_dpd_MODE.sdc``
     - ``wideband``, ``narrowband`` and ``shift`` constraints in one file each
   * - ``typhoon_dpd_MODE_CORNER.lib``
     - timing models, one for each mode at ``slow`` and ``fast``
   * - ``pin_order.csv``
     - pin table, which ``make pin-order`` copies to ``doc/pin_order.csv``

The kit ships one set of extraction rules, with a single corner, so both
SPEF files hold the same nominal RC, as the sign-off's ASAP7 timing does. On
the first full pass the extracted file equalled the flow's ``6_final.spef``
apart from its date line.

In the mode files, ``rate_mode.tcl`` is written out in place of its
``source`` line, and the sign-off's ``sdc.tcl`` is dropped. Each
``at_mean_arrival`` call is answered in a session with both corners and
both SPEF files loaded, and written in as a literal, for example
``set core_outside [list -clock clk_wb -reference_pin [get_pins {u_cfr_0.correct_q.sum_row[10]$_DFF_P_/CLK}]]``.
One register therefore serves both corners, while the sign-off picks one at
each corner on its own.

Each model comes from its own session with only that corner's Liberty files,
that corner's SPEF and the mode file without ``set_driving_cell``, because
``write_timing_model`` counts the clock port's driver into every arc. The
model leaves out port delays, port loads and derates, so the top must apply
its own derates to the block, and the 10% on the SRAMs is not in the model.
Nothing is timed in these sessions before ``write_timing_model``. On the
first-pass database, with one ``report_checks`` ahead of it, ``ft_out[0]``
at the slow corner in wideband came out at 384.3 ps instead of 354.4 ps at
the first load point. In shift
mode every functional clock gate has ``SE`` and the scan leg of the clock mux
has ``ENA`` held at 1, and OpenSTA then passes no rising edge through the
gate. The model sessions set such pins to don't-care (``set_logic_dc``), so
the gates pass the clock as they do in silicon. Without this, the shift
models had a clock-to-output arc on 3 of the 335 outputs.

The abstract covers every occupied layer (M1 to M9 and the threshold-voltage
layers) with one obstruction, so the top routes nothing across the block and
meets it at the pins. The supply pins are the M9 straps. The pin table lists
every signal pin with its direction, side, layer, centre in um and its place
along the edge, counted from 1 west to east on the north and south edges and
north to south on the west edge.

Read-back checks
~~~~~~~~~~~~~~~~

``make check-views`` runs ``scripts/check_views.py`` on the views and the
database they came from. The script reads the database's terminals through
``scripts/check_views.tcl`` and parses the LEF, Liberty and CSV files itself.
A missing file, a line it cannot parse or a failed OpenROAD run is a
``FAIL``, and any failure gives a non-zero exit.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - LEF
     - every terminal is a pin with the same direction, use, layers and
       rectangles (compared in database units), the size equals the die, the
       supply pins lie on M9 only and every pin layer has an obstruction
   * - Feed-through
     - ``ft_in[i]`` and ``ft_out[i]`` exist for the same bits, each has one
       rectangle, both share layer and x extent, ``ft_in[i]`` reaches the
       north edge and ``ft_out[i]`` the south edge, so stacked copies meet
       pin to pin
   * - Pin table
     - every signal terminal has one row whose layer, centre, side and
       direction match the database, and the order on each edge runs from 1
       without a gap in the sense given above
   * - Liberty, six models
     - every signal port is in the model, a clock of the mode is marked as a
       clock, every other input has a setup or recovery arc and, unless the
       mode false-paths its hold, a hold or removal arc, every output has a
       clock-to-output or combinational arc, all against clocks of the mode,
       and every ``ft_out[i]`` is launched by a clock with no arc from an
       input

The Liberty check takes the mode's clocks, constants and hold false paths
from the constraints as the model session wrote them back
(``model_sdc/MODE_CORNER.written.sdc``). An input held by case analysis, a
port with no cell on its net, an output driven by a tie cell, an output that
the mode's case analysis holds constant, and a clock of another mode without
any arc (``pclk`` and ``clk_orx`` in shift, where the test muxes select
``scan_clk``) need no arc, and the ``PASS`` line counts each kind. The model
session lists the constant outputs in ``model_sdc/MODE_CORNER.constant_outputs``
(the 16 ``scan_out`` ports in the functional modes, where ``test_mode`` closes
their gates). A missing list fails the check.

Hand-off view results
~~~~~~~~~~~~~~~~~~~~~

On release 1.1's ``6_final.odb`` the views were built in about 18 minutes at
2 threads beside the release sign-off, and ``check-views`` passed 9 of 9,
with 19 constant outputs in each functional model (``runs/release11_run.rst``,
Views). The paragraphs below are the earlier runs'.

On the second closure run's ``6_final.odb`` all views were built in 21 min 42 s
at 2 threads. The first ``check-views`` failed 4 of 9: every ``scan_out``
output had no arc in the four functional models, because ``test_mode``, held
at 0, now closes the gate at each chain's end and the ports are constant. With
the constant outputs listed by the model session, the six models were built
again and ``check-views`` passed 9 of 9 (417 inputs and 319 outputs with arcs
and 16 constant outputs in each functional model, 417 and 335 in shift). A
copy with ``scan_out[0]`` left out of one list failed on that port, and one
with a list missing failed as unreadable. The pin table
``doc/pin_order.csv`` was written from that database.

Before that run the views were built from a copy of ``6_final.odb`` of the first full pass, and from the
placed database ``3_place.odb`` of a later run with
``VIEWS_PARASITICS=estimate`` (the flow's placement estimate written as SPEF)
and ``VIEWS_CLOCK_TREE=0`` (ideal clocks).

.. list-table::
   :header-rows: 1

   * - Database
     - Views
     - ``check-views``
   * - first pass ``6_final.odb``
     - all, in 12 min 48 s
     - 9 of 9 pass, 417 inputs and 335 outputs with arcs in every model,
       ``apb_paddr[1:0]`` unconnected
   * - ``3_place.odb``
     - all but the GDS, in 5 min 5 s
     - 9 of 9 pass, 18 inputs unconnected and 16 outputs tied, because the
       scan chains are stitched after placement

The GDS copy, the extraction and the clock latencies in the models and in
the resolved reference pins need the routed database. On a placed database
the models hold ideal clocks and estimated wires, and only the netlists,
abstract, pin table and the structure of the models mean anything.

``make check-views-bad-inputs`` runs ``scripts/views_bad_inputs.py``, which
copies the views, breaks one thing in each copy and expects the check to
fail with a given message. On the first-pass views every copy failed.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Result
   * - LEF, ``ft_in[7]`` moved east by 0.048 um
     - fail, shapes differ from the database, and bit 7 of the feed-through
       no longer lines up
   * - LEF without the pin ``apb_psel``
     - fail, terminal ``apb_psel`` has no LEF pin
   * - LEF with ``VDD`` on M8
     - fail, shapes differ and the supply pin is not on M9
   * - LEF with a ``POLYGON`` in a port
     - fail, the LEF cannot be parsed
   * - LEF, ``ft_in[12]`` and ``ft_out[12]`` moved apart
     - fail, bit 12 of the feed-through does not line up
   * - wideband slow model without the hold arc of ``orx_valid``
     - fail, input ``orx_valid`` has no hold or removal arc
   * - narrowband fast model, ``ft_out[3]`` combinational from ``ft_in[3]``
     - fail, no clock-to-output arc and a combinational arc from ``ft_in[3]``
   * - shift slow model without the pin ``dac_valid``
     - fail, port ``dac_valid`` missing
   * - wideband fast model, ``clk_wb`` not marked as a clock
     - fail, clock port ``clk_wb`` is not marked as a clock
   * - shift fast model cut in half
     - fail, the model cannot be parsed
   * - narrowband slow model missing
     - fail, no such file
   * - pin table with the order of ``ft_in[1]`` and ``ft_in[2]`` swapped
     - fail, the order on the north edge does not follow the positions
   * - pin table without its first line
     - fail, the first line is not the generator's
   * - no database
     - fail, OpenROAD cannot read it

Clock phases with delays and pulse width
----------------------------------------

The zero-delay check above shows what the mux's logic does. Two more checks
take the cells of the layout into account. ``check-clock-phases-sdf`` runs the
same bench on the netlist of a database with the delays of its clock mux, at
the slow and the fast corner, and ``check-min-pulse-width`` measures the pulse
width of the core clock at every register clock pin in static timing. Their
make rules are in ``scripts/rate_switch.mk``. Both read ``LAYOUT_DB``, which is
``6_final.odb`` of ``build/flow`` unless given, with the ``6_final.spef``
beside it. Any other database gets parasitics estimated from its placement.

The other half of the specification's rate-switch test, the output against the
model after each restart, is the top-level bench's ``rate_switch`` run. The
sign-off's ``gatesim`` check runs it on the synthesized and the final netlist,
without delays, from three random starts and from all ones, and reports it as
the item ``final/test=rate_switch`` of that check in ``report.json``.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Scripts and bench
     - Limit
   * - Core clock phases with delays
     - ``check-clock-phases-sdf``
     - ``scripts/clock_phase_sdf_check.sh``, ``scripts/clock_phase_sdf.tcl``,
       ``tests/clock_phases/icarus_copy.py``,
       ``tests/clock_phases/clock_phase_sdf_tb.sv``
     - no phase shorter than the steady clock's, every rate change seen, both
       corners
   * - Minimum pulse width
     - ``check-min-pulse-width``
     - ``scripts/min_pulse_width.tcl``
     - no pulse-width violation in either rate mode at either corner, and at
       least one check on a register of the mode's PLL clock

The 500 ps after real cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With real cells no phase of the core clock is exactly 500 ps. The leg gate and
the OR3 rise faster than they fall, so at the OR3's output the high phase of a
steady clock is longer than half the PLL period and the low phase shorter by
the same amount. The tree below adds its own difference at each register. This
happens in every cycle, whether the rate changes or not, and the zero-delay
check cannot see it.

The specification's 500 ps is therefore read as a property of the switch. In
the delayed run, no high phase anywhere in the sequence may be shorter than the
shortest high phase of the two steady clocks, less 1 ps for rounding, and the
same holds for low phases. The duty cycle that the registers see in steady
operation is left to static timing, which checks every register clock pin
against the minimum pulse width of its cell.

Delayed run
~~~~~~~~~~~

One OpenROAD session for each corner reads the database with the corner's
Liberty files and the flow's SDC. It reads the extracted parasitics or
estimates them from the placement with the clock wires on M6, propagates the
clocks and writes an SDF file with ``write_sdf``. The first session also writes
the netlist of the database, without taps and fillers. Icarus 13 then runs
the bench with specify blocks and interconnect delays
(``-gspecify -ginterconnect``). The kit's cell models have specify paths with
zero delays, and the SDF fills them in. Several properties of Icarus shape the
run:

- It finds each SDF cell by a linear search of its scope. On the flat netlist
  of 144,153 instances, the annotation of the whole SDF had not finished after
  15 minutes, when it was stopped. ``icarus_copy.py`` therefore keeps only the
  cells of the clock mux, the registers on the PLL pin nets and every cell back
  from their inputs to another register or a port, with the wires into them.
  The rest of the netlist runs without delays, as in the zero-delay check.
- Its SDF reader takes plain names only, so the copies give every escaped
  instance name a plain one (``u_clock_mux_u_join``). A zero-delay tap under
  the old name keeps the bench's probe on the OR3's output.
- It ignores the SDF's ``TIMESCALE`` and reads every value in the models' time
  unit. Delays in ps were read as ns and swallowed every clock pulse, so the
  copies hold them in ns.
- It reads the middle value of each triple, which OpenSTA writes as the
  corner's own delay without the SDC's derates. The kit's models are at 10 ps
  precision, so the script runs copies at 1 ps.

A clock cell of the mux slower than 500 ps would swallow every pulse, so the
copy step fails on one. A placed database without its clock tree gives exactly
that, because the OR3 then drives every register. ``clock_phase_sdf_tb``
wraps the zero-delay bench and turns its fixed 500 ps floor off. It measures
the steady phases over 200 wideband cycles before the first switch and 100
narrowband cycles after it, and judges every phase at the end of the run. The
script fails on any SDF message from Icarus and, as the zero-delay script does,
on any line that it does not recognize.

Each run leaves something out, which the table lists.

.. list-table::
   :header-rows: 1

   * - Run
     - Left out
   * - ``check-clock-phases`` (zero delay)
     - every delay, so the duty cycle of the real clock
   * - ``check-clock-phases-sdf``
     - the delays of the clock tree below the OR3, of the core, of the
       ``pclk`` domain and of the macros; the cells' timing checks, so a
       synchronizer flop never goes metastable; conditional delays (Icarus
       takes the unconditional one); the derates; any delay on the
       asynchronous clear of the mux flops, to which the SDF gives none
   * - ``check-min-pulse-width``
     - anything that happens at a switch or a reset, because static timing
       sees only the steady clock of each mode
   * - all three
     - the duty-cycle error of the PLL clocks themselves, which the benches
       drive at 50%

Pulse width
~~~~~~~~~~~

``min_pulse_width.tcl`` runs in OpenROAD once for each rate mode and corner.
It reads the database, the corner's Liberty files, the extracted or estimated
parasitics and the mode's SDC, propagates the clocks and lists every
pulse-width check with ``report_check_types -min_pulse_width``. OpenSTA lists
no check on a clock that a path exception starts from, and the mode SDCs bound
every crossing that way, so the script removes those exceptions first. They
bound data paths only and change no clock arrival. The script fails on any
violation, on a report line that it cannot read, and when no check falls on a
register of the mode's PLL clock. The sign-off's slack check covers pulse width
as well. This script adds the shortest high and low pulse of the core clock at
the registers, which is the figure to set beside the 500 ps.

Results with delays
~~~~~~~~~~~~~~~~~~~

On the release run's final layout both checks passed
(``runs/release_run.rst``), with the same figures as on the third closure
run's: with routed delays, 10,840 phases at the
slow corner and 10,843 at the fast, none shorter than the steady wideband
clock's (0.516 and 0.484 ns slow, 0.509 and 0.491 ns fast); the pulse-width
check in both rate modes at both corners, with the shortest low pulse
465.7 ps on ``clk_wb`` at the slow corner. The table below is from the first
runs of the checks, made before a layout of the current RTL and flow was
routed: both checks ran on the routed database of the first full pass (``6_final.odb`` with its
``6_final.spef``) and on ``4_cts.odb`` of the current RTL and flow, which has
its clock tree and estimated parasitics. The figures below are at the
output of the OR3 for the delayed run and at the register clock pins for the
pulse width.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Core clock phases with delays
     - first full pass, slow corner
     - pass, steady wideband 515 ps high and 485 ps low, steady narrowband
       694 ps and 662 ps, no phase shorter in 10,838 phases, 9 changes to
       narrowband and 9 back
   * - Core clock phases with delays
     - first full pass, fast corner
     - pass, steady wideband 509 and 491 ps, steady narrowband 685 and 671 ps,
       no phase shorter in 10,843 phases
   * - Core clock phases with delays
     - current ``3_place.odb``, before the clock tree
     - fail at the copy step, the OR3 drives every register and takes 16.0 ns
       at the slow corner
   * - Minimum pulse width
     - first full pass, wideband
     - pass at both corners, shortest low pulse 467.39 ps (slow) and
       478.68 ps (fast), worst slack 421.50 ps
   * - Minimum pulse width
     - first full pass, narrowband
     - pass at both corners, shortest low pulse 645.15 ps (slow) and
       656.58 ps (fast), worst slack 461.50 ps
   * - Minimum pulse width
     - current ``4_cts.odb``, wideband
     - pass at both corners, shortest low pulse 467.89 ps (slow) and
       478.34 ps (fast), worst slack 429.47 ps
   * - Minimum pulse width
     - current ``4_cts.odb``, narrowband
     - pass at both corners, shortest low pulse 645.55 ps (slow) and
       656.23 ps (fast), worst slack 463.66 ps

The shortest high pulse in wideband, 499.66 ps on the first full pass, is at
the mux's own synchronizer, which hangs on the ``clk_wb`` pin net without a
tree. The shortest low pulse at a core register is 33 ps under 500 ps at the
slow corner, and the worst slack against the cells' minimum is still over
420 ps. The delayed check took 20 to 24 minutes with both corners side by
side.

``tests/clock_phases/bad_inputs.sh`` breaks the netlist and the slow-corner
SDF of a finished run with ``tests/clock_phases/break_layout.py`` and runs the
check on each copy, which must fail. For the pulse-width check,
``break_layout.py clock_net`` writes a copy of a SPEF file with one net made
resistive, and ``min_pulse_width.tcl`` then reads that copy through
``PULSE_WIDTH_SPEF``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Core clock phases with delays
     - SDF with 3 ns more on the wire into the wideband leg gate's ``ENA``,
       so both legs pass pulses for a while after a switch to narrowband
     - fail, 4 low phases of 19 to 411 ps
   * - Core clock phases with delays
     - netlist whose leg requests ignore the other leg's enable, as in the RTL
       bad input above
     - fail, 2 low phases of 320 and 331 ps
   * - Minimum pulse width
     - SPEF with every resistance of the leaf clock net of
       ``table_wdata[15]`` multiplied by 1,000, wideband, slow corner
     - fail, 22 violations on the 11 registers of that net, worst slack
       -2,555 ps against a minimum of 3,021 ps
