PROOF_DIR := $(CURDIR)/build/proofs
STREAM_GROUPS := 0 1 2 3 4 5 6 7

.PHONY: mutant-proofs mutant-proofs-cases

# equivalence of mutants that no test can catch, from a start of zeros
mutant-proofs:
	mkdir -p $(PROOF_DIR)
	cd formal && sby -f -d $(PROOF_DIR)/pair_prefix_survivor pair_prefix.sby survivor
	cd formal && sby -f -d $(PROOF_DIR)/fill_wait_survivor fill_wait.sby survivor
	cd formal && for g in $(STREAM_GROUPS); do \
	  sby -f -d $(PROOF_DIR)/stream_group$$g stream_group.sby group$$g || exit 1; done

# each must fail: live left free, the count's bit 3 stuck at 1, and the
# stream number inverted at the compares only
mutant-proofs-cases:
	mkdir -p $(PROOF_DIR)
	cd formal && sby -f -d $(PROOF_DIR)/pair_prefix_free_live pair_prefix.sby free_live
	cd formal && sby -f -d $(PROOF_DIR)/fill_wait_bit3 fill_wait.sby bit3
	cd formal && sby -f -d $(PROOF_DIR)/stream_group_compare_only stream_group.sby compare_only
