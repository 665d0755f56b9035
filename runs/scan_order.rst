Scan chain order on the clock tree
==================================

In the release run the clock-tree step's hold repair inserted 7,572 buffers.
That step, rebuilt on the release placement, put 4,274 of them on the
links from one scan flop's QN to the next flop's SI, which toggle with the data
in the functional modes. These links are now stitched again once the tree is
built (``flow/scan_order.tcl``), and the same step inserts 3,465 buffers, 91
of them on scan links. Every figure below comes from ``make cts-trial-only``
at four threads on the ``3_place.odb`` of the released RTL (commit 901b0ee),
against that build's own ``4_cts.odb`` from ``make cts``.

Cause
-----

``flow/scan_stitch.tcl`` stitches the chains by placement before the tree is
built. It walks each strip row by row, so consecutive flops are neighbours on
the die, but the tree builder clusters flops into leaves of up to 32 and hangs
the functional clock gates wherever their arrival fits. Two neighbours then
often hang on different leaves or behind different gates. The branches that
two such flops do not share count as skew, and the early and late derates of
5% act on them on top of the 8 ps hold uncertainty. The scan flop gives 29 to
35 ps from clock to QN at the fast corner, so a link within one leaf keeps its
margin and a link across a gate mostly does not.

The worst link of the placement order shows it. Both flops sit in the
solver, behind two different clock gates that hang on one level-2 tree net,
one directly and one behind a gate-group buffer. The report at the fast
corner, ``clk_nb`` (``clk_wb`` and ``scan_clk`` read the same slack)::

    19.0  109.0 ^ clkbuf_2_1_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
    25.8  134.9 ^ _244933_/GCLK (ICGx1_ASAP7_75t_L)
    14.9  149.8 ^ clkbuf_0__125999_/Y (BUFx16f_ASAP7_75t_SL)
    16.2  166.0 ^ clkbuf_3_7__f__125999_/Y (BUFx16f_ASAP7_75t_SL)
     0.3  166.3 ^ u_solver.coefficient_q[17][31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    28.6  194.8 v u_solver.coefficient_q[17][31]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     0.0  194.9 v u_solver.y_word[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   ...
    21.8  125.2 ^ clkbuf_2_1_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
    39.2  164.4 ^ clock_gate_group_3/Y (BUFx16f_ASAP7_75t_SL)
    18.8  183.2 ^ _244969_/GCLK (ICGx1_ASAP7_75t_L)
    17.7  200.9 ^ clkbuf_0__126035_/Y (BUFx16f_ASAP7_75t_SL)
    19.6  220.5 ^ clkbuf_3_1__f__126035_/Y (BUFx16f_ASAP7_75t_SL)
     0.4  220.9 ^ u_solver.y_word[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     8.0  228.9   clock uncertainty
   -16.2  212.7   clock reconvergence pessimism
     4.7  217.5   library hold time
         -22.6   slack (VIOLATED)

Every link of the placement order was timed after the tree and its own edits,
before repair, with the flow SDC at both corners. Under a copy of
``constraints/shift.sdc`` with ``test_mode`` left free (OpenSTA passes no
clock through a gate whose SE is held at 1) and with only ``scan_clk``
defined, every link had the same slack.

.. list-table:: Links of the placement order, before repair, against the 10 ps margin
   :header-rows: 1

   * - Link
     - Links
     - Under 10 ps
     - Negative
     - Worst (ps)
     - Hold buffers after repair
   * - both flops on one leaf
     - 10,760
     - 0
     - 0
     - +13.8
     - 0
   * - other leaf, same gate or none
     - 3,845
     - 790
     - 97
     - -19.6
     - 868
   * - behind another clock gate
     - 3,599
     - 2,698
     - 766
     - -22.6
     - 3,406

The feedback chain (14) is the plain case. Each FIFO entry has its own clock
gate, and placement interleaves the entries bit by bit (``entries[8][61]``,
``entries[9][61]``, ``entries[8][64]``). 1,025 of its 1,113 links crossed a
gate, with a median slack of +5.2 ps, and 1,013 fell under the margin. The
``clk_orx`` and ``pclk`` trees enter through their AO22 test muxes, which
every flop of a chain shares, so the muxes add no skew to a link. The APB
chain (15) crosses few gates and had four links under the margin.

Fix
---

``flow/scan_order.tcl`` is sourced from ``flow/clock_tree_post.tcl`` after
the gate moves, the SRAM clock buffers, the trunk root and their
``detailed_placement`` and ``estimate_parasitics``, and before the SDC is
read again and ``repair_design`` and ``repair_timing`` run. It walks each
chain back from its ``scan_out`` gate, groups the chains by clock root as the
placement stitch does (up through buffers and clock gates to the clock mux),
and walks each root's tree depth first through its buffers and gates. At
each net the next branch is the nearest one whose latest clock arrival is at
most 5 ps after the flop where the chain stands, else the earliest one. The
net's own flops come last, ordered nearest first and then shortened by 2-opt.
A link between branches therefore launches on the later clock, and a branch
behind a gate is entered before the buffered branches beside it. The walk
starts at the root's first ``scan_in`` pin and is cut at the chains' present
lengths. No chain ends on a synchronizer's first stage, and
``scan_chains.txt`` is written again in chain order.

The script stops with FLW-0948 when a chain already carries a buffer between
two flops, and with FLW-0949 when a net clocks more than 128 scan flops, which
means that no tree has been built. Run on this build's ``4_cts.odb`` it
stopped with ``Chain 0 has a buffer after
u_correlator.u_basis.g_align[2].delay_i[2][3]``, and on
``3_6_ci_stitched.odb`` with ``_126049_ clocks 151 scan flops directly``.
``flow/scan_stitch.tcl`` is unchanged apart from its header, and
``flow/ci_stitch.tcl`` still stitches by placement for the early sign-off,
which only needs the ``scan_in`` paths. The ``cts`` content hash now includes
``flow/scan_order.tcl``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement order (``make cts``)
     - Tree order (``make cts-trial-only``)
   * - consecutive flops on different leaves
     - 7,444
     - 977
   * - scan links under 10 ps before repair
     - 3,488
     - 88
   * - scan links with negative hold before repair, worst
     - 863, -22.6 ps
     - none, 0.0 ps
   * - hold TNS on scan links before repair
     - -7,448 ps
     - 0
   * - endpoints with hold violations (``RSZ-0046``)
     - 4,378
     - 969
   * - hold TNS before repair
     - -33,514.7 ps
     - -28,933.6 ps
   * - hold buffers (``RSZ-0032``)
     - 7,572 (+2.4% area)
     - 3,465 (+1.1% area)
   * - hold buffers on scan links
     - 4,274 on 3,495 links
     - 91 on 90 links
   * - buffers from ``scan_in`` to ``scan_out``, chains 0 to 13, 14, 15
     - 80 to 632, 1,033, 9
     - 6 to 21, 24, 7
   * - QN to SI wire (Manhattan, pin to pin)
     - 33,497 um
     - 40,886 um
   * - legalized HPWL after repair
     - 584,579 um
     - 588,312 um
   * - ``repair_design``
     - 149 buffers in 31 nets
     - 114 buffers in 35 nets
   * - worst setup and hold after repair
     - +11.4 ps, +9.9 ps
     - +11.3 ps, +8.0 ps
   * - ``repair_timing``, whole step
     - 236 s, 708 s at 8 threads
     - 161 s, 780 s at 4 threads

The figures before repair in the tree order were read in a session that
built the tree on the same placement and stopped at the hook. Its
``scan_chains.txt`` equals the trial's.

The clock report is the same for both, since the tree is untouched: 336.4 ps
of insertion from ``clk_wb``, 49.8 ps of core skew and 23.8 ps of port spread.
The worst hold after repair is a functional path in both runs, read only after
the final ``detailed_placement`` moved cells: the Gram memory's write data at
+9.9 ps before, and the read address of gain table 3 at +8.0 ps after. The SI
wire grows by 22%, because a leaf's flops lie among those of other leaves.
That is 7.4 mm against 676 mm of routed wire in the release, and 4,183 fewer
cells on the chains.

Of the 3,374 hold buffers that remain off the chains, 1,048 sit behind
``ft_in`` and 829 behind ``orx_data`` (the worst endpoint before repair is
``u_orx_fifo.orx_word[3]`` at -223.8 ps), whose minimum input delay of 0 is
counted against the propagated clock. That is a constraint question and is
not changed here.

Newer RTL
---------

The newer RTL gates the capture, correlator and solver at their subtree
roots and puts a gate in front of each SRAM clock pin. A session took its
``3_place.odb`` and the working copies of ``flow/clock_tree_pre.tcl`` and
``flow/clock_tree_post.tcl`` that go with it, built the tree to the same hook
point and timed the links before repair. The script followed the chains
through the unit gates and skipped the SRAM gates, which clock no scan flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement order
     - Tree order
   * - consecutive flops on different leaves
     - 7,627
     - 988
   * - scan links under 10 ps, negative, worst
     - 3,816, 1,043, -90.8 ps
     - 78, 19, -35.8 ps
   * - hold TNS on scan links
     - -23,222 ps
     - -270 ps
   * - QN to SI wire
     - 33,008 um
     - 42,883 um

The negative links left are in the solver, where the unit gate and the
gates below it spread the arrivals by more than the walk can follow without
leaving the leaf order. Repair was not run on this RTL.

Checks and open items
---------------------

The scan shift check (``scripts/scan_shift_check.sh``) on ``4_cts.odb``
written as Verilog traced all 16 chains and 18,220 flops, and the lengths and
end flops agreed with the new ``scan_chains.txt``. The shift then passed,
with 2,520 shift cycles and no wrong or unknown bit (887 s of simulation,
15 minutes in all). None of the 16 chains ends on a synchronizer's first
stage.
``flow/ci_stitch.tcl`` ran on ``3_place.odb`` and wrote
``3_6_ci_stitched.odb`` and chains equal to the placement stitch of the clock
tree step, and it kept that step's ``scan_chains.txt``.

Not checked: global routing, detailed routing and sign-off with the new order,
so the hold buffers that global routing adds (703 in the release) and the
routed SI wire are not measured. ``signoff run --early`` was not run. The 5 ps
tolerance of the walk was not tuned. On the newer RTL only the figures before
repair were measured.
