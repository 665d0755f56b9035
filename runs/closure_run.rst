Closure run
===========

The closure run takes the first full pass's misses (``runs/first_full_pass.rst``)
and fixes each at its cause before one run from synthesis to GDS. A trial on
the same flow, stopped after global routing, came first and is recorded here
too, because it decided three of the fixes.

Trial to global routing
-----------------------

The trial synthesized the RTL of commit ca7c005 with the new synthesis script
(arrays mapped to flops before coarse synthesis, FSM encodings kept) and took
it through placement, the tree and global routing with the first versions of
the fixes below.

- Synthesis gave 137,555 cells and 21,408 um2 with the macros. The floorplan
  came out at 186.08 x 231.52 um (43,080 um2, limit 43,100).
- After the tree, repair left 19 setup misses of up to -443.7 ps, 16 of them at
  ``scan_out``. The path ran from ``test_mode``, which had the 5,000 ps tester
  budget, through the new AND2 at each chain's end to the tester's strobe at
  5,000 ps. ``test_mode`` is static, so it now has a 1,000 ps budget.
- The clock report on the tree read 314.2 ps of core skew for ``clk_nb``,
  against 49.8 ps for ``clk_wb``. The earliest "core" register was the
  narrowband leg's synchronizer, now behind the pin buffer, which the report
  had found only on the pin net itself. ``scripts/clock_report.tcl`` now
  follows the pin buffer.
- Global routing ended with no overflow, with the trunk rule on three nets.

Run
---

The closure run synthesized the RTL of commit 1bbb663 (the compressor moved
into one module) and took it through the flow of commit 4cdf791 with 8 threads,
the final stage at 10. Three later commits change the RTL without changing
its function (b6b8998 drops registers that synthesis removed as constant or
unread, 5bcd993 moves the last two compressor copies into the module). The
ECO ran with the scripts of commit b1922fd, which split its route into a session
of its own and keep the constraints of global routing. The layout is
therefore of the RTL of 1bbb663.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 137,277 cells, 21,409.3 um2 with the macros
   * - floorplan
     - die 186.084 x 231.525 um (43,083 um2), starting utilization 52.03%
   * - scan stitching
     - 16 chains: 12 of 1,210 and 2 of 1,209 flops on ``core_clk``, 1,114 on
       ``orx_clk_muxed``, 168 on ``pclk_muxed``
   * - clock tree and repair
     - 7,244 hold buffers; setup +13.6 ps, hold +5.7 ps (placement
       parasitics, both corners, both PLL legs)
   * - global routing and repair
     - no overflow (M6 3.06%, M7 1.86% used); 439 more hold buffers; setup
       and hold at their 10 ps margins
   * - detailed routing
     - 0 violations after 64 iterations at most, 74.8 minutes at 8 threads,
       peak 41.7 GB
   * - ECO, extracted
     - before: setup +18.6 ps, hold -7.0 ps, 2 slew misses (325.2 ps at a
       placement buffer's input, limit 320 ps); repair: 4 buffers for slew,
       22 hold buffers, hold to +5.0 ps, 26 cells changed, every one placed
       with its neighbours locked; then the block was routed again

Fixes
-----

Clock pins
  ``clk_wb`` and ``clk_nb`` each drive one ``BUFx4f_ASAP7_75t_SL`` placed beside
  the leg gates (``flow/clock_mux_placement.tcl``), which then drives the leg
  gate and the leg's two synchronizer flops. Insertion grew by about 20 ps.

Slew at the leg flop
  The 342 ps slew at ``nb_on`` SETN came from the tie cell that holds that pin,
  which stayed where placement put it when the mux cells moved next to the
  pins. Tie cells whose only loads are mux cells now move with them (seven in
  this run). Repair also aims 20% under the slew limit (``SLEW_MARGIN``).

Shift-mode hold
  The flow SDC gives every functional port the shift-mode tester budget
  against ``scan_clk``, beside its functional budget, so that hold repair sees
  the ports as sign-off's shift mode does.

``scan_out`` after reset
  Each chain leaves through an AND2 with ``test_mode`` (``flow/scan_stitch.tcl``),
  so ``scan_out`` is low in the functional modes, as the RTL has it.

Trunk rule
  The tree builder puts a rule on the root net of every tree and subtree (197
  nets here), with default width and double spacing on M1 to M9 and, on the
  Pad layer, a spacing of 4.0 um. Those rules are taken off before global
  routing, as before. The trunk, from the mux's OR3 through the root buffer
  to the first branch point (``core_clk``, ``core_clock_root_net``,
  ``clknet_0_core_clk``), gets a rule of double width and double spacing on
  M6 and M7. How the router turned the tree's rules into the
  charge of about 200 tracks that it made in the first pass was not traced.

Power grid
  See ``runs/ir_grid.rst``.

ECO
  ``flow/eco.tcl`` reads the routed database with extracted parasitics at both
  corners and both PLL legs. When setup is under 0 ps, hold under 5 ps or any
  slew is over its limit, it repairs and routes the block again. See below for
  how it came to route the whole block.

ECO trials
----------

The stage was tried on the flow's own small ``gcd`` example, routed with a
290 ps period and 25 ps of hold uncertainty so that it had misses to repair.
Each failure below came from one trial.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - repair with no global routes loaded
     - segmentation fault in the router's net callback on the first pin swap
   * - global routing first (it routes no net that has wires)
     - RSZ-0074, no global route for the changed net
   * - guides read back from ``route.guide``
     - RSZ-0074 on a net whose guide missed one of its pins
   * - guides, setup by sizing and swaps only, routed around kept wires
     - 13 nets broken after detailed routing (DRT-0206)
   * - every wire removed, fresh global routes, full repair
     - GRT-0013 while rebuffering
   * - every wire removed, fresh global routes, setup by sizing and swaps
     - hold from -40.6 to +9.2 ps, routed without errors

On the closure run's own database one more failure showed. With the
project's SDC read again over the constraints written at global routing, the
timer crashed on its first report after extraction (ORD-2018 in one attempt,
a segmentation fault in ``enqueueRefPinInputDelays`` in the next). The stage
now keeps the constraints of global routing, whose port budgets already sit
on their reference registers.

The last is the stage as committed, with the route moved to a session of its
own (``flow/eco_route.tcl``) after the closure run's detailed routing reached
41.7 GB at 8 threads. It costs a second detailed route of the whole block
whenever it repairs anything.

Sign-off
--------

``signoff run`` ran whole on the closure run's layout, in the wideband,
narrowband and shift modes at the slow, typical and fast corners, and the own
checks ran beside it on the same layout.

.. list-table::
   :header-rows: 1

   * - Class
     - First full pass
     - Closure run
   * - static IR drop (limit 3%)
     - 6.21% VDD, 6.59% VSS
     - 1.47% VDD, 1.54% VSS (pass)
   * - setup, worst
     - +9.5 ps
     - +14.2 ps, ``ft_out[240]`` in wideband at the slow corner
   * - hold, functional modes
     - -2.8 ps at one gain-table address
     - -0.6 ps at one scan path in the feedback FIFO (``orx_word[41]`` QN to
       ``entries[15][36]`` SI), fast corner
   * - hold, shift mode
     - -11.0 ps at 47 ``ft_in`` endpoints, -38.7 ps at 34 outputs
     - -0.6 ps at the same scan path; no port misses
   * - clock ports
     - ``clk_wb`` and ``clk_nb`` unbuffered
     - both buffered (pass); the 16 ``scan_out`` ports now meet their AND2
       gates unbuffered
   * - slew (limit 320 ps)
     - 342 ps at ``nb_on`` SETN
     - 417 ps at ``_144737_/A``, 4 pins, all on nets that the ECO buffered
   * - ``rtl`` register pairing
     - 1,434 registers
     - 22 registers, all in the solver
   * - four-state, final netlist
     - ``scan_out`` unknown after reset
     - pass

The verdict is ``SIGNOFF FAIL``. The ``exceptions`` check also failed: the
two ``scan_out`` bounds in ``constraints/rate_mode.tcl`` match no path in the
functional modes now that ``test_mode`` closes each chain's gate. ``ir``,
``clocks`` and ``rtl`` failed only on pending rows that nothing failed under
any more, besides the misses above. The ``routing`` check had not finished
when this record was written. Its first tile's bare check showed 35 M2
spacing markers, which it examines again at the tiles' edges, while the
router itself ended both routes with 0 violations and the DRC deck (3 of 3)
and LVS (7 of 7) passed.

The own checks on the final layout all passed: scan shift (16 chains),
four-state on RTL and final netlist, clock phases on RTL and final netlist,
clock phases with routed delays at both corners (no phase under the steady
clock's, 10,843 phases), minimum pulse width in both rate modes at both
corners (shortest low pulse 468.0 ps at the slow corner), the clock report
(319.0 ps from ``clk_wb``, 320.2 ps from ``clk_nb``, 58.3 ps of core skew,
25.6 ps of port-register spread), SLVT 4.91% and the floorplan check.

The ECO repaired hold to +5.0 ps on its own extraction, and sign-off read the
worst path 5.6 ps slower. Its new buffers were judged with wire-load models,
because the global routes that it loaded carry no parasitic estimate, and
the four slew misses sit on those nets after the second route. The next run
should give the ECO ``estimate_parasitics -global_routing`` after loading its
routes, and a hold margin above 6 ps. The worst setup and hold paths of every
mode (``runs/worst_paths.rst``) touch no gain table, so this run shows no cost
of the channel width beside the gain-table pairs. The slack of the gain-table
paths themselves was not read.
