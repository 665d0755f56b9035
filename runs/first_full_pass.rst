First full pass to GDS
======================

The RTL of commit 6fa9bb8 went through the whole flow once, from synthesis to
GDS, with ``NUM_CORES = 8`` up to placement and 10 from the clock tree on. The
flow was that of commit 38984a1 with ``flow/final_pre.tcl`` added for the
final netlist. ``signoff run`` then ran whole, in all three modes, and the own
checks ran on the final layout. The result is not signed off. Each miss is a
row in ``signoff/pending``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 8 min
     - 137,353 cells, 21,410.5 um2 with the macros, 18,245.9 um2 of standard
       cells
   * - floorplan, placement
     - 14 min
     - 18,265 scan flops swapped in, core 181.76 x 227.07 um at 52.0%
   * - scan stitching, clock tree, repair
     - 18 min
     - 16 chains; setup WNS +18.7 ps and hold WNS +9.8 ps over both corners
       after 6,676 hold buffers
   * - global routing, repair
     - 15 min
     - no overflow, 19.3% of the routing resources used; setup WNS +17.4 ps,
       hold WNS +10.0 ps after 350 more hold buffers
   * - detailed routing
     - 57 min, 43 GB peak
     - 31,820 violations after the first iteration, 0 after the seventh
   * - fill cells, final report, GDS
     - 10 min
     - 21 nets renamed apart from their buffers, 170 MB GDS

Global routing
--------------

The first global route kept about 180 tracks of overflow in a few routing
cells after 25 rounds, each on a clock root net::

    violation type: Horizontal congestion
        srcs: net:clknet_0__127046_
        comment: capacity:17 usage:200 overflow:183

The cells lay where an M7 strap pair crosses an M6 pair, so the second route
moved the 68 clock buffers and gates found in such crossings sideways. The
overflow moved with the nets, to about 60 cells by round 10. Every net in
the reports carried the tree builder's non-default rule, and each charged
about 200 tracks wherever it went. The third route, with the rule taken off
the 197 clock nets (``flow/global_route_pre.tcl``), had no overflow in the
first pass and took 19 s.

Sign-off
--------

``signoff run signoff/typhoon_dpd.toml`` took 35 min. It passed lock, size,
placement, structure, design, bench, grid, equiv, coverage, crossings, lvs,
macros, gatesim, parasitics, corners, power, drc, mutants, routing, exceptions,
sdc and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner (wideband, SS)
     - +9.5 ps
   * - hold slack, functional modes (FF)
     - -2.8 ps at one endpoint, a gain table's read address
   * - hold slack, shift mode (FF)
     - -11.0 ps at 47 input endpoints, -38.7 ps at 34 of 335 outputs
   * - clock insertion from ``clk_wb`` and ``clk_nb`` (SS, extracted)
     - 314.6 ps and 316.2 ps
   * - core skew, port registers from their mean
     - 68.2 ps, 18.7 ps
   * - power on the workload run (wideband, TT)
     - 93.96 mW
   * - static IR drop
     - 6.59% on VSS and 6.21% on VDD, at the gain table in the south-east
   * - placed standard-cell area, wire length
     - 20,469 um2, 664,890 um
   * - router violations, DRC markers, LVS opens and shorts
     - 0

It failed these:

* ``slack``: the hold misses in the table. The flow's SDC gives the shift
  mode's tester budgets only to the scan ports, so repair never saw the
  shift-mode hold of the other ports.
* ``ir``: the grid feeds the south-east gain table through the sparse M7
  straps and the 0.12 um M5 straps over it.
* ``clocks`` and ``electrical``: ``clk_wb`` and ``clk_nb`` reach the two
  synchronizer flops of their mux leg with no buffer between, and the set
  pin of ``nb_on`` sees a 342 ps slew against the 320 ps limit.
* ``constrained``: ``scan_in`` and ``scan_out`` had no delays in the
  functional modes. Both now keep a bound on their wire delay there
  (``constraints/rate_mode.tcl``).
* ``rtl``: synthesis widens each delay line into a few long memory words and
  names the flops after them, and recodes four state machines, so the check
  pairs the wrong registers. All 319 outputs are proved equal, and equiv and
  gatesim pass.
* ``record``: no recorded figures existed yet. A run of the checks that give
  the main figures with ``--record`` (size, placement, bench, power, slack,
  exceptions, constrained and routing) then wrote ``runs/signoff.csv``.

A trial synthesis that maps the arrays to flops word by word before the
memory passes and leaves out FSM recoding (``proc``, ``memory_collect``,
``memory_map``, then ``synth -run coarse:fine -nofsm``) brought the failing
registers from 1,434 to 196, with 137,146 cells. The rest are registers that
the RTL holds twice, such as ``resolve_sum`` beside ``sum`` in
``solver_lane``, which Yosys merges. That synthesis needs a new run from the
start, so the layout here keeps the old one.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the final layout
   * - scan shift, ``6_final.v``
     - pass, 16 chains, 18,265 flops, 1,313 bits each, 24 min
   * - four-state power-up, RTL
     - pass
   * - four-state power-up, ``6_final.v``
     - fail, ``scan_out`` unknown after reset
   * - clock phases, RTL and ``6_final.v``
     - pass, 9 switches each way
   * - clock tree, ``6_final.odb`` with its SPEF
     - pass, 314.6 ps, 68.2 ps and 18.7 ps
   * - SLVT share, ``6_final.odb``
     - pass, 6,400 of 144,146 cells (4.44%)
   * - floorplan
     - pass, 52%, 1.249

``scan_out`` now follows the last flop of each chain, which is a data
register with no reset, so it stays unknown in the functional modes until
data has passed. The RTL tied it low. Gating ``scan_out`` with ``test_mode``
at the end of each chain would keep it low outside test.

The clock-phase check on the final netlist first stopped at its 600 s limit
while the sign-off ran beside it. With 2,400 s it passed.
