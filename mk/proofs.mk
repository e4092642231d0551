PROOF_DIR := $(CURDIR)/build/proofs

.PHONY: mutant-proofs mutant-proofs-cases

# equivalence of mutants that no test can catch, from a start of zeros
mutant-proofs:
	mkdir -p $(PROOF_DIR)
	cd formal && sby -f -d $(PROOF_DIR)/pair_prefix_survivor pair_prefix.sby survivor
	cd formal && sby -f -d $(PROOF_DIR)/fill_wait_survivor fill_wait.sby survivor

# each must fail: live left free, and the count's bit 3 stuck at 1
mutant-proofs-cases:
	mkdir -p $(PROOF_DIR)
	cd formal && sby -f -d $(PROOF_DIR)/pair_prefix_free_live pair_prefix.sby free_live
	cd formal && sby -f -d $(PROOF_DIR)/fill_wait_bit3 fill_wait.sby bit3
