Area recovery runs
==================

Release 1.1 starts at 53.4% utilization in release 1.0's outline, against the
specification's 52%. The cause is in ``runs/power_recovery.rst`` (trials A
and B): the registers behind the capture, correlator and solver gates that
have enables of their own became multiplexers, about 6,000 cells. The flow now
clocks each group of eight or more such registers that share an enable from
the core clock through a gate of its own, with the unit's enable ANDed into
the group's (``flow/synth.tcl``, ``flow/unit_gate_enables.py``; section Clock
gating of idle units in the clocks and resets specification). Review rows
G-4 to G-9 in ``doc/design_review.rst`` came before the change.

These runs are trials in scratch build folders, not a release. Release 1.2
has not been run yet.

Synthesis
---------

Counted in the netlist just before ``clockgate``, 2,875 registers sit behind
the three unit gates with an enable of their own, in 104 groups: the
solver's coefficient words (22 enables of 64 registers, from the array's
write enables), its operand, result and request registers (22 to 166 each),
the correlator's Gram write data (82) and cycle count (32), the capture's
address counters and feedback delay, and many groups of one to six
registers. Synthesis now moves the groups of eight or more (2,723 registers)
and leaves 152 registers in smaller groups with their multiplexers::

    u_capture_clock.u_icg: 92 registers, 26 with an enable of their own moved to the root clock, 3 left in enable groups under 8
    u_correlator_clock.u_icg: 3886 registers, 179 with an enable of their own moved to the root clock, 13 left in enable groups under 8
    u_solver_clock.u_icg: 5277 registers, 2518 with an enable of their own moved to the root clock, 136 left in enable groups under 8
    Clock gates added with SE on test_mode: 75

The equivalence step folds the netlist with multiplexers only and the new
one onto the core clock and proves them equal. Run on its own on trial E's
move, it proved 81,282 ``$equiv`` cells in 4 min 56 s, and inside trial G's
synthesis it made that step 12 min 27 s in all, against 5 min 53 s for
release 1.1. On a bad input, a move that left out each register's own reset
(the fault of review row G-4), it stopped with ``ERROR: Found 109 unproven
$equiv cells``.

Area by unit and class, from ``scripts/area_table.py`` on each synthesized
netlist (release 1.0 from its own RTL and flow, trial G at 2e3776f's
synthesis). Combinational cells lose their unit in the flat netlist, so they
are counted with the unit that most of their loads belong to.

.. list-table::
   :header-rows: 1

   * - Unit or class
     - Release 1.0 (um2)
     - Release 1.1 (um2)
     - Trial G (um2)
   * - ``u_solver``
     - 3,465.5
     - 3,968.7
     - 3,486.7
   * - ``u_correlator``
     - 3,903.5
     - 3,942.5
     - 3,909.6
   * - ``u_capture``, with its memories
     - 737.1
     - 738.1
     - 738.9
   * - every other unit
     - 13,280.9
     - 13,342.3
     - 13,279.1
   * - flip-flops
     - 5,317.5
     - 5,323.6
     - 5,323.6
   * - clock gates
     - 25.2 (96 gates)
     - 10.2 (39)
     - 23.1 (88)
   * - and-or cells, where multiplexers map
     - 2,437.5
     - 2,810.9
     - 2,458.2
   * - simple gates
     - 3,526.0
     - 3,727.7
     - 3,526.8
   * - adder cells
     - 6,328.9
     - 6,302.7
     - 6,328.4
   * - buffers
     - 587.3
     - 651.7
     - 589.4
   * - total cells
     - 137,195
     - 143,657
     - 137,577
   * - total area
     - 21,387.0
     - 21,991.6
     - 21,414.3
   * - starting utilization
     - 51.98%
     - 53.4%
     - 52.04%

The solver gives back 482 um2 and the block is 27 um2 over release 1.0, so
no further search for redundant cells was needed. The floorplan check passed
on trial G's placement with no listed miss (``floorplan_check: no unlisted
miss, 0 listed``).

Clock-tree trials
-----------------

Each trial ran the clock-tree step on its own placement, and ``make
cts-trial`` read it with placement parasitics at the slow corner. Trials B
to D are release 1.1's, from ``runs/power_recovery.rst``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion (ps)
     - Core skew (ps)
     - Port spread (ps)
     - Hold buffers
     - Setup after repair (ps)
   * - D
     - release 1.1's tree
     - 332.2
     - 53.8
     - 16.1
     - 3,686
     - +11.3
   * - E
     - every enabled group moved (119 synthesis gates), eight gates to a net
     - 363.9
     - 82.7
     - 28.3
     - 4,446
     - +11.9
   * - F
     - E's placement, at most two or four gates to a net, join swapped
       before the tree and a trunk repeater
     - 365.1
     - 69.1
     - 22.8, 23.4
     - 4,208, 4,244
     - +13.2
   * - G
     - groups of eight or more (75 synthesis gates), four gates to a net,
       join an OR3x1 after the tree
     - 349.5 (``clk_nb`` 350.6)
     - 63.3
     - 31.3
     - 4,059
     - +13.2

In trial E the latest registers were feed-through port registers at
363.9 ps. The path to them showed the cause::

    clkbuf_2_3_0_core_clk/Y   net loads 16, of them 8 clock gates, slew 77.8 ps
    clkbuf_3_7_0_core_clk/A   slew 99.0 ps

Eight gates hung on one level-2 net had loaded it, so the flow hangs at most four
gates on a net and puts the rest in groups behind a ``BUFx16f``, and gates
only groups of eight or more, which leaves 78 gates on the tree in place of
122. The enables of every gate kept over 79 ps of setup slack in wideband
and over 420 ps in narrowband at the slow corner (trial G, ``make
clock-gate-report``), so the combinational state compare in the unit
enables is not a problem.

Trial G still reads 0.6 ps over the insertion limit from ``clk_nb`` and
1.3 ps over the port spread, with placement parasitics. The feed-through
registers on the north edge arrive at 322.6 to 349.5 ps (mean 333.2), against
303.9 to 329.1 ps in release 1.1's trial, while ``dac_data`` arrives from
300.9 ps. The path to ``ft_out[249]`` runs through a level-5 buffer at
(114.5, 148.2) um to a leaf at (170.6, 160.9) um with a 60 ps slew, so the
tree builder's own topology on the new placement adds the time, and no gate
loads that path. In release 1.1 the routed and extracted tree read 17 ps
less insertion than its trial and 1.5 ps less port spread, but trial G was
not extracted, so both items are open.

Duty cycle
----------

The low pulse at the registers fell to 461.2 ps on ``clk_wb`` at the slow
corner in release 1.1. ``scripts/clock_duty.tcl`` follows the rising and
falling arrivals stage by stage to the register with the shortest low pulse
on release 1.1's final layout with its SPEF::

    pin                              cell                 gap (ps)   step (ps)
    clk_wb_buffer/Y                  BUFx4f_ASAP7_75t_SL     501.6       1.8
    u_clock_mux.u_leg_wb.u_icg/GCLK  ICGx1_ASAP7_75t_SL      502.0       0.3
    u_clock_mux.u_join/Y             OR3x2_ASAP7_75t_SL      517.4      15.4
    core_clock_root/Y                BUFx24_ASAP7_75t_SL     521.4       4.0
    clkbuf_0_core_clk/Y              BUFx16f_ASAP7_75t_SL    530.5       9.0
    clkbuf_1_0_0_core_clk/Y          BUFx12f_ASAP7_75t_SL    532.4       1.9
    clkbuf_2_1_0_core_clk/Y          BUFx12f_ASAP7_75t_SL    533.8       1.4
    clkbuf_3_3_0_core_clk/Y          BUFx12f_ASAP7_75t_SL    534.0       0.3
    clkbuf_5_15_0_core_clk/Y         BUFx12f_ASAP7_75t_SL    537.0       3.3
    clkbuf_leaf_168_core_clk/Y       BUFx16f_ASAP7_75t_SL    538.9       1.9

The gap is the falling arrival minus the rising one, so 38.9 ps beyond half a
period is lost from the low phase. The glitch-free mux's OR3 gives the
largest share, 15.4 ps, since its NOR3 stage pulls up through three devices
in series. The leg gate adds 0.3 ps, the port buffer 1.8 ps, and the tree's
buffers 21.8 ps, of which 9.0 ps at the tree's root buffer, whose input sees
a 118 ps slew at the end of the 120 um trunk. Swapping cells on the same
layout, the OR3 as an OR3x1 gave 10.5 ps and as an OR3x4 24.0 ps, since the
larger output stage loads the NOR3 stage more. On release 1.1's tree with
placement parasitics, the OR3x1 cut the worst gap by 6.1 ps for 6.2 ps more
arrival at the tree's root buffer, and a ``BUFx16f`` halfway along the trunk
cut another 2.6 ps. The two together added 10.1 ps there, and 13.6 ps in
trial F against trial E. The flow now swaps the join to an OR3x1
once the root buffer takes the trunk, and leaves the trunk alone. Trial G's
worst gap is 27.8 ps with placement parasitics.

Routed trial
------------

Trial G went on through global routing (no overflow; M2 36.07% and M3
40.46% of resources, against 37.80% and 41.35% in release 1.1's trial C; 192
hold buffers and 28 setup buffers in repair) and detailed routing (0
violations, 678,260 um of wire against 691,515 um in release 1.1), 59 min at
eight threads. The ECO, final stage and sign-off did not run in this
session.

The sign-off's own power check then ran on that database before any ECO, as
it did on release 1.1's trial C::

    signoff run signoff/typhoon_dpd.toml --only power -D stage=5_3_fillcell
    PASS  power        6 of 6 items passed, 468 s
    figures: power_mw=67.771

That is 0.62 mW under trial C's 68.395 mW at the same point, and under the
limit of 70.0 mW. By unit (``scripts/power_table.py`` on the check's
instance table), the solver's registers draw 0.64 mW against 1.1 mW, the
clock tree 8.74 mW against 8.6 mW, the hold buffers 0.94 mW against 1.1 mW,
and the correlator 4.19 mW against 4.2 mW. The two ``rate_switch`` windows
were not measured again.

Open after these runs
---------------------

- Release 1.2 has not run: the ECO, final stage, sign-off and own checks of
  the new design are still to come, from an empty build folder.
- Trial G reads 350.6 ps of insertion from ``clk_nb`` and 31.3 ps of port
  spread with placement parasitics, over the limits of 350 and 30 ps. The
  routed tree was not extracted and measured.
- The gating bench of ``tests/unit/gating`` was not run on the netlist (review
  row G-5), and the enable logic of the moved registers is not observable in
  scan capture (G-8).
