# emporia_eq on the ORFS asap7 platform

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = emporia_eq
export PLATFORM = asap7

# Synthesis
LANES ?= 2
RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HDL_FRONTEND = slang
# Each unit goes through ABC on its own, which took the design from over 40 minutes of
# flat mapping to about 15, and gives cell counts by unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1041.667

# LVT comes first, so flops, ties and hold buffers are LVT. The RTL's clock gates are SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# The kit's adder map builds slow ripple chains, and ABC's default script maps for area.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# The arithmetic tables are constant ROMs of up to 512 x 14 bits, which map to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# Macros
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PROJECT_DIR)/views/bbpll.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PROJECT_DIR)/views/bbpll_ss.lib
export GDS_ALLOW_EMPTY = fakeram.*|bbpll

# Analysis corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PROJECT_DIR)/views/bbpll_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PROJECT_DIR)/views/bbpll_ff.lib

# Floorplan
# The core is sized from the routed area of run fifth-route (about 60,300 um2 of cells,
# taps and macros) at 52%, about 2:1, which gives a die of about 119,000 um2. The floorplan
# check holds the utilization of the database it reads to the target.
export CORE_WIDTH_UM = 482.0
export CORE_HEIGHT_UM = 241.0
export CORE_UTILIZATION_TARGET = 52
export CORE_UTILIZATION_TOLERANCE = 3
export CORE_ASPECT = 2
export CORE_MARGIN_UM = 2.16
-include $(WORK_HOME)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
# The lock synchronizer, the reset synchronizer and its two release flops stay off the chains.
export SCAN_EXCLUDE = u_lock_sync/* u_reset_sync/*
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# Global placement density in the channels between facing SRAM columns, in percent
export CHANNEL_MAX_DENSITY = 20
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PLL_HALO_UM = 4
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_done.tcl
export BUMP_PITCH_UM = 50
export BUMP_SIZE_UM = 16

# Placement
export PLACE_DENSITY = 0.62
# The pilot tracker is kept in this box (um) during both global placements, between the
# prefetch and the lanes, where the release placement had it (flow/place_region.tcl).
export TRACKER_REGION_UM = 190 110 360 205
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_region.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_region_drop.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_region.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_region_drop.tcl
# Design repair aims below the slew and capacitance limits. At the limits themselves,
# scan-enable leaves of up to 85 SE pins reached 0.37 ns of slew after routing (run
# fifth-route), against 0.32 ns.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# The timing-driven placer's buffer repair had not finished one pass over 209,000 nets
# after 35 minutes, so the placement is wire-driven and timing is repaired after it.
export GPL_TIMING_DRIVEN = 0
# The placed database is repaired for setup, except in CI, which checks constraints and
# legality only.
export PLACE_REPAIR_TIMING ?= 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
# Before that repair, synthesis buffer trees of at least this many buffers and at most this
# many loads on a failing path are removed and their nets buffered again from the placed
# loads (flow/synth_buffers.tcl).
# The bound of 128 loads keeps the tree of u_prefetch/head[0] (60 buffers, 548 loads),
# and the routed worst path of run ninth-route runs through nine of its stages. Trees of
# up to 1,024 loads on paths within 50 ps of failing (run tenth-route, 144 trees against
# 105) placed the same (-65.1 ps) but routed at -195.4 ps at SS before the ECO stage,
# against -91.4 ps, with 194 pins over the slew limit on 12 rebuilt high-fanout nets.
export SYNTH_CHAIN_STAGES = 3
export SYNTH_CHAIN_MAX_SINKS = 128
export SYNTH_CHAIN_SLACK_PS = 0

# Clock tree
# flow/clock_tree.tcl places the whole tree (trunk, two star levels to 32 tiles, taps,
# leaf buffers and clock-gate copies), so the tree builder gets only ref_clk.
# flow/clock_tree_post.tcl sizes it against one arrival at both corners.
# The clock nets above the leaves go on M6 and M7 at the default width and spacing.
export MIN_CLK_ROUTING_LAYER = M6
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_post.tcl
# The stock repair after the tree is replaced by our own in clock_tree_post.tcl, which
# first recomputes the port budgets from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_REPAIR ?= 1
export FUNCTIONAL_SDC = $(FLOW_DIR)/constraints/flow.sdc
# The routed tree's arrivals differed from the estimate by up to 70 ps at FF in run
# third-route; hold is repaired with more margin than the 15 ps used there.
export HOLD_SLACK_MARGIN = 20
# Setup repair after the tree works on the worst twentieth of the failing endpoints. With
# every endpoint it was still at work after 15 minutes and 1,950 moves.
export TNS_END_PERCENT = 5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
# The repair after global routing is left out while placement still misses the period
# by far, so a pass to GDS shows the route's run time and congestion first.
export SKIP_INCREMENTAL_REPAIR ?= 1
# Detailed routing of RTL 471484a reached 2 violations by its fifth pass and held them
# to its 25th (run second-route); passes after the fifth took about 1.8 minutes each.
# What remains after the 20th pass is left to the scripted ECO after routing.
export DETAILED_ROUTE_END_ITERATION ?= 20
# Each antenna repair round reruns detailed routing on the whole block.
export MAX_REPAIR_ANTENNAS_ITER_DRT ?= 2
# The stock metrics reports time every path group again after each stage.
export SKIP_REPORT_METRICS = 1

# Final report
# IR drop is judged by sign-off with the bump map as its sources. The stock analysis
# would feed every top strap, and stops on M8 and M9 without resistance.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
