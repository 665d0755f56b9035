Release run, first start
========================

The release run is ``make release`` (``make signoff`` with
``SIGNOFF_FLAGS=--release``) on a fresh clone with an empty build folder, at
the thread counts that ``flow/config.mk`` pins. Its first start began on commit
e01abb0 with ``make signoff`` and was stopped in synthesis, three minutes in,
when the ``release`` target was added; it was started again as ``make release``
on 26f6638 with the same build folder, whose synthesis stage then ran from
the start. The files that the flow and the sign-off read are those of the
third closure run (``runs/third_closure_run.rst``), so the run repeats that
run from a clean start.

The run did not reach the sign-off. On this machine detailed routing took
1 h 42 min against 76 minutes in the third closure run, and with the ECO's
second route of the same size the whole ``make release`` takes about six and
a half hours, longer than the session that started it. The run was stopped in
the ECO stage, during its second route of the whole block, which had started
at 16:08 UTC and, at the first route's pace, needed until about 18:05 UTC.
Every stage before the ECO is saved with the content stamp of its inputs, so
a ``make release`` in the same folder goes on from the ECO stage, which then
runs from its start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - synthesis
     - 137,195 cells in Yosys's count, 21,387.0 um2 with the macros, as in the third closure run
     - 12 min 34 s in Yosys (beside the CI run of ``make ci`` at four
       threads)
   * - floorplan
     - die 186.084 x 231.525 um (43,083 um2), starting utilization 51.98%
     - 3 min 20 s
   * - placement
     - 22,358 um2 of design area, 54% utilization after placement
     - 20 min 8 s
   * - scan stitching, clock tree and repair
     - 7,572 hold buffers, as in the third closure run
     - 29 min 4 s
   * - global routing and repair
     - no overflow (M2 36.58%, M3 39.92% of resources, as in the third
       closure run); 703 more hold buffers
     - 26 min 49 s
   * - detailed routing
     - 0 violations, peak 43.2 GB at 8 threads
     - 1 h 54 min 52 s with pin access and fill (1 h 41 min 29 s in
       ``detailed_route``)
   * - ECO
     - both corners, extracted: before, setup +35.3 ps, hold -4.6 ps, no
       slew miss; 61 single-pin hold buffers, 1,149 cells added, resized or
       moved, 1,702 endpoints in the setup list under 150 ps. Fast corner
       alone: hold +6.9 ps before, 214 buffers at 214 pins, +12.0 ps after.
       Each figure equals the third closure run's.
     - 33 min (two-corner session), 2 min (fast-corner session); the second
       route was stopped

Every figure that both runs report came out equal, as the pinned thread
counts lead one to expect. The stages that have a result here are not judged
by the sign-off until the run ends.
