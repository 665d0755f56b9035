Release run
===========

The release run is ``make release`` (``make signoff`` with
``SIGNOFF_FLAGS=--release``, which runs ``signoff run
signoff/typhoon_dpd.toml --release`` beside the own checks) on a fresh clone
with an empty build folder, at the thread counts that ``flow/config.mk``
pins. It ran in two starts in one build folder, since on this machine the
whole target takes longer than one session:

- The first start began on commit e01abb0 with ``make signoff`` and was
  stopped in synthesis, three minutes in, when the ``release`` target was
  added. It was started again as ``make release`` on 26f6638 with the same
  build folder, whose synthesis stage then ran from the start, and was
  stopped at 17:28 UTC in the ECO stage, during its second route of the
  whole block. Every stage up to detailed routing was complete and saved
  with the content stamp of its inputs.
- The second start, ``make release`` on 91c01ab in the same folder, found
  the stamps of synthesis to detailed routing current and went on from the
  ECO stage, which ran from its start. The commits from 26f6638 to 91c01ab
  change no file that a flow stage reads; they change the documents,
  ``make ci``, ``flow/ci_stitch.tcl`` (read by ``make ci`` only) and
  ``signoff/pending``, which is empty from c4ae896 on.

The release's layout was therefore built from the files of 26f6638, which
equal those of the third closure run (``runs/third_closure_run.rst``) apart
from the ``release`` target, and the sign-off and own checks read 91c01ab.
``lock`` had nothing to compare in the run's own folder, as in the third
closure run; ``signoff run --only lock`` in the repository compares it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - synthesis
     - 137,195 cells in Yosys's count, 21,387.0 um2 with the macros
     - 12 min 34 s in Yosys (beside the CI run of ``make ci`` at four
       threads)
   * - floorplan
     - die 186.084 x 231.525 um (43,083 um2), starting utilization 51.98%
     - 3 min 20 s
   * - placement
     - 22,358 um2 of design area, 54% utilization after placement
     - 20 min 8 s
   * - scan stitching, clock tree and repair
     - 16 chains, 18,220 flops; 7,572 hold buffers
     - 29 min 4 s
   * - global routing and repair
     - no overflow (M2 36.58%, M3 39.92% of resources); 703 more hold buffers
     - 26 min 49 s
   * - detailed routing
     - 0 violations, peak 43.2 GB at 8 threads
     - 1 h 54 min 52 s with pin access and fill (1 h 41 min 29 s in
       ``detailed_route``)
   * - ECO, both corners, extracted
     - before: setup +35.3 ps, hold -4.6 ps, no slew miss; 61 single-pin hold
       buffers; 1,149 cells added, resized or moved; 1,702 endpoints in the
       setup list under 150 ps
     - 41 min (second start; 33 min in the first, which was alone on the
       machine)
   * - ECO, fast corner alone
     - hold +6.9 ps before; 214 buffers at 214 pins; +12.0 ps after
     - 2 min
   * - ECO, second route
     - 0 violations, 675,715 um of wire, peak 43.0 GB at 8 threads
     - 2 h 24 min with the incremental global route and pin access
       (1 h 55 min 21 s in ``detailed_route``)
   * - final (fill, GDS, report)
     - ``6_final.odb``, ``6_final.gds``
     - 12 min

Every figure that this run and the third closure run both report is equal,
as the pinned thread counts lead one to expect, and ``scripts/routed_picture.py``
drew a picture of the release GDS that is byte for byte the committed
``runs/routed.png``. From synthesis to ``6_final.odb`` the stages took about
6 hours 45 minutes of wall time, against 4 hours 40 minutes on the third
closure run's machine; both routes took about 1 h 55 min here and 76 min
there.

Sign-off
--------

``SIGNOFF PASS typhoon_dpd: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`` under ``--release``, and ``make signoff:
every step passed``. The sign-off ran from 22:21 to 00:14 UTC (1 h 53 min)
beside the own checks, the views and a CI run; its ``routing`` check was the
longest at 112 minutes (65 in the third closure run, alone on its machine).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - setup, worst
     - +18.9 ps, ``u_correlator.u_select.first`` to ``u_correlator.b_sum[15]``,
       wideband, slow corner (narrowband +331.9 ps, shift +460.1 ps)
   * - hold, worst
     - +2.5 ps at the Gram memory's write data, fast corner, every mode
   * - static IR drop
     - 1.47% VDD, 1.54% VSS (10.8 mV)
   * - power, ``workload`` run, typical corner
     - 94.0 mW: 38.9 mW macros (8.4 mW of it the specification's stated
       macro power), 12.6 mW clock, 23.9 mW sequential, 18.5 mW
       combinational; 1.1 mW leakage
   * - cells
     - 137,188 synthesized, 129,142 counted by ``size``, 146,343 placed
       standard cells
   * - die area
     - 43,083.1 um2, utilization 58.2% at the end
   * - wire length
     - 675,716 um
   * - ``record``
     - 19 of 19 within 2% of ``runs/signoff.csv``

Every other check passed as well: ``drc`` 3 of 3, ``lvs`` 7 of 7,
``routing`` 5 of 5, ``clocks`` 27 of 27, ``electrical`` 19 of 19, ``slack``
63 of 63, ``sdc`` 33 of 33, ``constrained`` 26 of 26, ``exceptions`` 3 of 3,
``crossings`` 14 of 14, ``gatesim`` 24 of 24, ``equiv`` 6 of 6, ``rtl`` 7 of
7, ``mutants`` (five survivors, ``doc/testbench.rst``), ``coverage``,
``bench``, ``grid``, ``macros``, ``placement``, ``parasitics``, ``corners``,
``power``, ``ir``, ``size``, ``structure``, ``design`` and ``goals``.

The checks with nothing to judge, with the sign-off's reasons:

.. list-table::
   :header-rows: 1

   * - Check
     - Reason given
   * - ``lock``
     - no locked copy of the limits lay beside the run's checkout, so
       nothing was compared (the checkout lay outside the project's folder;
       ``signoff run --only lock`` in the repository compares it)
   * - ``frozen``
     - the configuration freezes nothing
   * - ``antenna``
     - the kit has no antenna rules
   * - ``rebuilt``
     - no [[rebuilt]] view is listed
   * - ``levels``
     - no macro is a hardened block with a gds and no netlist
   * - ``faults``
     - no [[fault]] is listed for this run

The notes that the sign-off printed say what it left out or estimated: the
SRAM macros are black boxes with no layout in ``drc`` and ``lvs``; ASAP7
has no LVS deck, so the GDS's metal and vias were traced to the cells' pins;
the DRC deck ran on 92 of the die's 456 windows, and 39,591 markers in 17
rules that stock blocks break too are not judged; ``rtl`` rests 21 of 56,613
compare points on 20,000 random cycles; ``equiv`` and ``rtl`` compare with
``scan_en`` and ``test_mode`` at 0; macro paths are timed from typical views;
power leaves glitches out, and the macros' power is what Liberty and the
specification's figures state.

Own checks
----------

The own checks ran beside the sign-off in the same ``make release`` and all
passed (``make signoff: every step passed``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - 16 chains, 18,220 flops, lengths and end flops as in
       ``scan_chains.txt``, no mismatch over 2,520 shift cycles (1,860 s of
       simulation)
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
     - 4.80% (7,021 of 146,343 standard cells)
   * - floorplan check
     - pass

Views
-----

``make views`` on the release's ``6_final.odb`` took 29 minutes at two
threads (beside the sign-off and a CI run) and ``make check-views`` passed
9 of 9: the abstract's 763 pins against the database, the feed-through's 256
columns, the pin table's 761 signal pins, and the six timing models' arcs.
``build/flow/views/pin_order.csv`` equals the committed
``doc/pin_order.csv``, and ``make macro-slack`` gave the table of
``runs/macro_slack.rst`` again, figure for figure.

Record
------

``runs/signoff.csv`` was renewed from this layout after the release, by
``signoff run signoff/typhoon_dpd.toml --record`` on the release run's build
folder from a clone of 28d28b0 (which adds a solver proof and documents to
91c01ab). The run took 1 hour 46 minutes, for parts of it beside a CI run, the two
power checks of ``runs/mode_power.rst`` and an RTL simulation, and ended in ``SIGNOFF PASS``: 27 checks passed, ``record``
wrote 17 figures, and ``lock``, ``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``faults`` had nothing to judge, for the reasons above. Every
figure it wrote equals the release run's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (second closure run and first full pass)
     - Now (release layout)
   * - ``synth_cells``
     - 137,501
     - 137,188
   * - ``cell_area_um2``
     - 20,469.1
     - 20,648.9
   * - ``die_area_um2``
     - 43,085.4
     - 43,083.1
   * - ``wire_length_um``
     - 664,888
     - 675,716
   * - ``setup_slack_ns``
     - 0.018895
     - 0.018907
   * - ``hold_slack_ns``
     - -0.001347
     - 0.002456
   * - ``power_mw``
     - 93.9035
     - 94.0276
   * - ``timed_endpoints``
     - 112,434
     - 112,132

The bench figures, the core area, the period and the exception figures are
unchanged.
