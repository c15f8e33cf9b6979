# Urson-BRU flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_CONFIG ?= flow/config.mk
FLOW_RTL ?= rtl
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/urson_bru/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/urson_bru/base
ECO_RESULTS = $(FLOW_WORK)/results/asap7/urson_bru/eco

# The platform sets DONT_USE_CELLS after reading the design config, so the
# list goes on the command line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Stages restart where the content of their inputs changed, since a fresh
# checkout gives every file a new time
FLOW_STAMPS = python3 $(FLOW_DIR)/scripts/stage_stamps.py --root $(FLOW_ROOT) --config $(FLOW_CONFIG) \
  --rtl $(FLOW_RTL) --results $(FLOW_RESULTS) --stamps $(FLOW_WORK)/stamps

.PHONY: synth floorplan place report-place floorplan-check-test cts route finish eco

synth:
	$(FLOW_STAMPS) prepare
	$(FLOW_ORFS) synth
	$(FLOW_STAMPS) record
	python3 $(FLOW_DIR)/scripts/synth_cells.py $(FLOW_WORK)/reports/asap7/urson_bru/base/synth_stat.txt

# Scan replacement runs on the floorplan database in a session of its own,
# before macro placement
floorplan: synth
	$(FLOW_STAMPS) prepare
	$(FLOW_ORFS) 2_1_floorplan
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/scan_replace.tcl RUN_LOG_NAME_STEM=2_1_scan_replace
	$(FLOW_ORFS) floorplan
	$(FLOW_STAMPS) record

place: floorplan
	$(FLOW_STAMPS) prepare
	$(FLOW_ORFS) 3_3_place_gp
	$(FLOW_STAMPS) record

report-place: place
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_3_report_place
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_ROOT)/$(FLOW_CONFIG)

# Plant faults in copies of the placed database, and read bad settings, to see
# the floorplan check fail on each
floorplan-check-test: place
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_ROOT)/$(FLOW_CONFIG) \
	  --self-test $(FLOW_ROOT)/tests/cases/floorplan_bad/config.mk

# Scan chains are stitched and the scan enable tree is built at the start of
# placement repair, and the clock tree step repairs timing once the
# constraints are read on the built tree. Then the scan enable's hold at FF is
# met at the root of its tree in the shift mode, from the tree step's own
# database to the stage's result, and its setup at SS is reported.
SCAN_ENABLE_SCRIPT = $(FLOW_DIR)/scripts/scan_enable_hold.tcl
SCAN_ENABLE_HOLD_MARGIN ?= 40
SCAN_ENABLE_DELAY_CELL ?= BUFx2_ASAP7_75t_R

cts: place
	$(FLOW_STAMPS) prepare
	$(FLOW_ORFS) cts
	$(FLOW_ORFS) run RUN_SCRIPT=$(SCAN_ENABLE_SCRIPT) RUN_LOG_NAME_STEM=4_2_scan_enable_hold CORNERS=fast \
	  URSON_SE_PASS=hold URSON_SE_HOLD_MARGIN=$(SCAN_ENABLE_HOLD_MARGIN) URSON_SE_DELAY_CELL=$(SCAN_ENABLE_DELAY_CELL) \
	  URSON_SHIFT_SDC=$(FLOW_ROOT)/constraints/urson_bru_shift.sdc \
	  URSON_SE_INPUT=$(FLOW_RESULTS)/4_1_cts.odb URSON_SE_OUTPUT=$(FLOW_RESULTS)/4_cts.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(SCAN_ENABLE_SCRIPT) RUN_LOG_NAME_STEM=4_3_scan_enable_setup CORNERS=slow \
	  URSON_SE_PASS=report URSON_SHIFT_SDC=$(FLOW_ROOT)/constraints/urson_bru_shift.sdc \
	  URSON_SE_INPUT=$(FLOW_RESULTS)/4_cts.odb
	$(FLOW_STAMPS) record

route: cts
	$(FLOW_STAMPS) prepare
	$(FLOW_ORFS) route
	$(FLOW_STAMPS) record

# Fill, final database, netlist, DEF and GDS, then timing at both corners
finish: route
	$(FLOW_STAMPS) prepare
	$(FLOW_ORFS) finish
	$(FLOW_STAMPS) record
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_report_corners

# Repair hold at the fast and then the slow corner, and setup at the slow
# corner, on the routed database, each in a session with one corner, then
# recover leakage by Vt.
# Every change is a swap between Vt flavors, so no wire changes and the GDS
# is written again from the same routing. The result is the flow variant
# eco, which sign-off reads.
ECO_SCRIPT = $(FLOW_DIR)/scripts/eco.tcl
# The setup margin is also the floor at which leakage recovery stops: the
# release 1.2 target for setup at SS after recovery.
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 20

eco: finish
	$(FLOW_STAMPS) prepare
	mkdir -p $(ECO_RESULTS)
	$(FLOW_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_hold CORNERS=fast \
	  URSON_ECO_PASS=hold URSON_ECO_MARGIN=$(ECO_HOLD_MARGIN) \
	  URSON_ECO_INPUT=$(FLOW_RESULTS)/6_final.odb URSON_ECO_OUTPUT=$(ECO_RESULTS)/6_0_eco_hold.odb \
	  URSON_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef
	$(FLOW_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_hold_slow CORNERS=slow \
	  URSON_ECO_PASS=hold URSON_ECO_MARGIN=$(ECO_HOLD_MARGIN) \
	  URSON_ECO_INPUT=$(ECO_RESULTS)/6_0_eco_hold.odb URSON_ECO_OUTPUT=$(ECO_RESULTS)/6_0_eco_hold_slow.odb \
	  URSON_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef
	$(FLOW_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_setup CORNERS=slow \
	  URSON_ECO_PASS=setup URSON_ECO_MARGIN=$(ECO_SETUP_MARGIN) \
	  URSON_ECO_INPUT=$(ECO_RESULTS)/6_0_eco_hold_slow.odb URSON_ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	  URSON_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(FLOW_STAMPS) record
	$(FLOW_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_report_corners

# Routed ECO that adds a cell, on a copy of the layout after the ECO stage:
# one hold buffer in front of the endpoint with the least hold slack at FF,
# placed on sites that fill cells give up, with only its two nets routed
# again, then the final database and GDS as the flow variant eco_insert.
# Sign-off reads it with -D variant=eco_insert. It is not part of make
# signoff, and needs only the ECO stage's database and the finish stage's
# parasitics in the build folder.
ECO_INSERT_RESULTS = $(FLOW_WORK)/results/asap7/urson_bru/eco_insert
ECO_INSERT_BUFFER ?= BUFx2_ASAP7_75t_R

.PHONY: eco-insert

eco-insert:
	@for f in $(ECO_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_final.sdc; do \
	  test -s $$f || { echo "eco-insert: missing input $$f" >&2; exit 1; }; done
	mkdir -p $(ECO_INSERT_RESULTS)
	$(FLOW_ORFS) FLOW_VARIANT=eco_insert run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_insert.tcl \
	  RUN_LOG_NAME_STEM=6_eco_insert URSON_ECO_LOG=6_eco_insert CORNERS=fast URSON_ECO_BUFFER=$(ECO_INSERT_BUFFER) \
	  URSON_ECO_INPUT=$(ECO_RESULTS)/6_final.odb URSON_ECO_OUTPUT=$(ECO_INSERT_RESULTS)/6_1_fill.odb \
	  URSON_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_INSERT_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_INSERT_RESULTS)/6_final.sdc
	$(FLOW_ORFS) FLOW_VARIANT=eco_insert do-6_report do-gds
