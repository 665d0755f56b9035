Release 1.1 run
===============

The release run of release 1.1 is ``make release`` (``make signoff`` with
``SIGNOFF_FLAGS=--release``, which runs ``signoff run
signoff/typhoon_dpd.toml --release`` beside the own checks) on a clean
checkout, at the thread counts that ``Makefile`` and ``flow/config.mk`` pin.
Its build folder was carried from the gated design's full runs
(``runs/gated_full_run.rst``), and each stage kept or ran again by the
content stamps of its inputs:

- synthesis to detailed routing ran in the first full run, on a fresh clone
  of b066dee with an empty build folder (stopped once in global routing and
  started again in the same folder);
- the ECO stage ran in the second start, on a fresh clone of aa0767a with a
  copy of that folder;
- that clone was moved to 12c795b, where the slew and final stages and the
  first attempt below ran, and then to f6d0879, which changes the slew
  stage only; the slew and final stages ran again before the release
  sign-off.

Every stage's inputs at f6d0879 equal those that it was built from: the
stamps of synthesis to the ECO stayed current at each move, and the slew and
final stages ran at f6d0879. The release run's layout is therefore the
layout of f6d0879's files, and its sign-off and own checks read f6d0879.

First attempt
-------------

``make release`` on 12c795b ended in ``SIGNOFF FAIL``: 25 checks passed, and
``routing``, ``drc`` and ``lvs`` failed::

    FAIL  routing      4 of 22 items passed, 3014 s
      fail rules/Min_Area/M2: 25248 ...
      fail rules/Corner_Spacing/M3: 6891 ...
    FAIL  drc          2 of 8 items passed, 1115 s
      fail rule/V1.M2.EN.2: 30614 of 'enclosure of V1 by M2 on one side : 5nm' ...
      fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS ...
    FAIL  lvs          6 of 7 items passed, 1184 s
      fail gds/wires: (the same 16)

The ``routing`` check counted 35,404 faults in 18 rules (minimum area
26,795 on M2 to M6, corner spacing 8,571 on M2 to M7, and 38 end-of-line and
spacing faults). The second start's layout, the same wires before the slew
stage, had passed all three checks.

The slew stage had extracted the second route and written its database in
the same session. A session that read ``5_4_eco.odb``, wrote its DEF,
extracted the wires as the slew stage did and wrote the DEF again found
238,005 patch shapes (``RECT`` items) in the routed nets before the
extraction and none after: OpenRCX orders each net's wire as it extracts it
and rewrites the wire without the detailed router's patches, which fill
wire ends and via metal to the minimum area and enclosure. The database
that the slew stage wrote, and the final layout and GDS made from it, had
lost them.

f6d0879 moves the extraction into a session of its own
(``flow/eco_slew_extract.tcl``), which writes the SPEF and no database, and
``flow/eco_slew.tcl`` reads ``5_4_eco.odb`` afresh with that SPEF. Run
again, the stage swapped the same driver (``place14670``,
``BUFx3_ASAP7_75t_L`` to ``_SL``) and found nothing left over a limit, in
about 3 minutes; its database is the size of ``5_4_eco.odb``, and the final
DEF holds all 238,005 patches. The final stage took 8 minutes. On the bad
input of ``runs/gated_full_run.rst`` (the same ``5_4_eco.odb`` with
``set_max_transition 150`` added to its SDC), the two sessions stopped as
the stage did before: 2,029 swaps over three rounds, 17,990 pins left,
``FLW-0881``, and no database written. The own
checks of the first attempt, which read the netlist and the extracted
wires, all passed; they ran again in the release sign-off below.

Stages
------

The stages up to the ECO are those of ``runs/gated_full_run.rst`` (first
run to detailed routing, second start for the ECO); the figures there are
this layout's. The last two stages ran at f6d0879:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - slew, extraction session
     - ``5_6_eco_slew.spef`` of 146,819 nets
     - about 1 min
   * - slew, repair session
     - one pin over a limit, ``_152409_/A``; its driver ``place14670``
       swapped from ``BUFx3_ASAP7_75t_L`` to ``BUFx3_ASAP7_75t_SL``; none
       left
     - about 2 min
   * - final (fill, report with netlist, DEF and SPEF, GDS)
     - ``6_final.odb``, ``6_final.gds``; 238,005 patch shapes in the routed
       nets of ``6_final.def``, as in ``5_4_eco.odb``
     - 8 min

``scripts/routed_picture.py`` drew a picture of the release GDS that is byte
for byte ``runs/gated_routed.png``, the second start's: the swap changes one
cell and no wire.

Sign-off
--------

``SIGNOFF PASS typhoon_dpd: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`` under ``--release``, and ``make signoff:
every step passed``. The sign-off ran from 04:01 to 05:05 UTC (64 minutes)
beside the own checks, ``make views``, the two window power checks and, for
its first 12 minutes, detailed routing in another build folder; its
``routing`` check was the longest (3,893 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 run
     - Release 1.0 run
   * - power, ``workload`` run, typical corner
     - 68.2 mW (goal at most 84.5): 21.8 mW macros (8.4 mW of it the
       specification's stated macro power), 8.6 mW clock, 19.6 mW
       sequential, 18.2 mW combinational; 1.1 mW of the total is leakage
     - 94.0 mW: 38.9 mW macros, 12.6 mW clock, 23.9 mW sequential,
       18.5 mW combinational; 1.1 mW leakage
   * - setup, worst
     - +23.0 ps, ``u_orx_fifo.read_pointer[1]`` to ``u_orx_fifo.sample_i[9]``,
       wideband, slow corner (narrowband +325.3 ps, shift +452.1 ps)
     - +18.9 ps
   * - hold, worst
     - +6.6 ps, fast corner, every mode, on a scan path inside the
       correlator (``u_correlator.u_basis.g_align[1].delay_q[3][14]`` to the
       ``SI`` of ``u_correlator.u_basis.g_order[2].u_round_i.result[14]``)
     - +2.5 ps at the Gram memory's write data
   * - slew, capacitance
     - 0 pins over; worst slew 311.8 ps at ``_152409_/A`` (limit 320 ps)
     - pass
   * - static IR drop
     - 0.88% VDD, 0.92% VSS (6.46 mV), worst at gain table 3
     - 1.47% VDD, 1.54% VSS (10.8 mV)
   * - cells
     - 143,650 synthesized, 134,719 counted by ``size``, 146,203 placed
       standard cells
     - 137,188, 129,142, 146,343
   * - die area
     - 43,083.1 um2
     - 43,083.1 um2
   * - wire length
     - 691,515 um
     - 675,716 um
   * - ``record``
     - 19 of 19 equal to ``runs/signoff.csv``
     - 19 of 19 within 2%

Every other check passed as well: ``drc`` 3 of 3, ``lvs`` 7 of 7,
``routing`` 5 of 5, ``clocks`` 27 of 27, ``electrical`` 19 of 19, ``slack``
63 of 63, ``sdc`` 33 of 33, ``constrained`` 26 of 26, ``exceptions`` 3 of 3,
``crossings`` 14 of 14, ``gatesim`` 24 of 24, ``equiv`` 6 of 6, ``rtl`` 7 of
7, ``mutants`` (the five survivors of release 1.0, ``doc/testbench.rst``),
``macros`` 15 of 15, ``coverage``, ``bench``, ``grid``, ``placement``,
``parasitics``, ``corners``, ``power``, ``ir``, ``size``, ``structure``,
``design`` and ``goals`` (``power_mw`` 68.215 against at most 84.5). The
checks with nothing to judge gave the reasons of release 1.0
(``runs/release_run.rst``, Sign-off); ``lock`` had no locked copy beside
the run's checkout, and ``signoff run --only lock`` in the repository
compares it. The sign-off's notes are those of release 1.0 as well: the
SRAM macros are black boxes in ``drc`` and ``lvs``, the DRC deck ran on 92
of 456 windows and left 38,936 markers in 18 rules that stock blocks break
too, ``rtl`` rests 21 of 56,668 compare points on 20,000 random cycles,
``equiv`` and ``rtl`` compare with ``scan_en`` and ``test_mode`` at 0, macro
paths are timed from typical views, and power leaves glitches out.

Power by unit
~~~~~~~~~~~~~

``scripts/power_table.py`` on the power check's ``power/instances.tsv``
(59.81 mW of cells and macros by Liberty, to which the check adds the stated
8.4 mW). Synthesis flattens the block, so only flip-flops, memories and
gates keep their unit's name:

.. list-table::
   :header-rows: 1

   * - Unit or cells
     - Cells
     - Memories (mW)
     - Clock (mW)
     - Flip-flops (mW)
     - Combinational (mW)
     - Total (mW)
   * - combinational cells and top-level registers
     - 123,086
     - 0
     - 0.01
     - 2.37
     - 16.59
     - 18.97
   * - ``u_dpd``, gain tables included
     - 1,811
     - 11.27
     - 0
     - 2.61
     - 0
     - 13.89
   * - clock tree buffers and gates
     - 1,111
     - 0
     - 8.58
     - 0
     - 0
     - 8.58
   * - ``u_correlator``
     - 3,749
     - 0
     - 0
     - 4.21
     - 0
     - 4.21
   * - ``u_cfr_0``, ``u_cfr_1``
     - 1,574 each
     - 0
     - 0
     - 3.00 each
     - 0
     - 6.00
   * - ``u_capture``, with its memories
     - 94
     - 1.81
     - 0.01
     - 0.02
     - 0
     - 1.84
   * - ``u_clip``
     - 809
     - 0
     - 0
     - 1.54
     - 0
     - 1.54
   * - ``u_solver``
     - 5,107
     - 0
     - 0
     - 1.05
     - 0
     - 1.05
   * - hold buffers
     - 4,322
     - 0
     - 0
     - 0
     - 0.91
     - 0.91
   * - ``u_orx_fifo``
     - 1,308
     - 0
     - 0
     - 0.71
     - 0
     - 0.71
   * - port buffers
     - 722
     - 0
     - 0
     - 0
     - 0.61
     - 0.61
   * - ``u_feedthrough``
     - 256
     - 0
     - 0
     - 0.54
     - 0
     - 0.54
   * - ``u_gram``
     - 2
     - 0.36
     - 0
     - 0
     - 0
     - 0.36
   * - rest (``u_core_registers``, ``u_sideband``, repair buffers and
       smaller units)
     -
     -
     -
     -
     -
     - 0.60
   * - all, with the stated 8.4 mW
     - 322,009 with taps and fill
     - 13.44 + 8.4
     - 8.62
     - 19.58
     - 18.17
     - 68.21

Own checks
----------

The own checks ran beside the sign-off in the same ``make release`` and all
passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - 16 chains, 18,241 flops, lengths and end flops as in
       ``scan_chains.txt``, no mismatch over 2,524 shift cycles (1,681 s of
       simulation); the chains carry 15 to 32 buffers each on
       ``core_clk``, 33 on the feedback chain and 8 on the register chain,
       port buffers included (59 to 607, 1,013 and 9 in the check's first
       run, on a clock-tree database before release 1.0:
       ``doc/own_checks.rst``, Scan shift results)
   * - four-state, RTL and final netlist
     - pass
   * - clock phases, RTL and final netlist
     - pass, shortest phase 0.500 ns, 9 switches each way
   * - clock phases with routed delays, both corners
     - pass: 10,839 phases at the slow corner and 10,843 at the fast, none
       under the steady wideband clock's (0.515 / 0.485 ns slow,
       0.509 / 0.491 ns fast)
   * - minimum pulse width at the register pins
     - pass in both rate modes at both corners; shortest low pulse
       461.2 ps on ``clk_wb`` at the slow corner
   * - clock report
     - insertion 315.2 ps from ``clk_wb`` and 316.4 ps from ``clk_nb``, core
       skew 45.6 ps, port registers within 14.6 ps of their mean
   * - SLVT share
     - 4.74% (6,930 of 146,203 standard cells)
   * - floorplan check
     - pass with its one listed miss: utilization at the floorplan 53.4%
       against 52%

Views
-----

``make views`` on the release's ``6_final.odb`` took about 18 minutes at two
threads beside the sign-off, and ``make check-views`` passed 9 of 9: the
abstract's 763 pins, the feed-through's 256 columns, the pin table's 761
signal pins, and the six timing models. ``build/flow/views/pin_order.csv``
equals the committed ``doc/pin_order.csv``.

Mode power windows
------------------

The two configurations of ``runs/mode_power.rst``, unchanged, on the
release layout:

.. list-table::
   :header-rows: 1

   * - Window of ``rate_switch``
     - Release 1.1 (mW)
     - Release 1.0 (mW)
   * - wideband segment (``signoff/power_wideband_segment.toml``)
     - 53.9 (check passed)
     - 87.4
   * - narrowband segment (``signoff/power_narrowband.toml``)
     - 42.2: 33.75 mW from ``power/instances.tsv`` plus the stated 8.4 mW;
       the check failed its ``period/clk_orx`` item as in release 1.0
     - 66.9

Rebuild from an empty build folder
----------------------------------

To see that the release layout does not depend on the starts it was built
in, a fresh clone of 12c795b with an empty build folder ran ``make release``
from synthesis. It was moved to f6d0879 during global routing, which
changes no input of a stage before the slew stage, and was stopped three
times to leave the machine's memory to other runs: in global routing, in
detailed routing (beside the release sign-off) and after detailed routing
(beside a CI run). Each time it went on, with ``make final``, from the stage
it had not finished; the documents-only commits up to e74b226 came in
before the ECO stage. It was not signed off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Against the release layout
   * - synthesis
     - 5 min 53 s in Yosys
     - ``1_2_yosys.v`` differs only in the source paths of its attributes,
       which name the clone's folder
   * - floorplan, placement
     - 10 min
     - ``2_floorplan.odb``, ``3_place.odb`` byte for byte equal
   * - scan stitching, clock tree and repair
     - 10 min 38 s
     - ``4_cts.odb`` byte for byte equal
   * - global routing and repair
     - 11 min 50 s
     - ``5_1_grt.odb`` byte for byte equal
   * - detailed routing, then fill cells
     - 55 min 45 s, peak 43.6 GB at 8 threads
     - ``5_2_route.odb``, ``5_3_fillcell.odb`` byte for byte equal
   * - ECO, three sessions
     - 84 min (65 min in the second route; the first 20 minutes beside a CI
       run)
     - the same first session (setup +9.8 ps, hold -5.0 ps before; 24 hold
       buffers; 420 cells added, resized or moved); ``5_4_eco.odb`` after
       the second route byte for byte equal. The databases between its
       sessions, which carry extracted parasitics, are not byte-equal
   * - slew
     - 3 min
     - the same swap (``place14670`` to ``BUFx3_ASAP7_75t_SL``);
       ``5_6_eco_slew.odb`` byte for byte equal
   * - final
     - 6 min
     - ``6_final.odb``, ``6_final.def`` and ``6_final.v`` byte for byte
       equal; ``6_final.spef`` equal but for its date line; ``6_final.gds``
       equal record for record but for the dates of the library and its
       204 structures (``BGNLIB``, ``BGNSTR``), and its picture byte for
       byte ``runs/gated_routed.png``

The release layout, built in starts, is therefore the layout that an
empty build folder gives at f6d0879.

Record
------

``runs/signoff.csv`` is the second start's, written by its ``--record``
run (``runs/gated_full_run.rst``). The release's ``record`` check found each
of its 19 figures equal to it.
