# Typhoon-DPD implementation flow on OpenROAD-flow-scripts

NUM_CORES ?= 8

# Detailed routing peaked at 43 GB with 10 threads on this 47 GB machine, so
# the router and the ECO run at a pinned count, one route at a time.
ROUTE_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/typhoon_dpd.sdc

# The platform overwrites DONT_USE_CELLS, so it is given here on the command
# line. DFFHQx4 has no scan twin and must never be mapped.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BUILD := $(abspath $(BUILD_DIR))
RESULTS := $(BUILD)/results/asap7/typhoon_dpd/base
STAMPS := $(BUILD)/stamps

ORFS = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
  RTL_FILES='$(abspath $(RTL_FILES))' FLOW_SDC=$(abspath $(FLOW_SDC))

RUN_TCL = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: synth floorplan global-place place cts grt route eco slew final check-clock-final cts-trial cts-trial-only clock-gate-report ci-flow floorplan-check-global \
  floorplan-check timing-report ci ci-stitched signoff release clean FORCE

synth: $(STAMPS)/constraints.done
floorplan: $(STAMPS)/floorplan.done
global-place: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done

# Content stamps
# A stage reruns when the hash of its inputs changes. The hash file is only
# rewritten on a change, so its date follows the content and make compares
# dates as usual.
config_section = sed -n '/^\# $(1)$$/,/^$$/p' flow/config.mk

define content_hash
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $(STAMPS)
	@{ $$($(2)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) inputs changed"; fi
endef

SYNTH_INPUTS = cat $(RTL_FILES) flow/synth.tcl flow/unit_gate_enables.py; \
  $(call config_section,Design); $(call config_section,Macros); \
  $(call config_section,Synthesis); echo '$(DONT_USE)'
CONSTRAINT_INPUTS = cat $(FLOW_SDC) flow/parasitics.tcl; $(call config_section,Corners)
FLOORPLAN_INPUTS = cat flow/footprint.tcl flow/pin_placement.tcl flow/scan_swap.tcl flow/macro_placement.tcl \
  flow/tapcell.tcl flow/power_grid.tcl flow/power_grid_pads.tcl; \
  $(call config_section,Floorplan); $(call config_section,Routing)
PLACE_INPUTS = cat flow/placement_post.tcl; $(call config_section,Placement); $(call config_section,Reports)
CTS_INPUTS = cat flow/scan_stitch.tcl flow/clock_tree_pre.tcl flow/clock_mux_placement.tcl flow/clock_tree_post.tcl \
  flow/scan_order.tcl flow/clock_leaf_balance.tcl; \
  $(call config_section,Clock tree); $(call config_section,Repair)
GRT_INPUTS = cat flow/global_route_pre.tcl; $(call config_section,Global routing)
ROUTE_INPUTS = $(call config_section,Detailed routing)
ECO_INPUTS = cat flow/eco.tcl flow/eco_setup_list.tcl flow/eco_clock_slew.tcl flow/eco_hold.tcl flow/shift_mode.tcl \
  flow/eco_route.tcl flow/pad_keepouts.tcl constraints/shift.sdc; $(call config_section,ECO)
SLEW_INPUTS = cat flow/eco_slew_extract.tcl flow/eco_slew.tcl flow/eco_shift_check.tcl flow/shift_mode.tcl \
  constraints/shift.sdc
FINISH_INPUTS = cat flow/final_pre.tcl; $(call config_section,Finishing)

$(eval $(call content_hash,synth,SYNTH_INPUTS))
$(eval $(call content_hash,constraints,CONSTRAINT_INPUTS))
$(eval $(call content_hash,floorplan,FLOORPLAN_INPUTS))
$(eval $(call content_hash,place,PLACE_INPUTS))
$(eval $(call content_hash,cts,CTS_INPUTS))
$(eval $(call content_hash,grt,GRT_INPUTS))
$(eval $(call content_hash,route,ROUTE_INPUTS))
$(eval $(call content_hash,eco,ECO_INPUTS))
$(eval $(call content_hash,slew,SLEW_INPUTS))
$(eval $(call content_hash,finish,FINISH_INPUTS))

# Stages
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

# The SDC does not steer synthesis, whose clock is ABC_CLOCK_PERIOD_IN_PS, so a
# new SDC only rebuilds the synthesized database.
$(STAMPS)/constraints.done: $(STAMPS)/synth.done $(STAMPS)/constraints.hash
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/constraints.done $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Scan stitching, the clock tree and repair on it
$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.hash
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/cts.done $(STAMPS)/grt.hash
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/grt.done $(STAMPS)/route.hash
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell
	touch $@

# Timing ECO on the routed database, which becomes 5_route.odb, in four
# sessions: clock slew, setup, slew and hold with both corners
# (5_4_eco_repaired.odb and the setup list), hold again with the fast corner
# alone in the functional mode (5_4_eco_hold.odb) and in the shift mode
# (5_4_eco_shift.odb), then the whole block routed again.
$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.hash
	rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_repaired.odb $(RESULTS)/5_4_eco_hold.odb \
	  $(RESULTS)/5_4_eco_shift.odb $(RESULTS)/5_4_eco_setup.txt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(RESULTS)/5_4_eco_repaired.odb
	ECO_HOLD_MODE=functional $(ORFS) NUM_CORES=$(ROUTE_CORES) CORNERS=fast \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold
	test -s $(RESULTS)/5_4_eco_hold.odb
	cp constraints/shift.sdc $(RESULTS)/5_4_shift.sdc
	ECO_HOLD_MODE=shift $(ORFS) NUM_CORES=$(ROUTE_CORES) CORNERS=fast \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_shift_hold
	test -s $(RESULTS)/5_4_eco_shift.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	test -s $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(ORFS) do-5_route.sdc
	touch $@

# Slew and capacitance read again on the second route and mended by
# threshold-voltage swaps, which move no wire (flow/eco_slew.tcl). The
# wires are extracted in a session that writes no database
# (flow/eco_slew_extract.tcl). The shift mode's hold is then checked on it
# (flow/eco_shift_check.tcl), and the result becomes 5_route.odb.
$(STAMPS)/slew.done: $(STAMPS)/eco.done $(STAMPS)/slew.hash
	rm -f $(RESULTS)/5_6_eco_slew.odb $(RESULTS)/5_6_eco_slew.spef
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew_extract.tcl \
	  RUN_LOG_NAME_STEM=5_6_eco_slew_extract
	test -s $(RESULTS)/5_6_eco_slew.spef
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=5_6_eco_slew
	test -s $(RESULTS)/5_6_eco_slew.odb
	cp constraints/shift.sdc $(RESULTS)/5_4_shift.sdc
	$(ORFS) NUM_CORES=$(ROUTE_CORES) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/eco_shift_check.tcl \
	  RUN_LOG_NAME_STEM=5_6_eco_shift_check
	cp $(RESULTS)/5_6_eco_slew.odb $(RESULTS)/5_route.odb
	touch $@

# Metal fill, the final report with its netlist and DEF, then the GDS
$(STAMPS)/final.done: $(STAMPS)/slew.done $(STAMPS)/finish.hash
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	touch $@

cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
slew: $(STAMPS)/slew.done
final: $(STAMPS)/final.done

cts-trial: $(STAMPS)/cts.done
	$(MAKE) clock-gate-report
	$(call RUN_TCL,scripts/clock_report.tcl,4_clock_report)

# Setup slack at the enables of the functional clock gates in both rate modes,
# and the duty cycle along the clock path of the register with the shortest
# low pulse, at the slow corner, on the tree or on a routed database
GATE_REPORT_DB ?= $(RESULTS)/4_cts.odb
GATE_REPORT_SPEF ?=
clock-gate-report:
	@mkdir -p $(BUILD)/logs
	@status=0; for mode in wideband narrowband; do \
	  GATE_SLACK_DB=$(GATE_REPORT_DB) GATE_SLACK_SPEF=$(GATE_REPORT_SPEF) GATE_SLACK_MODE=$$mode \
	    openroad -no_init -exit scripts/gate_enable_slack.tcl > $(BUILD)/logs/gate_enable_slack_$$mode.log 2>&1 \
	    || status=1; \
	  grep -v STA-1212 $(BUILD)/logs/gate_enable_slack_$$mode.log; \
	done; \
	DUTY_DB=$(GATE_REPORT_DB) DUTY_SPEF=$(GATE_REPORT_SPEF) DUTY_MODE=wideband \
	  openroad -no_init -exit scripts/clock_duty.tcl > $(BUILD)/logs/clock_duty.log 2>&1 || status=1; \
	grep -v STA-1212 $(BUILD)/logs/clock_duty.log; \
	exit $$status

# The same trial on whatever placement BUILD_DIR holds, without checking the
# earlier stages, to compare tree settings on one placement
cts-trial-only:
	$(ORFS) do-4_1_cts do-4_cts
	$(call RUN_TCL,scripts/clock_report.tcl,4_clock_report)

# Integration checks on the floorplan and the global placement
ci-flow: $(STAMPS)/global_place.done
	CI_STAGE=floorplan $(call RUN_TCL,flow/ci_check.tcl,2_ci_check)
	CI_STAGE=place $(call RUN_TCL,flow/ci_check.tcl,3_ci_check)

# Floorplan targets on the global placement, and on the legal placement with
# the keep-outs included
floorplan-check-global: $(STAMPS)/global_place.done
	FLOORPLAN_CHECK_DB=3_3_place_gp.odb $(call RUN_TCL,scripts/floorplan_check.tcl,3_3_floorplan_check)

floorplan-check: $(STAMPS)/place.done
	FLOORPLAN_CHECK_DB=3_place.odb $(call RUN_TCL,scripts/floorplan_check.tcl,3_5_floorplan_check)

# Slack by clock after global and after detailed placement
timing-report: $(STAMPS)/place.done
	TIMING_REPORT_DB=3_3_place_gp.odb $(call RUN_TCL,flow/timing_report.tcl,3_3_timing)
	TIMING_REPORT_DB=3_place.odb $(call RUN_TCL,flow/timing_report.tcl,3_5_timing)

# Continuous integration
# Each step stops the target on its first failure.
ci:
	signoff run signoff/typhoon_dpd.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
	set -e; for bench in tests/unit/*/run.sh; do echo "== $$bench"; sh $$bench; done
	python3 tests/unit/cfr/run_cfr.py
	yosys -q -p "read_slang --top sum_bit4_check tests/unit/cfr/sum_bit4_check.sv rtl/cfr_multiply.sv \
	  rtl/carry_save_compressor.sv; script tests/unit/cfr/sum_bit4.ys" > build/sum_bit4.log
	$(MAKE) ci-flow
	$(MAKE) ci-stitched
	signoff run signoff/typhoon_dpd.toml --early $(RESULTS)/3_6_ci_stitched.odb --out build/signoff_early
	$(MAKE) floorplan-check-global

# Scan chains stitched on the detailed placement as the clock-tree step
# stitches them, for the early sign-off, which judges whether the scan_in
# exceptions match a path only on stitched chains
$(RESULTS)/3_6_ci_stitched.odb: $(STAMPS)/place.done flow/ci_stitch.tcl flow/scan_stitch.tcl
	rm -f $@
	$(call RUN_TCL,flow/ci_stitch.tcl,3_6_ci_stitch)
	test -s $@

ci-stitched: $(RESULTS)/3_6_ci_stitched.odb

# Full flow to GDS, the whole sign-off, then the project's own checks on the
# final layout. Every step runs, and the target fails if any of them failed.
FINAL_NETLIST = $(RESULTS)/6_final.v
OWN_CHECKS = \
  "$(MAKE) check-scan-shift NETLIST=$(FINAL_NETLIST)" \
  "$(MAKE) check-fourstate" \
  "$(MAKE) check-fourstate NETLIST=$(FINAL_NETLIST)" \
  "$(MAKE) check-clock-phases" \
  "$(MAKE) check-clock-phases NETLIST=$(FINAL_NETLIST)" \
  "$(MAKE) check-clock-phases-sdf" \
  "$(MAKE) check-min-pulse-width" \
  "$(MAKE) check-clock-final" \
  "$(MAKE) check-slvt NETLIST=$(RESULTS)/6_final.odb" \
  "$(MAKE) check-line-ends" \
  "$(MAKE) floorplan-check"

# The sign-off runs in the background beside the own checks, which read only
# the final layout and write their own folders; its report is printed at the end.
# SIGNOFF_FLAGS passes options to the sign-off: `make release` gives it
# --release, under which an open item fails.
SIGNOFF_LOG = build/signoff_full.log
SIGNOFF_FLAGS ?=

signoff: $(STAMPS)/final.done
	@failed=""; \
	signoff run signoff/typhoon_dpd.toml $(SIGNOFF_FLAGS) --out build/signoff_full > $(SIGNOFF_LOG) 2>&1 < /dev/null & \
	signoff_pid=$$!; \
	for step in $(OWN_CHECKS); do \
	  echo "== $$step"; sh -c "$$step" || failed="$$failed [$$step]"; \
	done; \
	wait $$signoff_pid || failed="$$failed sign-off"; \
	echo "== signoff run (log $(SIGNOFF_LOG))"; cat $(SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The release: the same target with the sign-off's release bars
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Insertion, skew and port spread on the routed database with its parasitics
check-clock-final: $(STAMPS)/final.done
	CLOCK_REPORT_DB=6_final.odb CLOCK_REPORT_SDC=6_final.sdc CLOCK_REPORT_SPEF=$(RESULTS)/6_final.spef \
	  $(call RUN_TCL,scripts/clock_report.tcl,6_clock_report)

clean:
	rm -rf $(BUILD)

include scripts/checks.mk
include scripts/views.mk
include scripts/rate_switch.mk
include scripts/mode_activity.mk
