Release 1.2 run
===============

Release 1.2 carries three repairs and the area recovery of the unit-gated
registers (``runs/area_recovery.rst``). The repairs change what is laid out,
so the block was laid out once more and signed off from that one routed
database.

Repairs and their tests
-----------------------

Each repair has a test that failed on the RTL and constraints before it
(96b4f4f) and passes after it. The top-level bench and its cases are
unchanged.

.. list-table::
   :header-rows: 1

   * - Fault and cause
     - Repair
     - Test, before and after
   * - The CFR stage wrapped instead of saturating. In generator 0 the
       multiply's offset row is the delayed sample, so (pulse term - delayed
       sample) x 2^15 needs 33 bits, and the 32-bit carry-save sum wrapped
       98,301 to -32,771.
     - ``cfr_multiply`` sums in A_WIDTH + 17 bits (3a66502). The feedback
       gain multiplies keep their 18-bit product by name.
     - ``tests/unit/cfr/run_cfr.py`` case ``wide_window`` at one, two and
       three generators: before, ``sample 370: out 32767 -19374, expected
       -32768 -19374`` (two generators) and ``5 of 8 cases passed``; after,
       8 of 8. ``tests/unit/block`` case ``cfr_wrap``: before, DAC word
       ``I 8191 Q -8192``; after, ``-8192 -8192``.
   * - With both resets low, ``dac_valid`` stayed high with a frozen word.
       ``mux_clear_n`` stops the core clock before the core reset or the
       synchronous clear of ``dac_valid`` gets an edge.
     - A reset synchronizer on ``mux_clear_n`` in ``reset_control``
       (``stop_rst_n``) clears ``dac_valid`` asynchronously (f6c4cc0, then
       f40b8d5 after review row RV-1).
     - ``tests/unit/block`` cases ``resets`` and ``power_up``: before,
       ``dac_valid high in 1997 clk_wb cycles with both resets low``, also
       high for 3 cycles between the two releases, and ``FAIL block: 7
       runs``; after, 17 of 17 runs pass.
   * - Narrowband bounded the ``pclk`` crossings with ``clk_wb`` at
       1356.3 ps, against the rule of one period of the faster clock.
     - Each mode sets ``::idle_leg_period`` (449a708).
     - ``tests/unit/constraints``: before, ``narrowband.sdc: pclk -> clk_wb
       bound 1356.3, faster clock period 1000.0``; after, 8 of 8 crossings
       in each of the three files.

Review
------

The both-low mend had a design review before the layout
(``doc/design_review.rst``, rows RV-1 to RV-8). Its first version, f6c4cc0,
cleared ``core_rst_n``, ``core_in_reset`` and ``dac_valid`` asynchronously.
That took the core reset register out of the scan chains (RV-1, serious), so
f40b8d5 keeps the core reset synchronous and scanned and clears only
``dac_valid`` asynchronously. A first start of the layout on 449a708 was
stopped in synthesis for that change.

Clock tree: leaf balance
------------------------

The second start, on f40b8d5, was stopped after the clock tree. The clock
report on its ``4_cts.odb`` (placement parasitics, clock wires on M6) read::

    insertion from the clk_wb pin         355.3 ps  (limit 350.0)  MISS
    core skew                              96.0 ps  (limit  80.0)  MISS
    port registers from their mean         30.5 ps  (limit  30.0)  MISS
    earliest core arrival 259.3 ps, port mean 333.6 ps, farthest port register dac_data[12]$_DFF_P_/CLK

The earliest register, ``correlator_done``, sat with five others on a leaf
of the correlator gate's subtree that came 22 ps before any other register
(281 ps). The latest registers are the north feed-through registers
(``u_feedthrough.north[255]`` at 355.3 ps), the farthest from the clock root
on the south edge. The DAC port leaves came at 303 to 312 ps against a port
mean of 333.6 ps.

``flow/clock_leaf_balance.tcl`` (8758238, with two corrections in 05937b3
and d6de143) puts a ``BUFx4f_ASAP7_75t_SL`` ahead of the loads of each leaf
more than 70 ps before the latest register and of each port leaf more than
20 ps before the port mean. Tried on the same ``4_cts.odb``, it buffered 20
leaves in two rounds::

    insertion from the clk_wb pin         355.3 ps  (limit 350.0)  MISS
    core skew                              69.5 ps  (limit  80.0)  ok
    port registers from their mean         17.6 ps  (limit  30.0)  ok

Insertion is set by the north feed-through registers, which the balance
does not touch. With placement parasitics it stays 5 ps over the limit; the
limit is judged on the routed and extracted tree (see Figures). The first
two starts of the step in the flow stopped: once with EST-0104 at the first
``insert_buffer``, because the scan order ahead of it had rewired nets since
the last estimate, and once at the second read of the SDC, which the SDC
procedures refuse because an input delay with a reference pin can't be set
twice. d6de143 estimates before each round and runs the balance ahead of the
one read of the built-tree SDC.

Checks seen to fail on a bad input
----------------------------------

The checks that came with the gated groups were each run once on a bad
input in a scratch clone:

* the synthesis guard, on RTL with a clock gate added below the capture
  unit's gate: ``ERROR: TCL interpreter returned an error: Clock gates below
  the unit gate u_capture_clock.u_icg: 1``, and ``make synth`` stopped;
* ``make clock-gate-report GATE_REPORT_DB=`` a missing file: both
  ``gate_enable_slack: FAIL cannot read ...`` and ``clock_duty: FAIL cannot
  read ...``, exit status 2;
* ``scripts/area_table.py`` on a missing netlist (``No such file or
  directory``) and on a netlist with an unknown cell (``unknown cell types:
  FOOBAR_ASAP7_75t_R``), exit status 1 each.

FLW 938, the clock-tree step's stop on a gate below another gate, was not
run on a bad input. It needs a database that passes synthesis with such a
gate, which the synthesis guard above now prevents for the unit gates.

Build
-----

The layout was built in one build folder that started empty, on a fresh
clone. Synthesis, floorplan and placement ran on f40b8d5, and the clock tree
and every later stage on d6de143, whose changes touch only the clock-tree
step's inputs: the make reported ``cts inputs changed`` and kept the earlier
stages by their content stamps. At 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 12.5 min (6.7 min of it ``equiv_simple``)
     - 137,874 cells, 21,461.7 um2; the equivalence step proved 80,168 cones
   * - floorplan and placement
     - 13 min
     - starting utilization 52.16%
   * - clock tree
     - 17 min
     - 78 gates on the core tree, 20 leaf-balance buffers, 4,197 hold
       buffers; setup +10.6 ps, hold +7.0 ps after repair (placement
       parasitics)
   * - global routing
     - 12 min
     - no overflow (M2 36.35%, M3 40.41%), 52 hold buffers
   * - detailed routing
     - 57 min, peak 42.6 GB
     - 0 violations, 681,919 um
   * - ECO
     - 86 min (67 min in the second route)
     - routed setup +14.7 ps, hold +1.3 ps with both corners; 348 cells
       added, resized or moved; 151 hold buffers with the fast corner
       alone (hold +12.0 ps in that session); second route 0 violations,
       681,913 um
   * - slew stage
     - 2 min
     - 0 pins over a slew or capacitance limit, 0 swaps
   * - final stage and GDS
     - 7 min
     -

Clock tree on the routed layout
-------------------------------

``make check-clock-final`` (``scripts/clock_report.tcl`` on ``6_final.odb``
with its SPEF)::

    insertion from the clk_wb pin         326.5 ps  (limit 350.0)  ok
    core skew                              61.3 ps  (limit  80.0)  ok
    port registers from their mean         16.6 ps  (limit  30.0)  ok
    earliest core arrival 265.2 ps, port mean 307.3 ps, farthest port register ft_out[0]$_DFF_P_/CLK

From ``clk_nb`` the insertion is 327.6 ps, with the same skew and spread.
The routed and extracted tree reads 28.8 ps less insertion than the built
tree with placement parasitics (355.3 ps).

Record
------

The layout's figures had moved from release 1.1's ``runs/signoff.csv``
(synthesized cells -4.0%, placed cell area -1.7%, and the narrowband
crossing bounds), and the sign-off refuses ``--record`` beside
``--release`` (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). ``signoff run --record`` therefore
ran first, with ``--only bench,size,goals,exceptions,constrained,slack,power``
and then ``--only placement``, on the same layout. It wrote 16 figures
(``goals`` had no figure to judge in a run without ``placement``), and its
``slack`` check failed with the shift-mode hold below. Wire length
(681,913 um against 691,515 um) is within 2% and was not renewed. The file
was committed in dee536e.

Hold in shift mode
------------------

The ``slack`` check fails one item::

    fail hold/shift/FF: -0.00474 ns (at least 0), ft_in[117] to u_feedthrough.north[117]$_DFF_P_/D; 2 of 37097 endpoints miss, by 0.005792 ns in all

The second endpoint is the SI of
``u_correlator.u_magnitude.power_delay[0][24]``, from ``scan_in[3]``, at
-1.1 ps. In shift mode the tester budget holds the inputs 0 ns after the
mean ``scan_clk`` arrival, and both registers' leaves got a ``BUFx4f``
from the leaf balance (the north feed-through leaf as a port leaf, the
correlator leaf as an early one). Their clocks come about 20 ps later than
in release 1.1, which had +6.6 ps of hold there.

No flow stage saw it. The flow's SDC times the ports against the PLL
clocks, and a session on the slew stage's database with ``shift.sdc`` at the
fast corner found no path from ``ft_in[117]`` at all: the kit's clock-gate
cells carry ``when`` conditions on ENA and SE, so with ``test_mode`` at 1
OpenSTA passes no ``scan_clk`` edge through the scan leg's gate. The
sign-off reads the kit's sequential Liberty with those conditions dropped.
A swap of the ``ft_in[117]`` path's two LVT buffers to RVT would have
covered that path, but the ``scan_in[3]`` path has one cell, already RVT,
so both need a hold buffer at the pin and a route. That was not done in
this run, and the miss is listed in ``signoff/pending``.

Power by unit
-------------

``scripts/power_table.py`` on the ``power`` check's ``instances.tsv``
(59.77 mW of cells and macros by Liberty, to which the check adds the
stated 8.4 mW, 68.17 mW in all; release 1.1's in ``runs/release11_run.rst``):

.. list-table::
   :header-rows: 1

   * - Unit or cells
     - Cells
     - Memories (mW)
     - Clock (mW)
     - Flip-flops (mW)
     - Combinational (mW)
     - Total (mW)
     - Release 1.1 (mW)
   * - combinational cells and top-level registers
     - 117,764
     - 0
     - 0.04
     - 2.26
     - 16.93
     - 19.23
     - 18.97
   * - ``u_dpd``, gain tables included
     - 1,811
     - 11.27
     - 0
     - 2.58
     - 0
     - 13.86
     - 13.89
   * - clock tree buffers and gates
     - 1,674
     - 0
     - 8.61
     - 0
     - 0
     - 8.61
     - 8.58
   * - ``u_correlator``
     - 3,749
     - 0
     - 0
     - 4.19
     - 0
     - 4.19
     - 4.21
   * - ``u_cfr_0``, ``u_cfr_1``
     - 1,580 each
     - 0
     - 0
     - 3.02, 3.01
     - 0
     - 6.03
     - 6.00
   * - ``u_capture``, with its memories
     - 94
     - 1.83
     - 0.01
     - 0.02
     - 0
     - 1.86
     - 1.84
   * - ``u_clip``
     - 809
     - 0
     - 0
     - 1.55
     - 0
     - 1.55
     - 1.54
   * - hold and port buffers
     - 4,742, 722
     - 0
     - 0
     - 0
     - 0.96, 0.66
     - 1.62
     - not split
   * - ``u_orx_fifo``, ``u_solver``, ``u_feedthrough``, the Gram memory
       and the other units
     - 7,194
     - 0.36
     - 0.02
     - 2.43
     - 0.03
     - 2.84
     - not split

The ``rate_switch`` windows read 54.62 mW (wideband) and 42.72 mW
(narrowband, whose check fails its ``clk_orx`` period item as before;
``runs/mode_power.rst``).

Clock slew
----------

The ``clocks`` check fails three items, one finding in the three modes::

    fail slew/wideband/TT: 61.798 ps (at most 60), dpd_q[1]$_SDFF_PN1_/CLK; 32 of 18267 pins over

All 32 pins are on one leaf of 33 registers, which
``leaf_balance_514279``, a ``BUFx4f_ASAP7_75t_SL``, drives. The balance put
that buffer on 20 leaves, 19 of them with 32 or 33 registers, where the
tree's own leaf buffers are ``BUFx16f``. The 60 ps limit on clock pins is
the sign-off's; the flow's slew stage reads the Liberty and SDC limits and
found no pin over them. A stronger buffer has another footprint, so it
needs a route as well, and the miss is listed in ``signoff/pending``.

Sign-off
--------

``make release`` on dee536e (``signoff run --release`` beside the own
checks) ran from 07:31 to 08:23 UTC, beside ``make views`` and
``make check-views``. Its verdict::

    SIGNOFF FAIL typhoon_dpd (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The checks that passed: ``size`` 2 of 2, ``structure`` 7 of 7,
``placement`` 4 of 4, ``bench`` 19 of 19, ``design`` 14 of 14, ``equiv``
6 of 6, ``coverage`` 3 of 3, ``lvs`` 7 of 7, ``grid`` 7 of 7, ``mutants``
(the five survivors of ``doc/testbench.rst``), ``gatesim`` 24 of 24,
``drc`` 3 of 3, ``macros`` 15 of 15, ``crossings`` 14 of 14, ``rtl`` 7 of
7, ``power`` 6 of 6, ``parasitics`` 3 of 3, ``electrical`` 19 of 19,
``corners`` 14 of 14, ``ir`` 2 of 2, ``exceptions`` 3 of 3,
``constrained`` 26 of 26 and ``sdc`` 33 of 33; ``routing`` 5 of 5 (3,142 s, the longest); ``goals`` 5 of 5 (``power_mw`` 68.175 against at most 70.0) and ``record`` 19 of 19 within 2% of ``runs/signoff.csv``.
``slack`` failed 1 of 72 items and ``clocks`` 3 of 27, the two listed
misses above. The DRC deck ran on 92 of 456 windows and left 39,117 markers
in 16 rules that stock blocks break too, and the SRAMs are black boxes in
``drc`` and ``lvs``, as in release 1.1.

The own checks all passed: the scan-shift simulation (18,252 flops in 16
chains), the four-state simulation on RTL and final netlist, the rate-switch
clock phases on RTL, final netlist and with routed delays (11,127 phases at
the slow corner, none under 0.510 / 0.488 ns), the minimum pulse width in
both rate modes at both corners, the clock report (above), the SLVT share
(6.52%) and the floorplan check (no unlisted miss, 0 listed).

``make views`` and ``make check-views`` ran beside the sign-off in about
20 minutes at two threads: 9 of 9 checks passed, and ``pin_order.csv``
equals the committed ``doc/pin_order.csv``.
