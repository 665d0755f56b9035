# Register activity of the two rates on the RTL, included by the main Makefile
#
# The rate_switch run of the bench with a traced build and a probe module that
# marks the windows; scripts/mode_activity_summary.py counts the toggles of
# the flops' RTL registers per core cycle in the loud part of the wideband
# and the narrowband segment. The narrowband power estimate in
# doc/integration.rst rests on this count.

MODE_ACTIVITY_DIR ?= $(BUILD)/mode_activity
MODE_ACTIVITY_NETLIST ?= $(RESULTS)/1_2_yosys.v
MODE_ACTIVITY_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: mode-activity

$(MODE_ACTIVITY_DIR)/obj/tb: $(MODE_ACTIVITY_FILES) scripts/mode_power_probe.sv $(wildcard macros/*.sv tests/unit/clocks/cells/*.sv)
	mkdir -p $(MODE_ACTIVITY_DIR)
	verilator --binary --timing --trace -j $(or $(NUM_CORES),4) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	  --timescale 1ns/1ps -DFUNCTIONAL -Irtl -Itb -I. -Mdir $(MODE_ACTIVITY_DIR)/obj -o tb \
	  tests/unit/clocks/cells/*.sv macros/*.sv $(MODE_ACTIVITY_FILES) scripts/mode_power_probe.sv \
	  > $(MODE_ACTIVITY_DIR)/build.log 2>&1 || { tail -n 20 $(MODE_ACTIVITY_DIR)/build.log; exit 1; }

mode-activity: $(MODE_ACTIVITY_DIR)/obj/tb $(MODE_ACTIVITY_NETLIST)
	$(MODE_ACTIVITY_DIR)/obj/tb +test=rate_switch +period_ns=1 +power_vcd=$(abspath $(MODE_ACTIVITY_DIR))/rate_switch.vcd \
	  > $(MODE_ACTIVITY_DIR)/rate_switch.log 2>&1 || { tail -n 20 $(MODE_ACTIVITY_DIR)/rate_switch.log; exit 1; }
	python3 scripts/mode_activity_summary.py $(MODE_ACTIVITY_DIR)/rate_switch.log $(MODE_ACTIVITY_NETLIST) \
	  $(MODE_ACTIVITY_DIR)/rate_switch.vcd $(MODE_ACTIVITY_DIR) | tee $(MODE_ACTIVITY_DIR)/summary.txt
