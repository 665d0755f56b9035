# Own checks beside the sign-off, included by the main Makefile

NETLIST ?=
FLOW_HOME ?= /opt/orfs/flow
SLVT_DATABASE ?= $(or $(BUILD_DIR),build/flow)/results/asap7/typhoon_dpd/base/3_place.odb

.PHONY: check-fourstate check-clock-phases check-slvt

check-fourstate:
	FLOW_HOME=$(FLOW_HOME) sh scripts/fourstate_check.sh $(NETLIST)

check-clock-phases:
	FLOW_HOME=$(FLOW_HOME) sh scripts/clock_phase_check.sh $(NETLIST)

# The SLVT share reads NETLIST when it is given and the placed database otherwise.
check-slvt:
	SLVT_DESIGN=$(or $(NETLIST),$(SLVT_DATABASE)) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads 2 -exit scripts/slvt_share.tcl

# The scan shift needs stitched chains, so without NETLIST it reads the final netlist.
SCAN_SHIFT_NETLIST ?= $(or $(BUILD_DIR),build/flow)/results/asap7/typhoon_dpd/base/6_final.v

.PHONY: check-scan-shift

check-scan-shift:
	FLOW_HOME=$(FLOW_HOME) sh scripts/scan_shift_check.sh $(or $(NETLIST),$(SCAN_SHIFT_NETLIST))

# Wire widths and line-end gaps that the flow's deck does not measure, on the
# whole final GDS (scripts/line_end_gaps.py says which rules and why)
LINE_END_GDS ?= $(or $(BUILD_DIR),build/flow)/results/asap7/typhoon_dpd/base/6_final.gds
LINE_END_REPORT ?= build/line_end_gaps.txt

.PHONY: check-line-ends

check-line-ends:
	mkdir -p $(dir $(LINE_END_REPORT))
	$(or $(PYTHON_EXE),python3) scripts/line_end_gaps.py $(LINE_END_GDS) typhoon_dpd $(LINE_END_REPORT)
