Third closure run
=================

The third closure run takes the second closure run's misses
(``runs/second_closure_run.rst``) through one ``make signoff`` from a clean
checkout with an empty build folder. It started on commit a6df2d2. The make
was stopped twice at a stage boundary and started again on a newer commit
with the same build folder, so that a stage was rebuilt only when its inputs
changed (the content stamps):

- after placement, on 4a47391, which adds the ECO's hold session. Only the
  ECO stage's inputs changed, so nothing was rebuilt.
- after the clock tree failed (see below), on b1a35a6. Only the clock tree
  stage's inputs changed, so the run went on from placement.

Every stage of the result was therefore built from the files of b1a35a6.

The machine of this run was replaced before its commits landed. They were
made again from the same files, in the same order, and the hashes in this
record are the new ones; the run's build folder and logs went with the
machine, so the figures here are the ones copied from its reports at the time.

Fixes
-----

Outline
  ``flow/config.mk`` fixes the die at 186.084 x 231.525 um (43,083 um2) with
  ``DIE_AREA`` and ``CORE_AREA`` in place of the derived outline, which grew
  to 43,106 um2 in the second closure run. The floorplan came out at that die
  with 51.98% starting utilization.

Supply pins of the ``scan_out`` buffers
  ``flow/scan_stitch.tcl`` connects VDD and VSS of the 16 dont_touch port
  buffers itself, since ``global_connect`` skips dont_touch instances.

Solver multiplier
  The constant top product bits of the solver lanes are tied in the RTL, so
  that every RTL register has a twin in the netlist.

ECO hold with the fast corner alone
  ``flow/eco_hold.tcl`` reads hold again in a session with only the fast
  corner loaded, which reads the clock gates as sign-off does, and puts a
  ``BUFx2_ASAP7_75t_R`` in front of each endpoint pin under 12 ps where the
  slow-corner setup list of ``flow/eco.tcl`` leaves room. On the second
  closure run's repaired database (before its second route) it read hold at
  -3.1 ps where the two-corner session had read +12.0 ps, and ended at
  +11.5 ps with 434 buffers at 430 pins (one output port, ``apb_prdata[21]``,
  stays at 11.5 ps, since a port gets no buffer). It stopped with FLW-0980
  when started with both corners and with FLW-0983 on a setup list whose last
  line was cut off.

Clock tree stop
  The first start stopped in the clock tree step's repair, 13 minutes in,
  with ``RSZ-3009 insert_buffer failed on drvr_pin 'scan_out_gate_15/Y'``
  after ``RSZ-3015 insertBufferBeforeLoads: no loads specified``. Hold repair
  wanted to buffer the net between a ``scan_out`` gate and its port buffer,
  whose only load is the dont_touch buffer. ``flow/scan_stitch.tcl`` now sets
  that net dont_touch too, and the second start went past the same point and
  inserted 7,572 hold buffers without a stop.

Run
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 137,195 cells in Yosys's count, 21,387.0 um2 with the macros, 7 min
   * - floorplan
     - die 186.084 x 231.525 um (43,083 um2), starting utilization 51.98%
   * - scan stitching
     - 16 chains, 18,220 flops: 14 on ``core_clk`` (16,938 flops), 1,114 on
       ``orx_clk_muxed``, 168 on ``pclk_muxed``
   * - clock tree and repair
     - 7,572 hold buffers; setup +11.4 ps, hold +9.9 ps (placement
       parasitics, both corners, both PLL legs); 17 min. The clock report on
       this database read 336.4 / 337.3 ps insertion, 49.8 ps core skew and
       23.8 ps port spread.
   * - global routing and repair
     - no overflow (M2 36.6%, M3 39.9% of resources); 703 more hold buffers;
       18 min
   * - detailed routing
     - 0 violations, 76 min at 8 threads, peak 42.9 GB
   * - ECO, both corners, extracted
     - before: setup +35.3 ps, hold -4.6 ps, no slew miss; repair: 1 slew
       buffer, hold repaired to +12.0 ps with 61 single-pin buffers among
       them; 1,149 cells added, resized or moved; 1,702 endpoints in the
       setup list under 150 ps
   * - ECO, fast corner alone
     - before: hold +6.9 ps; 214 endpoints under 12 ps, each took one
       ``BUFx2``, none was refused for setup; hold +12.0 ps

From synthesis to ``6_final.odb`` the run took 4 hours 40 minutes of wall
time, 13 minutes of it in the clock-tree step that stopped. Detailed routing
and the ECO's second route took 76 minutes each.

Sign-off
--------

``SIGNOFF PASS typhoon_dpd: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`` and ``make signoff: every step passed``.
The run's checkout lay outside the project's folder, so ``lock`` had nothing
to compare; ``signoff run --only lock`` in the repository compares it.

.. list-table::
   :header-rows: 1

   * - Class
     - Second closure run
     - Third closure run
   * - setup, worst
     - +18.9 ps
     - +18.9 ps, ``u_correlator.u_select.first`` to
       ``u_correlator.b_sum[15]``, wideband, slow corner
   * - hold, worst
     - -1.3 ps at 4 FIFO scan paths, fast corner, every mode
     - +2.5 ps at the Gram memory's write data, fast corner, every mode
   * - grid
     - 32 supply pins of the ``scan_out`` buffers on no net
     - 7 of 7
   * - static IR drop
     - not computed
     - 1.47% VDD, 1.54% VSS (10.8 mV), worst at gain table 3
   * - ``rtl`` register pairing
     - 22 registers
     - 7 of 7
   * - die area goal
     - 43,106 um2
     - 43,083 um2
   * - ``record``
     - failed (stale file)
     - 19 of 19 within 2% of ``runs/signoff.csv``

Everything else passed as well: ``routing`` 5 of 5 (65 minutes), ``drc``
3 of 3, ``lvs`` 7 of 7, ``clocks`` 27 of 27, ``electrical`` 19 of 19,
``exceptions`` 3 of 3, ``constrained`` 26 of 26, ``crossings``, ``gatesim``,
``equiv``, ``mutants``, ``macros`` and ``power`` (94.0 mW). The whole
``signoff run`` took 69 minutes.

The own checks ran beside it in the same ``make signoff``, and all passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - 16 chains, 18,220 flops, no mismatch (1,368 s of simulation)
   * - four-state, RTL and final netlist
     - pass
   * - clock phases, RTL and final netlist
     - pass, shortest phase 0.500 ns, 9 switches each way
   * - clock phases with routed delays, both corners
     - pass: 10,840 phases at the slow corner and 10,843 at the fast, none
       under the steady wideband clock's (0.516 / 0.484 ns slow,
       0.509 / 0.491 ns fast)
   * - minimum pulse width at the register pins
     - pass in both rate modes at both corners; shortest low pulse 465.7 ps
       on ``clk_wb`` at the slow corner
   * - clock report
     - insertion 327.0 ps from ``clk_wb`` and 328.1 ps from ``clk_nb``, core
       skew 59.7 ps, port registers within 23.7 ps of their mean
   * - SLVT share
     - 4.80%
   * - floorplan check
     - pass

The hand-off views were built from the final database (``make views``,
22 minutes) and ``make check-views`` passed 9 of 9. ``doc/pin_order.csv``
is this layout's: the north pins moved 0.063 um down with the die's new
height.

Hold
----

The fast-corner session read the design at +6.9 ps after the two-corner
repair, where that repair's own view was +12.0 ps, and it buffered 214
endpoint pins. Sign-off read the worst hold at +2.5 ps, at the Gram memory's
write data (``correlator_gram_wdata[84]`` to ``u_gram.u_macro``) at the fast
corner in every mode. The FIFO scan paths that failed before are no longer
among the worst. ``make macro-slack`` (one corner a session, the views'
SPEF) reads the same +2.5 ps. The macro paths now set the worst hold of the
design: the Gram memory's inputs at 2.5 ps and the transmit capture memory's
at 3.2 ps. The gain tables keep at least 147.3 ps of setup and 5.0 ps of
hold (``runs/macro_slack.rst``), so they set neither worst slack.

The hold session left every endpoint pin at 12 ps or more in its own view,
the Gram memory's inputs among them, and after the second route sign-off
read 2.5 ps there, so the route and the extraction took up to 9.5 ps of the
margin. The hold is met, but with less to spare than the ECO's margin
suggests.

Not done
--------

``runs/signoff.csv`` still holds the second closure run's figures, renewed
by ``--record`` on that layout. This run's ``record`` check found all 19
within 2% of them, and the file was not renewed from this layout, since a
``--record`` run takes about an hour. No ``signoff run --release`` has been
run.
