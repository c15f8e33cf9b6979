# Urson-BRU flow settings

export DESIGN_NAME = urson_bru
export DESIGN_NICKNAME = urson_bru
export PLATFORM = asap7

URSON_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
URSON_SCRIPTS = $(URSON_ROOT)/flow/scripts

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(URSON_ROOT)/rtl/*.sv))
export SDC_FILE = $(URSON_ROOT)/constraints/urson_bru_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941.176

# Box banks and staging buffer
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Libraries and corners
# RVT comes first, so flops, clock buffers, ties and hold buffers are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DONT_USE_CELLS is given on make's command line by flow/flow.mk, because the
# platform assigns it after this file is read.

# Synthesis
# One abc pass with Kogge-Stone adders and no full-adder cells maps for delay
# at a moderate area cost. The area script stays off, since it buys speed the
# 941 ps clock does not need with area and SLVT cells.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# Floorplan
export PRE_FLOORPLAN_TCL = $(URSON_SCRIPTS)/core_area.tcl
export POST_FLOORPLAN_TCL = $(URSON_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS = $(URSON_SCRIPTS)/io.tcl
export TAPCELL_TCL = $(URSON_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(URSON_SCRIPTS)/pdn.tcl
export CORE_TARGET_UTILIZATION = 52
export CORE_ASPECT = 1.25
# Outline frozen at RTL freeze: the core of run route-5 (52.01% starting
# utilization), 746 rows of 0.27 um and 4,663 sites of 0.054 um. The die adds
# a margin of eight rows on each side, 256.122 x 205.740 um.
export URSON_FROZEN_CORE = 251.802 201.420

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(URSON_SCRIPTS)/global_place.tcl
export SKIP_REPORT_METRICS = 1

# Scan chains are stitched on the placed cells, before placement repair
export PRE_RESIZE_TCL = $(URSON_SCRIPTS)/scan_stitch.tcl

# Clock tree
# The SRAM clock pins leave the clock net before the tree is built and join
# the register tree after it, ahead of their bank-side registers.
export PRE_CTS_TCL = $(URSON_SCRIPTS)/clock_tree_pre.tcl
# The clock gates are split into copies with one leaf buffer each before the
# tree, so the tree is built for the two clock roots alone, with the copies as
# plain sinks: insertion delay would put them on a tree of their own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -clk_nets {clk reg_clk}
export POST_CTS_TCL = $(URSON_SCRIPTS)/clock_tree_post.tcl

# Port budgets follow the tree, so the stock repair after the tree is skipped:
# the SDC must be read again once the tree is built, before timing repair.
# SDC_FILE is unset by then, so its path also goes under a name of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export URSON_SDC_FILE = $(SDC_FILE)

# Repair margins in ps. Route-2 with 10 ps of hold margin and none for setup
# ended 2.8 ps short of hold at FF and 6.3 ps short of setup at SS on the
# extracted routes. On route-9, of the 26,582 ends within 40 ps of a hold
# miss at FF after global route, hold on the extracted routes was lower by up
# to 7.7 ps at the 99th percentile, 14.0 ps at the 99.9th and 20.5 ps at
# worst. With 6 ps kept at sign-off, 20 ps covers all but the last few ends,
# which the ECO stage and sign-off see.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 10

# Slew and capacitance margins in percent of the limits. Route-2's repair met
# the 320 ps slew limit on estimated wires, and 38 pins read up to 349 ps
# (9% over) on the extracted routes.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(URSON_SCRIPTS)/layer_rc.tcl

# Run
export OR_SEED = 7
export NUM_CORES = 8
