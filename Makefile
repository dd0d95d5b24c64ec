SHELL := bash
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/scan.mk
include eco/eco.mk
include formal/formal.mk

SIGNOFF ?= signoff
CONFIG := signoff/bpu.toml
SIGNOFF_OUT := build/signoff

.PHONY: help function early floorplan-check fourstate reset-split handshake-reset cell-targets views views-a0 ci signoff own-steps signoff-tool
.PHONY: excerpts excerpts-a0 excerpts-b0

help:
	@echo "make function     lock, design and bench checks of the sign-off tool"
	@echo "make gpl          synthesis, floorplan, power grid and global placement"
	@echo "make place        through detailed placement"
	@echo "make early        the sign-off tool's early checks on the placed database"
	@echo "make fourstate    four-state Icarus simulation of the RTL after reset"
	@echo "make reset-split  netlists of bpu_ahb and bpu_csr with a reset's fall split over its loads"
	@echo "make handshake-reset  RTL of bpu_ahb and bpu_csr with core and fabric resets landing on waiting accesses"
	@echo "make formal       proofs that the surviving mutant changes no port"
	@echo "make ci           what CI runs"
	@echo "make views        hand-off views of A0 and B0 under build/bpu/views and build/bpu_b0/views, Liberty and SPEF at SS, TT and FF"
	@echo "make signoff      the whole flow to GDS, the project's own checks and every sign-off check"
	@echo "make excerpts     timing and congestion excerpts of A0 and B0 under runs/excerpts"

# function checks of the RTL and bench
FUNCTION_CHECKS ?= lock,design,bench

function:
	$(SIGNOFF) run $(CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed database
early: $(BUILD_DIR)/4_gpl.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/4_gpl.odb --out $(SIGNOFF_OUT)/early

# floorplan and scan targets
floorplan-check: $(BUILD_DIR)/4_gpl.odb
	$(PYTHON_OPENROAD) scripts/check_floorplan.py $(BUILD_DIR)/4_gpl.odb

# four-state simulation
FOURSTATE_DIR := build/fourstate
MACRO_MODELS := sim/fakeram_256x64.sv sim/fakeregfile_32x46.sv
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

fourstate:
	mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -o $(FOURSTATE_DIR)/sim -s fourstate_tb rtl/bpu_pkg.sv $(filter-out rtl/bpu_pkg.sv,$(RTL_FILES)) $(MACRO_MODELS) $(CELL_MODELS) tests/fourstate_tb.v
	vvp -n $(FOURSTATE_DIR)/sim | tee $(FOURSTATE_DIR)/sim.log
	grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/sim.log

# resets read as data, in bpu_ahb and bpu_csr, falling on either side of a clock edge at each of their loads
RESET_SPLIT_DIR := build/reset_split

reset-split:
	rm -rf $(RESET_SPLIT_DIR)
	python3 tests/reset_split.py --work $(RESET_SPLIT_DIR) --yosys $(YOSYS)

# core and fabric resets landing on AHB accesses that wait for the core domain, at random clock phases and
# crossing wire delays
HANDSHAKE_RESET_DIR := $(BUILD_DIR)/handshake_reset
HANDSHAKE_RESET_SOURCES := rtl/bpu_ahb.sv rtl/bpu_csr.sv rtl/bpu_event_counter.sv rtl/clock_gate.sv rtl/reset_sync.sv \
	rtl/sync_2ff.sv tests/icg_model.v tests/handshake_reset_tb.sv

handshake-reset:
	rm -rf $(HANDSHAKE_RESET_DIR)
	mkdir -p $(HANDSHAKE_RESET_DIR)
	iverilog -g2012 -o $(HANDSHAKE_RESET_DIR)/sim -s handshake_reset_tb $(HANDSHAKE_RESET_SOURCES)
	vvp -n $(HANDSHAKE_RESET_DIR)/sim | tee $(HANDSHAKE_RESET_DIR)/sim.log
	grep -q "^HANDSHAKE RESET PASS" $(HANDSHAKE_RESET_DIR)/sim.log
	! grep -q "^HANDSHAKE RESET FAIL" $(HANDSHAKE_RESET_DIR)/sim.log

# SLVT share and utilization of the final database
cell-targets:
	$(PYTHON_OPENROAD) scripts/cell_targets.py $(BUILD_DIR)/6_final.odb --report $(REPORT_DIR)/cell_targets.txt

# hand-off views of A0 and B0
views: views-a0 views-b0

views-a0: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
	$(call views,$(BUILD_DIR))

ci:
	bash .ci/run

# The whole run: A0's views and every own check run one after another, even when an earlier one fails, beside the
# sign-off tool on A0, which reads only the final database, GDS and netlist. The B0 ECO, its views, own checks and
# sign-off follow alone, since the ECO's detailed route takes about 30 GB. SIGNOFF_FLAGS passes options such as -j
# to the sign-off tool.
OWN_STEPS = views-a0 scan-chains "scan-shift DB=$(BUILD_DIR)/6_final.odb" fourstate reset-split handshake-reset cell-targets
SIGNOFF_FLAGS ?=

# B0's synthesis needs nothing of A0's layout, so it runs beside the A0 flow.
signoff:
	$(MAKE) --no-print-directory -j 2 gds $(B0_NETLIST)
	@failed=0; \
	$(MAKE) --no-print-directory -k -j 2 own-steps signoff-tool || failed=1; \
	$(MAKE) --no-print-directory b0-signoff || failed=1; \
	exit $$failed

own-steps:
	@failed=0; \
	for step in $(OWN_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "failed: $$step"; failed=1; }; \
	done; \
	exit $$failed

# timing and congestion excerpts of the final databases, read from the build folder EXCERPT_FROM
EXCERPT_DIR ?= runs/excerpts
EXCERPT_FROM ?= build
EXCERPTS_A0 = python3 scripts/report_excerpts.py bpu --signoff $(EXCERPT_FROM)/signoff/bpu \
	--grt $(EXCERPT_FROM)/bpu/logs/6_2_grt.log --channels $(EXCERPT_FROM)/bpu/logs/6_2_channels.log --out $(EXCERPT_DIR)

# The excerpts are called here directly, not through make, so that make -n still only prints the sign-off command.
signoff-tool:
	@failed=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bpu || failed=1; \
	$(EXCERPTS_A0) || failed=1; \
	exit $$failed

excerpts: excerpts-a0 excerpts-b0

excerpts-a0:
	$(EXCERPTS_A0)

excerpts-b0:
	python3 scripts/report_excerpts.py bpu_b0 --signoff $(EXCERPT_FROM)/signoff/bpu_b0 --eco $(EXCERPT_FROM)/bpu_b0/logs/6_eco.log \
	  --channels $(EXCERPT_FROM)/bpu/logs/6_2_channels.log --out $(EXCERPT_DIR)
