Typhoon-DPD release notes
=========================

Release 1.5 mends the 63 M4 tip gaps at the supply grid's pads that the
project's line-end check found on release 1.4's layout, and the M3 tip
spacing at the same pads, with routing blockages beside the pads for the
route that draws the block's wires. It is signed off: ``make release`` ended in ``SIGNOFF PASS`` with every
own check passing. Releases 1.4 (d57e11f), 1.3
(29ef367), 1.2 (d6de143), 1.1 (f6d0879) and 1.0 (91c01ab) stay buildable
from their commits, and their notes follow as they were released, except
that release 1.2's two listed misses point to release 1.3, which closes
them, release 1.3's layout fault is named below, and release 1.4's notes
say that it is not signed off.

Release 1.5
-----------

Release 1.5 is commit 31f3e2f. ``make release`` on it ended in
``SIGNOFF PASS`` (29 checks passed; not applicable: frozen, antenna, rebuilt, levels,
faults), every own check passed, ``make
check-line-ends`` among them with no marker on the whole die, and ``make
release`` exited 0. The ECO stage and every stage after it ran again on
31f3e2f, in the build folder of release 1.4, whose earlier stages have the
same inputs; the commits after 31f3e2f add records and documents only
(``runs/release15_run.rst``). The record check passed 19 of 19 against release 1.3's
``runs/signoff.csv``, which was not renewed.

What changed from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply grid's M2 to M5 via stacks leave a 104 by 24 nm pad on M4 and a
90 by 38 nm pad on M3 at each rail. The M4 pads lie off the M4 tracks, and
the router's M4 end-of-line rule (``ENDOFLINE 0.025 WITHIN 0.04``) looks
only 40 nm to the side of a tip, so release 1.4's route ended 63 M4 wires
15 to 28 nm short of a pad's end on a track 42 nm beside it, against 40 nm
(M4.S.3). On M3 the router keeps 18 nm from a tip to a pad's long side,
against 25 nm (M3.S.2).

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - M4 routing blockages, 10 nm high, along each pad side that has a
       track 34 to 47 nm away and 16 nm past both pad ends (12,713), so that
       the router's own end-of-line rule holds the track's ends 40 nm from
       the pad's end; set for the ECO's second route, which draws the
       block's wires, and removed after it
     - ``flow/pad_keepouts.tcl``, ``flow/eco_route.tcl`` (6e58fd6)
   * - the check's unit test has release 1.4's geometry, an off-track 104
       by 24 nm M4 pad and a routed end 42 nm across and 15 nm short of it,
       which must fail on M4.S.3
     - ``tests/unit/line_ends`` (6e58fd6)
   * - M3 routing blockages, 7 nm high, along both long sides of each M3
       pad (50,764), so that the router's 18 nm from a tip becomes 25 nm
       from the pad; the route with the M4 blockages alone ended one M3 tip
       24 nm from a pad
     - ``flow/pad_keepouts.tcl`` (31f3e2f)

The RTL, the constraints, the top-level bench and its cases, the floorplan,
the placement, the clock tree and the first route are release 1.4's. No
script or patch of an ECO or a metal change became unneeded: the M3 pads
of ``flow/power_grid_pads.tcl`` stay, and the blockages rely on them.

Figures against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.4
   * - setup, all modes and corners
     - +29.2 ps (``u_orx_fifo.read_pointer[1]`` to ``u_orx_fifo.sample_i[1]``)
     - +23.8 ps
   * - hold, all modes and corners
     - +3.9 ps (the Gram's write data ``wd_in[86]``, fast corner, every mode)
     - +3.9 ps (a scan shift path in ``u_correlator.u_basis``)
   * - shift-mode hold at the typical and slow corners
     - +15.4 ps, +31.5 ps
     - +13.9 ps, +30.1 ps
   * - worst clock slew at the typical corner (limit 60 ps), worst data slew
       (limit 320 ps)
     - 55.8 ps, 299 ps
     - 54.0 ps, 298 ps
   * - power, workload run, typical corner (limit 70.0 mW)
     - 68.28 mW
     - 68.27 mW
   * - insertion from ``clk_wb`` and ``clk_nb``, core skew, port spread
     - 327.5, 328.5, 61.7, 17.0 ps
     - 325.6, 326.7, 59.9, 16.3 ps
   * - placed cell area, wire length
     - 20,327 um2, 682,737 um
     - 20,326.8 um2, 682,486 um
   * - static IR drop, VDD and VSS
     - 0.88%, 1.11%
     - 0.88%, 1.11%
   * - SLVT share
     - 6.51%
     - 6.51%
   * - DRC deck, markers in rules that stock blocks break too (92 windows,
       seed 0)
     - 39,086 in 14 rules
     - 39,142 in 17 rules
   * - own line-end check on the whole die
     - no marker
     - 63 markers, all M4.S.3 (15 to 28 nm)

Building release 1.5
~~~~~~~~~~~~~~~~~~~~

``make release`` (or ``make signoff``) on a clean checkout of the release
commit builds the layout from the RTL and signs it off. The release layout
was built on 31f3e2f from the ECO stage on, in a build folder whose earlier
stages were built from an empty folder on d57e11f with the same inputs
(``runs/release14_run.rst``). A dry run of ``.ci/run`` on a fresh clone of 31f3e2f, with an empty home
folder and 4 cores, passed beside the release run. ``make views`` was not run for this
release; the ports, pin order and register map are release 1.4's.

Open items and checks not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``signoff/pending`` holds the four ``tool:`` rows of release 1.4: the
  flow's deck, which the sign-off's ``drc`` check runs, measures W.3 only
  on shapes shorter than 481 or 641 nm, keeps almost no M2 or M3
  tip-spacing marker, and grows the M5 and M7 shapes along the wrong axis
  for tip to tip on adjacent tracks, which the sign-off does not judge on
  M4 to M7; ``make check-line-ends`` stands in for all four, on the whole
  die. It does not measure S.4 and S.5 on M4 to M7, whose measure the
  manual's text does not define, nor M1, M8 and M9.
- The blockages are set for the ECO's second route only. The first route,
  whose wires only give the ECO its parasitics and are removed, runs
  without them.
- The ``rate_switch`` windows read 54.72 mW in wideband and 42.79 mW in
  narrowband, whose check fails its ``clk_orx`` period item as before.
- The DRC deck left 39,086 markers in 14 rules that stock blocks break
  too on the release run's windows (release 1.4: 39,142 in 17); the rules
  were not compared, and ``signoff run --only drc --seed 6`` was not run
  on this layout.
- ``runs/signoff.csv`` holds release 1.3's figures; the record check
  passed within 2%, and it was not renewed.
- FLW 850, 853 and 856 (no M3 shape in the grid's stacks, no M4 pad of a
  stack, no M3 pad) were not run on a bad input.
- Carried from release 1.4 and earlier: the Gram write-data hold
  difference between flow and sign-off; the leaf balance's messages FLW
  980 to 984, which reuse numbers of the ECO's hold session and the final
  stage; review rows RV-3 and RV-8; ``shift.sdc``'s 1000 ps leg-status
  bound for ``clk_nb``, which ``tests/unit/constraints`` does not read; FLW
  938 not run on a bad input; the gating bench not run on the netlist
  (G-5) and the scan-capture observability of the moved groups' enable
  logic (G-8) not measured; the hold buffers behind ``ft_in`` and
  ``orx_data``, the slew stage that only swaps threshold voltages, the
  ECO's 25 ps hold cost model, the narrowband window's ``clk_orx`` period
  item and the five mutant survivors (``doc/testbench.rst``).

Release 1.4
-----------

Release 1.4 is not signed off. Its layout was built from an empty build
folder on d57e11f. ``make release`` on d57e11f ended in ``SIGNOFF PASS``
(29 checks passed; not applicable: frozen, antenna, rebuilt, levels,
faults), and every own check passed except ``make check-line-ends``, which
finds 63 M4 tip gaps (below), so ``make release`` failed. Release 1.5
mends them. The commit
after d57e11f adds records and documents only (``runs/release14_run.rst``).
The record check passed 19 of 19 against release 1.3's
``runs/signoff.csv``, which was not renewed.

What changed from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A check of release 1.3's GDS against the kit's rules found an M7 segment of
the clock trunk 64 nm wide at (92.816, 117.168) um, against M7.W.3 of the
design rule manual (a width on M6 or M7 is an odd multiple of 32 nm). The
sign-off's ``drc`` check did not show it: it runs the flow's KLayout deck on
92 of the die's 456 windows, and the deck measures W.3 only at the ends of
shapes shorter than 641 nm. The deck also misses the M2 and M3 tip spacings
and tip to tip on adjacent M4 to M7 tracks.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - the clock trunk's rule keeps double spacing on M6 and M7 at the
       32 nm minimum width, in place of 64 nm wide wires
     - ``flow/global_route_pre.tcl`` (0f4394b)
   * - an own check measures on the whole die W.3 on every M4 to M7 edge,
       the M2 and M3 tip spacings S.2 to S.5, and tip to tip on adjacent M4
       to M7 tracks (S.3); ``make signoff`` runs it; twelve generated
       layouts test it; ``signoff/pending`` has four ``tool:`` rows that
       name it where the deck falls short
     - ``scripts/line_end_gaps.py``, ``make check-line-ends``,
       ``tests/unit/line_ends``, ``signoff/pending`` (2e362b5)
   * - the M3 pad of each M2 to M5 supply via stack is drawn 38 nm high, so
       that its sides are not tips (M3.S.2 asks 25 nm from a tip to a side,
       the router kept 18 nm)
     - ``flow/power_grid_pads.tcl`` as ``POST_PDN_TCL`` (d57e11f)

The RTL, the constraints, the top-level bench and its cases are release
1.3's. Every stage from the floorplan on ran again.

Figures against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
   * - setup, all modes and corners
     - +23.8 ps (``u_orx_fifo.read_pointer[1]`` to ``u_orx_fifo.sample_i[5]``)
     - +28.8 ps
   * - hold, all modes and corners
     - +3.9 ps (a scan shift path in ``u_correlator.u_basis``, fast corner, every mode)
     - +3.2 ps
   * - worst clock slew at the typical corner (limit 60 ps), worst data slew
       (limit 320 ps)
     - 54.0 ps, 298 ps
     - 52.4 ps, 261.8 ps
   * - power, workload run, typical corner (limit 70.0 mW)
     - 68.27 mW
     - 68.25 mW
   * - insertion from ``clk_wb`` and ``clk_nb``, core skew, port spread
     - 325.6, 326.7, 59.9, 16.3 ps
     - 326.8, 328.0, 61.1, 16.8 ps
   * - placed cell area, wire length
     - 20,326.8 um2, 682,486 um
     - 20,328.4 um2, 682,173 um
   * - static IR drop, VDD and VSS
     - 0.88%, 1.11%
     - 0.88%, 1.11%
   * - SLVT share
     - 6.51%
     - 6.51%
   * - DRC deck, markers in rules that stock blocks break too (92 windows,
       seed 0)
     - 39,142 in 17 rules
     - 39,097 in 17 rules
   * - own line-end check on the whole die
     - 63 markers, all M4.S.3 (15 to 28 nm)
     - not run (the check is new); the trunk broke W.3 on M6 and M7

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

``make release`` (or ``make signoff``) on a clean checkout of the release commit
builds the layout from the RTL and signs it off. The release layout was
built from an empty build folder on d57e11f, whose stage inputs equal
the release commit's; the commits after d57e11f change records and documents only
(``runs/release14_run.rst``). A dry run of ``.ci/run`` on a fresh clone
of d57e11f, with an empty home folder and 4 cores, passed in about 60
minutes beside the build. ``make views`` was not run for this release; the
ports, pin order and register map are release 1.3's, since the RTL and the
pin placement did not change.

Open items, misses and checks not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- M4 tip to tip on adjacent tracks (M4.S.3, at least 40 nm), not met:
  ``make check-line-ends`` finds 63 gaps of 15 to 28 nm on the final
  layout, each between an end of a supply via stack's 104 by 24 nm M4 pad
  and the end of a routed M4 wire 42 nm away across the routing direction,
  which the router's M4 end-of-line rule does not reach. The check fails,
  so ``make signoff`` and ``make release`` fail, and no row of
  ``signoff/pending`` carried it. Release 1.5 mends it.
- ``signoff/pending`` holds four ``tool:`` rows: the flow's deck, which the
  sign-off's ``drc`` check runs, measures W.3 only on shapes shorter than
  481 or 641 nm, keeps almost no M2 or M3 tip-spacing marker, and grows the
  M5 and M7 shapes along the wrong axis for tip to tip on adjacent tracks,
  which the sign-off does not judge on M4 to M7; ``make check-line-ends``
  stands in for all four, on the whole die. It does not measure S.4 and S.5
  on M4 to M7, whose measure the manual's text does not define, nor M1, M8
  and M9.
- ``signoff run --only drc --seed 6`` on the release layout, whose windows
  cover the place of release 1.3's M7.W.3 marker, passed (0 markers beyond
  the stock class; 42,816 stock markers in 19 rules on those windows).
- The ``rate_switch`` windows read 54.72 mW in wideband and 42.79 mW in
  narrowband, whose check fails its ``clk_orx`` period item as before.
- The DRC deck left 39,142 markers in 17 rules that stock blocks break too
  on the release run's windows (release 1.3: 39,097 in 17); the rules were
  not compared, since release 1.3's marker file was not kept.
- The Gram write-data hold difference between flow and sign-off noted in
  release 1.3 was not analysed; the worst hold is now a scan shift path.
- ``runs/signoff.csv`` holds release 1.3's figures; the record check passed
  within 2%, and it was not renewed.
- The leaf balance's messages FLW 980 to 984 reuse numbers of the ECO's
  hold session and the final stage.
- ``flow/unit_gate_enables.py`` would drop the reset of an asynchronous
  register behind a unit gate without an error (review row RV-3); none sits
  there.
- A restart after both resets needs PLL A running (RV-8), as the power-up
  sequence of the integration notes has it.
- ``dac_valid`` is an asynchronous flop outside the scan chains; its data
  input shows at the port in capture. ``dac_data`` and ``ft_out`` keep their
  last words while both resets are low, as the interface says.
- ``shift.sdc`` bounds the leg status at 1000 ps for ``clk_nb`` as well,
  tighter than one period of the faster clock, and
  ``tests/unit/constraints`` does not read it.
- FLW 938 (a gate below a gate in the clock-tree step) was not run on a bad
  input, nor FLW 850 (no M3 shape in the supply grid's via stacks). The
  gating bench was not run on the netlist (review row G-5), and the
  scan-capture observability of the moved groups' enable logic (G-8) is not
  measured.
- Carried from release 1.1: the hold buffers behind ``ft_in`` and
  ``orx_data``, the slew stage that only swaps threshold voltages, the ECO's
  25 ps hold cost model, the narrowband window's ``clk_orx`` period item and
  the five mutant survivors (``doc/testbench.rst``).

Release 1.3
-----------

Release 1.3 is commit 29ef367. ``make release`` on a checkout of it ended in
``SIGNOFF PASS`` (28 checks passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults), and every own check passed
(``runs/release13_run.rst``). The RTL, the constraints, the top-level bench
and its cases, synthesis, floorplan, placement, the clock tree and the first
route are release 1.2's; the mends of two faults in function and of one
constraint that release 1.2 carries are therefore in this layout too.

The layout was built in release 1.2's build folder, each stage kept or run
again by the content of its inputs: the ECO and slew stages on 93d8764 and
the final stage on 28b1e1d, on release 1.2's first route (f40b8d5 through
placement, d6de143 for the clock tree and routes). ``make release`` on
29ef367 ran no stage again, since every stage's inputs there have the
content that built it. ``signoff run --record`` wrote the layout's figures
to ``runs/signoff.csv`` first (29ef367). A dry run of ``.ci/run`` passed on
a fresh clone of 2a44269 with an empty home folder in 53 minutes.

What changed from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's misses, shift-mode hold and clock slew, came from the leaf
balance's buffers, and no flow stage timed either. The ECO stage now mends
both on the routed database (``doc/implementation.rst``, ECO):

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Where
   * - clock slew
     - a buffer that drives register clock pins over 75 ps at the slow
       corner takes the next larger buffer of its threshold voltage, before
       the ECO's repair; the flow stops if a pin stays over. In this layout
       it resized ``leaf_balance_514279`` from ``BUFx4f`` to ``BUFx6f``
     - ``flow/eco_clock_slew.tcl``, ``flow/eco.tcl``
   * - shift-mode hold
     - a second hold session in the shift mode before the second route,
       with run-time copies of the sequential libraries without the clock
       gates' ``when`` lines and the wires read before the SDC; paths from
       the tester inputs are held to 25 ps. In this layout: 243 buffers at
       229 pins
     - ``flow/shift_mode.tcl``, ``flow/eco_hold.tcl``
   * - shift-mode check
     - the slew stage stops the flow on any shift-mode endpoint under 0 ps
       on the second route; it read +7.1 ps here
     - ``flow/eco_shift_check.tcl``
   * - records
     - ``runs/signoff.csv`` holds this layout's figures;
       ``signoff/pending`` is empty
     - ``runs/``, ``signoff/``

The clock slew step (on a 5 ps limit) and the shift-mode check (on release
1.2's slew database) were each seen to stop the flow on a bad input
(``runs/eco_misses.rst``).

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - hold, all modes and corners
     - +3.2 ps (the Gram's write data, fast corner, every mode)
     - -4.7 ps in shift mode (listed); +3.6 ps in the functional modes
   * - worst clock slew at the typical corner (limit 60 ps)
     - 52.4 ps
     - 61.8 ps (listed)
   * - setup, all modes and corners
     - +28.8 ps
     - +30.4 ps
   * - power, workload run, typical corner (limit 70.0 mW)
     - 68.25 mW
     - 68.2 mW (68.175)
   * - ``rate_switch`` windows, wideband and narrowband
     - 54.7, 42.8 mW
     - 54.6, 42.7 mW
   * - insertion, core skew, port spread
     - 326.8, 61.1, 16.8 ps
     - 326.5, 61.3, 16.6 ps
   * - placed cell area, wire length
     - 20,328.4 um2, 682,173 um
     - 20,310.7 um2, 681,913 um
   * - hold buffers (all, by name)
     - 4,984
     - 4,742
   * - worst data slew (limit 320 ps), static IR drop on the worst rail
     - 261.8 ps, 1.11% (VSS)
     - 262.1 ps, 1.10%
   * - SLVT share
     - 6.51%
     - 6.52%

Setup fell by 1.6 ps and hold in the functional modes by 0.4 ps; the 242
added hold buffers cost 0.08 mW.

Building release 1.3 and its views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` (or ``make signoff``) on a clean checkout of 29ef367
builds the layout from the RTL and signs it off. The release layout's
stages ran in one folder on the commits above, whose stage inputs equal
29ef367's. A build of 29ef367 from an empty folder gave the same databases
byte for byte through detailed routing and fill, and the same ECO logs up
to its second route, where it was stopped; the second route and the stages
after it were not rebuilt (``runs/release13_run.rst``).
``make views`` and ``make check-views`` ran on the release layout beside the
sign-off at two threads: 9 of 9 checks passed, and the ports, the pin order
and the register map are release 1.0's.

Open items, misses and checks not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. Open:

- Found after the release: the clock trunk's wires on M6 and M7 are 64 nm
  wide, an even multiple of the 32 nm minimum width, against M6.W.3 and
  M7.W.3 of the design rule manual (one M7 segment at (92.816, 117.168)
  um). The sign-off's deck did not show it. Release 1.4 mends it.
- The flow reads the Gram's write-data hold at +8.2 ps in the shift mode and
  +6.3 ps for hold with both corners; the sign-off reads it at +3.2 ps. The
  Gram is a black box with typical timing only, so that hold is an estimate
  in both; the difference was not analysed.
- The DRC deck left 39,097 markers in 17 rules that stock blocks break too
  (release 1.2: 39,117 in 16); the added rule was not identified, since
  release 1.2's marker file was not kept.
- The leaf balance's messages FLW 980 to 984 reuse numbers of the ECO's
  hold session and the final stage.
- ``flow/unit_gate_enables.py`` would drop the reset of an asynchronous
  register behind a unit gate without an error (review row RV-3); none sits
  there.
- A restart after both resets needs PLL A running (RV-8), as the power-up
  sequence of the integration notes has it.
- ``dac_valid`` is an asynchronous flop outside the scan chains; its data
  input shows at the port in capture. ``dac_data`` and ``ft_out`` keep their
  last words while both resets are low, as the interface says.
- ``shift.sdc`` bounds the leg status at 1000 ps for ``clk_nb`` as well,
  tighter than one period of the faster clock, and
  ``tests/unit/constraints`` does not read it.
- FLW 938 (a gate below a gate in the clock-tree step) was not run on a bad
  input. The gating bench was not run on the netlist (review row G-5), and
  the scan-capture observability of the moved groups' enable logic (G-8) is
  not measured.
- Carried from release 1.1: the hold buffers behind ``ft_in`` and
  ``orx_data``, the slew stage that only swaps threshold voltages, the ECO's
  25 ps hold cost model, the narrowband window's ``clk_orx`` period item and
  the five mutant survivors (``doc/testbench.rst``).

Release 1.2
-----------

Release 1.2 is commit d6de143. It mends two faults in function and one
constraint that was looser than its own rule, and it carries the gates for
the enabled register groups behind the unit gates, which bring the starting
utilization back to the specification's 52%. The block was laid out once
with all of them. ``make release`` on dee536e ended in ``SIGNOFF FAIL`` with
two misses, shift-mode hold and clock slew, both listed in
``signoff/pending`` (26 checks passed; failed: ``slack``, ``clocks``), and
every own check passed. Release 1.2 is therefore not signed off.

The layout was built in one build folder that started empty, each stage
kept or run again by the content of its inputs. Synthesis, floorplan and
placement ran on a fresh clone of f40b8d5, and the clock tree and every stage
after it on d6de143, which changes only the clock-tree step's inputs (the
make reported ``cts inputs changed`` and no other stage). The layout's
figures had moved from release 1.1's record, so ``signoff run --record`` ran
first with the checks whose figures moved (bench, size, slack, power,
constrained, exceptions and placement), ``runs/signoff.csv`` was committed
with the pending row in dee536e, and ``make release`` then ran on dee536e,
whose other files equal d6de143's (``runs/release12_run.rst``). A dry run of ``.ci/run`` passed on a fresh
clone of f40b8d5 with an empty home folder in 49 minutes; the commits after
it add the unit benches, which passed on a fresh clone of 7f02343 in a
clean environment, the clock-tree step, records and documents.

What changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Where
   * - limits
     - ``power_mw`` at most 70.0 mW; the top-level bench and its cases are
       unchanged
     - ``signoff/typhoon_dpd.limits.toml``
   * - RTL, CFR
     - the CFR multiply sums in A_WIDTH + 17 bits, so a pulse term above
       1.0 less a delayed sample of the other sign saturates instead of
       wrapping; the feedback gain multiplies keep their 18-bit product
     - ``rtl/cfr_multiply.sv``, ``rtl/orx_fifo.sv``
   * - RTL, resets
     - ``stop_rst_n``, a reset synchronizer on ``mux_clear_n``, clears
       ``dac_valid`` at once when both resets are low, since the core clock
       stops then; ``dac_valid`` is an asynchronous flop outside the scan
       chains
     - ``rtl/reset_control.sv``, ``rtl/output_stage.sv``
   * - constraints
     - the ``pclk`` crossings with the idle leg are bounded by the idle
       leg's period, 1000 ps in narrowband (was 1356.3 ps)
     - ``constraints/rate_mode.tcl``, ``wideband.sdc``, ``narrowband.sdc``
   * - synthesis
     - each group of eight or more registers that share an enable behind the
       capture, correlator and solver gates gets a gate of its own on the
       core clock, opened by the unit's enable ANDed with the group's; an
       equivalence step proves the result equal to the netlist with
       multiplexers, and synthesis stops on a gate below a unit gate
     - ``flow/synth.tcl``, ``flow/unit_gate_enables.py``
   * - clock tree
     - at most four gates on one net, the rest in groups behind a buffer;
       the join swapped to an OR3x1; a gate below a gate stops the step
       (FLW 938); early leaves get a buffer ahead of their loads
     - ``flow/clock_tree_post.tcl``, ``flow/clock_leaf_balance.tcl``
   * - tests
     - ``wide_window`` CFR case at one to three generators, the directed
       block bench (``cfr_wrap``, ``resets``, ``power_up``) and the
       crossing-bound check, each failing before its repair
     - ``tests/unit/cfr``, ``tests/unit/block``, ``tests/unit/constraints``
   * - reports
     - ``make clock-gate-report`` (gate enable slack, duty cycle along the
       clock path), ``scripts/area_table.py``
     - ``Makefile``, ``scripts/``
   * - documents
     - the lane order of ``orx_data``, the loading's 32-bit intermediate,
       the lag of ``CORE_RESET`` after ``rst_n``, the modem port during a
       pending drain after ``rst_n``, settings written while in use, the
       both-low reset, and the clock plan as it runs
     - ``doc/``
   * - review
     - rows G-4 to G-9 (the gated groups) and RV-1 to RV-8 (the repairs)
     - ``doc/design_review.rst``

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - power, workload run, typical corner
     - 68.2 mW (limit 70.0)
     - 68.2 mW
   * - of it: macros (with the stated 8.4 mW), clock tree
     - 21.9, 8.6 mW
     - 21.8, 8.6 mW
   * - ``rate_switch`` windows, wideband and narrowband
     - 54.6, 42.7 mW
     - 53.9, 42.2 mW
   * - setup, all modes and corners
     - +30.4 ps
     - +23.0 ps
   * - hold, all modes and corners
     - -4.7 ps in shift mode (listed); +3.6 ps in the functional modes
     - +6.6 ps
   * - insertion, core skew, port spread
     - 326.5, 61.3, 16.6 ps
     - 315.2, 45.6, 14.6 ps
   * - synthesized cells, placed cell area
     - 137,874, 20,310.7 um2
     - 143,650, 20,671.7 um2
   * - starting utilization
     - 52.16%
     - 53.4% (listed miss)
   * - hold buffers after the clock tree
     - 4,197
     - 4,322
   * - wire length
     - 681,913 um
     - 691,515 um
   * - worst slew (limit 320 ps), worst clock slew at the typical corner
       (limit 60 ps)
     - 262.1 ps, 61.8 ps (listed)
     - 311.8 ps, within the limit
   * - static IR drop, worst rail
     - 1.10% (VSS, 7.72 mV)
     - 0.92%

Four figures are worse than release 1.1's. Hold in shift mode misses by
4.7 ps and clock slew by 1.8 ps (below). Insertion and core skew grew by 11 and 16 ps and stay within
their limits. On the built tree the latest registers are the north
feed-through registers, the farthest from the clock root on the south edge,
and a leaf behind the correlator gate came 22 ps before every other
register until the leaf balance took the skew from 96 to 69.5 ps. Why the
tree came out later than release 1.1's was not analysed further. Hold in
the functional modes fell from +6.6 to +3.6 ps, at the Gram memory's write
data.

Open items, misses and checks not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` holds two rows, both caused by the leaf balance's
buffers:

- ``typhoon_dpd:slack:hold/shift/FF``, -4.7 ps on two input paths in shift
  mode at the fast corner, ``ft_in[117]`` to ``u_feedthrough.north[117]``
  and ``scan_in[3]`` to the SI of
  ``u_correlator.u_magnitude.power_delay[0][24]``. The leaf balance put a
  buffer ahead of both registers' leaves, and no flow stage times the shift
  mode's tester budget, which holds the inputs 0 ns after the mean
  ``scan_clk`` arrival. The flow's SDC times the ports against the PLL
  clocks, and with the kit's clock-gate conditions (``when`` on ENA and SE)
  its STA passes no ``scan_clk`` edge through the scan leg's gate, where the
  sign-off drops those conditions. The mend is a hold buffer at each of the
  two pins, which needs a route; a swap to a slower threshold voltage does
  not reach the ``scan_in[3]`` path, whose only cell is already RVT.
- ``typhoon_dpd:clocks:slew/*/TT``, 61.8 ps of clock slew at the typical
  corner against at most 60 ps, on the 33 registers of one leaf
  (``dpd_q[1]`` among them). The leaf balance drives each early leaf
  through a ``BUFx4f_ASAP7_75t_SL``, too weak for 32 or 33 registers,
  where the tree's own leaf buffers are ``BUFx16f``. A stronger buffer has
  another footprint and needs a route as well.

Release 1.2 is therefore not signed off. Release 1.3 closes both rows by
an ECO on this layout's first route (see Release 1.3).

Also open:

- The leaf balance's messages FLW 980 to 984 reuse numbers of the ECO's
  hold session and the final stage, which were left as they are so that
  the release's clock-tree inputs stay those of d6de143.
- ``flow/unit_gate_enables.py`` would drop the reset of an asynchronous
  register behind a unit gate without an error (review row RV-3); none sits
  there.
- A restart after both resets needs PLL A running (RV-8), as the power-up
  sequence of the integration notes has it.
- ``dac_valid`` is an asynchronous flop outside the scan chains; its data
  input shows at the port in capture. ``dac_data`` and ``ft_out`` keep their
  last words while both resets are low, as the interface now says.
- ``shift.sdc`` bounds the leg status at 1000 ps for ``clk_nb`` as well,
  tighter than one period of the faster clock, and
  ``tests/unit/constraints`` does not read it.
- FLW 938 (a gate below a gate in the clock-tree step) was not run on a bad
  input. The gating bench was not run on the netlist (review row G-5), and
  the scan-capture observability of the moved groups' enable logic (G-8) is
  not measured.
- Carried from release 1.1: the hold buffers behind ``ft_in`` and
  ``orx_data``, the slew stage that only swaps threshold voltages, the ECO's
  25 ps hold cost model, the narrowband window's ``clk_orx`` period item and
  the five mutant survivors (``doc/testbench.rst``).
- The unit gates are no longer sized up to ``ICGx5``, since no register
  hangs on them directly.

Views: ``make views`` and ``make check-views`` ran on the release 1.2 layout
beside the sign-off, in about 20 minutes at two threads, and
``make check-views`` passed 9 of 9 (``runs/release12_run.rst``). The ports,
the pin order and the register map are release 1.0's.


Release 1.1
-----------

Release 1.1 is commit f6d0879. ``make release`` (``make signoff`` with
``signoff run signoff/typhoon_dpd.toml --release``) on a clean checkout of
f6d0879 ended in ``SIGNOFF PASS`` under the release bars, with nothing open,
and every own check passed (``runs/release11_run.rst``). Its build folder was
carried from the gated design's full runs, each stage kept or run again by
the content stamps of its inputs, and every stage's inputs are equal at
f6d0879: synthesis to detailed routing ran on a fresh clone of b066dee with
an empty build folder, the ECO on aa0767a, and the slew and final stages on
f6d0879. The figures in ``README.md`` are this run's. The commits after
f6d0879 change documents only, and no file that a flow stage reads; a dry
run of ``.ci/run`` (``make ci``, whose sign-off part runs ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants``) passed on a fresh
clone of 9af6d14 with an empty home folder, in 39 minutes (its ``lock``
check had no locked copy beside the clone to compare; in the repository
``signoff run --only lock`` passed).

A first attempt on 12c795b failed ``routing``, ``drc`` and ``lvs``: its slew
stage wrote the routed database after extracting it, and the extraction
strips the detailed router's patch shapes from every wire. f6d0879 extracts
in a session that writes no database (``runs/release11_run.rst``, First
attempt).

What changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Where
   * - limits
     - goal ``power_mw`` at most 84.5 mW (the workload run, typical corner);
       the top-level bench and its cases are locked as release 1.0 has them
       and are unchanged
     - ``signoff/typhoon_dpd.limits.toml``, ``tb/``, ``tests/cases/``
   * - specification and review
     - section Clock gating of idle units; review cases G-1 to G-3, made
       before the RTL
     - ``doc/spec_clocks.rst``, ``doc/design_review.rst``
   * - RTL
     - a clock gate at the root of the capture, correlator and solver
       clocks, opened by the adaptation state, the unit's busy flag, a core
       reset or an 80-cycle hold (``rtl/clock_hold.sv``); each SRAM wrapper
       clocks its macro only on the edges that access it (gain tables: the
       write clock); ``test_mode`` opens every gate
     - ``rtl/``
   * - unit benches
     - ``tests/unit/gating``: the block against a copy with every gate held
       open, compared on every output every cycle, closed-gate and
       unit-state checks, three mutants caught; the other unit benches take
       the new ports
     - ``tests/unit/``, ``doc/testbench.rst``
   * - flow
     - the registers behind the unit gates get multiplexers, not gates of
       their own; the clock-tree step keeps each SRAM's access gate one
       tree level above its pin and places gates below gates in two passes;
       the scan chains are stitched again in the order of the built tree's
       leaves; the ECO holds SRAM inputs to 22 ps, sizes setup to 20 ps
       before its second route and puts each hold buffer at its endpoint
       pin; a new stage, ``make slew``, swaps the driver of a net over a
       slew or capacitance limit on the second route to a faster threshold
       voltage of the same footprint
     - ``flow/``, ``Makefile``, ``doc/implementation.rst``,
       ``runs/scan_order.rst``
   * - own checks
     - the floorplan check reads a list of misses
       (``scripts/floorplan_misses.txt``) and fails on an unlisted one;
       ``scripts/power_table.py`` splits the power check's instance table
       by unit and class
     - ``scripts/``, ``doc/own_checks.rst``
   * - figure record
     - ``runs/signoff.csv`` holds the gated design's figures
     - ``runs/``

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - power, workload run, typical corner
     - 68.2 mW
     - 94.0 mW
   * - of it: macros (with the stated 8.4 mW), clock tree
     - 21.8, 8.6 mW
     - 38.9, 12.6 mW
   * - ``rate_switch`` windows, wideband and narrowband
     - 53.9, 42.2 mW
     - 87.4, 66.9 mW
   * - setup, hold, all modes and corners
     - +23.0, +6.6 ps
     - +18.9, +2.5 ps
   * - insertion, core skew, port spread
     - 315.2, 45.6, 14.6 ps
     - 327.0, 59.7, 23.7 ps
   * - static IR drop, worst rail
     - 0.92%
     - 1.54%
   * - synthesized cells, cell area
     - 143,650, 20,671.7 um2
     - 137,188, 20,648.9 um2
   * - starting utilization
     - 53.4% (listed miss)
     - 51.98%
   * - wire length
     - 691,515 um
     - 675,716 um
   * - SLVT share
     - 4.74%
     - 4.80%

Building release 1.1 and its views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As for release 1.0, below: ``make release``, then ``make views`` and
``make check-views``. On the release 1.1 layout the views took about 18
minutes at two threads and ``make check-views`` passed 9 of 9, with
``pin_order.csv`` equal to the committed ``doc/pin_order.csv``
(``runs/release11_run.rst``, Views). The ports, the pin order and the
register map are release 1.0's.

Open items, misses and checks not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` holds one row, a project's own (the sign-off does not
judge it): the starting utilization. Every item of release 1.0's list below
stands for release 1.1 as well, except that the thin hold margin at the
SRAM inputs is now +6.6 ps at a scan path, and the mutant survivors, the
bench's gaps and the own checks' limits are unchanged. Release 1.1's own
items:

- Starting utilization 53.4% against the specification's 52%, in release
  1.0's outline, which the limits keep. The registers behind the unit gates
  get multiplexers in place of gates of their own, about 6,000 cells, so
  that the tree stays within its insertion and skew limits. Gating them
  from the core clock with their unit's enable ANDed in, which would save
  the multiplexers, was not tried. ``signoff/pending``,
  ``scripts/floorplan_misses.txt``, ``runs/power_recovery.rst``.
- Hold buffers behind the ``ft_in`` and ``orx_data`` ports, whose minimum
  input delay of 0 is counted against the propagated clock: 1,048 and 829
  of the clock-tree step's buffers in the chain-order trial on release
  1.0's placement (``runs/scan_order.rst``). That budget is a constraint
  question and was not changed; the count in the release layout was not
  taken.
- The slew stage only swaps threshold voltages. If a net over a limit ever
  needs a buffer after the second route, the stage stops the flow and does
  not mend it.
- The ECO's hold sessions charge 25 ps of setup a buffer; a buffer on a long
  net can cost more (``runs/gated_full_run.rst``, Cause).
- Release 1.0's power was split by class from its release run, but not by
  unit from its own layout, since that needs its full route again;
  ``runs/power_recovery.rst`` compares by class.
- Narrowband power is summed from the window check's instance table, since
  that check fails its ``clk_orx`` period item, as in release 1.0, and then
  gives no figure.
- The release run's layout was built in starts across commits, each stage
  kept or run again by the content of its inputs, not in one run from an
  empty build folder. A rebuild from an empty build folder at the same
  files gave a byte-equal final database, DEF and netlist, but was not
  signed off itself (``runs/release11_run.rst``, Rebuild from an empty
  build folder).

Release 1.0
-----------

The rest of this file is release 1.0's notes as released, with their
headings one level down; where they name the figures of ``README.md``, its
table's release 1.0 column holds them now.

Release 1.0 is commit 91c01ab. ``make release`` (``make signoff`` with
``signoff run signoff/typhoon_dpd.toml --release``) on a fresh clone with an
empty build folder ended in ``SIGNOFF PASS`` under the release bars, with
nothing open, and every own check passed (``runs/release_run.rst``). The run
took two starts in one build folder, keyed to the content of each stage's
inputs: the layout was built from the files of 26f6638, and the sign-off and
own checks read 91c01ab, whose changes after 26f6638 touch no file that a
flow stage reads. The figures in ``README.md`` are this run's; each that the
third closure run also gives is equal to it.

The commits after 91c01ab add unit benches and a proof (``tests/unit/control``,
``tests/unit/solver``), the ``make mode-activity`` count, two configurations
that run the power check over one window of the ``rate_switch`` run
(``signoff/power_*.toml``), ``runs/signoff.csv`` renewed from the release
layout, and documents. They change no file that the flow reads. Of the files
that ``signoff/typhoon_dpd.toml`` reads, only ``runs/signoff.csv`` changed,
and it now holds the release layout's figures.

These notes give what the release carries, how to build it and its views,
and every item that the documents list as a miss, a weakness or a check that
was not run.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one flat level ``typhoon_dpd`` with seven SRAM macros
     - ``rtl/``, macro models and views in ``macros/``
   * - reference model and top-level bench
     - ``model/``, ``tb/``, unit benches and proofs in ``tests/``
   * - constraints of the wideband, narrowband and shift modes
     - ``constraints/``
   * - flow on OpenROAD-flow-scripts for the ASAP7 platform
     - ``flow/``, ``Makefile``
   * - own checks and view scripts
     - ``scripts/``, ``doc/own_checks.rst``
   * - sign-off configuration, locked limits and the figure record
     - ``signoff/``, ``runs/signoff.csv``
   * - documents
     - ``doc/`` (specification, interface, implementation, integration,
       testbench, own checks), ``runs/`` (run records)

Building the release and its views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing built is committed. From a clean checkout, on a machine with the
tools that ``README.md`` lists and about 48 GB of memory:

.. code-block:: sh

   make release        # flow to GDS, signoff run --release, own checks
   make views          # hand-off views from the final routed database
   make check-views    # reads the views back against that database

``make signoff`` is the same as ``make release`` without the release bars.
``runs/release_run.rst`` gives the stage times of the first start.
``make views`` takes
about 22 minutes at two threads and writes into ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``typhoon_dpd.gds`` (the SRAM macros are empty in it: the kit's macro
       GDS is empty)
   * - routed netlist without and with the physical-only cells
     - ``typhoon_dpd.v``, ``typhoon_dpd_physical.v``
   * - abstract LEF, pins, one obstruction a layer, supply pins on M9
     - ``typhoon_dpd.lef``
   * - timing models, wideband, narrowband and shift at the slow and fast
       corners, one OpenROAD session each
     - ``typhoon_dpd_MODE_CORNER.lib``
   * - parasitics at the slow and fast corners
     - ``typhoon_dpd_slow.spef``, ``typhoon_dpd_fast.spef`` (the kit has one
       set of extraction rules, so both hold the same nominal RC)
   * - mode constraints for chain integration
     - ``typhoon_dpd_wideband.sdc``, ``typhoon_dpd_narrowband.sdc``,
       ``typhoon_dpd_shift.sdc``
   * - pin order
     - ``pin_order.csv``, committed as ``doc/pin_order.csv`` by
       ``make pin-order``

``doc/own_checks.rst`` (Hand-off views) says how each view is written and
what ``make check-views`` compares. ``doc/integration.rst`` says how the
views serve chain integration.

On the release run's final database the views were built in 29 minutes
(beside the sign-off and a CI run) and ``make check-views`` passed 9 of 9;
its pin table equals the committed ``doc/pin_order.csv``
(``runs/release_run.rst``, Views). The second and third closure runs' views
had passed 9 of 9 as well (``doc/own_checks.rst``, Hand-off view results).

Open items, misses and checks not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. Its last row, for the early run of
``make ci``, went when that run moved from the global placement to the
detailed placement with the scan chains stitched, where the two ``scan_in``
bounds of ``constraints/rate_mode.tcl`` match a path. (The early run's help
says that it does not judge whether exceptions match a path while the chains
are unstitched; on the unstitched global placement it did judge them and
failed the item.) The items below are the ones that the documents list as misses,
weaknesses or checks that were not run, each with its reason and where it
is described.

Function and bench
^^^^^^^^^^^^^^^^^^

- The top-level bench does not check: the internal core-clock phases across
  a switch or reset (left to the clock checks), FIFO overflow (the bench can
  only stall ``clk_orx``), ``rst_n`` during a capture or a reduction, a rate
  request while a switch is running, a swap while ``FORCE_BYPASS`` is set,
  counter saturation at 0xFFFF, the Gram memory after a solve (the solver
  works on it in place), the core cycles of a register access (hidden behind
  the ``pclk`` synchronizer) and a request left over from a core reset (the
  bridge drops it). Six internal details cannot reach a port.
  ``doc/testbench.rst``, Not covered.
- Review cases DR-4 and DR-12 to DR-15 have no bench case, since they concern
  timing, placement and sign-off figures. ``doc/testbench.rst``, Design
  review cases.
- The frequency-domain filter bank of the reference paper is not built; the
  specification leaves it out of scope. ``doc/specification.rst``.

Mutants
^^^^^^^

The sign-off's mutant check passes with five survivors
(``doc/testbench.rst``, Surviving mutants):

- four are proved to change no output (Yosys proofs in ``tests/unit``), and
  have no test, since no test can tell them apart. The ``recip_sqrt`` proof
  takes each register as a wire, a premise that was read from the RTL and is
  not checked by a tool, and it covers the correlator's instance only;
- ``core_handshake.sv:42`` (``armed`` inverted) survives the top-level
  bench: it moves the core cycle in which a register write lands, which the
  specification leaves open and that bench does not pin. The unit bench
  ``tests/unit/control/core_handshake_tb.sv`` catches it; the sign-off's
  mutant check does not run unit benches;
- listed miss ``leftover_request`` (``tests/unit/control/listed_misses.txt``):
  ``core_handshake`` alone performs a request left high across its reset,
  against its header comment, since the synchronizer's reset arms it. The
  RTL is unchanged; in the block the bridge drops the request while the core
  is in reset;
- ``solver.sv:1078`` (``issued_job``) is one of the four. Its proof
  (``tests/unit/solver/issued_job_idle.sh``) cuts the solver's data
  registers to free values and covers the solver from its own ports. It was
  added after the release run, which therefore listed the mutant as not
  proved.

Own checks
^^^^^^^^^^

- The four-state check runs on the final netlist without delays.
  ``doc/own_checks.rst``, Four-state power-up.
- The scan-shift check simulates the shift only, without cell delays:
  capture, the reset in test mode and the timing of the scan paths are not
  simulated, and no ATPG or fault coverage figure exists.
  ``doc/own_checks.rst``, Scan shift results.
- The rate-switch clock check with routed delays carries delays only on the
  clock mux, its PLL-pin registers and their input cones; the tree below the
  OR3, the core and the macros run without delays, since Icarus had not
  annotated the whole netlist after 15 minutes. The minimum-pulse-width check
  sees each mode's steady clock only. None of the three clock checks covers a
  PLL clock's own duty-cycle error. ``doc/own_checks.rst``, Clock phases
  with delays and pulse width.
- The bad-input runs of the scan-shift, view and delayed-clock checks were
  made on earlier databases, not on the release layout.
  ``doc/own_checks.rst``.

Timing
^^^^^^

- The specification's 500 ps is read after real cells as: no phase at a
  switch is shorter than the steady clock's. The steady low pulse at the
  register pins is 465.7 ps on ``clk_wb`` at the slow corner (release run),
  and static timing judges it
  against the cells' limits. ``doc/own_checks.rst``, The 500 ps after real
  cells.
- Hold is met with a thin margin at the SRAM inputs (+2.5 ps at the Gram
  memory's write data in the release run, as in the third closure run),
  against the ECO's 12 ps:
  the second route and the extraction took up to 9.5 ps of the ECO's view.
  ``runs/third_closure_run.rst``, Hold.
- Crosstalk is not analysed: the sign-off does not analyse it.
  ``doc/implementation.rst``, Routing.
- The SRAM macros have a typical timing view only and are timed with derates
  of 0.90 and 1.10; the kit ships one set of extraction rules.
  ``doc/implementation.rst``, Placement and timing setup.
- The shift-mode tester budgets are the project's own (0 to 5 ns on every
  port group), since the specification leaves them open.
  ``signoff/typhoon_dpd.toml``.

Power
^^^^^

- Narrowband power, 66.9 mW, was measured after the release by the
  sign-off's ``power`` check on the release layout over the narrowband part
  of the ``rate_switch`` run (``signoff/power_narrowband.toml``). The check
  failed one item: it reads the ``clk_orx`` period over the whole run, which
  starts in wideband, and not over the window, where the annotated activity
  has ``clk_orx`` at the narrowband period. ``runs/mode_power.rst``.
- The static IR drop uses the specification's macro powers (2.0, 1.2 and
  0.8 mW) in place of a macro power model. ``doc/implementation.rst``, Power
  grid.

Layout and sign-off
^^^^^^^^^^^^^^^^^^^

- In the release run ``lock``, ``frozen``, ``antenna``, ``rebuilt``,
  ``levels`` and ``faults`` had nothing to judge (N/A); the sign-off's reason
  for each is in ``runs/release_run.rst``, Sign-off. For ``lock`` the run's
  checkout lay outside the project's folder, so there was no locked copy to
  compare; ``signoff run --only lock`` in the repository compares it.
- ``runs/signoff.csv`` was renewed from the release layout after the
  release, by a ``--record`` run on its build folder that ended in
  ``SIGNOFF PASS`` (``runs/release_run.rst``, Record). The release run's own
  ``record`` check compared against the older file and found all 19 figures
  within 2% of it.
- The SRAM macros are empty in the GDS, so the sign-off's DRC and LVS see
  their outlines and pins only.
- The flow's own LVS target is not used; the sign-off's ``lvs`` check is the
  design's LVS.
- The sign-off's ``sdc`` check notes that the flow SDC
  (``constraints/typhoon_dpd.sdc``) is not one of the sign-off modes. It is
  the implementation SDC, which puts both PLL legs and the scan leg in one
  file with ``scan_en`` and ``test_mode`` free so that repair sees every
  mode; the sign-off judges the three mode files.
- The synthesized cell count (README, cell row) is 2.6 times the
  specification's estimate of 50,000; no logic was cut for it.

Scan
^^^^

- The reset synchronizers and the clock-mux leg chains are not scanned: their
  flops have asynchronous pins and the kit's scan flop has none.
- The chains stay within one clock tree each, so the longest has about 1,210
  flops where an even spread would give 1,139 (6% fewer shift cycles); an
  even spread would need lockup latches, which the flow does not place.
  ``doc/implementation.rst``, Scan flip-flops.
