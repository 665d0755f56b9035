Synthesis mapping and cell count
================================

The first full synthesis gave 163,718 cells with ``GENERATORS = 2``, three
times the specification's estimate of about 50,000. Without buffers and ties
it had 153,514, above sign-off's size bar of 1.5 times the setting of 100,000
cells. Two things were
measured on the same RTL with ``GENERATORS = 1``: the count itself, and
whether ``SYNTH_ARGS = -noabc`` inflates it. With ``-noabc`` the generic ABC
pass inside Yosys ``synth`` is skipped, and ABC maps the whole netlist once at
the end with its speed script. Without it, the generic pass runs first, and on a
plain mapping it was expected to cut about 20% of the cells.

Both runs went through detailed placement with the flow SDC
(``constraints/typhoon_dpd.sdc``). The ``-noabc`` run used 8 threads and the
other 4, which changes the run time only.

Cause
-----

From the synthesis statistics (``synth_stat.txt``) of the two runs::

   -noabc       148255 2.22E+04 cells   Chip area 22197.730340
   generic ABC  146471  2.2E+04 cells   Chip area 22019.096180

The generic pass saves 1.2% of the cells here, not 20%. The block's datapaths are
mostly hand-split adders and multipliers whose gates are already close to a
mapped form, so there is little for the generic pass to merge. The count comes
from the RTL. The placed design (buffers included) splits into units as
follows, with ``u_correlator`` (42,280 cells), ``u_dpd`` (31,761),
``u_solver`` (29,625), ``u_clip`` (15,702), ``u_cfr_1`` (15,440) and
``u_cfr_0`` (15,037) making up 90% of it. One generator fewer per CFR stage
took about 8,500 cells from each stage and 5,600 from the predistorter.

Results
-------

.. list-table:: ``GENERATORS = 1``, slow corner
   :header-rows: 1

   * - Figure
     - ``-noabc``
     - generic ABC pass
   * - cells after synthesis, macros aside
     - 148,248
     - 146,464
   * - without buffers and ties
     - 139,040
     - 137,350
   * - flip-flops
     - 17,863
     - 17,798
   * - core at 52%
     - 185.06 um x 231.12 um
     - 184.30 um x 230.31 um
   * - cells after detailed placement
     - 166,111
     - 163,446
   * - cell area after detailed placement
     - 21,790 um2
     - 21,538 um2
   * - ``clk_wb`` WNS / TNS, global placement
     - -404.6 ps / -187,974 ps
     - -405.4 ps / -173,948 ps
   * - ``clk_wb`` WNS / TNS, detailed placement
     - -406.5 ps / -192,331 ps
     - -405.3 ps / -177,624 ps
   * - ``clk_nb`` WNS / TNS, detailed placement
     - -60.9 ps / -585 ps
     - -59.7 ps / -2,543 ps
   * - synthesis time
     - 12 min 46 s
     - 14 min 35 s

For reference, ``GENERATORS = 2`` with ``-noabc`` gave 163,718 cells, 153,514
without buffers and ties.

Decision
--------

``SYNTH_ARGS = -noabc`` stays. The two mappings are within 1.2% in cells and
area and within 1 ps in worst slack. ``GENERATORS = 1`` brings both under the
bar of 150,000 cells. The newest RTL (solver pipelined, correlator multiplies
carry-saved) synthesized to 137,346 cells, 129,404 without buffers and ties,
14% under the bar but 29% above the setting of 100,000 and 2.6 times the
specification's estimate. Only the RTL can close that gap. (The setting was
later corrected to 275,000; see ``doc/implementation.rst``, Cell count.)

Not checked
-----------

``ABC_AREA = 1`` and the stock adder map were not tried on this RTL. The
placed timing was compared before the clock tree, with ideal clocks.
