Release 1.5 run
===============

Release 1.5 mends the 63 M4 tip gaps that ``make check-line-ends`` found on
release 1.4's layout, each between an end of a supply via stack's M4 pad and
a routed M4 end on a track 42 nm beside it, and so makes ``make release``
pass its own checks. The RTL, the constraints, the top-level bench and its
cases, the floorplan, the placement, the clock tree and the first route are
release 1.4's; the ECO stage and every stage after it ran again.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 6e58fd6
     - ``flow/pad_keepouts.tcl``: an M4 routing blockage 10 nm high along
       each side of a stack's M4 pad that has a track 34 to 47 nm away,
       16 nm longer than the pad at both ends, set by ``flow/eco_route.tcl``
       for the second route and removed after it; the unit case of an
       off-track 104 by 24 nm pad and a routed end 42 nm across and 15 nm
       along in ``tests/unit/line_ends``
   * - 31f3e2f
     - the same step also puts a 7 nm high M3 blockage along both long
       sides of each M3 pad (below, First route with the M4 keep-outs)

Read before the first run
-------------------------

On release 1.4's ``6_final.odb`` the M4 step sets 12,713 blockages at the
25,382 pads in 10 s. Each of the 63 M4.S.3 markers of release 1.4 lies in
a blockage's reach: the routed end is less than 24 nm short of a blockage's
end, less than 40 nm across from it. No other routed M4 end of that layout
lies in such a zone (a scratch KLayout script over all 12,713 blockages), so
the blockages ask the router to move those 63 ends and nothing else it drew.
On the flow's stock gcd design with the grid's M3 pads, the router ended
with 0 violations with the blockages set before global routing, and the
final DEF had no blockage left.

First route with the M4 keep-outs (6e58fd6)
--------------------------------------------

``make release`` on 6e58fd6 ran the ECO stage and every later one again
from 21:15 UTC: the three ECO sessions with their extraction until 21:37
(the same buffers as release 1.4: 158 functional hold buffers at 148 pins,
215 shift-mode ones at 212 pins), the second route until 22:44 with
``FLW-0854 12713 M4 keep-outs on the sides of 25382 supply via pads`` and
0 violations (31,760 after the first iteration, against 31,795 for the
first route without keep-outs), and the slew and final stages until 22:54.

``scripts/line_end_gaps.py`` on its ``6_final.gds``: no width marker, no
M4, M5, M6 or M7 tip gap, and one M3.S.2 marker of 24 nm against 25 nm, at
(51.012, 171.677) um: the tip of a routed M3 wire on a track under an M3
supply pad, 24 nm below the pad's 90 nm long side. The router keeps 18 nm
on M3 from a tip to anything (its minimum spacing, and the spacing of its
end-of-line rule), so nothing in the route held that tip 25 nm away;
release 1.4's route had no tip there by chance. This decided the M3
blockages of 31f3e2f: a 7 nm blockage along each long side of an M3 pad
turns the router's 18 nm into 25 nm from the pad. On this route that tip
was the only routed M3 tip within 18 nm of such a blockage, and the same
step on the flow's gcd design routed with 0 violations.

The sign-off of that layout (``--release``) ran to its end beside the next
run: ``SIGNOFF PASS typhoon_dpd: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, with setup +26.2 ps, hold +4.0 ps,
power 68.28 mW and 682,750 um of wire. Of its own checks, scan shift,
four-state power-up, the clock phases on RTL, netlist and with routed
delays, and the minimum pulse width passed; the rest did not run (below).
It is not the release: the line-end check, run by hand on its GDS, failed
on the M3 marker.

Release build (31f3e2f)
-----------------------

``make release`` on 31f3e2f, at 8 threads (``NUM_CORES`` and
``ROUTE_CORES``), in the build folder of release 1.4 and the run above:
only the ECO stage's inputs had changed, so the ECO stage and every later
one ran again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Note
   * - ECO: extraction, clock slew, setup, functional and shift-mode hold
       sessions
     - 20 min (23:23 to 23:43 UTC)
     - the same figures and buffers as release 1.4: 158 functional hold
       buffers at 148 pins, 215 shift-mode ones at 212 pins
   * - ECO: second route
     - 63 min (to 00:46)
     - ``FLW-0854 12713 M4 keep-outs``, ``FLW-0857 50764 M3 keep-outs``,
       ``FLW-0855 63477 pad keep-outs removed after routing``; 32,948
       violations after the first iteration, 0 at the end; 682,737 um of
       wire, 1,340,953 vias
   * - slew stage and shift-mode check
     - 5 min
     - shift-mode hold +5.7 ps on the second route
   * - final stage (fill, report, GDS)
     - 9 min
     - ended 01:00 UTC

The first run's ``make release`` was still running its own checks when this
run began, and its ``make check-clock-final`` asked for the final stage, whose
ECO inputs had changed: from 23:48 to 00:13 it ran the ECO sessions and
began a second route in the same build folder, beside this run, until it
was stopped. This run's route had read its input at 23:43 and wrote its
output at 00:46, after that; the three session logs that the other run
rewrote carry the same ``FLW`` lines as this run's (compared line by line),
and the ECO sessions' databases that it rewrote are read by no later stage.
The first run's own checks from ``check-clock-final`` on did not run.

Line-end gaps on the release layout
-----------------------------------

``scripts/line_end_gaps.py`` on the release ``6_final.gds``, by hand at
01:05 and again by ``make check-line-ends`` in the release run: no marker
in any of its 16 rules (W.3 on M4 to M7, S.2 to S.5 on M2 and M3, S.3 on M4
to M7) on the whole die. Release 1.4's 63 M4.S.3 gaps and the first run's
M3.S.2 gap are gone.

Sign-off
--------

``make release`` on 31f3e2f (the documents of this record kept in another
work tree, so the tree was 31f3e2f's) ran its sign-off from 01:00 to 02:13
UTC, beside a CI dry run and then the two ``rate_switch`` power windows at
low priority. Its verdict::

    SIGNOFF PASS typhoon_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_latency_cycles=76 bench_samples_per_cycle=1 bench_reduce_cycles=58910 bench_solve_cycles=16306 synth_cells=1.3787e+05 die_area_um2=43083 core_area_um2=41273 cell_area_um2=20327 wire_length_um=6.8274e+05 power_mw=68.276 period_ns=1 setup_slack_ns=0.029248 hold_slack_ns=0.003929 timed_endpoints=1.1232e+05 exceptions=16 excepted_endpoints=656 max_delays_ns=12.356

``make release`` then ended with ``make signoff: every step passed`` and
exit 0.

* setup +29.2 ps (wideband, slow corner, ``u_orx_fifo.read_pointer[1]``
  to ``u_orx_fifo.sample_i[1]``); hold +3.9 ps at the fast corner in every
  mode, ``correlator_gram_wdata[86]`` to the Gram's ``wd_in[86]`` (an
  estimate: the macro has typical-corner timing only); shift-mode hold
  +31.5 ps at the slow and +15.4 ps at the typical corner;
* clock slew 55.8 ps at the typical corner (``cfr0_i[7]``), 0 of 18,267
  clock pins over 60 ps; data slew at most 299 ps, load at most 10.95 fF;
* power 68.28 mW (13.46 mW of the macros by Liberty plus the stated
  8.4 mW, 8.89 mW of clock power, by ``scripts/power_table.py``); IR drop
  0.88% on VDD and 1.11% (7.75 mV) on VSS;
* ``drc`` 3 of 3 on 92 of 456 windows, 39,086 stock markers in 14 rules
  (release 1.4: 39,142 in 17); ``routing`` 5 of 5 (4,229 s, the longest);
  ``lvs`` 7 of 7; the four ``tool:`` rows printed their notes that nothing
  fails under them;
* ``record`` 19 of 19 within 2% of release 1.3's ``runs/signoff.csv``,
  which was not renewed.

Own checks
----------

* scan shift on the final netlist, four-state power-up on RTL and final
  netlist, rate-switch clock phases on RTL and final netlist: passed;
* clock phases with routed delays: 11,128 phases at the slow corner, none
  under 0.510 / 0.488 ns, and 11,131 at the fast corner, none under 0.505 /
  0.493 ns; minimum pulse width passed in both modes at both corners;
* clock report: insertion 327.5 ps from ``clk_wb`` and 328.5 ps from
  ``clk_nb``, core skew 61.7 ps, port registers within 17.0 ps of their
  mean;
* SLVT share 9,246 of 142,095 standard cells, 6.51%;
* ``make check-line-ends``: no marker;
* floorplan check passed.

``signoff run signoff/power_wideband_segment.toml --only power`` read
54.72 mW, and ``signoff/power_narrowband.toml`` 42.79 mW with its
``clk_orx`` period item failing as in every release. ``make views`` and
``signoff run --only drc --seed 6`` were not run on this layout.

A dry run of ``.ci/run`` on a fresh clone of 31f3e2f, with an empty home
folder and 4 cores, passed (exit 0) from 00:58 to 02:00 UTC beside
the release run; its ``tests/unit/line_ends`` passed on 13 generated
layouts, the new pad case among them. Two earlier dry runs on 6e58fd6 did
not finish: the first lost its early sign-off's timing to the memory limit
beside the second route (``openroad exited with -9``; every step before it
had passed), and the second was stopped for the M3 change.
