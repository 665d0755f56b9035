ECO for release 1.2's two misses
================================

Release 1.2's sign-off missed two limits (``runs/release12_run.rst``): hold
in shift mode at the fast corner (-4.7 ps from ``ft_in[117]``, -1.1 ps from
``scan_in[3]``) and clock slew at the typical corner (61.8 ps against 60 ps
on the 33 registers behind ``leaf_balance_514279``). Both come from the
clock-tree step's leaf balance, and no flow stage timed either. This record
covers the probes on release 1.2's layout that set the ECO's rules, the
flow steps written from them, their runs on bad inputs, and the ECO run on
release 1.2's routed database.

Every probe below read release 1.2's build (the layout of the release 1.2
run, d6de143) in scratch folders, with the kit's Liberty at one corner and
the sign-off's Liberty treatment where noted.

Clock slew: typical against slow corner
---------------------------------------

The 20 balance buffers, each a ``BUFx4f_ASAP7_75t_SL``, read on
``6_final.odb`` with ``6_final.spef`` and the sign-off's resolved wideband
SDC, worst slew at their register clock pins:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Registers
     - TT (ps)
     - SS (ps)
     - TT / SS
   * - ``leaf_balance_514279``
     - 33
     - 61.8
     - 85.4
     - 0.724
   * - ``leaf_balance_1014284``
     - 32
     - 52.2
     - 72.2
     - 0.723
   * - ``leaf_balance_2014294``
     - 32
     - 48.1
     - 65.9
     - 0.730
   * - the other 17
     - 6 to 32
     - 38.2 to 48.9
     - 53.1 to 64.5
     - 0.72 to 0.73

Only ``leaf_balance_514279`` misses the limit, so the flow needs a larger
buffer there and no new balance. At the typical corner a ``BUFx6f`` took
the 48.1 ps leaf to 35.7 ps, a ``BUFx12f`` to 24.9 ps. With the ratio of
0.72 to 0.73, a slow-corner limit of 75 ps stands for about 54 ps at the
typical corner, and it catches the one buffer over the limit and none of
the others.

Shift-mode hold in the flow
---------------------------

A session on the slew stage's database with ``constraints/shift.sdc`` at the
fast corner, reading the kit's Liberty as it stands, found no path from
``ft_in[117]``: the clock gates' ``when : "(ENA) + (!ENA * SE)"`` lines stop
``scan_clk`` at the scan leg's gate. The sign-off's copies of the sequential
libraries have those lines blanked, 40 in each. With such copies and the
wires read before the SDC, a session on ``6_final.odb`` with its SPEF read
-4.7 ps at ``ft_in[117]`` and -1.1 ps at ``scan_in[3]``, the sign-off's
figures.

The order matters. ``load_design`` reads the SDC before any parasitics, and
the shift SDC's port budgets take the register at the mean ``scan_clk``
arrival at that moment. On the database before the second route
(``5_4_eco_hold.odb``), such a session read +8.4 ps at worst, all of it on
output ports, and left every input path alone; with the wires read first
it read +10.7 ps, with input paths among the worst.

The second route moves these paths more than the functional ones. On the
database before it, the path from ``ft_in[117]`` read +13.4 ps; on the
final database -4.7 ps. The clock side was the same within 1.3 ps; the
difference was the last net, from ``place14238`` (a ``BUFx3``) to the
register's D pin: 17.7 fF and 98.5 ps of slew on the first route, 10.8 fF
and 38.1 ps after the second. Hence a margin of 25 ps for paths from the
tester inputs in the shift session, and a check after the second route.

Steps written
-------------

* ``flow/eco_clock_slew.tcl``: each buffer that drives a register clock pin
  over ``ECO_CLOCK_SLEW_LIMIT`` (75 ps at the slow corner) takes the next
  larger buffer of its threshold voltage; called by ``flow/eco.tcl`` on the
  extracted first route before the repair.
* ``flow/shift_mode.tcl``: the libraries' run-time copies and the load with
  the wires ahead of the SDC.
* ``flow/eco_hold.tcl`` with ``ECO_HOLD_MODE=shift``: the hold session again
  in the shift mode, after the functional one and before the second route,
  with paths from the tester inputs held to 25 ps.
* ``flow/eco_shift_check.tcl`` in the slew stage: stops the flow on any
  shift-mode endpoint under 0 ps on the second route.

Trials on release 1.2's databases
---------------------------------

.. list-table::
   :header-rows: 1

   * - Step and input
     - Result
   * - ``repair_clock_slew 75`` on ``6_final.odb`` with its SPEF, both
       corners
     - ``leaf_balance_514279 from BUFx4f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL,
       clock slew 85.4 ps``, then under 75 ps; a second call resized none
   * - the same with a limit of 5 ps (bad input)
     - stopped with FLW-0867 at ``u_capture.u_fb_ram.u_macro_clock.u_icg``
       (an ICGx4), no buffer of the ladder
   * - ``flow/eco_shift_check.tcl`` on ``5_6_eco_slew.odb`` with its SPEF
       (bad input: the layout that missed)
     - stopped with FLW-0872, 2 endpoints under 0 ps, worst -4.7 ps
   * - shift hold session on ``6_final.odb`` with its SPEF
     - before repair -4.7 ps; ``ft_in[117]`` and ``scan_in[3]`` the first
       two of the buffered pins
   * - shift hold session on ``5_4_eco_hold.odb``, 12 ps for every path
     - +10.7 ps before, 9 buffers at 9 pins; ``ft_in[117]`` (+13.4 ps) not
       among them
   * - the same, 25 ps from the tester inputs
     - 243 buffers at 229 pins in two rounds, most on the north feed-through
       inputs and ``input_i``/``input_q``; hold +12.0 ps after, no pin left
       for setup's sake

The first version of the 25 ps search kept the paths of two
``find_timing_paths`` calls in one list and crashed (signal 11): a call
frees the paths of the one before. Each call's paths are now read before the
next call.

ECO run on release 1.2's routed database
----------------------------------------

The run is ``make final`` in release 1.2's build folder, whose stages up to
detailed routing have unchanged inputs and were kept by their content
stamps (``eco inputs changed``), at 8 threads.

* On 84935ef it stopped in ``flow/eco.tcl`` with EST-0104 ("inconsistent
  parasitics state") right after the clock slew step had resized
  ``leaf_balance_514279`` (85.2 ps at the slow corner on the extracted first
  route). The step ran between the global route's estimate and the SPEF read
  over it, and the sizer's ``replace_cell`` re-estimates the net.
* On 00369b3, with a database swap in place of ``replace_cell``, it stopped
  the same way at the next timing update.
* 93d8764 runs the step right after the extraction, where the session holds
  the SPEF alone, as the slew stage does. The step then resized the same
  buffer and the session went on to the global route.

The third start, on 93d8764, ran through the slew stage:

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Figures
   * - ``flow/eco.tcl``
     - 15 min
     - routed setup +14.7 ps, hold +1.3 ps, both corners; ``leaf_balance_514279``
       to ``BUFx6f`` (85.2 ps at the slow corner); after repair setup
       +26.1 ps, hold +12.0 ps; 350 cells added, resized or moved; 1,244
       endpoints in the setup list
   * - ``flow/eco_hold.tcl``, functional
     - 2 min
     - +9.9 ps before, 149 buffers at 143 pins, +12.0 ps after
   * - ``flow/eco_hold.tcl``, shift
     - 3 min
     - +10.7 ps before, 243 buffers at 229 pins in two rounds, +12.0 ps
       after (as on release 1.2's own database above)
   * - ``flow/eco_route.tcl``
     - 73 min (log times); 41.2 GB seen in its second optimization iteration
     - 0 violations, 682,173 um
   * - slew stage
     - 3 min with its extraction (log times)
     - 0 pins over a slew or capacitance limit, 0 swaps; setup +27.9 ps,
       hold +6.3 ps with both corners
   * - ``flow/eco_shift_check.tcl``
     - 2 min (1.5 by log times)
     - shift-mode hold +7.1 ps at the fast corner, worst at the SI of
       ``ft_out[76]``; the Gram's ``wd_in[86]`` at +8.2 ps

So on the second route the flow reads the shift mode at +7.1 ps where
release 1.2 read -4.7 ps. The final stage of this start was ended by the
stop of its session and ran again whole on 28b1e1d; the sign-off of the
layout, release 1.3, is in ``runs/release13_run.rst``.
