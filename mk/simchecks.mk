SIM_DIR := build/simchecks
SIM_TIMEOUT := 1800

.PHONY: simchecks fourstate fourstate-cases late-first-stage scan-shift-bank scan-shift-tracker scan-shift-top scan-shift-cases

simchecks: fourstate fourstate-cases late-first-stage scan-shift-bank scan-shift-tracker scan-shift-cases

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

# reset runs and the crossing test with a first synchronizer flop that resolves late

LATE_DIR := $(SIM_DIR)/late_first_stage
LATE_SYNCHRONIZER := tb/unit/top_synchronizer_random_delay.sv
LATE_RUNS := reset_core reset_sensor reset_both
LATE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -j 2
late_rtl = $(patsubst rtl/synchronizer.sv,$(LATE_SYNCHRONIZER),$(fourstate_rtl))
late_bench = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	designs/caladesi_iopt.json)
LATE_PACKAGES := tb/caladesi_tb_hooks.sv tb/caladesi_model.sv
# the synchronizers that each run must have seen take a change late
LATE_ALARM := dut.u_alarm_synchronizer
LATE_CORE := dut.u_core_reset_synchronizer.u_synchronizer
LATE_SENSOR := dut.u_sensor_reset_synchronizer.u_synchronizer
LATE_INSTANCES_reset_core := $(LATE_ALARM) $(LATE_CORE)
LATE_INSTANCES_reset_sensor := $(LATE_ALARM) $(LATE_SENSOR)
LATE_INSTANCES_reset_both := $(LATE_ALARM) $(LATE_CORE) $(LATE_SENSOR)
LATE_CROSSING_RTL := rtl/caladesi_pkg.sv $(LATE_SYNCHRONIZER) rtl/reset_synchronizer.sv rtl/toggle_handshake_sender.sv \
	rtl/toggle_handshake_receiver.sv rtl/sensor_interface.sv models/droop_sensor.sv

$(LATE_DIR)/bench/bench: $(late_rtl) $(late_bench) $(FOURSTATE_MODELS) designs/caladesi_iopt.json
	@test -n "$(strip $(late_bench))" || { echo "late-first-stage: no bench files in designs/caladesi_iopt.json"; exit 1; }
	@echo "$(late_rtl)" | grep -q "$(LATE_SYNCHRONIZER)" || { echo "late-first-stage: rtl/synchronizer.sv not in the design"; exit 1; }
	mkdir -p $(LATE_DIR)
	$(LATE_VERILATOR) --Mdir $(LATE_DIR)/bench --top-module caladesi_tb -o bench --x-initial unique --x-assign unique \
	  $(filter %_pkg.sv,$(late_rtl)) $(LATE_PACKAGES) $(filter-out %_pkg.sv,$(late_rtl)) $(FOURSTATE_MODELS) \
	  $(filter-out $(LATE_PACKAGES),$(late_bench)) > $(LATE_DIR)/bench.build.log 2>&1 \
	  || { tail -30 $(LATE_DIR)/bench.build.log; exit 1; }

$(LATE_DIR)/crossing/crossing: $(LATE_CROSSING_RTL) tb/caladesi_tb_hooks.sv tb/unit/top_sensor_crossing_tb.sv
	mkdir -p $(LATE_DIR)
	$(LATE_VERILATOR) --Mdir $(LATE_DIR)/crossing --top-module top_sensor_crossing_tb -o crossing \
	  tb/caladesi_tb_hooks.sv $(LATE_CROSSING_RTL) tb/unit/top_sensor_crossing_tb.sv > $(LATE_DIR)/crossing.build.log 2>&1 \
	  || { tail -30 $(LATE_DIR)/crossing.build.log; exit 1; }

late-first-stage: $(LATE_DIR)/bench/bench $(LATE_DIR)/crossing/crossing
	@status=0; for run in $(LATE_RUNS); do \
	  case $$run in \
	    reset_core) instances="$(LATE_INSTANCES_reset_core)";; \
	    reset_sensor) instances="$(LATE_INSTANCES_reset_sensor)";; \
	    reset_both) instances="$(LATE_INSTANCES_reset_both)";; \
	    *) echo "late-first-stage: no synchronizers listed for $$run"; exit 1;; \
	  esac; \
	  plusargs=$$(python3 -c 'import json, sys; print(next(p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[2]))' \
	    designs/caladesi_iopt.json $$run) || { echo "late-first-stage: no run $$run in designs/caladesi_iopt.json"; exit 1; }; \
	  echo "bench $$plusargs +first_stage_late"; \
	  timeout $(SIM_TIMEOUT) $(LATE_DIR)/bench/bench $$plusargs +first_stage_late +period_ns=1.25 > $(LATE_DIR)/$$run.log 2>&1; \
	  grep -q "^BENCH PASS" $(LATE_DIR)/$$run.log && ! grep -q "BENCH FAIL" $(LATE_DIR)/$$run.log \
	    || { grep -m20 "BENCH FAIL" $(LATE_DIR)/$$run.log || tail -20 $(LATE_DIR)/$$run.log; status=1; }; \
	  for instance in $$instances; do \
	    grep -q "^late first stage: caladesi_tb\.$$instance [1-9]" $(LATE_DIR)/$$run.log \
	      || { echo "$$run: $$instance never took a change late"; status=1; }; \
	  done; \
	  grep "^late first stage: caladesi_tb\.dut\.u_\(alarm\|core_reset\|sensor_reset\)" $(LATE_DIR)/$$run.log; \
	done; \
	timeout $(SIM_TIMEOUT) $(LATE_DIR)/crossing/crossing > $(LATE_DIR)/crossing.log 2>&1; \
	grep "^crossings:" $(LATE_DIR)/crossing.log; \
	grep -q "^PASS top_sensor_crossing_tb" $(LATE_DIR)/crossing.log || { grep -m20 "FAIL" $(LATE_DIR)/crossing.log; status=1; }; \
	grep -q "^late first stage: top_sensor_crossing_tb\.u_sensor_interface\.u_threshold_receiver\.u_request_synchronizer [1-9]" \
	  $(LATE_DIR)/crossing.log || { echo "crossing: the threshold request synchronizer never took a change late"; status=1; }; \
	exit $$status
	@echo "late-first-stage: the reset runs and the crossing test pass with a late first stage"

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
