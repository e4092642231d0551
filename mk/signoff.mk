SIGNOFF_LEVELS := iotlb_bank prefetch_tracker caladesi_iopt
EARLY_STAGES := 3_place.odb 3_3_place_gp.odb 2_floorplan.odb 1_2_yosys.v

# the latest placed database of a level, else its synthesized netlist
early_start = $(firstword $(wildcard $(foreach stage,$(EARLY_STAGES),build/flow/$(1)/results/asap7/$(1)/base/$(stage))))

.PHONY: check-design early $(addprefix early-,$(SIGNOFF_LEVELS))

check-design:
	signoff run signoff/caladesi_iopt.toml --only lock,design,bench --out build/signoff/ci-top

early: $(addprefix early-,$(SIGNOFF_LEVELS))

$(addprefix early-,$(SIGNOFF_LEVELS)): early-%:
	@test -n "$(call early_start,$*)" || { echo "early-$*: no placed database or synthesized netlist under build/flow/$*"; exit 1; }
	signoff run signoff/$*.toml --early $(call early_start,$*) --out build/signoff/early-$*

# every level from a clean checkout to GDS, then the command and the project's own checks
SIGNOFF_CHECKS ?= fourstate scan-shift-bank scan-shift-tracker scan-shift-top flat-timing check-levels check-floorplan

.PHONY: signoff signoff-levels signoff-checks $(addprefix signoff-,$(SIGNOFF_LEVELS))

# The project's checks and the top's views (from its final database, after
# its own sign-off run) run side by side. The hand-off follows both, since it
# takes the flat timing reports, and is written whether or not another check
# passes; the target fails at the end if one did.
CHECKS_FAILED = $(CHECK_DIR)/signoff-checks.failed

signoff: signoff-levels signoff-checks signoff-views
	$(MAKE) --no-print-directory handoff
	@test ! -e $(CHECKS_FAILED) || { echo "signoff: a project check failed, see above"; exit 1; }

.PHONY: signoff-views
signoff-views: signoff-levels
	$(MAKE) --no-print-directory top-abstract

signoff-levels: $(addprefix signoff-,$(SIGNOFF_LEVELS))

# a partition is judged before the top, whose levels check reads the partitions' runs
signoff-iotlb_bank: bank-abstract
signoff-prefetch_tracker: tracker-abstract
signoff-caladesi_iopt: top-eco signoff-iotlb_bank signoff-prefetch_tracker bump-sources

# feed points of the top's bumps, from its grid as built
OPENROAD ?= openroad

.PHONY: bump-sources
bump-sources: top-floorplan
	$(OPENROAD) -python -exit flow/scripts/bump_sources.py \
	  build/flow/caladesi_iopt/results/asap7/caladesi_iopt/base/2_floorplan.odb signoff/caladesi_iopt.bumps.toml

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml --record --out build/signoff/$* | tee build/signoff-$*.log

signoff-checks: signoff-levels
	@mkdir -p $(CHECK_DIR); rm -f $(CHECKS_FAILED)
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || touch $(CHECKS_FAILED)

# hand-off views of every level
# the target builds nothing: a view that is missing, or older than the final
# database that it must come from, stops it
HANDOFF = build/handoff
HANDOFF_CORNERS := slow:ss typ:tt fast:ff
PARTITION_LEVELS := iotlb_bank prefetch_tracker
SENSOR_VIEWS := views/droop_sensor.lef views/droop_sensor_ss.lib views/droop_sensor_tt.lib views/droop_sensor_ff.lib
HANDOFF_PAGES := doc/integration.rst doc/interface.rst doc/partitions.rst doc/budgets.rst
final = $(call results,$(1))/6_final
views = $(FLOW_BUILD)/$(1)/views/$(1)

# $(1) a file, $(2) a file that it must be newer than
handoff_need = test -s $(1) || { echo "handoff: $(1) missing"; exit 1; }$(if $(2),; \
	test $(1) -nt $(2) || { echo "handoff: $(1) is older than $(2)"; exit 1; })

.PHONY: handoff $(addprefix handoff-,$(SIGNOFF_LEVELS)) handoff-top-gds handoff-south-pins handoff-flat

handoff:
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory $(addprefix handoff-,$(SIGNOFF_LEVELS)) handoff-top-gds handoff-south-pins handoff-flat
	mkdir -p $(HANDOFF)/droop_sensor $(HANDOFF)/doc
	@for file in $(SENSOR_VIEWS); do $(call handoff_need,$$file); cp $$file $(HANDOFF)/droop_sensor/; done
	@for file in $(HANDOFF_PAGES); do $(call handoff_need,$$file); cp $$file $(HANDOFF)/doc/; done
	@cd $(HANDOFF) && find . -type f | sort | sed 's|^\./|handoff: |'
	@echo "handoff: every view in $(HANDOFF)"

# netlist, parasitics and views at each corner, and the constraints of each
# mode written from the final database at the slow corner; a constraint on a
# port that the level does not have would be dropped without an error
$(addprefix handoff-,$(SIGNOFF_LEVELS)): handoff-%:
	mkdir -p $(HANDOFF)/$*
	@$(call handoff_need,$(call final,$*).odb)
	@$(call handoff_need,$(call final,$*).v); cp $(call final,$*).v $(HANDOFF)/$*/$*.v
	@$(call handoff_need,$(call final,$*).spef); cp $(call final,$*).spef $(HANDOFF)/$*/$*.spef
	@$(call handoff_need,$(call views,$*).lef,$(call final,$*).odb); cp $(call views,$*).lef $(HANDOFF)/$*/
	@for pair in $(HANDOFF_CORNERS); do \
	  $(call handoff_need,$(call views,$*)_$${pair%:*}.lib,$(call final,$*).odb); \
	  cp $(call views,$*)_$${pair%:*}.lib $(HANDOFF)/$*/$*_$${pair#*:}.lib; \
	done
	mkdir -p $(CHECK_DIR)/handoff
	for mode in func shift; do \
	  HANDOFF_ODB=$(call final,$*).odb HANDOFF_SPEF=$(call final,$*).spef \
	    HANDOFF_LIBS='$(CHECK_LIBS_slow) $(if $(filter caladesi_iopt,$*),$(PARTITION_VIEWS_slow))' \
	    HANDOFF_CONSTRAINTS=constraints/$*_$$mode.sdc HANDOFF_OUT=$(HANDOFF)/$*/$*_$$mode.sdc \
	    openroad -threads 2 -no_splash -exit flow/scripts/handoff_sdc.tcl > $(CHECK_DIR)/handoff/$*_$$mode.log 2>&1 \
	    && test -s $(HANDOFF)/$*/$*_$$mode.sdc || { tail -5 $(CHECK_DIR)/handoff/$*_$$mode.log; exit 1; }; \
	  ! grep -m3 'STA-0366' $(CHECK_DIR)/handoff/$*_$$mode.log || \
	    { echo "handoff: the $$mode constraints name ports that $* does not have"; exit 1; }; \
	done

# the flow merges the partitions' GDS into the top's through ADDITIONAL_GDS, so
# the top's must be newer than theirs and hold each at the size of its view
handoff-top-gds: $(addprefix handoff-,$(SIGNOFF_LEVELS))
	@$(call handoff_need,$(call final,caladesi_iopt).gds)
	@for level in $(PARTITION_LEVELS); do \
	  $(call handoff_need,$(call results,$$level)/6_final.gds); \
	  test $(call final,caladesi_iopt).gds -nt $(call results,$$level)/6_final.gds || \
	    { echo "handoff: the top's GDS is older than $$level's"; exit 1; }; \
	done
	cp $(call final,caladesi_iopt).gds $(HANDOFF)/caladesi_iopt/caladesi_iopt.gds
	$(PYTHON_EXE) flow/scripts/handoff_gds.py $(HANDOFF)/caladesi_iopt/caladesi_iopt.gds \
	  $(foreach level,$(SIGNOFF_LEVELS),$(HANDOFF)/$(level)/$(level).lef) views/droop_sensor.lef

handoff-south-pins:
	mkdir -p $(HANDOFF)
	openroad -python -no_splash -exit flow/scripts/south_pins.py $(call final,caladesi_iopt).odb \
	  $(HANDOFF)/south_pins.txt

# each report from a session that passed on the routed levels after they were final
handoff-flat:
	mkdir -p $(HANDOFF)/flat_timing
	@for run in $(patsubst flat-%,%,$(FLAT_RUNS)); do \
	  grep -q '^PASS flat' $(FLAT_OUT)/$$run.log 2>/dev/null || \
	    { echo "handoff: no passing flat timing in $(FLAT_OUT)/$$run.log"; exit 1; }; \
	  grep -q 'clocks propagated' $(FLAT_OUT)/$$run.rpt || \
	    { echo "handoff: $(FLAT_OUT)/$$run.rpt is not timed on propagated clocks"; exit 1; }; \
	  for level in $(SIGNOFF_LEVELS); do \
	    test $(FLAT_OUT)/$$run.rpt -nt $(call results,$$level)/6_final.odb || \
	      { echo "handoff: $(FLAT_OUT)/$$run.rpt is older than $$level's final database"; exit 1; }; \
	  done; \
	  cp $(FLAT_OUT)/$$run.rpt $(HANDOFF)/flat_timing/; \
	done
