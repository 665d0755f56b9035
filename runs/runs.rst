Implementation runs
===================

The first four runs stopped before routing. For those, slack is setup slack
of ``clk_wb`` at the slow corner with placement parasitics and ideal clocks,
and the overflow is that of global placement. The trial to global routing
gives the flow's own figures after repair at global routing. The first full
pass and the three closure runs give the sign-off's figures on the routed and
extracted layout, with propagated clocks over all modes and corners, and the
overflow of global routing. Area is standard-cell area, without the 3,230 um2 of macros and
without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and settings
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - first placed run
     - first complete RTL, ``GENERATORS = 2``, development SDC
     - clock-tree trial
     - -353.1
     - -208,736
     - not analysed
     - under 0.1
     - not routed
     - 24,133
   * - ``GENERATORS = 1``
     - same RTL, ``-noabc``, flow SDC
     - clock-tree trial
     - -406.5
     - -192,331
     - not analysed
     - 0.0991
     - not routed
     - 21,790
   * - generic ABC pass
     - same RTL, no ``-noabc``, flow SDC
     - detailed placement
     - -405.3
     - -177,624
     - not analysed
     - 0.0998
     - not routed
     - 21,538
   * - newest RTL
     - pipelined solver and carry-saved correlator, ``-noabc``, flow SDC
     - clock-tree trial
     - +19.3
     - 0
     - not analysed
     - 0.0998
     - not routed
     - 19,506
   * - first full pass
     - same RTL, scan, repair after the tree, flow of 38984a1
     - GDS and ``signoff run``
     - +9.5
     - 0
     - -2.8 ps (1 endpoint, functional); -38.7 ps (shift-mode outputs)
     - 0
     - 0 router violations, 0 deck markers
     - 20,469
   * - trial to global routing
     - RTL of ca7c005, synthesis keeping flop names, first versions of the
       closure fixes
     - global routing
     - -395.8 (16 ``scan_out`` paths from ``test_mode``, fixed in the SDC)
     - -11,226
     - +10.0 ps after repair (flow estimate)
     - 0
     - not routed
     - 18,243 (synthesized)
   * - closure run
     - RTL of 1bbb663, flow of b1922fd
     - GDS and ``signoff run``
     - +14.2
     - 0
     - -0.6 ps (1 endpoint, fast corner, every mode)
     - 0
     - 0 router violations, 0 deck markers; ``routing`` check unfinished
     - 20,496
   * - second closure run
     - RTL of 8dc8811, flow of 8dc8811 with the ECO of 2c7cdea
     - GDS and ``signoff run``
     - +18.9
     - 0
     - -1.3 ps (4 endpoints, fast corner, every mode)
     - 0
     - 0 router violations, 0 deck markers; ``routing`` check 5 of 5
     - 20,621
   * - third closure run
     - RTL and flow of b1a35a6 (ECO hold session with the fast corner alone,
       fixed outline, connected port-buffer supplies)
     - GDS and ``signoff run``: ``SIGNOFF PASS``
     - +18.9
     - 0
     - +2.5 ps (Gram memory write data, fast corner, every mode)
     - 0
     - 0 router violations, 0 deck markers; ``routing`` check 5 of 5
     - 20,649
   * - release run
     - files of the third closure run: layout from 26f6638, ``make release``
       resumed on 91c01ab from the ECO stage
     - GDS and ``signoff run --release``: ``SIGNOFF PASS``
     - +18.9
     - 0
     - +2.5 ps (Gram memory write data, fast corner, every mode)
     - 0
     - 0 router violations in both routes; ``routing`` check 5 of 5
     - 20,649
   * - power trial C
     - clock gating RTL (6cf6e8c), flow of aff7878
     - detailed routing, then the sign-off's ``power`` check (68.4 mW)
     - +8.0 (the ECO's reading of the extracted route, before repair)
     - not read
     - -5.1 ps before the ECO's repair
     - 0
     - 0 router violations
     - 24,197 with macros and taps, as the flow reports it
   * - gated design, first full run
     - RTL of 6cf6e8c, flow of 8d7cc0f (chain order, ECO setup sized to 20 ps)
     - GDS and ``make signoff``: ``SIGNOFF FAIL`` on ``slack``
     - -92.2
     - 233 (7 endpoints)
     - +5.8 ps
     - 0
     - 0 router violations in both routes; ``routing`` check 5 of 5
     - 20,672
   * - gated design, second start
     - files of aa0767a (ECO hold buffers at the pin)
     - GDS and ``make signoff``: ``SIGNOFF FAIL`` on ``electrical`` (one
       pin 6.3 ps over the slew limit)
     - +23.0
     - 0
     - +6.6 ps
     - 0
     - 0 router violations in both routes; ``routing`` check 5 of 5
     - 20,672
   * - release 1.1, first attempt
     - second start's layout with the slew stage of 12c795b, which wrote
       its database after extracting
     - GDS and ``make release``: ``SIGNOFF FAIL`` on ``routing``, ``drc``
       and ``lvs`` (the router's patch shapes lost)
     - +23.0
     - 0
     - +6.6 ps
     - 0
     - ``routing`` check 35,404 faults (26,795 minimum area)
     - 20,672
   * - release 1.1 run
     - second start's layout with the slew stage of f6d0879 (extraction in
       a session of its own)
     - GDS and ``signoff run --release``: ``SIGNOFF PASS``
     - +23.0
     - 0
     - +6.6 ps (a scan path in the correlator, fast corner, every mode)
     - 0
     - 0 router violations in both routes; ``routing`` check 5 of 5
     - 20,672
   * - area trial G
     - enabled groups behind the unit gates gated from the core clock
       (2e3776f's synthesis and tree)
     - detailed routing, then the sign-off's ``power`` check (67.8 mW)
     - +13.2 after the tree's repair, placement parasitics
     - not read
     - +10.0 ps after the tree's repair, placement parasitics
     - 0
     - 0 router violations
     - 23,584 with macros and taps, as the flow reports it
   * - release 1.2, second start
     - the repairs and the gated groups, f40b8d5, without the leaf balance
     - clock tree, stopped: core skew 96.0 ps, port spread 30.5 ps,
       insertion 355.3 ps with placement parasitics
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
   * - release 1.2 run
     - d6de143 (leaf balance), sign-off on dee536e
     - GDS and ``make release``: ``SIGNOFF FAIL`` on ``slack`` (shift-mode
       hold) and ``clocks`` (clock slew at the typical corner), both listed
     - +30.4
     - 0
     - -4.7 ps (shift mode, fast corner, two input paths; listed);
       +3.6 ps in the functional modes
     - 0
     - 0 router violations in both routes; ``drc`` 3 of 3, ``routing`` 5
       of 5
     - 20,311 placed
   * - release 1.3 run
     - release 1.2's first route through the ECO of 93d8764 (clock slew
       and shift-mode hold steps), sign-off on 29ef367
     - GDS and ``make release``: ``SIGNOFF PASS``
     - +28.8
     - 0
     - +3.2 ps (the Gram's write data, fast corner, in every mode, shift
       included)
     - 0
     - 0 router violations in both routes; ``drc`` 3 of 3, ``routing`` 5
       of 5
     - 20,328 placed
   * - release 1.4 run
     - d57e11f (trunk rule at minimum width, 38 nm M3 pads), built from an
       empty folder
     - GDS and ``make release``: ``SIGNOFF PASS``; own line-end check
       failed (63 M4 tip gaps), so ``make release`` failed
     - +23.8
     - 0
     - +3.9 ps (a scan shift path, fast corner, every mode)
     - 0
     - 0 router violations in both routes; ``drc`` 3 of 3 (also at seed
       6), ``routing`` 5 of 5
     - 20,327 placed
   * - first route with the M4 keep-outs
     - 6e58fd6, the ECO stage and later ones again on release 1.4's first
       route
     - GDS and sign-off: ``SIGNOFF PASS``; own line-end check failed (one
       M3.S.2 gap of 24 nm), not a release
     - +26.2
     - 0
     - +4.0 ps
     - 0
     - 0 router violations in the second route; ``drc`` 3 of 3,
       ``routing`` 5 of 5
     - 20,327 placed
   * - release 1.5 run
     - 31f3e2f (M4 and M3 keep-outs at the supply pads), the ECO stage and
       later ones again
     - GDS and ``make release``: ``SIGNOFF PASS``; every own check passed
     - +29.2
     - 0
     - +3.9 ps (the Gram's write data, fast corner, every mode)
     - 0
     - 0 router violations in the second route; ``drc`` 3 of 3, ``routing`` 5 of 5; own line-end check: no marker
     - 20,327 placed

The records of the runs that decided something are:

* ``runs/flow_constraints.rst``, the flow SDC read at every stage and the
  integration check on the asynchronous resets,
* ``runs/synthesis_mapping.rst``, the cell count and the choice of
  ``-noabc``,
* ``runs/clock_tree_trials.rst``, the clock tree as built,
* ``runs/newest_rtl.rst``, the newest RTL through placement and the tree,
* ``runs/first_full_pass.rst``, the first run to GDS and the whole sign-off,
* ``runs/ir_grid.rst``, where the static drop built up and the grid tried
  against it, with the drop map ``runs/ir_map.png``,
* ``runs/closure_run.rst``, the trial to global routing, the closure run and
  the trials of the ECO stage,
* ``runs/second_closure_run.rst``, the second closure run, its hold misses
  behind the FIFO clock gates and the fixes that came after it.
* ``runs/third_closure_run.rst``, the third closure run, which ended in
  ``SIGNOFF PASS`` with every own check passing.
* ``runs/power_recovery.rst``, the clock-tree trials of the clock gating and
  the power of its routed database; ``runs/scan_order.rst``, the scan chains
  stitched along the built tree; ``runs/gated_full_run.rst``, the gated
  design's full runs to GDS and sign-off, and ``runs/gated_routed.png``, its
  routed layout.
* ``runs/release_run.rst``, the release run, which repeated every figure of
  the third closure run and ended in ``SIGNOFF PASS`` under the release
  bars.
* ``runs/release11_run.rst``, the release 1.1 run, which ended in
  ``SIGNOFF PASS`` under the release bars at 68.2 mW, its first attempt and
  the power of its layout by unit.
* ``runs/area_recovery.rst``, the gates for the enabled register groups
  behind the unit gates: area by unit and class against releases 1.0 and
  1.1, clock-tree trials E to G, where the duty-cycle loss builds up, and
  trial G routed with its power.
* ``runs/release12_run.rst``, the release 1.2 run: the repairs and their
  tests before and after, the stopped start that led to the leaf balance,
  the build, the sign-off with its shift-mode hold miss, and the power by
  unit; ``runs/release12_routed.png``, its routed layout.
* ``runs/eco_misses.rst``, the probes on release 1.2's layout that set the
  ECO's clock slew and shift-mode hold steps, their runs on bad inputs, and
  the ECO run on release 1.2's routed database.
* ``runs/release13_run.rst``, the release 1.3 run: that layout's build by
  commit, its record, the sign-off with the two items release 1.2 missed,
  the own checks and the power by unit; ``runs/release13_routed.png``, its
  routed layout.
* ``runs/release14_run.rst``, the release 1.4 run: the layout-rule mends,
  the build from an empty folder, the line-end gaps on the first route and
  the final layout, the sign-off and the own checks;
  ``runs/release14_routed.png``, its routed layout.
* ``runs/release15_run.rst``, the release 1.5 run: the keep-outs at the
  supply pads read on release 1.4's layout, the first route with the M4
  keep-outs and its M3 gap, the release build, the line-end gaps, the
  sign-off and the own checks; ``runs/release15_routed.png``, its routed
  layout.

``runs/routed.png`` shows the routed layout of the third closure run, drawn
from its GDS by ``scripts/routed_picture.py``. ``runs/worst_paths.rst`` gives
its worst setup and hold path in each mode, and ``runs/macro_slack.rst`` the
slack of its SRAM paths.

``runs/placed.png`` shows the detailed placement of the newest RTL, drawn by
``scripts/placement_dump.tcl`` and ``scripts/layout_picture.py``. Each cell is
coloured by the top-level unit it belongs to, and the macros are dark grey.

.. list-table::
   :header-rows: 1

   * - Colour
     - Unit
     - Where it was placed
   * - dark blue, light blue
     - ``u_cfr_0``, ``u_cfr_1``
     - north, under the modem and feed-through pins
   * - green
     - ``u_correlator``
     - west, beside the capture memories, and a part in the north-east
   * - purple
     - ``u_solver``
     - east, beside the Gram memory
   * - cyan
     - ``u_clip``
     - middle
   * - red
     - ``u_dpd``
     - south, between the gain-table pairs
   * - orange
     - ``u_orx_fifo``
     - south-west, near the feedback pins
   * - brown
     - ``u_core_registers``
     - middle
   * - grey, pink
     - ``u_feedthrough``, other units
     - scattered
