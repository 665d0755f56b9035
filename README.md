# Typhoon-DPD

Typhoon-DPD is the transmit crest-factor reduction and digital predistortion
block of one satellite-gateway transmit chain. It takes one 16-bit I/Q sample
per cycle from the modem, cancels peaks in two stages with windowed clipping
pulses, hard-clips what is left, predistorts the result with a four-tap memory
polynomial and drives a 14-bit DAC. Off the main path it captures transmit and
feedback samples, reduces them to the least-squares normal equations, solves
them in fixed point and swaps new gain tables in at a frame boundary without
stopping the stream. It is one flat level, `typhoon_dpd`, in ASAP7 at 1.0 GHz,
with seven SRAM macros and three modes (wideband, narrowband, scan shift) on one
layout.

![Routed design, release 1.5](runs/release15_routed.png)

The routed design of release 1.5, north up, drawn from the release GDS by
`scripts/routed_picture.py`: M2 and M3 light blue, M4 green, M5 orange, M6
red-orange (the wide east-west bands are the supply straps), M7 purple, M8
and M9 straps hollow. The blank areas are the seven SRAM macros, whose GDS
the kit leaves empty. `runs/release14_routed.png` is release 1.4's,
`runs/release13_routed.png` release 1.3's,
`runs/release12_routed.png` release 1.2's, `runs/gated_routed.png` release
1.1's, `runs/routed.png` release 1.0's, and `runs/placed.png` shows a
placement by unit.

Release 1.5 is **signed off**. `make release` (`make signoff` with the
sign-off's release bars) on 31f3e2f ended in `SIGNOFF PASS` (29 checks
passed; not applicable: frozen, antenna, rebuilt, levels, faults), every
own check passed, `make check-line-ends` among them with no marker on the
whole die, and `make release` exited 0. Its ECO stage and every later stage
ran on 31f3e2f, in a build folder whose earlier stages were built from an
empty folder on d57e11f with the same inputs (`runs/release15_run.rst`,
`runs/release14_run.rst`). The figures below name the run that made them
(see `runs/runs.rst`) and the commit that it read. Release 1.4 is not
signed off: its own line-end check failed (see Release 1.5 below).

Release 1.5 mends the M4 tip gaps at the supply grid's pads that the own
line-end check found on release 1.4's layout, and the M3 tip spacing at the
same pads (see Release 1.5 below). Its RTL, constraints and top-level bench are
release 1.4's, which are release 1.3's. Releases 1.4 (d57e11f), 1.3
(29ef367), 1.2 (d6de143), 1.1 (f6d0879) and 1.0 (91c01ab) stay buildable
from their commits; the columns of 1.4, 1.3 and 1.2 below are from their
release runs (`runs/release14_run.rst`, `runs/release13_run.rst`,
`runs/release12_run.rst`), the figures of releases 1.1 and 1.0 are in
`doc/release_notes.rst`, `runs/release11_run.rst` and
`runs/release_run.rst`, and the run column names the release 1.5 run.

| Target | Specification | Release 1.5 | Release 1.4 | Release 1.3 | Release 1.2 | Run, commit |
|---|---|---|---|---|---|---|
| Latency, modem port to DAC port | constant, at most 80 cycles | 76 cycles, every sample | 76 | 76 | 76 | sign-off bench, release 1.5 run, 31f3e2f |
| Throughput | 1 sample per cycle | 1.000 | 1.000 | 1.000 | 1.000 | sign-off bench `workload`, same |
| Reduction of one capture | at most 70,000 cycles | 58,910 | 58,910 | 58,910 | 58,910 | sign-off bench `workload`, same |
| Solve | reported | 16,306 cycles | 16,306 | 16,306 | 16,306 | sign-off bench `workload`, same |
| Power, workload run | reported; at most 70.0 mW since release 1.2 (84.5 mW goal for release 1.1) | 68.28 mW (wideband, typical corner; 21.9 mW in the macros, 8.4 mW of it the specification's stated macro power; 8.9 mW of clock power) | 68.27 mW | 68.25 mW | 68.2 mW (21.9 macros, 8.6 clock tree) | `signoff run`, release 1.5 run, 31f3e2f |
| Power, `rate_switch` windows | reported | 54.7 mW wideband, 42.8 mW narrowband (the narrowband check failed its `clk_orx` period item, as in every release; `runs/mode_power.rst`) | 54.7, 42.8 mW | 54.7, 42.8 mW | 54.6, 42.7 mW | `signoff run signoff/power_*.toml --only power` on the release 1.5 layout, 31f3e2f |
| Cells | estimated at about 50,000; limit 275,000 | 137,867 synthesized (129,806 as the `size` check counts them against the limit) | same | same | same | release 1.5 run, 31f3e2f |
| Die area | at most 43,100 um2 | 43,083 um2 (186.084 x 231.525 um) | same outline | same outline | same outline | `signoff run` goals, same |
| Setup, all modes and corners, extracted | not negative | +29.2 ps (wideband, slow corner, `u_orx_fifo.read_pointer[1]` to `u_orx_fifo.sample_i[1]`) | +23.8 ps | +28.8 ps | +30.4 ps | `signoff run --release`, same |
| Hold, all modes and corners, extracted | not negative | +3.9 ps (fast corner, the Gram's write data `wd_in[86]`, in every mode); shift mode at least +15.4 ps at the typical and +31.5 ps at the slow corner | +3.9 ps | +3.2 ps | **-4.7 ps** in shift mode (listed miss); +3.6 ps functional | same |
| Slew, capacitance | within Liberty and SDC limits | data pins pass (worst slew 299 ps against 320 ps); clock pins 55.8 ps at the typical corner against 60 ps | pass (54.0 ps on clock pins) | pass (52.4 ps on clock pins) | **61.8 ps** on clock pins (listed miss) | same |
| Insertion from either PLL pin | at most 350 ps | 327.5 ps from `clk_wb`, 328.5 ps from `clk_nb` | 325.6, 326.7 ps | 326.8, 328.0 ps | 326.5, 327.6 ps | `scripts/clock_report.tcl` on `6_final.odb` with its SPEF, same |
| Core skew | at most 80 ps | 61.7 ps | 59.9 ps | 61.1 ps | 61.3 ps | same |
| Port registers from their mean | within 30 ps | 17.0 ps | 16.3 ps | 16.8 ps | 16.6 ps | same |
| SLVT share | at most 35% of cells | 6.51% | 6.51% | 6.51% | 6.52% | `make check-slvt` on `6_final.odb`, same |
| Starting utilization, aspect | 52%, 1.25 | 52.16%, 1.249 (core 181.764 x 227.070 um) | same floorplan | same floorplan | same floorplan | floorplan check, same |
| Rate-switch clock phases | at least 500 ps | 500 ps on RTL and final netlist without delays; with routed delays at both corners, none of about 11,130 phases shorter than the steady wideband clock's (0.511 / 0.489 ns at the slow corner) | passed | passed | passed | `make check-clock-phases`, `make check-clock-phases-sdf`, same |
| Static IR drop | at most 3% per rail | 0.88% VDD, 1.11% VSS (7.75 mV) | 0.88%, 1.11% | 0.88%, 1.11% | 0.88%, 1.10% | `signoff run --release`, same |
| Routing, DRC, LVS | clean | DRC deck 3 of 3, LVS 7 of 7, the `routing` check 5 of 5; router 0 violations in both routes; own line-end check: no marker on the whole die | clean by the sign-off; own line-end check **63 M4 tip gaps** (not signed off) | clean by the sign-off; the trunk broke M6.W.3 and M7.W.3 | clean | same |

## Release 1.5: routed ends at the supply pads

Release 1.4's route ended 63 M4 wires 15 to 28 nm short of an end of a
supply via stack's M4 pad, on a track 42 nm beside it, where the design rule
manual asks 40 nm between tips on adjacent tracks (M4.S.3). The pads lie on
the rails, off the M4 tracks, and the router's M4 end-of-line rule looks
only 40 nm to the side of a tip. `flow/pad_keepouts.tcl` puts routing
blockages beside the pads for the route that draws the block's wires (the
ECO's second route, `flow/eco_route.tcl`) and removes them after it:

- on M4, a 10 nm high blockage along each pad side that has a track 34 to
  47 nm away, 16 nm longer than the pad at both ends, so that the router's
  own end-of-line rule holds the track's ends 40 nm from the pad's end
  (12,713 blockages at 25,382 pads);
- on M3, a 7 nm high blockage along both long sides of each M3 pad, so that
  the router's 18 nm from a tip becomes the 25 nm that M3.S.2 asks from a
  tip to a side (50,764 blockages). The first route with the M4 blockages
  alone ended one M3 tip 24 nm from a pad's side.

`tests/unit/line_ends` has the case of release 1.4's geometry, an off-track
104 by 24 nm M4 pad and a routed end 42 nm across and 15 nm short of it,
which the check must mark. On the release layout `make check-line-ends` finds no marker in its 16
rules. No ECO or metal-change script became unneeded: the M3 pads of
`flow/power_grid_pads.tcl` stay, and the M3 blockages rely on them.
`runs/release15_run.rst` records both runs.

## Release 1.4: layout rules that the DRC deck does not see

A check of release 1.3's GDS against the kit's rules found an M7 segment of
the clock trunk 64 nm wide at (92.816, 117.168) um. The design rule manual
allows a wire on M6 or M7 only an odd multiple of the 32 nm minimum width
(M6.W.3, M7.W.3); the trunk's non-default rule gave it 64 nm on both
layers. The sign-off's `drc` check runs the flow's KLayout deck on 92 of the
die's 456 windows, and that deck measures W.3 only at the ends of shapes
shorter than 641 nm, so neither release 1.3's run nor its record showed it.
The same deck also misses the tip spacings of M2 and M3 (S.2 to S.5, which
depend on the lengths of the facing edges) and tip to tip on adjacent M4 to
M7 tracks (S.3, which the sign-off counts as a stock rule and does not
judge). Release 1.4:

- gives the trunk double spacing at the 32 nm minimum width on M6 and M7
  (`flow/global_route_pre.tcl`);
- measures W.3 on every M4 to M7 edge and the M2 and M3 tip spacings and
  the adjacent-track tip gaps on M4 to M7, on the whole die, with
  `make check-line-ends` (`scripts/line_end_gaps.py`, tested on twelve
  generated layouts in `tests/unit/line_ends`); `make signoff` runs it,
  and `signoff/pending` holds four `tool:` rows that name it where the deck
  falls short;
- draws the M3 pad of each of the supply grid's 25,382 M2 to M5 via stacks
  38 nm high (`flow/power_grid_pads.tcl`), since a 34 nm pad side counts as
  a tip that needs 25 nm to a routed wire (M3.S.2) and the router kept 18 nm
  (eight such gaps on the flow's stock gcd design, none with the pads).

The release 1.4 layout has no M4 to M7 width of an even multiple of the
minimum width and no M2 or M3 tip-spacing gap on the whole die. It has 63
adjacent-track tip gaps on M4 of 15 to 28 nm against 40 nm (M4.S.3), each
between the end of a supply via stack's M4 pad and a routed M4 wire end
42 nm beside it, which the router's M4 end-of-line rule does not reach:
`make check-line-ends` fails on them, so `make release` failed and release
1.4 is not signed off. Release 1.5 mends them. `signoff run --only drc
--seed 6`, whose windows cover the place of release 1.3's M7.W.3 marker,
passed on the release 1.4 layout.

## Release 1.3: the ECO for release 1.2's misses

Release 1.2 missed two sign-off limits, both caused by the buffers that the
clock-tree step's leaf balance adds (`flow/clock_leaf_balance.tcl`), and
neither timed by any flow stage: hold in shift mode (-4.7 ps at the fast
corner on the paths from `ft_in[117]` and `scan_in[3]`) and clock slew
(61.8 ps at the typical corner on one leaf of 33 registers, which the
balance drove through a `BUFx4f`). The flow's ECO stage now mends both on
the routed database:

- It gives any clock buffer whose register pins are over 75 ps of slew at
  the slow corner the next larger buffer (`flow/eco_clock_slew.tcl`); here
  it resized the one balance buffer over the limit to a `BUFx6f`.
- It repairs hold in the shift mode after the functional hold session and
  before the second route, with the kit's sequential libraries read as the
  sign-off reads them and paths from the tester inputs held to 25 ps
  (`flow/shift_mode.tcl`, `flow/eco_hold.tcl`); here 243 buffers at 229
  pins.
- The slew stage stops the flow on any shift-mode endpoint under 0 ps on
  the second route (`flow/eco_shift_check.tcl`); it read +7.1 ps here.

`runs/eco_misses.rst` records the probes that set these steps and their
runs on bad inputs, and `runs/release13_run.rst` the release run.

The specification's cell count was an estimate. With `GENERATORS` at 1, the
setting nearest it, the RTL synthesizes to about 137,200 cells before the
clock gating, 143,650 with release 1.1's gating and 137,874 in releases 1.2 and 1.3,
whose enabled register groups have gates of their own in place of
multiplexers (`runs/synthesis_mapping.rst`, `runs/power_recovery.rst`,
`runs/area_recovery.rst`). No logic was cut or added to meet the estimate.

## Release 1.2: repairs and area

Release 1.2 mends two faults in function and one constraint, and brings the
starting utilization back to the specification's 52%.

- The CFR stage saturates where it wrapped. Generator 0 of each stage
  subtracts the delayed sample inside its multiply, so with a window above
  1.0 the sum needs 33 bits, and the 32-bit sum turned a large negative
  output into +32,767. `rtl/cfr_multiply.sv` now sums in A_WIDTH + 17 bits.
- With both resets low, `dac_valid` now falls at once. The clock mux stops
  the core clock as soon as both are low, before the synchronous clear of
  `dac_valid` gets an edge, so the DAC port kept a frozen word marked valid.
  A reset synchronizer on the mux clear (`stop_rst_n`) clears `dac_valid`
  asynchronously, and the core still takes its reset at the first edge
  after the restart (review rows RV-1 to RV-8 in doc/design_review.rst).
- In narrowband the `pclk` crossings with `clk_wb` are bounded at one
  period of the faster clock, 1000 ps, as in the other modes.
- Each group of eight or more registers that share an enable behind the
  capture, correlator and solver gates has a gate of its own on the core
  clock, with the unit's enable ANDed in, where release 1.1 gave them
  multiplexers (`runs/area_recovery.rst`). The clock-tree step then puts a
  buffer ahead of any leaf that the tree builder left early
  (`flow/clock_leaf_balance.tcl`).

Each repair has a test that failed before it: the `wide_window` case of
`tests/unit/cfr/run_cfr.py`, the directed block bench `tests/unit/block`
and the crossing-bound check `tests/unit/constraints`. `runs/release12_run.rst`
records the run, the tests before and after, and the clock-tree start that
was stopped for the leaf balance.

## Release 1.1: power

The block stops the clocks of the capture, correlator and solver while
they have no work and clocks each SRAM only on the edges that access it
(the gain tables' write clocks, the capture and Gram memories), with
`test_mode` opening every gate (doc/spec_clocks.rst, section Clock gating
of idle units; review cases G-1 to G-3 in doc/design_review.rst). Ports and
registers behave as in release 1.0: the sign-off bench passes unchanged, and
`tests/unit/gating` compares the block against a copy with every gate held
open. The scan chains are stitched again along the built clock tree, which
took the clock-tree step's hold buffers on release 1.0's placement from
7,572 to 3,465 (`runs/scan_order.rst`); the release's chains carry 15 to 33
buffers each, port buffers included. In the flow,
the ECO puts each hold buffer at its endpoint pin, sizes setup to 20 ps
before its second route, and a slew stage mends the second route by
threshold-voltage swaps. `runs/power_recovery.rst` gives the power by
class and unit and the clock-tree trials that chose the gating;
`runs/gated_full_run.rst` the two full runs before the release.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: pipeline, formats, algorithms, adaptation, clocks, resets |
| `doc/interface.rst` | ports, register map, and the outcome of every request that can meet another |
| `doc/design_review.rst` | the review cases, their fixes and the tests that cover them |
| `doc/testbench.rst` | the top-level testbench and what it does not cover |
| `doc/implementation.rst` | flow, floorplan, power grid, Vt and clock plan |
| `doc/integration.rst` | what the chain around the block provides, and the software sequence |
| `doc/own_checks.rst` | the project's own checks, the hand-off views and their read-back checks |
| `doc/release_notes.rst` | releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0: what each carries and changed, how to build it and its views, open items |
| `runs/` | the runs table and a record of each run that decided something |

## Building and testing

The project needs the tools of this machine's image: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform,
Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/typhoon_dpd.toml --only lock,design,bench,coverage,mutants`,
the unit benches under `tests/unit`, the flow through global placement with its
constraint and supply checks, `signoff run --early` on the detailed placement
with the scan chains stitched as the clock-tree step stitches them, and
the floorplan check. `make signoff` rebuilds from a clean checkout to GDS
(synthesis, floorplan, placement, scan stitching, clock tree, global and
detailed routing, the timing ECO with its clock slew and shift-mode hold
steps, slew repair on its second route by threshold-voltage swaps and the
shift-mode hold check, fill cells, GDS), runs the whole
`signoff run`, and beside it the project's own checks on the final layout: the
scan-shift simulation, the four-state and rate-switch clock simulations on RTL
and final netlist, the clock report, the SLVT share, the wire widths and
line-end gaps that the flow's DRC deck does not measure, and the floorplan
check (`doc/own_checks.rst`). Detailed routing runs at 8 threads (`ROUTE_CORES`) and
took 76 minutes with a peak of 42.9 GB in the third closure run, so the
machine needs about 48 GB and nothing else large may run beside it. The ECO
routes the whole block a second time after its repair (76 minutes in the third
closure run), since its hold session with the fast corner alone always runs.
From synthesis to the final database the third closure run took 4 hours
40 minutes of wall time, 13 minutes of it in a clock-tree step that stopped
and was run again, and the whole `signoff run` 70 minutes more, with its
`routing` check the longest (65 minutes). `make signoff` runs the own checks
beside the sign-off, and they ended within its time. On the machine of the
release run, each route of the same database took about 1 hour 55 minutes,
the stages about 6 hours 45 minutes and `signoff run --release` 1 hour 53 minutes
beside a CI run and the views (`runs/release_run.rst`). For release 1.1,
detailed routing took 54 minutes (peak 43.5 GB), the ECO about 75 minutes
with its second route, the slew and final stages 11 minutes, and
`signoff run --release` 64 minutes beside the own checks and the views
(`runs/gated_full_run.rst`, `runs/release11_run.rst`). For release 1.2,
synthesis took 12.5 minutes (its equivalence step 6.7 of them), the clock
tree 17, detailed routing 57 (peak 42.6 GB), the ECO 86 with its second
route and the slew and final stages 9 (`runs/release12_run.rst`). For
release 1.3, the ECO took 94 minutes (its three sessions 20 minutes and
the second route 73, with 41.2 GB seen), the slew stage with the shift-mode
check 4, the final stage 8, and `make release` 81 minutes with
its `routing` check the longest (72 minutes; `runs/eco_misses.rst`,
`runs/release13_run.rst`). For release 1.4, from an empty folder beside a CI dry run:
synthesis 16 minutes, floorplan and placement 13, the clock tree 17, global
routing 13.5, detailed routing 74 (peak 43.0 GB), the ECO 119 with its
second route (88), the slew and final stages 13, and `make release` 65
minutes with its `routing` check the longest (65 minutes;
`runs/release14_run.rst`). For release 1.5, from the ECO stage on: the
ECO sessions 20 minutes, the second route 63, the slew and final stages
14, and `make release` 73 minutes beside a CI dry run, with its `routing`
check the longest (70 minutes; `runs/release15_run.rst`). Each stage is keyed to the content of its inputs,
so a stopped `make signoff` goes on from the stage that it had not finished.
`make release` is `make signoff` with the sign-off's release bars
(`--release`), under which an open item fails.
Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make slew`, `make final`, `make cts-trial`,
`make views` for the hand-off views and `make check-views` to read them back
(`doc/own_checks.rst`, section Hand-off views), and `make macro-slack` for the
slack of the SRAM paths. The build goes to `build/`.

Items that are not met stand in `signoff/pending` with their figures.

## RTL freeze

The RTL is frozen at commit ea3de0b. The first full pass called for one RTL
change: `solver_lane` held `resolve_sum` and `resolve_carry` beside `sum` and
`carry` with the same next state, so synthesis merged them and the sign-off's
`rtl` check could not pair them (`runs/first_full_pass.rst`). From here on an
RTL change needs a reason from a report, a review or a failing test.

| Figure, frozen RTL | Value |
|---|---|
| Synthesized cells | 137,097 |
| Synthesized standard-cell area | 18,227.1 um2 (Liberty areas, macros aside) |
| Macro area | 3,230.3 um2 by LEF outline (3,164.7 um2 by Liberty) |
| Core at 52% utilization and aspect 1.25 | 181.66 x 227.07 um |
| Die outline (2.16 um core margin) | 186.01 x 231.43 um |

The figures are from `make synth` and `make floorplan` on the frozen RTL. The
layout of the first full pass is of the RTL before that change (137,353 cells,
186.09 x 231.53 um die).

The clock gating for power is the latest RTL change (6cf6e8c), made for the
power limit after the review in doc/design_review.rst (G-1 to G-3). It adds
`rtl/clock_hold.sv` and a `clock_gate` in each SRAM wrapper. The block's
ports and registers behave as before: the sign-off bench passes unchanged and
`tests/unit/gating` compares the block against a copy with every gate held
open.

The closure work changed the RTL in three more commits, each without
changing its function, and each proved equivalent to the module it replaced:
the carry-save compressor written once as `rtl/carry_save_compressor.sv` in
place of eight copies (1bbb663 and 5bcd993), and three registers that held a
constant or were never read, which the `rtl` check reported (b6b8998). A
fourth commit (c9e1305) ties the solver multiplier's top product bits, which
are constant, in place of registers that synthesis removed and that started
undefined in the RTL. Those were the 22 registers of the solver lanes that
the `rtl` check left unpaired on the second closure run's layout, which was
of the RTL before it; against the RTL of c9e1305 none was left
(`runs/second_closure_run.rst`). A SAT proof (`tests/unit/solver/constant_bits.ys`) shows the
constants for every state, so the function after the first clock edge is
unchanged.
