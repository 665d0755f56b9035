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

The design is **not signed off**. It has been taken once through the whole flow
to GDS (`runs/first_full_pass.rst`), and `signoff run` has run whole in the
wideband, narrowband and shift modes at the slow, typical and fast corners. It
ends in `SIGNOFF FAIL`: static IR drop, small hold misses, two clock ports
without a buffer, one slew and the RTL register pairing are open, each with its
figure in `signoff/pending`. The design is flat, so there is one level, and its
timing is flat timing. The figures below name the run and commit that made
them (see `runs/runs.rst`). The placed design is about 2.7 times the
specification's cell estimate, with `GENERATORS` at 1, the setting nearest it;
`runs/synthesis_mapping.rst` and `doc/implementation.rst` give the reason.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Latency, modem port to DAC port | constant, at most 80 cycles | 76 cycles, every sample | sign-off bench, first full pass |
| Throughput | 1 sample per cycle | 1.000 | sign-off bench `workload`, first full pass |
| Reduction of one capture | at most 70,000 cycles | 58,910 | sign-off bench `workload`, first full pass |
| Solve | reported | 16,306 cycles | sign-off bench `workload`, first full pass |
| Cells | about 50,000 | 137,353 synthesized, 144,146 routed (taps and fillers aside) | first full pass; open |
| Setup, all modes and corners, extracted | not negative | +9.5 ps (wideband, slow corner) | `signoff run`, first full pass |
| Hold, all modes and corners, extracted | not negative | -2.8 ps at 1 endpoint (functional, fast); -38.7 ps at shift-mode outputs | `signoff run`, first full pass; open |
| Insertion from either PLL pin | at most 350 ps | 314.6 ps from `clk_wb`, 316.2 ps from `clk_nb` | `make check-clock-final`, first full pass |
| Core skew | at most 80 ps | 68.2 ps | `make check-clock-final`, first full pass |
| Port registers from their mean | within 30 ps | 18.7 ps | `make check-clock-final`, first full pass |
| SLVT share | at most 35% of cells | 4.44% | `make check-slvt` on `6_final.odb`, first full pass |
| Starting utilization, aspect | 52%, 1.25 | 52.0%, 1.249 (181.76 x 227.07 um core, 186.09 x 231.53 um die) | `make floorplan-check`, first full pass |
| Rate-switch clock phases | at least 500 ps | 500 ps on RTL and on the final netlist | `make check-clock-phases`, first full pass |
| Static IR drop | at most 3% per rail | 6.59% VSS, 6.21% VDD | `signoff run`, first full pass; open |
| Power, workload run | reported | 93.96 mW (wideband, typical corner) | `signoff run`, first full pass |
| Routing, DRC, LVS | clean | 0 violations, 0 markers, 0 opens and shorts | `signoff run`, first full pass |

The first full pass is commit 6fa9bb8's RTL through the flow of commit
38984a1 and `flow/final_pre.tcl`.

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
detailed routing, fill cells, GDS), runs the whole `signoff run`, and then the
project's own checks on the final layout: the scan-shift simulation, the
four-state and rate-switch clock simulations on RTL and final netlist, the clock
report, the SLVT share and the floorplan check (`doc/own_checks.rst`). It takes
about three hours on 10 threads and needs about 45 GB of memory for detailed
routing. Other targets: `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make final`, `make cts-trial`. The build
goes to `build/`.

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
