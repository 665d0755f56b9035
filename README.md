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

Release 1.0 is **signed off**: `make release` (`make signoff` with the
sign-off's release bars) on a fresh clone with an empty build folder ended in
`SIGNOFF PASS` under `--release` (28 checks passed, none open; not applicable: lock, frozen, antenna,
rebuilt, levels, faults) and every
own check of the project passed. That is the release run
(`runs/release_run.rst`). It ran in two starts in one build folder, keyed to
the content of each stage's inputs: its layout was built from the files of
26f6638 and its sign-off and own checks read 91c01ab, whose changes after
26f6638 touch no file that a flow stage reads. Every design figure that it shares
with the third closure run (`runs/third_closure_run.rst`), the first run to
`SIGNOFF PASS`, came out equal, and the picture above, drawn from the
release GDS, is byte for byte that run's. The run covers the wideband,
narrowband and shift modes at the slow, typical and fast corners on one
routed database. The `lock` check had nothing to compare in the run's own
folder and was run on its own in the repository. `doc/release_notes.rst`
names the release commit, the views and every open item. Open, with their
reasons there: five survivors of the sign-off's mutant check (four proved
to change no output, one caught only by a unit bench), a
unit-level listed miss in the register handshake that the bridge covers in
the block, a hold margin of 2.5 ps at the SRAM inputs, and a narrowband power
measured by a power check that failed its `clk_orx` period item.
`runs/signoff.csv` was renewed from the release layout by a `--record` run,
which also ended in `SIGNOFF PASS` (`runs/release_run.rst`, Record). The design is
flat, so there is one level, and its timing is flat timing. The figures
below name the run that made them (see `runs/runs.rst`) and the commit that
the run read. The release run's layout was built from the files of 26f6638.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Latency, modem port to DAC port | constant, at most 80 cycles | 76 cycles, every sample | sign-off bench, release run, 91c01ab |
| Throughput | 1 sample per cycle | 1.000 | sign-off bench `workload`, release run, 91c01ab |
| Reduction of one capture | at most 70,000 cycles | 58,910 | sign-off bench `workload`, release run, 91c01ab |
| Solve | reported | 16,306 cycles | sign-off bench `workload`, release run, 91c01ab |
| Cells | estimated at about 50,000; limit 275,000 | 137,188 synthesized (129,142 as the `size` check counts them against the limit) | release run, 91c01ab |
| Die area | at most 43,100 um2 | 43,083 um2 (186.084 x 231.525 um) | `signoff run` goals, release run, 91c01ab |
| Setup, all modes and corners, extracted | not negative | +18.9 ps (wideband, slow corner, `u_correlator.u_select.first` to `u_correlator.b_sum[15]`) | `signoff run --release`, release run, 91c01ab |
| Hold, all modes and corners, extracted | not negative | +2.5 ps (every mode, fast corner, `correlator_gram_wdata[84]` to the Gram memory) | `signoff run --release`, release run, 91c01ab |
| Slew, capacitance | within Liberty and SDC limits | pass | `signoff run --release`, release run, 91c01ab |
| Insertion from either PLL pin | at most 350 ps | 327.0 ps from `clk_wb`, 328.1 ps from `clk_nb` | `scripts/clock_report.tcl` on `6_final.odb` with its SPEF, release run, 91c01ab |
| Core skew | at most 80 ps | 59.7 ps | same, 91c01ab |
| Port registers from their mean | within 30 ps | 23.7 ps | same, 91c01ab |
| SLVT share | at most 35% of cells | 4.80% | `make check-slvt` on `6_final.odb`, release run, 91c01ab |
| Starting utilization, aspect | 52%, 1.25 | 51.98%, 1.249 (core 181.764 x 227.070 um) | floorplan of the release run, 91c01ab |
| Rate-switch clock phases | at least 500 ps | 500 ps on RTL and final netlist without delays; with routed delays at both corners, none of about 10,840 phases shorter than the steady wideband clock's (0.516 / 0.484 ns at the slow corner) | `make check-clock-phases`, `make check-clock-phases-sdf`, release run, 91c01ab |
| Static IR drop | at most 3% per rail | 1.47% VDD, 1.54% VSS (10.8 mV), worst at gain table 3 | `signoff run --release`, release run, 91c01ab |
| Power, workload run | reported | 94.0 mW (wideband, typical corner; 38.9 mW of it in the macros, 12.6 mW in the clock tree) | `signoff run --release`, release run, 91c01ab |
| Power, narrowband | reported | 66.9 mW over 2,500 samples of the `rate_switch` run's narrowband segment, against 87.4 mW for the same work in wideband; the check failed one item, the `clk_orx` period, which it reads over the whole run and not the window (`runs/mode_power.rst`) | `signoff run signoff/power_narrowband.toml --only power` on the release layout, d430e73 |
| Routing, DRC, LVS | clean | router 0 violations in both routes; DRC deck 3 of 3 and LVS 7 of 7 passed; the `routing` check passed 5 of 5 | `signoff run --release`, release run, 91c01ab |

The specification's cell count was an estimate. With `GENERATORS` at 1, the
setting nearest it, the RTL synthesizes to about 137,200 cells
(`runs/synthesis_mapping.rst`), and no logic was cut or added to meet the
estimate.

## Power recovery towards release 1.1

The limits now hold the workload run's power to at most 84.5 mW (release
1.0: 94.0 mW) at the same function, modes and outline. The block now stops
the clocks of the capture, correlator and solver while they have no work and
clocks each SRAM only on the edges that access it (the gain tables' write
clocks, the capture and Gram memories), with `test_mode` opening every gate
(doc/spec_clocks.rst, section Clock gating of idle units; review cases G-1
to G-3 in doc/design_review.rst). The scan chains are stitched again along
the built clock tree, which took the clock-tree step's hold buffers on
release 1.0's placement from 7,572 to 3,465.

Release 1.1 is **not made and not signed off yet**. The gated design has been
built from a clean clone to GDS twice and signed off with `make signoff`
(`runs/gated_full_run.rst`). The first run failed `slack` (-92 ps at the
Gram's write data, behind ECO hold buffers placed at the memory's corner,
fixed in aa0767a). The second start, whose layout is built from the files of
aa0767a, ended in `SIGNOFF FAIL` on one item: one pin 6.3 ps over the
320 ps slew limit on a feed-through net that the ECO's second route made
longer. Every other check and every own check passed. The new `make slew`
stage (`flow/eco_slew.tcl`) swaps that net's driver to SLVT without moving a
wire; it has not yet run within a full build, and the release run has not
been made. Figures of the second start:

| Figure | Release 1.0 | Gated design, second start | Run |
|---|---|---|---|
| Power, workload run, typical corner | 94.0 mW | 68.2 mW (goal at most 84.5) | `make signoff SIGNOFF_FLAGS=--record`, layout of aa0767a |
| Setup, all modes and corners | +18.9 ps | +23.0 ps | same |
| Hold, all modes and corners | +2.5 ps | +6.6 ps | same |
| Slew | pass | one pin at 326.3 ps against 320 ps (fails) | same |
| Synthesized cells | 137,188 | 143,650 | same |
| Cell area | 20,648.9 um2 | 20,671.7 um2 | same |
| Wire length | 675,716 um | 691,515 um | same |
| Insertion, core skew, port spread | 327.0, 59.7, 23.7 ps | 315.2, 45.6, 14.6 ps | `make check-clock-final`, same run |
| Power, `rate_switch` windows | 87.4 mW wideband, 66.9 mW narrowband | 53.9 mW, 42.2 mW (the narrowband check fails its `clk_orx` period item, as in release 1.0) | `signoff/power_*.toml --only power` on the same layout |

`runs/signoff.csv` holds that run's figures. The registers behind the unit
gates get no gates of their own, which keeps the tree within its limits but
adds about 6,000 multiplexer cells, so the starting utilization in release
1.0's outline is 53.4% against the specification's 52%. That miss is listed
in `signoff/pending` and `scripts/floorplan_misses.txt`. The table at the
top of this file is still release 1.0's.

![Routed gated design](runs/gated_routed.png)

The gated design's final layout from the second start, drawn from its GDS by
`scripts/routed_picture.py` as the picture at the top.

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
| `doc/release_notes.rst` | release 1.0: what it carries, how to build it and its views, open items |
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
detailed routing, the timing ECO, slew repair on its second route by
threshold-voltage swaps, fill cells, GDS), runs the whole
`signoff run`, and beside it the project's own checks on the final layout: the
scan-shift simulation, the four-state and rate-switch clock simulations on RTL
and final netlist, the clock report, the SLVT share and the floorplan check
(`doc/own_checks.rst`). Detailed routing runs at 8 threads (`ROUTE_CORES`) and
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
beside a CI run and the views (`runs/release_run.rst`). Each stage is keyed to the content of its inputs,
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
