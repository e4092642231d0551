UNIT_DIR := build/unit
TRACKER_UNIT_SOURCES := rtl/caladesi_pkg.sv $(filter-out rtl/caladesi_pkg.sv,$(wildcard rtl/tracker_*.sv)) \
	rtl/prefetch_tracker.sv rtl/regfile_64x64.sv rtl/clock_gate.sv models/fakeregfile_64x64.sv $(wildcard tb/cells/*.sv)

.PHONY: unit unit-tracker unit-tracker-xcheck

unit: unit-tracker unit-tracker-xcheck

# the tracker's unit testbench, two-state
unit-tracker:
	mkdir -p $(UNIT_DIR)/tracker
	verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style --top-module tracker_unit_tb \
	  -Mdir $(UNIT_DIR)/tracker $(TRACKER_UNIT_SOURCES) tb/unit/tracker_unit_tb.sv > $(UNIT_DIR)/tracker/build.log 2>&1
	$(UNIT_DIR)/tracker/Vtracker_unit_tb | tee $(UNIT_DIR)/tracker/run.log
	grep -q "^PASS tracker unit" $(UNIT_DIR)/tracker/run.log

# unknown values on the tracker's outputs, four-state
unit-tracker-xcheck:
	mkdir -p $(UNIT_DIR)/xcheck
	iverilog -g2012 -o $(UNIT_DIR)/xcheck/tracker_xcheck $(TRACKER_UNIT_SOURCES) tb/unit/tracker_xcheck_tb.sv
	vvp -n $(UNIT_DIR)/xcheck/tracker_xcheck | tee $(UNIT_DIR)/xcheck/run.log
	grep -q "^PASS tracker four-state" $(UNIT_DIR)/xcheck/run.log
