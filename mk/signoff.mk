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
