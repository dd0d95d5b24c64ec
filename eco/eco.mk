# run alone (make -f eco/eco.mk), the file brings in the flow's settings itself
ifndef FLOW_DIR
include flow/flow.mk
.DEFAULT_GOAL := b0-bench
endif

SIGNOFF ?= signoff
B0_DIR := build/b0
B0_COPIED := rtl model tb sim
B0_PATCHES := eco/b0_rtl.patch eco/b0_bench.patch
B0_CONFIG := signoff/bpu_b0_function.toml
B0_SIGNOFF_OUT ?= build/signoff/b0_function
B0_SYNTH_DIR := $(B0_DIR)/synth

.PHONY: b0-sources b0-bench b0-synth b0-eco b0-eco-grt b0-signoff b0-scan-chains b0-scan-shift b0-power-grid views-b0

# patched copy of the A0 sources; a hunk that does not apply exactly stops the build
b0-sources:
	rm -rf $(addprefix $(B0_DIR)/,$(B0_COPIED))
	mkdir -p $(B0_DIR)
	cp -r $(B0_COPIED) $(B0_DIR)/
	for patch in $(B0_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(B0_DIR) < $$patch || exit 1; \
	done

b0-bench: b0-sources
	$(SIGNOFF) run $(B0_CONFIG) --only design,bench --out $(B0_SIGNOFF_OUT)

# A0 is synthesized again beside B0, so that both counts come from the same tool and script
define b0_synthesis
	rm -rf $(B0_SYNTH_DIR)/$(1)
	mkdir -p $(B0_SYNTH_DIR)/$(1)
	RTL_FILES="$(2)" SYNTH_NETLIST=$(B0_SYNTH_DIR)/$(1)/1_synth.v REPORT_DIR=$(B0_SYNTH_DIR)/$(1) \
	  $(YOSYS) -c $(SCRIPTS)/synth.tcl > $(B0_SYNTH_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -40 $(B0_SYNTH_DIR)/$(1)/synth.log; exit 1; }
endef

synth_cells = $$(awk '$$NF == "cells" && $$1 ~ /^[0-9]+$$/ { print $$1; exit }' $(B0_SYNTH_DIR)/$(1)/synth_stat.txt)

b0-synth: b0-sources
	$(call b0_synthesis,a0,$(RTL_FILES))
	$(call b0_synthesis,b0,$(addprefix $(B0_DIR)/,$(RTL_FILES)))
	@a0=$(call synth_cells,a0); b0=$(call synth_cells,b0); \
	  if [ -z "$$a0" ] || [ -z "$$b0" ]; then echo "b0-synth: no cell count in a synthesis report"; exit 1; fi; \
	  echo "synthesized cells: A0 $$a0, B0 $$b0, B0 adds $$((b0 - a0))"

# the B0 netlist alone, for the ECO
B0_NETLIST := $(B0_SYNTH_DIR)/b0/1_synth.v

$(B0_NETLIST): $(B0_PATCHES) $(RTL_FILES) $(SCRIPTS)/synth.tcl
	$(MAKE) --no-print-directory b0-sources
	$(call b0_synthesis,b0,$(addprefix $(B0_DIR)/,$(RTL_FILES)))

# B0 from the routed A0 database: netlist change, placement and repair, and a routing round of the router's own
B0_BUILD_DIR := build/bpu_b0
B0_LOG_DIR := $(B0_BUILD_DIR)/logs
B0_REPORT_DIR := $(B0_BUILD_DIR)/reports

b0-eco: $(B0_BUILD_DIR)/6_final.gds

# A0's synthesis netlist names the nets that placement took off with its buffers. A0_BUILD_DIR may name a
# finished A0 build outside BUILD_DIR, whose files are then taken as they are.
A0_BUILD_DIR := $(BUILD_DIR)
B0_ECO_INPUTS := $(A0_BUILD_DIR)/6_final.odb $(A0_BUILD_DIR)/1_synth.v $(B0_NETLIST)
# the final stage writes the extracted parasitics beside the database
A0_SPEF := $(A0_BUILD_DIR)/6_final.spef
# B0_ROUTE = whole routes every net again from its guides. B0_ROUTE = changed routes only the ECO's nets and the
# scan-enable nets among A0's wires, which left 788 markers on run r13's A0 database.
B0_ROUTE ?= whole
B0_ECO_SCRIPTS := eco/b0_eco.py $(SCRIPTS)/eco_route.py $(SCRIPTS)/eco_timing.py

$(B0_BUILD_DIR)/6_final.odb $(B0_BUILD_DIR)/6_final.def &: $(B0_ECO_INPUTS) $(B0_ECO_SCRIPTS)
	mkdir -p $(B0_LOG_DIR) $(B0_REPORT_DIR)
	PYTHONHASHSEED=0 $(PYTHON_OPENROAD) eco/b0_eco.py $(B0_ECO_INPUTS) $(B0_BUILD_DIR)/6_final.odb.partial --spef $(A0_SPEF) \
	  --route $(B0_ROUTE) --def $(B0_BUILD_DIR)/6_final.def.partial > $(B0_LOG_DIR)/6_eco.log 2>&1 || { tail -40 $(B0_LOG_DIR)/6_eco.log; exit 1; }
	mv $(B0_BUILD_DIR)/6_final.def.partial $(B0_BUILD_DIR)/6_final.def
	mv $(B0_BUILD_DIR)/6_final.odb.partial $(B0_BUILD_DIR)/6_final.odb
	@grep -e "^b0_eco: A0 hold repair: [0-9]" -e "^b0_eco: cells" -e "^b0_eco: estimate" -e "^b0_eco: fill" -e "violations left" $(B0_LOG_DIR)/6_eco.log

# the ECO up to its global route, without the detailed route, for its counts and estimates
b0-eco-grt: $(B0_ECO_INPUTS) $(B0_ECO_SCRIPTS)
	mkdir -p $(B0_LOG_DIR)
	PYTHONHASHSEED=0 $(PYTHON_OPENROAD) eco/b0_eco.py $(B0_ECO_INPUTS) $(B0_BUILD_DIR)/6_eco_grt.odb --spef $(A0_SPEF) --no-route \
	  --route $(B0_ROUTE) > $(B0_LOG_DIR)/6_eco_grt.log 2>&1 || { tail -40 $(B0_LOG_DIR)/6_eco_grt.log; exit 1; }
	@grep -e "^b0_eco: A0 hold repair: [0-9]" -e "^b0_eco: cells" -e "^b0_eco: estimate" -e "^b0_eco: path sizing" $(B0_LOG_DIR)/6_eco_grt.log

$(B0_BUILD_DIR)/6_final.gds: $(B0_BUILD_DIR)/6_final.def $(SCRIPTS)/gds.py
	$(KLAYOUT) -zz -rd def_path=$< -rd gds_path=$@.partial -rd picture=$(B0_REPORT_DIR)/layout.png \
	  -r $(SCRIPTS)/gds.py > $(B0_LOG_DIR)/6_gds.log 2>&1 || { tail -40 $(B0_LOG_DIR)/6_gds.log; exit 1; }
	mv $@.partial $@
	@grep "^gds:" $(B0_LOG_DIR)/6_gds.log

# B0's chains are those of A0 with the counter flops inserted in one of them, and shift like them
B0_SCAN_REFERENCE := $(B0_REPORT_DIR)/scan_chains.txt
B0_NEW_FLOPS := alternate_count|weak_provider_c3|provider_right_c3|alternate_right_c3

b0-scan-chains: $(B0_BUILD_DIR)/6_final.odb
	mkdir -p $(B0_REPORT_DIR)
	$(PYTHON_OPENROAD) scripts/scan_chains.py $(A0_BUILD_DIR)/4_gpl.odb $(B0_REPORT_DIR)/scan_chains_a0.txt
	$(PYTHON_OPENROAD) scripts/scan_chains.py $(B0_BUILD_DIR)/6_final.odb $(B0_SCAN_REFERENCE)
	grep -v "^chain" $(B0_REPORT_DIR)/scan_chains_a0.txt > $(B0_REPORT_DIR)/scan_flops_a0.txt
	grep -v -e "^chain" -E -e "$(B0_NEW_FLOPS)" $(B0_SCAN_REFERENCE) > $(B0_REPORT_DIR)/scan_flops_b0.txt
	diff $(B0_REPORT_DIR)/scan_flops_a0.txt $(B0_REPORT_DIR)/scan_flops_b0.txt
	@added=$$(grep -c -E "$(B0_NEW_FLOPS)" $(B0_SCAN_REFERENCE)); \
	  if [ "$$added" -ne 7 ]; then echo "b0-scan-chains: $$added new flops on the chains, not 7"; exit 1; fi; \
	  echo "b0-scan-chains: the B0 chains are A0's with the 7 new flops added"

b0-scan-shift: $(B0_BUILD_DIR)/6_final.odb
	python3 scripts/scan_shift.py $< --reference $(B0_SCAN_REFERENCE) --work $(B0_BUILD_DIR)/scan_shift

# The sign-off tool's frozen check leaves the power grid out, so B0's supply wiring is compared with A0's here.
b0-power-grid: $(A0_BUILD_DIR)/6_final.odb $(B0_BUILD_DIR)/6_final.odb
	$(PYTHON_OPENROAD) scripts/compare_power_grid.py $^

views-b0: $(B0_BUILD_DIR)/6_final.odb $(B0_BUILD_DIR)/6_final.gds
	$(call views,$(B0_BUILD_DIR))

# The views and every own check run even when an earlier one fails, then the sign-off tool. The patched sources
# are copied again first, since the netlist's rule copies them only when it runs and the bench may have changed.
B0_OWN_STEPS := views-b0 b0-power-grid b0-scan-chains b0-scan-shift

b0-signoff: $(B0_BUILD_DIR)/6_final.gds b0-sources
	@failed=0; \
	for step in $(B0_OWN_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "own step failed: $$step"; failed=1; }; \
	done; \
	$(SIGNOFF) run signoff/bpu_b0.toml -D a0_build=$(A0_BUILD_DIR) -D b0_netlist=$(B0_NETLIST) $(SIGNOFF_FLAGS) \
	  --out build/signoff/bpu_b0 || failed=1; \
	$(MAKE) --no-print-directory excerpts-b0 || failed=1; \
	exit $$failed
