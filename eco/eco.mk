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

.PHONY: b0-sources b0-bench b0-synth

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
