# Hand-off views

PYTHON ?= python3

VIEWS_OUT ?= build/views
VIEWS_LOGS ?= build/views_logs
VIEWS_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS ?= $(ECO_RESULTS)/6_final.gds
VIEWS_NETLIST ?= $(ECO_RESULTS)/6_final.v
VIEWS_THREADS ?= 4
VIEWS_OPENROAD ?= openroad -no_init -threads $(VIEWS_THREADS) -exit

# Platform settings, as the flow resolves them for this design
views_platform = $(shell $(FLOW_ORFS) $(addprefix print-,$(1)) | sed -n 's/^[A-Z_]*: //p')
VIEWS_PLATFORM_DIR ?= $(call views_platform,PLATFORM_DIR)

# Liberty by corner, with the SRAM's single view in both
VIEWS_SS_LIBS ?= $(call views_platform,WC_NLDM_LIB_FILES ADDITIONAL_LIBS)
VIEWS_FF_LIBS ?= $(call views_platform,BC_NLDM_LIB_FILES ADDITIONAL_LIBS)

# Extraction rules by corner
# ASAP7 ships one rules file with a single process corner, so both SPEF
# files are extracted with it and differ only in name.
VIEWS_SS_RCX_RULES ?= $(call views_platform,RCX_RULES)
VIEWS_FF_RCX_RULES ?= $(VIEWS_SS_RCX_RULES)

views_cell = urson_bru
views_facts = $(VIEWS_LOGS)/layout.txt
views_reports = $(addprefix $(VIEWS_OUT)/$(views_cell), _func_SS_setup.rpt _func_FF_hold.rpt \
  _shift_SS_setup.rpt _shift_FF_hold.rpt)
views_files = $(addprefix $(VIEWS_OUT)/$(views_cell), .gds .lef _SS.lib _FF.lib .v _SS.spef _FF.spef _func.sdc _shift.sdc) \
  $(views_reports)
views_inputs = $(wildcard $(VIEWS_ODB))

# Stop with a plain message when an input is missing
views_need = @test -s "$(1)" || { echo "views: missing input $(1)" >&2; exit 1; }
views_need_setting = $(if $(strip $($(1))),,$(error views: $(1) is empty, the flow gave no value))

# Run one OpenROAD session, logging to its own file
views_session = @echo "views: $(1), log $(VIEWS_LOGS)/$(1).log"; \
  mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS); \
  $(2) $(VIEWS_OPENROAD) $(FLOW_DIR)/scripts/$(3) > $(VIEWS_LOGS)/$(1).log 2>&1 \
  || { tail -n 20 $(VIEWS_LOGS)/$(1).log; echo "views: $(1) failed" >&2; exit 1; }

.PHONY: views

views: $(views_files)
	$(PYTHON) $(FLOW_ROOT)/scripts/check_views.py $(VIEWS_OUT) --layout $(views_facts)
	$(PYTHON) $(FLOW_ROOT)/scripts/check_views.py $(VIEWS_OUT) --layout $(views_facts) --self-test

# Copy the layout, netlist and constraints
$(VIEWS_OUT)/$(views_cell).gds: $(wildcard $(VIEWS_GDS))
	$(call views_need,$(VIEWS_GDS))
	mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS_OUT)/$(views_cell).v: $(wildcard $(VIEWS_NETLIST))
	$(call views_need,$(VIEWS_NETLIST))
	mkdir -p $(@D)
	cp $(VIEWS_NETLIST) $@

$(VIEWS_OUT)/$(views_cell)_%.sdc: $(FLOW_ROOT)/constraints/urson_bru_%.sdc
	mkdir -p $(@D)
	cp $< $@

# Each session loads the whole routed database, so the sessions run one
# after another even under make -j: SS and FF SPEF, SS and FF Liberty, LEF,
# then the timing reports.

# Extract each corner's parasitics
$(VIEWS_OUT)/$(views_cell)_SS.spef: $(views_inputs) $(FLOW_DIR)/scripts/views_spef.tcl
$(VIEWS_OUT)/$(views_cell)_FF.spef: $(views_inputs) $(FLOW_DIR)/scripts/views_spef.tcl | $(VIEWS_OUT)/$(views_cell)_SS.spef

$(VIEWS_OUT)/$(views_cell)_%.spef:
	$(call views_need,$(VIEWS_ODB))
	$(call views_need_setting,VIEWS_$*_LIBS)$(call views_need_setting,VIEWS_$*_RCX_RULES)$(call views_need_setting,VIEWS_PLATFORM_DIR)
	$(call views_session,spef_$*,URSON_VIEWS_CORNER=$* URSON_VIEWS_ODB=$(VIEWS_ODB) \
	  URSON_VIEWS_LIBS='$(VIEWS_$*_LIBS)' URSON_VIEWS_RCX_RULES=$(VIEWS_$*_RCX_RULES) \
	  PLATFORM_DIR=$(VIEWS_PLATFORM_DIR) URSON_VIEWS_LAYER_RC=$(FLOW_DIR)/scripts/layer_rc.tcl \
	  URSON_VIEWS_OUTPUT=$@.partial,views_spef.tcl)
	mv $@.partial $@

# Write each corner's timing model from its own SPEF
$(VIEWS_OUT)/$(views_cell)_SS.lib: $(VIEWS_OUT)/$(views_cell)_SS.spef $(FLOW_DIR)/scripts/views_lib.tcl \
  $(FLOW_ROOT)/constraints/urson_bru_func.sdc | $(VIEWS_OUT)/$(views_cell)_FF.spef
$(VIEWS_OUT)/$(views_cell)_FF.lib: $(VIEWS_OUT)/$(views_cell)_FF.spef $(FLOW_DIR)/scripts/views_lib.tcl \
  $(FLOW_ROOT)/constraints/urson_bru_func.sdc | $(VIEWS_OUT)/$(views_cell)_SS.lib

$(VIEWS_OUT)/$(views_cell)_%.lib:
	$(call views_need,$(VIEWS_ODB))
	$(call views_need_setting,VIEWS_$*_LIBS)
	$(call views_session,lib_$*,URSON_VIEWS_CORNER=$* URSON_VIEWS_ODB=$(VIEWS_ODB) \
	  URSON_VIEWS_LIBS='$(VIEWS_$*_LIBS)' URSON_VIEWS_SPEF=$(VIEWS_OUT)/$(views_cell)_$*.spef \
	  URSON_VIEWS_SDC=$(FLOW_ROOT)/constraints/urson_bru_func.sdc \
	  URSON_VIEWS_LIBRARY=$(views_cell)_$* URSON_VIEWS_CELL=$(views_cell) \
	  URSON_VIEWS_REPORT=$(VIEWS_LOGS)/lib_$*_ideal_slew.rpt \
	  URSON_VIEWS_OUTPUT=$@.partial,views_lib.tcl)
	mv $@.partial $@

# Write the abstract, with the layout's die, pins, obstructions and upper
# supply straps for the checker
$(VIEWS_OUT)/$(views_cell).lef: $(views_inputs) $(FLOW_DIR)/scripts/views_lef.tcl | $(VIEWS_OUT)/$(views_cell)_FF.lib
	$(call views_need,$(VIEWS_ODB))
	$(call views_session,lef,URSON_VIEWS_ODB=$(VIEWS_ODB) URSON_VIEWS_FACTS=$(views_facts) \
	  URSON_VIEWS_OUTPUT=$@.partial,views_lef.tcl)
	mv $@.partial $@

# Report setup at SS and hold at FF in each mode, with the SDC's drivers
views_paths_SS = max
views_paths_FF = min
views_report_mode = $(word 1,$(subst _, ,$*))
views_report_corner = $(word 2,$(subst _, ,$*))
views_timing_inputs = $(views_inputs) $(FLOW_DIR)/scripts/views_timing.tcl

$(VIEWS_OUT)/$(views_cell)_func_SS_setup.rpt: $(VIEWS_OUT)/$(views_cell)_SS.spef $(FLOW_ROOT)/constraints/urson_bru_func.sdc \
  $(views_timing_inputs) | $(VIEWS_OUT)/$(views_cell).lef
$(VIEWS_OUT)/$(views_cell)_func_FF_hold.rpt: $(VIEWS_OUT)/$(views_cell)_FF.spef $(FLOW_ROOT)/constraints/urson_bru_func.sdc \
  $(views_timing_inputs) | $(VIEWS_OUT)/$(views_cell)_func_SS_setup.rpt
$(VIEWS_OUT)/$(views_cell)_shift_SS_setup.rpt: $(VIEWS_OUT)/$(views_cell)_SS.spef $(FLOW_ROOT)/constraints/urson_bru_shift.sdc \
  $(views_timing_inputs) | $(VIEWS_OUT)/$(views_cell)_func_FF_hold.rpt
$(VIEWS_OUT)/$(views_cell)_shift_FF_hold.rpt: $(VIEWS_OUT)/$(views_cell)_FF.spef $(FLOW_ROOT)/constraints/urson_bru_shift.sdc \
  $(views_timing_inputs) | $(VIEWS_OUT)/$(views_cell)_shift_SS_setup.rpt

$(VIEWS_OUT)/$(views_cell)_%.rpt:
	$(call views_need,$(VIEWS_ODB))
	$(call views_need_setting,VIEWS_$(views_report_corner)_LIBS)
	$(call views_session,timing_$*,URSON_VIEWS_MODE=$(views_report_mode) URSON_VIEWS_CORNER=$(views_report_corner) \
	  URSON_VIEWS_PATHS=$(views_paths_$(views_report_corner)) URSON_VIEWS_ODB=$(VIEWS_ODB) \
	  URSON_VIEWS_LIBS='$(VIEWS_$(views_report_corner)_LIBS)' URSON_VIEWS_SCRATCH=$(VIEWS_LOGS)/liberty \
	  URSON_VIEWS_SPEF=$(VIEWS_OUT)/$(views_cell)_$(views_report_corner).spef \
	  URSON_VIEWS_SDC=$(FLOW_ROOT)/constraints/urson_bru_$(views_report_mode).sdc URSON_VIEWS_CELL=$(views_cell) \
	  URSON_VIEWS_OUTPUT=$@.partial,views_timing.tcl)
	mv $@.partial $@

# Probe the clock skew of the paths that hold repair buffered, at FF
.PHONY: probe-hold

probe-hold: $(VIEWS_OUT)/$(views_cell)_FF.spef
	$(call views_session,hold_FF,URSON_VIEWS_CORNER=FF \
	  URSON_VIEWS_ODB=$(VIEWS_ODB) URSON_VIEWS_LIBS='$(VIEWS_FF_LIBS)' \
	  URSON_VIEWS_SPEF=$(VIEWS_OUT)/$(views_cell)_FF.spef \
	  URSON_VIEWS_SDC=$(FLOW_ROOT)/constraints/urson_bru_func.sdc \
	  URSON_VIEWS_OUTPUT=$(VIEWS_LOGS)/hold_FF.rpt,probe_hold.tcl)
	cat $(VIEWS_LOGS)/hold_FF.rpt
