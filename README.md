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

![Routed design](runs/routed.png)

The routed design, north up, drawn from the GDS by `scripts/routed_picture.py`:
M2 and M3 light blue, M4 green, M5 orange, M6 red-orange (the wide
east-west bands are the supply straps), M7 purple, M8 and M9 straps hollow.
The blank areas are the seven SRAM macros, whose GDS the kit leaves empty.
`runs/placed.png` shows the placement by unit.

The design is **not signed off**. The second closure run
(`runs/second_closure_run.rst`) ran `make signoff` from a clean checkout of
commit 8dc8811, with the ECO script of 2c7cdea, through the whole flow to
GDS and then the whole `signoff run` in the wideband, narrowband and shift
modes at the slow, typical and fast corners. The slew limit, the `scan_out`
port buffers and the `scan_out` exceptions of the closure run passed. Four
kinds of miss are open, each in `signoff/pending`. Three of them have fixes
committed since, which no full run has confirmed yet:

- hold: -1.3 ps at four scan paths into the feedback FIFO at the fast corner,
  in every mode, behind a clock gate whose delay the flow's sessions, with
  both corners loaded, read 20 ps short; a session with the fast corner alone
  agrees with sign-off
- the grid and IR checks: the 16 new `scan_out` port buffers had their supply
  pins on no net in the database (fixed in the flow since; with those pins
  connected, grid passed 7 of 7 and IR 1.48% / 1.55%)
- the `rtl` register pairing: 22 solver registers (fixed in the RTL since;
  against this run's netlist the check then passes)
- the die area goal: the outline was still derived from the utilization and
  came out at 43,106 um2, over the 43,100 um2 goal (fixed in the flow since)

The run's `record` check also failed, since `runs/signoff.csv` still held
the first full pass's figures; the file now holds this run's figures from
`--record`. The layout is
not of the current commit: the fixes above came after it. The design is flat,
so there is one level, and its timing is flat timing. The figures below name
the run that made them (see `runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, modem port to DAC port | constant, at most 80 cycles | 76 cycles, every sample | sign-off bench, second closure run |
| Throughput | 1 sample per cycle | 1.000 | sign-off bench `workload`, second closure run |
| Reduction of one capture | at most 70,000 cycles | 58,910 | sign-off bench `workload`, second closure run |
| Solve | reported | 16,306 cycles | sign-off bench `workload`, second closure run |
| Cells | estimated at about 50,000; limit 275,000 | 137,501 synthesized (129,457 as the `size` check counts them against the limit) | second closure run |
| Die area | at most 43,100 um2 | 43,106 um2 (186.134 x 231.588 um), open; the outline is now fixed at 43,083 um2 | second closure run floorplan |
| Setup, all modes and corners, extracted | not negative | +18.9 ps (wideband, slow corner, `reg_addr[2]` to `cfr1_window[219]`) | `signoff run`, second closure run |
| Hold, all modes and corners, extracted | not negative | -1.3 ps at 4 endpoints in every mode at the fast corner (scan paths into the feedback FIFO); open | `signoff run`, second closure run |
| Slew, capacitance | within Liberty and SDC limits | pass | `signoff run`, second closure run |
| Insertion from either PLL pin | at most 350 ps | 323.2 ps from `clk_wb`, 324.3 ps from `clk_nb` | `scripts/clock_report.tcl` on `6_final.odb` with its SPEF, second closure run |
| Core skew | at most 80 ps | 65.2 ps | same |
| Port registers from their mean | within 30 ps | 29.6 ps | same |
| SLVT share | at most 35% of cells | 4.74% | `make check-slvt` on `6_final.odb`, second closure run |
| Starting utilization, aspect | 52%, 1.25 | 52.06%, 1.249 | second closure run floorplan |
| Rate-switch clock phases | at least 500 ps | 500 ps on RTL and final netlist without delays; with routed delays at both corners, none of about 11,130 phases shorter than the steady wideband clock's (0.515 / 0.483 ns at the slow corner) | `make check-clock-phases`, `make check-clock-phases-sdf`, second closure run |
| Static IR drop | at most 3% per rail | 1.48% VDD, 1.55% VSS with the buffers' supply pins connected; the run itself could not count those buffers | `signoff run --only power,ir` on a copy of the run's database |
| Power, workload run | reported | 93.9 mW (wideband, typical corner) | `signoff run`, second closure run |
| Routing, DRC, LVS | clean | router 0 violations in both routes; DRC deck 3 of 3 and LVS 7 of 7 passed; the `routing` check passed 5 of 5 | `signoff run`, second closure run |

The specification's cell count was an estimate. With `GENERATORS` at 1, the
setting nearest it, the RTL synthesizes to about 137,500 cells
(`runs/synthesis_mapping.rst`), and no logic was cut or added to meet the
estimate. The second closure run synthesized the RTL of 8dc8811. One later
commit (c9e1305) changes the RTL without changing its function after the
first clock edge, and the layout was not rebuilt for it.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: pipeline, formats, algorithms, adaptation, clocks, resets |
| `doc/interface.rst` | ports, register map, and the outcome of every request that can meet another |
| `doc/design_review.rst` | the review cases, their fixes and the tests that cover them |
| `doc/testbench.rst` | the top-level testbench and what it does not cover |
| `doc/implementation.rst` | flow, floorplan, power grid, Vt and clock plan |
| `doc/integration.rst` | what the chain around the block provides, and the software sequence |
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
constraint and supply checks, `signoff run --early` on the placed database, and
the floorplan check. `make signoff` rebuilds from a clean checkout to GDS
(synthesis, floorplan, placement, scan stitching, clock tree, global and
detailed routing, the timing ECO, fill cells, GDS), runs the whole
`signoff run`, and then the project's own checks on the final layout: the
scan-shift simulation, the four-state and rate-switch clock simulations on RTL
and final netlist, the clock report, the SLVT share and the floorplan check
(`doc/own_checks.rst`). Detailed routing runs at 8 threads (`ROUTE_CORES`) and
took 72 minutes with a peak of 43.0 GB in the second closure run, so the
machine needs about 48 GB and nothing else large may run beside it. When the
ECO repairs anything, it routes the block a second time (58 minutes there).
From synthesis to the final database the run took 4 hours 8 minutes, and the
whole `signoff run` about an hour more, with its `routing` check the longest.
Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final`, `make cts-trial`,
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

The closure work changed the RTL four times, each without changing its
function, and each proved equivalent to the module it replaced: the
carry-save compressor written once as `rtl/carry_save_compressor.sv` in place
of eight copies (1bbb663 and 5bcd993), and three registers that held a
constant or were never read, which the `rtl` check reported (b6b8998). A
fifth change (c9e1305) ties the solver multiplier's top product bits, which
are constant, in place of registers that synthesis removed and that started
undefined in the RTL. It left 22 registers of the solver lanes unpaired in
the `rtl` check. A SAT proof (`tests/unit/solver/constant_bits.ys`) shows the
constants for every state, so the function after the first clock edge is
unchanged.
