# Hand-off views of the routed block, included by the main Makefile

VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_DB))6_final.gds
VIEWS_DIR ?= $(BUILD)/views
VIEWS_THREADS ?= 2

# A placed database has no wires to extract, so it takes VIEWS_PARASITICS=estimate
# and VIEWS_CLOCK_TREE=0 for ideal clocks.
VIEWS_PARASITICS ?= extract
VIEWS_CLOCK_TREE ?= 1

VIEWS_MODES = wideband narrowband shift
VIEWS_CORNERS = slow fast
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Corner libraries
# The same files as SLOW_LIB_FILES and FAST_LIB_FILES of the flow, for the
# three threshold voltages of ASAP7_USE_VT and the macros of flow/config.mk.
VIEWS_MACROS := $(shell sed -n 's/^MACRO_NAMES = //p' flow/config.mk)
views_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    SEQ_$(vt)_$(1)_nldm_220123.lib)) \
  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_PLATFORM)/lib/NLDM/$(macro).lib)
VIEWS_LIBS_slow = $(call views_libs,SS)
VIEWS_LIBS_fast = $(call views_libs,FF)

VIEWS_ENV = VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE)
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Run one session with its log in the views folder, and show the log's end on a failure
views_session = $(VIEWS_ENV) $(1) $(VIEWS_OPENROAD) $(2) > $(VIEWS_DIR)/logs/$(3).log 2>&1 \
  || { tail -n 30 $(VIEWS_DIR)/logs/$(3).log; echo "views: $(3) failed, see $(VIEWS_DIR)/logs/$(3).log"; exit 1; }

VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/typhoon_dpd_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/typhoon_dpd_$(mode).sdc)
VIEWS_LIB = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
  $(VIEWS_DIR)/typhoon_dpd_$(mode)_$(corner).lib))
VIEWS_ALL = $(VIEWS_DIR)/typhoon_dpd.gds $(VIEWS_DIR)/typhoon_dpd.v $(VIEWS_DIR)/typhoon_dpd_physical.v \
  $(VIEWS_DIR)/typhoon_dpd.lef $(VIEWS_DIR)/pin_order.csv $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB)

.PHONY: views check-views check-views-bad-inputs pin-order

views: $(VIEWS_ALL)

$(VIEWS_DIR)/logs:
	mkdir -p $@

# Layout
$(VIEWS_DIR)/typhoon_dpd.gds: $(VIEWS_GDS) | $(VIEWS_DIR)/logs
	cp $< $@

$(VIEWS_DIR)/typhoon_dpd.v $(VIEWS_DIR)/typhoon_dpd_physical.v $(VIEWS_DIR)/typhoon_dpd.lef &: \
    $(VIEWS_DB) scripts/views_layout.tcl | $(VIEWS_DIR)/logs
	$(call views_session,,scripts/views_layout.tcl,layout)

$(VIEWS_DIR)/pin_order.csv: $(VIEWS_DB) scripts/pin_order.tcl | $(VIEWS_DIR)/logs
	$(call views_session,PIN_ORDER_DB=$(abspath $(VIEWS_DB)) PIN_ORDER_CSV=$(abspath $@),scripts/pin_order.tcl,pin_order)

# Parasitics
$(VIEWS_SPEF) &: $(VIEWS_DB) scripts/views_spef.tcl flow/parasitics.tcl | $(VIEWS_DIR)/logs
	$(call views_session,VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_LIBS='$(VIEWS_LIBS_slow)' \
	  VIEWS_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules,scripts/views_spef.tcl,spef)

# Mode constraints with what they source written out
$(VIEWS_DIR)/typhoon_dpd_%.sdc: constraints/%.sdc constraints/rate_mode.tcl $(VIEWS_DB) $(VIEWS_SPEF) \
    scripts/views_sdc.tcl | $(VIEWS_DIR)/logs
	$(call views_session,VIEWS_MODE=$* VIEWS_SDC_SOURCE=$(abspath $<) \
	  VIEWS_LIBS_SLOW='$(VIEWS_LIBS_slow)' VIEWS_LIBS_FAST='$(VIEWS_LIBS_fast)',scripts/views_sdc.tcl,sdc_$*)

# Timing models
# write_timing_model puts the driving cell of the clock ports into every arc,
# so each model reads a copy of the mode's constraints without set_driving_cell.
$(VIEWS_DIR)/model_sdc/%.sdc: $(VIEWS_DIR)/typhoon_dpd_%.sdc
	mkdir -p $(dir $@)
	grep -q '^set_driving_cell ' $< || { echo "views: no set_driving_cell line in $<"; exit 1; }
	grep -v '^set_driving_cell ' $< > $@
	! grep -q 'set_driving_cell' $@ || { echo "views: set_driving_cell left in $@"; exit 1; }

# The model copies stay for the read-back check
.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/model_sdc/$(mode).sdc)

define views_model
$(VIEWS_DIR)/typhoon_dpd_$(1)_$(2).lib: $(VIEWS_DIR)/model_sdc/$(1).sdc $(VIEWS_DIR)/typhoon_dpd_$(2).spef \
    $(VIEWS_DB) scripts/views_model.tcl | $(VIEWS_DIR)/logs
	$$(call views_session,VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS='$$(VIEWS_LIBS_$(2))',scripts/views_model.tcl,model_$(1)_$(2))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# Read-back checks of the views against the database they came from
check-views:
	python3 scripts/check_views.py --views $(VIEWS_DIR) --db $(VIEWS_DB) --threads $(VIEWS_THREADS)

# Broken copies of the views, each of which the check must fail
check-views-bad-inputs:
	python3 scripts/views_bad_inputs.py --views $(VIEWS_DIR) --db $(VIEWS_DB) --scratch $(VIEWS_DIR)/bad_inputs \
	  --threads $(VIEWS_THREADS)

# The committed pin table, from the same database
pin-order: $(VIEWS_DIR)/pin_order.csv
	cp $< doc/pin_order.csv

# Slack of the SRAM macro paths
# One OpenROAD session for each mode and corner, then the table from their
# results. The sessions run again on every call.
MACRO_SLACK_SPEF_slow ?= $(VIEWS_DIR)/typhoon_dpd_slow.spef
MACRO_SLACK_SPEF_fast ?= $(VIEWS_DIR)/typhoon_dpd_fast.spef
MACRO_SLACK_OUT ?= $(BUILD)/macro_slack.rst
MACRO_SLACK_DIR ?= $(basename $(MACRO_SLACK_OUT))
MACRO_SLACK_MODES = wideband narrowband
MACRO_SLACK_RESULTS = $(foreach mode,$(MACRO_SLACK_MODES),$(foreach corner,$(VIEWS_CORNERS), \
  $(MACRO_SLACK_DIR)/$(mode)_$(corner).result))

.PHONY: macro-slack

macro-slack: $(MACRO_SLACK_RESULTS)
	MACRO_SLACK_STEP=table MACRO_SLACK_DIR=$(abspath $(MACRO_SLACK_DIR)) MACRO_SLACK_MODES='$(MACRO_SLACK_MODES)' \
	  MACRO_SLACK_OUT=$(abspath $(MACRO_SLACK_OUT)) $(VIEWS_OPENROAD) scripts/macro_slack.tcl
	cat $(MACRO_SLACK_OUT)

define macro_slack_session
$(MACRO_SLACK_DIR)/$(1)_$(2).result: FORCE
	mkdir -p $(MACRO_SLACK_DIR)
	rm -f $$@
	MACRO_SLACK_STEP=session MACRO_SLACK_MODE=$(1) MACRO_SLACK_CORNER=$(2) \
	  MACRO_SLACK_DB=$(abspath $(VIEWS_DB)) MACRO_SLACK_SPEF=$(abspath $(MACRO_SLACK_SPEF_$(2))) \
	  MACRO_SLACK_SDC=$(abspath constraints/$(1).sdc) MACRO_SLACK_LIBS='$(VIEWS_LIBS_$(2))' \
	  MACRO_SLACK_PLATFORM=$(VIEWS_PLATFORM) MACRO_SLACK_RESULT=$$(abspath $$@) \
	  $(VIEWS_OPENROAD) scripts/macro_slack.tcl > $(MACRO_SLACK_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(MACRO_SLACK_DIR)/$(1)_$(2).log; echo "macro-slack: $(1) $(2) failed, see $(MACRO_SLACK_DIR)/$(1)_$(2).log"; exit 1; }
	grep '^macro_slack:' $(MACRO_SLACK_DIR)/$(1)_$(2).log
endef
$(foreach mode,$(MACRO_SLACK_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call macro_slack_session,$(mode),$(corner)))))
