Release 1.3 run
===============

Release 1.3 is release 1.2's layout taken through the ECO stage again with
its clock slew and shift-mode hold steps (``runs/eco_misses.rst``). RTL,
constraints, synthesis, floorplan, placement, clock tree and the first route
are release 1.2's; the ECO, its second route, the slew stage and the final
stage are new. The release run, ``make release`` on 29ef367, ended in
``SIGNOFF PASS`` under the release bars with every own check passing.

Build
-----

The layout was built in release 1.2's build folder, each stage kept or run
again by the content of its inputs, at 8 threads for the routes and the ECO.

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - Note
   * - synthesis, floorplan, placement
     - f40b8d5
     - release 1.2's
   * - clock tree, global and detailed route
     - d6de143
     - release 1.2's
   * - ECO (both hold sessions, second route), slew stage
     - 93d8764
     - the make reported ``eco inputs changed`` and no earlier stage
   * - final stage (fill, report, GDS)
     - 28b1e1d
     - 8 minutes; the first start of this stage, on 93d8764, was ended by
       the stop of its session and was run again whole
   * - ``make release``
     - 29ef367
     - no stage ran again: every stage's inputs at 29ef367 have the content
       that built it

The commits between 93d8764 and 29ef367 change documents, records,
``signoff/pending`` (emptied in 2a44269) and ``runs/signoff.csv`` (29ef367).
The ECO's sessions and their figures are in ``runs/eco_misses.rst`` (ECO run
on release 1.2's routed database): the clock slew step resized
``leaf_balance_514279`` from ``BUFx4f`` to ``BUFx6f`` (85.2 ps at the slow
corner), the functional hold session added 149 buffers, the shift-mode
session 243 buffers at 229 pins, the second route took 73 minutes
with 0 violations and 682,173 um of wire, and the flow read +7.1 ps of
shift-mode hold on it.

Record
------

The figures had moved from release 1.2's ``runs/signoff.csv``, whose hold
slack was release 1.2's -4.7 ps. ``signoff run --record`` ran with
``--only bench,size,goals,exceptions,constrained,slack,power`` (about 60
minutes) and then ``--only placement`` on 2a44269, as for release 1.2. It
wrote 16 figures; wire length (682,173 um against 691,515 um) is within 2%
and was not renewed. The ``goals`` check of the first run failed for want of
``die_area_um2``, which only ``placement`` measures; the release run passed
it. The file was committed in 29ef367.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 record
     - Release 1.3 record
   * - hold slack, all modes and corners
     - -0.00474 ns
     - +0.003169 ns
   * - setup slack
     - +0.030426 ns
     - +0.028843 ns
   * - power, workload run
     - 68.175 mW
     - 68.2498 mW
   * - cell area
     - 20,310.7 um2
     - 20,328.4 um2

Sign-off
--------

``make release`` on 29ef367 ran from 18:50 to 20:11 UTC, beside
``make views`` and ``make check-views`` (two threads) and, until 18:44, a CI
dry run on another clone. Its verdict::

    SIGNOFF PASS typhoon_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_latency_cycles=76 bench_samples_per_cycle=1 bench_reduce_cycles=58910 bench_solve_cycles=16306 synth_cells=1.3787e+05 die_area_um2=43083 core_area_um2=41273 cell_area_um2=20328 wire_length_um=6.8217e+05 power_mw=68.25 period_ns=1 setup_slack_ns=0.028843 hold_slack_ns=0.003169 timed_endpoints=1.1232e+05 exceptions=16 excepted_endpoints=656 max_delays_ns=12.356

The checks that passed: ``size`` 2 of 2, ``structure`` 7 of 7,
``placement`` 4 of 4, ``design`` 14 of 14, ``bench`` 19 of 19, ``equiv``
6 of 6, ``coverage`` 3 of 3, ``mutants`` 2 of 2 (28 of 30 and 17 of 20
caught; the five survivors of ``doc/testbench.rst``), ``lvs`` 7 of 7,
``grid`` 7 of 7, ``gatesim`` 24 of 24, ``drc`` 3 of 3, ``rtl`` 7 of 7,
``power`` 6 of 6, ``crossings`` 14 of 14, ``parasitics`` 3 of 3,
``electrical`` 19 of 19, ``ir`` 2 of 2, ``macros`` 15 of 15, ``slack`` 72
of 72, ``corners`` 14 of 14, ``exceptions`` 3 of 3, ``constrained`` 26 of
26, ``clocks`` 27 of 27, ``sdc`` 33 of 33, ``routing`` 5 of 5 (4,301 s,
the longest), ``goals`` 5 of 5 (``power_mw`` 68.25 against at most 70.0)
and ``record`` 19 of 19 within 2% of ``runs/signoff.csv``. The DRC deck ran
on 92 of 456 windows and left 39,097 markers in 17 rules that stock blocks
break too, which the check does not judge (release 1.2: 39,117 in 16; its
marker file was not kept, so the added rule was not identified). The SRAMs
are black boxes in ``drc`` and ``lvs``, as before.

The two items that release 1.2 missed:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``hold/shift/FF``
     - -4.74 ps, ``ft_in[117]`` to ``u_feedthrough.north[117]``, 2
       endpoints
     - +3.2 ps, ``correlator_gram_wdata[86]`` to the Gram's ``wd_in[86]``
       (the same path as in the functional modes)
   * - ``hold/shift/SS``, ``hold/shift/TT``
     - not failing
     - +32.5 and +16.6 ps, ``u_cfr_1.delay_q[11][8]`` to the SI of
       ``ft_out[76]``
   * - ``slew/*/TT`` on clock pins
     - 61.8 ps, 32 of 18,267 pins over 60 ps
     - 52.4 ps at ``u_dpd.g_tap[2].u_tap.sample_difference[2]``, 0 pins
       over

The flow read +7.1 ps at the SI of ``ft_out[76]`` and +8.2 ps at the
Gram's ``wd_in[86]`` at the fast corner in the shift mode; the sign-off
reads that Gram path at +3.2 ps, its worst hold in every mode, where the
flow read +6.3 ps for hold in the functional modes with both corners. The
Gram is a black box with typical timing only (the ``slack`` check's note),
so its hold at the fast corner is an estimate in the flow and in the
sign-off alike.

Other slacks: setup +28.8 ps (wideband, slow corner,
``u_correlator.choice_b[6]`` to ``u_correlator.b_sum[15]``), hold +3.2 ps
at the fast corner in wideband and narrowband (the Gram path), and +26.5 ps
at the slow corner (``apb_pwdata[4]`` to ``core_wdata[4]``). IR drop 0.88%
on VDD and 1.11% (7.75 mV) on VSS. Data pins: worst slew 261.8 ps against
320 ps, worst load 10.6 fF against 23.04 fF.

Own checks
----------

All passed beside the sign-off (``make signoff: every step passed``):

* scan shift on the final netlist, 18,252 flops in 16 chains;
* four-state power-up on RTL and final netlist;
* rate-switch clock phases on RTL and final netlist (5,568 high and low
  phases, none under 0.500 ns), and with routed delays: 11,125 phases at the
  slow corner, none under 0.510 / 0.488 ns, and 11,131 at the fast corner,
  none under 0.505 / 0.493 ns;
* minimum pulse width in both rate modes at both corners (wideband, slow
  corner: shortest low pulse on ``clk_wb`` 474.0 ps, worst slack 405.2 ps);
* the clock report on ``6_final.odb`` with its SPEF: insertion 326.8 ps
  from ``clk_wb`` and 328.0 ps from ``clk_nb``, core skew 61.1 ps, port
  registers within 16.8 ps of their mean;
* the SLVT share, 9,246 of 142,102 standard cells, 6.51%;
* the floorplan check, no unlisted miss, 0 listed.

A dry run of ``.ci/run`` on a fresh clone of 2a44269, with an empty home
folder and 4 cores, passed in 53 minutes; the commits after it change
``runs/signoff.csv``, which only the whole sign-off reads, the power table
script and documents.

``make views`` and ``make check-views`` ran beside the sign-off at two
threads: 9 of 9 checks passed, and ``pin_order.csv`` equals the committed
``doc/pin_order.csv``.

Power by unit
-------------

``scripts/power_table.py`` (ad4fda7) on the ``power`` check's
``instances.tsv`` of the release run (59.85 mW of cells and macros by
Liberty, to which the check adds the stated 8.4 mW, 68.25 mW in all; the
record run's file gives the same table). Since ad4fda7 the script counts the leaf balance's 20
buffers in the clock tree, where release 1.2's table had them among the
top-level combinational cells, and the ECO's shift-mode hold buffers among
the hold buffers.

.. list-table::
   :header-rows: 1

   * - Unit or cells
     - Cells
     - Total (mW)
     - Release 1.2 (mW)
   * - combinational cells and top-level registers
     - 117,744
     - 19.02
     - 19.23 (with the leaf balance)
   * - ``u_dpd``, gain tables included
     - 1,811
     - 13.86
     - 13.86
   * - clock tree buffers and gates
     - 1,694
     - 8.82 (8.89 of clock class with the mux and unit gates)
     - 8.61 (without the leaf balance)
   * - ``u_correlator``
     - 3,749
     - 4.19
     - 4.19
   * - ``u_cfr_0``, ``u_cfr_1``
     - 1,580 each
     - 3.02, 3.01
     - 6.03 together
   * - ``u_capture``, with its memories
     - 94
     - 1.86
     - 1.86
   * - ``u_clip``
     - 809
     - 1.55
     - 1.55
   * - hold and port buffers
     - 4,984, 722
     - 1.04, 0.66
     - 0.96, 0.66 (4,742 and 722 cells)
   * - ``u_orx_fifo``, ``u_solver``, ``u_feedthrough``, the Gram memory
       and the other units
     - 7,194
     - 2.83
     - 2.84

The 243 shift-mode hold buffers and 149 functional ones of this ECO, in
place of release 1.2's ECO buffers, add 242 hold buffers and 0.08 mW.

The ``rate_switch`` windows (``signoff run signoff/power_*.toml --only
power`` on the release layout, 29ef367, after the release run) read
54.70 mW in wideband (release 1.2: 54.62) and 42.78 mW in narrowband
(42.72), whose check fails its ``clk_orx`` period item as in every release
(``runs/mode_power.rst``).

Rebuild from an empty build folder
----------------------------------

To see that the release layout does not depend on the starts it was built
in, a fresh clone of 29ef367 with an empty build folder ran ``make final``
from synthesis, after the release run and with nothing else large beside
it. It was stopped in the ECO's second route to end the session; the second
route and the stages after it were not rebuilt, so ``5_4_eco.odb`` and the
final layout were not compared.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Against the release layout
   * - synthesis
     - 15 min
     - ``1_2_yosys.v`` differs only in the source paths of its attributes,
       which name the clone's folder
   * - floorplan, placement
     - 9 min 25 s
     - ``2_floorplan.odb``, ``3_place.odb`` byte for byte equal
   * - scan stitching, clock tree and repair
     - 13 min 26 s
     - ``4_cts.odb`` byte for byte equal
   * - global routing and repair
     - 12 min 32 s
     - ``5_1_grt.odb`` byte for byte equal
   * - detailed routing, then fill cells
     - 66 min, peak 42.7 GB at 8 threads
     - ``5_2_route.odb``, ``5_3_fillcell.odb`` byte for byte equal
   * - ECO, first three sessions
     - 24 min
     - logs equal but for times and folder names: routed setup +14.7 ps and
       hold +1.3 ps, the same buffer resized (85.2 ps), 350 cells added,
       resized or moved, 1,244 endpoints in the setup list, and the same
       buffers of both hold sessions. The databases between the sessions
       carry extracted parasitics and are not byte-equal, as in release
       1.1's rebuild
