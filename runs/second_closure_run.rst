Second closure run
==================

The second closure run takes the closure run's misses (``runs/closure_run.rst``)
and fixes each at its cause, in one ``make signoff`` from a clean checkout of
commit 8dc8811 with an empty build folder. The ECO stage ran with
``flow/eco.tcl`` of commit 2c7cdea, which was merged into that checkout
while detailed routing ran and before the ECO stage started. Nothing ahead of
the ECO changed.

Fixes
-----

``scan_out`` port buffers
  ``flow/scan_stitch.tcl`` puts a ``BUFx4_ASAP7_75t_R`` (dont_touch) after
  each chain's AND2, so every ``scan_out`` port meets a buffer.

ECO estimates
  The closure run's ECO judged the nets that it buffered with wire-load
  models (EST-0027), because the global routes that it loaded carried no
  parasitic estimate, and four pins on those nets broke the slew limit once
  the block was routed again. ``flow/eco.tcl`` now calls
  ``estimate_parasitics -global_routing`` before it reads the extracted SPEF,
  so unchanged nets keep their extracted wires and every net that the repair
  adds or changes is estimated from its incremental global route.

ECO hold margin
  The closure run repaired hold to 5 ps and sign-off read one scan path
  5.6 ps slower after the second route. The margin is now 12 ps.

Single-pin hold buffers
  A trial of the new ECO on the closure run's routed database (4 threads, the
  same database that the closure run's ECO read) stopped hold repair at
  +4.9 ps on one SI pin with RSZ-0064. Each endpoint still under the margin,
  with at least 60 ps of setup slack, now gets a ``BUFx2_ASAP7_75t_R`` in front
  of its own pin. The first version crashed in ``Path::vertex`` because it
  kept the path objects across insertions, and a version with three rounds
  stacked buffers on the same paths until setup fell by 25 ps, so the stage
  takes the pin names first and runs once.

``scan_out`` bounds
  The two bounds on ``scan_out`` in ``constraints/rate_mode.tcl`` matched no
  path once ``test_mode`` closed each chain's gate, and are gone.
