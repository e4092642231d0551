CHECK_DIR := build/checks
CHECK_THREADS := 3
CHECK_LEVELS := iotlb_bank prefetch_tracker caladesi_iopt

# cell Liberty of a corner, in the flavours the flow uses
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
cell_libs = $(foreach vt,L R SL,$(addprefix $(NLDM)/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))
MACRO_LIBS := $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeregfile_64x64.lib
CHECK_LIBS_slow = $(call cell_libs,SS) $(MACRO_LIBS) $(CURDIR)/views/droop_sensor_ss.lib
CHECK_LIBS_fast = $(call cell_libs,FF) $(MACRO_LIBS) $(CURDIR)/views/droop_sensor_ff.lib
PARTITION_VIEWS_slow = $(FLOW_BUILD)/iotlb_bank/views/iotlb_bank_slow.lib \
	$(FLOW_BUILD)/prefetch_tracker/views/prefetch_tracker_slow.lib

# routed levels: the flow's results, or sign-off's with CHECK_SOURCE=signoff;
# CHECK_SOURCE=placed takes the placed levels with estimated wires and ideal clocks
CHECK_SOURCE ?= flow
SIGNOFF_CORNER_slow ?= SS
SIGNOFF_CORNER_fast ?= FF
ifeq ($(CHECK_SOURCE),signoff)
level_netlist = build/signoff/$(1)/layout/final.v
level_spef = build/signoff/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef
level_odb = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.odb
else ifeq ($(CHECK_SOURCE),placed)
level_netlist = $(CHECK_DIR)/placed/$(1).v
level_spef = $(CHECK_DIR)/placed/$(1).spef
level_odb = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/3_place.odb
FLAT_IDEAL_CLOCKS ?= 1
else
level_netlist = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.v
level_spef = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.spef
level_odb = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.odb
endif

# flat timing across the levels
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_TOP ?= caladesi_iopt
FLAT_INSTANCES ?= u_bank0 u_bank1 u_bank2 u_bank3 u_tracker
FLAT_BANK_NETLIST ?= $(call level_netlist,iotlb_bank)
FLAT_TRACKER_NETLIST ?= $(call level_netlist,prefetch_tracker)
FLAT_TOP_NETLIST ?= $(call level_netlist,caladesi_iopt)
FLAT_BANK_SPEF ?= $(call level_spef,iotlb_bank,$(2))
FLAT_TRACKER_SPEF ?= $(call level_spef,prefetch_tracker,$(2))
FLAT_TOP_SPEF ?= $(call level_spef,caladesi_iopt,$(2))
FLAT_SDC ?= constraints/$(FLAT_TOP)_$(1).sdc
FLAT_OUT ?= $(CHECK_DIR)/flat
FLAT_IDEAL_CLOCKS ?= 0
FLAT_EXTRA_SDC ?=

# one mode and corner a session: $(1) mode, $(2) corner, $(3) report stem
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP='$(FLAT_TOP)' FLAT_INSTANCES='$(FLAT_INSTANCES)' \
	FLAT_LIBS='$(CHECK_LIBS_$(2))' FLAT_SDC='$(call FLAT_SDC,$(1))' FLAT_EXTRA_SDC='$(FLAT_EXTRA_SDC)' \
	FLAT_BANK_NETLIST='$(FLAT_BANK_NETLIST)' FLAT_TRACKER_NETLIST='$(FLAT_TRACKER_NETLIST)' \
	FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' FLAT_BANK_SPEF='$(call FLAT_BANK_SPEF,,$(2))' \
	FLAT_TRACKER_SPEF='$(call FLAT_TRACKER_SPEF,,$(2))' FLAT_TOP_SPEF='$(call FLAT_TOP_SPEF,,$(2))' \
	FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) FLAT_REPORT=$(3).rpt

flat_sta = mkdir -p $(dir $(3)); \
	$(flat_env) timeout 1800 sta -no_splash -exit -threads $(CHECK_THREADS) tests/flat_timing/flat_timing.tcl \
	  > $(3).log 2>&1

# a session passes only with its exit status and its PASS line; a time-out fails
flat_run = $(flat_sta); status=$$?; \
	grep -E '^(PASS|FAIL|flat) ' $(3).log; \
	test $$status -eq 0 && grep -q '^PASS flat' $(3).log

# a bad input must fail the session with its own message: $(4) case name, $(5) message
flat_case = $(flat_sta) && { echo "FAIL case $(4): the flat timing passed"; exit 1; }; \
	grep -qE '$(5)' $(3).log || { echo "FAIL case $(4): no line matching '$(5)' in $(3).log"; exit 1; }; \
	echo "PASS case $(4): $$(grep -m1 -E '$(5)' $(3).log)"

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))

.PHONY: flat-timing $(FLAT_RUNS) flat-timing-cases flat-case flat-alone-iotlb_bank flat-alone-prefetch_tracker
.PHONY: checks-placed-data check-levels check-levels-cases checks checks-cases

flat-timing:
	failed=0; \
	for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory $$run || failed=1; done; \
	exit $$failed

$(FLAT_RUNS): flat-%:
	@$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_OUT)/$*)

# each bad input in func at the slow corner: a clock tightened by the case's
# constraints, the bank's parasitics with one net cut, a missing file, and the
# top linked without the bank netlist
FLAT_CASES_OUT := $(CHECK_DIR)/flat_cases
flat_case_run = $(MAKE) --no-print-directory flat-case FLAT_CASE=$(1) FLAT_CASE_EXPECT='$(2)'

flat-timing-cases:
	mkdir -p $(FLAT_CASES_OUT)
	awk '/^\*D_NET/ { count++; if (count == 200) skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(call FLAT_BANK_SPEF,,slow) > $(FLAT_CASES_OUT)/bank_cut.spef
	$(call flat_case_run,tight_clock,FAIL flat func slow: setup wns -[0-9]) FLAT_EXTRA_SDC=tests/cases/flat_tight_clock.sdc
	$(call flat_case_run,cut_net,parasitics: [1-9][0-9]* drivers unannotated) FLAT_BANK_SPEF=$(FLAT_CASES_OUT)/bank_cut.spef
	$(call flat_case_run,missing_spef,iotlb_bank parasitics missing) FLAT_BANK_SPEF=$(FLAT_CASES_OUT)/no_such.spef
	$(call flat_case_run,unlinked,unlinked cells.*iotlb_bank) FLAT_BANK_NETLIST=

flat-case:
	@$(call flat_case,func,slow,$(FLAT_CASES_OUT)/$(FLAT_CASE),$(FLAT_CASE),$(FLAT_CASE_EXPECT))

# one partition in a top of its own, under its own constraints, while the real top is not ready
other_netlist = $(if $(filter iotlb_bank,$(1)),FLAT_TRACKER_NETLIST,FLAT_BANK_NETLIST)

$(addprefix flat-alone-,iotlb_bank prefetch_tracker): flat-alone-%:
	mkdir -p $(CHECK_DIR)/alone
	python3 tests/flat_timing/wrap_partition.py $(call level_netlist,$*) $* u_alone $*_alone \
	  $(CHECK_DIR)/alone/$*.v $(CHECK_DIR)/alone/$*.spef
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$*_alone FLAT_INSTANCES=u_alone \
	  'FLAT_SDC=constraints/$*_$$(1).sdc' FLAT_TOP_NETLIST=$(CHECK_DIR)/alone/$*.v \
	  FLAT_TOP_SPEF=$(CHECK_DIR)/alone/$*.spef $(call other_netlist,$*)= FLAT_OUT=$(CHECK_DIR)/alone/$*

# netlists and estimated parasitics of the placed levels, for CHECK_SOURCE=placed
checks-placed-data:
	mkdir -p $(CHECK_DIR)/placed
	for level in $(CHECK_LEVELS); do \
	  test -f $(FLOW_BUILD)/$$level/results/asap7/$$level/base/3_place.odb || { echo "$$level: not placed yet"; continue; }; \
	  libs='$(CHECK_LIBS_slow)'; \
	  if [ $$level = caladesi_iopt ]; then libs="$$libs $(PARTITION_VIEWS_slow)"; fi; \
	  EXPORT_ODB=$(FLOW_BUILD)/$$level/results/asap7/$$level/base/3_place.odb EXPORT_LIBS="$$libs" \
	    EXPORT_NETLIST=$(CHECK_DIR)/placed/$$level.v EXPORT_SPEF=$(CHECK_DIR)/placed/$$level.spef \
	    openroad -threads $(CHECK_THREADS) -exit -no_splash tests/flat_timing/export_placed.tcl \
	    > $(CHECK_DIR)/placed/$$level.log 2>&1 || { tail -5 $(CHECK_DIR)/placed/$$level.log; exit 1; }; \
	done

# SLVT share and clock insertion of each level; the partitions first, because
# the top adds their insertion to its own
check_levels_env = CHECK_LIBS='$(CHECK_LIBS_slow) $(if $(filter caladesi_iopt,$(1)),$(PARTITION_VIEWS_slow))'

check-levels:
	failed=0; \
	for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory check-levels-$$level || failed=1; \
	done; \
	exit $$failed

$(addprefix check-levels-,$(CHECK_LEVELS)): check-levels-%:
	@mkdir -p $(CHECK_DIR)/levels
	@$(call check_levels_env,$*) python3 tests/check_levels.py $* $(call level_odb,$*) \
	  $(if $(filter placed,$(CHECK_SOURCE)),,$(call level_spef,$*,slow)) > $(CHECK_DIR)/levels/$*.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) ' $(CHECK_DIR)/levels/$*.log; \
	test $$status -eq 0 && ! grep -q '^FAIL ' $(CHECK_DIR)/levels/$*.log

LEVELS_CASES ?= tests/cases/levels/*.json

check-levels-cases:
	@mkdir -p $(CHECK_DIR)/levels
	for case in $(LEVELS_CASES); do \
	  level=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["level"])' $$case); \
	  libs='$(CHECK_LIBS_slow)'; \
	  if [ $$level = caladesi_iopt ]; then libs="$$libs $(PARTITION_VIEWS_slow)"; fi; \
	  CHECK_LIBS="$$libs" python3 tests/check_levels.py --expect-fail $$case \
	    > $(CHECK_DIR)/levels/case_$$(basename $$case .json).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(CHECK_DIR)/levels/case_$$(basename $$case .json).log; \
	  test $$status -eq 0 || exit 1; \
	done

# the south pin order of the hand-off on pins with the fabric request and snoop groups swapped
SOUTH_PINS_CASE := tests/cases/top_south_pins_swapped.def
SOUTH_PINS_EXPECT := ^FAIL south pins: fabric pin .* lies east of snoop pin

.PHONY: south-pins-cases
south-pins-cases:
	@mkdir -p $(CHECK_DIR)
	@if openroad -python -no_splash -exit flow/scripts/south_pins.py $(SOUTH_PINS_CASE) \
	    $(CHECK_DIR)/south_pins_case.txt > $(CHECK_DIR)/south_pins_case.log 2>&1; then \
	  echo "FAIL case south_pins_swapped: the pin order passed"; exit 1; fi
	@grep -qE '$(SOUTH_PINS_EXPECT)' $(CHECK_DIR)/south_pins_case.log || \
	  { echo "FAIL case south_pins_swapped: no line matching '$(SOUTH_PINS_EXPECT)' in $(CHECK_DIR)/south_pins_case.log"; exit 1; }
	@echo "PASS case south_pins_swapped: $$(grep -m1 -E '$(SOUTH_PINS_EXPECT)' $(CHECK_DIR)/south_pins_case.log)"

checks: flat-timing check-levels

checks-cases: flat-timing-cases check-levels-cases south-pins-cases
	$(MAKE) --no-print-directory check-floorplan-cases FLOORPLAN_CASES='tests/cases/top_*sensor_keepout.json'
