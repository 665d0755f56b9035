# ORFS design configuration for typhoon_dpd

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

# Design
export DESIGN_NAME = typhoon_dpd
export DESIGN_NICKNAME = typhoon_dpd
export PLATFORM = asap7
RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
FLOW_SDC ?= $(PROJECT_ROOT)/constraints/typhoon_dpd.sdc
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_SDC)

# Macros
MACRO_NAMES = fakeregfile_128x64 fakeram7_256x32 fakeram_256x128
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_TEST_PORT = test_mode

# Floorplan
# The outline is fixed at the one that 52% utilization and aspect 1.25 gave
# for the closure run (43,083 um2). Derived again from the utilization, the
# die of a later synthesis came out 0.05 um wider and 0.06 um taller
# (43,106 um2, over the 43,100 um2 goal) around the same core.
export DIE_AREA = 0 0 186.084 231.525
export CORE_AREA = 2.16 2.16 183.924 229.230
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_placement.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/power_grid.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/power_grid_pads.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/placement_post.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/placement_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/placement_post.tcl
# Repair aims 20% under the slew limit from placement on. The extracted
# routed wires of the first full run came up to 7% over the estimate.
export SLEW_MARGIN = 20

# Clock tree
# The tree builder treats the clock gates as macros and pads the ungated
# registers to their latency with delay buffers, which -no_insertion_delay
# stops. -delay_buffer_derate 0 did not.
# Leaf clusters of 32 registers under a BUFx16f leave about 440 leaves, which
# the H-tree covers in five levels. Its own choice of 10 gave about 770 and
# six levels.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list BUFx12f_ASAP7_75t_SL \
  -sink_clustering_size 32 -sink_clustering_max_diameter 50 \
  -sink_clustering_buffer BUFx16f_ASAP7_75t_SL
# The clock is routed on M6 and M7, which have 12 ohm/um against 19 on M5.
# The tree is built and judged with M6 wires to match.
export MIN_CLK_ROUTING_LAYER = M6
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_post.tcl
export PROJECT_SDC = $(FLOW_SDC)
# The trial builds the tree alone. Repair after the tree comes with the
# project's SDC, read again once the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1

# Repair
# Setup and hold are repaired after the tree and again at global route, at
# both corners, with these margins in ps, against the sign-off's derates and
# uncertainties, which the SDC repeats.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Reports
# The stock metrics time paths from the clock mux inputs, which takes minutes
# a stage here, so they are skipped. flow/timing_report.tcl gives slack by clock.
export SKIP_REPORT_METRICS = 1

# Global routing
# The platform's 0.25 capacity adjustment on M2 to M7, with clock nets on M6
# and M7. Antennas are repaired after global routing and after detailed
# routing, five rounds at most each (the flow's defaults).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed routing
export DETAILED_ROUTE_END_ITERATION = 64

# ECO
# Hold is repaired to a margin of 12 ps on the extracted routed database.
# The first full run read 2.8 ps less hold slack at sign-off than at global
# route; the closure run's ECO repaired to 5 ps, and after the block was
# routed again sign-off read one scan path 5.6 ps slower (-0.6 ps).
export ECO_HOLD_MARGIN = 12
# SRAM input pins get 22 ps: release 1.0's second route took 9.5 ps of hold
# from the Gram's write data after the ECO had left it at 12 ps.
export ECO_MACRO_HOLD_MARGIN = 22
# Setup is sized to 20 ps on the extracted route before the block is routed
# again: release 1.0's sign-off read 16.4 ps less setup slack (+18.9) than
# its ECO had read on the first route (+35.3), and the gated design's first
# route read +8.0 ps in its trial. Hold repair keeps a setup margin of 0, as
# before, so that no hold miss is left for setup's sake.
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_SETUP_MARGIN = 0
# The hold session with the fast corner alone (flow/eco_hold.tcl) puts
# BUFx2 cells in front of failing endpoint pins, at most ECO_HOLD_ROUNDS a
# pin. Each is charged ECO_HOLD_BUFFER_COST ps of slow-corner setup against
# the list that flow/eco.tcl writes for endpoints under ECO_SETUP_LIST_LIMIT
# ps, and the endpoint must keep ECO_HOLD_SETUP_FLOOR ps.
export ECO_SETUP_LIST_LIMIT = 150
export ECO_HOLD_BUFFER_COST = 25
export ECO_HOLD_SETUP_FLOOR = 30
export ECO_HOLD_ROUNDS = 3
# Register clock pins are held under 75 ps of slew at the slow corner by
# larger clock buffers (flow/eco_clock_slew.tcl): the typical corner, where
# the limit of 60 ps applies, read 0.72 to 0.73 of the slow slew on
# release 1.2's balance leaves.
export ECO_CLOCK_SLEW_LIMIT = 75
# Shift-mode hold from the tester inputs is repaired to 25 ps before the
# second route (flow/eco_hold.tcl). On release 1.2 the path from ft_in[117]
# read +13.4 ps on the first route and -4.7 ps on the second: the last net
# to the register, 17.7 fF at first, came out at 10.8 fF. The slew stage
# then checks the shift mode again on the second route
# (flow/eco_shift_check.tcl).
export ECO_SHIFT_INPUT_HOLD_MARGIN = 25

# Finishing
# The kit has no metal-fill rules in the flow, so only filler cells fill the
# rows. The fake macros' GDS is empty (GDS_ALLOW_EMPTY, with the macros).
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
