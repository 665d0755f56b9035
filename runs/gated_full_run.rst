Full runs of the gated design
=============================

These are the first runs of the clock-gated design (section Clock gating of
idle units in the clocks and resets specification) from a clean clone to the
final layout and the whole sign-off. Each ran ``make`` targets of the
repository on a fresh clone, with ``build`` a link to an empty folder, at the
thread counts that ``Makefile`` and ``flow/config.mk`` pin.

First run
---------

``make release`` started on a clone of b066dee, was stopped in global routing
at the end of the previous working day and started again in the same build
folder, whose content stamps kept synthesis to the clock tree. Before the ECO
stage began the clone was moved to 8d7cc0f, which sizes setup to 20 ps in the
ECO and changes no input of an earlier stage. Once the final layout stood,
the run was stopped before its sign-off, and ``make signoff
SIGNOFF_FLAGS=--record`` ran instead, since a release compares its figures
with ``runs/signoff.csv`` and that file still held release 1.0's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - synthesis
     - 143,657 cells in Yosys's count
     - 5 min 42 s in Yosys
   * - clock tree and repair
     - chains stitched along the tree; 3,686 hold buffers; setup +11.3 ps,
       hold +10.0 ps in the flow's view
     - 9 min 50 s
   * - global routing and repair
     - no overflow (M2 36.90%, M3 41.73% of resources); 11 buffers and 7
       cells resized for setup, 58 hold buffers; setup +11.2 ps
     - 10 min 3 s
   * - detailed routing
     - 0 violations, peak 43.5 GB at 8 threads
     - 54 min 9 s
   * - ECO, both corners, extracted
     - before: setup +9.8 ps, hold -5.0 ps, no slew miss; setup sized to
       +20.9 ps (9 cells), 24 hold buffers, hold +12.0 ps
     - 14 min
   * - ECO, fast corner alone
     - hold +8.8 ps before; 163 buffers at 163 pins; +9.5 ps after, the
       least at ports ``apb_prdata``; one Gram address pin left at 17.9 ps
       against the 22 ps SRAM margin, for setup's sake
     - 1 min 20 s
   * - ECO, second route
     - 0 violations, peak 43.2 GB at 8 threads
     - 60 min with the incremental global route and pin access (47 min in
       ``detailed_route``)
   * - final (fill, GDS, report)
     - ``6_final.odb``, ``6_final.gds``
     - 7 min

The sign-off (``signoff run signoff/typhoon_dpd.toml --record``, 55 minutes,
its ``routing`` check the longest) failed one item of one check::

    FAIL  slack        62 of 63 items passed, 1260 s
      fail setup/wideband/SS: -0.092237 ns (at least 0),
        u_solver.state[3]$_SDFFE_PP0P_/QN to u_gram.u_macro/wd_in[55];
        7 of 37027 endpoints miss, by 0.2327 ns in all
    SIGNOFF FAIL typhoon_dpd (not signed off): 26 passed; failed: slack;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them drc, lvs, routing, ir, clocks, gatesim,
equiv, rtl, crossings, mutants and power, and so did every own check that
``make signoff`` runs beside it (scan shift, four-state on RTL and final
netlist, clock phases on RTL, final netlist and with routed delays, minimum
pulse width, clock report, SLVT share, floorplan check with its one listed
miss). Its figures were:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First run of the gated design
   * - ``power_mw``, workload run
     - 94.0
     - 68.2
   * - ``setup_slack_ns``
     - +0.0189
     - -0.0922
   * - ``hold_slack_ns``
     - +0.0025
     - +0.0058
   * - ``synth_cells``
     - 137,188
     - 143,650
   * - ``cell_area_um2``
     - 20,648.9
     - 20,671.6
   * - ``wire_length_um``
     - 675,716
     - 699,177
   * - insertion, core skew, port spread (``make check-clock-final``)
     - 327.0, 59.7, 23.7 ps
     - 314.7, 45.1, 14.5 ps from ``clk_wb``
   * - SLVT share
     - 4.80%
     - 4.74%

The run wrote these figures into its clone's ``runs/signoff.csv``; with
setup failing they were not committed.

Cause
~~~~~

Every failing endpoint was a write-data pin of the Gram memory, and each had
a buffer from the ECO's fast-corner hold session in front of it. A session
on the final database with its SPEF (the flow's SDC, both corners) read, for
the nine Gram pins under 60 ps of setup::

    u_gram.u_macro/wd_in[55]  setup -97.2 ps  hold 104.3 ps
      <- eco_fast_hold_6320226 BUFx2 at (167.3, 40.8)
      <- _153670_ NOR2x1 at (163.1, 102.1)
    (the pin itself is at (167.2, 99.1); the memory's lower left corner is
    at (167.2, 44.0))

The hold session put each buffer at its endpoint instance's origin. For a
flip-flop that is within a micrometre of its pin; for an SRAM it is the
macro's lower left corner, up to 84 um from a pin on its left edge. The
legalizer set the buffers just below the memory, so each net ran from the
driver down to the corner and back up to the pin: the NOR2 drove 14.8 fF and
the buffer 17.4 fF, and the buffer cost about 150 ps of setup where the
session charges 25. Hold at those pins then stood at 80 to 104 ps against
the 22 ps that the session aimed for.

``flow/eco_hold.tcl`` now places each buffer at the endpoint pin's own
location, and ``flow/eco.tcl`` does the same for its single-pin buffers
(aa0767a). That changes only the ECO stage's inputs, so the stages up to
detailed routing were kept.

Second start
------------

A fresh clone of aa0767a took a copy of the first run's build folder. Its
content stamps kept synthesis to detailed routing, and the ECO stage ran
again from its start, then the final stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - ECO, both corners, extracted
     - as in the first run: before, setup +9.8 ps, hold -5.0 ps; after,
       setup +20.9 ps, hold +12.0 ps, 420 cells added, resized or moved
     - 13 min
   * - ECO, fast corner alone
     - hold +8.8 ps before; 165 buffers at 163 pins (two pins took a second
       buffer, since a buffer at the pin delays less than one at the
       memory's corner); +9.5 ps after; the same Gram address pin left at
       17.9 ps for setup's sake
     - 1 min 30 s
   * - ECO, second route
     - 0 violations, 691,515 um of wire, peak 42.9 GB at 8 threads
     - 58 min (46 min in ``detailed_route``)
   * - final (fill, GDS, report)
     - ``6_final.odb``, ``6_final.gds``
     - 6 min

``make signoff SIGNOFF_FLAGS=--record`` then ran on that layout (60 minutes,
its ``routing`` check the longest) and failed one check::

    FAIL  electrical   16 of 19 items passed, 1355 s
      fail slew/wideband/SS: 1 pins over; worst _152409_/A 0.3263 ns (at most 0.32)
      (the same pin in narrowband and shift)
    PASS  slack        63 of 63 items passed, 1360 s
    SIGNOFF FAIL typhoon_dpd (not signed off): 26 passed; failed: electrical;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, and so did every own check beside it: scan
shift, four-state and clock phases on RTL and final netlist, clock phases
with routed delays, minimum pulse width in every mode and corner, the
clock report (315.2 ps insertion from ``clk_wb``, 316.4 ps from ``clk_nb``,
core skew 45.6 ps, port registers 14.6 ps from their mean), the SLVT share
(4.74%) and the floorplan check with its one listed miss. ``make views``
and ``make check-views`` passed 9 of 9 on its final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Second start
   * - ``power_mw``, workload run, typical corner
     - 94.0
     - 68.2
   * - ``setup_slack_ns``
     - +0.0189
     - +0.0230
   * - ``hold_slack_ns``
     - +0.0025
     - +0.0066
   * - ``synth_cells``
     - 137,188
     - 143,650
   * - ``cell_area_um2``
     - 20,648.9
     - 20,671.7
   * - ``wire_length_um``
     - 675,716
     - 691,515
   * - ``rate_switch`` wideband window (``signoff/power_wideband_segment.toml``)
     - 87.4 mW
     - 53.9 mW, check passed
   * - ``rate_switch`` narrowband window (``signoff/power_narrowband.toml``)
     - 66.9 mW
     - 42.2 mW: 33.8 mW from ``power/instances.tsv`` plus the stated
       8.4 mW; the check failed its ``period/clk_orx`` item, as in
       release 1.0

The run wrote its figures into ``runs/signoff.csv``, which is committed from
it: the fix below swaps one cell's threshold voltage and moves no wire, so
the figures of the next layout are expected within the record's 2%. That is
for the next run's ``record`` check to judge.

The slew miss
~~~~~~~~~~~~~

The pin is the input of an inverter in front of the output buffer of
``ft_out[241]``. Its net runs about 170 um from ``place14670``
(``BUFx3_ASAP7_75t_L``) at (175.8, 152.6) to the inverter at (152.4, 3.2):
37.4 fF of wire. The ECO judged that net by its first route, which it left
in place, and the second route made it longer. A session on the final
database read the same 326.3 ps as the sign-off; with the driver swapped to
``BUFx3_ASAP7_75t_R`` it read 352.7 ps, and to ``BUFx3_ASAP7_75t_SL`` 311.8 ps.

``flow/eco_slew.tcl`` is a new stage (``make slew``) between the ECO and the
final stage. It extracts the second route, reads the pins over a slew or
capacitance limit from the timer's report, swaps each net's driver to its
faster threshold voltage of the same footprint (R to L to SL), and stops the
flow if anything is left over a limit or a line of the report is not
understood. Run on the second start's ``5_4_eco.odb`` it swapped
``place14670`` to ``BUFx3_ASAP7_75t_SL`` and found nothing left (setup
+23.0 ps, hold +8.3 ps in its own view), in 2 min 33 s. On a bad input, the
same database with ``set_max_transition 150`` added to its SDC, it swapped
2,029 cells over three rounds, left 17,990 pins over the limit and stopped
with ``FLW-0881``, as it should.

The stage then ran within the release 1.1 run (``runs/release11_run.rst``).
As first written it extracted the wires and wrote its database in one
session, which stripped the router's patch shapes, and that attempt failed
``routing``, ``drc`` and ``lvs``; the extraction now runs in a session of
its own (``flow/eco_slew_extract.tcl``).
