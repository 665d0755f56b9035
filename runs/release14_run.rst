Release 1.4 run
===============

Release 1.4 mends a fault in the layout rules that the sign-off's DRC deck
did not show: release 1.3's clock trunk ran on M6 and M7 at 64 nm, an even
multiple of the layers' 32 nm minimum width, which M6.W.3 and M7.W.3 of the
design rule manual forbid; one such M7 segment lay at (92.816, 117.168) um.
It also measures, with a check of its own on the whole die, the line-end
gaps that the deck misses, and draws the supply grid's M3 pads so that the
M3 tip spacing holds at them. The RTL, the constraints and the tests of
release 1.3 are unchanged; every stage from the floorplan on was run again.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 0f4394b
     - the trunk rule keeps double spacing on M6 and M7 at the layers'
       minimum width of 32 nm, in place of 64 nm (``flow/global_route_pre.tcl``)
   * - 2e362b5
     - ``scripts/line_end_gaps.py`` and ``make check-line-ends``, run by
       ``make signoff``; ``tests/unit/line_ends`` with twelve generated
       layouts; four ``tool:`` rows in ``signoff/pending``
   * - d57e11f
     - ``flow/power_grid_pads.tcl`` (``POST_PDN_TCL``) draws the M3 pad of
       each M2 to M5 via stack 38 nm high (25,382 pads)

Build
-----

A fresh build folder, on d57e11f, at 8 threads (``NUM_CORES`` and
``ROUTE_CORES``), with a CI dry run (4 cores) beside it until 15:00 UTC.
Synthesis ran on 0f4394b, whose synthesis inputs equal d57e11f's; the
floorplan's first start, on 2e362b5, was stopped after its placement had
begun, to take the pad step, and the floorplan and every later stage ran
again on d57e11f.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Note
   * - synthesis
     - 16 min (13:31 to 13:47 UTC)
     - 137,874 cells as in release 1.3
   * - floorplan, placement
     - 13 min
     - the pad step: ``FLW-0851 M3 pads 38 nm high drawn over 25382
       supply via stacks``, 16 s
   * - scan stitching, clock tree and repair
     - 17 min
     -
   * - global routing and repair
     - 13.5 min
     - no overflow; the trunk rule on 2 nets (``core_clk``,
       ``core_clock_root_net``)
   * - detailed routing, fill cells
     - 74 min, peak 43.0 GB
     - 0 violations, 682,336 um of wire
   * - ECO: clock slew, setup, functional and shift-mode hold sessions
     - 26 min
     - routed setup +22.1 ps and hold +3.7 ps before it;
       ``leaf_balance_514279`` from ``BUFx4f`` to ``BUFx6f`` (84.8 ps at
       the slow corner), as in release 1.3; 158 functional hold buffers at
       148 pins and 215 shift-mode ones at 212 pins
   * - ECO: second route
     - 88 min
     - 0 violations, 682,486 um of wire
   * - slew stage and shift-mode check
     - 5 min
     - 0 pins over a slew or capacitance limit, 0 cells swapped;
       shift-mode hold +3.9 ps on the second route
   * - final stage (fill, report, GDS)
     - 8 min
     - ended 18:03 UTC

Line-end gaps on the first route
--------------------------------

The first route (``5_3_fillcell.odb``) was streamed to GDS in a scratch
folder by the flow's own KLayout script, as the final stage streams it,
and ``scripts/line_end_gaps.py`` read it in 68 s:

* no M4 to M7 width of an even multiple of the minimum width, so the trunk
  rule left no such wire;
* no M2 or M3 tip-spacing marker (S.2 to S.5), so the 38 nm pads left no
  gap like those on the stock gcd design;
* M4.S.3: 52 markers, 29 at 15 nm, 20 at 21 nm and 3 at 28 nm; none on
  M5, M6 or M7.

Every M4 marker lies at an end of the M4 pad of a supply via stack (104 by
24 nm, under an M5 strap, on the rail) and the end of a routed M4 wire
beside it, 42 nm away across the routing direction. The pads sit on the
rails, off the M4 tracks, and the router's end-of-line rule for M4 does not
reach 42 nm across. With the limit raised to 100 nm in a scratch copy, the
smallest gaps on the other layers were 40 nm on M5 (25 pairs), 50 nm on M6
and 74 nm on M7: the router keeps 40 nm there.

Line-end gaps on the final layout
---------------------------------

``scripts/line_end_gaps.py`` on ``6_final.gds`` (the same script that
``make check-line-ends`` runs):

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Smallest gap
   * - ``width/M4`` to ``width/M7`` (W.3 on the whole die)
     - 0
     -
   * - ``M2.S.2`` to ``M2.S.5``, ``M3.S.2`` to ``M3.S.5``
     - 0
     -
   * - ``M4.S.3``
     - 63: 34 at 15 nm, 26 at 21 nm, 3 at 28 nm
     - 15 nm against at least 40 nm
   * - ``M5.S.3``, ``M6.S.3``, ``M7.S.3``
     - 0
     -

Each of the 63 markers touches a 104 by 24 nm M4 pad of a supply via
stack (counted on the GDS: 63 of 63), at the pad's end, with the end of a
routed M4 wire 42 nm away across the routing direction. The check fails on
them, so ``make check-line-ends`` fails and ``make signoff`` reports it
among its steps. They are a listed miss of this release: mending them
needs the pads' ends, or the routed ends beside them, 40 nm apart along
M4, which the router's M4 end-of-line rule (``ENDOFLINE 0.025 WITHIN
0.04``) does not ask for 42 nm across; an M4 keep-out around the pad ends
ahead of routing, or pads that end where no routed end can come within
40 nm, would take a new route, and neither was tried.

Sign-off
--------

``make release`` on d57e11f (the documents of this record set aside, so
the tree was d57e11f's) ran from 18:04 to 19:09 UTC, beside ``signoff run
--only drc --seed 6`` and then the two ``rate_switch`` power windows at low
priority. Its verdict::

    SIGNOFF PASS typhoon_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_latency_cycles=76 bench_samples_per_cycle=1 bench_reduce_cycles=58910 bench_solve_cycles=16306 synth_cells=1.3787e+05 die_area_um2=43083 core_area_um2=41273 cell_area_um2=20327 wire_length_um=6.8249e+05 power_mw=68.273 period_ns=1 setup_slack_ns=0.023848 hold_slack_ns=0.003871 timed_endpoints=1.1232e+05 exceptions=16 excepted_endpoints=656 max_delays_ns=12.356

``make release`` then ended with ``make signoff: failed: [make
check-line-ends]``, the listed miss above; every other own step passed.

* setup +23.8 ps (wideband, slow corner, ``u_orx_fifo.read_pointer[1]``
  to ``u_orx_fifo.sample_i[5]``); hold +3.9 ps at the fast corner in every
  mode, ``u_correlator.u_basis.g_align[1].delay_q[7][15]`` to the SI of
  ``delay_q[7][13]``; shift-mode hold +30.1 ps at the slow and +13.9 ps at
  the typical corner;
* clock slew 54.0 ps at the typical corner (``cfr0_i[7]``), 0 of 18,267
  clock pins over 60 ps; data slew at most 298 ps, load at most 11.24 fF;
* power 68.27 mW (21.86 mW in the macros, 8.90 mW of clock power); IR drop
  0.88% on VDD and 1.11% (7.75 mV) on VSS;
* ``drc`` 3 of 3 on 92 of 456 windows, 39,142 stock markers in 17 rules
  (release 1.3: 39,097 in 17); ``routing`` 5 of 5 (3,910 s, the longest);
  ``lvs`` 7 of 7;
* ``record`` 19 of 19 within 2% of release 1.3's ``runs/signoff.csv``,
  which was not renewed.

``signoff run --only drc --seed 6 --out build/signoff_drc6``: ``drc`` 3 of
3, 0 markers beyond the stock class, 42,816 stock markers in 19 rules on
those windows, which cover the place of release 1.3's M7.W.3 marker. The
four ``tool:`` rows printed their notes that nothing fails under them.

Own checks
----------

* scan shift on the final netlist, four-state power-up on RTL and final
  netlist, rate-switch clock phases on RTL and final netlist: passed;
* clock phases with routed delays: 11,126 phases at the slow corner, none
  under 0.510 / 0.488 ns, and 11,131 at the fast corner, none under 0.505 /
  0.493 ns; minimum pulse width passed in both modes at both corners;
* clock report: insertion 325.6 ps from ``clk_wb`` and 326.7 ps from
  ``clk_nb``, core skew 59.9 ps, port registers within 16.3 ps of their
  mean;
* SLVT share 9,246 of 142,095 standard cells, 6.51%;
* floorplan check passed;
* ``make check-line-ends``: failed, 63 M4.S.3 markers (above).

``signoff run signoff/power_wideband_segment.toml --only power`` read
54.72 mW, and ``signoff/power_narrowband.toml`` 42.79 mW with its
``clk_orx`` period item failing as in every release. ``make views`` was
not run.

A dry run of ``.ci/run`` on a fresh clone of d57e11f, with an empty home
folder and 4 cores, passed (exit 0) from 14:00 to 15:00 UTC beside the
build.

