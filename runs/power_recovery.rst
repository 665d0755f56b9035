Power recovery runs
===================

Release 1.0 drew 94.0 mW in the sign-off's workload run (typical corner), and
the limits now ask for at most 84.5 mW at the same function, modes and
outline. These runs judge the clock gating of the adaptation units and of the
memories (section Clock gating of idle units in the clocks and resets
specification) and the flow changes that it needed.

Where the power goes
--------------------

The SRAM models charge 1.345 pJ on every rising edge of a clock pin, whether
the memory is enabled or not, which is 1.345 mW a pin at 1 GHz. Release 1.0
clocked all eleven macro clock pins on every cycle: the four gain tables'
read and write clocks, the two capture memories and the Gram memory, 14.8 mW
in all. The gain tables are read on every cycle, but written only by the
solver, 512 words an adaptation. The capture memories are written for 256
cycles and read by the correlator during the reduction (the feedback memory
on most cycles of it, the transmit memory on one pass in twelve), and the Gram
memory is used by the reduction and the solve. In release 1.0's synthesized
netlist 13,965 of the 18,232 flip-flops (77%) were clocked by ``core_clk``
with no gate, among them 3,703 of the correlator's 3,744 and 2,506 of the
solver's 5,107 (counted from the clock pin nets of ``1_2_yosys.v``), and
those two units are idle for 48% and 86% of the workload.

Clock-tree trials
-----------------

Each trial ran synthesis, placement and the clock-tree step (scan stitching,
the tree, gate and macro placement, repair at both corners) on the same
floorplan, and ``make cts-trial`` then measured the tree with
``scripts/clock_report.tcl`` on ``4_cts.odb`` with placement parasitics. The
release 1.0 row is the same flow on release 1.0's RTL, run for comparison in
a separate build folder (901b0ee).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion (ps)
     - Core skew (ps)
     - Port spread (ps)
     - Hold buffers
     - Setup after repair (ps)
   * - release 1.0
     - none
     - 336.4
     - 49.8
     - 23.8
     - 7,572
     - +11.4
   * - A
     - unit and memory gates; synthesis gates below the unit gates
     - 415.2
     - 137.2
     - not read
     - 9,154
     - +10.3
   * - B
     - no gates below the unit gates
     - 346.5
     - 68.1
     - 20.8
     - 6,761
     - +17.7
   * - C
     - memory gates one tree level higher
     - 332.2
     - 53.8
     - 16.1
     - 6,478
     - +22.2
   * - D
     - C with the scan chains stitched along the built tree
     - 332.2
     - 53.8
     - 16.1
     - 3,686
     - +11.3

Trials E to G, which gate the enabled register groups behind the unit
gates from the core clock, are in ``runs/area_recovery.rst``: trial G read
349.5 ps of insertion, 63.3 ps of core skew, 31.3 ps of port spread, 4,059
hold buffers and +13.2 ps of setup after repair.

Trial A read, in its own words::

    wideband, clk_wb, 16968 core and 575 port registers
      insertion from the clk_wb pin         415.2 ps  (limit 350.0)  MISS
      core skew                             137.2 ps  (limit  80.0)  MISS

Synthesis had put 67 of its own gates on the registers of the solver,
correlator and capture, below the unit gates. The clock-tree step moved every
one of them onto its unit gate's output, since no net below that was early
enough, so the solver's gated registers sat behind two gates and seven buffer
levels: ``u_solver.coefficient_q[18][7]`` at 415.2 ps against a mean of
304.8 ps for the ungated registers. The clock-tree step was changed to place
the unit gates first and to group the gates below them behind buffers, but
with the unit gates placed for their own registers no placement of the gates
below them could come early enough. Trial B therefore keeps those registers
ungated behind their unit gate: synthesis turns their enables into
multiplexers before ``clockgate`` runs. That leaves 26 synthesis gates in the
block (93 before) and costs about 6,000 cells (143,657 synthesized against
137,685 with the lower gates). In release 1.0's outline, which the limits
keep, the starting utilization rises from 52.1% to 53.4%, over the
specification's 52%. ``scripts/floorplan_check.tcl`` lists that miss, and the
layout placed and routed without overflow or router violations. Gating the
lower gates from the core clock with their unit's enable ANDed in, instead
of below the unit gate, would save the multiplexers; it was not tried.

In trial B the latest clock pins were the memories behind their access gates
(transmit capture memory 346.5 ps, Gram 334.8 ps, feedback capture
334.2 ps), since an ``ICGx4`` is slower than the ``BUFx16f`` that fed each
macro pin before. Trial C hangs each such gate one tree level higher, and the
latest pins are registers again (``u_cfr_1`` pulse generator, 332.2 ps).
Trial C also took 1,094 fewer hold buffers than release 1.0. Where the
difference comes from was not analysed. Trial D is trial C's placement with
the chain order of ``runs/scan_order.rst``: the hold endpoints before repair
fell from 3,164 to 806 and the buffers from 6,478 to 3,686, with the tree
unchanged. It was not routed.

Routed database
---------------

Trial C went on through global routing (no overflow: M2 37.80%, M3 41.35%
of resources, against 36.58% and 39.92% in release 1.0, with 336 more hold
buffers against 703) and detailed routing (0 violations after the fourth
optimization pass, 56 minutes at 8 threads). The sign-off's own power check
then ran on that database before the ECO::

    signoff run signoff/typhoon_dpd.toml --only power -D stage=5_3_fillcell
    PASS  power        6 of 6 items passed, 403 s
    figures: power_mw=68.395

It is the whole ``workload`` run, as in release 1.0, with the stated macro
power (8.4 mW) added. By class, with release 1.0's figures from its release
run where they were recorded:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (mW)
     - Routed, before the ECO (mW)
   * - macros, stated power included
     - 38.9
     - 21.8
   * - clock tree
     - 12.6
     - 8.6
   * - sequential
     - not recorded
     - 19.6
   * - combinational
     - not recorded
     - 18.4
   * - leakage
     - not recorded
     - 1.1
   * - total
     - 94.0
     - 68.4

``scripts/power_table.py`` splits the check's ``power/instances.tsv`` by
unit. Synthesis flattens the block, so only the flip-flops, memories and
gates keep their unit's name, and the combinational cells all count as top
level:

.. list-table::
   :header-rows: 1

   * - Unit or cells
     - Memories (mW)
     - Flip-flops (mW)
     - Total (mW)
   * - combinational cells and top-level registers
     - 0
     - 2.4
     - 19.0
   * - ``u_dpd``, gain tables included
     - 11.3
     - 2.6
     - 13.9
   * - clock tree buffers and gates
     -
     -
     - 8.6
   * - ``u_correlator``
     - 0
     - 4.2
     - 4.2
   * - ``u_cfr_0``, ``u_cfr_1``
     - 0
     - 3.0 each
     - 6.0
   * - ``u_capture``, with its memories
     - 1.8
     - 0.02
     - 1.8
   * - ``u_clip``
     - 0
     - 1.5
     - 1.5
   * - hold buffers (6,814)
     -
     -
     - 1.1
   * - ``u_solver``
     - 0
     - 1.1
     - 1.1
   * - ``u_gram``
     - 0.36
     - 0
     - 0.36
   * - rest (feedback FIFO 0.71, port buffers 0.61, feed-through 0.54 and
       smaller units)
     -
     -
     - 2.5

Each gain table now draws 2.82 mW, its read clock and read data. The
feedback capture memory draws 1.53 mW, since the correlator reads it on most
reduction cycles, the transmit capture memory 0.28 mW and the Gram memory
0.36 mW. The 28 clock gates of the block draw 0.04 mW together.

The instance table of release 1.0's own layout was not rebuilt, since that
needs its full route again, so the unit split above has no release 1.0 column.

The chain order on the built tree (``runs/scan_order.rst``) came after this
database and is not in it.

The two windows of ``runs/mode_power.rst`` were measured again on the same
database with their configurations unchanged:

.. list-table::
   :header-rows: 1

   * - Window of ``rate_switch``
     - Release 1.0 (mW)
     - Routed, before the ECO (mW)
   * - wideband segment (``signoff/power_wideband_segment.toml``)
     - 87.4
     - 54.0 (check passed)
   * - narrowband segment (``signoff/power_narrowband.toml``)
     - 66.9
     - 42.2 (33.8 mW of cells and memories from ``power/instances.tsv``
       plus the stated 8.4 mW)

The narrowband check failed its ``period/clk_orx`` item as in release 1.0,
since it reads the ``clk_orx`` period over the whole run, which starts in
wideband, and not over the window. It gives no figure when it fails, so the
narrowband figure is summed from its instance table. The ratio of the two
windows' cell and memory power is 0.742 (33.8 against 45.6 mW), against
1 / 1.3563 = 0.737 for the same work at the narrowband period.

ECO on the routed database
--------------------------

The ECO stage started on the same routed database (trial C's chain order).
Its first session read the extracted route and repaired it::

    [INFO FLW-0991] Routed: setup 8.0 ps, hold -5.1 ps, 0 slew violations
    [INFO RSZ-0032] Inserted 101 hold buffers.
    [INFO FLW-0993] Cells added, resized or moved: 1316

Release 1.0's ECO read +35.3 ps of setup at the same point, so the new design
starts the ECO with 27 ps less setup margin. The session with the fast corner
alone then read hold at 7.7 ps, left three Gram address pins between 19.5 and
21.0 ps because one more buffer would have taken their setup under the 30 ps
floor, and ended at 9.8 ps. The ECO's second route was stopped in its first
pass to leave the machine's memory to a CI run, and the final stage and the
sign-off did not run, so no sign-off figure of the new design exists yet. The next full run takes the
chain order of trial D as well.


Full runs
---------

The gated design was then built from clean clones to GDS and through the
whole sign-off twice; ``runs/gated_full_run.rst`` records both runs, the
setup miss of the first and the slew miss of the second.

Release run
-----------

The release 1.1 run (``runs/release11_run.rst``) signed the gated design off
at 68.2 mW, with the same split by unit from its own power check: 13.9 mW in
``u_dpd`` with its gain tables, 19.0 mW of combinational cells and
top-level registers, 8.6 mW of clock tree, 4.2 mW in the correlator, 1.8 mW
in the capture with its memories, 1.1 mW in the solver and 0.36 mW in the
Gram memory.
