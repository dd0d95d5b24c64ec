FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/config.mk

# layout stages; the kit's SIMPLE_RVT fast view is one file under two names (211120 and 250407), so read it once
FAST_LIBS := $(filter-out %_250407.lib.gz,$(call cell_libs,FF))
CLOCK_ROUTING_LAYERS := M4-M7
FILL_CELLS := $(foreach vt,$(VT_FLAVORS),FILLER_ASAP7_75t_$(VT_TAG.$(vt)) FILLERxp5_ASAP7_75t_$(VT_TAG.$(vt)))
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG.$(vt))_220121a.gds)

SCRIPTS := $(FLOW_DIR)/scripts
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON_OPENROAD = $(OPENROAD) -python -exit -no_splash
TCL_OPENROAD = $(OPENROAD) -exit -no_init -no_splash
REPORT_DIR = $(BUILD_DIR)/reports
LOG_DIR = $(BUILD_DIR)/logs
STAMP_DIR = $(BUILD_DIR)/stamps
FUNC_SDC := constraints/func.sdc
KLAYOUT ?= klayout
CONSTRAINTS := $(FUNC_SDC) constraints/shift.sdc constraints/common.tcl

export DESIGN THREADS RTL_FILES PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS DFF_LIB
export TAP_CELL TIE_HIGH TIE_LOW BUFFER_CELL
export SYNTH_PERIOD SYNTH_DRIVER SYNTH_LOAD SYNTH_DONT_USE SYNTH_EXCLUDE SYNTH_PARAMETERS
export SITE UTILIZATION ASPECT_RATIO CORE_MARGIN WEST_MARGIN CHANNEL_WIDTH MACRO_HALO STRIP_WIDTH
export CORE_WIDTH CORE_HEIGHT QUEUE_LOGIC_WIDTH FABRIC_PIN_PITCH TAP_DISTANCE DONT_USE
export PIN_LAYERS_WEST PIN_LAYERS_EAST PIN_LAYERS_NORTH PIN_LAYERS_SOUTH
export SCAN_CHAINS FABRIC_CHAINS SCAN_EXCLUDE
export SUPPLY_PIN_LAYER MAX_ROUTING_LAYER MIN_ROUTING_LAYER PLACE_DENSITY REPAIR_TNS_PERCENT SETUP_MARGIN ROUTE_ITERATIONS
export REPORT_DIR FUNC_SDC MACRO_FEED_LEVELS
export PRIMARY_TAG FAST_LIBS CLOCK_ROUTING_LAYERS FILL_CELLS KLAYOUT_TECH CELL_GDS
export TMPDIR := /tmp

SYNTH_INPUTS := $(RTL_FILES) $(SCRIPTS)/synth.tcl
SYNTH_SETTINGS := DESIGN VT_FLAVORS SLOW_LIBS MACRO_LIBS DFF_LIB TIE_HIGH TIE_LOW BUFFER_CELL \
	SYNTH_PERIOD SYNTH_DRIVER SYNTH_LOAD SYNTH_DONT_USE SYNTH_EXCLUDE SYNTH_PARAMETERS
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
PLACE_SETTINGS := SLOW_LIBS MACRO_LIBS DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPAIR_TNS_PERCENT SETUP_MARGIN
LAYOUT_SETTINGS := SLOW_LIBS FAST_LIBS MACRO_LIBS DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS
CTS_INPUTS := $(BUILD_DIR)/5_place.odb $(CONSTRAINTS) $(addprefix $(SCRIPTS)/,load_corners.tcl cts.tcl)
CTS_SETTINGS := $(LAYOUT_SETTINGS) REPAIR_TNS_PERCENT SETUP_MARGIN MACRO_FEED_LEVELS
GRT_INPUTS := $(BUILD_DIR)/6_1_cts.odb $(CONSTRAINTS) $(addprefix $(SCRIPTS)/,load_corners.tcl grt.tcl) scripts/channel_overflow.py
GRT_SETTINGS := $(LAYOUT_SETTINGS) REPAIR_TNS_PERCENT SETUP_MARGIN
ROUTE_INPUTS := $(BUILD_DIR)/6_2_grt.odb $(CONSTRAINTS) $(addprefix $(SCRIPTS)/,load_corners.tcl drt.tcl)
ROUTE_SETTINGS := $(LAYOUT_SETTINGS) ROUTE_ITERATIONS
REPAIR_INPUTS := $(BUILD_DIR)/6_3_route.odb $(BUILD_DIR)/6_3_route.spef $(CONSTRAINTS) \
	$(addprefix $(SCRIPTS)/,eco_route.py route_repair.py)
REPAIR_SETTINGS := $(LAYOUT_SETTINGS) ROUTE_ITERATIONS
HOLD_INPUTS := $(BUILD_DIR)/6_4_repair.odb $(BUILD_DIR)/6_4_repair.spef $(CONSTRAINTS) \
	$(addprefix $(SCRIPTS)/,eco_route.py eco_timing.py hold_swap.py)
HOLD_SETTINGS := $(LAYOUT_SETTINGS) TYPICAL_LIBS
FINAL_INPUTS := $(BUILD_DIR)/6_5_hold.odb $(CONSTRAINTS) $(addprefix $(SCRIPTS)/,load_corners.tcl final.tcl)
FINAL_SETTINGS := $(LAYOUT_SETTINGS) FILL_CELLS
GDS_INPUTS := $(BUILD_DIR)/6_final.def $(SCRIPTS)/gds.py
GDS_SETTINGS := KLAYOUT_TECH TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS

.PHONY: synth floorplan pdn gpl place cts grt route repair hold final gds FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
gpl: $(BUILD_DIR)/4_gpl.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_1_cts.odb
grt: $(BUILD_DIR)/6_2_grt.odb
route: $(BUILD_DIR)/6_3_route.odb
repair: $(BUILD_DIR)/6_4_repair.odb
hold: $(BUILD_DIR)/6_5_hold.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# A stage's stamp holds the hashes of its input files and the values of its settings. It is rewritten only
# when that content changes, so a stage reruns on a changed input and never on a newer date alone. The new
# content goes to a file of its own, because make signoff checks the stamps from parallel makes.
define stamp
$(STAMP_DIR)/$(1): $(filter $(BUILD_DIR)/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); \
	{ sha256sum $(2) && $(3) && printf '%s\n' $(foreach name,$(4),'$(name)=$$($(name))'); } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(YOSYS) -V,$(SYNTH_SETTINGS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(OPENROAD) -version,$(FLOORPLAN_SETTINGS)))
$(eval $(call stamp,pdn,$(PDN_INPUTS),$(OPENROAD) -version,$(PDN_SETTINGS)))
$(eval $(call stamp,gpl,$(GPL_INPUTS),$(OPENROAD) -version,$(GPL_SETTINGS)))
$(eval $(call stamp,scan,$(SCAN_INPUTS),$(OPENROAD) -version,$(SCAN_SETTINGS)))
$(eval $(call stamp,place,$(PLACE_INPUTS),$(OPENROAD) -version,$(PLACE_SETTINGS)))
$(eval $(call stamp,cts,$(CTS_INPUTS),$(OPENROAD) -version,$(CTS_SETTINGS)))
$(eval $(call stamp,grt,$(GRT_INPUTS),$(OPENROAD) -version,$(GRT_SETTINGS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS),$(OPENROAD) -version,$(ROUTE_SETTINGS)))
$(eval $(call stamp,repair,$(REPAIR_INPUTS),$(OPENROAD) -version,$(REPAIR_SETTINGS)))
$(eval $(call stamp,hold,$(HOLD_INPUTS),$(OPENROAD) -version,$(HOLD_SETTINGS)))
$(eval $(call stamp,final,$(FINAL_INPUTS),$(OPENROAD) -version,$(FINAL_SETTINGS)))
$(eval $(call stamp,gds,$(GDS_INPUTS),$(KLAYOUT) -v,$(GDS_SETTINGS)))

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

# clock tree, with setup and hold repair against the tree's own latencies
$(BUILD_DIR)/6_1_cts.odb: $(STAMP_DIR)/cts
	$(call run,6_1_cts,INPUT_DB=$(BUILD_DIR)/5_place.odb OUTPUT_DB=$@.partial $(TCL_OPENROAD) $(SCRIPTS)/cts.tcl)
	mv $@.partial $@
	@cat $(REPORT_DIR)/6_1_cts.txt

# global route fails on overflow anywhere, and the channel check on any overflow between macros
$(BUILD_DIR)/6_2_grt.odb: $(STAMP_DIR)/grt
	$(call run,6_2_grt,INPUT_DB=$(BUILD_DIR)/6_1_cts.odb OUTPUT_DB=$@.partial $(TCL_OPENROAD) $(SCRIPTS)/grt.tcl)
	$(call run,6_2_channels,$(PYTHON_OPENROAD) scripts/channel_overflow.py $@.partial)
	@cat $(LOG_DIR)/6_2_channels.log
	mv $@.partial $@
	@cat $(REPORT_DIR)/6_2_grt.txt

$(BUILD_DIR)/6_3_route.odb: $(STAMP_DIR)/route
	$(call run,6_3_route,INPUT_DB=$(BUILD_DIR)/6_2_grt.odb OUTPUT_DB=$@.partial $(TCL_OPENROAD) $(SCRIPTS)/drt.tcl)
	mv $@.partial $@
	@cat $(REPORT_DIR)/6_3_route.txt

# the route stage writes the extracted parasitics beside its database
$(BUILD_DIR)/6_3_route.spef: $(BUILD_DIR)/6_3_route.odb ;

# Nets over the slew bound on extracted wires are repaired on the routed database, and the router's own incremental
# route joins the changed nets.
$(BUILD_DIR)/6_4_repair.odb: $(STAMP_DIR)/repair
	$(call run,6_4_repair,$(PYTHON_OPENROAD) $(SCRIPTS)/route_repair.py $(BUILD_DIR)/6_3_route.odb $(BUILD_DIR)/6_3_route.spef $@.partial)
	mv $@.partial $@
	@grep -E "^route_repair: (extracted|estimated|cells|.*routed anew)" $(LOG_DIR)/6_4_repair.log

$(BUILD_DIR)/6_4_repair.spef: $(BUILD_DIR)/6_4_repair.odb ;

# The last hold misses are mended by slower threshold-voltage flavours of the cells on their paths, which keep
# every pin and wire, so the route stands.
$(BUILD_DIR)/6_5_hold.odb: $(STAMP_DIR)/hold
	$(call run,6_5_hold,$(PYTHON_OPENROAD) $(SCRIPTS)/hold_swap.py $(BUILD_DIR)/6_4_repair.odb $(BUILD_DIR)/6_4_repair.spef $@.partial)
	mv $@.partial $@
	@grep -E "^hold_swap: (before|after|left)" $(LOG_DIR)/6_5_hold.log

# fill, supplies and the hand-off database with its DEF
$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def &: $(STAMP_DIR)/final
	$(call run,6_final,INPUT_DB=$(BUILD_DIR)/6_5_hold.odb OUTPUT_DB=$(BUILD_DIR)/6_final.odb.partial OUTPUT_DEF=$(BUILD_DIR)/6_final.def.partial $(TCL_OPENROAD) $(SCRIPTS)/final.tcl)
	mv $(BUILD_DIR)/6_final.def.partial $(BUILD_DIR)/6_final.def
	mv $(BUILD_DIR)/6_final.odb.partial $(BUILD_DIR)/6_final.odb
	@cat $(REPORT_DIR)/6_final.txt

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds
	$(call run,6_gds,$(KLAYOUT) -zz -rd def_path=$(BUILD_DIR)/6_final.def -rd gds_path=$@.partial -rd picture=$(REPORT_DIR)/layout.png -r $(SCRIPTS)/gds.py)
	mv $@.partial $@
	@grep "^gds:" $(LOG_DIR)/6_gds.log

# Hand-off views of the final database in build folder $(1): each sign-off corner's Liberty and SPEF, and each
# mode's SDC, come from an OpenROAD session of their own, since a session that loads several corners gives the fast
# view slow delays. The netlist, LEF and func SDC come from the SS session.
export TYPICAL_LIBS := $(call cell_libs,TT)
VIEW_FILES := bpu.v bpu.lef bpu.gds bpu_func.sdc bpu_shift.sdc bpu_ss.lib bpu_tt.lib bpu_ff.lib bpu_ss.spef bpu_tt.spef bpu_ff.spef

view_session = VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_SDC=constraints/$(3).sdc VIEW_DIR=$(1)/views INPUT_DB=$(1)/6_final.odb \
	$(TCL_OPENROAD) $(SCRIPTS)/views.tcl > $(1)/logs/views_$(2)_$(3).log 2>&1 || { tail -40 $(1)/logs/views_$(2)_$(3).log; exit 1; }

define views
	rm -rf $(1)/views
	mkdir -p $(1)/views $(1)/logs
	$(call view_session,$(1),ss,func)
	$(call view_session,$(1),tt,func)
	$(call view_session,$(1),ff,func)
	$(call view_session,$(1),ss,shift)
	cp $(1)/6_final.gds $(1)/views/bpu.gds
	cd $(1)/views && ls -l $(VIEW_FILES)
endef
