SIM_DIR := build/simchecks
SIM_TIMEOUT := 1800

.PHONY: simchecks fourstate fourstate-cases scan-shift-bank scan-shift-tracker scan-shift-top scan-shift-cases

simchecks: fourstate fourstate-cases scan-shift-bank scan-shift-tracker scan-shift-cases

# four-state run of the whole RTL in Icarus

FOURSTATE_DIR := $(SIM_DIR)/fourstate
# the sensor's behavioural model stands in for its black box
fourstate_rtl = $(patsubst rtl/droop_sensor.sv,models/droop_sensor.sv,\
	$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/caladesi_iopt.json))
FOURSTATE_MODELS := models/fakeram_256x128.sv models/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv
# Icarus notes on sensitivity lists and unique case, which change no value
FOURSTATE_QUIET := constant selects in always_\* processes are not fully supported|Case unique/unique0 qualities are ignored

# $(1) run name, $(2) RTL files
define fourstate_sim
	@test -n "$(strip $(2))" || { echo "$(1): no RTL files from designs/caladesi_iopt.json"; exit 1; }
	mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -s fourstate_tb -o $(FOURSTATE_DIR)/$(1).vvp tb/caladesi_tb_hooks.sv $(2) $(FOURSTATE_MODELS) \
	  tests/fourstate/fourstate_tb.sv \
	  > $(FOURSTATE_DIR)/$(1).compile.log 2>&1 || { cat $(FOURSTATE_DIR)/$(1).compile.log; exit 1; }
	@! grep -Ev '$(FOURSTATE_QUIET)' $(FOURSTATE_DIR)/$(1).compile.log
	timeout $(SIM_TIMEOUT) vvp -n $(FOURSTATE_DIR)/$(1).vvp > $(FOURSTATE_DIR)/$(1).log 2>&1; echo $$? > $(FOURSTATE_DIR)/$(1).status
endef

fourstate:
	$(call fourstate_sim,fourstate,$(fourstate_rtl))
	@test "$$(cat $(FOURSTATE_DIR)/fourstate.status)" = 0 || { tail -50 $(FOURSTATE_DIR)/fourstate.log; exit 1; }
	grep -E "^(controls|request_ready|sent|walks)" $(FOURSTATE_DIR)/fourstate.log
	grep "^FOURSTATE PASS" $(FOURSTATE_DIR)/fourstate.log

# the fabric request register without its reset must leave fabric_valid unknown;
# the bad copy is cut from the current RTL, and an edit that no longer applies fails
UNRESET_COPY := $(FOURSTATE_DIR)/fabric_valid_unreset.sv

fourstate-cases:
	mkdir -p $(FOURSTATE_DIR)
	perl -0pe 's/if \(reset\) begin\s*fabric_valid <= 1.b0;\s*end else begin\s*(fabric_valid <= [^;]*;)\s*end/$$1/' \
	  rtl/tracker_prefetch.sv > $(UNRESET_COPY)
	@! cmp -s rtl/tracker_prefetch.sv $(UNRESET_COPY) || { echo "fourstate-cases: the reset of fabric_valid was not found"; exit 1; }
	$(call fourstate_sim,fabric_valid_unreset,\
	  $(patsubst rtl/tracker_prefetch.sv,$(UNRESET_COPY),$(fourstate_rtl)))
	@if [ "$$(cat $(FOURSTATE_DIR)/fabric_valid_unreset.status)" = 0 ]; then \
	  echo "fourstate passed a fabric_valid without reset"; exit 1; fi
	grep -m1 "fabric_valid is X or Z" $(FOURSTATE_DIR)/fabric_valid_unreset.log
	grep "^FOURSTATE FAIL" $(FOURSTATE_DIR)/fabric_valid_unreset.log

# scan shift through every chain of a placed or routed netlist

SCAN_DIR := $(SIM_DIR)/scan
SCAN_STAGE ?= 3_place
BANK_ODB ?= $(call results,iotlb_bank)/$(SCAN_STAGE).odb
TRACKER_ODB ?= $(call results,prefetch_tracker)/$(SCAN_STAGE).odb
TOP_ODB ?= $(call results,caladesi_iopt)/$(SCAN_STAGE).odb
SCAN_MODELS := tb/caladesi_tb_hooks.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv models/droop_sensor.sv
SCAN_QUIET := sorry: ifnone with an edge-sensitive path is not supported
stitch_report = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base/scan_chains.rpt

$(SCAN_DIR)/cells.v: tests/scan/cell_models.py
	mkdir -p $(SCAN_DIR)
	python3 tests/scan/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# $(1) run folder, $(2) level, $(3) database
define scan_netlist
	@test -f $(3) || { echo "scan: no database $(3)"; exit 1; }
	mkdir -p $(SCAN_DIR)/$(1)
	SCAN_ODB=$(3) SCAN_NETLIST=$(SCAN_DIR)/$(1)/$(2).v openroad -exit -no_splash -threads 1 tests/scan/write_netlist.tcl \
	  > $(SCAN_DIR)/$(1)/$(2).log 2>&1 || { tail -20 $(SCAN_DIR)/$(1)/$(2).log; exit 1; }
	@echo "$(2) $(3)" >> $(SCAN_DIR)/$(1)/databases
endef

# $(1) run folder, $(2) top module, $(3) netlists, $(4) stitch reports as MODULE=PATH
define scan_trace
	@for report in $(4); do test -f $${report#*=} || { echo "scan: no stitch report $${report#*=}"; exit 1; }; done
	python3 tests/scan/scan_chains.py --top $(2) $(addprefix --netlist ,$(3)) \
	  --cells $(SCAN_DIR)/cells.v $(addprefix --cells ,$(SCAN_MODELS)) $(addprefix --report ,$(4)) \
	  --chains-out $(SCAN_DIR)/$(1)/chains.txt --testbench $(SCAN_DIR)/$(1)/scan_tb.sv
endef

# $(1) run folder, $(2) netlists
define scan_sim
	iverilog -g2012 -s scan_tb -o $(SCAN_DIR)/$(1)/scan.vvp $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(2) $(SCAN_DIR)/$(1)/scan_tb.sv \
	  > $(SCAN_DIR)/$(1)/compile.log 2>&1 || { tail -20 $(SCAN_DIR)/$(1)/compile.log; exit 1; }
	@! grep -Ev '$(SCAN_QUIET)' $(SCAN_DIR)/$(1)/compile.log
	timeout $(SIM_TIMEOUT) vvp -n $(SCAN_DIR)/$(1)/scan.vvp > $(SCAN_DIR)/$(1)/scan.log 2>&1; echo $$? > $(SCAN_DIR)/$(1)/status
endef

scan_passed = @test "$$(cat $(SCAN_DIR)/$(1)/status)" = 0 || { grep -v "^chain" $(SCAN_DIR)/$(1)/scan.log | tail -40; exit 1; }; \
	grep "^SCAN PASS" $(SCAN_DIR)/$(1)/scan.log

scan-shift-bank: $(SCAN_DIR)/cells.v
	rm -f $(SCAN_DIR)/bank/databases
	$(call scan_netlist,bank,iotlb_bank,$(BANK_ODB))
	$(call scan_trace,bank,iotlb_bank,$(SCAN_DIR)/bank/iotlb_bank.v,iotlb_bank=$(call stitch_report,iotlb_bank))
	$(call scan_sim,bank,$(SCAN_DIR)/bank/iotlb_bank.v)
	$(call scan_passed,bank)

scan-shift-tracker: $(SCAN_DIR)/cells.v
	rm -f $(SCAN_DIR)/tracker/databases
	$(call scan_netlist,tracker,prefetch_tracker,$(TRACKER_ODB))
	$(call scan_trace,tracker,prefetch_tracker,$(SCAN_DIR)/tracker/prefetch_tracker.v,\
	  prefetch_tracker=$(call stitch_report,prefetch_tracker))
	$(call scan_sim,tracker,$(SCAN_DIR)/tracker/prefetch_tracker.v)
	$(call scan_passed,tracker)

# the partition chains are traced and shifted through the top's own ports
SCAN_TOP_NETLISTS = $(addprefix $(SCAN_DIR)/top/,caladesi_iopt.v iotlb_bank.v prefetch_tracker.v)

scan-shift-top: $(SCAN_DIR)/cells.v
	rm -f $(SCAN_DIR)/top/databases
	$(call scan_netlist,top,caladesi_iopt,$(TOP_ODB))
	$(call scan_netlist,top,iotlb_bank,$(BANK_ODB))
	$(call scan_netlist,top,prefetch_tracker,$(TRACKER_ODB))
	$(call scan_trace,top,caladesi_iopt,$(SCAN_TOP_NETLISTS),\
	  caladesi_iopt=$(call stitch_report,caladesi_iopt) iotlb_bank=$(call stitch_report,iotlb_bank) \
	  prefetch_tracker=$(call stitch_report,prefetch_tracker))
	$(call scan_sim,top,$(SCAN_TOP_NETLISTS))
	$(call scan_passed,top)

# bad inputs made from the good bank netlist and its stitch report: a cut chain,
# two chains crossed by swapping the scan inputs of two flops, and a report
# that disagrees must fail the trace, and a flop with its scan enable low the shift
SCAN_CASES := $(SCAN_DIR)/cases
SCAN_BANK_REPORT = iotlb_bank=$(call stitch_report,iotlb_bank)

scan-shift-cases: scan-shift-bank
	mkdir -p $(SCAN_CASES)/cut $(SCAN_CASES)/swap $(SCAN_CASES)/report $(SCAN_CASES)/scan-enable-low
	for fault in cut swap scan-enable-low; do \
	  python3 tests/scan/break_netlist.py $(SCAN_DIR)/bank/iotlb_bank.v $(SCAN_DIR)/bank/chains.txt \
	    $(SCAN_CASES)/$$fault/netlist.v --fault $$fault || exit 1; \
	done
	cp $(SCAN_DIR)/bank/iotlb_bank.v $(SCAN_CASES)/report/netlist.v
	sed '1s/ \([0-9]*\) flops/ 1\1 flops/' $(call stitch_report,iotlb_bank) > $(SCAN_CASES)/report/scan_chains.rpt
	if $(MAKE) --no-print-directory scan-case-trace SCAN_CASE=cut > $(SCAN_CASES)/cut/run.log 2>&1; then \
	  echo "scan trace passed a cut chain"; exit 1; fi
	grep "chain 0 is cut" $(SCAN_CASES)/cut/run.log
	if $(MAKE) --no-print-directory scan-case-trace SCAN_CASE=swap > $(SCAN_CASES)/swap/run.log 2>&1; then \
	  echo "scan trace passed two crossed chains"; exit 1; fi
	grep "chain 0 starts at scan_in\[1\]" $(SCAN_CASES)/swap/run.log
	if $(MAKE) --no-print-directory scan-case-trace SCAN_CASE=report \
	    SCAN_BANK_REPORT=iotlb_bank=$(SCAN_CASES)/report/scan_chains.rpt > $(SCAN_CASES)/report/run.log 2>&1; then \
	  echo "scan trace passed a chain that disagrees with its stitch report"; exit 1; fi
	grep "the stitch report has" $(SCAN_CASES)/report/run.log
	$(MAKE) --no-print-directory scan-case-trace SCAN_CASE=scan-enable-low > $(SCAN_CASES)/scan-enable-low/run.log 2>&1
	if $(MAKE) --no-print-directory scan-case-sim SCAN_CASE=scan-enable-low >> $(SCAN_CASES)/scan-enable-low/run.log 2>&1; then \
	  echo "scan shift passed a flop with its scan enable low"; exit 1; fi
	grep -m1 "ERROR chain 0" $(SCAN_CASES)/scan-enable-low/scan.log
	grep "^SCAN FAIL" $(SCAN_CASES)/scan-enable-low/scan.log

.PHONY: scan-case-trace scan-case-sim

scan-case-trace:
	$(call scan_trace,cases/$(SCAN_CASE),iotlb_bank,$(SCAN_CASES)/$(SCAN_CASE)/netlist.v,$(SCAN_BANK_REPORT))

scan-case-sim:
	$(call scan_sim,cases/$(SCAN_CASE),$(SCAN_CASES)/$(SCAN_CASE)/netlist.v)
	$(call scan_passed,cases/$(SCAN_CASE))
