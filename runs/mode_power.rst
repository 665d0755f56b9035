Mode power runs
===============

The sign-off's ``power`` check was run twice more on the release run's
layout (its build folder, layout of 26f6638), each time over one window of
the bench's ``rate_switch`` run. The configurations are
``signoff/power_wideband_segment.toml`` and ``signoff/power_narrowband.toml``,
which include ``signoff/typhoon_dpd.toml`` and set only the power mode, the
run and the window. The repository was at 28d28b0 with these two files added
as they are committed.

::

   signoff run signoff/power_wideband_segment.toml --only power --out OUT_WB
   signoff run signoff/power_narrowband.toml --only power --out OUT_NB

The windows are input samples 400 to 2900 of the first wideband segment
(3,661 to 6,161 ns) and 700 to 3,200 of the narrowband segment (8,080 to
11,470 ns), the times that ``make mode-activity`` printed for them. Both
checks took about 10 minutes, side by side.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Wideband window
     - Narrowband window
   * - Verdict of the ``power`` check
     - pass, 6 of 6 items
     - fail, 5 of 6 items (``period/clk_orx``)
   * - Total
     - 87.39 mW
     - 66.87 mW
   * - Cells and macros by Liberty (``power/instances.tsv``)
     - 78.99 mW
     - 58.47 mW
   * - of it, macros by Liberty
     - 30.49 mW
     - 22.72 mW
   * - Internal, switching
     - 62.44, 15.41 mW
     - 46.01, 11.32 mW
   * - Leakage
     - 1.144 mW
     - 1.144 mW
   * - Macros' stated power, added
     - 8.4 mW
     - 8.4 mW

The narrowband total and its parts come from the check's item line
(``66.87 mW on the run test=rate_switch, mode narrowband, corner TT``) and
from the sums of its ``instances.tsv``, since a failed check writes no
figures. The wideband parts are the check's figures.

The failed item reads:

::

   fail period/clk_orx: the workload test=rate_switch runs clk_orx at 2.0001 ns,
   and the mode narrowband signs it off at 2.7126 ns; pass the bench that
   period in power.workload

The bench makes ``clk_orx`` from the core clock divided by two, so it runs at
2.0 ns in the wideband part at the start of the run and at 2.7126 ns in the
narrowband part. The check takes the period over the whole run, not over the
window. The activity it annotated for the window has ``clk_orx`` at 7.37e8
transitions a second (2.712 ns), and ``clk_nb`` at 1.475e9 (1.356 ns). The
bench has no setting for a ``clk_orx`` period of its own. None was added,
since it would change the sign-off's bench after the release for this one
figure.

Release 1.2
-----------

The same two checks ran on the release 1.2 layout (build folder of the
release 1.2 run, layout of d6de143), side by side, in about 6 minutes each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Wideband window
     - Narrowband window
   * - Verdict of the ``power`` check
     - pass, 6 of 6 items
     - fail, 5 of 6 items (``period/clk_orx``, as above)
   * - Total
     - 54.62 mW
     - 42.72 mW

The narrowband total is the check's item line (``42.72 mW on the run
test=rate_switch, mode narrowband``), and ``scripts/power_table.py`` on its
``instances.tsv`` gives the same sum with the stated 8.4 mW.
