Typhoon-DPD implementation
==========================

``typhoon_dpd`` is built flat on the ASAP7 kit with OpenROAD-flow-scripts
(ORFS). The project keeps its settings in ``flow/config.mk`` and its own steps
as ORFS hooks in ``flow/``. The top-level ``Makefile`` runs the ORFS stages
into ``build/flow``, so the results land where sign-off reads them
(``build/flow/results/asap7/typhoon_dpd/base``).

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make synth``
     - Yosys synthesis and the synthesized database
   * - ``make floorplan``
     - outline, pins, scan flops, macros, taps and power grid
   * - ``make global-place``
     - global placement
   * - ``make place``
     - port buffering, repair and detailed placement
   * - ``make timing-report``
     - setup slack by clock after global and after detailed placement
   * - ``make cts``
     - scan stitching, the clock tree and timing repair on it
   * - ``make cts-trial``
     - ``make cts``, then ``scripts/clock_report.tcl`` on the built tree
   * - ``make cts-trial-only``
     - the tree and the clock report on whatever placement ``BUILD_DIR``
       holds, without checking the earlier stages, to compare tree settings
   * - ``make grt``
     - global routing with repair and antenna repair
   * - ``make route``
     - detailed routing, antenna repair and filler cells
   * - ``make eco``
     - the timing ECO on the routed database (``flow/eco.tcl``, then
       ``flow/eco_hold.tcl`` in the functional and the shift mode, then
       ``flow/eco_route.tcl``)
   * - ``make slew``
     - slew and capacitance on the second route, by threshold-voltage swaps
       (``flow/eco_slew_extract.tcl``, then ``flow/eco_slew.tcl``), then the
       shift mode's hold (``flow/eco_shift_check.tcl``)
   * - ``make final``
     - metal fill, the final report, netlist, DEF and SPEF, then the GDS
   * - ``make ci-flow``
     - through global placement, then ``flow/ci_check.tcl`` on the floorplan
       and on the global placement
   * - ``make floorplan-check-global``
     - ``scripts/floorplan_check.tcl`` on the global placement
   * - ``make floorplan-check``
     - ``scripts/floorplan_check.tcl`` on the detailed placement
   * - ``make ci``
     - the continuous-integration sequence below
   * - ``make signoff``
     - the flow to GDS, the whole sign-off run and beside it the own checks
       on the final layout (``doc/own_checks.rst``)
   * - ``make release``
     - ``make signoff`` with the sign-off's release bars (``--release``),
       under which an open item fails
   * - ``make clean``
     - removes ``build/flow``

``NUM_CORES`` sets the thread count, 8 by default, and CI keeps that value so
that its runs repeat exactly. Detailed routing and the ECO run at
``ROUTE_CORES``, also 8. At 10 threads detailed routing peaked at 43 GB on a
47 GB machine, so only one route may run at a time. ``FLOW_SDC`` and ``RTL_FILES`` can point the flow
at other constraints or sources while developing. A stage is redone when the
content of its inputs changes, not their dates. Each stage has a hash of its
sources, hooks and its section of ``flow/config.mk`` under
``build/flow/stamps``, and the hash file is rewritten only when the hash
differs. A new SDC only rebuilds the synthesized database, because synthesis
takes its clock from ``ABC_CLOCK_PERIOD_IN_PS``.

``make ci`` stops at the first step that fails. The steps are, in order:

#. ``signoff run signoff/typhoon_dpd.toml --only lock,design,bench,coverage,mutants``
   into ``build/signoff_ci``,
#. every unit bench (``tests/unit/*/run.sh`` and ``tests/unit/cfr/run_cfr.py``),
#. ``make ci-flow``,
#. ``make ci-stitched``: detailed placement, then ``flow/ci_stitch.tcl``
   stitches the scan chains on ``3_place.odb`` with ``flow/scan_stitch.tcl``,
   as the clock-tree step does, into ``3_6_ci_stitched.odb``, which no flow
   stage reads,
#. ``signoff run signoff/typhoon_dpd.toml --early`` on that stitched
   placement, into ``build/signoff_early``. On an unstitched placement the
   two ``scan_in`` bounds of ``constraints/rate_mode.tcl`` match no path and
   the run fails ``exceptions``,
#. ``make floorplan-check-global``.

Synthesis
---------

Synthesis maps at the slow corner (``CORNER = WC``) for a 1000 ps clock from
the first run. At this size the stock ASAP7 adder map (FAx1, HAxp5) leaves the
multipliers well short of the clock, so it is left out (empty
``ADDER_MAP_FILE``), and with ``SYNTH_ARGS = -noabc`` ABC maps the whole
netlist once with its speed script. Letting the generic ABC pass run first
saved only 1.2% of the cells and changed the worst slack by under 1 ps
(``runs/synthesis_mapping.rst``), so ``-noabc`` stays.

The flow infers no clock gates, so ``flow/synth.tcl`` runs Yosys
``clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE`` ahead of
``dfflibmap``. The gates that it adds are then moved from the tied-low SE onto
the ``test_mode`` port. The mux legs, test muxes, unit gates and memory gates
that the RTL instantiates are left as written. The registers behind the
capture, correlator and solver gates get no gate from ``clockgate``: their
enables are turned into multiplexers (``dffunmap -ce-only``) first, found as
the flip-flops whose clock comes from a unit gate, and the step stops if a
unit gate has none. This costs about 6,000 cells of multiplexers (143,657
cells against 137,685 with the gates), which switch only while their unit
runs. Register names are kept with ``splitnets`` and
``rename -wire`` before mapping, and the netlist is flattened.

``DFFHQx4`` has no scan twin, so it is added to ``DONT_USE_CELLS`` on make's
command line (the platform overwrites the variable), and the flip-flops map to
``DFFHQNx1``.

Cell count
~~~~~~~~~~

The specification plans about 50,000 cells, which was an estimate. Sign-off's
setting was 100,000 cells when the table below was made, so the bar was 1.5
times that, 150,000 cells, counted without buffers and ties. The setting is
now 275,000 (``signoff/typhoon_dpd.limits.toml``), twice the measured count of
the frozen RTL, so the bar is 412,500. The count follows the RTL far more than
the synthesis settings.

.. list-table:: Cells after synthesis
   :header-rows: 1

   * - RTL and settings
     - Cells, macros aside
     - Without buffers and ties
     - Flip-flops
   * - first complete RTL, ``GENERATORS = 2``, ``-noabc``
     - 163,718
     - 153,514
     - 18,395
   * - same RTL, ``GENERATORS = 1``, ``-noabc``
     - 148,248
     - 139,040
     - 17,863
   * - same RTL, ``GENERATORS = 1``, generic ABC pass
     - 146,464
     - 137,350
     - 17,798
   * - newest RTL, ``GENERATORS = 1``, ``-noabc``
     - 137,346
     - 129,404
     - 18,277

One generator per CFR stage saves about 15,000 cells. The rest is in the
datapaths: on the placed netlist with ``GENERATORS = 1`` the correlator has
42,280 cells, the predistorter 31,761, the solver 29,625, the clip 15,702 and
each CFR stage about 15,000, together 90% of the design. The newest netlist
was 14% under the bar of that time, but 29% above the setting of 100,000 and
2.6 times the plan, and only the RTL can bring it closer to the plan. The
frozen RTL synthesizes to about 137,200 cells (README, cell row).

Floorplan
---------

The outline was sized by ORFS from the synthesized cell and macro area at 52%
utilization, with a height of 1.25 times the width and 2.16 um between die and
core, and is now fixed at the closure run's (``DIE_AREA`` and ``CORE_AREA``):
die 186.084 um x 231.525 um (43,083 um2), core 181.764 um x 227.07 um. Left to
the utilization, a later synthesis of 12 um2 more kept the same core but got a
die 0.05 um wider and 0.06 um taller, 43,106 um2, which is over the 43,100 um2
goal. The footprint hook (``flow/footprint.tcl``) records the utilization right
after the outline is made, before the floorplan removes the ABC buffers and
swaps in the scan flops. It is kept in the database as the property
``starting_utilization`` for the floorplan check.

.. list-table:: Derived sizes (newest RTL, ``GENERATORS = 1``)
   :header-rows: 1

   * - Quantity
     - Value
   * - cells after synthesis
     - 137,346 and 7 macros (18,277 flip-flops, 96 clock gates)
   * - the same without buffers and ties
     - 129,404
   * - synthesized area, cells and macros
     - 21,476 um2
   * - macro area (LEF)
     - 3,230 um2
   * - core at 52%
     - 181.76 um x 227.07 um (41,273 um2)
   * - die
     - 186.08 um x 231.39 um
   * - utilization when the outline is made
     - 52.03%

The core area is the synthesized area divided by 0.52, and its height is 1.25
times its width, rounded to whole sites (0.054 um) and rows (0.27 um). The
die adds the 2.16 um margin on each side. The plan assumed 50,000 cells and
11,000 flip-flops, which gave a core of 133 um by 167 um. The netlist is 2.6
times that size in cells (see Cell count above), so the core grows to the size
above.
The macro arrangement does not change with the core size.

Data flows from north to south. The macros are placed by query on their master
names, in name order within each kind, and fixed.

.. list-table:: Macros
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - 4 x ``fakeregfile_128x64`` (gain tables, taps 0 to 3)
     - south edge, two facing pairs, taps 0 and 1 at the south-west corner and
       taps 2 and 3 at the south-east corner
     - west macro of a pair MY, east macro R0, so the pins face a 12 um channel
   * - 2 x ``fakeram7_256x32`` (captures)
     - west edge, stacked above the south-west pair
     - MY, pins east
   * - ``fakeram_256x128`` (Gram)
     - east edge, above the south-east pair
     - R0, pins west

The kit's fakeram pins are all on the left edge in R0, which is why MY turns
them east. Every macro sits flush with the core edge, so no thin row is left
between a macro and the boundary. Stacked macros are 8.32 um apart (two 2 um
keep-outs and 16 rows). Each macro has a hard placement blockage 2 um wide
around it, and the rows within 2 um of it are cut. The channel of each pair is
also blocked. Its rows would be about 8 um long, under the 14 um that a row
needs to get a tap within the kit's distance, so ``flow/tapcell.tcl`` removes
every row piece under 14 um (``-row_min_width 14``). The channel therefore
holds pin access only, and the macros' hold buffers go in the band above each
pair. The macros obstruct M1 to M4, so signals cross them on M5 to M7.

Pins
~~~~

``flow/pin_placement.tcl`` places every pin by name, on a routing track, and
stops if any port is left without one.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Count
     - Layer
   * - north
     - ``ft_in[255:0]``, ``s_axis_tdata[31:0]``, ``s_axis_tvalid``
     - 289
     - M7 (feed-through), M5
   * - south
     - ``ft_out[255:0]``, ``orx_data[63:0]``, ``orx_valid``, ``clk_orx``,
       ``clk_wb``, ``clk_nb``, ``dac_valid``, ``dac_data[27:0]``
     - 353
     - M7 (feed-through), M5
   * - west
     - ``pclk``, ``presetn``, APB, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_clk``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 119
     - M4

The die width is divided into 256 columns, and ``ft_in[i]`` and ``ft_out[i]``
both sit at the centre of column i, so each feed-through bit runs straight down
on M7. The other north and south pins take the gaps halfway between two
columns, centred on the edge. On the south edge they run west to east as
feedback, the two PLL clocks and then the DAC. ``clk_wb`` and ``clk_nb`` share
one gap, 0.19 um apart, and the clock mux cells sit in the rows right above
them. The west pins start 6 um below the top of the west edge at a 0.24 um
pitch, above the capture memories.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Purpose
   * - M1, M2
     - east-west
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - north-south
     - 0.12
     - 5.4
     - straps, also over the macros onto their M4 pins
   * - M6
     - east-west
     - 0.288
     - 5.4
     - straps
   * - M7
     - north-south
     - 0.416
     - 30 feed-through columns (21.8)
     - joins M6 to M8, in the gaps between feed-through columns
   * - M8
     - east-west
     - 1.6
     - 10.8
     - mesh
   * - M9
     - north-south
     - 1.6
     - 10.8
     - mesh, the block's supply pins

M6 and M8 both run east-west, so pdngen can't join them directly. Without a
layer between them it stopped with PDN-0179 (unable to repair channels), and
an M5 to M8 stack left the grid unconnected. Each M7 strap sits in the gap
between two feed-through columns, which stand 1/256 of the die width apart,
and VSS takes the gap next to VDD, so no column has to leave its M7 track.
A pair every 30 columns lands on all four gain tables, which draw about 16
times the current density of the logic. The V6 and V8 arrays are set to cut
pitches of 0.078 um and 0.114 um, which the deck needs. The macro grids add
an M4 to M5 connection on each macro. The platform gives M8 and M9 no
resistance, so ``flow/parasitics.tcl`` sets 8.4e-3 and 8.9e-3 with
``set_layer_rc`` at every stage. The static drop limit is 3% per rail with
the macro powers of the specification, and sign-off measures it from the M9
pins. The first full pass dropped 6.59% on VSS, most of it on the M6 straps
that carried a gain table's current 12 um to the nearest M7 strap.
``runs/ir_grid.rst`` finds where the drop built up and records each grid
tried, and ``runs/ir_map.png`` is the drop map of the chosen grid on the
placed database.

Each M2 to M5 via stack of the core grid leaves on M3 the union of its vias'
M3 shapes, 90 nm wide and 34 nm high on the rail. The design rule manual
counts an M3 edge of at most 36 nm as a tip, which needs 25 nm to the side
of another wire (M3.S.2), while the router keeps only the 18 nm side spacing
from it. ``flow/power_grid_pads.tcl`` (``POST_PDN_TCL``) therefore draws one
M3 rectangle over each stack, 38 nm high about the rail, so that its sides
are over 36 nm and the 18 nm side spacing holds; on this floorplan it draws
25,382 of them. On the flow's stock gcd design the same step took the M3.S.2
markers of ``make check-line-ends`` from 8 to 0, with no router violation
and no new rule in the flow's deck (``doc/own_checks.rst``, Wire widths and
line-end gaps).

The same stacks leave on M4 a pad 104 nm long and 24 nm high on each rail.
The rails stand 270 nm apart and the M4 tracks 48 nm, so most pads lie off
the tracks. The design rule manual asks 40 nm between two tips on adjacent
tracks that share no parallel run (M4.S.3); the router keeps that spacing
through the layer's end-of-line rule (``ENDOFLINE 0.025 WITHIN 0.04
ENDTOEND 0.04``), which looks only 40 nm to the side of a tip. A track whose
wires pass 40 to 47 nm beside a pad is an adjacent track that the rule does
not see, and release 1.4's route ended 63 wires on such tracks 15 to 28 nm
short of a pad's end. ``flow/pad_keepouts.tcl`` therefore puts an M4
routing blockage along each pad side that has a track 34 to 47 nm away,
10 nm high and 16 nm longer than the pad at both ends: the track's wires
then lie within 40 nm of the blockage, and the same end-of-line rule holds
their ends at least 24 nm short of its end, 40 nm short of the pad's.
Wires that pass the pad keep the 24 nm side spacing to the blockage, so the
track stays open to them. On this floorplan it sets 12,713 such blockages
at 25,382 pads. The M3 pads lie across the vertical M3 tracks, so a routed
M3 wire on a track under a pad ends facing the pad's 90 nm long side, where
the manual asks 25 nm from a tip (M3.S.2) and the router keeps 18 nm; the
same step therefore puts a 7 nm high M3 blockage along both long sides of
each M3 pad (50,764 blockages). ``flow/eco_route.tcl`` sets the blockages
for the ECO's second route, which draws the block's wires (the first route
only gives the ECO its parasitics, and ``flow/eco.tcl`` removes its wires),
and takes them away after detailed routing, so they draw no shape. The
stacks' M5 to M7 shapes lie inside the straps of their own layers, so no
other layer has a pad end off the tracks.

Scan flip-flops
---------------

``flow/scan_swap.tcl`` runs after the floorplan, ahead of placement. Every
``DFFHQNxN`` becomes ``SDFHxN`` of the same Vt, under the same name. SE goes to
``scan_en`` and SI to a tie-low cell shared by 32 flops in name order, until the
chains are stitched after placement. Flops with a reset pin are left alone,
since the kit's scan flop has none. Those are the reset synchronizers, the
clock mux's own registers, and ``dac_valid``, which ``stop_rst_n`` clears. Any plain flop under ``u_clock_mux`` is kept plain as
well.

``flow/scan_stitch.tcl`` stitches the chains on the detailed placement, at
the start of the clock-tree step. Each of the 16 chains runs from
``scan_in[i]`` to ``scan_out[i]`` and holds the flops of one clock tree only,
so no chain needs a lockup latch. The script groups the flops by the net at
the top of their clock, found through the clock gates, and shares the chains
among the trees by flop count. A tree's flops are cut by x into as many strips
as it has chains, and each strip is walked in bands of four rows, alternating
in x, from the end nearer the scan pins. The kit's scan flop has only QN, so
every stage inverts. If a strip would end on a synchronizer's first stage, that
flop changes place with the nearest earlier one, because the crossing check
takes a first stage that drives a port as a broken synchronizer. The temporary
SI ties and the ties that held ``scan_out`` low are removed. The chains are
listed in ``scan_chains.txt`` beside the results.

That order only stands until the tree is built. ``flow/scan_order.tcl``,
sourced from ``flow/clock_tree_post.tcl`` once the gate moves, the SRAM clock
buffers and the trunk root are legalized and before any repair, stitches each
tree's flops again along the tree itself. It walks down from the tree's root
through the clock buffers and gates, depth first. At each net the next branch
is the nearest one whose latest clock arrival is at most 5 ps after the flop
where the chain stands (else the earliest one), and the net's own flops come
last, nearest first and shortened by 2-opt. The walk starts at the first
chain's ``scan_in`` pin and is cut into the tree's chains at their lengths
from the placement stitch, so ports, gates, lengths and the rule on
synchronizer first stages are kept, and ``scan_chains.txt`` is written again.
Two flops on one leaf share all but a few picoseconds of their clock path,
while two placement neighbours often hang behind different clock gates, and
at the fast corner three such links in four missed the hold margin
(``runs/scan_order.rst``). The script stops if a chain already carries a
buffer between two flops, or if a net clocks more than 128 scan flops, which
means that no tree has been built.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Scan flops
     - Chains
     - Length
   * - core clock (``core_clk``)
     - 16,938
     - 14 (0 to 13)
     - 1,209 or 1,210
   * - feedback clock (``orx_clk_muxed``)
     - 1,114
     - 1 (14)
     - 1,114
   * - APB clock (``pclk_muxed``)
     - 168
     - 1 (15)
     - 168

The counts are from the closure run (``runs/closure_run.rst``). Each chain's
last flop leaves through an AND2 with ``test_mode`` and a BUFx4 at the
``scan_out`` pin, so the port is low in the functional modes, as the RTL ties
it, and meets a buffer as every other port does. The last flop has no reset,
and without the gate the four-state check found every ``scan_out`` unknown
after reset.

The shift time is set by the longest chain. Spread evenly over 16 chains,
18,220 flops would give 1,139 per chain, 6% fewer shift cycles than 1,210, but
two chains would then cross from one clock tree to another. In shift mode the
APB tree reaches its flops about 150 ps before the core tree's mean, so each
crossing would need a lockup latch, which the kit has (``DLLx1``) and the flow
does not place, and the crossing check would need an entry for each. The
chains are left one tree each for that 6%.

Placement and timing setup
--------------------------

The flow loads both corners (``CORNERS = slow fast``), each with its own
Liberty and the macros' typical views. ``flow/parasitics.tcl`` applies the
platform's wire parasitics and the derates: 0.95 early and 1.05 late on cell
and net delays, and 0.90 and 1.10 on the macros, which have only a typical
view. The SDC carries the 3% setup uncertainty. Global placement is timing
driven at a target density of 0.60. Routability mode is off for the first
placement of this netlist to keep the run short, and it goes back on if global
routing overflows. The floorplan removes the buffers that ABC inserted
(``REMOVE_ABC_BUFFERS``) in place of the stock setup repair, which on this
netlist was still running after 14 minutes, with no placement to guide it.
Placement adds port buffers and repairs slew and capacitance, and each stage
saves its database. A hook after each placement step joins the new cells to
the supplies.

Clock plan
----------

The core clock starts at the glitch-free mux, whose three leg gates and OR3
sit at the middle of the south edge, right above the ``clk_wb`` and ``clk_nb``
pins. Below the OR3 a ``BUFx24_ASAP7_75t_SL`` drives the trunk to the root of
one tree that clocks every core register, the functional clock gates and the
SRAMs. The steps run in the hooks around ``clock_tree_synthesis``, in this
order:

#. ``flow/clock_mux_placement.tcl`` (from ``flow/clock_tree_pre.tcl``) finds
   the leg gates from the two pin nets, the OR3 from the gates' outputs and the
   scan leg from the OR3's third input. Each pin then drives one
   ``BUFx4f_ASAP7_75t_SL``, which drives the leg gate and the leg's two
   synchronizer flops, so the pin sees one known load. The PLL legs go in the
   first row between the two pin buffers, and the scan leg and the OR3 in the
   second, fixed, centred on the pins. The legs' synchronizer flops and their
   request gates follow in the next two rows, with the tie cells that hold
   their unused set pins, and detailed placement legalizes the neighbours
   (1.6 um at most). Left where placement put it, one such tie cell drove the
   ``nb_on`` flop over a long wire with a 342 ps slew.
#. The pin nets and the buffered nets after them are left out of the tree
   (``set_cts_config -skip_nets``). Each is a few microns of wire, so the
   synchronizers hang on a short branch of their own. The ``scan_clk`` leg
   comes from the west edge and is buffered as usual.
#. The macro clock pins are taken off their nets, as below.
#. ``clock_tree_synthesis`` builds the tree with a ``BUFx16f_ASAP7_75t_SL``
   root, ``BUFx12f_ASAP7_75t_SL`` buffers and ``BUFx16f_ASAP7_75t_SL`` leaf
   buffers over clusters of up to 32 sinks within 50 um, which gives five tree
   levels instead of six. Clock wires are estimated on M6
   (``set_wire_rc -clock -layer M6``), and ``MIN_CLK_ROUTING_LAYER = M6`` keeps
   the tree on M6 and M7 when it is routed. ``-no_insertion_delay`` stops the
   latency padding. Without it the tree builder treated the clock gates as
   macros and added 125 delay buffers ahead of the ungated registers.
#. ``flow/clock_tree_post.tcl`` moves each functional clock gate up the tree.
   The tree builder hangs a gate on a leaf, as it does a register, which left
   the gated registers a gate and two buffer levels behind. Each gate goes to
   the tree net above it whose arrival, plus the delay from the gate to its own
   leaves, comes closest to the mean arrival of the ungated leaves. At most
   four gates hang directly on one net. The rest share one
   ``BUFx16f_ASAP7_75t_SL`` on that net for each group of up to eight. The
   capture, correlator and solver gates sit at the root of their units'
   subtrees and are placed like the others. Synthesis gives each group of
   eight or more registers behind them a gate of its own on the core clock,
   with the unit's enable ANDed in (see Synthesis), so no gate sits below
   another, and the step stops with FLW 938 if one does.
#. Each SRAM clock pin gets a ``BUFx16f_ASAP7_75t_SL`` of its own, fed from
   the tree net nearest to it. On its own tree the tree builder clocked the
   SRAMs well ahead of the registers, and one buffer for a facing pair of gain
   tables gave a 123 ps slew. A pin behind its own access gate (the capture
   and Gram memories and the gain tables' write clocks) keeps the gate in
   place of the buffer. The gate is taken off the tree with the pin, sized up
   to ``ICGx4_ASAP7_75t_SL``, put at the pin and fed from the net one level
   above the buffer's, because it is slower than the buffer. Fed from the
   same net, the transmit capture memory's clock was the latest of the block,
   31 ps after the port registers' mean, and set the insertion.
#. The trunk root is added after the tree, because the tree builder builds
   nothing below a net that a buffer already drives (CTS-0105). Left to drive
   the trunk itself, the OR3 saw a 165 ps slew. The join is then swapped to an
   ``OR3x1_ASAP7_75t_SL``, whose output falls 5 ps sooner after a rise than an
   OR3x2's, which widens the low phase at every register.
#. The SDC is read again with ``::clock_tree_built`` set, so that the port
   budgets count from the mean register arrival (``PROJECT_SDC`` carries the
   path, since ``SDC_FILE`` is gone at this step).
#. ``flow/clock_leaf_balance.tcl`` times the tree with the wideband leg alone
   and puts a ``BUFx4f_ASAP7_75t_SL`` ahead of the loads of each leaf more
   than 70 ps before the latest register, and of each port-register leaf more
   than 20 ps before the port registers' mean, for up to three rounds. The
   tree builder balances the gated subtrees only coarsely. On the release 1.2
   placement a leaf of six registers behind the correlator gate came 22 ps
   before any other register, and the DAC port leaves 30 ps before the port
   mean. The SDC is then read once more.

#. ``repair_design`` and ``repair_timing`` run with both corners loaded and
   both PLL legs clocked through the mux, so setup is repaired at the slow
   corner and hold at the fast one for both rates. ``scan_en`` is free in the
   flow's SDC, so the shift paths get their hold repair as well. The margins
   are 10 ps for setup and for hold. The stock repair in the tree step is off
   (``SKIP_CTS_REPAIR_TIMING = 1``) because it would run ahead of the SDC.

``scripts/clock_report.tcl`` measures each rate mode at the slow corner with
the mode's PLL clock alone. As in the mode's SDC, the other legs of the mux are
stopped by case analysis on their gates' enables, which the script finds from
the ports that clock them. The mux's own synchronizers are left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - insertion from the ``clk_wb`` or ``clk_nb`` pin to the latest core register
     - 350 ps
   * - core skew (latest minus earliest core register)
     - 80 ps
   * - each register on a core-clock port from the mean of those registers
     - 30 ps

The trials that led to this arrangement are in ``runs/clock_tree_trials.rst``.
With it (trial L) the clock report gives 334.3 ps of insertion from
``clk_wb`` and 335.8 ps from ``clk_nb``, 60.7 ps of core skew and 20.0 ps of
port-register spread, all within the limits. These figures rest on placement
parasitics with the clock wires on M6. With the clock wires estimated on M5
the same tree gives 359.5 ps, 73.4 ps and 23.5 ps, so about 25 ps of the
insertion depends on the router keeping the tree on M6 and M7. The routed
layout of the first full pass confirms it: with extracted parasitics the
report gives 314.6 ps from ``clk_wb``, 316.2 ps from ``clk_nb``, 68.2 ps of
core skew and 18.7 ps of port-register spread (``runs/first_full_pass.rst``).

Routing
-------

Global routing keeps the platform's settings: M2 to M7 for signals, M6 and M7
for clocks, and a capacity adjustment of 0.25 on every layer. It repairs
slew, capacitance, setup and hold again with global-route parasitics and then
antennas, up to five rounds. Detailed routing runs up to 64 iterations and
repairs antennas again, then the flow places filler cells, adds metal fill
and writes the GDS, in which the fake macros are empty (``GDS_ALLOW_EMPTY``).

``flow/global_route_pre.tcl`` takes the tree builder's non-default rules off
the clock nets and puts a rule of its own on the trunk. The tree builder gives
the root net of every tree and subtree a rule (197 nets), with default width
and double spacing on M1 to M9 and a 4.0 um spacing on the Pad layer. In the
first full pass global routing charged each such net about 200 tracks in every
routing cell it crossed, against a capacity of 13 to 24, and about 60 cells
kept 180 tracks of overflow. The trunk, from the mux's OR3 through the root
buffer to the first branch point (three nets), gets double spacing on M6 and
M7 at the layers' minimum width of 32 nm. The design rule manual allows a
wire on M6 or M7 only an odd multiple of that width (W.3) and bars a wide
wire from spanning an even number of tracks or ending on a track's edge (W.4,
AUX.4), so neither 64 nm nor 96 nm serves on the 64 nm pitch. Global routing
ended with no overflow with the rule at 64 nm (``runs/closure_run.rst``). The other clock nets route at default width and
spacing on M6 and M7, which leaves them more open to coupling than the trunk.
Sign-off does not analyse crosstalk.

ECO
---

``flow/eco.tcl`` runs on the routed database before the final stage. It
extracts the wires, reads them at both corners with both PLL legs clocked,
mends clock slew first (below), and repairs setup under 20 ps, hold under 12 ps and any slew or capacitance over
its limit. The closure run repaired hold to 5 ps, and after the block was
routed again sign-off read one scan path 5.6 ps slower, hence the 12 ps.
Release 1.0's sign-off read 16.4 ps less setup slack (+18.9 ps) than its ECO
had read on the first route (+35.3 ps), while the gated design's first route
read +8.0 ps in its trial (``runs/power_recovery.rst``), hence the 20 ps of
setup. Hold repair is allowed to take setup down to 0 ps, as before, so that
no hold miss is left standing for setup's sake.
Setup is repaired by sizing and pin swaps only, and hold by buffers. The
repair reads the extracted wires for every net that it leaves alone, and the
global route for every net that it adds or changes: with wire-load estimates
in their place, four nets that the closure run's ECO buffered came out over
the slew limit once routed. Hold repair can stop short of the margin on a few
pins (RSZ-0064), and each such pin then gets a buffer of its own in front of
it, where its setup slack allows. Every cell that keeps its master is locked
while the new cells are placed. The session ends by writing the slow-corner
setup slack of every endpoint under 150 ps (``flow/eco_setup_list.tcl``).

Hold is then read and mended again in a session with the fast corner alone
(``flow/eco_hold.tcl``, started with ``CORNERS=fast``). On the second closure
run, sessions with both corners loaded read one clock gate's CLK to GCLK arc
at 17.5 ps where a session with the fast corner alone and sign-off read
37.3 ps, so the ECO repaired hold to +12.0 ps in its own view and sign-off
read -1.3 ps behind that gate (``runs/second_closure_run.rst``). The session
cannot read slow-corner setup, so it does not run ``repair_timing``: it puts
a ``BUFx2_ASAP7_75t_R`` in front of each endpoint pin under the margin, which
delays no other endpoint, and only where the setup list leaves the pin at
least 30 ps after 25 ps for each buffer. SRAM input pins are held to 22 ps
instead of 12, because in release 1.0 the second route took 9.5 ps of hold
from the Gram's write data, which the ECO had left at 12 ps and sign-off read
at 2.5 ps. It runs up to three rounds and
stops on a session with both corners and on an incomplete setup list. The
stage then routes the whole block again, because the repair needs a global
route for every net that it changes, and the router adds none to nets that
keep their detailed wires. Patching the old wiring in place left broken nets
in trials (``runs/closure_run.rst``). The route runs in a session of its own
(``flow/eco_route.tcl``), since the router alone needs about 40 GB. The stage
writes ``5_4_eco.odb``, which the final stage takes as the routed database.
Since the first session's hold view is not the sign-off's, the block always
goes through the hold sessions and the second route, even when the first
session finds nothing to repair.

Clock slew
~~~~~~~~~~

``repair_design`` leaves clock nets alone, and the tree step judges them on
estimated wires. ``flow/eco_clock_slew.tcl``, called by ``flow/eco.tcl``
before the repair, gives each buffer that drives a register clock pin over
``ECO_CLOCK_SLEW_LIMIT`` (75 ps at the slow corner) the next larger buffer of
its threshold voltage (BUFx4f, BUFx6f, BUFx12f, BUFx16f, BUFx24), and stops
the flow if a pin stays over the limit or its driver is no such buffer. The
sign-off's limit is 60 ps at the typical corner; on release 1.2's balance
leaves the typical slew was 0.72 to 0.73 of the slow one, so 75 ps stands
for about 54 ps. That layout missed the limit at 61.8 ps on the 33 registers
behind one BUFx4f of the leaf balance (85.4 ps at the slow corner); on its
final database the step resized only that buffer, to a BUFx6f. In release
1.3 it resized the same buffer on the extracted first route (85.2 ps at the
slow corner), and the sign-off read 52.4 ps at the typical corner at worst.
The repair that follows times the leaves with their new buffers.

Shift-mode hold
~~~~~~~~~~~~~~~

The implementation SDC times the ports against the PLL clocks, so the shift
mode's tester budget (inputs held 0 ps after the mean ``scan_clk`` arrival,
``constraints/shift.sdc``) is timed only by sessions that read the shift SDC.
Release 1.2 had none, and its sign-off read -4.7 ps of shift hold from
``ft_in[117]`` and -1.1 ps from ``scan_in[3]``. ``flow/shift_mode.tcl`` sets
up such a session in two ways that the functional sessions don't need:

* The kit's clock gates carry ``when : "(ENA) + (!ENA * SE)"`` on their clock
  arcs, under which OpenSTA passes no clock edge through a gate whose ENA or
  SE is held at 1, so ``scan_clk`` would reach no register through the scan
  leg's gate. The sign-off reads the sequential libraries without those
  lines, and the session reads run-time copies without them, written to the
  objects folder. It stops if a sequential library has no such line.
* The shift SDC takes each port budget from the register at the mean
  ``scan_clk`` arrival when it is read, so the session reads the wires before
  the SDC; ``load_design`` reads them after it, and the mean then came from
  unloaded nets.

On release 1.2's final database such a session read -4.7 ps at
``ft_in[117]``, the sign-off's figure. ``flow/eco_hold.tcl`` runs a second
time with ``ECO_HOLD_MODE=shift`` after the functional hold session, with the
same buffers, margins and setup list, and holds the paths from the tester
inputs to ``ECO_SHIFT_INPUT_HOLD_MARGIN`` (25 ps): on release 1.2 the path
from ``ft_in[117]`` read +13.4 ps on the first route and -4.7 ps on the
second, where the last net to the register came out at 10.8 fF instead of
17.7 fF. On release 1.2's database before the second route the session put
243 buffers at 229 pins, most of them on the north feed-through inputs.
After the second route, ``flow/eco_shift_check.tcl`` reads the slew stage's
database in the shift mode and stops the flow on any endpoint under 0 ps;
on release 1.2's slew database it stopped with FLW-0872 (2 endpoints,
-4.7 ps). In release 1.3 it read +7.1 ps, and the sign-off's shift-mode hold
was +3.2 ps at the fast corner, at the Gram's write data as in the
functional modes.

Hold buffer placement
~~~~~~~~~~~~~~~~~~~~~

The hold sessions put a hold buffer at the endpoint pin's own location. They
once used the endpoint instance's origin, which for an SRAM is its lower
left corner: buffers for Gram write-data pins went up to 60 um from their
pins, and the sign-off read -92 ps of setup there
(``runs/gated_full_run.rst``).

Slew on the second route
~~~~~~~~~~~~~~~~~~~~~~~~

The second route can make a net longer than the ECO judged it. ``make slew``
then extracts the second route (``flow/eco_slew_extract.tcl``), and
``flow/eco_slew.tcl`` swaps the driver of each net with a pin over a slew or
capacitance limit to a faster threshold voltage of the same footprint, which
moves no wire, and stops the flow if a pin is still over its limit. Its
result becomes ``5_route.odb``. In the gated design's second full run one
feed-through net of about 170 um read 326.3 ps against the 320 ps limit, and
its driver's swap from L to SL took it to 311.8 ps.

The extraction runs in a session of its own that writes only the SPEF.
OpenRCX orders each net's wire as it extracts it and drops the detailed
router's patch shapes, which fill a wire end or a via's metal to the
minimum area and enclosure: a database written after an extraction has lost
them. The slew stage first did both in one session, and the release
sign-off of that layout failed ``routing`` (35,404 faults, 25,248 of them
M2 minimum area), ``drc`` (V1 enclosure by M2 and corner spacing) and
``lvs`` (``runs/release11_run.rst``, First attempt). The ECO's first
session extracts too, but removes every signal wire before it writes its
database, and the block is routed again.

Vt plan
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cells
     - Vt
   * - flip-flops, functional clock gates, taps, ties, port buffers
     - LVT
   * - logic from ABC and from repair
     - LVT, RVT or SLVT, as timing needs
   * - clock mux leg gates, OR3 and test-clock muxes (instantiated in the RTL)
     - SLVT
   * - tree buffers, trunk root and SRAM clock buffers
     - SLVT

``ASAP7_USE_VT = LVT RVT SLVT`` puts LVT first, so the flip-flops and the
functional clock gates map to LVT. SLVT must stay at or below 35% of all
cells. After placement in the run before the first full pass it was 6.5% of
the cells; the README's SLVT row gives the final layout's share.

Checks
------

``make ci-flow`` runs ``flow/ci_check.tcl`` on the floorplan and on the
global placement, and fails on any finding. On the floorplan it reads
``check_placement`` for lines that name a macro and ``check_power_grid``
(fixed cells) on both supplies. On the global placement it reads the SDC again
and fails on any warning, such as a name that matches nothing, and runs
``check_setup`` for unconstrained endpoints, unclocked registers, missing port
delays and loops. An input without a port delay passes only if every path from
it ends on a ``set_max_delay``, which is how the SDC bounds the asynchronous
resets ``rst_n`` and ``presetn``. Registers behind the mux see both PLL clocks
by design, so the multiple-clock check is left out. The check also requires
every supply pin to be on a net and every clock gate outside the mux to take
SE from ``test_mode``. On the newest netlist both stages were clean, with 0
unconstrained endpoints. Before the flow SDC existed, the development SDC cut
``test_mode`` with a false path, and the check failed on the 96 SE pins of the
clock gates.

``scripts/floorplan_check.tcl`` holds the placed design and the flow settings
to the targets: the die area (at most 43,100 um2), an outline given by
``DIE_AREA`` and ``CORE_AREA``, utilization at the floorplan (52 +/- 0.25%), aspect 1.25, the
macros' edges, pairs, channel and orientation, the 2 um keep-outs and the cells
inside them (on the detailed placement), the pin side of every interface with
its count, ``ft_in[i]`` and ``ft_out[i]`` at one x, ``clk_wb`` next to
``clk_nb``, no pin above M7, ``MAX_ROUTING_LAYER = M7``, and every plain flop
swapped with SE on ``scan_en``. Given a copy of a floorplan database with one
gain table turned from MY to R0, it reported four misses (the pair's
orientation, its channel, its edge and its keep-out) and failed.

Results
-------

The figures of the released layout are in ``README.md`` and
``runs/release_run.rst``, those of the earlier runs to GDS in the records that
``runs/runs.rst`` lists. The rest of this section is the placed run that came
before the first run to GDS, kept as the record of that step; its figures are
not those of the current layout.

The newest RTL was taken through detailed placement and the clock-tree trial
with the flow SDC and 8 threads, in 42 minutes. The figures are at the slow
corner with the derates above, with placement parasitics and ideal clocks, and
timing through the SRAMs rests on their typical-only views, so it is an
estimate. The record is ``runs/newest_rtl.rst``, and ``runs/runs.rst`` lists
every run so far.

.. list-table:: Size by stage
   :header-rows: 1

   * - Stage
     - Cells (taps aside)
     - Cell area (um2)
     - Utilization
   * - synthesis
     - 137,346
     - 18,246
     -
   * - global placement
     - 135,705
     - 19,506
     - 55.1%
   * - detailed placement
     - 135,706
     - 19,506
     - 55.1%

.. list-table:: Setup slack by clock (ps)
   :header-rows: 1

   * - Clock
     - WNS, global placement
     - WNS, detailed placement
     - TNS
   * - ``clk_wb``
     - +23.3
     - +19.3
     - 0
   * - ``clk_nb``
     - +353.9
     - +349.9
     - 0
   * - ``clk_orx``, ``pclk``, ``scan_clk``
     - over +500
     - over +500
     - 0

The worst ``clk_wb`` paths are in the correlator (19.3 ps), the Gram memory's
address inputs (24.4 ps) and the second CFR stage (30.5 ps). The first run
with ``GENERATORS = 1`` on the earlier RTL had missed ``clk_wb`` by 406 ps, in
the solver, the clip, the predistorter and the correlator.

.. list-table:: Clock-tree trial on the detailed placement
   :header-rows: 1

   * - Mode
     - Insertion (limit 350 ps)
     - Core skew (limit 80 ps)
     - Port registers from their mean (limit 30 ps)
   * - wideband, ``clk_wb``
     - 405.9 ps
     - 115.6 ps
     - 26.1 ps
   * - narrowband, ``clk_nb``
     - 407.4 ps
     - 115.6 ps
     - 26.1 ps

The clock now leaves the OR3 42 ps after the pin. Before the mux was placed
at its pins, it reached the leg gate only after 133 ps. The insertion still misses by 56 ps and the
skew by 36 ps, so the clock plan is not proven yet. On this run the latest
register sits behind a clock gate that shared one tree net with 43 others.
Capping that at six gates a net made the figures worse (428 ps and 138 ps),
and ``runs/clock_tree_trials.rst`` lists the next steps.
