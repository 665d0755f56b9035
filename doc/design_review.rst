Design review
=============

The plan was reviewed before design work by reading it against the
specification and working concrete cases through it. A second review, also by
reading only, added the cases R-1 to R-5. Each row gives the failing case, its
severity, what the design does about it and the test or run that shows it.
Test names are runs of the top-level testbench (``+test=NAME``) unless another
check is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - After power-up or ``rst_n`` the DPD reads gain tables that were never
       written, so the first burst leaves at random gains and a capture of it
       solves to near-zero gains.
     - serious
     - ``rst_n`` puts the DPD in bypass (tap 0 gain 1, other taps 0) until the
       first completed swap.
     - ``workload`` and ``resets`` check the first outputs after power-up and
       after each ``rst_n`` against the bypass model; sign-off's gate-level runs
       fill the macros at random.
   * - DR-2
     - An alignment capture taken with the wrong feedback offset solves to
       near-zero tables, which then go live.
     - serious
     - A capture-only trigger, and a swap that waits for the ``ARM`` bit.
     - Capture-only in ``workload``, and with ``ARM`` already set in
       ``capture_errors``, leaves the active bank and the output unchanged.
   * - DR-3
     - Without a frame boundary a finished solve waits forever or swaps at an
       arbitrary cycle, and a boundary taken at the input reaches the DPD 62
       cycles early.
     - serious
     - A frame counter whose marker travels beside the valid bit. The swap acts
       when the marked sample reaches DPD tap 0, and the transmit capture
       starts when it reaches the DAC register.
     - ``workload`` checks the exact output sample at which the new tables act.
   * - DR-4
     - A two-input clock mux followed by a test mux costs 90 to 114 ps at the
       slow corner, and with a tree of 260 to 300 ps the insertion exceeds
       350 ps.
     - serious
     - ``scan_clk`` is a third gated leg of one OR3. The clock cells and trunk
       are SLVT, which leaves about 280 ps for trunk, gating and tree.
     - The clock-tree trial on the placed netlist, measured by
       ``scripts/clock_report.tcl``.
   * - DR-5
     - ``rst_n`` enabling the wideband leg while the narrowband pulse is still
       high leaves a 20 ps low phase on the core clock.
     - serious
     - ``rst_n`` never touches the mux. The rate control lives in the ``pclk``
       domain and changes legs only through the leg handshake.
     - The rate-switch clock check across each reset in narrowband, on RTL
       (``tests/unit/clocks``) and later on the final netlist.
   * - DR-6
     - A switch to a PLL that is not running stops the core clock, and every
       core access then waits for ever.
     - serious
     - The select and leg status live in the ``pclk`` domain, core accesses end
       with ``apb_pslverr`` after a bounded wait, and software can switch back.
     - ``dead_pll`` stops ``clk_nb``, requests narrowband, sees the error
       status and switches back.
   * - DR-7
     - An idle capture or one without feedback gives a zero cross-correlation,
       diagonal loading keeps the pivots positive, and the zero solution mutes
       the transmitter.
     - serious
     - The solver stops with an error and no swap when the trace or a pivot
       falls below its floor, or a table value saturates.
     - ``idle_capture`` and ``no_feedback``, each with the error status and
       unchanged output.
   * - DR-8
     - The correction path missed the multiply by *A*, which made the delay
       line two samples short and every pulse late.
     - minor
     - Correction path 12 cycles, delay line 28, stage 29, clip 9, latency 76.
     - ``peaks`` checks that the correction is centred on the peak sample.
   * - DR-9
     - The feedback alignment moves at a rate switch or reset, since
       ``clk_orx`` keeps writing while the core clock stops.
     - minor
     - The FIFO is re-centred after every reset and rate switch, and a capture
       that spans either is aborted.
     - ``rate_switch`` and ``adapt_aborts`` (switches during a reduction and a
       capture abort them).
   * - DR-10
     - After a short ``rst_n`` the delay lines still hold the last burst, whose
       peaks load generators after release.
     - minor
     - The internal reset is held for a 128-cycle flush with zero samples, and
       the modem port accepts its first sample at the 130th core edge.
     - ``resets``.
   * - DR-11
     - The 4 KB APB space can't map the captures and the Gram memory.
     - minor
     - Read-back through an index register and a four-word window.
     - ``registers``, ``workload``, ``idle_capture``, ``capture_errors``.
   * - DR-12
     - Two taps' multipliers can't fit in a channel between facing macros.
     - minor
     - Channels of about 12 um for pin access and hold buffers; the multipliers
       sit in the band above.
     - Placement run records in ``runs/``.
   * - DR-13
     - The narrowband periods rounded to 1.3563 ns and 2.7126 ns must not exceed
       the true periods.
     - minor
     - The SDC uses 1356.3 ps and 2712.6 ps, a little under the true values.
     - ``signoff`` check ``sdc``.
   * - DR-14
     - ``cells = 100000`` read as the planned size.
     - not taken
     - It is a ceiling at twice the estimate. The planned size of about 50,000
       placed cells was to be reached with ``GENERATORS`` and reported from
       the placed design. It was not reached: at ``GENERATORS = 1`` the
       design synthesizes to about 137,000 cells, and the setting was later
       corrected to 275,000, twice that count (``doc/implementation.rst``,
       Cell count).
     - Placement run records.
   * - DR-15
     - Goals on the command's own skew and latency figures.
     - not taken
     - Those figures count one level's registers from the clock's own source.
       The project's script measures insertion from each PLL pin, core skew and
       port-register spread.
     - ``scripts/clock_report.tcl``.
   * - DR-16
     - A goal on constant latency.
     - not taken
     - Every bench run asserts that each output's latency is 76 cycles, so a
       change fails the bench.
     - Every run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-1
     - ``presetn`` alone clears the running leg's enable at an arbitrary time.
       A change that meets the gate's latch at the clock edge can cut the high
       phase below 500 ps, and even without a runt the core clock stops with
       ``dac_valid`` frozen high and the feed-through frozen.
     - serious
     - The mux is cleared asynchronously only while ``rst_n`` is also low.
       After ``presetn`` alone the current leg keeps running, and the rate
       control returns to wideband through the normal drain.
     - ``resets`` (stream keeps running through ``presetn``) and the clock
       check across ``presetn`` in narrowband.
   * - R-2
     - Table levels far above the clip level evaluate a fitted polynomial to
       values that saturate the gain format, so every solve of such an
       amplifier stops although every gain in use is valid.
     - serious
     - Each level's magnitude is limited to the clip level before the Horner
       evaluation. The saturation check stays on the result.
     - ``tests/unit/solver`` (tap 0 gain 1 + 0.3 r^4, clip at 0.7 of full
       scale).
   * - R-3
     - A gap in ``orx_valid`` empties the FIFO, and when writes resume the
       feedback arrives several samples early with no error, so the next
       capture solves with the wrong alignment.
     - serious
     - Every ``clk_orx`` cycle writes an entry with its valid flag. A capture
       that contains an invalid sample is aborted. Overflow or underflow
       re-centres the FIFO, aborts any capture and sets ``ORX_REALIGN``.
     - ``capture_errors`` (``clk_orx`` stopped inside a capture) and
       ``tests/unit/adapt`` (a 10-cycle ``orx_valid`` gap).
   * - R-4
     - A core access that timed out is still performed when the core clock
       restarts, and its late acknowledge answers the next access with wrong
       data.
     - serious
     - After a timeout or a one-sided reset the bridge answers core accesses
       with ``apb_pslverr`` until the old request has been acknowledged. A
       write that ended with ``apb_pslverr`` after a timeout can still take
       effect, so software reads it back.
     - ``resets`` (a core write in flight at ``rst_n``) and
       ``tests/unit/clocks`` (timeout, pending and the late write).
   * - R-5
     - Whether the frame counter counts every cycle or only valid samples was
       open. Counting every cycle moves the markers when the modem pauses, so
       an armed swap lands inside a frame.
     - minor
     - The counter counts valid samples only, markers stop while the modem is
       idle, and after a reset or rate switch the markers stay stopped until
       ``FRAME_PHASE`` is written. A capture trigger without markers sets
       ``ERR_NO_FRAME``.
     - ``capture_errors`` (``ADAPT`` with the markers stopped) and
       ``tests/unit/control``.

Clock gating review
-------------------

The clock gating of the adaptation units and the memories (section Clock
gating of idle units in the clocks and resets specification) changes the
clock architecture, so it was reviewed the same way before its RTL went in,
by reading the specification, the planned change and the RTL it touches, and
by short simulations. The cases below failed. The review also worked through
the first cycle of each phase, the swap, aborts, each reset alone
mid-adaptation, a reset while the core clock is stopped, a rate switch during
adaptation, scan and shift, read-back while the units are stopped and the
memory gates against the macro models, and found no fault there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G-1
     - Synthesis puts its own clock gates on the solver's and correlator's
       registers, and these now hang below the unit gate. The flow moves
       every gate up the tree by arrivals taken before any gate moves, so
       all of a unit's gates land on the unit gate's output and load one
       ``ICGx1`` with well over 130 fF. Its delay and slew put the unit's
       registers hundreds of picoseconds late, far past the 350 ps insertion
       and 80 ps skew limits.
     - serious
     - Synthesis gives the registers behind a unit gate no gate of their
       own, since the trial showed that no placement of the lower gates came
       early enough (415 ps insertion, 137 ps skew). The clock-tree step
       also places any gate below a gate in a second pass, behind buffers
       where more than eight share a net, and stops if a gate drives more
       than eight gates.
     - Clock-tree trials A to C with ``scripts/clock_report.tcl``
       (``runs/power_recovery.rst``): 332.2 ps insertion and 53.8 ps skew
       in trial C.
   * - G-2
     - The memory access gates replace the ``BUFx16f`` in front of each
       macro clock pin with a slower clock gate, so the seven macro clocks
       come 18 to 36 ps later. That takes the Gram's 2.5 ps hold margin at
       the fast corner, part of the 22 ps of insertion headroom and part of
       the Gram enable's setup.
     - moderate
     - The gates are sized up to ``ICGx4``, placed at the pin and hung one
       tree level above the buffer's net, which in trial C made the memories
       earlier than the latest register. The ECO holds SRAM inputs to 22 ps
       instead of 12.
     - Clock-tree trial, ``make macro-slack`` and ``scripts/clock_report.tcl``
       on the final layout.
   * - G-3
     - A hold of 32 cycles was taken to cover the correlator's 30-stage
       pipeline. The solver's divider runs 64 edges, and an abort or an error
       finish can leave it running when the gate closes (seen in simulation
       with ``running`` high and 16 edges to go). No port shows it, since the
       next start restarts the divider, but the unit does not stop in the
       state that a free clock reaches. The capture alone needs the hold at
       all, for two edges: ``capture_stop`` and the clearing of ``failed``.
     - minor
     - The hold is 80 cycles, which covers a division started by the edge
       that takes the abort. The specification gives the reason for the
       hold of each unit.
     - ``tests/unit/gating`` (gated against free-running block, and the
       hold shortened in a mutated copy).

Review of the gates for enabled register groups
-----------------------------------------------

Release 1.1 kept the registers behind a unit gate ungated, and synthesis
turned their enables into multiplexers, about 6,000 cells. The change that
replaces them (section Clock gating of idle units in the clocks and resets
specification) moves gates in the clock tree, so it was reviewed before it
went in, by reading the specification, the plan and the RTL of the three
units and by elaborating them with Yosys. The review worked through a unit
opening or closing in the same cycle as a group's enable, the first cycle of
capture, reduce, solve and swap, the three aborts, each reset alone and a
reset while the core clock is stopped, a rate switch during adaptation, scan
shift and capture, read-back while the units are stopped, and how Yosys's
``clockgate`` treats each kind of enable. With G-4 fixed the review found no
cycle in which the new netlist differs from the old one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G-4
     - The plan folded "reset active" into the enable of the registers whose
       synchronous reset acts ahead of their enable, and argued it from
       ``core_rst_n``. Most of them reset on a derived signal instead:
       ``u_capture.tx_address`` on the capture's start, and
       ``u_correlator.reduce_cycles`` on the correlator's start. With
       ``core_rst_n`` in its place, a capture after one cut short would start
       from the old address and write too few words. ``u_divider.count``
       resets on ``rst_n`` low, so ORing the raw net would also invert it.
     - serious
     - The enable is built from each register's own reset net at its own
       polarity (unit enable AND (own enable OR own reset)), and one gate is
       shared only by registers with the same enable and reset. Nothing
       optimizes the netlist between the move and ``clockgate``.
     - The equivalence step in synthesis. Run on a move without the reset
       term, it left 109 register cones unproven and stopped.
   * - G-5
     - The change lives only in synthesis. ``tests/unit/gating`` runs the RTL,
       so it sees the same design before and after, and the sign-off's
       gate-level runs of the top-level testbench come only after a full
       synthesis.
     - moderate
     - Synthesis folds both the netlist with multiplexers and the new one
       onto the core clock, each unit gate into its registers' enables, and
       proves them equal register by register (``equiv_simple``,
       ``equiv_status -assert``). The gating bench was not run on the
       netlist: it reads internal RTL signals that a flat netlist doesn't
       keep.
     - ``flow/synth.tcl`` and the sign-off's gate-level runs.
   * - G-6
     - Each new gate hangs where its registers' arrival matches the others,
       so its clock pin is 60 to 130 ps earlier than its registers. Its
       enable, now the unit's enable ANDed with the group's, loses that time,
       and each unit's enable net gains up to 70 loads.
     - moderate
     - The enable slack of every gate is read in both rate modes at the slow
       corner after the tree (``scripts/gate_enable_slack.tcl``), and timing
       repair and the sign-off's setup check cover the gates.
     - Clock-tree trial and the sign-off's timing checks.
   * - G-7
     - A register behind a unit gate that the move doesn't handle would keep
       its enable, and ``clockgate`` would hang a gate below the unit gate,
       the structure of G-1, with only a count in the flow's log.
     - moderate
     - The move stops on any register type it doesn't know. Whatever it
       leaves behind a unit gate gets its multiplexer, and synthesis stops if
       any gate hangs below a unit gate.
     - ``flow/synth.tcl``.
   * - G-8
     - In scan capture the new gates are open, so a moved register loads its
       data input on every edge and its own enable logic is seen only where it
       also drives something else. Behind the unit gate its multiplexer made
       that logic visible.
     - minor
     - None. The block's other synthesis gates work the same way, and the
       flow measures no fault coverage. Tying the synthesis gates' test pins
       to ``scan_en`` instead would restore it.
     - Not covered.
   * - G-9
     - The tree gains a gate for each group, and the gates and their group
       buffers toggle while the units are idle, where before the whole subtree
       stopped at the unit gate.
     - minor
     - Measured in the clock-tree trials and by the sign-off's power check.
       Groups under eight registers stay behind the unit gate.
     - ``runs/area_recovery.rst``.

Review of the both-low reset, the CFR sum width and the idle-leg bounds
-----------------------------------------------------------------------

Three changes were first reviewed together in f6c4cc0. They were
``stop_rst_n``, which there cleared the core reset register and ``dac_valid``
asynchronously when both resets are low, the one-bit-wider sum of
``cfr_multiply``, and the pclk bounds with the idle leg. The review read the
RTL, constraints, flow scripts and sign-off entries they touch, and ran the clock
and reset bench, a copy of it with ``output_stage`` added and checks on
``stop_rst_n``, ``core_rst_n``, ``core_in_reset`` and ``dac_valid``, the
four-state power-up check on the RTL, the CFR unit bench, the ``sum_bit4``
proof and the new crossing-bound check.
In that copy, ``dac_valid`` and the core reset were low at the first check
after both resets fell, and the modem port opened at edge 130 whether
``rst_n`` rose first, ``presetn`` first or both together. The release was
sound, but the asynchronous reset register left the scan chains (RV-1).

The mend was then revised in f40b8d5. The core reset register is synchronous
and scanned again, exactly as before the mend, and only ``dac_valid`` is an
asynchronous flop cleared by ``stop_rst_n``. The review read its RTL and
documents, and ran the clock and reset bench and the four-state power-up check, which pass,
the whole-block bench in ``tests/unit/block`` (17 of 17 runs pass) and a new
copy of the clock bench with ``output_stage``. The copy drops both resets
together, also just before a core edge, or one of them 0.3 ns to 500 ns ahead
of the other, in wideband and in narrowband, and releases them together or
either one first, 30 ns or 500 ns apart. It also starts from random register
values with both resets low and releases them in each order. In every case
``dac_valid`` was low 1 ps after both resets were low, no core edge came while
they were low, ``core_rst_n`` was low after the first edge of the restart and
``stop_rst_n`` rose at the second. Apart from the first edge of the restart
(RV-5), the modem port opened at edge 130. A both-low pulse that ends before
the next ``pclk`` edge in narrowband leaves the select set, so the narrowband
leg restarts and hands over to wideband at the sixth core edge, inside the
flush and with no phase under 500 ps. A Yosys elaboration of the top level
finds 15 asynchronous registers, which are the five reset synchronizers, the
clock mux's four leg flops and ``dac_valid``. The multiply and the constraints
have not changed since f6c4cc0, so RV-2 and RV-7 stand as run then. The review found no
fault in the revised release, and nothing in it needs to change in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-1
     - In f6c4cc0 the core reset register (``core_rst_n``,
       ``core_in_reset``) and ``dac_valid`` were asynchronous flip-flops,
       which the kit has only as ``DFFASRHQNx1`` and the flow leaves out of
       the chains. ``core_rst_n`` is the synchronous reset of every control
       register and gates the modem port's accept, so in scan capture it came
       from an unscanned register that depends on ``flush_count`` over
       earlier cycles. A pattern couldn't set it directly, and the flush
       compare and the data input of ``dac_valid`` were no longer seen
       through a chain. The specification's rule on asynchronous flip-flops
       was widened to admit them instead of being met.
     - serious
     - Fixed in f40b8d5, in another form than proposed. The core reset register
       is synchronous and scanned again, and ``dac_valid`` alone is cleared by
       ``stop_rst_n``. While the clock is stopped no other core output can be
       seen, since ``dac_data`` and ``ft_out`` hold their last words, as the
       interface now states, and the bridge is in reset while ``presetn`` is
       low. After the restart the reset register clears at the first core edge,
       because ``synced_rst_n`` is held low by ``rst_n`` or rises only at the
       second edge. The data input of ``dac_valid`` is therefore 0 at the
       second edge, where ``stop_rst_n`` releases it. The register AND
       ``stop_rst_n`` on ``dac_valid`` was not taken, since it would put the
       stop synchronizer's last flop on the port's path as a second port
       register, whose clock arrival counts in the port-register spread and
       whose path must meet the 450 ps output budget from wherever it sits. The
       OR on ``core_in_reset`` is not needed, because the first core edge comes
       a few ns after either reset rises and sets ``core_in_reset`` before the
       bridge leaves reset, two ``pclk`` cycles after ``presetn``, as long as
       PLL A runs (RV-8). The crossing rules would admit it only with
       ``stop_rst_n`` listed in ``gated_by``. In test, ``dac_valid`` is now the
       one register lost to the chains. Its data input, ``core_rst_n`` AND the
       output valid, comes from scan flops and reaches the ``dac_valid`` port
       one capture edge later, and its clear is not tested, like those of the
       reset synchronizers.
     - The bench copy of f40b8d5 (simulated) and the Yosys elaboration. The
       test loss is judged by reading, since the flow measures no fault
       coverage and ``tests/scan_shift`` checks the chains only.
   * - RV-2
     - In generator 0 of each CFR stage the sum (pulse term less delayed
       sample) times 2^15 needs 33 bits once a window coefficient is above
       1.0, and the 32-bit sum wrapped, so a large negative output came out
       at +32,767.
     - serious
     - Fixed by the wider sum. By reading, the Baugh-Wooley constant, the
       offset's complement and ``HALF`` are right at any width, the kept
       bits of the 16-bit and 32-bit instances don't change, and
       ``orx_fifo`` now keeps its 18-bit product. The 20-bit negated sum
       holds the delayed sample plus three terms of up to 65,535.
     - ``tests/unit/cfr/run_cfr.py`` case ``wide_window`` with 1, 2 and 3
       generators (simulated, 8 of 8 cases pass; the RTL before the change
       fails the three ``wide_window`` runs). ``sum_bit4.ys`` still proves.
   * - RV-3
     - ``flow/unit_gate_enables.py`` takes ``$_DFF_PN0_`` and
       ``$_DFFE_PN0P_`` for a plain and an enabled register and rewrites
       them as ``$_DFFE_PP_``, which drops the asynchronous reset. The fold
       for the equivalence step drops it in both netlists, so the proof
       would still pass, and G-7's "the move stops on any register type it
       doesn't know" does not hold for such types. No asynchronous register
       sits behind a unit gate today.
     - minor
     - Open. The script should stop on a type with an asynchronous reset.
       f40b8d5 does not change it, and ``dac_valid`` is not behind a unit
       gate.
     - Read, and the script's patterns tried on the type names.
   * - RV-4
     - In f6c4cc0 the reset register mapped to ``$_DFFE_PN0P_`` and
       ``$_DFFE_PN1P_``, and ``clockgate`` gave the two flops a gate of their
       own on the core clock, where the old ``$_SDFFE_`` kept its
       multiplexer. The x1 flop also launched the ``core_rst_n`` tree and
       drove the ``dac_valid`` port.
     - minor
     - No longer applies in f40b8d5. The reset register maps to
       ``$_SDFFE_PN0P_`` and ``$_SDFFE_PN1P_`` again and gets no gate.
       ``dac_valid`` maps to ``$_DFF_PN0_`` with no enable, so it gets no
       gate either. It is still an x1 flop on its port, which repair
       buffers.
     - A Yosys run of ``reset_control`` and ``output_stage`` with the flow's
       ``clockgate`` command, and the sign-off's timing checks.
   * - RV-5
     - In f6c4cc0 ``core_rst_n`` fell asynchronously and reached the
       synchronous resets, the accept and, through ``clock_hold``, the unit
       gates' enables. Both resets falling just before a core edge that the
       leg's gate still passed could reset some registers at that edge and
       not others.
     - minor
     - No longer applies in f40b8d5, where ``core_rst_n`` is a register
       output again. In its place, the rest of the core sees ``core_rst_n``
       low only from the second edge after the restart, so the first edge is
       one more ordinary cycle on the state held at the stop. By reading, a
       modem transfer at that edge enters the datapath and is flushed with
       ``dac_valid`` low, and whatever else the edge changes is reset again
       during the flush. No change is needed.
     - Simulated. The bench copy counts one such edge whenever the clock
       stopped with the core running, and the both-low cases just before a
       core edge pass no edge while both resets are low.
   * - RV-6
     - ``doc/spec_clocks.rst`` said that a reset arriving while ``core_clk``
       is stopped takes effect at the first edge after the clock returns,
       which in f6c4cc0 held for ``rst_n`` alone. ``doc/testbench.rst``
       named the ``sum_row[4]`` mutant at ``cfr_multiply.sv:48``, which is
       now line 50. The note in ``doc/spec_cfr.rst`` put the pulse term at up
       to 65,533, but a zero threshold gives a gain of 1.0 and a correction
       of -32,768, so the term reaches 65,535. It still fits 18 bits.
     - minor
     - Fixed in f40b8d5. ``doc/spec_clocks.rst`` now says that
       ``stop_rst_n`` clears ``dac_valid`` alone and that the core takes its
       reset at the first edge after the restart, so the sentence on a reset
       while ``core_clk`` is stopped holds again for both resets.
       ``doc/testbench.rst`` names line 50 and ``doc/spec_cfr.rst`` gives
       65,535.
     - Read.
   * - RV-7
     - ``tests/unit/constraints`` checks the implementation and both mode
       constraints but not ``shift.sdc``, whose leg-status bound is 1000 ps
       for ``clk_nb`` too, tighter than the rule's 1356.3 ps. Narrowband now
       bounds pclk with ``clk_wb`` at 1000 ps. The select into the wideband
       leg's chain and ``wb_on`` back into the rate control are the same
       cells and wires that wideband and ``typhoon_dpd.sdc`` already bound
       at 1000 ps.
     - minor
     - None for timing. The shift bound is safe as it is, and could be added
       to the check with its own reason.
     - ``tests/unit/constraints`` (ran, 8 of 8 crossings at the faster period
       in each file). Narrowband timing was not run.
   * - RV-8
     - If PLL A is not running when ``presetn`` is released ahead of
       ``rst_n``, the core clock does not restart and ``core_in_reset`` keeps
       the value it had at the stop. ``BRIDGE_STATUS.CORE_RESET`` then reads
       0, and a core access waits for the 64-cycle timeout instead of being
       refused at once. In f6c4cc0 it read 1.
     - minor
     - None in the RTL. The power-up sequence, which a reset with both low
       calls for, starts PLL A before the release, and the core clock then
       restarts within a few ns. The integration guide could say that
       ``CORE_RESET`` is only meaningful once PLL A runs.
     - The bench copy with ``clk_wb`` held still through the release of
       ``presetn`` (simulated, ``BRIDGE_STATUS`` read 0 and a core read ended
       with ``apb_pslverr`` after 64 waits).
