Second closure run
==================

The second closure run takes the closure run's misses (``runs/closure_run.rst``)
and fixes each at its cause, in one ``make signoff`` from a clean checkout of
commit 8dc8811 with an empty build folder. The ECO stage ran with
``flow/eco.tcl`` of commit 2c7cdea, which was merged into that checkout
while detailed routing ran and before the ECO stage started. Nothing ahead of
the ECO changed.

Fixes
-----

``scan_out`` port buffers
  ``flow/scan_stitch.tcl`` puts a ``BUFx4_ASAP7_75t_R`` (dont_touch) after
  each chain's AND2, so every ``scan_out`` port meets a buffer.

ECO estimates
  The closure run's ECO judged the nets that it buffered with wire-load
  models (EST-0027), because the global routes that it loaded carried no
  parasitic estimate, and four pins on those nets broke the slew limit once
  the block was routed again. ``flow/eco.tcl`` now calls
  ``estimate_parasitics -global_routing`` before it reads the extracted SPEF,
  so unchanged nets keep their extracted wires and every net that the repair
  adds or changes is estimated from its incremental global route.

ECO hold margin
  The closure run repaired hold to 5 ps and sign-off read one scan path
  5.6 ps slower after the second route. The margin is now 12 ps.

Single-pin hold buffers
  A trial of the new ECO on the closure run's routed database (4 threads, the
  same database that the closure run's ECO read) stopped hold repair at
  +4.9 ps on one SI pin with RSZ-0064. Each endpoint still under the margin,
  with at least 60 ps of setup slack, now gets a ``BUFx2_ASAP7_75t_R`` in front
  of its own pin. The first version crashed in ``Path::vertex`` because it
  kept the path objects across insertions, and a version with three rounds
  stacked buffers on the same paths until setup fell by 25 ps, so the stage
  takes the pin names first and runs once.

``scan_out`` bounds
  The two bounds on ``scan_out`` in ``constraints/rate_mode.tcl`` matched no
  path once ``test_mode`` closed each chain's gate, and are gone.

Run
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 137,508 cells in Yosys's count (137,501 in sign-off's), 21,421.0 um2 with the macros
   * - floorplan
     - die 186.134 x 231.588 um (43,106 um2), same core as the closure run
       (181.764 x 227.07 um), starting utilization 52.06%
   * - scan stitching
     - 16 chains: 12 of 1,210 and 2 of 1,209 flops on ``core_clk``, 1,114 on
       ``orx_clk_muxed``, 168 on ``pclk_muxed``
   * - clock tree and repair
     - 7,175 hold buffers; setup +19.8 ps, hold +9.8 ps (placement
       parasitics, both corners, both PLL legs)
   * - global routing and repair
     - no overflow; 548 more hold buffers
   * - detailed routing
     - 0 violations, 72 minutes at 8 threads, peak 43.0 GB
   * - ECO, extracted
     - before: setup +28.5 ps, hold -3.5 ps, no slew miss; repair: 2 buffers
       for slew (on global-route estimates), 70 hold buffers, hold to
       +12.0 ps, no endpoint left for a single-pin buffer; 1,161 cells added,
       resized or moved; the block routed again with 0 violations in
       58 minutes

From synthesis to ``6_final.odb`` the run took 4 hours 8 minutes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Closure run
     - Second closure run
   * - setup, worst
     - +14.2 ps
     - +18.9 ps, ``reg_addr[2]`` to ``cfr1_window[219]``, wideband, slow corner
   * - hold, worst
     - -0.6 ps at one scan path in the feedback FIFO, fast corner
     - -1.3 ps at 4 scan paths in the feedback FIFO (3.7 ps in all), fast
       corner, every mode
   * - slew (limit 320 ps)
     - 417 ps at 4 pins on nets that the ECO buffered
     - pass
   * - port buffers
     - the 16 ``scan_out`` ports unbuffered
     - pass
   * - grid
     - pass
     - 32 supply pins of the 16 ``scan_out`` buffers on no net
   * - static IR drop
     - 1.47% VDD, 1.54% VSS
     - not computed (the same 16 buffers); 1.48% VDD, 1.55% VSS with their
       pins connected in a copy of the database
   * - ``rtl`` register pairing
     - 22 registers
     - 22 registers; 0 against the RTL of c9e1305
   * - ``exceptions``
     - two ``scan_out`` bounds match no path
     - pass, with the bounds gone; ``constrained`` passed 26 of 26

Everything else passed, among them ``routing`` (5 of 5, the longest check at
76 minutes), ``drc`` (3 of 3), ``lvs`` (7 of 7), ``clocks`` (27 of 27),
``crossings``, ``gatesim``, ``equiv``, ``mutants``, ``macros`` and ``power``
(93.9 mW). The verdict was ``SIGNOFF FAIL``. The run's pending file was the
one committed before it, so the rows for slew, port buffers and the
functional exceptions also failed, as rows that nothing fails under any
more. ``record`` failed because ``runs/signoff.csv`` still held the first
full pass's figures (hold -38.7 ps, 18 exceptions). It was renewed from this
layout afterwards with ``signoff run --record --only
size,exceptions,slack,power,parasitics,bench``. The die area goal failed
(see Outline).

The own checks ran on the same layout, in parallel after the sign-off and not
through the ``make signoff`` loop, which was stopped so that two scan-shift
simulations would not share one folder. All passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - 16 chains, 18,220 flops, 1,310 bits compared a chain, no mismatch or
       unknown (1,369 s of simulation)
   * - four-state, RTL and final netlist
     - pass
   * - clock phases, RTL and final netlist
     - pass, shortest phase 0.500 ns
   * - clock phases with routed delays, both corners
     - pass: 11,129 phases at the slow corner and 11,131 at the fast, none
       under the steady wideband clock's high and low phases (0.515 and
       0.483 ns slow, 0.508 and 0.490 ns fast)
   * - minimum pulse width at the register pins
     - pass in both rate modes at both corners; shortest low pulse 466.8 ps
       on ``clk_wb`` at the slow corner
   * - clock report
     - insertion 323.2 ps from ``clk_wb`` and 324.3 ps from ``clk_nb``, core
       skew 65.2 ps, port registers within 29.6 ps of their mean
   * - SLVT share
     - 4.74% of 145,796 standard cells
   * - floorplan check (the version of the run's commit)
     - pass

Hold behind the FIFO clock gates
--------------------------------

The four misses are scan paths from ``u_orx_fifo.orx_word`` into FIFO words
whose clock comes through a clock gate. The ECO read the worst of them at
+12.0 ps or more. On the final database with the final SPEF, the flow's
timer (the constraints of global routing, both corners loaded) reads the
worst at +15.4 ps, and with sign-off's own SPEF the same. Sign-off reads
-1.3 ps. The launch clocks agree within 4 ps. At the capture side the clock
gate ``_245590_`` (``ICGx1_ASAP7_75t_L``) takes 17.5 ps from CLK to GCLK in
the flow's timer and 37.3 ps in sign-off's, with input slews of 107 ps and
128 ps, so the capture clock arrives 18 ps later at sign-off. ``scripts/macro_slack.tcl``, which
loads one corner a session, reads the design's worst hold at -1.3 ps as
sign-off does, on the same database with the views' SPEF. The flow's
sessions (tree, global routing, ECO) load the slow and the fast corner
together, and with both loaded the gate's arc at the fast corner comes out
20 ps short. The ECO's hold repair therefore needs a session with the fast
corner alone, which is the next change to the flow.

Supply pins of the port buffers
-------------------------------

The new ``scan_out`` buffers are dont_touch, so that setup repair cannot
remove them, and ``global_connect`` leaves dont_touch instances alone. Their
VDD and VSS pins stayed on no net in the database, although the pins sit on
the rails and LVS (7 of 7) passed on the GDS. ``flow/scan_stitch.tcl`` now
connects them before it sets dont_touch. In a copy of the run's final
database with those 32 pins connected (the connection refuses a dont_touch
instance, so the flag was cleared around it), ``signoff run --only grid``
passed 7 of 7 and ``--only power,ir`` passed with 1.48% on VDD and 1.55% on
VSS, worst at gain table 3.

Outline
-------

The die was still derived from 52% utilization. The synthesis of 8dc8811 is
12 um2 larger than the closure run's, and ORFS kept the same core but made
the die 0.05 um wider and 0.06 um taller, 43,106 um2 against the goal of at
most 43,100 um2. ``flow/config.mk`` now gives ``DIE_AREA`` and ``CORE_AREA``
at the closure run's outline, and a floorplan of this run's synthesis with
them came out at 186.084 x 231.525 um.

Register pairing
----------------

The 22 solver-lane registers that differ (``sum[71:66]``, ``carry[71:67]`` of
each lane) take the solver multiplier's top product bits, which are constant.
Synthesis replaces the multiplier's registers for those bits with constants
(``opt_dff`` after ``wreduce``), while in the RTL they start undefined.
Commit c9e1305 ties the bits in the RTL. ``signoff run --only rtl`` with that
RTL against this run's netlist passed every item but the stale pending row.

Macro paths
-----------

``runs/macro_slack.rst`` gives the slack into and out of each SRAM on the
final database (``make macro-slack``, one corner a session, the views'
SPEF). No macro path sets the design's worst slack. The least setup slack at
a macro is 37.7 ps, at the Gram memory's address in wideband, and at the
gain tables 121.9 ps. The least hold slack at a macro input is 5.7 ps (the
transmit capture memory) and at the gain tables 7.2 ps. The channel width
beside the gain-table pairs therefore costs no slack that this run shows.
