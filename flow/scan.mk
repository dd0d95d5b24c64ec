# scan chain reference and shift simulation
SCAN_REFERENCE := $(REPORT_DIR)/scan_chains.txt
BREAK ?= swap

.PHONY: scan-chains scan-shift scan-shift-broken

# the chains as stitched after global placement are the reference for every later database
scan-chains:
	$(PYTHON_OPENROAD) scripts/scan_chains.py $(BUILD_DIR)/4_gpl.odb $(SCAN_REFERENCE)

scan-shift:
	$(if $(DB),,$(error scan-shift needs DB=<database or Verilog netlist>))
	python3 scripts/scan_shift.py $(DB) --reference $(SCAN_REFERENCE)

# damages a copy of the placed database and passes only if the shift check fails on the damaged chain
scan-shift-broken:
	python3 scripts/scan_shift.py $(BUILD_DIR)/4_gpl.odb --reference $(SCAN_REFERENCE) --break $(BREAK)
