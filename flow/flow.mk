FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/config.mk

SCRIPTS := $(FLOW_DIR)/scripts
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON_OPENROAD = $(OPENROAD) -python -exit -no_splash
TCL_OPENROAD = $(OPENROAD) -exit -no_init -no_splash
REPORT_DIR = $(BUILD_DIR)/reports
LOG_DIR = $(BUILD_DIR)/logs
STAMP_DIR = $(BUILD_DIR)/stamps
FUNC_SDC := constraints/func.sdc
CONSTRAINTS := $(FUNC_SDC) constraints/shift.sdc constraints/common.tcl

export DESIGN THREADS RTL_FILES PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS DFF_LIB
export TAP_CELL TIE_HIGH TIE_LOW BUFFER_CELL
export SYNTH_PERIOD SYNTH_DRIVER SYNTH_LOAD SYNTH_DONT_USE SYNTH_EXCLUDE
export SITE UTILIZATION ASPECT_RATIO CORE_MARGIN WEST_MARGIN CHANNEL_WIDTH MACRO_HALO STRIP_WIDTH
export CORE_WIDTH CORE_HEIGHT QUEUE_LOGIC_WIDTH FABRIC_PIN_PITCH TAP_DISTANCE DONT_USE
export PIN_LAYERS_WEST PIN_LAYERS_EAST PIN_LAYERS_NORTH PIN_LAYERS_SOUTH
export SCAN_CHAINS FABRIC_CHAINS SCAN_EXCLUDE
export SUPPLY_PIN_LAYER MAX_ROUTING_LAYER MIN_ROUTING_LAYER PLACE_DENSITY
export REPORT_DIR FUNC_SDC
export TMPDIR := /tmp

SYNTH_INPUTS := $(RTL_FILES) $(SCRIPTS)/synth.tcl
SYNTH_SETTINGS := DESIGN VT_FLAVORS SLOW_LIBS MACRO_LIBS DFF_LIB TIE_HIGH TIE_LOW BUFFER_CELL \
	SYNTH_PERIOD SYNTH_DRIVER SYNTH_LOAD SYNTH_DONT_USE SYNTH_EXCLUDE
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(addprefix $(SCRIPTS)/,floorplan.py macros.py pins.py scan.py)
FLOORPLAN_SETTINGS := TECH_LEF CELL_LEFS MACRO_LEFS SITE UTILIZATION ASPECT_RATIO CORE_MARGIN WEST_MARGIN \
	CHANNEL_WIDTH MACRO_HALO STRIP_WIDTH CORE_WIDTH CORE_HEIGHT QUEUE_LOGIC_WIDTH FABRIC_PIN_PITCH TAP_DISTANCE TAP_CELL \
	PIN_LAYERS_WEST PIN_LAYERS_EAST PIN_LAYERS_NORTH PIN_LAYERS_SOUTH SCAN_EXCLUDE
PDN_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(SCRIPTS)/pdn.tcl
PDN_SETTINGS := SUPPLY_PIN_LAYER
GPL_INPUTS := $(BUILD_DIR)/3_pdn.odb $(CONSTRAINTS) $(addprefix $(SCRIPTS)/,load.tcl gpl.tcl)
GPL_SETTINGS := SLOW_LIBS MACRO_LIBS DONT_USE PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SCAN_INPUTS := $(BUILD_DIR)/4_1_gpl.odb $(CONSTRAINTS) $(addprefix $(SCRIPTS)/,load.tcl scan.py gate.tcl)
SCAN_SETTINGS := SLOW_LIBS MACRO_LIBS DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS FABRIC_CHAINS BUFFER_CELL
PLACE_INPUTS := $(BUILD_DIR)/4_gpl.odb $(CONSTRAINTS) $(addprefix $(SCRIPTS)/,load.tcl place.tcl)
PLACE_SETTINGS := SLOW_LIBS MACRO_LIBS DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: synth floorplan pdn gpl place FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
gpl: $(BUILD_DIR)/4_gpl.odb
place: $(BUILD_DIR)/5_place.odb

# A stage's stamp holds the hashes of its input files and the values of its settings. It is rewritten only
# when that content changes, so a stage reruns on a changed input and never on a newer date alone.
define stamp
$(STAMP_DIR)/$(1): $(filter $(BUILD_DIR)/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && $(3) && printf '%s\n' $(foreach name,$(4),'$(name)=$$($(name))'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(YOSYS) -V,$(SYNTH_SETTINGS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(OPENROAD) -version,$(FLOORPLAN_SETTINGS)))
$(eval $(call stamp,pdn,$(PDN_INPUTS),$(OPENROAD) -version,$(PDN_SETTINGS)))
$(eval $(call stamp,gpl,$(GPL_INPUTS),$(OPENROAD) -version,$(GPL_SETTINGS)))
$(eval $(call stamp,scan,$(SCAN_INPUTS),$(OPENROAD) -version,$(SCAN_SETTINGS)))
$(eval $(call stamp,place,$(PLACE_INPUTS),$(OPENROAD) -version,$(PLACE_SETTINGS)))

# Each stage writes beside its target and renames on success, so a failed run leaves no product.
run = mkdir -p $(LOG_DIR) $(REPORT_DIR) && { $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).log; exit 1; }; }

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	$(call run,1_synth,SYNTH_NETLIST=$@.partial $(YOSYS) -c $(SCRIPTS)/synth.tcl)
	mv $@.partial $@
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(REPORT_DIR)/synth_stat.txt

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	$(call run,2_floorplan,SYNTH_NETLIST=$(BUILD_DIR)/1_synth.v $(PYTHON_OPENROAD) $(SCRIPTS)/floorplan.py $@.partial)
	mv $@.partial $@
	@grep "^floorplan:" $(LOG_DIR)/2_floorplan.log

$(BUILD_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn
	$(call run,3_pdn,INPUT_DB=$(BUILD_DIR)/2_floorplan.odb OUTPUT_DB=$@.partial $(TCL_OPENROAD) $(SCRIPTS)/pdn.tcl)
	mv $@.partial $@

$(BUILD_DIR)/4_1_gpl.odb: $(STAMP_DIR)/gpl
	$(call run,4_1_gpl,INPUT_DB=$(BUILD_DIR)/3_pdn.odb OUTPUT_DB=$@.partial $(TCL_OPENROAD) $(SCRIPTS)/gpl.tcl)
	mv $@.partial $@

# scan chains are stitched by location, then the gate holds constraints, macros and supplies
$(BUILD_DIR)/4_gpl.odb: $(STAMP_DIR)/scan
	$(call run,4_2_scan,$(PYTHON_OPENROAD) $(SCRIPTS)/scan.py $(BUILD_DIR)/4_1_gpl.odb $(BUILD_DIR)/4_2_scan.odb)
	@grep "^scan chain" $(LOG_DIR)/4_2_scan.log
	$(call run,4_3_gate,INPUT_DB=$(BUILD_DIR)/4_2_scan.odb $(TCL_OPENROAD) $(SCRIPTS)/gate.tcl)
	@grep "^gate:" $(LOG_DIR)/4_3_gate.log
	cp $(BUILD_DIR)/4_2_scan.odb $@

$(BUILD_DIR)/5_place.odb: $(STAMP_DIR)/place
	$(call run,5_place,INPUT_DB=$(BUILD_DIR)/4_gpl.odb OUTPUT_DB=$@.partial $(TCL_OPENROAD) $(SCRIPTS)/place.tcl)
	mv $@.partial $@
	@cat $(REPORT_DIR)/5_place.txt
