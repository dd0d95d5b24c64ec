FORMAL_DIR := build/formal
FORMAL_TIMEOUT ?= 5400

# the surviving mutant; another edit of either file gives a copy that the proofs must reject
HISTORY_MUTATION ?= 143s/pending_valid <= 1'b0;/pending_valid <= 1'b1;/
CORE_MUTATION ?=

.PHONY: formal formal-sources formal-startup formal-history

formal: formal-startup formal-history

# The checks count the changed lines, because an edit that matches nothing
# would make the mutant a plain copy and the proof empty. sby reads MAKEFLAGS,
# which it cannot parse when a mutation with a quote is given on the command line.
formal-sources:
	mkdir -p $(FORMAL_DIR)
	sed -e 's/^module bpu_history$$/module bpu_history_mutant/' -e "$(HISTORY_MUTATION)" rtl/bpu_history.sv > $(FORMAL_DIR)/bpu_history_mutant.sv
	test "$$(diff rtl/bpu_history.sv $(FORMAL_DIR)/bpu_history_mutant.sv | grep -c '^>')" -ge 2
	sed -e "$(CORE_MUTATION)" rtl/bpu_core.sv > $(FORMAL_DIR)/bpu_core.sv
	test "$$(diff rtl/bpu_core.sv $(FORMAL_DIR)/bpu_core.sv | grep -c '^>')" $(if $(CORE_MUTATION),-ge 1,-eq 0)

formal-startup: formal-sources
	cd formal && env -u MAKEFLAGS timeout $(FORMAL_TIMEOUT) sby -f -d ../$(FORMAL_DIR)/startup startup.sby > ../$(FORMAL_DIR)/startup.log 2>&1; \
	  status=$$?; tail -n 4 ../$(FORMAL_DIR)/startup.log; exit $$status

formal-history: formal-sources
	cd formal && env -u MAKEFLAGS timeout $(FORMAL_TIMEOUT) sby -f -d ../$(FORMAL_DIR)/history history.sby > ../$(FORMAL_DIR)/history.log 2>&1; \
	  status=$$?; tail -n 4 ../$(FORMAL_DIR)/history.log; exit $$status
