Typhoon-DPD own checks
======================

Most checks of the block are made by the sign-off. Some properties that the
specification asks for are not measured there, so we check them with short
scripts of our own: that every control output is known once the reset has
acted, that no phase of the core clock is shorter than 500 ps, that SLVT
cells are at most 35% of the standard cells, that every scan chain shifts, that
the clock tree meets its insertion, skew and port-spread limits, and that the
floorplan starts at 52% utilization with a 1.25 aspect ratio. ``make signoff``
runs all of them on the final layout after the sign-off run. A script that cannot run (a missing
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

Clock tree and floorplan
------------------------

``clock_report.tcl`` runs in the flow's environment on the database after the
tree, or on ``6_final.odb`` with the extracted ``6_final.spef`` for
``check-clock-final``. It times each rate mode at the slow corner with that
mode's PLL clock alone, as ``doc/implementation.rst`` describes, and exits with
1 on any miss. ``floorplan_check.tcl`` reads the flow's settings and the placed
database, and prints ``ok`` or ``MISS`` for each target.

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
``scan_in[i]`` to ``scan_out[i]`` (``flow/scan_stitch.tcl``). The kit's scan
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

``tests/scan_shift/small_chains.v`` is a hand-written netlist of 33 scan flops
in 16 chains of one to five flops, with an inverting input buffer, two
inverters before a port, a hold buffer, a functional clock gate and all three
clock muxes. ``tests/scan_shift/bad_inputs.sh`` writes four broken copies of a
netlist with ``tests/scan_shift/break_netlist.py`` and runs the check on each.
Every copy must fail.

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

The clock fault leaves the structure intact, so only the simulation can catch
it. ``make check-scan-shift`` reads ``6_final.v`` of ``build/flow`` unless
``NETLIST`` is given, and ``sh tests/scan_shift/bad_inputs.sh`` takes the
netlist to break as its argument (``small_chains.v`` without one). Scratch
files go to ``build/scan_shift`` (``SCAN_SHIFT_DIR``) and the broken copies to
``build/scan_shift/bad_inputs``. Each step of the check is limited to 3,600 s
(``SCAN_SHIFT_TIMEOUT``).

Scan shift results
~~~~~~~~~~~~~~~~~~

No final netlist existed yet, so the check ran on ``4_cts.odb`` written out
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
The check still failed, because 21 instances carry the name of their own
output net (``clock_gate_group_0`` to ``_8``, ``macro_clock_0`` to ``_10`` and
``core_clock_root``). They come from ``add_buffer`` in
``flow/clock_tree_post.tcl``, which gives a new buffer and its output net the
same name.

The check covers the shift only. Capture with ``scan_en`` low, the reset in
test mode and the timing of the scan paths are not simulated, and because the
cells have no delays, the hold buffers are only seen to pass data. The final
netlist ``6_final.v`` has not been checked yet.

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
