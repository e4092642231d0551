FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(CURDIR)/build/flow
FLOW_CORES := 4
# threads of each level's flow, pinned, since a run repeats exactly only at
# a fixed count; the tracker's and the top's detailed routing and ECO rounds
# set the length of a full build, and the bank finishes hours before them
FLOW_CORES_iotlb_bank := 4
FLOW_CORES_prefetch_tracker := 8
# the top runs alone once the partitions are done, so it takes 12
FLOW_CORES_caladesi_iopt := 12

# the platform sets DONT_USE_CELLS with '=', so the full list goes on the command line;
# flops without a scan twin stay out of synthesis
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# the flow's own makefile runs one step at a time, since under -j it asks for a
# step's constraint file before that step has written it
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(FLOW_CORES_$(1)) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
run_script = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(basename $(2))

level_bank := iotlb_bank
level_tracker := prefetch_tracker
level_top := caladesi_iopt
FLOW_SHORT := bank tracker top

.PHONY: $(foreach short,$(FLOW_SHORT),$(addprefix $(short)-,synth floorplan place report cts route gds eco abstract))
.PHONY: place views bank-abstract-placed tracker-abstract-placed check-floorplan check-floorplan-cases

place: bank-place tracker-place top-place

views: bank-abstract tracker-abstract

# synthesis, then the floorplan derived from its cell area
$(addsuffix -synth,$(FLOW_SHORT)): %-synth:
	$(call orfs,$(level_$*)) synth

# every level solves the same outline, which needs both partitions' cell areas
OUTLINE_SYNTH = SYNTH_ODB_IOTLB_BANK=$(call results,iotlb_bank)/1_synth.odb \
	SYNTH_ODB_PREFETCH_TRACKER=$(call results,prefetch_tracker)/1_synth.odb

bank-floorplan tracker-floorplan: bank-synth tracker-synth
top-floorplan: top-synth

$(addsuffix -floorplan,$(FLOW_SHORT)): %-floorplan:
	$(call run_script,$(level_$*),floorplan.py) $(OUTLINE_SYNTH)
	@if [ $(FLOW_BUILD)/$(level_$*)/floorplan.mk -nt $(call results,$(level_$*))/2_1_floorplan.odb ]; then \
	  $(call orfs,$(level_$*)) clean_floorplan clean_place; fi
	$(call orfs,$(level_$*)) floorplan

$(addsuffix -place,$(FLOW_SHORT)): %-place: %-floorplan
	$(call orfs,$(level_$*)) place
	$(call run_script,$(level_$*),report_placed.tcl)

$(addsuffix -report,$(FLOW_SHORT)): %-report:
	$(call run_script,$(level_$*),report_placed.tcl)

$(addsuffix -cts,$(FLOW_SHORT)): %-cts: %-place
	$(call orfs,$(level_$*)) cts

$(addsuffix -route,$(FLOW_SHORT)): %-route: %-cts
	$(call orfs,$(level_$*)) route

TRACKER_RESULTS = $(call results,prefetch_tracker)

# congestion of a placed partition: a global route with the level's own
# settings, then for the tracker the centre column's demand by source
TRACKER_REPORTS = $(FLOW_BUILD)/prefetch_tracker/reports/asap7/prefetch_tracker/base

.PHONY: bank-grt-placed tracker-grt-placed tracker-centre
bank-grt-placed tracker-grt-placed: %-grt-placed:
	$(call run_script,$(level_$*),grt_placed.tcl)

tracker-centre: tracker-grt-placed
	openroad -python -exit flow/scripts/centre_demand.py $(TRACKER_RESULTS)/3_place.odb \
	  $(TRACKER_REPORTS)/centre_demand.rpt --guides $(TRACKER_RESULTS)/route_placed.guide \
	  --congestion $(TRACKER_REPORTS)/congestion_placed.rpt --picture $(TRACKER_REPORTS)/centre_modules.png

# The flow's own GDS merge depends on a phony target, so its finish step
# merges the GDS again whenever it is called. It is called only while the
# routed database is newer than the GDS, because a later target (the top's
# views after its sign-off) would otherwise write a partition's GDS again,
# which no sign-off run has then judged.
$(addsuffix -gds,$(FLOW_SHORT)): %-gds: %-route
	@if [ $(call results,$(level_$*))/6_final.gds -nt $(call results,$(level_$*))/5_route.odb ]; then \
	  echo "$(level_$*): GDS up to date"; \
	else \
	  $(call orfs,$(level_$*)) finish; \
	fi

# repair on the routed database, after the flow's GDS
# a round that leaves anything open on its extracted wires is followed by
# another from its own result, up to ECO_ROUNDS
# the flow's own final report and GDS steps write the level's final files
# from its result
ECO_ROUNDS := 3

# The ECO's placement can leave a flop at the end of a row beside a partition
# without an access point for its D pin (DRT-1231 on tracker-eco-5 to -7,
# top-eco-12 and top-eco-16), and mirrored in place each one routed. So a
# round is tried again with every such cell mirrored, up to ECO_TRIES.
ECO_TRIES := 4

# $(1) the command of one round, $(2) its log; a round that chose the
# flavors of clock buffers after its extraction has them applied to its
# database (eco_flavors.py)
eco_round = rm -f $$results/6_eco_mirror.txt; \
	for try in $$(seq 1 $(ECO_TRIES)); do \
	  rm -f $$results/6_eco.flavors; \
	  $(1) && { test ! -e $$results/6_eco.flavors || \
	    openroad -python -exit -no_splash $(CURDIR)/flow/scripts/eco_flavors.py \
	      $$results/6_eco.odb $$results/6_eco.flavors || exit 1; break; }; \
	  cell=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\)\/[^/]* does not have access point.*/\1/p' $$logs/$(2).log); \
	  test -n "$$cell" && test $$try -lt $(ECO_TRIES) || exit 1; \
	  echo "$$cell" >> $$results/6_eco_mirror.txt; \
	  echo "$(2): tried again with $$cell mirrored"; \
	done

# The tracker's trunk, from its west clk pin to the tree roots at its centre,
# delays every register alike. After the rounds its buffers are swapped to
# SLVT, which takes 15 ps off every arrival at SS and keeps the latest port
# register within the partition's 290 ps (runs/closing_47).
CLOCK_TRUNK_FLAVOR_prefetch_tracker := SL

# the rounds end with a stamp, so that a stopped round is run again
$(addsuffix -eco,$(FLOW_SHORT)): %-eco: %-gds
	results=$(call results,$(level_$*)); \
	reports=$(FLOW_BUILD)/$(level_$*)/reports/asap7/$(level_$*)/base; \
	objects=$(FLOW_BUILD)/$(level_$*)/objects/asap7/$(level_$*)/base; \
	logs=$(FLOW_BUILD)/$(level_$*)/logs/asap7/$(level_$*)/base; \
	if [ ! $$results/6_eco.done -nt $$results/5_route.odb ]; then \
	  rm -f $$results/6_eco.done; \
	  $(call run_script,$(level_$*),route_parasitics.tcl) || exit 1; \
	  $(call eco_round,$(call run_script,$(level_$*),eco.tcl),eco); \
	  for round in $$(seq 2 $(ECO_ROUNDS)); do \
	    test -s $$results/6_eco.open || break; \
	    cp $$results/6_eco.odb $$results/6_eco_in.odb && \
	    cp $$results/6_eco.sdc $$results/6_eco_in.sdc && \
	    cp $$objects/6_eco.spef $$results/6_eco_in.spef && \
	    cp $$reports/6_eco_drc.rpt $$reports/6_eco_in_drc.rpt || exit 1; \
	    $(call eco_round,ECO_SOURCE=6_eco_in $(call orfs,$(level_$*)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_$$round,eco_$$round); \
	  done; \
	  touch $$results/6_eco.done; \
	fi; \
	if [ -n "$(CLOCK_TRUNK_FLAVOR_$(level_$*))" ] && [ ! $$results/6_eco.trunk -nt $$results/6_eco.done ]; then \
	  openroad -python -exit -no_splash $(CURDIR)/flow/scripts/clock_trunk.py $$results/6_eco.odb \
	    $(CLOCK_TRUNK_FLAVOR_$(level_$*)) $$results/6_eco.trunk.next && \
	  openroad -python -exit -no_splash $(CURDIR)/flow/scripts/eco_flavors.py $$results/6_eco.odb $$results/6_eco.trunk.next && \
	  mv $$results/6_eco.trunk.next $$results/6_eco.trunk || exit 1; \
	fi; \
	if [ ! $$results/6_final.gds -nt $$results/6_eco.odb ]; then \
	  cp $$results/6_eco.odb $$results/6_1_fill.odb && \
	  cp $$results/6_eco.sdc $$results/6_1_fill.sdc && \
	  cp $$results/6_eco.sdc $$results/6_final.sdc && \
	  $(call orfs,$(level_$*)) do-6_report do-gds || exit 1; \
	fi

# the bank's ECO with its router cut after one pass must stop, because it
# leaves violations that the routed database did not have
ECO_CASE := $(CURDIR)/build/eco_case
ECO_CASE_RESULTS := $(ECO_CASE)/results/asap7/iotlb_bank/base
ECO_CASE_REPORTS := $(ECO_CASE)/reports/asap7/iotlb_bank/base

.PHONY: eco-cases
eco-cases:
	rm -rf $(ECO_CASE)
	mkdir -p $(ECO_CASE_RESULTS) $(ECO_CASE_REPORTS)
	cp $(addprefix $(call results,iotlb_bank)/5_route.,odb sdc spef) $(ECO_CASE_RESULTS)/
	cp $(FLOW_BUILD)/iotlb_bank/reports/asap7/iotlb_bank/base/5_route_drc.rpt $(ECO_CASE_REPORTS)/
	if $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/iotlb_bank/config.mk \
	    WORK_HOME=$(ECO_CASE) NUM_CORES=$(FLOW_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
	    DETAILED_ROUTE_END_ITERATION=0 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	    RUN_LOG_NAME_STEM=eco > $(ECO_CASE)/run.log 2>&1; then \
	  echo "the ECO passed a router cut after one pass"; exit 1; fi
	grep "FLW-0912" $(ECO_CASE)/run.log

# partition views, one corner a session; the placed ones are estimates for a first top
abstract = for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(2) $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# Views are written again only when the final database is newer than their
# stamp, because every view is an input of the top's synthesis.
views_stamp = $(FLOW_BUILD)/$(1)/views/$(1).written

bank-abstract tracker-abstract top-abstract: %-abstract: %-eco
	@if [ $(call views_stamp,$(level_$*)) -nt $(call results,$(level_$*))/6_final.odb ]; then \
	  echo "$(level_$*): views up to date"; \
	else \
	  rm -f $(call views_stamp,$(level_$*)); \
	  $(call abstract,$(level_$*)); \
	  touch $(call views_stamp,$(level_$*)); \
	fi

bank-abstract-placed tracker-abstract-placed: %-abstract-placed: %-place
	rm -f $(call views_stamp,$(level_$*))
	$(call abstract,$(level_$*),ABSTRACT_SOURCE=3_place)

# the top is built on the partitions' final views
top-synth: | bank-abstract tracker-abstract

# the floorplan rules on each placed level, and the bad inputs that must fail them
check-floorplan:
	for level in iotlb_bank prefetch_tracker caladesi_iopt; do \
	  python3 tests/check_floorplan.py $$level $(call results,$$level)/3_place.odb || exit 1; \
	done

# CI places only the tracker, so it runs the tracker's cases alone
FLOORPLAN_CASES ?= tests/cases/*.json

check-floorplan-cases:
	for case in $(FLOORPLAN_CASES); do \
	  python3 tests/check_floorplan.py --expect-fail $$case || exit 1; \
	done
